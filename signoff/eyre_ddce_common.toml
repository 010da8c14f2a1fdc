# MACROS
[[macro]]
name = "fakeram7_256x256"

[[macro]]
name = "fakeram_256x128"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_cfg_n"]
modes = ["func"]
reason = "both resets are asserted asynchronously and released through their domain's reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_crossing.request", "u_crossing.acknowledge"]
reason = "request and acknowledge of the four-phase handshake between clk_core and clk_cfg"

[[crossing]]
scheme = "qualified"
from = ["u_crossing.status_hold", "u_crossing.weight_hold"]
reason = "holding registers, loaded before their side raises request or acknowledge and still until the other side has taken them"

# STRUCTURE
[[allow]]
what = "constant_output"
names = ["axi_bresp[0]", "axi_rresp[0]"]
reason = "an access is answered OKAY (0) or SLVERR (2), so bit 0 of each response is always 0, as the interface document states"

[[allow]]
what = "unread_input"
names = ["axi_wdata[16]", "axi_wdata[17]", "axi_wdata[18]", "axi_wdata[19]", "axi_wdata[20]", "axi_wdata[21]", "axi_wdata[22]", "axi_wdata[23]", "axi_wdata[24]", "axi_wdata[25]", "axi_wdata[26]", "axi_wdata[27]", "axi_wdata[28]", "axi_wdata[29]", "axi_wdata[30]", "axi_wdata[31]", "axi_wstrb[2]", "axi_wstrb[3]"]
reason = "the registers are 16 bits wide, so the upper half of the write data and its byte enables are ignored"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan, stitched after the first global placement and stitched again by clock leaf after the clock tree"

[power]
workload = "test=workload"


# FAULTS
[[fault]]
patch = "tests/faults/r4_gate_reset.patch"
fails = "bench:run/test=reset_core"

[[fault]]
patch = "tests/faults/verdict_ignored.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/slverr_decode.patch"
fails = "bench:run/test=axi"

[[fault]]
patch = "tests/faults/reject_keeps_symbol_open.patch"
fails = "bench:run/test=drops"
