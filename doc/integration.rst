Eyre-DDCE integration notes
===========================

``eyre_ddce`` is one flat hard macro in ASAP7 with about 63,000 standard cells and twelve SRAM macros. It
comes in two speed grades, with ``clk_core`` at 1.1 GHz and ``clk_cfg`` at up to 550 MHz, or ``clk_core`` at
1.25 GHz and ``clk_cfg`` at up to 625 MHz, and as a compact derivative of the 1.1 GHz grade in a smaller
outline.
The SoC places two copies, one for each radio. These notes give what the SoC needs to place, supply, route
over, time and test the block. Ports and their protocols are in the interface document (Eyre-DDCE
interface).

The design is release 1.9: both grades and the compact derivative ``eyre_ddce_compact`` (the 1,100 MHz
grade in a smaller outline of its own), built from a source that mends two faults at the start of a field.
Release 1.9's sign-off and own checks are run 040, and run 041 rebuilt all three from a clean checkout.
Most figures further below were measured on release 1.0 or 1.2 (runs 018 to 028), whose floorplan, pins,
grid and flow the grades keep, and each names its run. What releases 1.9 to 1.3 change for the SoC is
listed first. Where no run record holds a figure, we name the make target that printed it.

Release 1.9
-----------

Release 1.9 changes the behaviour at the ports in two cases, both to what the specification and the
interface already stated:

- A first symbol that drops a held field and completes in the next cycle no longer starts its pass two
  cycles after its last beat. The pass can start 4 cycles after the last beat, so a first beat in between
  drops that field with HELD_DROPPED instead of being dropped itself.
- A failed verdict word taken in the cycle of a new first beat no longer counts for the packet rule, so
  the later fields of the packet keep their class counts.

``clk_cfg`` may run at 1,818 to 5,454 ps at 1,100 MHz and at 1,600 to 4,800 ps at 1,250 MHz (never slower
than six ``clk_core`` periods), and the crossing bounds of the interface are given in ``clk_cfg`` cycles.
Ports, pin shapes, pin order, outlines, supply pins and reserved M7 tracks are unchanged: each grade's
abstract equals release 1.2's and the compact derivative's equals release 1.8's (``make abstract-compare``),
so each configuration drops into its release 1.8 place. For the SoC:

- Every mask is new in all three configurations. A later metal-only ECO starts from release 1.9's bases,
  whose digests are ``eco/base_eyre_ddce.digest``, ``eco/base_eyre_ddce_1250.digest`` and
  ``eco/base_eyre_ddce_compact.digest``.
- The netlist, both SPEF files, the timing views of both modes, the scan chain list and the spare list must
  be taken again from ``build/handoff/``, ``build/handoff_1250/`` or ``build/handoff_compact/`` (``make
  handoff``), and the GDS from each configuration's ``6_final.gds``.
- The 54 chains keep their number and longest length (292), in a new order.
- ``clk_core`` skew and insertion delay are now judged at sign-off (skew at most 80 ps, mean arrival at most
  350 ps) and by the clock report (latest register at most 350 ps at either corner).

==========================================  ======================  ======================  ======================
figure (run 040)                            1,100 MHz               1,250 MHz               compact
==========================================  ======================  ======================  ======================
setup slack at SS / FF, ps                  +80.4 / +213.6          +49.8 / +163.7          +63.5 / +209.1
hold slack at SS / FF, ps                   +31.0 / +9.8            +20.6 / +7.6            +30.4 / +10.4
``clk_cfg`` setup, worst at SS, ps          +188.5                  +151.2                  +191.7
power on the workload, TT                   61.44 mW                69.61 mW                61.45 mW
static IR drop, worse rail                  0.37%                   0.33%                   0.29%
``clk_core`` skew at SS / latest register   41.5 / 313.9 ps         36.4 / 315.5 ps         57.0 / 333.4 ps
cells placed, hold buffers                  63,036, 1,745           63,452, 930             63,004, 1,742
==========================================  ======================  ======================  ======================

Release 1.8: the compact derivative
-----------------------------------

``eyre_ddce_compact`` has the 1,100 MHz grade's RTL, function, ports, clocks, port budgets, rules and pin
order, and takes 8,023 um2 less area per copy, 16,046 um2 for the SoC's two. It is not a drop-in for the
grades: its outline, pin positions and abstract are its own. Its views are written by ``make OUTLINE=compact
handoff`` into ``build/handoff_compact/`` from its routed database ``build/eyre_ddce_compact/``.

- Outline 288.576 by 181.44 um (52,359 um2), origin at the lower left corner, long edge south. The four
  symbol buffers stand at the west and east edges as in the grades, but the east column stands on the east
  edge itself, with no band beside it.
- South pins stay on M3 under their bank pair, in the grades' order, at positions of their own.
- East pins are on M6, not M4, over the east buffer column, in the grades' order along the edge: the noise
  stream, decoded bits and ``rst_core_n`` below the middle, ``clk_core`` at 90.704 um, scan, AXI4-Lite,
  ``clk_cfg`` (179.344 um) and ``rst_cfg_n`` above. Each keeps clear of the block's M6 supply straps, and a
  clock pin keeps one free M6 track on each side. The SoC's wires must reach the pins on M6 at the edge.
- Supply pins on M9 and the obstructions on M8 and M9 follow the smaller outline. Every fourth M7 track of
  the block's own grid is free, 1,128 of 4,509 tracks, with the first at x = 0.016 um as in the grades.
- In MY and R180 the block's grid takes other offsets than the grades' (the last M7 track lies 0.048 um
  inside the east edge):

  ===========  ==================  ================  ================  ================
  orientation  reserved M7 tracks  M7 grid           south pins (M3)   east pins (M6)
  ===========  ==================  ================  ================  ================
  R0           0.016 + 0.256 m     0.016 + 0.064 k   0.009 + 0.036 k   0.016 + 0.064 k
  MX           0.016 + 0.256 m     0.016 + 0.064 k   0.009 + 0.036 k   0.048 + 0.064 k
  MY           0.048 + 0.256 m     0.048 + 0.064 k   0.027 + 0.036 k   0.016 + 0.064 k
  R180         0.048 + 0.256 m     0.048 + 0.064 k   0.027 + 0.036 k   0.048 + 0.064 k
  ===========  ==================  ================  ================  ================

- Timing, power and test are the 1,100 MHz grade's: the same constraints and port budgets, 54 scan chains of
  at most 292 flops (the chain list of its own build), and the same reset and scan behaviour. The views
  are checked against its flat timing like the grades' (within 1.0 ps in both modes).

==========================================  ======================  ======================
figure (run 038)                            grade, 1,100 MHz        compact
==========================================  ======================  ======================
die area                                    60,382 um2              52,359 um2
setup slack at SS / FF, ps                  +84.7 / +214.7          +94.5 / +210.5
hold slack at SS / FF, ps                   +26.4 / +9.5            +24.4 / +10.3
power on the workload, TT                   61.57 mW                61.30 mW
static IR drop, worse rail                  0.27%                   0.46%
``clk_core`` skew at SS / insertion, late   33.0 / 323.8 ps         44.9 / 322.2 ps
cells placed (spares)                       63,246 (1,449)          62,382 (1,281)
==========================================  ======================  ======================

Release 1.7
-----------

Release 1.7 builds release 1.6's function (SLVERR for unmapped and unaligned AXI4-Lite addresses) from the
source at both grades, in full, with new base masks. The function, ports, pin shapes, pin order, outline,
supply pins and reserved M7 tracks are release 1.6's, and the abstract equals release 1.2's (``make
abstract-compare``), so either grade drops into release 1.6's place. For the SoC:

- Every mask is new. The base layers are no longer release 1.5's, so a later metal-only ECO on release 1.7
  starts from release 1.7's base (its digests are ``eco/base_eyre_ddce.digest`` and
  ``eco/base_eyre_ddce_1250.digest``).
- The netlist, both SPEF files, the timing views of both modes, the scan chain list and the spare list must
  be taken again from ``build/handoff/`` or ``build/handoff_1250/`` (``make handoff``), and the GDS from
  ``build/eyre_ddce/6_final.gds`` or ``build/eyre_ddce_1250/6_final.gds``.
- The 54 chains keep their number and longest length (292). Chain 0, the ``clk_cfg`` chain, has 178 flops
  with the two response flops among them, and its order is new.
- All 69 spare modules are complete again, with every register within 22.76 um (22.49 um at 1,250 MHz).

==========================================  ======================  ======================
figure (run 037)                            1,100 MHz               1,250 MHz
==========================================  ======================  ======================
setup slack at SS / FF, ps                  +84.7 / +214.7          +44.5 / +171.4
hold slack at SS / FF, ps                   +26.4 / +9.5            +23.3 / +9.5
``clk_cfg`` setup, worst at SS, ps          +189.6                  +144.0
power on the workload, TT                   61.57 mW                69.56 mW
static IR drop, worse rail                  0.27%                   0.35%
cells placed, hold buffers                  63,246, 1,450           63,904, 1,841
==========================================  ======================  ======================


Release 1.6
-----------

Release 1.6 answers SLVERR (``2'b10``) on ``axi_rresp`` or ``axi_bresp`` to a read or write whose address
selects no register: word 3 (0x00C), every word from 0x020 to 0xFFC, and every unaligned address. Such a
read still returns 0 and such a write is still ignored. Mapped registers answer OKAY as before, writes to
STATUS, LATENCY and CONFIG included. Release 1.5 and earlier answer OKAY to every access (Eyre-DDCE
interface, AXI4-Lite). A driver that reads or writes outside the register map now sees a slave error.

The base layers are release 1.5's exactly. No cell was added, removed, moved or resized: the change is made
of 22 spare cells of modules 58 and 59, near the AXI4-Lite registers at the east edge, wired by metal.
For the SoC:

- The masks that change are V1, M2, V2, M3, V3, M4, V4 and M5, the same eight at both grades (``make
  eco-masks``, ``build/eco/GRADE/7_eco.masks.txt``). Every base layer, M1, M6 to M9, V5 to V8 and all pin
  layers are release 1.5's, so the block's base masks and both copies' base wafers stay as they are.
- Ports, pin shapes, pin order, outline, supply pins and the reserved M7 tracks are unchanged, and the
  abstract equals release 1.2's (``make abstract-compare``). Either grade stays a drop-in.
- The SoC must take again the netlist, both SPEF files, the timing views of both modes, the scan chain list
  and the spare list of the grade it places, from ``build/eco/GRADE/handoff/`` (``make eco-checks`` writes
  them, or ``make FINAL=build/eco/eyre_ddce/7_eco HANDOFF=build/eco/eyre_ddce/handoff handoff``). The GDS
  is ``build/eco/GRADE/7_eco.gds``.
- ``axi_rresp[1]`` and ``axi_bresp[1]`` are now timed outputs of ``clk_cfg`` with the AXI4-Lite budget, with
  at least 521 ps (1,100 MHz) and 548 ps (1,250 MHz) to spare at SS. Bit 0 of both stays tied low.
- Chain 0, the ``clk_cfg`` chain, holds 178 flops, two more than before, and the two new flops sit in the
  middle of it, so the test program must take the new chain list. The other 53 chains are unchanged.
- The spare list marks the 22 used cells with their nets. 67 modules remain complete, and the registers of
  the AXI4-Lite block are now up to 27.95 um (28.13 um at 1,250 MHz) from one.

==========================================  ======================  ======================
figure (run 035)                            1,100 MHz               1,250 MHz
==========================================  ======================  ======================
setup slack at SS / FF, ps                  +66.1 / +211.3          +32.8 / +159.8
hold slack at SS / FF, ps                   +27.9 / +10.3           +26.3 / +9.5
``clk_cfg`` setup, worst at SS, ps          +182.3 (+184.8 in 1.5)  +134.4 (+142.2 in 1.5)
power on the workload, TT                   61.15 mW                69.62 mW
static IR drop, worse rail                  0.72%                   0.80%
nets rerouted, masks changed                51, 8                   54, 8
==========================================  ======================  ======================


Release 1.5
-----------

Release 1.5 adds 69 spare-cell modules to the base of each grade (see Spare cells). Ports, pin shapes, pin
order, outline, supply pins, the M8 and M9 obstructions and the reserved M7 tracks are unchanged (``make
abstract-compare``, 1,214 of 1,214 tracks free), so either grade remains a drop-in for release 1.2. The
function, bench, clocks and budgets are release 1.4's. For the SoC:

- Both grades are new builds, so the netlist, parasitics, views and chain list of the grade that is placed
  must be taken from this release. The netlist holds the spares, and the hand-off gains
  ``eyre_ddce.spares.txt``.
- The chains are unchanged in number and length (54, longest 292). The 138 spare scan flops are on no chain.

==========================================  ======================  ======================  ========================
figure (runs 033 and 034)                   1,100 MHz               1,250 MHz               release 1.4,
                                                                                            1,100 / 1,250 MHz
==========================================  ======================  ======================  ========================
setup slack at SS / FF, ps                  +66.1 / +211.3          +32.8 / +159.8          +75.1 / +44.5 (SS)
hold slack at SS / FF, ps                   +27.9 / +10.3           +26.3 / +9.5            +9.7 / +9.6 (FF)
``clk_core`` insertion at SS, mean / late   296.1 / 322.2 ps        316.9 / 335.7 ps        312.5 / 329.7, 298.8 /
                                                                                            327.3 ps
``clk_core`` skew at SS / FF                40.4 / 23.4 ps          40.8 / 23.4 ps          35.9 / 19.1, 48.1 / 24.5
SRAM clock lead at SS                       50 to 76 ps             54 to 76 ps             51 to 82, 57 to 74 ps
reset to ready outputs, worst slack at SS   121.8 ps of 409         172.6 ps of 359         140.6 (rebuilt), 163.3 ps
                                            (``dec_ready``)         (``dec_ready``)
cells (spares), synthesized cells           63,773 (1,449), 56,054  64,283 (1,449), 56,254  62,076, 63,003
hold buffers, SLVT share                    2,009, 0.1%             2,123, 2.2%             2,124, 2,415; 0.8%, 3.3%
power on the workload, TT                   61.1 mW                 69.6 mW                 61.3, 69.8 mW
static IR drop, worse rail                  0.72%                   0.80%                   0.56, 0.62%
timing views against the routed design      within 1.4 ps           within 1.3 ps           1.5, 1.3 ps
==========================================  ======================  ======================  ========================

Release 1.4
-----------

Release 1.4 signs off both grades. ``clk_cfg`` runs at up to half the core clock in each:

==========================  ==========================  ==========================
                            1,100 MHz                   1,250 MHz
==========================  ==========================  ==========================
``clk_core``                909 ps                      800 ps
``clk_cfg``, up to          550 MHz (1,818 ps)          625 MHz (1,600 ps)
AXI4-Lite budgets           730 ps in and out           643 ps in and out
==========================  ==========================  ==========================

A 1,250 MHz block also serves a configuration bus at 550 MHz with 730 ps budgets, since hold does not
depend on the period and the crossings are bounded by one core period. Either grade remains a drop-in for
release 1.2: ports, pin shapes, pin order, outline, symmetry, supply pins and the M8 and M9 obstructions are
unchanged (``make abstract-compare``), and the reserved M7 tracks stay free (1,214 of 1,214 in both). The
function and the bench are the same. For the SoC:

- Drive ``clk_cfg`` at 1,818 to 5,454 ps at 1,100 MHz and at 1,600 to 4,800 ps at 1,250 MHz, and meet
  643 ps on the AXI4-Lite ports at 1,250 MHz. The other points of Release 1.3 stand for that grade, with
  ``clk_cfg`` no longer at 1,818 ps.
- The hand-off SDCs of each grade carry its ``clk_cfg`` period and AXI4-Lite budgets. The Liberty views of
  the 1,250 MHz grade are written at 1,600 ps.
- Both grades are new builds. The 1,100 MHz grade has release 1.2's placement and clock tree again, and
  the 1,250 MHz grade a new netlist and layout, so the netlist, parasitics, views and chain list of the
  grade that is placed must be taken from this release.
- Power, IR drop and the power goal of the 1,250 MHz grade are sign-off's own figures now, not a stand-in.

The whole sign-off of each grade and the own checks (runs 031 and 032):

==========================================  ======================  ======================  ========================
figure                                      1,100 MHz               1,250 MHz               release 1.3,
                                                                                            1,100 / 1,250 MHz
==========================================  ======================  ======================  ========================
setup slack at SS / FF, ps                  +75.1 / +194.5          +44.5 / +162.4          +96.5 / +44.1 (SS)
hold slack at SS / FF, ps                   +21.2 / +9.7            +25.1 / +9.6            +9.8 / +9.4 (FF)
``clk_core`` insertion at SS, mean / late   312.5 / 329.7 ps        298.8 / 327.3 ps        285 / 304, 293 / 309
``clk_core`` skew at SS / FF                35.9 / 19.1 ps          48.1 / 24.5 ps          38.7 / 28.4, 34.0 / 22.8
SRAM clock lead at SS                       51 to 82 ps             57 to 74 ps             53 to 81, 56 to 79 ps
reset to ``est_req_ready``, slack at SS     151.6 ps of 499         163.3 ps of 439         158.1, 140.0 ps
cells, synthesized cells                    62,076, 56,054          63,003, 56,254          63,109, 62,271 placed
hold buffers, SLVT share                    2,124, 0.8%             2,415, 3.3%             2,852, 1,785 buffers
power on the workload, TT                   61.3 mW                 69.8 mW                 61.4, 69.7 mW (stand-in)
static IR drop, worse rail                  0.56%                   0.62%                   0.45, 0.58% (stand-in)
timing views against the routed design      within 1.5 ps           within 1.3 ps           1.4, 1.8 ps
==========================================  ======================  ======================  ========================

Release 1.3
-----------

Either grade is a drop-in for release 1.2. Both have the ports, pin shapes, pin order, outline, symmetry,
supply pins and M8 and M9 obstructions of release 1.2 (``make abstract-compare`` prints the same summary for
release 1.1, release 1.2 and both grades), the reserved M7 tracks stay free (1,214 of 1,214 in both), and
the function and the bench are the same. The two grades differ in their netlist, layout and views, which
come from separate builds of the same RTL and scripts:

=====================  ======================================  ======================================
view                   1,100 MHz                               1,250 MHz
=====================  ======================================  ======================================
GDS                    ``build/eyre_ddce/6_final.gds``         ``build/eyre_ddce_1250/6_final.gds``
abstract, netlist,     ``build/handoff/``                      ``build/handoff_1250/``
SPEF, Liberty, SDC,
pins, scan chains,
rule report
constraints            ``func.sdc``, ``shift.sdc`` with        the same files with
                       ``set grade 1100``                      ``set grade 1250``
=====================  ======================================  ======================================

Use the abstract of either grade, and the netlist, parasitics, timing views and chain list of the grade
that is placed. The views of one grade do not describe the other.

At 1,250 MHz the SoC must:

- Drive ``clk_core`` with a period of 800 ps. ``clk_cfg`` stays at 1,818 ps (1,600 ps from release 1.4), and
  shift mode at 10 ns.
- Meet the scaled budgets of the core interfaces (see Port budgets), each the 1,100 MHz figure times
  800/909, rounded up: FFT input 361 ps, estimate request in 322 ps and out 361 ps, decoded bits 441 ps
  both ways, noise output 401 ps. AXI4-Lite keeps 730 ps both ways (643 ps from release 1.4).
- Bound the raw resets' arrival by 800 ps less the path inside the block, as for 1,100 MHz with 909 ps.
- Budget the power and the supply for the faster clock. The specification's assumed SRAM power rises from
  36.0 to 41.0 mW with the clock, and the block draws 69.7 mW on the workload against 61.4 mW at
  1,100 MHz (see Power and IR drop).

The sign-off and own checks of both grades (run 029):

==========================================  ======================  ======================  ================
figure                                      1,100 MHz               1,250 MHz               release 1.2
==========================================  ======================  ======================  ================
setup slack at SS / FF, ps                  +96.5 / +210.6          +44.1 / +161.0          +90.7 / +202.2
hold slack at SS / FF, ps                   +26.0 / +9.8            +25.3 / +9.4            +26.2 / +10.1
``clk_core`` insertion at SS, mean / late   285.1 / 304.4 ps        293.0 / 309.1 ps        312 / 329 ps
``clk_core`` skew at SS / FF                38.7 / 28.4 ps          34.0 / 22.8 ps          34.6 / 18.8 ps
SRAM clock lead at SS                       53 to 81 ps             56 to 79 ps             51 to 82 ps
reset to ``est_req_ready``, slack at SS     158.1 ps of 499         140.0 ps of 439         39.6 ps of 499
cells, synthesized cells                    63,109, 56,054          62,271, 56,014          62,075, 56,054
hold buffers, SLVT share                    2,852, 0.5%             1,785, 1.5%             2,002, 0.4%
power on the workload, TT                   61.4 mW                 69.7 mW                 61.3 mW
static IR drop, worse rail                  0.45%                   0.58%                   0.57%
timing views against the routed design      within 1.4 ps           within 1.8 ps           within 1.4 ps
==========================================  ======================  ======================  ================

The 1,250 MHz figures of power and IR drop of release 1.3 were a stand-in with ``clk_cfg`` constrained at
the bench's 1.601 ns. Release 1.4 replaces them with sign-off's own (see Release 1.4).

Both grades now hold each ready output's fall on a reset within its budget by construction: the flow's
repair times the reset through the synchronizers' set pins (see Resets). Release 1.2 had that margin only
from its placement.

Release 1.2
-----------

Release 1.2 is a drop-in for release 1.1. The ports, pin shapes, pin order, outline, symmetry and the M8
and M9 obstructions of its abstract are those of release 1.1 (``make abstract-compare`` prints the same
summary for both), and the reserved M7 tracks stay free (1,214 of 1,214). The constraints and the port
budgets are unchanged. For the SoC:

- Power on the workload falls from 88.7 mW to 61.3 mW (TT, run 027), of which 36.0 mW is still
  the specification's assumed macro power. Over the idle tail of the workload run, with no packet and no
  read, it falls from 80.2 mW to 44.4 mW. See Power and IR drop for the parts.
- The static IR drop is 0.57% on the worse rail, against 0.51% in run 025. The worst point is a clock
  buffer beside the east buffer column in both, and the cells around it set the figure more than the
  block's total.
- Each SRAM is clocked through a clock gate (ICGx4) beside its clock pin, enabled by the macro's own enable,
  with ``scan_en`` as its test enable. In scan shift every macro is clocked as before. The tree gives each
  macro's clock a lead of 51 to 82 ps over the registers' mean at SS. The clock pins of the block and their
  insertion delay (295 to 329 ps at SS, 180 to 199 ps at FF) are described under Clocks.
- The timing views of both modes are rebuilt, and every interface group through them lies within
  1.4 ps of the routed design (run 027). The block's worst slacks are +90.7 ps of setup at SS and
  +10.1 ps of hold at FF.
- The routed design is new, so the chain list (``eyre_ddce.scan_chains.txt``) is delivered with it.

Release 1.1
-----------

Release 1.1 added the decoder's check verdict. It was made as an ECO on the routed database of release 1.0,
and its views come from ``make eco-handoff`` at commit 197f044. The current source holds the same function
and is built without the ECO. For the SoC:

- The SIG decoder must drive bit 31 of each field's last data word: 1 when the field failed its check, else
  0. A decoder that leaves that bit undefined, as release 1.0 allowed, will have fields discarded at
  random (Eyre-DDCE interface).
- ERROR gains DEC_CHECK at bit 4, so software that clears every flag writes 0x1F.
- Ports, pin shapes, outline, the M8 and M9 straps and the reserved M7 tracks (1,214 of 1,214 free) are
  those of release 1.0.
- In the ECO database 124 cells were added and 11 removed, in the base layers, with no released cell
  moved, and scan chains 0 (clk_cfg, 176 flops), 37 and 50 (292) and 40 (294) gained the five new flops at
  their scan input. The current design is a new placement, whose chain list is delivered with it.
- Sign-off of the ECO database gave the same slack as release 1.0 within 0.1 ps (run 023), 88.8 mW and
  0.63% of IR drop, and every interface group through the views of both modes within 1.3 ps of the routed
  design.

Delivered views
---------------

``make handoff`` writes every view into ``build/handoff/`` from the final database, which it reads and
never changes. ``flow/handoff.tcl`` runs once for the abstract and the netlist and once for each mode and
corner, with that corner's libraries alone. The same target then times every interface group through the
slow and fast views against the routed design (see Timing views).

.. list-table::
   :header-rows: 1

   * - file
     - content
     - made by
   * - ``eyre_ddce.lef``
     - abstract of the block
     - ``flow/handoff.tcl``, abstract step
   * - ``eyre_ddce.v``
     - netlist, without filler and tap cells
     - ``flow/handoff.tcl``, abstract step
   * - ``eyre_ddce.slow.spef``, ``eyre_ddce.fast.spef``
     - parasitics for the slow and fast views
     - ``flow/handoff.tcl``, functional slow and fast steps
   * - ``eyre_ddce.func.slow.lib``, ``eyre_ddce.shift.slow.lib``
     - timing views, SS, 0.63 V, 100 C
     - ``flow/handoff.tcl``, slow step of each mode
   * - ``eyre_ddce.func.typical.lib``, ``eyre_ddce.shift.typical.lib``
     - timing views, TT, 0.70 V, 25 C
     - ``flow/handoff.tcl``, typical step of each mode
   * - ``eyre_ddce.func.fast.lib``, ``eyre_ddce.shift.fast.lib``
     - timing views, FF, 0.77 V, 0 C
     - ``flow/handoff.tcl``, fast step of each mode
   * - ``func.sdc``, ``shift.sdc``
     - constraints of the two modes
     - copied from ``constraints/``
   * - ``eyre_ddce.pins``
     - pin order along each edge
     - copied from ``flow/eyre_ddce.pins``
   * - ``eyre_ddce.scan_chains.txt``
     - every scan flop by chain and position, with its domain and inversion
     - copied from the clock tree stage's list
   * - ``eyre_ddce.manufacturability.txt``
     - the four manufacturability figures of the final database
     - ``scripts/check_manufacturability.tcl``
   * - ``eyre_ddce.tracks.txt``
     - reserved M7 tracks against the abstract
     - ``scripts/check_abstract_tracks.py``
   * - ``check/MODE.CORNER.txt``
     - slack of each interface group through the view against the routed design
     - ``scripts/check_views.tcl``

The GDS is ``build/eyre_ddce/6_final.gds`` (``make gds``). The SRAM cells in it are empty, since the kit has
no layout for them. The manufacturability report on the final database reads, in run 018::

    M7 obstructions: 1214 on reserved tracks, 0 elsewhere
    reserved_track_shapes 0
    nonleaf_clock_wire_below_m6_um 0.000 (244 clock nets above the leaf level, pin reach 1.0 um)
    padding_violations 0 (of 32476 padded cells)
    nonleaf_clock_wire_under_double_spacing_um 0.000 (of 12575.1 um in 3056 wires on M6 and M7 measured,
        double spacing M6 0.064 um, M7 0.064 um, pin reach 1.0 um)
    nonleaf_clock_worst_spacing_um 0.073 (_017674_ on M6 at (49.024 70.480) (49.312 70.480), 0.073 um
        from special of VSS)
    MANUFACTURABILITY PASS

Outline and orientation
-----------------------

The outline is 310.608 by 194.4 um (60,382 um2) with its origin at the lower left corner, the ``DIEAREA``
of ``build/eyre_ddce/6_final.def``. Run 018's sign-off found the die area within its goal of 60,350 to
60,400 um2. The long edge at y = 0 is south and the edge at x = 310.608 um is east. Signal pins lie on
these two edges only.

The kit's M7 runs vertically, and the reserved tracks are M7 tracks, so the block must never be turned by
90 degrees. The SoC may place it in R0, MX, MY or R180. MX flips y and keeps the x of every vertical track.
MY flips x, and R180 flips both, so they take x to 310.608 - x. The last M7 track lies 0.064 um inside the
east edge against 0.016 um at the west, so in MY and R180 the block's M7 grid and its reserved tracks take
other offsets from the corner of the placed block:

===========  ==================  ================  ================  ================
orientation  reserved M7 tracks  M7 grid           south pins (M3)   east pins (M4)
===========  ==================  ================  ================  ================
R0           0.016 + 0.256 m     0.016 + 0.064 k   0.009 + 0.036 k   0.012 + 0.048 k
MX           0.016 + 0.256 m     0.016 + 0.064 k   0.009 + 0.036 k   0.036 + 0.048 k
MY           0.064 + 0.256 m     0.064 k           0.027 + 0.036 k   0.012 + 0.048 k
R180         0.064 + 0.256 m     0.064 k           0.027 + 0.036 k   0.036 + 0.048 k
===========  ==================  ================  ================  ================

Positions are in um from the lower left corner of the placed block, x for the vertical layers M7 and M3
and y for M4, with m = 0 to 1213. The grids are the ``TRACKS`` of the final DEF (run 018). Mirroring also
moves the pins and reverses their order along the mirrored direction:

===========  ==========================================  ==============================================
orientation  south group of pins                         east group of pins
===========  ==========================================  ==============================================
R0           south edge, chain 0 at the west end         east edge, ``noise_valid`` at the south end
MX           north edge, chain 0 at the west end         east edge, ``rst_cfg_n`` at the south end
MY           south edge, chain 3 at the west end         west edge, ``noise_valid`` at the south end
R180         north edge, chain 3 at the west end         west edge, ``rst_cfg_n`` at the south end
===========  ==========================================  ==============================================

Let the SoC's M7 tracks lie at x = g + 0.064 k and its radio sample buses on every fourth of them,
x = b + 0.256 n. The reserved tracks then fall on the bus tracks, and the whole M7 grid on the SoC's, when
the block's origin X0 (the lower left corner of the placed block) meets

- X0 = b - 0.016 (mod 0.256) in R0 and MX,
- X0 = b - 0.064 (mod 0.256) in MY and R180.

The y of the origin does not matter to M7, since the reserved tracks run the full height.

As an example, take an SoC whose tracks have the block's offsets from its own origin (M3 at 0.009, M4 at
0.012, M7 at 0.016 um). In R0, X0 must be a multiple of 0.064 um for M7 and of 0.036 um for the south pins,
so a multiple of 0.576 um, and Y0 a multiple of 0.048 um for the east pins. With X0 = 0.576 i, the reserved
tracks are the SoC's M7 tracks k = i (mod 4), so i chooses the class of tracks that carries the buses. MX
takes the same X0 and Y0 = 0.024 (mod 0.048). In MY and R180 no X0 puts both the M7 grid and the south pins
on such an SoC's grid, and the south pins stay at least 0.002 um off its M3 tracks. R0 and MX are therefore
the orientations we intend, and the abstract allows them with ``SYMMETRY X``.

Pins
----

The pin file ``flow/eyre_ddce.pins`` (delivered as ``eyre_ddce.pins``) lists every signal pin with its edge
and group. The south edge comes first, and each edge is listed in order along it, west to east on the
south edge and south to north on the east edge. ``flow/pin_file.py`` writes it from the ports of the
synthesized top, and ``flow/pins.tcl`` spreads each group evenly over its stretch of edge with every pin on
a track. Buses run LSB first, and ``fft_data`` and ``est_rsp_data`` keep the receive datapath's order
(chain 0 to 3, I before Q), so the SoC's FFT and equalizer can face the south edge with their bits in the
same order.

The tables give each group in the file's order, with the centres of its first and last pin from the
``PINS`` section of ``build/eyre_ddce/6_final.def`` (run 018), in R0. The south edge has 255 pins on M3,
each 0.018 by 0.038 um:

=========  ===========================================================  ====  =====================
group      ports, in order                                              pins  x, um
=========  ===========================================================  ====  =====================
chain0     ``fft_data`` 0 to 23                                         24    54.837 to 72.693
chain0     ``est_rsp_data`` 0 to 31                                     32    73.449 to 97.533
chain1     ``fft_data`` 24 to 47                                        24    102.753 to 119.709
chain1     ``est_rsp_data`` 32 to 63                                    32    120.429 to 143.289
control    ``fft_valid``, ``fft_first``, ``fft_last``, ``fft_symbol``,  16    143.793 to 148.113
           ``fft_tone``
control    ``est_req_valid``, ``est_req_tone``, ``est_req_ready``,      15    148.401 to 152.433
           ``est_rsp_valid``, ``est_rsp_field``
chain2     ``fft_data`` 48 to 71                                        24    152.937 to 169.893
chain2     ``est_rsp_data`` 64 to 95                                    32    170.613 to 193.473
chain3     ``fft_data`` 72 to 95                                        24    198.693 to 216.549
chain3     ``est_rsp_data`` 96 to 127                                   32    217.305 to 241.389
=========  ===========================================================  ====  =====================

The pins of a chain group are 0.72 to 0.792 um apart, and the control pins 0.288 um. The east edge has 294
pins on M4, each 0.084 by 0.024 um:

=========  ===========================================================  ====  =====================
group      ports, in order                                              pins  y, um
=========  ===========================================================  ====  =====================
lower      ``noise_valid``, ``noise_chain``, ``noise_subchannel``,      39    2.604 to 49.212
           ``noise_power``
lower      ``dec_valid``, ``dec_first``, ``dec_last``, ``dec_data``,    36    50.460 to 93.372
           ``dec_ready``
lower      ``rst_core_n``                                               1     94.572
clock      ``clk_core``                                                 1     97.212
upper      ``scan_en``                                                  1     99.420
upper      ``scan_in`` 0 to 53                                          54    99.852 to 122.604
upper      ``scan_out`` 0 to 53                                         54    123.036 to 145.788
upper      AXI4-Lite, ports in alphabetical order from ``axi_araddr``   106   146.220 to 191.340
           to ``axi_wvalid``
upper      ``clk_cfg``                                                  1     191.772
upper      ``rst_cfg_n``                                                1     192.204
=========  ===========================================================  ====  =====================

The lower group's pins are 1.2 to 1.248 um apart and the upper group's 0.384 to 0.432 um. M3 and M4 carry
no supply, so no pin meets a strap.

Supply
------

The grid is the one ``flow/pdn.tcl`` built for the final database, and the figures here are read from the
abstract that ``make handoff`` wrote from it in run 018. ``VDD`` and ``VSS`` are pins on M9, 29 straps each,
1.6 um wide and the full height of the block, one strap of each net every 10.8 um. In R0 and MX the ``VSS``
straps start at x = 1.2 um and the ``VDD`` straps at x = 4.0 um. In MY and R180 the first strap from the
west is ``VDD`` at 2.608 um and the first ``VSS`` strap starts at 5.408 um. The straps reach 0.009 um past
the north and south edges. The SoC joins them from above, with V9 cuts from its own horizontal straps on the
Pad layer, or end-on with M9 straps of the same place and width beyond the north or south edge. The block's
own M8 straps (horizontal, 0.288 um, 5.4 um apart) lie under M9 over the whole block, so the SoC's M8 and M9
must stay off it. Between M6 and M8 the grid lands only on M7 tracks 4m+2, off the reserved tracks (run 004,
Power grid across M7).

The LEF also lists, under both supply pins, short pieces of the M1 and M2 rails and of the M5, M6 and M8
straps where they meet the outline. They only mark the ends of the grid and are not meant for connection.

Reserved M7 tracks
------------------

Every fourth track of the block's own M7 grid is left free for the SoC's radio sample buses. The grid is the
one of the final DEF (``TRACKS X 16 DO 4853 STEP 64 LAYER M7``), vertical tracks at 0.016 um plus a multiple
of 0.064 um. The technology LEF gives the pitch but no offset. In R0 the reserved tracks are

    x = 0.016 + 0.256 m um, for m = 0 to 1213,

so 1,214 tracks, the last at 310.544 um, each free over the whole height of the block. Inside the block
they carried routing obstructions one wire wide, which kept the router off them. These obstructions are
taken out of the abstract, and the block's M7 shapes (clock trunk, signal wires and the power grid's via
landings, all on tracks 4m+1 to 4m+3) are kept one by one. The manufacturability check of run 018 found no
block shape on a reserved track (``reserved_track_shapes 0``).

The SoC's wires on these tracks must be of minimum width (0.032 um). The block's wires on the neighbouring
tracks lie exactly 0.048 um from the reserved centre lines, which is half a wire plus the least spacing of
0.032 um. A wider wire would need 0.072 um of spacing by the kit's table.

``scripts/check_abstract_tracks.py`` holds the delivered abstract to this. It reads the grid from the final
DEF and counts a track as blocked where any M7 pin or obstruction shape of the abstract comes nearer to its
centre line than 0.048 um. On the abstract of the final database, which keeps 15,731 M7 shapes in 1.8 MB,
``make handoff`` printed in run 018, and again in run 019::

    reserved tracks checked 1214
    reserved tracks blocked 0
    ABSTRACT TRACKS PASS

``make abstract-tracks-fault`` writes an abstract with the obstructions left in, and the check refuses it
with all 1,214 tracks blocked (runs 018 and 019).

We chose the abstract writer's options on the routed design of commit 7eb9ab7 (71,205 cells, the design
of run 012, Whole sign-off passes), each result judged by the same check:

=================================================  ===========  ==================  =======
abstract                                           M7 shapes    tracks blocked      size
=================================================  ===========  ==================  =======
default, obstructions left in                      1            1,214               1.1 MB
default, shapes grown until they merge             6,932        937                 1.4 MB
``-bloat_occupied_layers``                         1            1,214               0.1 MB
``-edge_detail 5``                                 650          1,189               0.3 MB
``-bloat_factor 0``                                15,585       0                   106 MB
delivered                                          15,585       0                   1.8 MB
=================================================  ===========  ==================  =======

The default growth joins M7 shapes on both sides of a reserved track. Only ``-bloat_factor 0`` keeps M7 as
drawn, but it also writes every M1 and M2 shape of 71,000 cells. The delivered abstract therefore takes the
merged obstructions of every layer but M7 from the default run, and M7 from the run with factor 0.

Routing layers
--------------

======  ==========  ===========================================================  ==========================
layer   direction   use in the block                                             over the block
======  ==========  ===========================================================  ==========================
M1      vertical    cell pins, rails                                             blocked
M2-M5   alternate   signals and clock leaves, M5 straps over the core and SRAMs  blocked
M6      horizontal  signals, clock trunk, supply straps                          blocked
M7      vertical    signals, clock trunk, via landings, off the reserved tracks  reserved tracks free
M8      horizontal  supply straps                                                blocked
M9      vertical    supply pins                                                  blocked, joined from above
Pad     horizontal  not used                                                     free
======  ==========  ===========================================================  ==========================

Signals and clocks route on M2 to M7 (``set_routing_layers`` in ``flow/settings.tcl``), and run 018's
sign-off found no net above M7. The clock nets above the leaf level run on M6 and M7 at double spacing. The
manufacturability check of run 018 measures no trunk wire nearer than 0.064 um to another shape on its
layer, and 0.073 um at the least. On M7 the trunk lies only on tracks 4m+2, 0.096 um from the reserved
tracks, since tracks 4m+1 and 4m+3 would sit at single spacing from them (run 013, Double spacing of the
clock trunk, measured).

Clocks
------

``clk_core`` enters at y = 97.212 um on the east edge and ``clk_cfg`` at y = 191.772 um (pin centres, in R0).
Each has a tree of LVT buffers. Each SRAM is clocked through its own clock gate (ICGx4), which stands
beside the macro's clock pin and hangs on the register tree so that the macro is clocked 51 to 82 ps ahead
of the registers' mean at SS. The clock report measures from each clock port, driven by the constraints'
port driver, to the register clock pins. The flow's final stage writes it as
``build/eyre_ddce/6_final.clock.txt``, and ``make clock-report`` printed the same table on the final
database of release 1.2 in run 027:

========  ======  =====  ==================  ==============  ========
clock     corner  sinks  insertion, ps       mean, ps        skew, ps
========  ======  =====  ==================  ==============  ========
clk_core  slow    15441  294.6 to 329.1      312.3           34.6
clk_core  fast    15441  179.8 to 198.6      187.4           18.8
clk_cfg   slow    178    86.3 to 88.6        87.4            2.3
clk_cfg   fast    178    49.5 to 51.7        50.5            2.2
========  ======  =====  ==================  ==============  ========

The targets are 80 ps of skew and 350 ps of insertion delay. The timing views carry the tree as their clock
tree paths, from an ideal edge at the pin (see Timing views). At zero input transition the functional views
that ``make handoff`` wrote from release 1.0's final database read, in ps (run 020, the shift views give the
same; release 1.2's tree is about 15 ps longer at SS):

========  ============  ============  ============
clock     slow          typical       fast
========  ============  ============  ============
clk_core  253.5, 298.2  189.5, 223.9  152.9, 183.2
clk_cfg   58.0, 65.3    44.8, 49.9    37.5, 41.5
========  ============  ============  ============

The first figure of each pair is the early (minimum) path and the second the late (maximum) one. The port
arcs of the views already include the tree, so the SoC times the block's ports against its own propagated
clocks at the block's clock pins.

Port budgets
------------

Every budget is counted from the clock edge as it reaches the block's own port registers (at their mean
arrival), not at the clock pin. Minimum delays are 0 throughout, so the SoC owns hold on its side. The
slack columns give the worst slack of each group in functional mode, setup at SS and hold at FF, which are
the worse corner of each. They come from the flat timing of the routed design without the common-path
credit (run 020, see Timing views). The shift mode keeps the functional budgets and gives the same hold
slack, with the setup slack larger by the longer period.

==================================================  ========  ===================  ============  ========  =======
ports                                               clock     functional, ps       shift, ps     setup SS  hold FF
==================================================  ========  ===================  ============  ========  =======
``fft_*``                                           clk_core  in 410               in 410        +219.5    +17.7
``est_req_valid``, ``est_req_tone``                 clk_core  in 365               in 365        +88.6     +18.7
``est_req_ready``                                   clk_core  out 410              out 410       +143.6    +72.0
``est_rsp_*``                                       clk_core  out 410              out 410       +237.1    +17.5
``dec_valid``, ``dec_first``, ``dec_last``,         clk_core  in 500               in 500        +89.3     +18.5
``dec_data``
``dec_ready``                                       clk_core  out 500              out 500       +53.9     +63.6
``noise_*``                                         clk_core  out 455              out 455       +108.4    +54.7
AXI4-Lite inputs                                    clk_cfg   in 730               in 730        +177.7    +16.6
AXI4-Lite outputs                                   clk_cfg   out 730              out 730       +177.7    +30.4
``scan_in``                                         chain's   in 30% of period     in 3,000      +291.6    +18.7
``scan_out``                                        chain's   out 30% of period    out 3,000     +239.6    +29.2
``scan_en``                                         clk_core  held at 0            held at 1     none      none
``rst_core_n``, ``rst_cfg_n``                                 909 to the           held at 1     +774.2
                                                              synchronizer
==================================================  ========  ===================  ============  ========  =======

The table above is release 1.0's (909 ps). The two grades of release 1.3 give, in functional mode and by
the same measure (``make handoff``, run 029), with the 1,250 MHz grade against its scaled budgets:

==================================================  ========  =================  =================  =================
ports                                               clock     budget, ps         1,100 MHz          1,250 MHz
                                                              1,100 / 1,250      setup SS, hold FF  setup SS, hold FF
==================================================  ========  =================  =================  =================
``fft_*``                                           clk_core  in 410 / 361       +246.9, +17.3      +170.7, +15.8
``est_req_valid``, ``est_req_tone``                 clk_core  in 365 / 322       +162.7, +24.4      +129.9, +17.8
``est_req_ready``                                   clk_core  out 410 / 361      +168.5, +70.1      +90.7, +58.2
``est_rsp_*``                                       clk_core  out 410 / 361      +222.0, +34.0      +180.7, +15.5
``dec_*`` inputs                                    clk_core  in 500 / 441       +97.8, +18.8       +45.0, +18.7
``dec_ready``                                       clk_core  out 500 / 441      +78.5, +41.8       +55.5, +42.1
``noise_*``                                         clk_core  out 455 / 401      +131.3, +38.6      +41.2, +37.5
AXI4-Lite inputs                                    clk_cfg   in 730             +192.0, +12.4      +184.5, +13.4
AXI4-Lite outputs                                   clk_cfg   out 730            +192.0, +18.3      +184.5, +22.3
``scan_in``                                         chain's   in 30% of period   +296.0, +17.1      +247.7, +14.6
``scan_out``                                        chain's   out 30% of period  +170.2, +43.2      +149.7, +49.5
==================================================  ========  =================  =================  =================

At 1,250 MHz ``clk_cfg`` runs at 1,600 ps and the AXI4-Lite budgets are 643 ps both ways. The scan ports'
functional budget is 240 ps on ``clk_core`` and 480 ps on ``clk_cfg``, and shift mode keeps each grade's
functional budgets on its 10 ns clocks.

In functional mode at 1,100 MHz ``clk_core`` has a period of 909 ps and ``clk_cfg`` of 1,818 ps, and in shift
mode both run at 10 ns. The scan ports' functional budget is 272.7 ps on ``clk_core`` and 545.4 ps on ``clk_cfg``. The worst
AXI4-Lite setup path of both groups is the same combinational path, from ``axi_awvalid`` or ``axi_wvalid`` to
``axi_awready`` or ``axi_wready`` (Eyre-DDCE interface, AXI4-Lite), which uses both 730 ps budgets in one
period of ``clk_cfg`` (both 643 ps budgets in 1,600 ps at 1,250 MHz, +144.4 ps at SS in run 031). Both SDC files source the sign-off procedure that finds the port registers' mean
arrival (``at_mean_arrival``). A tool without it needs each such budget written against the clock itself,
with the arrival of the reference register added (see Timing views).

Resets
------

Both resets are active low. Each is asserted asynchronously at its port and released through its domain's
two-flop reset synchronizer, so the logic leaves reset at the second rising edge of its clock that samples
the port high (Eyre-DDCE specification, Resets). The raw reset drives only the two flops of that
synchronizer, which have an asynchronous set and sit on no scan chain. The constraints bound it by 909 ps
from the port and take off its hold check, and run 018's sign-off found 779 ps of recovery slack at SS on
``rst_core_n``. Either reset can be asserted alone:

==============  ========  ========================================================================
reset           domain    effect
==============  ========  ========================================================================
``rst_core_n``  clk_core  Aborts a pass and the noise stream and clears the sums. Nothing is published
                          (``est_rsp_field`` reads 0 and read data are zero), and a response due during
                          the reset is not given. The FFT beat and decoded word of the cycle it arrives
                          in are dropped, the held field, the open symbol and the stored bits are
                          forgotten, and capture and the parser wait for ``fft_first`` and
                          ``dec_first``. Both class counts return to zero, error events not yet
                          delivered to ERROR are dropped, and the core fetches all weights again before
                          its first pass. ``est_req_ready`` and ``dec_ready`` fall in the cycle it
                          arrives. The AXI registers, ERROR included, are kept.
``rst_cfg_n``   clk_cfg   Restores the default weights, clears ERROR and the status copies (STATUS and
                          LATENCY read 0 until the next crossing round) and ends any AXI transfer in
                          flight, whose response is lost. ``axi_awready``, ``axi_wready`` and
                          ``axi_arready`` fall in the cycle it arrives. A running pass keeps the weights
                          it took at its start, and later passes take the defaults once the core has
                          fetched them.
==============  ========  ========================================================================

After either reset ends, the first transfer on that domain's ports is taken in the cycle after the second
edge of its clock that samples the reset high (Eyre-DDCE interface, Where requests meet). The bench's
``reset_core`` and ``reset_cfg`` runs reset each domain alone in mid-traffic, and both passed in run 018.

The assertion reaches the ready outputs, and ``axi_bvalid`` and ``axi_rvalid``, which the configuration
reset also clears at once, through each synchronizer's asynchronous set. The arrival counts from the falling
edge at the reset pin, and the budget is the output's clock period less its output budget, so a reset
asserted at a clock edge has lowered the output before the SoC's register samples it at the next edge.
Sign-off's timer stops at set pins, so ``constraints/reset_assertion.sdc``, which the flow reads after
``func.sdc`` in every repair behind the clock tree, turns on the set and clear arcs and bounds each of these outputs by that
budget, and the repair works on them like any other path. ``make reset-assertion`` times the routed design
the same way, one session per corner, and fails where the constraints' bound differs from the budget. On
release 1.4 (run 032), at SS:

=================  ==========  ======  ========  ==========  ======  ========
output             1,100 MHz                     1,250 MHz
-----------------  ----------------------------  ----------------------------
\                  budget, ps  path    slack     budget, ps  path    slack
=================  ==========  ======  ========  ==========  ======  ========
``est_req_ready``  499         347.4   151.6     439         275.7   163.3
``dec_ready``      409         268.4   140.6     359         202.6   156.4
``axi_arready``    1,088       235.6   852.4     957         278.0   679.0
``axi_awready``    1,088       206.9   881.1     957         152.0   805.0
``axi_wready``     1,088       201.3   886.7     957         147.9   809.1
``axi_bvalid``     1,088       445.1   642.9     957         292.7   664.3
``axi_rvalid``     1,088       226.9   861.1     957         264.8   692.2
=================  ==========  ======  ========  ==========  ======  ========

At FF every slack is larger (``est_req_ready``: 303.1 ps at 1,100 MHz, 282.1 ps at 1,250 MHz). The paths
through the set and clear arcs into register data pins and clock gate enables are cut in these constraints:
a register or gate that takes the assertion one edge late still leaves reset with the rest, since the
synchronized reset holds until the second edge after the release. Release 1.3 read the bound at placement
too, which moved that placement and its tree (run 031). Before the flow worked on these paths, release 1.2
kept 39.6 ps for ``est_req_ready`` at SS, and timed at 800 ps it would have missed by 20.4 ps: the path ran
through two hold buffers on the synchronized reset that the repair placed without seeing it.

Scan
----

Every register but the four reset synchronizer flops is a scan flop, 15,615 of the 15,619 registers of
release 1.2, and every scan flop sits on one of 54 chains. Chain i runs from ``scan_in[i]`` to
``scan_out[i]``. ``scan_en`` puts every scan flop in shift and holds every clock gate open through its test
enable, the twelve SRAM gates among them. Each chain holds flops of one clock domain only:

==========  ======  ==========================  =========================================  ======
domain      chains  ports                       flops per chain                            flops
==========  ======  ==========================  =========================================  ======
clk_cfg     1       ``scan_in[0]``,             176                                        176
                    ``scan_out[0]``
clk_core    53      ``scan_in[53:1]``,          291 in 37 chains, 292 in chains 4, 7, 10,  15,439
                    ``scan_out[53:1]``          14, 17, 20, 24, 27, 30, 34, 37, 40, 44,
                                                47, 50 and 53
all         54                                  longest 292                                15,615
==========  ======  ==========================  =========================================  ======

The counts come from ``build/eyre_ddce/4_cts_tree.scan_chains.txt`` of release 1.2's final database
(run 027), which lists every flop by chain and position from ``scan_in``, with its domain, instance and
inversion. The clock
tree stage stitched the chains again by clock leaf and wrote this list (run 015, Scan chains stitched again
after the clock tree). The list that placement wrote, ``scan_chains.txt``, has the same chain lengths in
another order and does not fit the routed netlist.

Since chains never mix the two clocks, no hop crosses between ``clk_core`` and ``clk_cfg`` and no lockup
latch is needed. The two flops of each synchronizer stay next to each other on a chain, and no chain ends
on a flop that captures a crossing.

Polarity
~~~~~~~~

ASAP7's scan flop (SDFH) has a QN output only, and every hop runs from a flop's QN straight to the next SI
(``flow/scan_stitch.tcl``, ``flow/scan_restitch.tcl``). Every flop therefore inverts once, and the list
marks each with 1. Where the replaced flop had a Q output, an inverter behind QN keeps the functional
output (``flow/scan_swap.tcl``), so only the chain sees the inversion. Counting positions p from 0 at
``scan_in`` in a chain of L flops, the tester sees:

- A bit shifted in is held by the flop at position p inverted when p is odd.
- ``scan_out`` repeats ``scan_in`` L shift cycles later, inverted when L is odd. The 37 ``clk_core`` chains
  of 291 flops invert, the 16 chains of 292 and the ``clk_cfg`` chain of 176 do not.
- The value that position p captured appears at ``scan_out`` after L - 1 - p shift cycles, inverted when
  L - p is odd.

``scripts/scan_shift_sim.py`` judges the shift by the same rules. It expects at each position the bit
shifted in, inverted once for every flop up to and including that one, and at ``scan_out`` the input
delayed by L and inverted by the parity of L.

Shift timing
~~~~~~~~~~~~

In shift mode both clock ports run at 100 MHz (10 ns), the constraints keep the names ``clk_core`` and
``clk_cfg``, and the two clocks stay asynchronous to each other. Both resets are held high by case analysis,
and the tester must hold them high for the whole shift. The scan ports have budgets of 3,000 ps against the
clock of their chain (see Port budgets). Run 018's sign-off of shift mode gives the following slack:

=====  ============  ============
check  SS, ps        FF, ps
=====  ============  ============
setup  +728.9        +815.9
hold   +23.9         +8.8
=====  ============  ============

``scan_en`` is held by case analysis in both modes, at 0 in ``func`` and at 1 in ``shift``, so no timing
check covers its change between shift and capture, and no view has an arc for it. The input delay of
3,000 ps that ``constraints/shift.sdc`` gives it takes effect only without the case analysis. The view
check of run 020 takes the case analysis off in shift mode and measures how long ``scan_en`` takes to reach
the scan enables of the 15,610 flops and 29 clock gates from the pin:

======  ===============  ===============
corner  earliest, ps     latest, ps
======  ===============  ===============
SS      107.0            1,147.2
FF      62.2             680.9
======  ===============  ===============

The tester must therefore change ``scan_en`` at least 1.2 ns before the next active clock edge and hold it
for 107 ps after the last one, which a 10 ns shift period allows with both clocks running. In functional mode
the SoC must hold ``scan_en`` at 0.

Shift simulation
~~~~~~~~~~~~~~~~

``make shift-sim-final`` simulates the routed netlist of the final database (``build/eyre_ddce/6_final.v``)
with the kit's cell models and no cell delays, against the chain list above. It holds ``scan_en`` and both
resets at 1 and shifts all 54 chains together, loading position codes and random bits, and checks every
flop's QN at checkpoints and every ``scan_out`` for the listed length, order and inversion. It passed in
run 018 and again in run 019::

    SCAN SHIFT PASS: 54 chains, 15610 flops, 3504 shift cycles at 10 ns

No test patterns were generated, so neither the capture cycle nor the fault coverage has been checked.

Spare cells
-----------

From release 1.5 each grade carries 69 spare modules of 21 LVT cells, 1,449 cells and 210 um2 in all,
placed and fixed in the standard-cell rows so that every functional register lies within 25 um (Manhattan)
of a complete module. Each module holds two scan flops (``SDFHx1``), one flop with asynchronous set and
clear (``DFFASRHQNx1``), one clock gate (``ICGx1``), two ``NAND2x1``, two ``NOR2x1``, one each of
``AND2x2``, ``OR2x2``, ``AOI21x1``, ``OAI21x1``, ``XOR2x1``, ``XNOR2x1`` and ``AO22x1`` (the 2:1 select),
two ``INVx3``, two ``BUFx4`` and its two tie cells. The implementation notes (Spare cells) give the reason
for each kind and the placement rule.

In the delivered design every input of a spare is on its module's low tie (``spare_NN_tie_lo``), except
``SETN`` of the asynchronous flop on the high tie (``spare_NN_tie_hi``). Outputs are open. The flops' and
the gate's clocks are held low, so the spares draw leakage only, and they sit on no clock tree and no scan
chain. The spares are part of the delivered netlist, so they count in its cells and leakage and appear in
the timing views without arcs to any port.

Each grade's hand-off holds ``eyre_ddce.spares.txt`` (``make handoff``): one line for each spare with its
instance, cell, module, x and y of its origin in um, orientation, and each pin with its net (``A=net`` for
an input, ``Y>-`` for an open output). A second table gives, for each module, its centre and the nearest
ungated leaf net of ``clk_core`` and of ``clk_cfg`` with its distance.

A metal-only ECO with the spares may change:

- Only the routed wires and vias from V1 up (M2 to M7 and V1 to V7 for signals). The cells with their own
  M1 and V0 shapes, their places and the fill stay unchanged, which sign-off's frozen check judges with
  ``base_layers`` kept and ``except`` naming the spares used (``spare_*`` names).
- The pins of the spares it uses: each such input is cut from its tie net and joined to the fixed logic,
  and each such output is joined to its new loads. Pins that stay unused remain on their ties.
- For a spare flop, its ``CLK`` pin joins the nearest leaf net of its domain (from the spare list). That
  leaf's load grows by one pin and its skew must be checked again. ``SE`` and ``SI`` may stay on the low
  tie, which leaves the flop off the chains, or be stitched into a chain by metal, which changes the chain
  list delivered for test.
- A spare clock gate's ``SE`` should join ``scan_en``, as every functional gate's does, so that it opens in
  shift.

Signal routes must keep to M2 to M7, off the reserved M7 tracks, like all other signal wiring of the block,
and the manufacturability check and sign-off run again on the changed database.

Power and IR drop
-----------------

Sign-off's power check in run 027 gives 61.3 mW for release 1.2 on the bench's workload run
(``test=workload``, the ``[power]`` workload of the sign-off configuration), against 88.7 mW before the
SRAM clocks were gated (run 025). That run streams four packets in 26.1 us, three on all 896 tones and one on
448, with estimate reads between them. The configuration names no mode or corner for power, so the check
takes the first mode, ``func``, and the typical corner, TT at 0.70 V and 25 C, with ``clk_core`` at 909 ps
and ``clk_cfg`` at 1,819 ps. Its activity comes from a simulation without cell delays, so glitch power is
left out. ``make power-idle`` runs the same check over the run's idle tail (from 25,660 ns to its end, 483
cycles with no packet in flight and no estimate read), through ``signoff/eyre_ddce_idle.toml``, which
only moves the window.

===============================================================  ==========  ==========  ==========  ==========
part, mW                                                         workload    workload    idle        idle
                                                                 before      1.2         before      1.2
===============================================================  ==========  ==========  ==========  ==========
SRAMs, from their typical Liberty views                          37.3        10.7        37.1        1.5
SRAMs, assumed by the specification (4 x 4.0 and 8 x 2.5)        36.0        36.0        36.0        36.0
clock tree and clock gates                                       4.0         3.6         2.8         2.4
registers                                                        7.9         7.8         4.3         4.3
other logic                                                      3.6         3.2         0.1         0.1
total                                                            88.7        61.3        80.2        44.4
of which leakage                                                 1.6         1.6         1.7         1.7
===============================================================  ==========  ==========  ==========  ==========

The specification assumes 4 mW for each 256x256 macro and 2.5 mW for each 256x128 macro. Sign-off adds
these figures to each instance on top of what its Liberty view gives, so the 73.3 mW in the SRAMs counts
both.

At that power the static IR drop of run 027 is 3.98 mV, 0.57% of 0.70 V on the worse rail against the
specification's 2.5% per rail (run 025: 0.51%, release 1.0: 0.63%). The worst point lies at a clock buffer
beside the east buffer column, at x = 244.6 um, in each of these builds, so the cells around it set the
figure more than the block's total. The sign-off configuration sets no
``power.sources``, so sign-off feeds each net as an ideal supply over all 29 of its M9 pin shapes. The
figure is therefore the drop inside the block, from its M9 straps down to the cells.

In the SoC the block's drop adds to that of the SoC's grid up to the block's M9 straps, so the 2.5% per rail
is shared between the two levels. The block uses 0.57% (3.98 mV of 17.5 mV at 0.70 V), which leaves the
SoC's grid 1.93% (13.5 mV) at each copy of the block. At 0.70 V the block's 61.3 mW is about 88 mA on each
rail. The combined drop is for the SoC to compute (see Not checked).

Release 1.4 draws, at TT on the same workload run and on its idle tail (from 25,660 ns at 1,100 MHz and
from 22,575 ns at 1,250 MHz, 483 cycles each), in mW (sign-off's power in runs 031 and 032):

========================================  ==========  ==========  ==========  ==========
part                                      1,100 MHz   1,250 MHz   1,100 MHz   1,250 MHz
                                          workload    workload    idle        idle
========================================  ==========  ==========  ==========  ==========
SRAMs, from their typical views           10.70       11.96       1.55        1.55
SRAMs, assumed by the specification       36.00       41.00       36.00       41.00
standard cells                            14.55       16.83       6.84        7.90
total                                     61.25       69.79       44.39       50.45
total without the assumed SRAM power      25.25       28.79       8.39        9.45
========================================  ==========  ==========  ==========  ==========

At 1,250 MHz the specification's assumed figures scale with the clock to 4.55 mW for each 256x256 macro and
2.85 mW for each 256x128 macro. They are constants, which sign-off adds whatever the macros do, so over the
idle tail they make up most of the figure although the gated SRAMs are not clocked there. Without them the
block draws 8.4 mW idle at 1,100 MHz and 9.5 mW at 1,250 MHz. At the workload's power the static IR drop on
the worse rail is 0.56% at 1,100 MHz and 0.62% at 1,250 MHz (VDD, 3.95 and 4.37 mV), with the same ideal
supply on the M9 straps as below. Release 1.3's 1,250 MHz figures (69.66 mW, 0.58%) were a stand-in with
``clk_cfg`` constrained at the bench's period.

Figures that are estimates
--------------------------

The SRAM macros have a typical timing and power view only and no layout in the kit. These figures rest on
those views and are estimates:

- setup and hold slack on paths into and out of the twelve SRAMs (runs 018 and 027), timed at every corner
  with the typical view widened by the 10% derate of the constraints
- the arcs of the timing views that pass through the SRAMs (see Timing views)
- the clock of each SRAM 51 to 82 ps ahead of the registers in release 1.2, which their typical setup slack
  allows (run 027)
- the hold buffers in front of SRAM inputs, which pad the typical view's hold time (41 in release 1.2, 458
  in release 1.0, counted by ``make scan-report``)
- the power in the SRAMs (46.7 mW in release 1.2, 73.3 mW before), and with it the block's power on the
  workload and on its idle tail and the IR drop (runs 018 and 027); the saving of release 1.2 is the
  views' clock-pin energy
- DRC and LVS of run 018, which see each SRAM only as the pins and obstructions of its LEF, since the GDS
  holds empty SRAM cells

Timing views
------------

We deliver a Liberty view for each mode and corner (``eyre_ddce.MODE.CORNER.lib``, library
``eyre_ddce_MODE_CORNER``). Each was written in a session with its own corner's standard cell libraries
(LVT and SLVT) and no other, from the mode's constraints without their ``set_driving_cell`` line. The shift
views follow ``shift.sdc``, so their arcs are those of the 10 ns shift clocks with ``scan_en`` at 1 and both
resets held high. The kit's extraction rules hold one model, so the slow and fast SPEF files give the same
wires. The typical views are timed on a direct extraction with the same rules.

The SoC should read the views as follows:

- Every port arc is referred to the clock edge at the block's clock pin and already holds the block's clock
  tree. The same tree stands in the views as their clock tree paths (see Clocks).
- The delay arcs (clock to output, and the combinational arcs from ``axi_awvalid`` and ``axi_wvalid`` to
  ``axi_awready`` and ``axi_wready``) hold nominal delays, so the SoC derates them as its own cells. The
  setup and hold arcs were formed from the block's derated paths, so they must not be derated again.
- The block's budgets count from its port registers' mean clock arrival, so the SoC's registers that face
  the block are balanced to that arrival. In the check below they stand on a clock of their own with the
  latency of the block's reference register in the flat timing:

========  ======  ==============  =============
clock     corner  early, ps       late, ps
========  ======  ==============  =============
clk_core  SS      275.8           320.0
clk_core  FF      164.8           190.3
clk_cfg   SS      77.0            91.4
clk_cfg   FF      44.8            52.4
========  ======  ==============  =============

``scripts/check_views.tcl`` (in ``make handoff``) times each interface group twice at SS and FF in both
modes. The flat timing reads the final database with the delivered SPEF and the mode's constraints, port
driver included. The same constraints, as that session applied them, are then put on a wrapper that holds
only the view, with the reference registers' clock as above. The check fails where a slack through the
view differs from the flat slack by more than 5 ps, or where one side has a path and the other none. In
run 020 every group of both modes agreed within 1.3 ps at both corners. The functional figures, in ps:

==============  ======  ======  ======  ======  ======  ======  ======  ======
group           setup SS        hold SS         setup FF        hold FF
--------------  --------------  --------------  --------------  --------------
\               flat    view    flat    view    flat    view    flat    view
==============  ======  ======  ======  ======  ======  ======  ======  ======
FFT in          219.5   220.1   34.4    33.6    333.9   334.5   17.7    16.9
estimate req.   88.6    89.3    38.3    37.5    286.6   287.2   18.7    17.8
estimate ready  143.6   142.3   141.4   142.0   288.0   287.0   72.0    72.4
estimate data   237.1   236.1   43.9    44.4    347.5   346.4   17.5    18.1
decoded bits    89.3    89.6    32.9    33.3    202.1   202.3   18.5    18.7
decoded ready   53.9    52.7    128.2   128.7   198.3   197.4   63.6    63.8
noise           108.4   107.3   119.0   119.5   255.6   254.6   54.7    55.1
AXI4-Lite in    177.7   177.4   40.6    39.7    233.8   233.5   16.6    15.7
AXI4-Lite out   177.7   177.4   57.9    57.8    233.8   233.5   30.4    30.5
scan in         291.6   291.5   36.7    36.7    427.2   426.9   18.7    18.6
scan out        239.6   238.6   71.8    72.3    373.9   372.8   29.2    29.7
==============  ======  ======  ======  ======  ======  ======  ======  ======

The shift views agree to the same tenths of a picosecond, with setup slacks larger by the 10 ns period.

The flat figures are taken without the common-path credit. In the flat design the reference register and
a port register share the upper part of the block's tree, and the timer credits that shared part to the
output paths, up to 19.3 ps at SS (estimate ready and data, decoded ready, scan out) and 13.9 ps at FF.
Sign-off's port figures include that credit. The SoC's registers share no part of the block's tree, so at
the top the credit does not exist, and the views rightly leave it out. The input paths get no credit.

We first compared the views with the flat slack as sign-off reads it and with the SoC's derate also put on
the view's delay arcs. The output groups then read 10 to 21 ps worse through the view at SS, which is the
credit, and 3 to 16 ps better once the delay arcs were kept from the derate. Both were faults of the comparison,
not of the views, so the generation of the views was not changed.

The views leave out:

- the crossings between ``clk_core`` and ``clk_cfg``, which are bounded inside the block by
  ``set_max_delay -ignore_clock_latency``. The view writer leaves out exceptions with ``-to`` or ``-through``,
  but no port path depends on them, since every group agrees with the flat timing.
- the reset bound. The views give each reset pin a setup arc against its clock pin that holds the tree,
  while the constraints bound the raw reset by 909 ps with clock latency ignored. Under that bound the view
  reads 954.4 ps of slack at SS where the flat design has 774.2, so the reset row is printed but not
  compared. The reset's path inside the block takes 134.8 ps at SS and 70.5 ps at FF of the 909 ps, and the
  SoC should bound the reset's arrival at the pin by the rest (774 ps at SS).
- the assertion path from each reset pin through its synchronizer's asynchronous set to the ready outputs.
  The views hold no arc through a set pin. The flat design times it (see Resets).
- ``scan_en``, which both modes hold constant (see Scan).
- any timing of the SRAMs but their typical view, widened by 10% at every corner, so arcs through them
  would be estimates. We have not traced whether any port path passes an SRAM.

``make view-check-fault`` writes a fast view from the database after the clock tree, with estimated wires,
as an early hand-off would, and the check refuses it with 18 slacks off by up to 121 ps (run 020).

Each session also reports the block's own worst slack under the views' constraints
(``build/handoff/MODE.CORNER.log``, run 020):

========  =============  ============  =============  ============
corner    func setup     func hold     shift setup    shift hold
========  =============  ============  =============  ============
slow      61.4           19.1          724.6          19.1
typical   154.4          13.0          783.3          13.0
fast      211.2          9.1           814.1          9.1
========  =============  ============  =============  ============

Not checked
-----------

- The views have not been read at an actual top level with the SoC's own clock tree. The check above puts
  each view in a wrapper under the block's own constraints.
- The abstract has not been read by a router at a top level, and it has no antenna figures on its pins.
- The static IR drop of the block inside the SoC's grid has not been computed. The block's figure assumes an
  ideal supply along every M9 strap (see Power and IR drop).
- The timing of ``scan_en`` between shift and capture is not timed (see Scan).
- The reset assertion is timed flat and repaired by the flow, but sign-off does not time it, and the views
  hold no arc through a set pin.
