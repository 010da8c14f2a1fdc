Release 1.9 from a clean checkout
=================================

``make signoff SIGNOFF_FLAGS=--release`` ran on a clean clone of commit aa73c6f, beside the project's locked
limits, with an empty HOME. It built the 1,100 MHz grade, the 1,250 MHz grade and the compact derivative
from synthesis to GDS, ran each one's whole sign-off with the release bars, compared each routed base with
its committed digest, ran the own checks and the hand-off views of each, and planted every fault, 89 steps
in 7,745 s::

    SIGNOFF PASS eyre_ddce: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS eyre_ddce_1250: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS eyre_ddce_compact: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    89 passed, 0 failed

The record check compared each configuration's figures with ``runs/signoff.csv``, which run 040 wrote, and
found them within 2%. Every figure of the three whole runs equals run 040's, apart from the simulation's
run time, and each base equals its digest::

    BASE DIGEST PASS: build/eyre_ddce/6_final.def equals eco/base_eyre_ddce.digest, 697333 components (61587 cells, 630411 fill, 3874 taps, 1449 spares, 12 macros)
    BASE DIGEST PASS: build/eyre_ddce_1250/6_final.def equals eco/base_eyre_ddce_1250.digest, 697135 components (62003 cells, 629797 fill, 3874 taps, 1449 spares, 12 macros)
    BASE DIGEST PASS: build/eyre_ddce_compact/6_final.def equals eco/base_eyre_ddce_compact.digest, 542381 components (61723 cells, 475894 fill, 3471 taps, 1281 spares, 12 macros)

A CI run (``.ci/run`` on a clean clone of the same commit, empty HOME) shared the machine with the clean
sign-off run and passed 20 of 20 steps in 1,415 s.

Idle power
----------

Over the workload's idle tail (``make power-idle``, sign-off's power check from 25,660 ns, or 22,575 ns at
1,250 MHz, to the end of the run):

=================================  ==============  ==============  ==============  ======================
figure, TT                         1,100 MHz       1,250 MHz       compact         release 1.7 and 1.8
=================================  ==============  ==============  ==============  ======================
idle power                         44.49 mW        50.45 mW        44.42 mW        44.58 / 50.27 / 44.43
without the SRAM power assumed     8.49 mW         9.54 mW         8.42 mW         8.58 / 9.27 / 8.43
=================================  ==============  ==============  ==============  ======================

Own checks
----------

Every own check passed on each routed database, and every planted fault was refused:

==============================================  ======================  ======================  ======================
check                                           1,100 MHz               1,250 MHz               compact
==============================================  ======================  ======================  ======================
manufacturability (four figures)                0, 0 um, 0, 0 um        0, 0 um, 0, 0 um        0, 0 um, 0, 0 um
SLVT share                                      0.6%                    0.5%                    0.6%
clock report (latest register at SS)            pass (313.9 ps)         pass (315.5 ps)         pass (333.4 ps)
shift simulation                                pass, 54 chains         pass, 54 chains         pass, 54 chains
floorplan and scan targets (placed, tree,       pass                    pass                    pass (compact targets)
routed)
reserved tracks free in the abstract            1,214 of 1,214          1,214 of 1,214          1,128 of 1,128
abstract against its reference                  release 1.1/1.2, equal  release 1.1/1.2, equal  release 1.8's, equal
views against flat timing, both modes           within 1.9 ps           within 1.2 ps           within 1.3 ps
reset assertion, slow and fast                  9 paths each, pass      9 paths each, pass      9 paths each, pass
macro activity                                  pass                    pass                    pass
spare check, worst register reach               69 complete, 22.49 um   69 complete, 22.49 um   61 complete, 21.90 um
base digest                                     equal                   equal                   equal
==============================================  ======================  ======================  ======================

The planted faults: a port register clocked far off and a lane register clocked beyond 350 ps (clock
report), a trunk neighbour (manufacturability), a bank turned and an M8 signal wire (floorplan check),
reserved obstructions left in the abstract, a view written before routing, a late reset (reset
assertion), a deleted spare module, a spare input on ``scan_en`` and an unlisted used spare (spare check),
a cell moved by one site (base digest), a box on M8 (mask list), and a bank read in every cycle (macro
activity), at each configuration where they apply. The four-state reset simulation passed.

Not checked
-----------

- CI was timed beside the clean sign-off run, not alone.
- The figures of the views, the reset assertion and the spare check in the table are run 040's on the
  same databases; the clean run's steps passed with them and were not read figure by figure.
