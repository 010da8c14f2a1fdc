# ECO CONE CHECK
# The equivalence checker takes the cones that the comparison finds different in structure but alike in
# simulation, as two combinational netlists. Its inputs lie one folder below its working folder.
ECO_CONE_CHECK = eqcheck {golden} {candidate} --top cones --paired --threads 8 --wall 900 --report {report} --log {log}
