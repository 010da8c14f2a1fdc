include = "signoff/eyre_ddce_1250.toml"
name = "eyre_ddce_1250-bench-clocks"

# BENCH CLOCKS
# The bench runs clk_cfg at twice the core period plus 1 ps, 1.601 ns at 800 ps, and sign-off's power takes
# no clock of the workload faster than the constraints. This mode is the func mode with clk_cfg at the
# bench's period, so the power of the 1,250 MHz grade can be measured. The configuration domain then runs
# 14% faster than in the SoC, so the figure is a little high. Only the power and IR checks are run with
# this file.
[[mode]]
name = "bench_clocks"
sdc = ["constraints/func.sdc", "constraints/bench_cfg_clock.sdc"]
vars = { SPEED_GRADE = "1250" }

[power]
mode = "bench_clocks"
