Release 1.4: clk_cfg at half the core clock in both grades
==========================================================

Release 1.3 left the 1,250 MHz grade without sign-off. The locked bench runs ``clk_cfg`` at twice the core
period plus 1 ps (1.601 ns at 800 ps), and sign-off's bench and power checks refused it against the
1,818 ps that the grade's limits then held. The grade's locked limits now set ``clk_cfg`` at 1.600 ns
(625 MHz) and the AXI4-Lite budgets at 643 ps, the 730 ps of the specification scaled by 1600/1818 and
rounded up. The 1,100 MHz grade's limits are unchanged. Release 1.4 takes the new limits into the
constraints and sign-off configuration, and mends the cause of the extra hold buffers that release 1.3's
1,100 MHz grade carried. The RTL is release 1.2's.

Changes
-------

- Constraints: the grade table at the top of ``func.sdc`` and ``shift.sdc`` holds the ``clk_cfg`` period
  (1,818 or 1,600 ps) and the AXI4-Lite budgets (730 or 643 ps) beside the core figures. Shift mode stays at
  10 ns. The hand-off SDCs carry the grade's period.
- Sign-off: ``signoff/eyre_ddce_1250.limits.toml`` copied from the locked limits (``signoff lock`` passes),
  the shift mode's AXI budgets in ``signoff/eyre_ddce_1250.toml`` at 643 ps, and the idle power run of the
  grade in the ``func`` mode. ``make power-bench-clocks``, its configuration and the bench's ``clk_cfg``
  constraint are gone, since sign-off's own power now accepts the bench's 1.601 ns against 1.600 ns, and
  ``tb/pending`` has no row.
- Reset assertion: ``constraints/reset_assertion.sdc`` is read by the repair sessions behind the clock tree
  only, no longer at placement, and its paths into register data pins and clock gate enables are cut (see
  Hold buffers of the 1,100 MHz grade).
- ``make path-classes PATH_CLASSES_CLOCK=clk_cfg`` keeps the paths of one clock.

Both grades were rebuilt from synthesis, since the reset assertion change touches a script that both use.

clk_cfg paths before and after
------------------------------

Before is release 1.3's 1,250 MHz routed database, rebuilt from commit 86640cf, timed with release 1.4's
constraints (``clk_cfg`` at 1.6 ns, AXI4-Lite budgets of 643 ps) on the extraction of ``make handoff``.
After is release 1.4's 1,250 MHz database. Both by ``make path-classes PATH_CLASSES_CLOCK=clk_cfg
PATH_CLASSES_SLACK=2000``, worst slack of each class in ps:

=====================  ==========  ==========  ==========  ==========
class                  SS setup    SS setup    FF hold     FF hold
                       before      after       before      after
=====================  ==========  ==========  ==========  ==========
AXI4-Lite registers    +1401.2     +1433.8     +12.4       +12.9
crossings              +599.9      +599.8      no path      no path
crossing registers     +1189.6     +1146.3     +10.3       +14.6
reset synchronizer     +1448.5     +1451.6     +19.3       +15.3
ports in               +140.5      +144.4      +13.4       +10.6
ports out              +650.3      +624.9      +46.8       +47.9
reset                  +781.4      +778.7      no path      no path
=====================  ==========  ==========  ==========  ==========

Release 1.3's database already met every ``clk_cfg`` path at 1.6 ns. The worst class is the ports in,
whose path is the combinational one from ``axi_awvalid`` to ``axi_awready`` (Eyre-DDCE interface,
AXI4-Lite): it takes both 643 ps budgets out of one 1,600 ps period, which leaves 314 ps for the path
inside the block where the 1,100 MHz grade leaves 358 ps. Registers on ``clk_cfg`` have more than half a
period to spare, and the crossings are bounded by one core period (800 ps) whatever the ``clk_cfg``
period is. Synthesis, placement and repair closed every class in the new build as they stand. Nothing was
added for them.

Hold buffers of the 1,100 MHz grade
-----------------------------------

Release 1.3's 1,100 MHz grade had 2,852 hold buffers against release 1.2's 2,002, with the same RTL, and its
tree's skew at FF had grown from 18.8 to 28.4 ps. We rebuilt both stage by stage and compared them.

The two builds were the same through global placement. They first differ in the placement stage, whose
repair in release 1.3 read ``constraints/reset_assertion.sdc``. With the set and clear arcs on, the 909 ps
bound on the raw reset ran on through the synchronizers' set pins into 1,061 register data pins and 29
clock gate enables, which placement timed with ideal clocks. 22 of these endpoints failed there (worst
-75.3 ps), so the repair resized 6,321 cells against 4,378 and placement moved. The tree built on that
placement came out shallower and less even:

==============================  ==================  ==================
tree of ``clk_core``            release 1.2         release 1.3
==============================  ==================  ==================
buffers, leaf nets              738, 529            832, 650
levels from the root            10 to 12            7 to 9
spread of the branch means      1.9 ps              20.8 ps
skew at SS / FF                 34.6 / 18.8 ps      38.7 / 28.4 ps
==============================  ==================  ==================

At FF the branch of the capture assembly gates and the centre (lanes, accumulators, reference table) was
clocked 6 to 8 ps early and the west chain-port branches 6 to 13 ps late, and the symbol buffers of chains
0 and 3 kept only 34 to 35 ps of clock lead. Hold repair paid for the difference on these paths (``make
scan-report`` and the repair logs of each stage):

=================================================  =====================
registers or pins that pay                         buffers more than in
                                                   release 1.2
=================================================  =====================
symbol buffer SRAM inputs from the capture         533
assembly (``u_capture.assembly_data``)
``est_rsp_data`` outputs                           257
lanes into ``u_accumulators.residual_in``          108
=================================================  =====================

==============================  ===========  ===========
hold buffers added by stage     release 1.2  release 1.3
==============================  ===========  ===========
behind the tree                 428          594
after global route              1,260        1,914
after detailed route            314          344
==============================  ===========  ===========

The ``est_rsp_data`` buffers were added by the repair after global route, when the skew at FF stood at
45 ps. Narrowing the reset bound to the ready outputs alone, while still reading it at placement, gave
3,151 buffers, so the bound was not the only fault: any reading of it at placement moves the placement,
which has no real clock arrivals to judge these outputs by.

Fix. The flow reads the reset assertion only in the repairs behind the clock tree, where the outputs'
budgets meet real arrivals, and cuts its paths into register data pins and gate enables. The synchronized
reset stays asserted until the second edge after the port is released, so a register or clock gate that
takes the assertion one edge late still leaves reset with the rest; only the ready outputs and the two AXI
valids must follow the reset in the cycle it arrives, and their bounds stay. The bench's ``reset_core`` and
``reset_cfg`` runs reset each domain in mid-traffic and check every output after it.

With the fix the 1,100 MHz grade's placement and tree are byte for byte those of release 1.2 (skew at FF
19.1 ps), and it has 2,124 hold buffers, 122 more than release 1.2, all added behind the tree where the
repair now also closes ``est_req_ready`` (3.6 ps short before it). The repair's 2,014 resized cells there
cost setup: +75.1 ps at SS against release 1.2's +90.7 ps. Sign-off's worst path at SS is now
``dec_valid`` into ``u_reference.word_data``, and its worst output path ``u_reference.header_kind`` to
``dec_ready`` (+110.4 ps).

A second weakness stays open: the clock stage moves each SRAM's clock gate once and accepts the lead it
then gets, down to 34 ps against the 70 ps aimed at. A trial that repeats the move until the lead is met
was cut short after one grade (1,250 MHz: chain 1's buffer still at 41.3 ps, 1,576 SLVT cells against
2,082, setup +46.2 ps); it is not in this release.

Sign-off
--------

``signoff run`` with ``--record`` on each rebuilt grade::

    SIGNOFF PASS eyre_ddce: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    SIGNOFF PASS eyre_ddce_1250: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

At 1,250 MHz sign-off now measures the grade itself::

    pass period/clk_core: the workload test=workload runs clk_core at 0.8 ns, and the mode func signs it off at 0.8 ns
    pass period/clk_cfg: the workload test=workload runs clk_cfg at 1.601 ns, and the mode func signs it off at 1.6 ns
    pass total: 69.79 mW on the run test=workload, mode func, corner TT
    pass drop/VDD: 0.62414 % (at most 2.5), 4.37 mV at clkbuf_leaf_7_clk_core (244.566, 53.19)

The release bars on a clean checkout give the same figures, with 30 items passed at each grade, and every
own step of ``make signoff`` passes at both grades (run 032).

==================================  ==================  ==================  ==================  ==================  ==================
figure                              1,100 MHz           1,250 MHz           1,100 MHz           1,250 MHz           release 1.2
                                    release 1.4         release 1.4         release 1.3 (029)   release 1.3 (029)   (027)
==================================  ==================  ==================  ==================  ==================  ==================
``clk_cfg`` period                  1,818 ps            1,600 ps            1,818 ps            1,818 ps            1,818 ps
setup slack SS / FF                 +75.1 / +194.5 ps   +44.5 / +162.4 ps   +96.5 / +210.6 ps   +44.1 / +161.0 ps   +90.7 / +202.2 ps
hold slack SS / FF                  +21.2 / +9.7 ps     +25.1 / +9.6 ps     +26.0 / +9.8 ps     +25.3 / +9.4 ps     +26.2 / +10.1 ps
clk_core skew SS / FF               35.9 / 19.1 ps      48.1 / 24.5 ps      38.7 / 28.4 ps      34.0 / 22.8 ps      34.6 / 18.8 ps
clk_core insertion SS, mean / late  312.5 / 329.7 ps    298.8 / 327.3 ps    285 / 304 ps        293 / 309 ps        312 / 329 ps
port registers off their mean, SS   15.4 of 45.5 ps     27.1 of 40 ps       21.0 ps             16.2 ps             15.7 ps
SRAM clock lead at SS               51 to 82 ps         57 to 74 ps         53 to 81 ps         56 to 79 ps         51 to 82 ps
reset to est_req_ready, SS slack    +151.6 ps of 499    +163.3 ps of 439    +158.1 ps of 499    +140.0 ps of 439    +39.6 ps of 499
SLVT share                          0.8% (470)          3.3% (2,082)        0.5%                1.5% (961)          0.4%
cells (synthesized)                 62,076 (56,054)     63,003 (56,254)     63,109 (56,054)     62,271 (56,014)     62,075 (56,054)
hold buffers                        2,124               2,415               2,852               1,785               2,002
routed wire                         553,430 um          562,110 um          553,930 um          561,779 um          554,834 um
power on the workload, TT           61.25 mW            69.79 mW            61.42 mW            69.66 mW, stand-in  61.26 mW
static IR drop, worse rail          0.56%               0.62%               0.45%               0.58%, stand-in     0.57%
leakage, TT                         1.65 mW             1.67 mW             1.65 mW             1.66 mW             1.65 mW
views against the routed design     within 1.5 ps       within 1.3 ps       within 1.4 ps       within 1.8 ps       within 1.4 ps
manufacturability                   0, 0, 0, 0          0, 0, 0, 0          0, 0, 0, 0          0, 0, 0, 0          0, 0, 0, 0
scan chains, longest                54, 292             54, 292             54, 292             54, 292             54, 292
==================================  ==================  ==================  ==================  ==================  ==================

Causes of the differences from release 1.3:

- 1,100 MHz. Placement and tree are release 1.2's again, and the skew, insertion and hold buffers return
  close to release 1.2's. Setup at SS loses 21 ps against release 1.3 and 16 ps against release 1.2: the
  post-tree repair now closes the reset assertion to ``est_req_ready`` and resized 2,014 cells on those
  paths and their neighbours. +75.1 ps is still 8% of the period.
- 1,250 MHz. Synthesis is timing-driven and now sees ``clk_cfg`` at 1.6 ns, so the netlist is new (56,254
  cells against 56,014), and so are placement and tree. Its tree gave the symbol buffers of chains 0 to 3
  SRAM leads from 34.2 to 68.2 ps at the tree stage, and the short leads cost hold buffers on the SRAM
  inputs (2,415, 630 more than release 1.3) and setup repair with SLVT on the paths out of the buffers
  (2,082 cells, 1,121 more). SLVT stays far below the 35% allowed, and leakage at TT rises by 0.01 mW
  (1.67 against 1.66 mW). The skew at SS (48.1 ps) is the largest of any release and within the 80 ps
  allowed. The build before the reset assertion fix gave 3,063 hold buffers and 2,057 SLVT cells on the
  same netlist.
- Power at 1,250 MHz is sign-off's own figure now. It is 0.13 mW above release 1.3's stand-in, which had
  counted the configuration side at 625 MHz as well, so the difference is the new netlist's extra cells.

Power by group
--------------

Sign-off's parts at TT on the workload run and on its idle tail (1,100 MHz from 25,660 ns, 1,250 MHz from
22,575 ns, 483 cycles each with no packet and no read; ``make power-idle``), with the macros' part split
into what their views charge and the specification's assumed figure, which sign-off adds as a constant:

========================================  ==========  ==========  ==========  ==========
part, mW                                  1,100 MHz   1,250 MHz   1,100 MHz   1,250 MHz
                                          workload    workload    idle        idle
========================================  ==========  ==========  ==========  ==========
SRAMs, from their typical views           10.70       11.96       1.55        1.55
SRAMs, assumed by the specification       36.00       41.00       36.00       41.00
clock tree and clock gates                3.62        4.33        2.45        2.92
registers                                 7.75        8.78        4.31        4.88
other logic                               3.18        3.72        0.09        0.11
total                                     61.25       69.79       44.39       50.45
total without the assumed SRAM power      25.25       28.79       8.39        9.45
of which leakage                          1.65        1.67        1.66        1.69
========================================  ==========  ==========  ==========  ==========

The 1,250 MHz grade draws 69.79 mW against its 75 mW goal and 8.5 mW more than the 1,100 MHz grade, of
which 5.0 mW is the assumed SRAM power that scales with the clock. Its static IR drop is 0.62% on VDD and
0.61% on VSS (4.37 mV at ``clkbuf_leaf_7_clk_core``), the 1,100 MHz grade's 0.56% and 0.53%.

By cause (``make power-groups``, workload, mW):

==============================================  ==========  ==========
group                                           1,100 MHz   1,250 MHz
==============================================  ==========  ==========
macros, from their views                        10.704      11.958
registers on the free-running ``clk_core``      4.409       4.995
registers behind clock gates                    3.215       3.643
other combinational logic                       2.954       3.440
clock tree buffers and inverters                2.421       2.888
clock tree buffers behind clock gates           1.111       1.340
hold buffers                                    0.224       0.282
registers on ``clk_cfg``                        0.123       0.140
clock gates of the port clocks                  0.089       0.100
standard cells                                  14.547      16.828
==============================================  ==========  ==========

Not checked
-----------

- The SRAM clock lead loop was tried on one grade only and not adopted (see above).
- The reset assertion paths into register data pins and gate enables are cut in the flow's repair; the
  reasoning above and the bench's reset runs stand for them, and no formal proof was run.
- Sign-off's timer stops at set pins, so it does not time the reset assertion; ``make reset-assertion``
  times it flat at both grades.
- The before figures of the ``clk_cfg`` paths are the flow's own timing on the hand-off extraction, not a
  whole sign-off of release 1.3 at 1.6 ns.
