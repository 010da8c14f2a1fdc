Timing views checked against the routed design
===============================================

The Liberty views of the hand-off had been written from the functional constraints only and never read
back. ``make handoff`` now writes a view for each mode and corner and times every interface group twice at
SS and FF: flat, on the final database of commit f48fb99 with the delivered SPEF, and through the view in a
wrapper under the same port constraints (``scripts/check_views.tcl``). The check allows 5 ps.

The first comparison failed at SS in functional mode on every output group::

    group             setup     view    diff      hold      view    diff
    est_ready_out     162.8     170.2    +7.3     160.7     166.0    +5.3
    noise_out         119.1     134.7   +15.7     129.7     142.4   +12.7
    scan_out          258.8     268.4    +9.6      82.5      92.7   +10.2
    VIEW CHECK FAIL func slow: 10 slacks differ by more than 5.0 ps or have no path on one side

The input groups agreed within 1 ps. Path reports of ``est_req_ready`` at SS showed two causes, both in the
comparison. The wrapper had kept the derate off the view's arcs, on the guess that the view holds derated
delays. Its clock-to-output arc reads 558.7 ps where the flat path from the clock pin takes 586.6 ps,
exactly 1.05 times as much, so the delay arcs are nominal and take the SoC's derate like any cell. With the
derate, the outputs read 10 to 21 ps worse through the view. The flat path then had 19.3 ps of
common-path credit between the reference register, whose clock the output delay follows, and the
launching register, which share the upper tree. The SoC's own registers share none of the block's tree, so
the check now compares the view with the flat timing without that credit and prints the credit beside it.
The views themselves were not changed.

After both fixes, every group of both modes agrees within 1.3 ps::

    group             setup     view    diff  credit     hold     view    diff  credit
    fft_in            219.5    220.1    +0.6     0.0     34.4     33.6    -0.8     0.0
    est_ready_out     143.6    142.3    -1.3    19.3    141.4    142.0    +0.6    19.3
    dec_ready_out      53.9     52.7    -1.3    19.3    128.2    128.7    +0.6    10.7
    reset_in          774.2    954.4     n/c     0.0        -        -       -       -
    VIEW CHECK PASS func slow: every compared slack within 5.0 ps
    VIEW CHECK PASS func fast: every compared slack within 5.0 ps
    VIEW CHECK PASS shift slow: every compared slack within 5.0 ps
    VIEW CHECK PASS shift fast: every compared slack within 5.0 ps

The reset row is not compared. The constraints bound the raw reset by 909 ps with clock latency ignored,
and the view folds the clock tree into the reset pins' setup arcs, so under that bound it reads 180 ps of
slack too many. The integration notes give the reset's budget at the pin instead. ``scan_en`` has no path
in either mode, since both hold it by case analysis. Without it, the shift check measures 107.0 to
1,147.2 ps from the pin to the 15,639 scan enables at SS and 62.2 to 680.9 ps at FF.

Two faults that the hand-off has been warned of did not appear with this writer. A fast view written from
the constraints with their port driver, and one written with the slow corner loaded beside it, each passed
the check. The writer refuses a second loaded corner without a named one. ``make view-check-fault``
therefore plants a fast view written from the database after the clock tree, with estimated wires, and the
check refuses it::

    fft_in            333.9    377.4   +43.6     0.0     17.7    -17.0   -34.7     0.0
    scan_out          373.9    252.5  -121.4    11.2     29.2     76.0   +46.9     5.9
    VIEW CHECK FAIL func fast: 18 slacks differ by more than 5.0 ps or have no path on one side

================================  ========================  ========================
figure                            before                    after
================================  ========================  ========================
timing views                      functional, 3 corners     functional and shift, 3 corners each
views compared with the design    none                      every interface group, SS and FF, both modes
largest difference                not known                 1.3 ps
scan chain list in the hand-off   no                        ``eyre_ddce.scan_chains.txt``
abstract orientations             none stated               ``SYMMETRY X``
================================  ========================  ========================

Not checked: the views at a real top with the SoC's own clock tree, the assertion path from a reset pin
through its synchronizer's set pin to the ready outputs (the timer does not pass a set pin), and whether
any port path passes an SRAM, whose timing is typical-only.
