Scan chains stitched again after the clock tree
================================================

The scan chains are stitched by location right after the first global placement, long before the clock
tree exists. Neighbours on a chain then often hang on different clock leaves, and a QN to SI hop with no
logic has too little delay for the skew between two leaves at the fast corner. Run 007 found most of the
hold buffers of the block on these hops. On the design of commit 82c380a the three hold repairs put in
13,447 buffers, 8,535 of them on scan-in paths, and the block ended at 73,240 cells.

Fix
---

The clock tree stage now stitches the chains again once the tree stands (``flow/scan_restitch.tcl``, called
from ``flow/cts.tcl`` before the tree is timed and written). The flops of each clock domain are taken leaf
by leaf in a depth-first walk of that clock's tree, with the branches of each net in Hilbert order of their
drivers, and the walk is cut into the domain's chains at nearly equal lengths. Each chain therefore holds
the leaves of one part of the tree, and they lie near each other on the die. Inside a chain we go from
leaf to leaf in order of falling clock arrival at the fast corner, so that a hop between two leaves
launches later than it captures. Leaves within 3 ps of the latest one left count as arriving together and
are taken nearest first, so no hop climbs more than 3 ps. Inside a leaf the flops are walked nearest
first from the entry point and the walk is then shortened by reversing stretches of it.

Every chain keeps its scan_in and scan_out ports, its domain and its length (54 chains, longest 292). The
hops still run from QN straight to SI, so each flop inverts once as before. Synchronizer pairs stay
together and no chain ends on a flop that captures a crossing, by the rules of the first stitch, whose
steps are now procs that both stitches call. Buffers and inverters that repair had put on the old scan
paths and that now drive nothing are removed (161). The new order is written to
``4_cts_tree.scan_chains.txt``, which ``make shift-sim-final`` reads. The repair that follows is unchanged.

From the clock tree stage's log::

    Scan restitch: 15026 hops within a leaf, 275 to an earlier leaf, 255 to a later one
    Scan restitch: 161 repeaters that drove nothing removed

Before repair, the fast corner has 5 SI pins below 5 ps of hold slack, against 3,363 with the stitch by
location. Functional endpoints below 5 ps number 1,080 in both at the fast corner, and 161 against 122 at
the slow corner, where 47 of the new ones are write-data inputs of the chain 1 symbol buffer.

Results
-------

Both columns start from the same placement (``3_place.odb`` of commit 82c380a) and run the same stages
with 4 threads. The flow is deterministic: a rerun of the old flow from that placement gave the same final
DEF byte for byte. Hold buffers and scan wire come from ``make scan-report`` (``scripts/scan_report.tcl``),
which counts a hold buffer as scan when its chain of hold buffers ends on an SI pin. Slack comes from the
stages' own summaries (extracted wires at the final database), wire length from the router's logs.

==============================================  ==================  ==================
figure                                          stitch by location  stitched again
==============================================  ==================  ==================
cells after the clock tree repair               69,161              63,359
cells at the final database                     73,240              65,341
hold buffers on scan paths, final               8,535               60
hold buffers on functional paths, final         4,912               5,438
setup slack at SS, final                        66.71 ps            91.53 ps
setup slack at FF, final                        203.65 ps           227.50 ps
hold slack at SS, final                         27.56 ps            27.38 ps
hold slack at FF, final                         8.54 ps             8.85 ps
wire of the nets that end on SI pins, routed    82,062 um           107,516 um
the same with the hold buffers' nets            113,695 um          109,279 um
wire after global route                         708,149 um          703,806 um
wire after detailed route                       566,962 um          567,203 um
clk_core skew at SS, final                      36.0 ps             37.6 ps
power on the workload, sign-off power (TT)     88.66 mW            88.55 mW
==============================================  ==================  ==================

The nets that end on SI pins are longer because with the old order most of them were short stubs from a
hold buffer, and a net that ends on an SI pin is counted whole, with the functional loads of its flop.
Counted with the nets of the hold buffers in front of the SI pins, the scan wire is 4% shorter.

The functional hold buffers grew by 526, mostly between a flop and the inverter that the scan swap puts
behind a flop with a Q output. Before repair the functional endpoints short of hold are nearly the same
in number, so we take most of this as the repair's answer to a different netlist, not as new hold paths.
The order of the chains moves it too: with the other tolerances below it ranged from 5,217 to 5,433.

We tried three settings of the arrival tolerance between leaves, each to the final database:

==========  ================  ====================  ===================  =============
tolerance   hops to a later   hold buffers (scan)   routed wire (um)     final cells
            leaf
==========  ================  ====================  ===================  =============
0 ps        0                 5,253 (36)            574,231              65,150
3 ps        255               5,498 (60)            567,203              65,341
6 ps        282               5,514 (81)            563,367              65,337
==========  ================  ====================  ===================  =============

A strict order saves about 250 buffers and costs 7,000 um of routed wire. We kept 3 ps, which stays
inside the spread of arrival among the flops of one leaf.

Checks
------

- ``make shift-sim-final`` on the routed netlist with the new list: every chain shifts with the listed
  length and order (``SCAN SHIFT PASS: 54 chains, 15610 flops, 3504 shift cycles at 10 ns``). The same
  netlist with the placement's list ``scan_chains.txt`` fails (``SCAN SHIFT FAIL: 54 of 54 chains differ
  from the list``).
- ``make check-floorplan-cts`` on ``4_cts.def``: ``FLOORPLAN CHECK PASS``, 54 chains, 15,610 of 15,610
  scan flops, longest 292, one domain each.
- A copy of the restitch with 150 flops too many in the first clk_core chain stopped on its own limit
  (``scan_restitch: scan chain 1 has 441 flops``). With that limit taken out as well, the floorplan check
  refused the result (``miss: chain 1 has 441 flops, more than 300``, ``FLOORPLAN CHECK FAIL: 1 misses``).
- ``make check-rules-final`` on the new layout: ``MANUFACTURABILITY PASS`` (0 reserved-track shapes, 0 um of
  trunk below M6, 0 padding violations, 0 um of trunk under double spacing), and ``make slvt-final`` 0.7%.

Stage times with 4 threads (old flow, new flow): clock tree 31 and 32 s, its repair 25 and 24 s, global
route 24 and 24 s, detailed route 51 and 48 s, route ECO 33 and 27 s, final 19 and 16 s. The restitch takes a
few seconds of the clock tree step.

Power on the workload comes from sign-off's power check, ``--only power`` on the old column's layout
rebuilt from commit 82c380a and the whole sign-off of run 016 for the new one. The hold buffers drew 0.60 mW
before and 0.47 mW after, of about 15 mW in the standard cells, so the gain is mostly area. Sign-off
on the new layout is run 016.
