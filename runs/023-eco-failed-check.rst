Functional ECO: failed SIG check
================================

The change of release 1.1 (a field whose last data word carries a failed check starts no pass, and sets
DEC_CHECK) was made by ``make eco`` on the routed database of release 1.0 (``build/eyre_ddce/6_final.odb``,
the design of commit f48fb99, rebuilt unchanged by ``make gds``). The patch ``eco/dec_check.patch`` carries
the specification, interface, model, case generator, RTL and testbench changes. From the released database
to GDS the ECO took about 3 minutes on 8 threads.

Changed cones
-------------

Synthesis of the patched RTL gave 55,764 cells against 55,769 released. A structural comparison of the two
netlists flagged about 3,000 registers whose cones differ in form only, so the comparison simulates those
cones on 4,096 random patterns and hands the rest to the equivalence checker. Five registers changed and
five are new::

    changed register u_reference.bits_last$_DFF_P_ (D)
    changed register u_reference.encoded_complete$_DFF_P_ (D)
    changed register u_registers.axi_rdata[4]$_DFFE_PP_ (D)
    changed register u_sequencer.last_kind[0]$_DFFE_PP_ (D)
    changed register u_sequencer.last_kind[1]$_DFFE_PP_ (D)
    new register u_crossing.status_hold[40]$_DFFE_PP_ on clk_core
    new register u_reference.bits_failed$_DFF_P_ on clk_core
    new register u_reference.dec_check$_DFF_P_ on clk_core
    new register u_registers.error[4]$_DFF_P_ on clk_cfg
    new register u_sequencer.errors[4]$_DFF_P_ on clk_core

Their cones took 114 new cells. Eleven released cells fed only the replaced cones and were removed. With
every released cell locked, the placer moved ten new cells by a site or a row from their targets, and 458
fillers were lifted from under the new cells. Each new flop went to the start of the nearest chain of its
clock: chains 37 and 50 now hold 292 flops, chain 40 holds 294 and the clk_cfg chain 176.

Timing before and after repair
------------------------------

The first taking of a new flop's clock from the named released register's own leaf lost 10 ps of setup
(45.2 ps), so each new flop takes the nearest leaf of its clock instead. Before repair, the new scan hop from
``bits_failed`` into the first flop of chain 50, which hangs on a later, gated leaf, missed hold at the fast
corner. Repair with every released cell and untouched net held as it was added five hold buffers.

===================================  ==============  ==============  ==============
extracted wires, ps                  release 1.0     before repair   after repair
===================================  ==============  ==============  ==============
setup WNS, slow, func                61.4            55.7            55.7
hold, slow                           24.2            13.4            24.2
hold, fast                           9.1             -6.3            9.1
===================================  ==============  ==============  ==============

The flow's own report is more pessimistic on setup than sign-off's timer. The worst path after the ECO is a
released one, ``u_capture.field_kind[1]`` to ``dec_ready``, whose driver now also feeds a new cone.

Sign-off
--------

The first whole run of ``signoff run signoff/eyre_ddce_eco.toml`` failed two checks::

    FAIL  frozen       6 of 8 items passed, 381 s
            fail placement: 11 changes: _062807_ (removed), _075893_ (removed), _097852_ (removed), ...
            fail clock_tree: 5 changes: u_crossing.status_hold[40]$_DFFE_PP_ (added), ...
    ERROR record       0 of 1 items passed, 0 s
    SIGNOFF FAIL eyre_ddce-eco (not signed off): 29 passed; failed: frozen, record

Both were expected. The eleven swept cells and five new flops are now named under the frozen table's
exceptions with their reason, and the second whole run wrote the record (below). The filler that the ECO
lifted and put back keeps its names and places, so the placement check counts no filler. Figures of the
first run: setup +75.64 ps at SS, hold +8.83 ps at FF, 67,280 cells as placed, 124 added, 11 removed, 0
moved or resized, 247 nets routed again, power 88.76 mW, IR drop 0.63%.

The second whole run, ``signoff run signoff/eyre_ddce_eco.toml --record`` on the same build (commit
e2a57e4 and its ECO targets), passed in about 21 minutes and wrote the 18 figures of ``eyre_ddce-eco`` to
``runs/signoff.csv``::

    PASS  frozen       9 of 9 items passed, 415 s
            note: placement: frozen.except allows 11 changes
            note: clock_tree: frozen.except allows 5 changes
    PASS  slack        39 of 39 items passed, 583 s
    PASS  drc          3 of 3 items passed, 1170 s
    PASS  ir           2 of 2 items passed, 1236 s
    PASS  goals        12 of 12 items passed, 0 s
    PASS  faults       1 of 1 items passed, 113 s
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS eyre_ddce-eco: 30 passed; not applicable: antenna, rebuilt, levels, record

=========================  ==============  ==============
sign-off figure            release 1.0     release 1.1
=========================  ==============  ==============
setup slack, SS            +75.63 ps       +75.64 ps
hold slack, FF             +8.83 ps        +8.83 ps
cells as placed            67,167          67,280
cell area                  11,268 um2      11,278 um2
wire length                573,920 um      575,560 um
power on the workload      88.74 mW        88.76 mW
timed endpoints            67,008          67,028
=========================  ==============  ==============

Own checks
----------

``make eco-checks`` passed 8 of 8: manufacturability with its zeros, SLVT 0.5%, shift simulation of all 54
chains (15,615 flops flushed), floorplan and scan targets (longest chain 294), the count (no released cell
moved), equivalence of the ECO netlist to the patched RTL, and the refusal of a renamed register by the
cone comparison and of a moved cell by the count. ``make eco-clock-report`` gave 29.3 ps of skew at SS and
20.8 at FF with insertion 284 to 314 ps, and every interface's port registers within their window.
``make eco-handoff`` wrote the views of release 1.1 and timed every interface group through them within
1.3 ps of the routed design in both modes. ``scripts/check_floorplan.py`` takes the vias at the pins of a
routed DEF for M1 wire, so the ECO check runs it on a copy of the DEF without wires.

Not done: the router's fallback for a pin without access (DRT-1231) never ran, so that code is untested.
The router also rerouted eight released nets that the ECO did not touch, among them the clock net
``clknet_leaf_8_clk_core``, which the clock-layer step then put back on M6 and M7.
