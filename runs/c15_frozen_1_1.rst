.. ============================================================================
.. c15_frozen_1_1.rst : first route and sign-off of release 1.1's frozen level
.. ============================================================================

=================================================
Run C15: frozen level of release 1.1, first route
=================================================

``make route`` and ``make signoff`` of commit e6680a1 (the state and grey
gates and the tree of runs T15 to T17), at FLOW_THREADS 8 and ROUTE_THREADS
10. The build folder had grown from the trials' folder rather than from a
clean checkout, so its stages are those that make builds from e6680a1's
files. The ECO half of ``make signoff`` ran its first three stages and was
stopped in its route to keep the session's time, so the ECO level of 1.1
has no sign-off yet. Commit 9fd2805 later changed the scan stitching (16
unloaded tie cells removed), so C15's database is not that of later
commits.

1. Stages
=========

The stage times are given in the following table.

=================  ========  ==============================================
Stage              Time      Result
=================  ========  ==============================================
4_1_cts            1 min 16  52 trunk buffers, 29 taps, 2,804 delay buffers
4_2_clock_repair   43 s      setup +0.155 ns, hold +0.051 ns (placement)
5_1_global_route   8 min 20  no overflow
5_2_detail_route   1 h 23    four antenna rounds on the first route, the
                             repair (14 cells resized, 84 buffers, 196 nets
                             routed again), two antenna rounds after it,
                             0 markers
6_1_fill, 6_final  43 s
=================  ========  ==============================================

Release 1.0's frozen route took 1 h 47 min alone in run R3 and 3 h 31 min
in the clean build of cc7199e. The repair in the router's session read::

    route_repair: before: 48 slew and 0 load pins over, setup WNS 0.1999 ns, hold WNS 0.0217 ns
    route_repair: after the route: 0 slew and 0 load pins over, setup WNS 0.2002 ns, hold WNS 0.0217 ns

2. Sign-off
===========

The sign-off run passed 28 checks, DRC and LVS among them, and failed only
the goals check, on the pending row of the logic-power goal::

    fail pending/logic_power_mw: nothing fails under the pending row carport_seq*:goals:logic_power_mw: remove the row
    SIGNOFF FAIL carport_seq (not signed off): 28 passed; failed: goals; not applicable: frozen, rebuilt, levels, faults, record

The goal itself passed at 28.10 mW, and the row now names the ECO level
alone. Its figures against release 1.0's frozen level (run R3, the same
tool and workload) are given in the following table.

==============================  ===========  ============
Figure                          1.0 (R3)     1.1 (C15)
==============================  ===========  ============
power_mw                        132.66       111.60
macro_power_mw                  83.49        83.49
logic power (goal 36.0 mW)      49.17        28.10
clock_power_mw                  30.27        18.56
sequential_power_mw             18.30        8.89
combinational_power_mw          0.59         0.65
leakage_power_mw                0.14         0.14
setup slack, ss (ns)            +0.092       +0.201
hold slack, ff (ns)             +0.032       +0.029
clk_core port skew, ss (ns)     0.351        0.491
clock-pin slew, tt (ps)         142          148.1
cell area (um2)                 722,753      747,563
DRC                             0            0
==============================  ===========  ============

The instances' power (power/instances.tsv) puts 14.2 mW in 1,556
clkbuf_16, 2.5 mW in 2,877 clkbuf_2 and 1.7 mW in the 776 clock gates.
The port skew is within 9 ps of its 0.5 ns limit, and the clock-pin slew
within 2 ps of its 150 ps limit.

3. Own checks
=============

Every own check passed except the clock-tree check::

    FAIL  clk_core register skew 0.787 ns at slow (limit 0.625 ns)
    PASS  clk_core mean insertion delay 5.573 ns at slow (target 5.7 ns)
    FAIL  g_bank[3].u_bank/u_memory/u_sram/u_macro/clk1 at 5.050 ns, -0.523 ns from the register mean at slow (limit 0.5 ns)
    PASS  clk_core register skew 0.268 ns at fast (limit 0.625 ns)
    PASS  clk_core mean insertion delay 2.049 ns at fast (target 2.1 ns)

The hold buffers take 0.04% of the standard-cell area, scan flush passes
on all 16 chains through the new gates, and the floorplan, stage-slack and
reset checks pass, each with its failing case.

The registers arrive from 5.083 to 5.870 ns at ss on the extraction,
against 5.490 to 5.744 ns on placement parasitics at the tree stage (run
T17). Release 1.0 went from 0.256 to 0.624 ns in the same way. A session
on C15's database and slow extraction put the earliest registers behind
the control band's ungated taps and behind grey gates of its gated tap,
and the latest behind grey gates of the access channel's gated tap
(clktap_gated_access_1), whose registers lie far from their gate. The
balancing is done on placement parasitics only, and the frozen flow has no
balance on the extracted route.

4. ECO, first stages
====================

The ECO's first three stages ran unchanged on C15's database. 2_replace
swapped 40 banned instances (55 in release 1.0) and left none. Under
the updated rules the setup fell to -0.214 ns on 2 endpoints (release 1.0:
-0.482 ns on 8), and 3_repair took it to +0.065 ns with 11 cells resized,
with hold at +0.036 ns. The route (4_route) was stopped.

5. Trial T18: the repair on the routed database
===============================================

``make route ROUTED_REPAIR=1`` on a copy of C15's build ran the optional
stage 5_3 (flow/routed_repair.tcl), whose first step balances the leaves
on the extracted arrivals. It read a leaf spread of 0.826 ns and put 1,103
clkbuf_2 ahead of the early leaves (leaves 5.338 to 6.164 ns, target
6.009 ns, in that session's mix of corners), which touched 1,845 nets. The
router then stopped three times on register pins without an access point,
after 3,014 markers on its last pass::

    [ERROR DRT-1231] Pin g_bank\[2\].u_bank/g_channel\[14\].u_channel/done$_DFF_PN0_/RESET_B does not have access point
    Error: routed_repair.tcl, 303 routed_repair: the router still stops after 3 attempts

The stage failed after 9 min 34 and wrote no database. A balance of this
size needs the whole block routed again, as the ECO does.

6. Where the skew comes from
============================

The mean register arrival behind each tap at ss_100C_1v60 was read in
three sessions on C15's databases: placement parasitics after the tree
(4_2), global-route parasitics (5_1) and the final extraction. The taps
that the balancing had brought together (5.59 to 5.70 ns) split by band
on the route, as the following table shows.

================================  =========  ============  ==========
Taps (mean of the tap means, ns)  Placement  Global route  Extracted
================================  =========  ============  ==========
control band, 6 taps              5.66       5.85          5.47
access channel, 7 taps            5.64       6.07          5.98
channel band, 16 taps             5.64       5.93          5.87
================================  =========  ============  ==========

On the route the control band's registers came out earliest, 0.40 to 0.51
ns ahead of the other bands on average. Against the placement estimate the
access channel's taps came out 0.34 ns later and the channel band's 0.23
ns later, while the control band's, at the end of the longest trunk (a 1.4
mm spine and up to 1.2 mm along the band), came out 0.19 ns earlier. The
global-route estimate saw the same order, about half of the split. Trial
T19 read the tap means of C15's tree database again with clock wires
estimated on met4 in place of met3 (flow/setup.tcl). The bands stayed
together (control band 5.64, access channel 5.62 and channel band 5.62
ns), so the layer of the estimate is not the cause, and what the routed
wires add to each band was not separated further. The
grey gates at either end of the skew are themselves compact: behind
clkgate_buf_249 (late, access channel) and clkgate_buf_307 (early, control
band) the gate, its two delay buffers, its gate buffer and its 4
registers lie within 25 um.

7. What follows
===============

The taps need to be balanced on parasitics that know the route: on
global-route parasitics before detailed routing, or on the extraction of
a first route with the whole block routed again, as the ECO does. The same
holds for bank 3's SRAM clk1 driver. Not run: the ECO level's route and
sign-off, ``make views`` and ``signoff run --release`` for 1.1.
