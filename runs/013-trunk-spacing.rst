Double spacing of the clock trunk, measured
===========================================

The first manufacturability rule puts the clock nets above the leaf level on M6 and M7 at double spacing.
The flow gives those nets the ``clock_trunk`` non-default rule (twice the spacing on M6 and M7) and routes
them alone before the signals, but until now no check measured the spacing on the routed wires, and the
README said that the router had held them to the LEF's spacing. That sentence was never measured.

The manufacturability check now has a fourth figure. Every shape on M6 and M7 (wires and vias of every
net, supply straps and via landings, obstructions, block pins and fill) is binned by track, and each trunk
wire is measured against its neighbours, corners diagonally. The length of trunk wire nearer than twice the
layer's minimum spacing counts, except within the 1 um pin reach that the second figure already allows.
The worst spacing is printed too. ``make trunk-spacing-fault`` plants a 2 um wire of another net on the M7
track beside a trunk wire and passes only when the check fails on it::

    nonleaf_clock_wire_under_double_spacing_um 2.143 (of 12958.5 um in 3783 wires ...)
    nonleaf_clock_worst_spacing_um 0.032 (...)
    MANUFACTURABILITY FAIL

On the routed design rebuilt from commit cacc4da (71,205 cells, the layout that passed sign-off in run 012)
the check reads::

    reserved_track_shapes 0
    nonleaf_clock_wire_below_m6_um 0.000 (300 clock nets above the leaf level, pin reach 1.0 um)
    padding_violations 0 (of 32583 padded cells)
    nonleaf_clock_wire_under_double_spacing_um 0.000 (of 12958.5 um in 3783 wires on M6 and M7 measured,
        double spacing M6 0.064 um, M7 0.064 um, pin reach 1.0 um)
    nonleaf_clock_worst_spacing_um 0.073 (clknet_2_0_0__017711_ on M6 at (166.272 156.880) (170.400 156.880),
        0.073 um from special of VSS)
    MANUFACTURABILITY PASS

So the spacing was never lost: the router kept the rule's spacing between the trunk and every shape around
it, the signals routed after the trunk included.
On M7 every one of the 1,483 trunk wires (6,866 um) lies on a track 4m+2, 0.096 um from the reserved-track
obstructions on both sides, because tracks 4m+1 and 4m+3 would sit at single spacing from them. On M6 the
2,300 trunk wires (6,092 um) use all four track classes.

=============================================  ================  ====================
nearest neighbour of a trunk wire               spacing (um)      trunk wire (um)
=============================================  ================  ====================
M7, reserved-track obstruction                  0.096             4,930
M7, via of a signal net                         0.080 to 0.095    526
M6, signal wire two tracks away                 0.096             2,587
M6, via of a signal net                         0.077 and more    132
M6, supply strap                                0.073 to 0.079    27
M6, supply strap                                0.080 to 0.095    94
=============================================  ================  ====================

The zero was compared two other ways on the same layout: a pass over all pairs of shapes, with no pin reach
left out, found 0.0725 um at the least, and KLayout on the merged GDS found no metal of another net within
0.064 um of a trunk polygon (the nearest at 0.066 um on M6 and 0.074 um on M7, the trunk's own via metal
counted). No change to the route flow was needed, and none was made.

Not measured: the trunk's own via metal, which the figure leaves out (only wire pieces count), and a DEF
given to the check in place of a database.
