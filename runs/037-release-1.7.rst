Release 1.7: SLVERR in the source, both grades rebuilt
=====================================================

Release 1.6 made SLVERR for unmapped and unaligned AXI4-Lite addresses as a metal-only ECO, with the RTL and
bench change as a patch on a copy. Release 1.7 folds that patch into ``rtl/axi_registers.sv`` and ``tb/``
(commit 194b090), so that ``tb/`` equals the locked bench again, and rebuilds both grades from the source in
release 1.5's outline, pin file and spare lattice. The ECO's steps, configurations and patch left the tree.
The base digest, the mask list and the spare check with a used list stay as tools for a next metal-only
ECO, with their planted faults, and ``eco/`` now holds the digests of release 1.7's bases.

The spares had cost setup and IR drop in release 1.5 (review finding R12, runs/033). This run read the
first build of the folded source, found the causes in its paths and IR maps, and put two fixes into one
rebuild.

First build
-----------

The first build of the folded source (flow of release 1.6, ``signoff run --only slack,power,ir``):

=================================  ====================  ====================
figure                             1,100 MHz             1,250 MHz
=================================  ====================  ====================
setup at SS                        +84.5 ps              +37.7 ps
hold at FF                         +9.9 ps               +9.9 ps
static IR drop, VDD / VSS          0.56% / 0.50%         0.58% / 0.54%
power on the workload, TT          61.61 mW              69.68 mW
=================================  ====================  ====================

The new synthesis moved every placement, and at 1,100 MHz setup came back above release 1.4's +75.1 ps with
no change to the flow. Its worst path is the squarer of lane 5 (``difference[27]`` to ``square_pair[66]``, a
ripple of full adders).

IR drop. The worst points of both rails and both grades lay at the ends of row segments beside the outer
banks, as in releases 1.4 to 1.6::

    VDD FILLER_206_4526          244.458  55.890  0.696045     (1,100 MHz, row from x = 243.972)
    VDD _085163_                 244.890  28.890  0.697421
    VDD FILLER_228_959            51.840  61.830  0.697097     (row to x = 52.272)
    VDD clkbuf_leaf_4_clk_core   245.160  50.490  0.695972     (1,250 MHz)

The regular M5 straps beside the easternmost bank stand at x = 243.492 (VDD) and 248.892 um, so the
nearer one lies 0.48 um inside the rows' halo and meets no rail. Each row segment from x = 243.972 um is fed
from the strap 4.9 um in, from one side only, and the clock buffers that the tree puts at those ends draw
through the one-sided rails. Beside the westernmost bank the last strap lies 3.3 um short of the row end.

Setup at 1,250 MHz. The worst paths at SS, each with the hold buffers on it and the hold slack of its
endpoint at FF, on sign-off's parasitics (own timing session)::

    u_read_port.request_tone[0]   setup +35.9  hold buffers 4  hold FF +39.1
    u_read_port.request_tone[1]   setup +36.4  hold buffers 4  hold FF +39.3
    g_lane[4].u_lane.estimate[21] setup +37.9  hold buffers 0  hold FF +46.4
    u_accumulators.g_running[0].store[448]  setup +43.5  hold buffers 1  hold FF +36.1

The path from ``est_req_valid`` into ``request_tone[0]`` carried four hold buffers (47 ps at FF) and still
had 40 ps of hold to spare, so three of them were not needed. The global-route stage inserted three of
them on estimated wires and clock arrivals, and the routing ECO the fourth on extracted wires, where the
repair inserts buffers at every endpoint within its 5 ps margin and 167 buffers went in for one failing
endpoint. A first rebuild with only the row end feeds below moved that path to +23.4 ps at SS, with the
same four buffers and 44.5 ps of hold at FF on ``request_tone[1]``, so the overshoot, not the feeds, set it.

Fixes
-----

- Row end feeds (``flow/pdn.tcl``): every row end beside a macro without a strap of its net within
  1.08 um gets its own VDD and VSS strap on M5 a few sites in, clear of the other straps, with the grid's own
  via stacks to every rail of its net and to every M6 strap it crosses. 8 straps at 4 row ends, 1,379 via
  stacks, at either grade. A first version placed one strap over the regular VSS strap at x = 259.75 um and
  left out the M3 patch that the grid puts between two stacked vias, and the router counted 4,425 and then
  2,502 violations on them. The version built has none.
- Excess hold buffers (``flow/route.tcl``, routing ECO): before its repairs, each hold buffer, in order of
  its setup slack at SS, is taken out when every path through it keeps 10 ps of hold at both corners without
  its delay. The hold repair that follows puts buffers back where the extracted wires then ask for them.
  At 1,100 MHz 1,239 of 1,773 hold buffers came out and at 1,250 MHz 1,606 of 2,779, and the repair put 657
  back at 1,250 MHz.

Both were put into one rebuild from the floorplan.

Release 1.7 against release 1.6
-------------------------------

``signoff run --record`` on each grade gave ``SIGNOFF PASS eyre_ddce: 29 passed`` and ``SIGNOFF PASS
eyre_ddce_1250: 29 passed``, with every check of the command passing or not applicable (frozen, antenna,
rebuilt, levels, and record, which wrote the figures to ``runs/signoff.csv``)::

    figures: power_mw=61.568 period_ns=0.909 setup_slack_ns=0.084745 hold_slack_ns=0.009458
    figures: power_mw=69.562 period_ns=0.8 setup_slack_ns=0.044543 hold_slack_ns=0.009452

Release 1.6's column is run 035, release 1.4's run 031.

=======================================  ==================  ==================  ==================  ==================  ================
figure                                   1,100 MHz, 1.6      1,100 MHz, 1.7      1,250 MHz, 1.6      1,250 MHz, 1.7      1.4, 1,100/1,250
=======================================  ==================  ==================  ==================  ==================  ================
setup at SS / FF, ps                     +66.1 / +211.3      +84.7 / +214.7      +32.8 / +159.8      +44.5 / +171.4      +75.1 / +44.5
hold at SS / FF, ps                      +27.9 / +10.3       +26.4 / +9.5        +26.3 / +9.5        +23.3 / +9.5        +9.7 / +9.6 (FF)
static IR drop, worse rail               0.72% (5.01 mV)     0.27% (1.90 mV)     0.80% (5.59 mV)     0.35% (2.48 mV)     0.56 / 0.62%
power on the workload, TT, mW            61.15               61.57               69.62               69.56               61.25 / 69.79
leakage, TT, mW                          1.65                1.65                1.66                1.66                1.65 / 1.67
cells placed                             63,773              63,246              64,283              63,904              62,076 / 63,003
cells synthesized (sign-off's count)     55,807              55,807              56,416              56,416              56,054 / 56,254
SLVT share                               0.1%                0.3%                2.2%                1.5%                0.8 / 3.3%
routed signal wire, um                   559,359             563,811             564,362             563,277             553,430 / 562,115
hold buffers                             2,009               1,450               2,123               1,841               2,124 / 2,415
``clk_cfg`` worst setup at SS, ps        +182.3              +189.6              +134.4              +144.0              not measured
=======================================  ==================  ==================  ==================  ==================  ================

Causes where a figure moved:

- Setup at SS rose by 18.6 and 11.7 ps. At 1,100 MHz the new synthesis alone gave +84.5 ps. At 1,250 MHz the
  estimate request path lost three of its four hold buffers; the worst path is now ``u_reference.ref_code``
  and the lanes, which carry no hold buffer. Both grades are at least as good as release 1.4.
- IR drop fell from 0.72% to 0.27% and from 0.80% to 0.35%. The worst points are now clock buffers in the
  first rows above the bank row (``clkbuf_3_0__f_clk_core`` at (68.0, 100.7) um at 1,100 MHz, 1.90 mV), where
  the rails are fed from the straps above only, no longer the row ends.
- Hold at SS fell by 1.5 and 3.0 ps with fewer hold buffers, and hold at FF stayed at the 5 ps margin plus
  the repair's step.
- ``clk_cfg`` setup at 1,250 MHz is back above release 1.5's +142.2 ps: the ECO's tap on the ``AND4x2`` that
  makes ``axi_awready`` is gone, and the decode is synthesized with the rest of the registers.
- Cells fell by 527 and 379, and hold buffers by 559 and 282, with the excess hold buffers taken out. SLVT rose at 1,100 MHz (59 to 212) and fell at
  1,250 MHz (1,441 to 942) with the repairs of the new placement.
- The synthesized count is release 1.6's patched RTL, 55,807 and 56,416, as the source now holds it.

The own checks of both grades and their figures are in the clean run of release 1.8, which builds the same
bases (runs/039).

Not checked
-----------

- The first build's figures before the fixes come from ``--only`` runs, not whole ones.
- Whether the hold repair at global route could be told the extracted clock arrivals, so that it inserts
  fewer buffers in the first place, was not tried.
