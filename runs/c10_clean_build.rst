.. ============================================================================
.. c10_clean_build.rst : run C10, clean checkout with the new repairs
.. ============================================================================

=================================================
Run C10: clean checkout, repairs around routing
=================================================

1. How the run was made
=======================

C10 is ``make signoff JOBS=8`` in a clone of commit f51fe45 with ``build``
a link to a new, empty folder under /var/cache, started at 12:48:49. The
clone was brought forward three times while the run went on, each time by a
fast-forward of the same branch and before the run reached a stage whose
inputs the new commits changed:

- during 3_3_repair, to 645dc52 and then 6195cf4: the routed repair's detour
  buffers, and the same in the ECO's repair;
- at 15:24, in 5_3_routed_repair's route, after a sign-off run on the first
  route had shown the clock slew behind the gates (section 3): the make was
  stopped, the clone brought to 8a88144 (gate nets split in the routed
  repair) and later 290c988 (``--record`` in ``make signoff``, the pending
  rows of P9 taken out), and the make started again; it resumed at 5_3;
- at 16:04, when that repair's route had stalled (section 4): the make was
  stopped again, the clone brought to dfee466, in which fill starts from the
  detailed route unless ``ROUTED_REPAIR=1``, and the make started again; it
  resumed at 6_1_fill.

Every stage before the one that a change touched kept its content hash, so
its result is the one that a clean build of dfee466 gives; the stages that
ran are listed below with the commit whose scripts they ran. Because the
make was stopped twice, this is not the single uninterrupted run from a
clean checkout that closure asks for.

2. Stages
=========

=========================  ========  ========  ================================
Stage                      Commit    Time      Result
=========================  ========  ========  ================================
1_synth to 2_6_scan        f51fe45   2 min     synthesis 1 min 45 s
3_1_global_place           f51fe45   15 min    byte for byte P9's database
3_3_repair                 f51fe45   3 min 25
4_1_cts                    f51fe45   1 min 31  same log as P10
4_2_clock_repair           f51fe45   1 min 01
5_1_global_route           f51fe45   8 min 02  as P10: no overflow, 10,867
                                               diodes, 47 antenna nets
5_2_detail_route           f51fe45   1 h 52    first route 1 h 08 (86,246
                                               markers after the first pass,
                                               0 at the end); 249 antenna
                                               nets, one round of 508 diodes
                                               and a route of 36 min; 34
                                               antenna nets left
5_3_routed_repair          8a88144   stopped   see section 4
6_1_fill, 6_final, GDS     dfee466             from the detailed route
=========================  ========  ========  ================================

3. Sign-off on the first route
==============================

``signoff run --only parasitics,electrical,corners,slack,clocks -D
stage=5_2_detail_route`` on the first route (commit of the clone then:
6195cf4):

- slack: setup -0.286 ns at ss_100C_1v60 (2 of 23,265 endpoints, bank 5's
  run register to its SRAM address pins), hold +0.028 ns at ff_n40C_1v95;
- electrical: 591 slew pins at ss and 56 at tt, the worst on antenna diode
  pins of long nets (1.26 ns at ss); no load pin over;
- clocks: port skew 0.329 ns on clk_core at ss (limit 0.5), 0.011 ns on
  clk_data, 0.073 ns on clk_reg; clock slew at tt_025C_1v80 173 ps (limit
  150 ps) on 485 of 11,139 register clock pins, all behind 19 of the 264
  clock-gate buffers;
- parasitics and corners pass.

The flow's own extraction gave the same setup figure (-0.286 ns) and hold
+0.027 ns at ff.

4. The repair on the routed database
====================================

The stage found a leaf spread of 0.562 ns, 590 slew pins, setup -0.286 ns,
hold +0.027 ns, 34 antenna nets and 0.268 ns of clock slew behind the gates
at ss. It split 37 gate nets, put 457 clkbuf_2 in front of early leaves
(leaves 5.120 to 5.682 ns, target 5.577 ns), 114 buffers along 49 detoured
nets, and repair_design, setup and hold repair added 8 cells and resized 7:
1,089 nets touched, 440 wires removed. The router stopped once on pins
without access (DRT-1231, 3 nets cleared) and then made its 64 passes in
20 minutes: 28,577 markers after the first, 12,709 from the twelfth on, no
change after. Of the 11,579 markers written at the 60th pass, 3,834 lay in
the access channel at x 400 to 600 um (y 800 to 1,000 um) and most of the
rest along the same channel from x 200 to 1,400 um; 888 involved the new
detour nets, 551 the split gate nets and 484 the delay buffers, the rest
nets that had been routed before. An antenna round (68 nets, 149 diodes)
started a further route at 18,406 markers, and the run was stopped at
16:04 with 12,953.

The stage's changes are small against the first route, but they land in
the access channel, where the first route had needed most of its passes,
and the router could not make room there without the global router's help.
Fill therefore starts from the first route (dfee466), which leaves the
misses of section 3 and its 34 antenna nets.

5. Sign-off
===========

``signoff run signoff/carport_seq.toml -j 8 --record`` (from ``make
signoff``) on the build of dfee466, 16:08 to 16:44:

::

    FAIL  antenna      0 of 1 items passed, 234 s
    FAIL  electrical   15 of 19 items passed, 356 s
    FAIL  slack        44 of 45 items passed, 357 s
    FAIL  clocks       20 of 22 items passed, 570 s
    PASS  routing      6 of 6 items passed, 674 s
    PASS  lvs          10 of 10 items passed, 1146 s
    PASS  drc          3 of 3 items passed, 2011 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL carport_seq (not signed off): 24 passed; failed: antenna,
    slack, clocks, electrical; not applicable: lock, frozen, rebuilt, levels,
    faults, record

The 24 that pass include design, size, structure, bench (14 of 14), equiv,
coverage, crossings, placement, gatesim (18 of 18), grid, parasitics,
macros, corners, power (132.2 mW), mutants, rtl, ir, exceptions,
constrained, sdc and goals. Figures: 59,189 cells synthesized, die 6,699,117
um2, cell area 709,720 um2, 4.166 m of wire, 46% utilization (flow).

Worst setup and hold by mode and corner:

============  ================  ================  =========================
Mode          Corner            Setup (ns)        Hold (ns)
============  ================  ================  =========================
func          ss_100C_1v60      -0.286 (TNS       +0.237
                                -0.455, 2 ends)
func          tt_025C_1v80      +3.996            +0.084
func          ff_n40C_1v95      +4.496            +0.028
shift         ss_100C_1v60      +20.174           +0.237
shift         tt_025C_1v80      +21.621           +0.084
shift         ff_n40C_1v95      +22.121           +0.028
============  ================  ================  =========================

By clock, from the flow's extraction of the same database: setup at ss
clk_core -0.286 ns, clk_data +4.721 ns, clk_reg +16.005 ns; hold at ff
clk_core +0.055 ns, clk_data +0.027 ns, clk_reg +0.095 ns. Every miss is
listed in signoff/pending with its cause:

- antenna: 34 nets, worst g_bank[0].u_bank/u_refill/net18990 on met3 at a
  ratio of 3,585 against 2,774;
- electrical: 591 slew pins at ss and 56 at tt, worst 1.26 ns on diode pins
  of long detouring nets; no load pin over;
- slack: the SRAM address paths of section 3;
- clocks: 173 ps on 485 of 11,139 register clock pins at tt, behind 19 gate
  buffers; port skew passes (0.329 ns on clk_core at ss).

6. Own checks
=============

``make own-checks`` in the same make, on the final database:

- floorplan of the final database (keep-out, pins, SRAMs, routing layers,
  16 scan chains), all pass;
- hold-buffer share 0.02% of the standard-cell area (16 dlygate4sd3_1;
  limit under 8%), pass;
- clock trees: clk_core register skew 0.538 ns at ss and 0.174 ns at ff
  (limit 0.625), pass; mean insertion 5.206 ns at ss and 1.936 ns at ff
  against targets of 5.2 and 1.9 ns, fail; clock slew at ss up to 0.268 ns;
  SRAM clock pins -0.407 to +0.085 ns from the register mean at ss and
  -0.158 to +0.013 ns at ff (limit 0.5 ns), pass;
  clk_data and clk_reg skew 0.024 and 0.123 ns at ss;
- stage slack: read ports +2.549 and +2.574 ns, transport +8.255 and +8.823
  ns, request address -0.286 ns, fail;
- scan flush: pass; reset X-check: pass;
- each bad case failed as expected (hold share, clock tree, stage slack,
  scan flush, reset X-check).

The make was then stopped at its ECO step (the ECO had run beside it, run
E2 below).

7. ECO on this database (run E2)
================================

The ECO ran in a second clone of dfee466 whose build held a copy of C10's
flow folder (every flow stage matched its hash), so that it could run beside
the frozen sign-off: kit update, 1_start, 2_replace (51 banned instances:
34 clkinv_1, 16 dlygate4sd3_1, 1 clkbuf_1), 3_repair (1,179 slew pins under
the new RC; 202 buffers along 96 detoured nets, then 42 pins; 208 cells
added, 61 resized, 307 nets changed). Its route (320 cells legalized, 253
moved, 596 nets rerouted) went from 25,756 markers after the first pass to
11,569 after the 17th and back to 11,676 after the 19th, like C10's routed
repair, and was stopped at 16:51. The ECO level has no routed database and
no sign-off run.

8. What this run shows
======================

The first route is clean (DRC, LVS, routing) and its clocks are within their
skew and offset limits. What it misses needs changes to the layout, and
every change made after detailed routing stalled the router in the access
channel, in the routed repair and in the ECO alike. The fixes therefore
have to be made before detailed routing, in the stages that own them:

- the second gate buffer in the clock-tree stage;
- buffers along the global-route path of detouring nets in the global-route
  stage (the procedure is written and used after routing);
- setup on the SRAM address paths at global route, with a margin for the
  0.3 ns by which the router's parasitics read them better than extraction;
- further antenna rounds in the detailed-route session.

For the ECO the same holds: the kit update cannot be met without some
layout change, so the ECO's route has to converge where the first one
needed most of its passes.

9. Views
========

``make -j2 views-frozen`` on the same build (ecf7b0c, 7 minutes): GDS,
abstract LEF (929 signal pins match the ports and the database; VPWR and
VGND on 149 met5 straps), netlists, SPEF and Liberty at three corners,
hand-off SDC for both modes and three corners, pin order. The hand-off SDC
gave the same slack as the committed SDC at all 929 ports in both modes and
every corner (at most 0.008 ps apart). Mean register arrivals: clk_core
5.206 / 2.916 / 1.936 ns, clk_data 1.790 / 1.003 / 0.664 ns, clk_reg 2.635 /
1.493 / 1.010 ns at ss / tt / ff.

10. Not checked
===============

The whole sign-off of the ECO level, its views and the release run were not
run. C10 was stopped and resumed twice (section
1), so it does not count as the single clean run that closure asks for.

The picture runs/layout_routed.png was drawn from C10's final DEF with
``$PYTHON_EXE scripts/layout_image.py build/flow/6_final.def
runs/layout_routed.png LEFS met2,met3,met4``, LEFS naming the technology,
cell and SRAM LEFs.
