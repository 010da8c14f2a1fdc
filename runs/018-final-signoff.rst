Sign-off of the closure design
==============================

The weight select of run 017 changed the RTL once more after run 016, so the design was rebuilt by
``make gds`` at commit f48fb99 and signed off again with ``signoff run signoff/eyre_ddce.toml --record``
(28 min 24 s)::

    PASS  bench        16 of 16 items passed, 135 s
    PASS  coverage     3 of 3 items passed, 210 s
    PASS  equiv        6 of 6 items passed, 249 s
    PASS  mutants      2 of 2 items passed, 350 s
            note: survivor 109 (control): rtl/field_sequencer.sv:108: 'held_kind == FIELD_LTF' stuck at 0,
            in the logic of u_sequencer.edge_count
    PASS  slack        39 of 39 items passed, 655 s
    PASS  clocks       16 of 16 items passed, 1347 s
    PASS  ir           2 of 2 items passed, 1478 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  faults       1 of 1 items passed, 206 s
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS eyre_ddce: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

Coverage is 100% of lines and 99.7% of branches (340 of 341, the latency counter's saturation left out) and
the mutants 30 of 30 and 19 of 20, the survivor being the LTF pass's own count zeroing as before. The own
checks on the same database (``make signoff`` with the steps after the whole sign-off) gave 12 passed,
0 failed, and ``make equivalence`` proved the placed netlist equal to the RTL.

The synthesized netlist of the changed RTL differs in many places from that of run 016, and placement,
the tree and repair follow it: the same flow gives 1,826 more cells, mostly functional hold buffers, and
20 ps less setup slack. No target moved past its limit.

==========================================  ====================  ====================
figure                                      run 016 (83ecb29)     this run (f48fb99)
==========================================  ====================  ====================
cells synthesized (sign-off size)           55,591                55,769
cells at the final database                 65,341                67,167
hold buffers, scan and functional paths     60 and 5,438          93 and 5,894
cell area, sign-off                         11,100 um2            11,268 um2
setup slack, SS                             +95.6 ps              +75.6 ps
hold slack, FF                              +10.2 ps              +8.8 ps
hold slack, SS                              +28.6 ps              +23.9 ps
clk_core skew, SS (clock report)            37.6 ps               29.3 ps
clk_core insertion, SS, mean and latest     298.2, 320.3 ps       297.9, 313.6 ps
port registers off their mean, SS           20.4 ps               13.8 ps
IR drop, worst rail                         0.51%                 0.63%
power on the workload                       88.6 mW               88.7 mW
routed wire                                 567,204 um            573,920 um
SLVT share                                  0.7%                  0.5%
trunk under double spacing, worst spacing   0 um, 0.073 um        0 um, 0.073 um
==========================================  ====================  ====================

``make signoff`` on a clean checkout of commit 31b7413, the design of run 016, rebuilt it to GDS and gave
SIGNOFF PASS with all 20 recorded figures within 2%, and its own checks and hand-off steps passed (13 passed,
0 failed, 46 min 38 s beside other runs). The same on a clean checkout of this run's design follows in run
019.
