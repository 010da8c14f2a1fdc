Release 1.5 from a clean checkout
=================================

``make signoff SIGNOFF_FLAGS=--release`` ran twice on a clean clone of commit f90e14d with an empty HOME.
Each run built both grades from synthesis to GDS with their spares, judged each with the release bars, and
ran the own checks of each grade (the spare check and its two plants among them) and the common ones, 50
steps.

The first run stood in a folder with no locked limits beside it, so sign-off's lock check had nothing to
compare and was not applicable. A CI run shared the machine for its first 15 minutes, and a rebuild of
release 1.4's 1,100 MHz grade (for run 033) for about 12 minutes::

    SIGNOFF PASS eyre_ddce: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels
    SIGNOFF PASS eyre_ddce_1250: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels
    50 passed, 0 failed
    real    78m31.077s

The second run stood beside the project's locked limits, so the lock check ran too. A CI run on a clean
clone of 9df1891 (documents and records only beyond f90e14d) shared the machine for 13 minutes::

    SIGNOFF PASS eyre_ddce: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS eyre_ddce_1250: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    50 passed, 0 failed
    real    73m13.075s

The two runs gave the same figures.

Both grades passed with their record (20 of 20) and their goals (9 of 9). The figures are those of run 033
to the last digit: setup +66.1 and +32.8 ps at SS, hold +10.3 and +9.5 ps at FF, 63,773 and 64,283 cells,
61.15 and 69.61 mW on the workload, 0.72% and 0.80% of IR drop, 559,135 and 564,123 um of signal wire.
The floorplan wrote the same spare sites as in run 033 (``spare_sites.txt`` equal byte for byte at
1,100 MHz). Over the workload's idle tail (``make power-idle``) the block takes 44.28 mW at 1,100 MHz and
50.33 mW at 1,250 MHz, 8.28 and 9.33 mW without the SRAM power that the specification assumes, against
44.39 and 50.45 mW in release 1.4 (run 032).

The own checks of each grade gave the manufacturability figures 0, 0 um, 0, 0 um, the abstract equal to
release 1.2's, every view within 1.4 ps (1,100 MHz) and 1.3 ps (1,250 MHz) of the flat timing in both
modes, the reset assertion within its budgets at SS and FF, and every planted fault refused. The spare
check at each grade::

    modules 69 listed, 69 complete
    touched 0
    tied inputs 3105, open outputs 1311, held clocks 276
    registers 15619, worst reach 22.65 um (u_capture.assembly_data\[751\]$_DFFE_PP_), limit 25.0 um
    registers 15619, worst reach 22.49 um (u_capture.assembly_data\[671\]$_DFFE_PP_), limit 25.0 um
    SPARES PASS

and its plants::

    Planted: module spare_17 deleted (21 cells)
    SPARES FAIL 21
    Planted: spare_05_nand2_0/A on scan_en
    SPARES FAIL 2

``signoff lock`` passes at commit f90e14d.

CI (``.ci/run``) on a clean clone of f90e14d with an empty HOME passed 15 of 15 steps in 15 min 17 s beside
the first run, and on a clean clone of 9df1891 in 13 min 0 s beside the second.
