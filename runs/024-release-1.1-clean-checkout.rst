Release 1.1 from a clean checkout
=================================

``make signoff SIGNOFF_FLAGS=--release`` ran on a clean checkout of commit 197f044 with an empty HOME. It
rebuilt release 1.0 from the RTL to GDS, judged it, then applied the patch, ran the ECO on the rebuilt
database and judged release 1.1, each with the release bars and its record. It took 51 min 40 s and passed
all 21 steps::

    === whole-signoff
    SIGNOFF PASS eyre_ddce: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    ...
    === eco
    points of other structure 3000: 3 differ in simulation, 2 more refuted by the equivalence checker, 2995 proved equal
    === eco-whole-signoff
    SIGNOFF PASS eyre_ddce-eco: 31 passed; not applicable: antenna, rebuilt, levels
    === eco-checks
    8 passed, 0 failed
    ...
    21 passed, 0 failed

The steps after each sign-off were the own checks of both databases (floorplan and scan targets,
manufacturability, SLVT share, clock reports, shift simulation of every chain, four-state reset
simulation), the hand-off views of both releases with their view checks, the planted faults of the
abstract, views, clock report and trunk spacing, the ECO's count, equivalence, cone and count faults, the
patched model's tests and the committed cases against the patched generator.

The rebuilt release 1.0 gave the figures of run 018, and the ECO on it the figures of run 023, with the same
changed and new registers, 124 cells added, 11 removed, none moved, and 247 nets routed again:

=========================  ==============  ==============
sign-off figure            release 1.0     release 1.1
=========================  ==============  ==============
setup slack, SS            +75.63 ps       +75.64 ps
hold slack, FF             +8.83 ps        +8.83 ps
cells as placed            67,167          67,280
power on the workload      88.74 mW        88.76 mW
IR drop                    0.63%           0.63%
clk_core skew, SS          29.3 ps         29.3 ps
=========================  ==============  ==============

CI (``.ci/run``) on a clean clone of 197f044 with an empty HOME passed 11 of 11 steps in about 12 minutes,
while the record run of run 023 was using the machine.
