.. ============================================================================
.. p6_sram_rows.rst : placement with the SRAM rows on the gcell grid
.. ============================================================================

=====================================
P6. SRAM rows on the gcell boundary
=====================================

1. Cause
========

The 124 overflows of P5 lay in the gcell row from 1,345.5 to 1,352.4 um,
along the north face of the upper SRAM row. The report named the port-1 read
data and the nets of the trim capture and parity logic placed against that
face, with a vertical capacity of 0 or 1 on every edge.

::

    violation type: Vertical congestion
        srcs: net:g_bank\[3\].u_bank/u_memory/port1_read_data\[28\]
        comment: capacity:0 usage:1 overflow:1
        bbox = (1400.7000, 1345.5000) - (1407.6000, 1352.4000) on Layer -

The global router reduces the vertical edges of every gcell that a macro's
obstruction touches, up to the gcell that holds its top edge. The upper row's
top edge lay at 1,346.3 um, 0.8 um into that gcell, so the router gave the
6.1 um above the SRAM no vertical tracks at all. The two cell rows that fit
there held the trim capture, whose nets had no way north. Only the port pins
themselves get one track each from the router.

2. Fix
======

Each SRAM row's top edge is now set 0.2 um below a gcell boundary, at
779.5 um and 1,345.3 um, so the gcell above each row is untouched. The P5
placement with every SRAM moved down 1 um gave no overflow at global route
(clk_core -0.220 ns there, against -0.981 ns), so the placement was rebuilt
with the new rows and with ``scan_mode`` held at 0 in the flow's sessions
(run P7). The heavier reserves of 0.30, 0.20, 0.10 and 0.10 still overflowed
on the moved SRAMs after 32 extra router passes, and that trial was stopped.

3. Result
=========

The figures of P5 and P6 are compared in the following table. Timing is at
the slow corner with ideal clocks, hold at the fast corner.

===============================  ======================  ======================
Item                             P5                      P6
===============================  ======================  ======================
placed WNS core / data / reg     +0.821 / +0.069 /       +1.481 / +4.853 /
                                 +0.078 ns               +15.199 ns
placed hold core / data / reg    +0.166 / +0.059 /       +0.166 / +0.054 /
                                 +0.200 ns               +0.193 ns
global-route overflow            124                     0
WNS at global route, core        -0.981 ns               -0.054 ns (3 endpoints)
wire length at global route      5.04 m                  4.93 m
design area, utilization         2.98 mm2, 45%           2.98 mm2, 45%
===============================  ======================  ======================

The final congestion report of the route check is below.

::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    met1           1068226        250333           23.43%             0 /  0 /  0
    met2            923182        170108           18.43%             0 /  0 /  0
    met3            720462        119890           16.64%             0 /  0 /  0
    met4            457070         13187            2.89%             0 /  0 /  0
    Total          3168940        553518           17.47%             0 /  0 /  0

The congestion map (congestion_placed.png) is drawn from the route guides,
scaled to the busiest gcell. The demand lies in the channel band, the access
channel and above the upper row. The three gaps between the SRAM columns
carry the north-south wires with room to spare, which is the track budget of
the plan (section 9.3).

.. image:: congestion_placed.png

4. Not checked
==============

The guides overstate the use of tracks, so the picture shows where the demand
lies and not how near each gcell is to its capacity. The router's report is
the measurement.
