Folded source: full implementation at release 1.1's function
=============================================================

The decoder-verdict change of release 1.1 was folded into the sources (commit 70ebf1c), and ``make gds``
built the block in full from synthesis with release 1.0's outline, pin file, floorplan and flow. The whole
flow took 3 min 25 s on 8 threads. ``signoff run signoff/eyre_ddce.toml --record`` then gave SIGNOFF PASS
with 29 checks passed and wrote the new figures under ``eyre_ddce`` in runs/signoff.csv (19 min 11 s)::

    PASS  slack        39 of 39 items passed, 449 s
    PASS  power        4 of 4 items passed, 809 s
    PASS  faults       2 of 2 items passed, 136 s
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS eyre_ddce: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

The faults check now plants ``verdict_ignored`` beside ``r4_gate_reset``, and the bench catches both. The own
checks of ``make signoff`` after the sign-off (17 steps, from ``check-floorplan`` to ``reset-assertion`` and
``scan-report``) all passed in 7 min 21 s, the three new ones among them: the floorplan check on the routed
DEF, the same check refusing a signal wire moved to M8, and the reset assertion through the synchronizers'
set pins.

Figures beside the releases
---------------------------

================================  ==============  ==============  ==============
figure                            release 1.0     release 1.1     folded source
================================  ==============  ==============  ==============
run                               018             023             025
setup slack, SS                   +75.6 ps        +75.6 ps        +86.9 ps
hold slack, SS                    +23.9 ps        +23.9 ps        +29.1 ps
hold slack, FF                    +8.8 ps         +8.8 ps         +8.8 ps
cells synthesized                 55,769          55,764          55,764
cells placed                      67,167          67,280          63,798
hold buffers                      5,987           5,992           3,933
routed wire                       573,919 um      575,561 um      569,343 um
power on the workload, TT         88.74 mW        88.76 mW        88.75 mW
static IR drop                    0.63%           0.63%           0.51%
clk_core skew at SS (own report)  29.3 ps         29.3 ps         31.8 ps
clk_core insertion at SS          298 / 314 ps    298 / 314 ps    294 / 308 ps
SLVT share                        0.5%            0.5%            0.5%
================================  ==============  ==============  ==============

Insertion is given as mean and latest. The timing figures are sign-off's, with the SRAM paths taken from their
typical-only views, so those paths are estimates.

Cause of the differences
------------------------

The netlist is a new synthesis of the folded RTL, so placement, tree and repair all start afresh, and every
figure moves a little. Setup at SS gains 11 ps on a new placement of the same worst paths, and the IR drop
falls with a different spread of the cells along the straps.

The larger change is in hold repair. The clock stage hangs each SRAM on a branch of the register tree so
that its clock is about 70 ps ahead of the registers' mean, chosen from the arrivals estimated at placement.
The new clock report of each macro shows that the routed design never reached that lead. In release 1.0 the
macros' clocks lie between 6.6 ps behind and 15.9 ps ahead of the mean at SS, and in the folded design
between 14.0 and 45.8 ps ahead. A larger lead gives the SRAM inputs and the logic in front of them more
hold margin, and repair put in 2,054 fewer hold buffers. ``make scan-report`` now counts the hold buffers that
end on a macro input as well (458 in release 1.0, 726 here). Most of the rest stand in front of the logic that
feeds those inputs. The shortfall of the lead itself is a fault of the clock stage's estimate, and it is
left to the next full implementation.

Reset assertion
---------------

``make reset-assertion`` times the falling edge of each reset through its synchronizer's set pin to the
ready outputs of its domain, one session per corner on the extracted design. The arrival is the path from
the port, and the budget is the output's clock period less its output delay.

==============  ======  =========  =========  =========  =========
output          reset   SS arrival SS slack   FF arrival FF slack
==============  ======  =========  =========  =========  =========
est_req_ready   core    498.2 ps   0.8 ps     280.2 ps   218.8 ps
dec_ready       core    400.6 ps   8.4 ps     226.7 ps   182.3 ps
axi_arready     cfg     211.1 ps   876.9 ps   111.6 ps   976.4 ps
axi_awready     cfg     181.5 ps   906.5 ps   98.2 ps    989.8 ps
axi_wready      cfg     178.6 ps   909.4 ps   96.3 ps    991.7 ps
==============  ======  =========  =========  =========  =========

On release 1.0's database the same paths had 104.2 ps (``est_req_ready``) and 58.1 ps (``dec_ready``) at
SS. Both core paths run 214 ps from the port to the synchronizer through six buffers, then through the
buffer tree of the synchronized reset to the gate of the ready output. Nothing in the flow times them, since
sign-off does not pass a set pin and the flow's repair sessions follow sign-off, so their margin is whatever
the placement leaves. It met on this build with 0.8 ps to spare at SS.

Not checked
-----------

- The lead of each SRAM clock is reported, not held to a limit.
- The reset assertion's margin is measured on the routed design only. No stage of the flow works on it.
