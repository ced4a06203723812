include = ["signoff/row_encoder.limits.toml", "signoff/row_encoder.power.toml", "signoff/row_encoder.common.toml"]
design = "design.json"
patience = 3

# The build folder, so that a run can judge a layout built elsewhere (-D build=FOLDER).
[vars]
build = "build"

[files]
synth = "$build/synth/row_encoder.v"
def = "$build/final/row_encoder.def"
gds = "$build/final/row_encoder.gds"

# Directed runs for the mutant and coverage checks: sets that narrow over left-over string kinds, queue
# mode changes while the lanes wait on string bytes, a batch whose bytes must go in beside an unread batch
# that leaves 24 words of the string ring, egress rate floors for 256-byte packets, batches dropped for a
# missing or an early arrow_tlast while the offset engine still has a word to write, result sets that take
# the slot ring around, two batches without rows (dropped or empty) while fetch still holds the
# half of the first, and STATUS read in every hclk cycle of commits that meet the end of a result set or
# the core's fetch after a core reset. Seeds 2 and 5 of the mode changes each leave a different lane
# waiting alone at a move. The mutant check builds the design at four lanes only, so the slot ring at three
# and five lanes runs in make lane-counts.
[[extra_bench]]
top = "tb_string_cases"
files = ["model/row_encoder_model.sv", "tests/bench/tb_string_cases.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=narrowing +seed=1", "+test=mode_changes +seed=2", "+test=mode_changes +seed=5",
            "+test=ring_margin +seed=1", "+test=small_packets +seed=1",
            "+test=small_workload +seed=1", "+test=single_rows +seed=1", "+test=framing_missing +seed=1",
            "+test=framing_early +seed=1", "+test=slot_ring +seed=1",
            "+test=commit_status +seed=1", "+test=dropped_fixed +seed=1",
            "+test=dropped_strings +seed=1", "+test=empty_fixed +seed=1", "+test=empty_strings +seed=1"]

