# SYNTHESIS
# gatesyn gives the same netlist at any thread count, so the count only sets the share of the machine.
SYNTH_THREADS ?= 4
SYNTH_RUN = gatesyn tools/synth.tcl
SYNTH_VERSION = gatesyn --version

# LAYOUT
# The placer and router give the same layout only at the same thread count, so the count is pinned, and the
# recorded runs use it.
PNR_THREADS ?= 8
PNR_RUN = laypnr -no_init -no_splash -threads $(PNR_THREADS) -exit
PNR_VERSION = laypnr --version

# Tree bounds: 30 ps of skew and 60 ps of slew at the register pins, the port window and clock slew limit.
export CTS_ARGS = -max_skew 30 -max_slew 60

# Hold repair alone takes the delay cells of hold_cells (flow/config.tcl), which the layout tool reserves with
# a command of its own.
export HOLD_CELLS_HOOK := $(abspath tools/hold_cells.tcl)
# The effort of each stage that loads the design is set by a command of the layout tool's own.
export EFFORT_HOOK := $(abspath tools/effort.tcl)
LAYOUT_HOOKS := tools/hold_cells.tcl tools/effort.tcl

# Routed hold repair pads only the ends under its margin. Without -hold_missed_only the repair also padded
# ends that met it: 2,516 buffers and 5,797 rerouted nets on the present RTL, against 409 and 879 with it,
# for +10.8 ps in place of +11.8 ps at FF.
export ROUTED_HOLD_ARGS = -hold_missed_only

# SIMULATION
SIM_RUN = poppy sim
SIM_VERSION = poppy --version
# Gate-level runs of the routed netlist: no cell timing, a wall-clock limit and a pinned thread count.
GATESIM_RUN = tools/gatesim.sh
# RTL runs of the top-level testbench: one thread each and a wall-clock limit.
BENCH_RUN = tools/bench_sim.sh

# EQUIVALENCE
EQUIV_THREADS ?= 4
EQUIV_RUN = EQUIV_THREADS=$(EQUIV_THREADS) tools/equiv.sh
EQUIV_VERSION = eqcheck --version

TOOL_VERSIONS = $(SYNTH_VERSION); $(PNR_VERSION); $(SIM_VERSION); $(EQUIV_VERSION)
