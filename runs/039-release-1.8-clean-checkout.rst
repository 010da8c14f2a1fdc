Releases 1.7 and 1.8 from a clean checkout
==========================================

``make signoff SIGNOFF_FLAGS=--release`` ran on a clean clone of commit 7681502, beside the project's locked
limits, with an empty HOME. It built the 1,100 MHz grade, the 1,250 MHz grade and the compact derivative
from synthesis to GDS, ran each one's whole sign-off with the release bars, compared each routed base with
its committed digest, ran the own checks and the hand-off views of each, and planted every fault, 86 steps
in all. The first pass ran 94 minutes. It stopped the compact derivative at writing its final database::

    [ERROR ODB-0172] cannot write the database: No space left on device (os error 28)
    61 passed, 25 failed

The disk was full with build folders of earlier sessions outside the checkout. The 25 failed steps are
every step of the compact derivative from its GDS on (23), the planted macro fault and the compact
derivative's power table, all for that reason. Once those folders were deleted, the compact derivative's
build folder of the checkout was deleted too, and ``make signoff SIGNOFF_FLAGS=--release CONFIGS=compact``
ran in the same clean checkout with an empty HOME: the 27 steps of the compact derivative from synthesis on,
the four-state reset simulation, the planted macro fault and the compact derivative's power table, 30 of
30 in 35 minutes. Together the two passes ran each of the 86 steps with a pass::

    SIGNOFF PASS eyre_ddce: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS eyre_ddce_1250: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS eyre_ddce_compact: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    30 passed, 0 failed

The record check compared each configuration's figures with ``runs/signoff.csv``, which runs 037 and 038
wrote, and found them within 2%. Every figure of the three whole runs equals those runs' to the last digit,
and each base equals its digest::

    BASE DIGEST PASS: build/eyre_ddce/6_final.def equals eco/base_eyre_ddce.digest, 697663 components (61797 cells, 630531 fill, 3874 taps, 1449 spares, 12 macros), die area 0 0 310608 194400
    BASE DIGEST PASS: build/eyre_ddce_1250/6_final.def equals eco/base_eyre_ddce_1250.digest, 695954 components (62455 cells, 628164 fill, 3874 taps, 1449 spares, 12 macros), die area 0 0 310608 194400
    BASE DIGEST PASS: build/eyre_ddce_compact/6_final.def equals eco/base_eyre_ddce_compact.digest, 543683 components (61101 cells, 477818 fill, 3471 taps, 1281 spares, 12 macros), die area 0 0 288576 181440

A CI run (``.ci/run`` on a clean clone of the same commit, empty HOME) shared the machine with the first
pass and passed 20 of 20 steps in 1,318 s, the compact derivative's flow steps included.

Idle power
----------

Over the workload's idle tail (``make power-idle``, sign-off's power check from 25,660 ns, or 22,575 ns at
1,250 MHz, to the end of the run), which release 1.6 never ran:

=================================  ==============  ==============  ==============  ===================
figure, TT                         1,100 MHz       1,250 MHz       compact         release 1.5 (034)
=================================  ==============  ==============  ==============  ===================
idle power                         44.58 mW        50.27 mW        44.43 mW         44.28 / 50.33 mW
without the SRAM power assumed     8.58 mW         9.27 mW         8.43 mW        8.28 / 9.33 mW
=================================  ==============  ==============  ==============  ===================

At 1,100 MHz the idle tail takes 0.30 mW more than in release 1.5, with the response logic of SLVERR and
another placement and tree; at 1,250 MHz 0.06 mW less. The compact derivative takes 0.15 mW less than the
1,100 MHz grade, with shorter wires.

Own checks
----------

Every own check passed on each routed database, and every planted fault was refused:

==============================================  ======================  ======================  ======================
check                                           1,100 MHz               1,250 MHz               compact
==============================================  ======================  ======================  ======================
manufacturability (four figures)                0, 0 um, 0, 0 um        0, 0 um, 0, 0 um        0, 0 um, 0, 0 um
SLVT share                                      0.3%                    1.5%                    0.2%
clock report, shift simulation                  pass, 54 chains         pass, 54 chains         pass, 54 chains
floorplan and scan targets (placed, tree,       pass                    pass                    pass (compact targets)
routed)
reserved tracks free in the abstract            1,214 of 1,214          1,214 of 1,214          1,128 of 1,128
abstract against its reference                  release 1.1/1.2, equal  release 1.1/1.2, equal  release 1.8's own, equal
views against flat timing, both modes           within 5 ps (pass)      within 5 ps (pass)      within 5 ps (pass)
reset assertion, slow and fast                  9 paths each, pass      9 paths each, pass      9 paths each, pass
macro activity                                  pass                    pass                    pass
spare check, worst register reach               69 complete, 22.76 um   69 complete, 22.49 um   61 complete, 21.87 um
base digest                                     equal                   equal                   equal
==============================================  ======================  ======================  ======================

The planted faults: a port register clocked far off (clock report), a trunk neighbour (manufacturability),
a bank turned and an M8 signal wire (floorplan check), reserved obstructions left in the abstract, a view
written before routing, a late reset (reset assertion), a deleted spare module, a spare input on
``scan_en`` and an unlisted used spare (spare check), a cell moved by one site (base digest), a box on M8
(mask list), and a bank read in every cycle (macro activity), at each configuration where they apply. The
four-state reset simulation passed.

Not checked
-----------

- The compact derivative's trial at 65% is not part of ``make signoff`` (runs/038).
- The CI run's 22 minutes were measured beside the clean sign-off run, not alone.
