include = "signoff/eyre_ddce_1250.toml"
name = "eyre_ddce_1250-idle"

# BENCH CLOCKS
# As in eyre_ddce_1250_bench_clocks.toml: power at the bench's clk_cfg of 1.601 ns.
[[mode]]
name = "bench_clocks"
sdc = ["constraints/func.sdc", "constraints/bench_cfg_clock.sdc"]
vars = { SPEED_GRADE = "1250" }

# IDLE STRETCH
# Power over the tail of the workload run at 800 ps, with no packet in flight and no estimate read: from 10
# cycles after the last read response to the end of the run, as scripts/macro_activity.py finds it. Only the
# power check is run with this file.
[power]
mode = "bench_clocks"
from_ns = 22575
