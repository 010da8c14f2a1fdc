Release 1.4 from a clean checkout
=================================

``make signoff SIGNOFF_FLAGS=--release`` ran on a clean clone of commit 559aa12 with an empty HOME. It built
both grades from synthesis to GDS, judged each with the release bars and ran the own checks of each grade
and the common ones, 46 steps in 153 min 4 s. A CI run shared the machine for its first 31 minutes and a
rebuild of release 1.3's 1,250 MHz grade (for the ``clk_cfg`` paths before, run 031) for 7 minutes::

    SIGNOFF PASS eyre_ddce: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS eyre_ddce_1250: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    46 passed, 0 failed

Both grades passed with their record (20 of 20) and their goals (9 of 9). The 1,250 MHz grade's power,
IR drop and power goal are measured by sign-off itself::

    pass period/clk_cfg: the workload test=workload runs clk_cfg at 1.601 ns, and the mode func signs it off at 1.6 ns
    pass total: 69.79 mW on the run test=workload, mode func, corner TT

The figures are those of run 031 to the last digit: setup +75.1 and +44.5 ps at SS, hold +9.7 and +9.6 ps at
FF, 62,076 and 63,003 cells, 61.25 and 69.79 mW on the workload, 44.39 and 50.45 mW over its idle tail,
0.56% and 0.62% of IR drop. The own checks of each grade gave the same manufacturability figures
(0, 0 um, 0, 0 um), the abstract equal to release 1.2's, every view within 1.5 ps of the flat timing in
both modes, the reset assertion within its budgets at SS and FF (``est_req_ready`` +151.6 and +163.3 ps at
SS), and every planted fault refused (reserved tracks, views, clock report, trunk spacing, floorplan on the
placed and routed design, late reset, bank enable).

The run took 60 minutes longer than release 1.3's (93 min 7 s, run 030) on a machine of the same kind
beside the same CI run. We did not time the stages of the two runs against each other.

At release 1.3's commit the lock check now fails on the changed limits, as expected::

    FAIL  lock         2 of 3 items passed, 0 s
            fail files: 1 of 8 locked files are missing or changed: signoff/eyre_ddce_1250.limits.toml

CI (``.ci/run``) on a clean clone of 559aa12 with an empty HOME passed 15 of 15 steps in 31 min 20 s beside
this run, and in 23 min 44 s alone on a clean clone of 1a05ac5, whose changes from 559aa12 are documents and records only.
