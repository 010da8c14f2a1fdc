Release 1.9: two faults at a field start, and the clock targets judged
=====================================================================

Release 1.9 mends two faults of the RTL against the specification and the interface, where a first symbol
meets a field that is still closing, and rebuilds all three configurations from the mended source. The
clock skew and insertion delay targets now fail when they are missed. The layout needed one change to the
trunk routing, found on the first build of the compact derivative.

The two faults
--------------

Held flag of a dropped field. A one-beat L-LTF field that drops a held field and completes in the very next
cycle was taken as held two cycles early: ``held_pending`` in ``rtl/capture_unit.sv`` carried the close of
the dropped field into the cycle in which the new field closed. Its pass started two cycles after the
last beat, an L-SIG beat one cycle later was dropped with SYMBOL_DROPPED, and the two one-beat symbols were
passed and published (ERROR 0x3 where 0x1 was due). A first symbol in the cycle that loads the pending flag
now cancels it (commit 1fe3b8b), so the pass can start 4 cycles after the last beat, as the specification's
latency table gives.

Failed verdict with a first beat. The parser judged a word by ``field_start``, the capture's registered
start, one cycle after the cycle in which the word is parsed and the first symbol acts. A failed verdict
word taken in the cycle of a first beat therefore still raised the stored-field failure, and the packet
rule took the failed SIG field as the last pass started. The next SIG symbol then started a new packet, and
its pass ran at count 0 with WEIGHT_0. The parser now judges every word by the first symbol of its own
cycle (``kept_now`` in ``rtl/reference_regenerator.sv``). The other place that used ``field_start`` for
that judgement, the reference table's write enable, lost the term, since no word of the old field reaches
the encoder any longer. A valid ``dec_last`` word in that cycle no longer raises ``bits_last``; it only
restarted the latency count, which the new field's own events restart later, so nothing at the ports
changes for it.

Tests. ``drops`` sends the L-LTF field of two beats a symbol, two one-beat L-LTF symbols and an L-SIG beat
in seven consecutive cycles and expects no pass, an unchanged estimate and ERROR 0x1. ``framing`` takes a
failed SIG verdict word one cycle before, in and one cycle after the cycle of an L-SIG first beat, with
WEIGHT_0 = 0x7000 and WEIGHT_2 = 0x3000, and compares every published estimate with the model (count 2
for the first two, a new packet for the third). The bench's model now starts a pass 4 cycles after the
last beat, 3 after the ``dec_last`` word and in the cycle after the last noise sum, holds a word taken in
the cycle before a start until the bank switch, and requires ``dec_ready`` low from the start cycle on.
On the RTL before the mend::

    drops      BENCH FAIL: dec_ready low outside a pass
    framing    BENCH FAIL: estimate of tone 2 (request cycle 84869): field 3, expected 3; chain 0 expected
               (2468, -960) seen (0, 0); ...   (833 estimates off, all in the round with the beat in V)

After it, all twelve runs pass at 909 and 800 ps, and ``make bench-lanes`` passes at ``LANES`` 7 to 10.

Clock targets
-------------

The locked limits of the three configurations now hold ``clock_skew_ns`` at most 0.080 and
``clock_latency_ns`` at most 0.350. Sign-off's latency figure is each clock's mean arrival, so the clock
report (``scripts/clock_report.tcl``) also fails when the latest ``clk_core`` register arrives later than
350 ps at either corner. ``make clock-insertion-fault`` puts eight buffers ahead of one lane register's
clock pin on the routed database and must see that failure alone::

    clk_core slow     15441     272.2     295.7     432.8    160.6
    FAIL: clk_core insertion delay 432.8 ps at slow above 350 ps

The clock tree stage prints the same report on estimated wires, where the 1,250 MHz grade's latest
register lies at 361.2 ps and the compact derivative's at 380.6 ps. Those lines are estimates and fail
nothing. The routed figures are in the table below.

Trunk spacing
-------------

The first build of the mended source failed the compact derivative's manufacturability check, with
0.162 um of trunk wire under double spacing::

    under double spacing: clknet_2_0__f_clk_core on M6 at (236.293 58.064) (236.448 58.064), 0.032 um
        from wire of clknet_0__017694_

The trunk stage had routed ``clknet_2_0__f_clk_core`` again around a step below M6, and for that call the
other nets, trunk nets included, lost their pins. The router then held it only to the layer's spacing from
``clknet_0__017694_``, whose wire passes its root buffer's pin on the next M6 track. A first fix covered
the other trunk nets' M6 and M7 wire one spacing further for that call, as the signals' routing does.
It cleared the compact derivative, but the 1,250 MHz grade's rerouted ``clknet_0__017695_`` then ran
1.44 um beside a reserved M7 track, 0.032 um from its obstruction. Covering the reserved tracks as well
left that net below M6 after five rounds (126 um). The fix built keeps every trunk net's pins and wires
in place while the stepped nets are routed again (commit of ``flow/clock_nets.tcl``, "routed with every
other trunk net's pins and wires in place"). All three configurations then had 0 um under double spacing
and none below M6 at the trunk stage, in one or two rounds, and the routed databases measure 0.

Release 1.9 against releases 1.7 and 1.8
----------------------------------------

``signoff run --record`` on each configuration gave ``SIGNOFF PASS eyre_ddce: 29 passed``, ``SIGNOFF PASS
eyre_ddce_1250: 29 passed`` and ``SIGNOFF PASS eyre_ddce_compact: 29 passed``, with frozen, antenna,
rebuilt, levels and record not applicable::

    figures: power_mw=61.438 period_ns=0.909 setup_slack_ns=0.080418 hold_slack_ns=0.009761
    figures: power_mw=69.61 period_ns=0.8 setup_slack_ns=0.049789 hold_slack_ns=0.007561
    figures: power_mw=61.449 period_ns=0.909 setup_slack_ns=0.063498 hold_slack_ns=0.010369

Release 1.7's and 1.8's columns are runs 037 and 038. The own checks passed on all three databases (24 of
24 each, ``make`` targets of ``make signoff`` after the whole sign-off), and the skew and insertion figures
below are the clock report's.

=======================================  ================  ================  ================  ================  ================  ================
figure                                   1,100 MHz, 1.7    1,100 MHz, 1.9    1,250 MHz, 1.7    1,250 MHz, 1.9    compact, 1.8      compact, 1.9
=======================================  ================  ================  ================  ================  ================  ================
setup at SS / FF, ps                     +84.7 / +214.7    +80.4 / +213.6    +44.5 / +171.4    +49.8 / +163.7    +94.5 / +210.5    +63.5 / +209.1
hold at SS / FF, ps                      +26.4 / +9.5      +31.0 / +9.8      +23.3 / +9.5      +20.6 / +7.6      +24.4 / +10.3     +30.4 / +10.4
``clk_core`` skew, sign-off, ps          not judged        43.0              not judged        36.8              not judged        59.5
``clk_core`` mean arrival, sign-off, ps  not judged        300.2             not judged        303.1             not judged        293.5
skew at SS / FF, clock report, ps        33.0 / 16.5       41.5 / 27.6       58.7 / 32.3       36.4 / 23.8       44.9 / 24.4       57.0 / 29.7
latest register at SS / FF, ps           323.8             313.9 / 189.4     319.2             315.5 / 190.8     322.2             333.4 / 193.6
static IR drop, worse rail               0.27% (1.90 mV)   0.37% (2.60 mV)   0.35% (2.48 mV)   0.33% (2.34 mV)   0.46% (3.24 mV)   0.29% (2.03 mV)
power on the workload, TT, mW            61.57             61.44             69.56             69.61             61.30             61.45
cells placed                             63,246            63,036            63,904            63,452            62,382            63,004
cells synthesized (sign-off's count)     55,807            55,687            56,416            56,336            55,807            55,687
SLVT share                               0.3%              0.6%              1.5%              0.5%              0.2%              0.6%
routed signal wire, um                   563,811           562,755           563,277           560,185           542,679           544,878
hold buffers                             1,450             1,745             1,841             930               1,181             1,742
``clk_cfg`` worst setup at SS, ps        +189.6            +188.5            +144.0            +151.2            +184.0            +191.7
reset assertion to ``dec_ready``, SS     121.4 ps          117.4 ps          92.0 ps           94.8 ps           114.2 ps          99.9 ps
worst register reach to a spare, um      22.76             22.49             22.49             22.49             21.87             21.90
timing views against the flat timing     1.9 ps            1.9 ps            2.5 ps            1.2 ps            1.0 ps            1.3 ps
=======================================  ================  ================  ================  ================  ================  ================

Causes where a figure moved: every placement is new, since the synthesized netlist changed (55,687 and
56,336 cells against 55,807 and 56,416).

- Setup at SS fell by 4.3 ps at 1,100 MHz and by 31.0 ps in the compact derivative, and rose by 5.3 ps at
  1,250 MHz. We did not look for the cause of the compact derivative's fall. Hold at FF at 1,250 MHz is
  +7.6 ps, above the routing ECO's 5 ps margin.
- IR drop rose from 0.27% to 0.37% at 1,100 MHz, stayed near 0.35% at 1,250 MHz and fell from 0.46% to
  0.29% in the compact derivative, all within 2.5%.
- ``clk_core`` skew at SS at 1,250 MHz is 36.4 ps against release 1.7's 58.7 ps, and the reset assertion
  to ``dec_ready`` keeps 94.8 ps at 1,250 MHz against 92.0 ps. We did not look for the cause of either move.
- Hold buffers rose at 1,100 MHz (1,450 to 1,745) and the compact derivative (1,181 to 1,742) and fell at
  1,250 MHz (1,841 to 930). We did not look for the cause.

Not checked
-----------

- The first build's compact failure and the two trial fixes were judged by the manufacturability check
  on the trunk stage's database, not by whole runs.
- The clock tree stage's estimated report lines above 350 ps were not examined further; the routed
  databases are the ones judged.
