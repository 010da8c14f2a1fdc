Sign-off after the closure changes
==================================

Three changes moved the design after run 012: WEIGHT_6 left the RTL (review F1, commit 0cbbd78), the scan
chains are stitched again by clock leaf after the tree (run 015), and the outline is now set as two numbers
in the floorplan stage, while the die area joined the specification's goals. ``make gds`` rebuilt the design
at commit 83ecb29, and the whole ``signoff run signoff/eyre_ddce.toml --record`` took 25 min 38 s::

    PASS  bench        16 of 16 items passed, 122 s
    PASS  coverage     3 of 3 items passed, 191 s
    PASS  mutants      2 of 2 items passed, 310 s
            note: survivor 109 (control): rtl/field_sequencer.sv:108: 'held_kind == FIELD_LTF' stuck at 0,
            in the logic of u_sequencer.edge_count
    PASS  routing      5 of 5 items passed, 1049 s
            note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
    PASS  slack        39 of 39 items passed, 500 s
    PASS  clocks       16 of 16 items passed, 1181 s
    PASS  ir           2 of 2 items passed, 1237 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  faults       1 of 1 items passed, 183 s
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS eyre_ddce: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

The goals check holds the die area at 60,382 um2 against 60,350 to 60,400. The faults check planted
``r4_gate_reset`` in a copy of the project and saw the bench fail on it (run 014). The routing check's note
is why the README used to say that the trunk was held to the LEF's spacing: that is what sign-off judges,
not what the router did. The manufacturability check measures the rule itself (run 013).

The own checks on the same database (``make signoff`` with the steps after the whole sign-off) gave
12 passed, 0 failed::

    nonleaf_clock_wire_under_double_spacing_um 0.000 (of 10798.0 um in 2451 wires on M6 and M7 measured, ...)
    nonleaf_clock_worst_spacing_um 0.073 (_017674_ on M6 at (50.816 70.480) (51.360 70.480), 0.073 um from special of VSS)
    MANUFACTURABILITY PASS
    SCAN SHIFT PASS: 54 chains, 15610 flops, 3504 shift cycles at 10 ns
    RESET XCHECK PASS: 11682 checks, no control output unknown
    hold buffers: 60 on scan paths, 5438 on functional paths, 5498 in all

==========================================  ====================  ====================
figure                                      run 012 (7eb9ab7)     this run (83ecb29)
==========================================  ====================  ====================
cells synthesized (sign-off size)           56,014                55,591
cells at the final database                 71,205                65,341
cell area, sign-off                         11,593 um2            11,100 um2
setup slack, SS                             +96.1 ps              +95.6 ps
hold slack, FF                              +9.5 ps               +10.2 ps
hold slack, SS                              +25.8 ps              +28.6 ps
clk_core skew, SS (clock report)            33.0 ps               37.6 ps
clk_core insertion, SS, mean and latest     306.5, 325.0 ps       298.2, 320.3 ps
port registers off their mean, SS           19.0 ps               20.4 ps
IR drop, worst rail                         0.64%                 0.51%
power on the workload                       88.9 mW               88.6 mW
routed wire                                 557,328 um            567,204 um
SLVT share                                  0.2%                  0.7%
==========================================  ====================  ====================

Not run here: ``make signoff`` from a clean checkout, which run 018 reports.
