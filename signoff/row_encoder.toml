include = ["signoff/row_encoder.limits.toml", "signoff/row_encoder.power.toml"]
design = "design.json"
patience = 3

[files]
synth = "build/synth/row_encoder.v"
def = "build/final/row_encoder.def"
gds = "build/final/row_encoder.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# MACROS
[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/macros/fakeregfile_64x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.v"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "flops are swapped to scan flops and stitched into chains after placement"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["arrow_tkeep", "ahb_hburst", "ahb_hprot"]
reason = "every ingress beat is full because Arrow pads its buffers to 64 bytes, and the slave answers every burst and protection type alike"
