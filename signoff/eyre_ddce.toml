include = ["signoff/eyre_ddce.limits.toml", "signoff/eyre_ddce.common.toml"]
design = "design.json"

[files]
synth = "build/eyre_ddce/1_synth.v"
def = "build/eyre_ddce/6_final.def"
gds = "build/eyre_ddce/6_final.gds"

# FAULTS
[[fault]]
patch = "tests/faults/r4_gate_reset.patch"
fails = "bench:run/test=reset_core"
