Release 1.8: the compact derivative
===================================

``eyre_ddce_compact`` is release 1.7's 1,100 MHz grade in an outline of its own, sized for 60% starting
utilization: 288.576 x 181.44 um (52,359 um2, 1.59 to 1), against the grades' 310.608 x 194.4 um. The plan
is in the implementation notes (Compact derivative) and was written before the first placement. Its review
is in the design review (Compact floorplan, rows B1 to B6).

Floorplan
---------

Scaled, the grades' arrangement would leave channels of about 10 um beside the buffer columns and no
tapped rows in them. Two changes keep the data flow's arrangement (buffers at the west and east edges with
their pins to the core, one bank row of facing pairs above the south band):

- The east band goes. Its rows were never there, since 12.97 um row pieces fall under the 14 um tap rule,
  so in the grades it was only the climb of the M4 east pins to M6. The east buffer column now stands on
  the east edge and the east pins sit on M6 over it, 0.088 um or more from the M6 straps, with a free track
  beside each clock pin (review B1 and B2).
- Neighbouring bank pairs stand 0.992 um apart instead of 4.32 um.

The channels beside the buffer columns are then 22.91 and 22.16 um, with 18.59 and 17.84 um of tapped rows.
The floorplan stage printed::

    outline 288.576 x 181.440 um, cells 8964 um2, macros 22408 um2, utilization 59.9%
    channels beside the buffer columns 22.9 um
    Row end feeds: 12 straps on M5 at 4 row ends beside macros, 2068 via stacks
    spare modules: 61 (60 on the lattice of 19.8 um, 1 added)

Placement and global route
--------------------------

The first placement and global route ran on the plan's pin script, before the review's findings were
fixed. Placement filled the centre and both channels as the plan expected (runs/layout_compact.png), with
the south band's port registers under their pairs. Global route ended with no overflow (the router's first
pass had 171 overflowed edges, which its own passes cleared) and setup at +74.6 ps at SS in the flow's own
timing. The pin fixes of B1 and B2 changed only east pin places, and the rebuild gave::

    Total          5940791        979861           16.49%             0 /  0 /  0
    Tightest area (286.1, 167.6) (288.6, 169.9) um: 101% of what detailed routing can fill; 0.0% of the die is above 100%.

The tightest spot is the north-east corner, where the AXI4-Lite pins' nets cross the upper east buffer,
and not the channels' ends or the bank read data over pair 0's west bank, where the grade's tightest spot
lies (94% at (49.0, 62.7) um). Nothing was changed for it: the 0.0% above 100% and the routed result below
showed that it routes. Usage over all layers is 16.5% against 14.1% in the grade.

Detailed routing left three violations, two ``Cut Spacing`` pairs of one net's V5 cuts at east pins, where
the router stepped between M6 tracks over M5 at the die's edge. The routing stage now routes nets that are
left in violation again from scratch (``finish_route``), and they cleared in its first round. The final
database has 0 router violations.

Sign-off
--------

``signoff run signoff/eyre_ddce_compact.toml --record`` gave ``SIGNOFF PASS eyre_ddce_compact: 29 passed;
not applicable: frozen, antenna, rebuilt, levels, record``::

    figures: ... synth_cells=55807 die_area_um2=52359 core_area_um2=52359 cell_area_um2=10955
             wire_length_um=5.4268e+05 power_mw=61.299 period_ns=0.909 setup_slack_ns=0.094453 hold_slack_ns=0.010295

The own checks on its routed database all passed: manufacturability 0, 0 um, 0, 0 um (1,128 reserved tracks,
worst trunk spacing 0.073 um), SLVT 0.2%, clock report, shift simulation of all 54 chains, floorplan and scan
targets at placement, after the tree and on the routed DEF (utilization 63.2% at placement against 58 to
68%), the reserved tracks free in its abstract (1,128 of 1,128), every timing view within 1.0 ps of the flat
timing in both modes, the reset assertion with both response bits, the spare check (every register within
21.87 um of a complete module), and every planted fault refused (the planted M8 box, moved cell, bank turned
the wrong way, M8 signal wire, port register clocked far off, trunk neighbour, deleted spare module, spare
inputs on functional nets, reserved obstructions left in the abstract, view written before routing, late
reset). Its abstract summary is now the reference that later releases of the derivative compare with
(``tests/cases/abstract_compact_release_1.8.txt``).

Against the 1,100 MHz grade
---------------------------

Both columns are release 1.7's RTL and flow with the same constraints, run on the same machine. The grade's
figures are run 037.

=======================================  ======================  ======================  =============================================
figure                                   grade, 1,100 MHz        compact                 cause where it differs
=======================================  ======================  ======================  =============================================
die area                                 60,382 um2              52,359 um2              8,023 um2 less per block, 16,046 um2 per SoC
utilization, floorplan / routed         52.0% / 55.6%           59.9% / 63.9%           the outline
rows, placed cells over rows             29,080 um2, 37.9%       24,545 um2, 44.6%       shorter centre, no east band
global-route overflow, tightest spot     0, 94%                  0, 101%                 east pins' nets over the east buffer
setup at SS / FF                         +84.7 / +214.7 ps       +94.5 / +210.5 ps       a new placement; the worst path is a lane's
                                                                                         estimate update in both
hold at SS / FF                          +26.4 / +9.5 ps         +24.4 / +10.3 ps        the repair's margin of 5 ps sets both
``clk_cfg`` worst setup at SS            +189.6 ps               +184.0 ps               AXI4-Lite inputs reach their registers over
                                                                                         the east buffer
power on the workload, TT                61.57 mW                61.30 mW                3.7% less wire
static IR drop, worse rail               0.27% (1.90 mV)         0.46% (3.24 mV)         the same power over 13% less area, and a
                                                                                         larger clock buffer at the first row above
                                                                                         the banks (``clkbuf_3_0__f_clk_core`` at
                                                                                         (96.0, 100.7) um)
routed signal wire, vias                 563,811 um, 637,342     542,679 um, 634,434     a die about 7% smaller in each direction
cells placed, hold buffers               63,246, 1,450           62,382, 1,181           fewer hold buffers on shorter wires
SLVT share                               0.3%                    0.2%                    the repairs of another placement
``clk_core`` skew at SS / FF             33.0 / 16.5 ps          44.9 / 24.4 ps          the tree builder's result on the new
                                                                                         placement, within its 80 ps
insertion at SS, mean / latest           308.8 / 323.8 ps        300.7 / 322.2 ps
SRAM clock lead at SS                    55 to 77 ps             57 to 89 ps             the buffers' gates on a branch that leads
                                                                                         more than aimed
scan chains, longest, flushed            54, 292, all            54, 292, all
spare modules, worst register reach      69, 22.76 um            61, 21.87 um            the lattice over fewer rows
reset assertion to ``dec_ready`` at SS   +121.4 ps               +114.2 ps
=======================================  ======================  ======================  =============================================

Over the workload's idle tail the compact derivative takes 44.43 mW and the grade 44.58 mW (runs/039).

A trial at 65%
--------------

One trial at 275.616 x 174.96 um (48,222 um2, 65.1% at the floorplan, 1.58 to 1) ran to global route with
the same scripts and the compact outline's rules, and was not carried further or released. The numbers of
the outline were changed in a copy of the floorplan script outside the repository.

============================================  ==============================  ==============================
figure                                        compact, 60%                    trial, 65%
============================================  ==============================  ==============================
channels beside the buffer columns            22.9 and 22.2 um                16.4 um
rows                                          24,545 um2                      18,383 um2
placed cells over rows                        44.6%                           about 60%
spare modules                                 61                              45
global-route overflow, usage                  0, 16.5%                        0, 20.1% (4,282 tracks over on the first pass)
tightest spot                                 101% at the north-east corner   90% at the east channel's north end
setup at SS after global route (flow's own)   +77.9 ps                        +52.9 ps
global-route wire                             683,968 um                      728,712 um
============================================  ==============================  ==============================

At 65% the channels beside the buffer columns are too narrow for tapped rows, so the buffers' own logic
moves into the centre and its nets grow (6.5% more wire than at 60%), and the rows are filled to about the
placement's density target of 0.6, so a further step needs a higher target and more congestion. The hard
floor is the macros: the buffer columns need 170.16 um of height, and two buffer columns with the bank row
and its halos need about 253 um of width, which leaves no channel for the lower buffers' pins at about
43,700 um2 (72%). The trial's timing and routing were judged only at global route.

Not checked
-----------

- The trial at 65% was not routed, signed off or checked by the own checks.
- The placement and global route before the pin fixes (B1, B2) were judged from the flow's logs and the
  picture only.
