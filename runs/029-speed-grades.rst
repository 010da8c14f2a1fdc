Speed grades at 1,100 and 1,250 MHz
===================================

Release 1.3 builds the block in two grades from one RTL and one flow: ``clk_core`` at 909 ps as before and
at 800 ps. The grade sets the core period and the scaled interface budgets in both constraint files
(``SPEED_GRADE``), the sign-off configuration (``signoff/eyre_ddce.toml``, ``signoff/eyre_ddce_1250.toml``
with the locked ``eyre_ddce_1250.limits.toml``) and the build folders. The RTL is release 1.2's.

Before: release 1.2 at 800 ps
-----------------------------

Release 1.2's routed database, timed at 800 ps with the scaled budgets (``scripts/path_classes.tcl`` and
``scripts/reset_assertion.tcl`` on its final database and extraction), missed in three classes of
register paths and in the reset assertion::

    corner side class                    worst endpoints   failing       tns
    slow   max  accumulators              -6.9        86         3      -8.8
    slow   max  lanes                    -12.7       656        31     -95.3
    slow   max  reference                -19.5        24        14    -147.1
    slow   rst_core_n est_req_ready  ... budget 439.0  slack -20.4

The worst path ran from ``u_scheduler.fetch_bank_address`` through about twenty levels of LVT logic into
``u_reference.ref_code``. Ports kept about +40 ps, SRAM paths more than +60 ps, and hold at FF did not
change with the period (+10.6 ps). The plan in the implementation notes (Speed grades) took repair with
SLVT for the register paths, no RTL change, the same 70 ps SRAM lead, and a constraint that lets the flow
see the reset assertion.

Changes
-------

- Constraints: one table of the core period and budgets at the top of ``func.sdc`` and ``shift.sdc``, chosen
  by ``SPEED_GRADE``. The 1,100 MHz grade reads the same values as before.
- Reset assertion: ``constraints/reset_assertion.sdc``, read by every repair session of the flow, turns on
  the set and clear arcs and bounds each output that a reset clears at once. The first version named only
  the AXI readys. The configuration reset also clears ``axi_bvalid`` and ``axi_rvalid``, which the timer then
  read against 800 ps less their 730 ps output budget, 70 ps, and missed by 56 ps through the whole flow. The
  bound now covers every AXI output at the ``clk_cfg`` period, and ``make reset-assertion`` checks those two
  outputs too and fails where the flow's bound differs from the budget. ``make reset-assertion-fault`` plants
  a core reset 200 ps late and is refused at both grades.
- Trunk routing: on the first 1,250 MHz build the trunk step left ``clknet_leaf_4_clk_core`` with two steps
  on M5 (0.72 um) beside the east buffer column, where the router moves between two M6 tracks under an M7
  track that it cannot use, and five rounds of the routing stage with new seeds kept them. The own
  manufacturability check failed (``nonleaf_clock_wire_below_m6_um 0.720``). Such a net is now routed again
  alone with M5 blocked 0.5 um around each step, which cleared it in two rounds. The 1,100 MHz build had no
  such net and is unchanged by this.

Synthesis, placement repair and the post-tree repair at 800 ps closed the register paths with SLVT on
961 cells (1.5%) against 219 in release 1.2, and with no RTL change.

After
-----

The same classes on the 1,250 MHz build (``make path-classes``, extraction of ``make handoff``)::

    slow   max  accumulators              45.5         2         0       0.0
    slow   max  lanes                     34.2        66         0       0.0
    slow   max  port_in                   45.0         8         0       0.0
    slow   max  reference                 35.9        10         0       0.0
    fast   min  accumulators               9.5      5120         0       0.0
    fast   max  none below 60 ps

Sign-off's own extraction reads setup at SS 10 ps better than this (+44.1 ps). The 1,100 MHz build has no
setup endpoint within 60 ps.

Sign-off (``signoff run`` with ``--record``)::

    SIGNOFF PASS eyre_ddce: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    SIGNOFF FAIL eyre_ddce_1250 (not signed off): 25 passed; failed: goals; open: bench, power, ir

At 1,250 MHz every timing, layout, deck and function check passed. The locked bench runs ``clk_cfg`` at
twice the core period plus 1 ps, 1.601 ns at 800 ps, with no plusarg for it::

    fail clock/clk_cfg: period_ns is 1.818; the runs applied 1.601 ns
    fail period/clk_cfg: the workload test=workload runs clk_cfg at 1.601 ns, and the mode func signs it off at 1.818 ns

Sign-off's power takes no clock of the workload faster than the constraints, so power, IR drop and the
power goal have no figure at that grade. These four items stand in ``tb/pending`` (the goal's row was added
after this run, so the verdict is OPEN, not FAIL). ``make power-bench-clocks`` stands in: sign-off's power
and IR checks in a mode that is ``func`` with ``clk_cfg`` constrained at the bench's 1.601 ns
(``signoff/eyre_ddce_1250_bench_clocks.toml``). The configuration side's registers draw 0.14 mW there, so
the figure is high by a few hundredths of a milliwatt. Own checks: 18 of 18 at each grade (floorplan and
scan targets, manufacturability, SLVT share, clock report, shift simulation, hand-off views and their
check, abstract comparison, tracks, reset assertion and every planted fault).

==================================  ==================  ==================  ==================
figure                              release 1.2 (027)   1,100 MHz           1,250 MHz
==================================  ==================  ==================  ==================
setup slack SS / FF                 +90.7 / +202.2 ps   +96.5 / +210.6 ps   +44.1 / +161.0 ps
hold slack SS / FF                  +26.2 / +10.1 ps    +26.0 / +9.8 ps     +25.3 / +9.4 ps
clk_core skew SS / FF               34.6 / 18.8 ps      38.7 / 28.4 ps      34.0 / 22.8 ps
clk_core insertion SS, mean / late  312 / 329 ps        285 / 304 ps        293 / 309 ps
SRAM clock lead at SS               51 to 82 ps         53 to 81 ps         56 to 79 ps
reset to est_req_ready, SS slack    +39.6 ps of 499     +158.1 ps of 499    +140.0 ps of 439
SLVT share                          0.4%                0.5%                1.5%
cells (synthesized)                 62,075 (56,054)     63,109 (56,054)     62,271 (56,014)
hold buffers (into macros)          2,002 (41)          2,852 (66)          1,785 (35)
routed wire                         554,834 um          553,930 um          561,779 um
power on the workload, TT           61.26 mW            61.42 mW            69.66 mW (stand-in)
static IR drop, worse rail          0.57%               0.45%               0.58% (stand-in)
leakage, TT                         1.65 mW             1.65 mW             1.66 mW
views against the routed design     within 1.4 ps       within 1.4 ps       within 1.8 ps
manufacturability                   0, 0, 0, 0          0, 0, 0, 0          0, 0, 0, 0
scan chains, longest                54, 292             54, 292             54, 292
==================================  ==================  ==================  ==================

Causes of the differences from release 1.2. Each grade is a new placement, since every repair session now
also works on the reset paths. At 1,100 MHz the tree came out shorter (228 nets above the leaf level
against 264, 304 ps latest against 329) but with more skew at FF (28.4 against 18.8 ps), and hold repair
added 850 buffers more, which give the 1,034 cells; setup and hold move by less than 6 ps. At 1,250 MHz the
tighter clock let synthesis and repair use faster cells, 961 of them SLVT. Leakage at TT did not move
measurably (1.655 against 1.648 mW), since SLVT cells are 1.5% of the block. The reset paths lost the two
hold buffers that release 1.2 had on the synchronized reset, the pin reaches the synchronizer's set pin in
102 ps (114 ps at 1,100 MHz) against 165 ps, and ``est_req_ready`` keeps 140 to 158 ps at SS. The power goal
of the 1,250 MHz grade, set from release 1.2 before the build (about 71 mW, goal 75 mW), is met by the
stand-in at 69.66 mW.

Power by group
--------------

Sign-off's parts at TT on the workload run and on its idle tail (1,100 MHz from 25,660 ns, 1,250 MHz from
22,575 ns, 483 cycles each with no packet and no read; ``make power-idle``), with the macros' part split
into what their views charge and the specification's assumed figure, which is a constant that gated SRAMs
do not draw when idle:

========================================  ==========  ==========  ==========  ==========
part, mW                                  1,100 MHz   1,250 MHz   1,100 MHz   1,250 MHz
                                          workload    workload    idle        idle
========================================  ==========  ==========  ==========  ==========
SRAMs, from their typical views           10.70       11.96       1.55        1.55
SRAMs, assumed by the specification       36.00       41.00       36.00       41.00
clock tree and clock gates                3.70        4.26        2.48        2.88
registers                                 7.73        8.79        4.30        4.88
other logic                               3.29        3.66        0.09        0.10
total                                     61.42       69.66       44.41       50.40
total without the assumed SRAM power      25.42       28.66       8.41        9.40
of which leakage                          1.65        1.66        1.66        1.67
========================================  ==========  ==========  ==========  ==========

The 1,250 MHz figures are those of ``make power-bench-clocks``. By cause (``make power-groups``), the
standard cells draw 14.72 mW at 1,100 MHz and 16.70 mW at 1,250 MHz, the registers on the free-running
core clock first in both (4.39 and 5.00 mW).

Hold buffers on the decoded-bit inputs
--------------------------------------

Release 1.2 had 14 hold buffers behind ``dec_*`` inputs (``make scan-report``, which now counts them by
port), the 1,100 MHz build none and the 1,250 MHz build 5. The input's minimum delay is 0 at the mean clock
arrival of the registers, while the capturing registers (``u_reference.word_data`` and its neighbours) can
be clocked later than that mean. On release 1.2 at FF the mean stood at 173.3 ps and a ``word_data`` flop at
201.3 ps, so a port path needed 28.0 ps of that offset plus 8 ps of uncertainty and 4.4 ps of hold, about
40 ps, against 40 to 60 ps of input buffer, wire and select logic. The short ones were padded. The same
cause gives the larger counts behind ``fft_*`` (381, 390 and 321), about three for each FFT bit, and it
follows the leaf that each port register lands on. At 1,250 MHz the ``dec_*`` inputs keep +45.0 ps of setup
at SS with their 5 buffers. We changed nothing for them.

Not checked
-----------

- The whole sign-off of the 1,250 MHz grade gives no power, IR drop or power goal with the locked bench,
  and its bench item on ``clk_cfg`` fails; the stand-in is not sign-off.
- The 1,250 MHz grade's power counts the configuration side at 625 MHz.
- The whole sign-off of the 1,250 MHz grade ran once before the goal's pending row was added, not since.
