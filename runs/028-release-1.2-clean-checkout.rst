Release 1.2 from a clean checkout
=================================

``make signoff SIGNOFF_FLAGS=--release`` ran on a clean clone of commit d51c713 with an empty HOME. It built
release 1.2 from synthesis to GDS, judged it with the release bars and ran the own checks, 23 steps in
39 min 2 s, beside a CI run for part of the time::

    PASS  goals        9 of 9 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS eyre_ddce: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    23 passed, 0 failed

The figures are those of run 027 to the last digit: setup +90.7 ps at SS, hold +10.1 ps at FF, 62,075
cells, 554,834 um of wire, 61.26 mW on the workload and 44.40 mW over its idle tail, and 0.57% of IR drop.
The own checks gave the same manufacturability figures (0, 0 um, 0, 0 um), the abstract equal to release
1.1's, every view within 1.4 ps, the reset assertion with 39.6 ps to spare at SS, the enable counts
matching the traffic, and the planted faults refused, the bank read in every cycle among them.

CI (``.ci/run``) on a clean clone of d51c713 with an empty HOME passed 9 of 9 steps in 7 min 4 s.
