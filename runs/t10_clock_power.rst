.. ============================================================================
.. t10_clock_power.rst : ranking of clock-power choices at the tree stage
.. ============================================================================

==============================================
Runs T10 to T17: clock power at the tree stage
==============================================

Trials on the clock-tree stage (4_1_cts and 4_2_clock_repair), ranked by
``make clock-power`` on the workload's gate duties. T10 to T13 ran on the
placed database of release 1.0's netlist (commit cc7199e), T14 to T17 on
the placed databases of the gated netlists of commit 7e315de and its first
form. Each trial ran flow/cts.tcl and flow/clock_repair.tcl from a copy of
the flow folder in openroad sessions of 4 threads, then clock_power.tcl.
Only T17's scripts went into the committed stages.

1. Where release 1.0's power went
=================================

T10 is the estimator on 1.0's own clock-tree database. It gave 48.15 mW of
logic power, against the sign-off's 49.17 mW on the routed layout of run
R3, and split it by the part of the tree that placed each cell::

    POWER clock buffers                 20.96 mW
    POWER clock gates                    0.53 mW
    POWER delay chains                   6.96 mW
    POWER other logic                    1.22 mW
    POWER registers                     18.47 mW
    PART delay chains                    2560     6.96 mW
    PART gate buffers                     528     0.00 mW
    PART local trees and repair          1103    18.71 mW
    PART trunk                             55     1.78 mW

The trunk and taps cost under 2.1 mW. The tree builder's local trees cost
18.7 mW, half of it in the clkbuf_16 themselves and half in the wire and
pins that they drive, and 490 of their leaves were clkbuf_16 with 10.5
registers each on average. The "other logic" was the tree builder's 500
dummy loads on the leaf nets (clkload*, bufinv_16 among them), since the
estimator counts no data switching. The 2,560
delay buffers lifted the ungated leaves to the gated ones. The registers'
18.5 mW came from the 5,251 registers clocked every cycle (4,817 on
clk_core), nearly all internal power at the clock pin. Gated registers and
gate buffers cost nothing, since the gates are open in under 1.1% of the
workload's cycles.

2. Trials
=========

The trials and their results are given in the following table. Power is
the estimator's logic power, and the leaf spread is the range of the mean
clk_core arrivals of the leaf drivers at ss_100C_1v60 after balancing, on
placement parasitics.

===========================================  =======  ======  ===========
Trial                                        Logic    Delay   Leaf spread
                                             mW       buffers ns
===========================================  =======  ======  ===========
T10 release 1.0                              48.15    2,560   5.12-5.37
T11 no dummy loads, clkbuf_8 leaves          47.94    3,833   5.12-5.37
T12 a gated and an ungated branch per tap    40.17    435     5.20-5.49
T13 T12 with clkbuf_8 leaves                 36.16    964     5.27-5.94
T13 T12 with clkbuf_4 leaves                 35.05    1,247   5.36-6.10
T14 one state gate over 10 bits, 1.0 tree    27.24    2,598   5.31-7.23
T15 state and grey gates, T12's tree         25.92    1,592   5.44-5.80
T16 T15 toward the 98th percentile           26.57    2,801   5.64-5.89
T17 T16 with both taps on one trunk net      26.25    2,804   5.53-5.77
===========================================  =======  ======  ===========

- T11. Without dummy loads and with clkbuf_8 leaves, the tree builder made
  766 leaves of 6 sinks, and the balancing needed 3,833 delay buffers. The
  power did not move.
- T12. A tap buffer per slice drove two branch buffers, one for the gates
  and one for the ungated registers, and the tree builder built under each
  branch. The gate and gate-buffer delay was then taken once, ahead of each
  ungated branch, and the rounds added only 349 buffers. Setup was +0.157
  ns and hold +0.054 ns after the repair.
- T13. Smaller leaves (clustering 20 sinks within 80 um) cut the local
  trees from 17.7 to 13.0 mW (clkbuf_8) and 11.7 mW (clkbuf_4), but their
  leaves spread 0.68 and 0.74 ns, beyond the register skew limit of 0.625
  ns before any registers' own spread. Rejected.
- T14. The state gate over all 10 state bits cut the registers from 18.5 to
  8.2 mW, but global placement diverged on that netlist (HPWL 3.14e6 um
  against 2.29e6, clk_core WNS -13.2 ns at ideal clocks). The shared gated
  clock net pulled the grey registers, which 1.0 placed in the access
  channel near the grey broadcast, to the rail registers in the channel
  band, and the refill engines of some banks were pushed north across the
  SRAM rows. The same happened at 7 and 8 threads. Its tree put leaves up
  to 7.2 ns, behind gate buffers whose registers lay 1.8 mm apart.
- T15. With a grey gate of its own (commit 7e315de), global placement
  converged (HPWL 2.40e6 um, WNS +1.073 ns) and T12's tree gave 25.92 mW.
  The latest tap was the control band's gated one at 5.42 ns, and its
  leaves spread from 5.44 to 5.80 ns.
- T16. Rounds toward the 98th percentile took the spread to 0.26 ns. Toward
  the latest leaf (the 100th percentile) each round raised the latest leaf
  too, to 6.08 ns after three rounds.
- T17. The tap buffer and its branch buffers were one stage too many. With
  the two branch buffers as the slice's taps on one trunk net, the latest
  tap fell to 5.32 ns, and the registers spread 0.254 ns (5.490 to 5.744
  ns, mean 5.634 ns), against 0.256 ns for release 1.0 at the same stage
  (5.086 to 5.342 ns, mean 5.219 ns). Setup was +0.155 ns and hold +0.051
  ns after the repair.

3. Choice
=========

T17's tree and the state and grey gates were taken into flow/cts.tcl and
flow/clock_balance.tcl. Its estimate by part::

    POWER clock buffers                 14.15 mW
    POWER clock gates                    1.55 mW
    POWER delay chains                   2.32 mW
    POWER registers                      8.23 mW
    PART delay chains                    2804     2.32 mW
    PART gate buffers                    1040     0.26 mW
    PART local trees and repair           523    11.34 mW
    PART taps                              29     0.47 mW
    PART trunk                             52     1.85 mW
    POWER logic (macros left out)       26.25 mW

Most of the 2,804 delay buffers stand behind clock gates, ahead of gate
buffers, where they switch only in the gates' open cycles. The mean
insertion is 0.42 ns above release 1.0's at this stage, because a gate now
sits at the bottom of its tap's tree rather than one level up. The local
trees remain the largest part. Smaller leaves (T13) would take about
6 mW more, but not within the skew limit with the tree builder's
clustering, and were not tried further.

Not checked in these trials: routing, extraction, the fast corner's skew
and any sign-off check. The estimator counts no switching on data nets
(the sign-off gave 0.04 mW for the registers' data and 0.59 mW of
combinational power on release 1.0).
