include = "signoff/eyre_ddce.limits.toml"
design = "design.json"

[files]
synth = "build/eyre_ddce/1_synth.v"
def = "build/eyre_ddce/6_final.def"
gds = "build/eyre_ddce/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# MACROS
[[macro]]
name = "fakeram7_256x256"

[[macro]]
name = "fakeram_256x128"

# PORT BUDGETS OUTSIDE THEIR OWN MODE
# The locked budgets give scan ports a budget in shift mode only and the interfaces in func mode only. The
# constraints put a delay on every port in both modes, so nothing is unconstrained; these entries hold those
# delays to the same budgets, scan ports at 30% of the core period in func mode.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.2727]
output_ns = [0.0, 0.2727]

[[timing.port]]
name = "fft_*"
modes = ["shift"]
input_ns = [0.0, 0.41]

[[timing.port]]
name = "dec_*"
modes = ["shift"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "est_*"
modes = ["shift"]
input_ns = [0.0, 0.365]
output_ns = [0.0, 0.41]

[[timing.port]]
name = "noise_*"
modes = ["shift"]
output_ns = [0.0, 0.455]

[[timing.port]]
name = "axi_*"
modes = ["shift"]
input_ns = [0.0, 0.73]
output_ns = [0.0, 0.73]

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
names = ["axi_bresp", "axi_rresp"]
reason = "every access is answered OKAY, as the interface document states"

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

# POWER
# Gated macro clocks leave about 10.8 mW of the 37.3 mW that the macros' views charge on the workload
# (scripts/macro_activity.py), so the block should come to about 62 mW. The goal adds 3 mW for the gates'
# own power and a new placement.
[[goal]]
figure = "power_mw"
max = 65.0

# FAULTS
[[fault]]
patch = "tests/faults/r4_gate_reset.patch"
fails = "bench:run/test=reset_core"

[[fault]]
patch = "tests/faults/verdict_ignored.patch"
fails = "bench"
