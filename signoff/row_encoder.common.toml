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

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_config_sync.request", "u_config_sync.acknowledge", "u_config_sync.settings_valid", "u_config_sync.core_resetting", "u_status_sync.request", "u_status_sync.acknowledge"]
reason = "request and acknowledge of the two four-phase handshakes, the core's configured flag and the core reset seen from hclk, each held until the other side has seen it"

[[crossing]]
scheme = "synchroniser"
from = ["hresetn"]
to = ["u_config_sync.u_host_sync.first_stage", "u_status_sync.u_host_sync.first_stage"]
reason = "the bus reset tells the core side that hclk is in reset, so no commit is applied and no snapshot is dropped while the bus side restarts"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_reset_sync.first_stage", "u_reset_sync.second_stage", "u_port_reset_sync.first_stage", "u_port_reset_sync.second_stage"]
reason = "asserted asynchronously and released through two stages on core_clk"

[[crossing]]
scheme = "qualified"
from = ["u_config_sync.commit_settings"]
to = ["u_config_sync.settings"]
reason = "the commit register is held while the request is high and is copied only when the synchronized request is seen"

[[crossing]]
scheme = "qualified"
from = ["u_status_sync.snapshot"]
to = ["u_status_sync.rows_sent", "u_status_sync.packets_sent", "u_status_sync.batches_dropped", "u_status_sync.fault_flags"]
reason = "the snapshot is held while the request is high and is copied only when the synchronized request is seen"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["arrow_tkeep", "ahb_hburst", "ahb_hprot"]
reason = "every ingress beat is full because Arrow pads its buffers to 64 bytes, and the slave answers every burst and protection type alike"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]", "ahb_hwdata[14]", "ahb_hwdata[15]", "ahb_hwdata[16]", "ahb_hwdata[17]", "ahb_hwdata[18]", "ahb_hwdata[19]", "ahb_hwdata[20]", "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "no register has a field above bit 13, and the slave takes a SEQ transfer like a NONSEQ one and a BUSY transfer like IDLE, so only htrans[1] is read"

# COVERAGE
[[coverage.exclude]]
module = "format_lane"
text = ["if (value[4*i +: 4] > 4'd9) begin"]
reason = "the digit check serves only the first_decimal and second_decimal assertions, and the conversion gives a digit of 0 to 9 for every integer value, so no input reaches the arm that flags a digit above 9"

[[coverage.exclude]]
module = "reset_sync"
text = ["assign run_n = test_mode ? reset_n : second_stage;"]
reason = "test_mode is 0 in functional operation and 1 only in scan shift, and the RTL has no scan chains until the layout stitches them, so no functional input selects the test-mode bypass"
