include = "signoff/eyre_ddce_compact.toml"
name = "eyre_ddce_compact-idle"

# IDLE STRETCH
# Power over the tail of the workload run, with no packet in flight and no estimate read: from 10 cycles
# after the last read response to the end of the run, as scripts/macro_activity.py finds it. Only the power
# check is run with this file.
[power]
from_ns = 25660
