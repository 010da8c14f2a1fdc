Sign-off from a clean checkout
==============================

``make signoff`` ran on a fresh clone of commit ecb1fa1, whose design files are those of f48fb99 and whose
``runs/signoff.csv`` holds the figures of run 018. From an empty ``build/`` it synthesized, laid out and
streamed the design, ran the whole sign-off and then the own checks and hand-off steps, in 40 min 33 s
beside a CI run on the same machine::

    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS eyre_ddce: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels
    nonleaf_clock_wire_under_double_spacing_um 0.000 (of 12575.1 um in 3056 wires on M6 and M7 measured, ...)
    MANUFACTURABILITY PASS
    SCAN SHIFT PASS: 54 chains, 15610 flops, 3504 shift cycles at 10 ns
    RESET XCHECK PASS: 11682 checks, no control output unknown
    ABSTRACT TRACKS PASS
    13 passed, 0 failed

Every figure equals that of run 018 (setup +75.6 ps, hold +8.8 ps, 88.743 mW, 55,769 cells synthesized,
573,920 um of wire), so the build repeats exactly from committed files. The lock check was not applicable
in the clone, since the locked copy of the limits lies outside it; the lock check of run 018 on the working
checkout passed. The three planted faults (clock report, abstract, trunk spacing) each failed their check
as they must.

CI on a clean clone of the same commit with an empty HOME (``.ci/run``, ``make ci``) gave 8 passed,
0 failed in 10 min 11 s, the placed netlist proved equal to the RTL and the R4 gate fault caught.
