Release 1.3 from a clean checkout
=================================

``make signoff SIGNOFF_FLAGS=--release`` ran on a clean clone of commit 86640cf with an empty HOME. It built
both grades from synthesis to GDS, judged each with the release bars and ran the own checks of each grade
and the common ones, 47 steps in 93 min 7 s, beside a CI run for the first 16 minutes::

    SIGNOFF PASS eyre_ddce: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF FAIL eyre_ddce_1250 (not signed off): 26 passed; failed: bench, power, ir, goals; not applicable: frozen, antenna, rebuilt, levels
    === 1250:whole-signoff FAILED
    46 passed, 1 failed

The 1,100 MHz grade passed with its record (20 of 20) and its goals (9 of 9, power 61.42 mW against 65 mW).
At 1,250 MHz the four items that ``tb/pending`` lists fail, since the release bars allow no open item: the
bench's ``clk_cfg`` period, power, IR drop and the power goal, all from the locked bench's 1.601 ns
``clk_cfg`` (runs/029). Every other check passed, the record among them (19 of 19, no power figure).
``make power-bench-clocks`` gave 69.66 mW and 0.58% again.

The figures are those of run 029 to the last digit: setup +96.5 and +44.1 ps at SS, hold +9.8 and +9.4 ps at
FF, 63,109 and 62,271 cells, 61.42 and 69.66 mW on the workload, 44.41 and 50.40 mW over its idle tail,
0.45% and 0.58% of IR drop. The own checks of each grade gave the same manufacturability figures
(0, 0 um, 0, 0 um), the abstract equal to release 1.2's, every view within 5 ps, the reset assertion within
its budgets at SS and FF, and every planted fault refused.

CI (``.ci/run``) on a clean clone of 86640cf with an empty HOME passed 15 of 15 steps in 16 min 30 s,
while this run used the other cores.
