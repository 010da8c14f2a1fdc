Release 1.2: gated macro clocks
===============================

Release 1.2 is release 1.1's function at lower power, built in full from synthesis with the same outline,
pins, floorplan and flow. Each SRAM is now clocked through a clock gate in its wrapper, enabled in the
cycles in which the macro is read or written.

Where the power went
--------------------

Sign-off's power of the folded source (run 025, TT, activity of the bench's workload run) was 88.7 mW. The
macros' typical Liberty views charge 1.345 pJ on both edges of their clock pin, with no condition on the
enable, which is 35.5 mW for the twelve at 1.1 GHz. ``make macro-activity`` builds the unchanged bench with
a probe bound into the top and counts the cycles in which each macro is enabled on the workload run
(28,701 cycles)::

    kind               instance                                          read % write % either %
    fakeram7_256x256   g_chain[0].u_chain_port.u_buffer.u_macro            9.37    8.19    17.56
    fakeram_256x128    g_chain[0].u_chain_port.g_bank[0].u_bank.u_macro   24.71    4.68    29.39
    macro clock pins: 35.51 mW now, 9.04 mW with gated clocks

Every chain gives the same shares. Gated clocks would so leave 10.8 mW of the 37.3 mW that the views
charge, and the block would come to about 62 mW. The goal on ``power_mw`` was set at 65 mW from this
estimate before the RTL was written, and kept.

The change
----------

The plan of the change was reviewed before its RTL (Eyre-DDCE design review, Gated macro clocks). The
serious fault was the gate's size: the smallest ICG drives the 25 fF macro clock pin with a 314 ps slew at
SS, so the clock stage gives each macro gate the x4 size. The gates have no reset term, since the macros
have no reset. The clock stage takes the twelve gates off the clock before the tree, places each beside
its macro's clock pin and hangs it on the branch that puts the macro 70 ps ahead of the registers' mean.
It then times each macro and moves a gate whose lead is off by more than 10 ps. The routed leads are now
50.7 to 81.6 ps at SS, where the buffer of the earlier releases gave 14.0 to 45.8 ps (run 025) and -6.6
to 15.9 ps (release 1.0), and the slew at the macro pins is 62 to 64 ps.

The next largest share
----------------------

``make power-groups`` sorts sign-off's table of instances by cause. On the first gated build (61.3 mW) the
standard cells took 14.6 mW: registers on the free-running core clock 4.4 mW, registers behind gates 3.2,
other logic 3.0, the tree ahead of the gates 2.4 and behind them 1.1, hold buffers 0.22. The largest
free-running group with an enable was the shadow word assembly of the chain ports (384 registers,
0.52 mW, loading in about 2% of cycles). It was put behind twelve gates, which passed sign-off at
60.7 mW, but on that build the router left trunk wire on M5 in the channel beside the east buffer column
(three nets, 2.4 um), which the manufacturability check refused. We took the assembly gates out again,
taking them for the cause. The build with the macro gates alone then showed the same fault (below), and
its cause was the signal routing, so the assembly gates were not the cause. With the trunk now held in
place they could go back in, which we have not tried. The free-running groups without an enable (the lanes'
tone slots, 1.1 mW, and the shadow words, 0.7 mW) would need gates whose enable is wider than their load,
and a mutant that holds such an enable high changes nothing the bench can see, so they were left.

The gain that the tree gave instead is in the hold buffers. With the macros clocked well ahead of the
registers, hold repair put in 2,002 buffers against 3,933 in run 025, and those that end on a macro input
fell from 726 to 41.

The clock trunk
---------------

The gated tree has 264 nets above the leaf level against 233, and on the build with the macro gates alone
the signal routing moved one trunk net down to M5 for 0.18 um in the south band, which five rounds of
repair did not mend. The detailed and ECO routes now hold every trunk net that keeps to M6 and M7 as fixed
wire, covered by an obstruction one spacing wide, while the signals are routed. A first try without the
obstructions left 1,840 um of trunk wire under double spacing, since the router holds signals only to the
layer's spacing from fixed wire. With both, the routed design has 0 um of trunk wire below M6 and 0 um
under double spacing (worst 0.073 um), and the router reports no violation.

Own checks
----------

The steps of ``make signoff`` after the whole sign-off, 21 of them, all passed in 15 min 2 s. Among them:
every interface group through the rebuilt views of both modes within 1.4 ps of the routed design;
``make abstract-compare`` found the outline, the 551 pins and the 65 supply obstructions of the abstract
as in release 1.1, with 1,214 of 1,214 reserved tracks free; the reset assertion met with 39.6 ps to spare
at SS (``est_req_ready``) and 211.2 ps at FF (``dec_ready``); the count of enabled cycles
matched the traffic (12 passes, 11,496 responses); and ``make power-idle`` gave 44.4 mW over the idle tail.
``make bench-lanes`` passed the twelve runs at LANES 7, 8, 9 and 10 on the same RTL.

Figures before and after
------------------------

The final build is commit 569aca7's design. Its whole sign-off with ``--record`` gave SIGNOFF PASS with
29 checks passed, the power goal among them::

    PASS  goals        9 of 9 items passed, 0 s
    SIGNOFF PASS eyre_ddce: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

==================================  ===============  ===============  ===============
figure                              release 1.1      before gating    release 1.2
==================================  ===============  ===============  ===============
run                                 023              025              027
setup slack, SS / FF                +75.6 ps / -     +86.9 / +210.8   +90.7 / +202.2
hold slack, SS / FF                 +23.9 / +8.8     +29.1 / +8.8     +26.2 / +10.1
clk_core skew, SS / FF              29.3 / 20.8      31.8 / 20.1      34.6 / 18.8
clk_core insertion, SS mean / late  298 / 314        294 / 308        312 / 329
port registers off their mean       13.8 ps          19.6 ps          15.7 ps
SRAM clock lead at SS               -7 to 16 ps      14 to 46 ps      51 to 82 ps
SLVT share                          0.5%             0.5%             0.4%
static IR drop                      0.63%            0.51%            0.57%
cells placed (synthesized)          67,280           63,798 (55,764)  62,075 (56,054)
hold buffers (into macros)          5,992            3,933 (726)      2,002 (41)
routed wire                         575,561 um       569,343 um       554,834 um
power on the workload               88.8 mW          88.7 mW          61.3 mW
control mutants                     19 of 20         19 of 20         18 of 20
==================================  ===============  ===============  ===============

Setup and hold move with a new placement and tree. The hold slack at SS fell by 2.9 ps and stays
positive. The tree grew by about 18 ps of insertion: it has 264 nets above the leaf level against 233,
with 32 small buffers above the leaves where run 025 had 7, and it stays within the 350 ps target. The IR
drop rose by 0.06 points although the block draws less, because its worst point sits at a clock buffer
beside the east buffer column whose neighbours differ from build to build; the average drop fell from
0.236 to 0.204 mV on VSS.

Power by group
--------------

Sign-off's parts of the power at TT, the macros' part split into what their views charge and the
specification's assumed figure, on the whole workload run and on its idle tail (25,660 ns to the end, 483
cycles with no packet in flight and no read; ``make power-idle``):

========================================  ==========  ==========  ==========  ==========
part, mW                                  workload    workload    idle        idle
                                          before      after       before      after
========================================  ==========  ==========  ==========  ==========
SRAMs, from their typical views           37.27       10.70       37.07       1.55
SRAMs, assumed by the specification       36.00       36.00       36.00       36.00
clock tree and clock gates                3.96        3.62        2.78        2.45
registers                                 7.91        7.75        4.29        4.32
other logic                               3.60        3.18        0.09        0.09
total                                     88.75       61.26       80.23       44.40
of which leakage                          1.65        1.65        1.67        1.66
========================================  ==========  ==========  ==========  ==========

By cause (``make power-groups``), the standard cells went from 15.48 to 14.56 mW on the workload: the
twelve per-macro clock buffers (0.19 mW) gave way to the gates (0.06 mW more in gates), the hold
buffers fell from 0.38 to 0.22 mW, the tree ahead of the gates from 2.57 to 2.42 mW and behind them from
1.17 to 1.11 mW, and other logic from 3.23 to 2.96 mW. The registers on the free-running core
clock (4.4 mW) are now the largest share of the standard cells.

Not checked
-----------

- The macros' power rests on their typical-only views, and the saving is the views' clock-pin energy.
- The control mutant that holds a bank's read enable high (mutant 106) survives: a read of the published
  bank in every cycle is visible only in power, which the bench does not measure.
