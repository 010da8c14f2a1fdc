Release 1.5: spare cells in the base
====================================

Release 1.4 had no spare cells, so any logic fix after tape-out would need new base-layer masks for both
copies of the block. Release 1.5 puts spare-cell modules into the base of both grades, ready for a
metal-only ECO, and changes nothing else: RTL, constraints, outline, pins, macros, grid, clock plan and
sign-off configuration are release 1.4's. Both grades were rebuilt from the floorplan stage, the first one
that the change touches (synthesis is unchanged, 56,054 and 56,254 cells).

Spare design
------------

``flow/spares.tcl`` inserts the modules at the floorplan, after the scan swap, and ``flow/spare_sites.py``
places them. A module holds 21 LVT cells: 2 ``SDFHx1``, 1 ``DFFASRHQNx1``, 1 ``ICGx1``, 2 ``NAND2x1``,
2 ``NOR2x1``, and one each of ``AND2x2``, ``OR2x2``, ``AOI21x1``, ``OAI21x1``, ``XOR2x1``, ``XNOR2x1`` and
``AO22x1``, 2 ``INVx3``, 2 ``BUFx4``, ``TIELOx1`` and ``TIEHIx1`` (the implementation notes, Spare cells,
give the reason for each). Every input is on the module's low tie but ``SETN`` (high tie), outputs are open,
and the cells and tie nets are ``FIRM`` and dont-touch.

Module centres stand on a checkerboard of 19.8 um over every row of the core, with one module added where
a row point was still beyond 24 um of a module's farthest cell. The spare check (``make spare-check``) on
each routed grade:

.. code-block:: text

    modules 69 listed, 69 complete
    spare cells 1449, area 210.26 um2, 1.90% of the standard cells' 11059.0 um2     (1,250 MHz: 1.89% of 11138.3)
    leakage 2.094 uW at TT
    touched 0
    tied inputs 3105, open outputs 1311, held clocks 276
    registers 15619, worst reach 22.65 um (u_capture.assembly_data\[751\]$_DFFE_PP_), limit 25.0 um
                                   (1,250 MHz: 22.49 um, u_capture.assembly_data\[671\]$_DFFE_PP_)
    SPARES PASS

On the workload, sign-off's power table gives the 1,449 spares 0.002 mW at 1,100 MHz (``make
power-groups``). ``make spare-check-fault`` plants a deleted module (21 misses: every cell of
``spare_17`` removed) and ``spare_05_nand2_0/A`` on ``scan_en`` (2 misses: the tied input, and a register
31 um from a complete module once ``spare_05`` is no longer complete), and both fail as they must. Deleting
``spare_17`` alone leaves every register within reach, so the check refuses a missing module by the list
that the floorplan wrote, not by the 25 um rule.

Two faults showed on the way, both in the flow (the router's messages are in tools/README.rst, Spare cells):

- The first detailed placement stopped on its padding check, 69 times, once for each module's ``AO22x1``,
  which stood one site from an ``SDFHx1``. The placer keeps the padding of two padded cells
  apart, so one free site between them is not enough. A module now leaves two sites beside each cell of
  five or more signal pins and one elsewhere, and the manufacturability check reads 0 padding violations
  of 32,714 padded cells (32,814 at 1,250 MHz).
- The trunk routing stage stopped because a pin of a dont-touch net cannot be disconnected
  (``spare_00_dffasr/CLK`` on ``spare_00_tie_lo``). ``route_nets_alone`` takes the pins off all other nets and freed only
  dont-touch cells. It now frees and restores dont-touch nets too.

How sign-off took the spares
----------------------------

Before the rebuild we ran ``signoff run --only structure,equiv,rtl,constrained,crossings,size,exceptions``
on the placed 1,100 MHz database with spares (``build/signoff-trial/placed``):

.. code-block:: text

    ERROR constrained  0 of 1 items passed, 5 s
            error run: extraction found no routed net
    ERROR exceptions   0 of 1 items passed, 5 s
    PASS  size         2 of 2 items passed, 24 s
    PASS  structure    7 of 7 items passed, 27 s
    PASS  equiv        6 of 6 items passed, 46 s
    PASS  crossings    5 of 5 items passed, 69 s
    PASS  rtl          6 of 6 items passed, 75 s

Constraint checks need a routed layout, so ``make early-global`` judged the globally placed design instead
(``constrained 19 of 19``, ``exceptions 3 of 3``, ``sdc 23 of 23``), and the whole runs judged both grades.
No check failed on a spare, so the configuration has no ``[[allow]]`` or ``[[inserted]]`` entry for them:

- structure: an open output has no net, and the ties are ordinary drivers, so there is no unread, undriven
  or constant finding.
- equiv and rtl compared 15,631 next states and the clocks and resets of 15,619 registers, the functional
  registers alone. The 207 spare flops reach no output, so they are outside every compared cone.
  The CI's equivalence check of the placed netlist passed too. It drops 3,874 instances of the netlist
  from the comparison; we did not list them, so which spares are among them is not shown (its verdict
  line is in tools/README.rst, Spare cells).
- crossings, constrained and clocks: a spare flop's clock pin is on a tie, so it belongs to no clock and no
  domain, and ``check_setup`` reports nothing.
- electrical: the low tie of a module drives 44 pins over a few um, and neither Liberty nor the SDC puts a
  limit on a tie output. Repair's tie-fanout step warns that the 69 low ties hold too many pins, and
  leaves them, as dont-touch asks.

Both grades
-----------

``signoff run --record`` on each rebuilt grade gave ``SIGNOFF PASS eyre_ddce: 29 passed`` and ``SIGNOFF
PASS eyre_ddce_1250: 29 passed``. The own checks of ``make signoff`` passed at both grades, the spare check
and its plants included. Release 1.4's figures are runs 031 and 032; the figures marked (r) come from
release 1.4's 1,100 MHz grade rebuilt on this machine from commit ed6540d, which gave sign-off the same
power (61.25 mW) and IR drop (0.56%) as run 031 and the same 62,076 cells.

=======================================  ======================  ======================  ======================  ======================
figure                                   1,100 MHz, 1.4          1,100 MHz, 1.5          1,250 MHz, 1.4          1,250 MHz, 1.5
=======================================  ======================  ======================  ======================  ======================
setup slack SS / FF, ps                  +75.1 / +194.5          +66.1 / +211.3          +44.5 / +162.4          +32.8 / +159.8
hold slack SS / FF, ps                   +21.2 / +9.7            +27.9 / +10.3           +25.1 / +9.6            +26.3 / +9.5
``clk_core`` skew SS / FF, ps            35.9 / 19.1             40.4 / 23.4             48.1 / 24.5             40.8 / 23.4
insertion SS, mean / latest, ps          312.5 / 329.7           296.1 / 322.2           298.8 / 327.3           316.9 / 335.7
SRAM clock lead SS, ps                   51 to 82                50 to 76                57 to 74                54 to 76
hold buffers                             2,124                   2,009                   2,415                   2,123
SLVT cells, share                        470, 0.8%               59, 0.1%                2,082, 3.3%             1,441, 2.2%
cells placed (without spares)            62,076                  63,773 (62,324)         63,003                  64,283 (62,834)
cell area, um2                           10,833                  11,059                  10,935                  11,138
routed signal wire, um                   553,430                 559,135                 562,115                 564,123
power on the workload, TT, mW            61.25                   61.15                   69.79                   69.61
leakage, TT, mW                          1.65                    1.65                    1.67                    1.66
static IR drop, worse rail               0.56% (3.95 mV)         0.72% (5.01 mV)         0.62% (4.37 mV)         0.80% (5.59 mV)
manufacturability                        0, 0, 0, 0              0, 0, 0, 0              0, 0, 0, 0              0, 0, 0, 0
scan chains, longest, flushed            54, 292, all            54, 292, all            54, 292, all            54, 292, all
views against flat timing                within 1.5 ps           within 1.4 ps           within 1.3 ps           within 1.3 ps
abstract, pins, pin order vs 1.2         equal                   equal                   equal                   equal
reset to ready outputs, worst SS, ps     +140.6 ``dec_ready``    +121.8 ``dec_ready``    +163.3                  +172.6 ``dec_ready``
                                         (r)                                             ``est_req_ready``
=======================================  ======================  ======================  ======================  ======================

Idle power is in run 034 (the clean checkout), which ran ``make power-idle`` at both grades.

Losses and their causes
-----------------------

- Setup at SS fell by 9.0 ps at 1,100 MHz and 11.7 ps at 1,250 MHz, and the SLVT count by 411 and 641.
  The spares are fixed before placement, so placement, tree and repairs all start from another place, and
  the repairs act only where an endpoint fails. In release 1.4 (r) the setup repair of the global-route
  stage sized all cells together, as it does whichever endpoints fail (707 cells resized, 330 of them to
  another Vt; the log lines are in tools/README.rst, Spare cells), which raised SLVT from 135 to 470
  and the stage's setup slack from +53.3 to +87.6 ps. With the spares that stage found no failing endpoint
  to repair, so SLVT stayed at 59 from the clock tree on. The squarer-to-residual path of lane 2 shows it:
  +114.3 ps with seven SLVT cells in release 1.4 (r), +51.9 ps all LVT with the spares, in the flow's own
  timing. Sign-off's worst path at 1,100 MHz is now the pass scheduler's bank address into the reference
  table's code register (``u_scheduler.fetch_bank_address[5]`` to ``u_reference.ref_code[7]``, 25 levels,
  all LVT), and at 1,250 MHz ``dec_valid`` into ``u_reference.word_data[31]``. Neither is near a miss, and
  no margin was asked of the repair.
- The reset assertion to ``dec_ready`` at 1,100 MHz keeps 121.8 ps at SS against 140.6 ps in release
  1.4 (r), while ``est_req_ready`` gained (181.0 against 151.6 ps). The path from ``rst_core_n`` through the
  port buffer and the ready gating arrives at ``dec_ready`` after 287.2 ps against 268.4 ps, on the new
  placement, within a budget of 409 ps.
- Static IR drop rose from 0.56% to 0.72% at 1,100 MHz and from 0.62% to 0.80% at 1,250 MHz, against the
  2.5% allowed. In both releases the worst point is a clock buffer at the west end of a row segment at
  x = 244 um, beside the easternmost estimate bank, where the rails are fed from one side only. In release
  1.4 (r) that was ``clkbuf_4_1__f_clk_core`` at y = 77.8 um (3.95 mV). With the spares the tree put a
  ``BUFx12f`` leaf driver there at y = 36.2 um (``clkbuf_leaf_9_clk_core``, 5.01 mV); at 1,250 MHz
  ``clkbuf_leaf_6_clk_core`` at y = 52.7 um (5.59 mV).
- Routed wire grew by 1.0% and 0.4%, cell area by 226 and 203 um2, of which 210 um2 are the spares. Hold
  buffers fell by 115 and 292, with the SRAM clock leads of the new trees.

Not checked
-----------

- No metal-only ECO has used the spares yet, so the frozen check with ``base_layers`` has not been run on
  them, and the reach of a spare flop's clock from the listed leaf nets has not been timed.
- Release 1.4's records gave the reset assertion of ``est_req_ready`` alone (+151.6 ps). Rebuilt here, its
  worst output is ``dec_ready`` (+140.6 ps), so the 1,100 MHz column's reset row is the rebuild's. The
  1,250 MHz grade of release 1.4 was not rebuilt on this machine, so its column is run 031 alone.
