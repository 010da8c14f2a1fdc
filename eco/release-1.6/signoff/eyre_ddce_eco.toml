include = ["signoff/eyre_ddce.limits.toml", "signoff/eyre_ddce_eco_common.toml"]
design = "build/eco/design.json"

# The patched synthesis and the routed database of the ECO, which make eco builds on release 1.5.
[files]
synth = "build/eco/synth/eyre_ddce/1_synth.v"
def = "build/eco/eyre_ddce/7_eco.def"
gds = "build/eco/eyre_ddce/7_eco.gds"

# MODES
# The constraints take the core period and its interface budgets from the speed grade.
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { SPEED_GRADE = "1100" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
vars = { SPEED_GRADE = "1100" }

# PORT BUDGETS OUTSIDE THEIR OWN MODE
# The locked budgets give scan ports a budget in shift mode only and the interfaces in func mode only. The
# constraints put a delay on every port in both modes, so nothing is unconstrained. These entries hold those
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

# RELEASE 1.5 DATABASE
# A metal-only change: every cell of release 1.5 keeps its place and its own layers, and the ports, pins,
# outline and clock tree stay as they were. The new wire stays on M5 and below, so the metal and via layers
# above M5 are held unchanged. M1 is left out because each new pin's via counts as a change there, though
# its landing lies inside the pin.
[frozen]
start = "build/eyre_ddce/6_final.def"
keep = ["base_layers", "placement", "ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["M6", "M7", "M8", "M9", "V5", "V6", "V7", "V8"]
except = ["spare_59_sdfh_0", "spare_58_sdfh_0"]
reason = "the two response flops of the change are spare scan flops that become clk_cfg sinks"

# ECO TARGETS
# No cell is added, removed, moved or resized. The nets routed again are at most those whose pins the change
# moves, 54 as derived in the implementation notes (Release 1.6 metal-only ECO, Routing).
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 54

# POWER
# The goal of release 1.5 at this grade.
[[goal]]
figure = "power_mw"
max = 65.0
