Eyre-DDCE integration notes
===========================

``eyre_ddce`` is one flat hard macro in ASAP7: about 67,000 standard cells and twelve SRAM macros, clocked
by ``clk_core`` at 1.1 GHz and ``clk_cfg`` at 550 MHz. The SoC places two copies, one for each radio. These
notes give what the SoC needs to place, supply, route over and time the block. Ports and their protocols
are in the interface document (Eyre-DDCE interface). Unless a figure names another source, it comes from the
routed design of commit f48fb99 (``build/eyre_ddce/6_final.odb``) and the views that ``make handoff`` wrote
from it.

Delivered views
---------------

``make handoff`` writes every view into ``build/handoff/`` from the final database, which it reads and
never changes. ``flow/handoff.tcl`` runs once for the abstract and the netlist and once for each corner,
with that corner's libraries alone.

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
     - ``flow/handoff.tcl``, slow and fast steps
   * - ``eyre_ddce.slow.lib``
     - timing view, SS, 0.63 V, 100 C
     - ``flow/handoff.tcl``, slow step
   * - ``eyre_ddce.typical.lib``
     - timing view, TT, 0.70 V, 25 C
     - ``flow/handoff.tcl``, typical step
   * - ``eyre_ddce.fast.lib``
     - timing view, FF, 0.77 V, 0 C
     - ``flow/handoff.tcl``, fast step
   * - ``func.sdc``, ``shift.sdc``
     - constraints of the two modes
     - copied from ``constraints/``
   * - ``eyre_ddce.pins``
     - pin order along each edge
     - copied from ``flow/eyre_ddce.pins``
   * - ``eyre_ddce.manufacturability.txt``
     - the four manufacturability figures of the final database
     - ``scripts/check_manufacturability.tcl``
   * - ``eyre_ddce.tracks.txt``
     - reserved M7 tracks against the abstract
     - ``scripts/check_abstract_tracks.py``

The GDS is ``build/eyre_ddce/6_final.gds`` (``make gds``). The SRAM cells in it are empty, since the kit has
no layout for them. The manufacturability report on the final database reads::

    M7 obstructions: 1214 on reserved tracks, 0 elsewhere
    reserved_track_shapes 0
    nonleaf_clock_wire_below_m6_um 0.000 (244 clock nets above the leaf level, pin reach 1.0 um)
    padding_violations 0 (of 32476 padded cells)
    nonleaf_clock_wire_under_double_spacing_um 0.000 (of 12575.1 um in 3056 wires on M6 and M7 measured,
        double spacing M6 0.064 um, M7 0.064 um, pin reach 1.0 um)
    nonleaf_clock_worst_spacing_um 0.073 (_017674_ on M6 at (49.024 70.480) (49.312 70.480), 0.073 um
        from special of VSS)
    MANUFACTURABILITY PASS

Outline and pins
----------------

The outline is 310.608 by 194.400 um with its origin at the lower left corner (``DIEAREA`` of
``build/eyre_ddce/6_final.def``). Signal pins lie on the south and east edges only. The pin file gives the
order along each edge.

========  =====  =====  ======================  ============================================================
edge      layer  pins   span                    groups, in order
========  =====  =====  ======================  ============================================================
south     M3     255    x = 54.828 to 241.398   FFT data and estimate data of chains 0 and 1, the control
                                                group (FFT and estimate controls), then chains 2 and 3
east      M4     294    y = 2.592 to 192.216    noise, decoded bits and ``rst_core_n``, then ``clk_core`` at
                                                y = 97.2, then scan, AXI4-Lite, ``clk_cfg`` and ``rst_cfg_n``
========  =====  =====  ======================  ============================================================

South pins are 0.018 by 0.038 um and east pins 0.084 by 0.024 um, each on a track of its layer. The wide
buses follow the receive datapath's order (chain 0 to 3, I before Q, LSB first), so the SoC's FFT and
equalizer can face the south edge with their own bits in the same order. The pin file lists 54 scan
chains.

Supply
------

``VDD`` and ``VSS`` are pins on M9: 29 straps each, 1.6 um wide and the full height of the block, one strap
of each net every 10.8 um. ``VSS`` straps start at x = 1.2 um and ``VDD`` straps at x = 4.0 um. They reach
0.009 um past the north and south edges. The SoC joins them from above, with V9 cuts from its own
horizontal straps on the Pad layer, or end-on with M9 straps of the same place and width beyond the north or
south edge. The block's own M8 straps (horizontal, 0.288 um, 5.4 um apart) lie under M9 over the whole
block, so the SoC's M8 and M9 must stay off it.

The LEF also lists, under both supply pins, short pieces of the M1 and M2 rails and of the M5, M6 and M8
straps where they meet the outline. They only mark the ends of the grid and are not meant for connection.

Reserved M7 tracks
------------------

Every fourth track of the block's own M7 grid is left free for the SoC's radio sample buses. The grid is the
one of the final DEF (``TRACKS X 16 DO 4853 STEP 64 LAYER M7``): vertical tracks at 0.016 um plus a multiple of
0.064 um. The technology LEF gives the pitch but no offset. The reserved tracks are

    x = 0.016 + 0.256 m um, for m = 0 to 1213,

so 1,214 tracks, the last at 310.544 um, each free over the whole height of the block. Inside the block
they carried routing obstructions one wire wide, which kept the router off them. These obstructions are
taken out of the abstract, and the block's M7 shapes (clock trunk, signal wires and the power grid's via
landings, all on tracks 4m+1 to 4m+3) are kept one by one.

The SoC's wires on these tracks must be of minimum width (0.032 um). The block's wires on the neighbouring
tracks lie exactly 0.048 um from the reserved centre lines, which is half a wire plus the least spacing of
0.032 um. A wider wire would need 0.072 um of spacing by the kit's table.

``scripts/check_abstract_tracks.py`` holds the delivered abstract to this. It reads the grid from the final
DEF and counts a track as blocked where any M7 pin or obstruction shape of the abstract comes nearer to its
centre line than 0.048 um. On the delivered abstract it reads::

    reserved tracks checked 1214
    reserved tracks blocked 0
    ABSTRACT TRACKS PASS

``make abstract-tracks-fault`` writes an abstract with the obstructions left in, and the check refuses it
with all 1,214 tracks blocked.

The abstract writer's options were tried on the final database, each result judged by the same check:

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

Signals and clocks route on M2 to M7 (``set_routing_layers`` in ``flow/settings.tcl``). The clock nets
above the leaf level run on M6 and M7 at double spacing. The manufacturability check measures no trunk
wire nearer than 0.064 um to another shape on its layer, and 0.073 um at the least (the report above). On
M7 the trunk lies only on tracks 4m+2, 0.096 um from the reserved tracks.

Clocks
------

``clk_core`` enters at y = 97.2 um on the east edge and ``clk_cfg`` at y = 191.76 um. Each has a tree of LVT
buffers. The SRAM clock pins hang on the register tree. The flow's clock report of the final stage
(``build/eyre_ddce/6_final.clock.txt``) measures from each clock port, driven by the constraints' port
driver, to the register clock pins:

========  ======  =====  ==================  ==============  ========
clock     corner  sinks  insertion, ps       mean, ps        skew, ps
========  ======  =====  ==================  ==============  ========
clk_core  slow    15437  284.3 to 313.6      297.9           29.3
clk_core  fast    15437  167.1 to 187.9      177.5           20.8
clk_cfg   slow    177    83.3 to 85.9        84.2            2.6
clk_cfg   fast    177    47.8 to 49.4        48.6            1.6
========  ======  =====  ==================  ==============  ========

The timing views carry the tree as their clock tree paths, from an ideal edge at the pin. At zero input
transition they read, in ps:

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
arrival), not at the clock pin. Minimum delays are 0 throughout, so the SoC owns hold on its side.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - functional, ps
     - scan shift, ps
   * - ``fft_*``
     - clk_core
     - in 410
     - in 410
   * - ``est_req_valid``, ``est_req_tone``
     - clk_core
     - in 365
     - in 365
   * - ``est_req_ready``, ``est_rsp_*``
     - clk_core
     - out 410
     - out 410
   * - ``dec_valid``, ``dec_first``, ``dec_last``, ``dec_data``
     - clk_core
     - in 500
     - in 500
   * - ``dec_ready``
     - clk_core
     - out 500
     - out 500
   * - ``noise_*``
     - clk_core
     - out 455
     - out 455
   * - AXI4-Lite
     - clk_cfg
     - 730 both ways
     - 730 both ways
   * - ``scan_in``, ``scan_out``
     - the clock of the chain's flops
     - 30% of the period (272.7 on clk_core, 545.4 on clk_cfg)
     - 3,000 both ways
   * - ``scan_en``
     - clk_core
     - held at 0
     - in 3,000
   * - ``rst_core_n``, ``rst_cfg_n``
     -
     - 909 to any register
     - held at 1

In functional mode ``clk_core`` has a period of 909 ps and ``clk_cfg`` of 1,818 ps; in shift mode both run at
10 ns. Both SDC files source the sign-off procedure that finds the port registers' mean arrival
(``at_mean_arrival``). A tool without it needs each such budget written against the clock itself, with the
arrival from the timing views added.

Resets
------

Both resets are active low, asserted asynchronously at the port and released through a synchronizer of
their own domain. The raw reset must reach every register within 909 ps and has no hold check. Either reset
can be asserted alone.

==============  ========  ========================================================================
reset           domain    effect
==============  ========  ========================================================================
``rst_core_n``  clk_core  Aborts a pass and the noise stream and clears the sums. Nothing is published
                          (``est_rsp_field`` reads 0 and data are zero). The held field, the open
                          symbol and the stored bits are forgotten, both counts return to zero, and error
                          events not yet delivered are dropped. ``est_req_ready`` and ``dec_ready`` fall
                          in the cycle it arrives. AXI registers are kept.
``rst_cfg_n``   clk_cfg   Restores the default weights, clears ERROR and the status copies and ends any
                          AXI transfer in flight. ``axi_awready``, ``axi_wready`` and ``axi_arready`` fall
                          in the cycle it arrives. A running pass keeps the weights it took at its start.
==============  ========  ========================================================================

After either reset ends, the first transfer on that domain's ports is taken in the cycle after the second
edge of its clock that samples the reset high.

Timing views
------------

The three views are functional mode only. Each was written in a session with its own corner's standard cell
libraries (LVT and SLVT) and no other, from ``constraints/func.sdc`` without its ``set_driving_cell`` line.
With several corners loaded, every view takes the slow corner's clock to output. With the port driver, every
arc would carry its delay (about 25 ps). The SRAM macros have a typical view only, which serves every corner
under the 10% derate of the constraints, so arcs through them are estimates. The kit's extraction rules
hold one model, so the slow and fast SPEF files give the same wires and differ only in the last digit of some
values. The typical view is timed on a direct extraction with the same rules.

Each session reports the block's own worst slack under the views' constraints (``build/handoff/CORNER.log``):

========  =============  ============
corner    setup, ps      hold, ps
========  =============  ============
slow      61.4           19.1
typical   154.4          13.0
fast      211.2          9.1
========  =============  ============

Not checked
-----------

- The views have not been read at a top level and compared with flat timing of the block. Sign-off does not
  judge a block's Liberty against its layout.
- No timing view was written for scan shift. A top that times shift needs one made from ``shift.sdc``.
- The view writer leaves out path exceptions that name ``-through`` or ``-to``, here the crossing bounds
  between ``clk_core`` and ``clk_cfg``. We have not checked which port arcs, if any, that changes.
- The abstract has not been read by a router at a top level, and it has no antenna figures on its pins.
- The static IR drop of the block inside the SoC's grid has not been computed.
