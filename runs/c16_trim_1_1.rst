.. ============================================================================
.. c16_trim_1_1.rst : trim of the clk_core taps on the route, runs C16 and C17
.. ============================================================================

=====================================================
Runs C16 and C17: release 1.1, trim on the route
=====================================================

Run C15 left the clk_core register skew at 0.787 ns at ss_100C_1v60
(limit 0.625 ns), because the taps balanced on placement parasitics split
by band on the route. The route session now trims them on its own
extraction (plan section 11.1, ``flow/clock_trim.tcl``), and after run
C16 it also splits clock leaves and buffers SRAM outputs that come close
to their limits (plan section 9.7, ``flow/route_limits.tcl``). Both runs
used FLOW_THREADS 8 and ROUTE_THREADS 10.

1. Trial T20: the trim on C15's route
=====================================

A session read C15's routed database with its final extraction, ran the
trim once and timed the nets that it changed by placement estimate. It
put two clkbuf_2 ahead of five of the control band's six taps and one
ahead of the sixth, and one or two ahead of the clk1 drivers of banks 1,
3, 5 and 7 (17 buffers). Its figures at ss_100C_1v60 are given in the
following table.

====================================  ===========  ===========
Figure                                Before       After
====================================  ===========  ===========
register skew, ss (ns)                0.787        0.493
register skew, ff (ns)                0.268        0.174
mean register arrival, ss (ns)        5.573        5.598
SRAM clock pins from the mean (ns)    -0.550       -0.281
hold into the control band, ff (ns)   +0.094       +0.086
setup out of the control band (ns)    +1.609       +1.600
worst setup / hold (ns)               +0.200 /     +0.200 /
                                      +0.022       +0.022
====================================  ===========  ===========

2. Run C16
==========

``make route`` and ``make signoff`` of commit e49fa30 (trim of commit
144cd18, pending list empty). The flow stages from 3_2 ran again, since
commit 9fd2805 had changed the scan stitching after C15.

=================  ========  ==============================================
Stage              Time      Result
=================  ========  ==============================================
4_1_cts            1 min 04  the tree of C15
4_2_clock_repair   39 s
5_1_global_route   6 min 26  no overflow
5_2_detail_route   1 h 09    three antenna rounds on the first route; round
                             1: 11 cells resized, 85 buffers, 19 trim
                             buffers; round 2: 2 buffers; round 3: no
                             change; 0 markers
6_1_fill, 6_final  44 s
=================  ========  ==============================================

The trim read the first route's extraction and the route of its buffers
was read back in the next round::

    clock trim: skew 0.804 ns, mean 5.575 ns; taps with a register before 5.405 ns get buffers
    clock trim: clktap_free_control_2, 26 registers, 5.076 to 5.223 ns, mean 5.159 ns, 3 buffers
    clock trim: SRAM clock driver clkbuf_sram_3_clk1 at 5.040 ns, -0.563 ns from the mean, 2 buffers
    clock trim: 19 buffers, 105 guides widened, wires of 10 nets removed
    ...
    route_repair: after the route: 0 slew and 0 load pins over, setup WNS 0.1035 ns, hold WNS 0.0211 ns
    clock balance: after the route: 10705 registers, 5.444 to 5.880 ns, skew 0.437 ns

Two clkbuf_2 lifted a control-band tap by 0.32 to 0.36 ns on the route,
against the 0.32 ns that the trim takes for them, and three by 0.51 ns.
The six control-band taps came to 5.525 to 5.668 ns mean against 5.546 to 5.783 ns
for the others, and the SRAM clock pins to -0.273 to +0.115 ns from the
mean.

The sign-off passed 27 checks, DRC (0 markers) and LVS among them, and
failed two::

    fail capacitance/func/ss_100C_1v60: 1 pins over; worst g_bank[3].u_bank/u_memory/u_sram/u_macro/dout0[12] 28.33 fF (at most 27.56)
    fail slew/func/tt_025C_1v80: 150.51 ps (at most 150), g_bank[5].u_bank/tick[5]$_DFF_P_/CLK; 3 of 11139 pins over
    SIGNOFF FAIL carport_seq (not signed off): 27 passed; failed: clocks, electrical; not applicable: frozen, rebuilt, levels, faults, record

The three clock pins hang on one clkbuf_16 leaf buffer
(clkbuf_3_5__f_clktap_free_channel_5_net) with eight registers, at
0.244 ns at ss. The route repair leaves clock nets alone. The SRAM output
drives an inverter, two NAND gates and a register within 55 um, and the
timer of the route session counted no load violation on it
(``sta::max_capacitance_violation_count`` gave 0 while
``sta::max_capacitance_check_slack`` gave -0.77 fF on the same
extraction). Its other figures were setup +0.104 ns at ss, hold +0.028 ns
at ff, register skew 0.438 ns at ss, port skew 0.276 ns and a logic power
of 28.15 mW. The own checks were stopped: the change to the route stage
had made their make build the route again.

3. Trial T21: the route limits on C16's route
=============================================

A session on C16's routed database and final extraction ran the route
limits once (commit 01a0cd0), with estimates for the changed nets. The
leaf went to two drivers of four registers each and the SRAM output to a
buf_4. The worst register clock pin came to 0.229 ns at ss, the worst load
to 3.0 fF inside its limit (bank 2's dout0[0]), and setup (+0.103 ns),
hold (+0.021 ns) and the skew (0.437 ns) stayed as they were.

4. Run C17
==========

``make route`` and ``make signoff-frozen`` of commit 01a0cd0 (the route
limits) in a second checkout, whose build folder started from copies of
C16's stages up to 5_1_global_route. The route stage ran beside C16's ECO,
so its time is longer than it would be alone.

=================  ========  ==============================================
Stage              Time      Result
=================  ========  ==============================================
5_2_detail_route   1 h 37    C16's first route and antenna rounds; round
                             1: the repair and the trim of C16, one clock
                             leaf split and one SRAM output buffered; round
                             2: two cells; round 3: no change; 0 markers
6_1_fill, 6_final  about 1
                   min
=================  ========  ==============================================

The route limits acted once::

    route_limits: clock leaf clkbuf_3_5__f_clktap_free_channel_5_net (sky130_fd_sc_hd__clkbuf_16) at 0.244 ns, 4 of its 8 registers to clkleaf_buf_210
    route_limits: g_bank[3].u_bank/u_memory/u_sram/u_macro/dout0[12], capacitance slack -0.35 fF of 27.56 fF, buffer macro_buf_212 drives 4 loads
    ...
    route_repair: after the route: 0 slew and 0 load pins over, setup WNS 0.1032 ns, hold WNS 0.0211 ns
    clock balance: after the route: 10705 registers, 5.443 to 5.880 ns, skew 0.437 ns

The sign-off passed::

    SIGNOFF PASS carport_seq: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Every own check passed, each with its failing case: floorplan, hold-buffer
share (0.04%, 30 buffers), clock trees, stage slack, scan flush and the
reset X-check. The clock-tree check read a clk_core register skew of
0.437 ns at ss and 0.177 ns at ff, a mean insertion of 5.605 ns at ss and
2.060 ns at ff (targets 5.7 and 2.1 ns), and the SRAM clock pins at -0.273
to +0.114 ns from the mean at ss. The sign-off's figures against release
1.0 and C15 are given in the following table.

==============================  ===========  ===========  ===========
Figure                          1.0 (R3)     C15          C17
==============================  ===========  ===========  ===========
power_mw                        132.66       111.60       111.68
macro_power_mw                  83.49        83.49        83.49
logic power (goal 36.0 mW)      49.17        28.10        28.19
clock_power_mw                  30.27        18.56        18.65
sequential_power_mw             18.30        8.89         8.88
combinational_power_mw          0.59         0.65         0.65
leakage_power_mw                0.14         0.14         0.14
setup slack, ss (ns)            +0.092       +0.201       +0.103
hold slack, ff (ns)             +0.032       +0.029       +0.028
clk_core register skew, ss      0.624        0.787        0.438
clk_core port skew, ss (ns)     0.351        0.491        0.276
clock-pin slew, tt (ps)         142          148.1        142.5
cell area (um2)                 722,753      747,563      747,732
DRC                             0            0            0
==============================  ===========  ===========  ===========

The setup slack fell from C15's +0.201 ns to +0.103 ns on C16's first
route, before any trim, once the scan stitching of commit 9fd2805 had
changed the placement. The trim and the route limits left it there.

5. ECO runs E9 and E10
======================

E9 is the ECO half of C16's ``make signoff``, with the ECO scripts of
commit e49fa30, unchanged from C15. Its first stages swapped 40 banned
instances and left none, and under the updated rules took setup from
-0.295 ns to +0.006 ns by 10 resized cells, with hold at +0.024 ns. Its route (4_route)
rerouted the whole block and made five antenna rounds, and its first
repair read 324 slew pins and setup -0.123 ns under the updated rules,
then 3 slew pins and setup -0.020 ns after its route. The second repair
stopped the stage after 2 h 10 min::

    [ERROR STA-2201] get_property -object_type must be specified with object name argument.
    Error: route.tcl, 163 STA-2201

The endpoint that the repair re-timed was a scan-enable pin (SCE), which
ends one path for each clock that launches into it, and the procedure
took the list as one path. On C17's final database 232 of the 1,000 worst
endpoints end two paths. Commit 1f815b8 takes the worst of them, which
gave the listed slack for all 1,000. The ECO's sign-off and checks then
ran on no database and failed, and the checks' make began to build the
frozen route again for the changed route scripts; those builds were
stopped. The ECO level of release 1.1 therefore has no sign-off yet.

E10 started the ECO of C17's database at commit 1f815b8, with the route
limits in the ECO's route (commit f017c2a), in a checkout of its own.
Its first stages swapped 40 banned instances and left none, and took
setup under the updated rules from -0.295 ns to +0.005 ns by 8 resized
cells. It was stopped in its route (4_route) to end the session, so it
gave no ECO database.

Commits 1f815b8 and 32c04d0 change scripts of the route stage after C17:
the route repair's endpoint slack, and the guide copy and legalization
that the trim and the route limits now share. Trials T20 and T21 repeat
to the line with the shared procedures, and C17's route never called the
endpoint procedure, so a build of those commits is expected to give
C17's database. This has not been shown by a build.

6. What follows
===============

The frozen level of release 1.1 meets every limit and the power goal
(C17). The ECO level needs its route, sign-off and checks on that
database with commit 1f815b8's repair and the route limits, and the
release needs one clean ``make signoff``, ``make views`` and ``signoff run
--release`` of both levels.
