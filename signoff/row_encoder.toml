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
