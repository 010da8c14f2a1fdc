include = ["signoff/eyre_ddce.limits.toml", "signoff/eyre_ddce.common.toml"]
name = "eyre_ddce-eco"
design = "build/eco/src/design.json"

# The patched sources and the routed database of the ECO, built by make eco from release 1.0.
[files]
synth = "build/eco/synth/1_synth.v"
def = "build/eco/7_eco.def"
gds = "build/eco/7_eco.gds"

# RELEASED DATABASE
# Every cell of release 1.0 stays where it is, and the ports, pins, outline, clock tree and supply
# straps stay as they were.
[frozen]
start = "build/eyre_ddce/6_final.def"
keep = ["ports", "placement", "pins", "pin_order", "outline", "clock_tree"]
layers = ["M8", "M9"]
except = [
    "_062807_", "_075893_", "_097852_", "_097853_", "_098059_", "_098060_", "_098061_", "_098062_", "_098461_",
    "_098462_", "rebuffer3171",
    "u_crossing.status_hold[40]$_DFFE_PP_", "u_reference.bits_failed$_DFF_P_", "u_reference.dec_check$_DFF_P_",
    "u_registers.error[4]$_DFF_P_", "u_sequencer.errors[4]$_DFF_P_",
]
reason = "functional ECO on the released routed database: the eleven cells listed fed only the replaced cones and are removed, the five flops listed are the change's new registers and new clock sinks, and new cells take free sites only"

# FAULTS
[[fault]]
name = "verdict_ignored"
build = "sed -i 's/assign check_failed  = word_data\\[31\\];/assign check_failed  = 1'\"'\"'b0;/' build/eco/src/rtl/reference_regenerator.sv"
fails = "bench"

# ECO TARGETS
# No released cell moves or changes size, and the change stays small against the 67,167 cells of the
# release: at most 0.5% of that in cells added and 1% in nets routed again.
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_added"
max = 336

[[goal]]
figure = "nets_rerouted"
max = 672
