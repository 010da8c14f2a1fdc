include = "signoff/eyre_ddce_1250.toml"
name = "eyre_ddce_1250-idle"

# IDLE STRETCH
# Power over the tail of the workload run at 800 ps, with no packet in flight and no estimate read: from 10
# cycles after the last read response to the end of the run, as scripts/macro_activity.py finds it. Only the
# power check is run with this file.
[power]
from_ns = 22575
