include = ["signoff/eyre_ddce_compact.limits.toml", "signoff/eyre_ddce_common.toml"]
design = "design.json"

[files]
synth = "build/eyre_ddce_compact/1_synth.v"
def = "build/eyre_ddce_compact/6_final.def"
gds = "build/eyre_ddce_compact/6_final.gds"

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

# POWER
# The compact derivative keeps the 1,100 MHz grade's logic and its goal. Its wires are about 5% shorter,
# so its power should come out a little below the grade's 61.6 mW.
[[goal]]
figure = "power_mw"
max = 65.0
