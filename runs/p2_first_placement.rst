.. ============================================================================
.. p2_first_placement.rst : first placement and global route
.. ============================================================================

====================================
P2. First placement and global route
====================================

1. Floorplan
============

The floorplan script sized the core from the synthesized area at 45%
utilization over the core less the keep-out. The floorplan check
(scripts/check_floorplan.tcl) reported the following lines on the database
after the taps and after scan stitching.

::

    ok    utilization at the floorplan 45.0% (target 45 +-2)
    ok    keep-out from (2596.70, 1520.48) um, wanted (2597.10, 1522.72)
    ok    keep-out holds no cell
    ok    768 rail_sel pins in channel order from the west
    ok    8 SRAMs checked for row, column and orientation
    ok    14 scan chains on clk_core
    ok    1 scan chains on clk_data
    ok    1 scan chains on clk_reg

The core is 3,246.22 by 2,029.12 um and the die 3,266.46 by 2,050.88 um.

2. Placed timing
================

After global placement, repair and detailed placement, setup was met at the
slow corner in every clock, as given in the following table (flow session,
ideal clocks).

==========  ==============  ==============  ==============
Clock       Global place    After repair    Detailed place
==========  ==============  ==============  ==============
clk_core    +0.405          +0.821          +0.821
clk_data    -0.358          +0.060          +0.069
clk_reg     -0.437          +0.067          +0.078
==========  ==============  ==============  ==============

The first repair spent about 15 minutes on scan-enable paths. The flow's own
sessions leave ``scan_en`` free with the functional clocks, so its net to
about 9,000 scan flops was held to 2.5 ns against 12.5 ns, a limit that
neither sign-off mode applies (func holds it at 0, shift times it against
50 ns). The flow SDC now gives that net four functional cycles in the flow's
sessions only. The first form of that exception moved the hold check by
three periods of the launching clock instead of the capturing one, which is
the -70.7 ns hold figure of this run. It now uses -end.

3. Global route
===============

The global route did not converge: 50 extra iterations left 5,006 overflows,
while the layers were only 25% used on average.

::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    met1            633124        201561           31.84%             3 /  0 / 1599
    met2            666512        205115           30.77%             1 /  5 / 2895
    met3            713426        176221           24.70%             6 /  1 / 408
    met4            452809         28957            6.39%             1 /  2 / 104
    Total          2465871        611854           24.81%            11 /  8 / 5006

The congestion report places the overflow around the SRAM access channel
between the rows (x about 1,320 to 1,530 um, y about 870 to 1,125 um), on
nets of the register port and the bank memories. The placer had pulled the
register port, which reads every bank's port-0 capture registers, into the
access channel, so the channel had no room left for the SRAM port wires. Setup at global route fell to -2.304 ns on clk_core, on nets
detoured around the crowded channel. A second global router (CUGR), tried on
the same database, was worse (63,355 wire overflows) and was dropped.

The next run (P4) held the register port in the control band above the upper
SRAM row. That made the overflow worse, and the change was taken back.
