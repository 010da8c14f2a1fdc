include = ["signoff/eyre_ddce_1250.limits.toml", "signoff/eyre_ddce_common.toml"]
design = "designs/eyre_ddce_1250.json"

[files]
synth = "build/eyre_ddce_1250/1_synth.v"
def = "build/eyre_ddce_1250/6_final.def"
gds = "build/eyre_ddce_1250/6_final.gds"

# MODES
# The constraints take the core period and its interface budgets from the speed grade.
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { SPEED_GRADE = "1250" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
vars = { SPEED_GRADE = "1250" }

# PORT BUDGETS OUTSIDE THEIR OWN MODE
# The locked budgets give scan ports a budget in shift mode only and the interfaces in func mode only. The
# constraints put a delay on every port in both modes, so nothing is unconstrained. These entries hold those
# delays to the same budgets, scan ports at 30% of the core period in func mode.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.240]
output_ns = [0.0, 0.240]

[[timing.port]]
name = "fft_*"
modes = ["shift"]
input_ns = [0.0, 0.361]

[[timing.port]]
name = "dec_*"
modes = ["shift"]
input_ns = [0.0, 0.441]
output_ns = [0.0, 0.441]

[[timing.port]]
name = "est_*"
modes = ["shift"]
input_ns = [0.0, 0.322]
output_ns = [0.0, 0.361]

[[timing.port]]
name = "noise_*"
modes = ["shift"]
output_ns = [0.0, 0.401]

[[timing.port]]
name = "axi_*"
modes = ["shift"]
input_ns = [0.0, 0.643]
output_ns = [0.0, 0.643]

# POWER
# Release 1.2 drew 61.3 mW on the workload, 36.0 mW of it the assumed SRAM power. Its dynamic rest scaled to
# 1,250 MHz, the assumed SRAM power at that clock (41.0 mW) and more leakage from the repair's SLVT cells come
# to about 71 mW. The goal adds 4 mW for the repair's larger cells and a new placement.
[[goal]]
figure = "power_mw"
max = 75.0
