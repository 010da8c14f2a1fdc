# CLK_CFG AT THE BENCH'S PERIOD
# Read after func.sdc by the power runs of signoff/eyre_ddce_1250_bench_clocks.toml alone, never by the flow
# or the delivered views. The bench runs clk_cfg at twice the core period plus 1 ps, and sign-off's power
# takes no clock of the workload faster than the constraints.
create_clock -name clk_cfg -period [expr {2 * $core_period + 1}] [get_ports clk_cfg]
