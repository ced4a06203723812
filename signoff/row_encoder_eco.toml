include = ["signoff/row_encoder.limits.toml", "signoff/row_encoder.power.toml", "signoff/row_encoder.common.toml",
           "signoff/row_encoder_eco.except.toml"]
design = "design.json"
patience = 3

# The build folder of the frozen base, which holds the ECO in eco/ (-D build=FOLDER).
[vars]
build = "build"

# The kit update changes no function, so the base's synthesized netlist stays the reference.
[files]
synth = "$build/synth/row_encoder.v"
def = "$build/eco/final/row_encoder.def"
gds = "$build/eco/final/row_encoder.gds"

# CORNERS
# Every corner extracts with the updated rules, whose M1 to M7 capacitance is 1.10 times the kit's.
[[corner]]
name = "SS"
rcx = "$build/eco/platform/rcx_patterns.rules"

[[corner]]
name = "TT"
rcx = "$build/eco/platform/rcx_patterns.rules"

[[corner]]
name = "FF"
rcx = "$build/eco/platform/rcx_patterns.rules"

# FROZEN LAYOUT
# The ECO starts from the routed base, and no macro, pin or strap may move. The cells that it resizes,
# replaces, moves or removes are excepted in row_encoder_eco.except.toml, which make eco-frozen-except
# writes from the ECO's change log. That list is empty until the ECO has run.
[frozen]
start = "$build/final/row_encoder.def"
keep = ["pins", "pin_order", "outline", "placement"]
