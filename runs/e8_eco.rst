.. ============================================================================
.. e8_eco.rst : run E8, kit update and ECO on C14's frozen database
.. ============================================================================

=====================================================
Run E8: kit update and ECO on C14's frozen database
=====================================================

1. How the run was made
=======================

E8 is ``make eco`` in a clone of commit f833cf0, started at 15:28, with
``build`` a link to a new folder that held a copy of run C14's flow folder
and no ECO folder. C14 is the clean checkout of fce1e75 whose sign-off gave
SIGNOFF PASS (record c14_clean_build.rst), and f833cf0 has fce1e75's flow
scripts byte for byte, so E8 starts from the frozen database that is
signed off. The start was given as ``ECO_START_DB``,
``ECO_START_SPEF_SLOW`` and ``ECO_START_SPEF_FAST`` (the copied
6_final.odb and its two SPEF files), so that no flow stage could run. The
ECO ran with its pinned 10 threads, beside run R1 (record
r1_release_run.rst). Then, in the same clone, ``signoff run
signoff/carport_seq_eco.toml -j 8 --record``, ``make eco-checks`` and the
reports of ``make eco-timing``.

What f833cf0 changes in the ECO against C13's ECO branch (run E7, record
c13_clean_build.rst, section 7): the repair and the router in the route's
session run again while the extracted route misses a limit, up to three
repairs (``eco/route_rounds.tcl``). E7 made one repair, whose route read
4 slew pins and -0.080 ns of setup.

2. Kit update
=============

``eco/kit_update.py`` writes the dont-use list and the updated rules into
the build folder from the installed Liberty and extraction rules. The
banned masters found by pattern in the installed Liberty were the same
nine as in E4: sky130_fd_sc_hd__clkbuf_1, clkinv_1, dlygate4sd1_1,
dlygate4sd2_1, dlygate4sd3_1, dlymetal6s2s_1, dlymetal6s4s_1,
dlymetal6s6s_1 and mux2_1.

A few lines of the generated files beside the installed ones (from
``build/eco/kit/excerpt.txt``; in a rules line the second and third
numbers are capacitances, raised by 10% on li1 to met3, and the fourth is
the resistance, unchanged):

::

    installed rules.openrcx.sky130A.max.calibre, lines 318 to 321:
        Metal 2 OVER 0
        DIST count 12 width 0.14
        0.14 9.88048e-05 1.0111e-05 0.000832338
        0.28 8.8783e-05 1.27521e-05 0.000832338
    generated, same lines:
        Metal 2 OVER 0
        DIST count 12 width 0.14
        0.14 0.000108685 1.11221e-05 0.000832338
        0.28 9.76613e-05 1.40273e-05 0.000832338
    layer RC slow met2: 0.000199111 -> 0.000219023 pF/um, 0.00166468 kohm/um
    layer RC slow met4: 0.000187873 -> 0.000187873 pF/um, 0.000232242 kohm/um

3. ECO stages
=============

The stages are given in the following table, with their times beside run
R1.

=============  ==========  ==================================================
Stage          Time        Result
=============  ==========  ==================================================
1_start        1 min 10    C14's final database, extracted with the updated
                           rules (1 min 00 and 1 min 03)
2_replace      1 min 09    55 banned instances swapped: 34 clkinv_1 to
                           clkinv_2, 16 dlygate4sd3_1 to clkdlybuf4s15_1,
                           4 dlygate4sd3_1 to clkdlybuf4s50_1, 1 clkbuf_1
                           to clkbuf_2; none left
3_repair       1 min 38    5 slew pins at ss under the new capacitance, 1
                           cell resized for them; setup -0.482 ns (8
                           endpoints, the register port's read path)
                           repaired to +0.081 ns by 9 cells sized up; no
                           hold repair needed; 0 cells added, 10 resized
4_route        2 h 51      65 new or resized cells legalized (22 moved, the
                           other 82,182 locked); 113 nets with new or
                           changed pins; the wires of all 73,577 routed nets
                           removed and the block routed again (86,305
                           markers after the first pass, 0 at the end);
                           five antenna rounds in the session (421, 47, 13,
                           5 and 1 antenna nets, each round to 0 markers);
                           three repairs (below)
5_antenna      25 s        0 antenna nets, no round needed
6_fill, final  about 3     fill, final database, extraction with the updated
               min         rules (1 min 01 each), GDS
=============  ==========  ==================================================

The repairs in the route's session, on its own extraction of each route:

- round 1: before it 225 slew pins at ss, setup -0.1331 ns, hold +0.0308
  ns; 76 cells resized and 195 buffers (nets over the 0.675 ns target
  split halfway along their guide path); 15 slew pins and setup +0.0688
  ns in its estimate; 233 of the 271 changed cells moved when legalized;
  the wires of 583 nets removed and routed again (one antenna round of 7
  nets); after the route 4 slew pins, setup +0.0788 ns, hold +0.0306 ns;
- round 2: 4 cells resized, 4 buffers, 22 nets routed again; after the
  route the same 4 pins, setup +0.0790 ns;
- round 3: 1 cell resized, 1 buffer, 7 nets; after the route the same 4
  pins.

The 4 pins are the output of bank 2's channel 18 grey_front[0] register
and its loads, at 0.759 ns. The net is short, so the split found a guide
path too short to split, and a register keeps its master on its clock
net, so sizing could not reach it either; each round reported the same
net. Four other short nets between 0.677 and 0.740 ns were left the same
way, under the limit. Commit 1b57171 gives such a net a buf_8 beside its
driver, which then drives every load (trial T6, section 8).

4. Timing before and after
==========================

Before: the frozen database under the new rules (``timing_before``, from
the ``make eco-timing`` reports); in brackets the same database under the
kit's own rules (``timing_frozen_old_rules``, func mode). Setup and hold
WNS in ns, TNS in brackets where not 0.

===========  =====  =====================  ====================
Clock        Mode   ss setup / hold        ff setup / hold
===========  =====  =====================  ====================
clk_core     func   -0.482 (TNS -2.007, 8  +4.481 / +0.060
                    endpoints) / +0.394    (+4.499 / +0.061)
                    (+0.094 / +0.394)
clk_data     func   +4.673 / +0.253        +7.185 / +0.035
                    (+4.765 / +0.245)      (+7.212 / +0.032)
clk_reg      func   +15.840 / +0.516       +19.167 / +0.094
                    (+15.988 / +0.503)     (+19.210 / +0.090)
clk_core     shift  +19.929 / +0.394       +22.106 / +0.060
clk_data     shift  +29.564 / +0.253       +35.238 / +0.035
clk_reg      shift  +31.473 / +0.516       +35.845 / +0.094
===========  =====  =====================  ====================

The clk_core tree under the new rules: mean insertion 5.279 ns at ss
(5.133 under the kit's), register skew 0.687 ns (0.624), and 1.955 ns and
0.221 ns at ff (1.903 and 0.204). Slew pins at ss: 5 (0 under the kit's
rules).

After: the ECO database under the new rules (``timing_after``).

===========  =====  =====================  ====================
Clock        Mode   ss setup / hold        ff setup / hold
===========  =====  =====================  ====================
clk_core     func   +0.079 / +0.367        +4.477 / +0.061
clk_data     func   +4.629 / +0.243        +7.174 / +0.031
clk_reg      func   +15.933 / +0.514       +19.185 / +0.095
clk_core     shift  +19.933 / +0.367       +22.102 / +0.061
clk_data     shift  +29.897 / +0.243       +35.339 / +0.031
clk_reg      shift  +31.607 / +0.514       +35.882 / +0.095
===========  =====  =====================  ====================

TNS is 0 everywhere after the ECO. The clk_core tree after the ECO: mean
insertion 5.281 ns at ss and 1.955 ns at ff, register skew 0.711 ns at ss
and 0.221 ns at ff. Slew pins at ss: 4 (section 3).

5. Sign-off of the ECO level
============================

``signoff run signoff/carport_seq_eco.toml -j 8 --record`` in E8's clone:
SIGNOFF FAIL for carport_seq_eco, 28 checks pass and electrical fails;
lock, rebuilt, levels, faults and record are not applicable. The record
wrote the carport_seq_eco rows of runs/signoff.csv.

- electrical: 4 slew pins at ss_100C_1v60 in each mode, worst 0.7589 ns
  (limit 0.75) at g_bank[2].u_bank/g_channel[18].u_channel/grey_front[0]'s
  Q and its loads (section 3); none at tt or ff; no load or fanout pin over.
- slack: 45 of 45 items. Setup +0.077 ns at func ss (the register port's
  read path, copy_addr[11] to read_hold[23]), +3.900 ns at tt, +4.477 ns
  at ff; hold +0.243 ns at ss, +0.088 ns at tt, +0.031 ns at ff; TNS 0.
- clocks: port skew 0.405 ns clk_core at ss (limit 0.5), clock-pin slew
  149.7 ps at tt (limit 150), clock skew 0.711 ns.
- frozen: 5 of 5 (outline, pins, pin order, ports, and logic with only
  sizes, buffers and like swaps) against C14's database.
- antenna 0 nets; DRC (kit deck) 0 markers in 1,693 s; LVS clean (561,419
  instances, 77,849 nets, 931 ports); IR drop 0.051% VPWR and 0.035% VGND;
  power 133.4 mW; utilization 46.6%, 83,157 placed instances; bench,
  gatesim, equiv, rtl, crossings, coverage and mutants pass.

6. Own checks of the ECO level
==============================

``make eco-checks`` of f833cf0 passed, and both bad cases failed as
expected: no banned master in the ECO netlist (a copy with one mux2_1
fails), macro places, keep-out and power-grid shapes unchanged against
C14's database (a copy with a moved macro and a missing strap fails).

The three checks that 1b57171 adds to ``make eco-checks`` were run on E8's
database with the scripts of 1b57171 (the make targets given E8's files):

- hold buffers 0.03% of the cell area (20 buffers), pass;
- scan flush of the ECO netlist, 16 chains, 0 wrong, pass;
- clock trees: clk_core register skew 0.711 ns at ss, over the plan's
  0.625 ns, fail; 0.221 ns at ff, pass; mean insertion 5.281 ns at ss and
  1.955 ns at ff (targets 5.7 and 2.1 ns), pass; SRAM clock pins -0.366 to
  +0.127 ns from the register mean at ss, pass; clk_data and clk_reg pass.

The same clock-tree check read 0.798 ns at ss on E7's database. The ECO
keeps every cell on a clock net at its master and does not balance the
trees; the new capacitance alone takes the frozen route from 0.624 to
0.687 ns (section 4), and the route of the whole block adds the rest. The
bad cases of these three scripts run in the frozen level's own checks,
where each failed as expected (R1).

7. Views
========

``make views-eco VIEWS_ECO_AFTER=`` in E8's clone wrote every hand-off
view of the ECO level from E8's database: the abstract LEF passed its
check (929 signal pins, VPWR and VGND on 149 met5 straps), and the
hand-off SDC agreed with the committed SDC at every port in both modes
and at three corners, at most 0.008 ps apart. ``make views-frozen`` on
C14's database (the copied flow folder) passed in the same way, at most
0.008 ps apart, in 11 minutes.

8. Trial T6 and what is left
============================

T6 ran the route-session repair of 1b57171 once, in a session of its own
and without the router, on E7's routed database (C13's ECO branch, whose
route had 4 slew pins at ss). It split 211 nets halfway as before, and
gave six short nets over the target a buf_8 beside their driver, among
them the same grey_front[36] net of bank 2 (0.689 ns there); in the
repair's estimate 0 slew pins were left, setup +0.051 ns, hold +0.028 ns.
Whether the router then converges and the extracted route keeps those
figures is not known until an ECO of 1b57171 has run; that ECO was
running in run R1's build at the end of the session.

Open on the ECO level (signoff/pending): the 4 slew pins, and the clk_core
register skew of 0.711 ns at ss.

Where the skew lies (trial T7: the mean late arrival of the registers
behind each of the 1,041 clk_core leaf drivers, at ss on E8's extraction,
with derates, read by the flow's ``leaf_arrivals``): the median leaf is
at 5.544 ns, the 5th percentile at 5.317 ns and the 95th at 5.703 ns. The
20 earliest leaves, 5.102 to 5.164 ns, are all gate buffers of the
control band (``clkbuf_4_*__f_clk_core_control_*``), and the 10 latest,
5.810 to 5.845 ns, are leaves of the access channel between the SRAM rows
(``clkbuf_leaf_*_clk_core_access_1``), whose longer wires gain the most
from the added capacitance. A balance of the ECO level would therefore
add delay in front of some 50 control-band leaves, as the flow's tree
stage does; no such step exists in the ECO, and the hold slack of paths
into those registers would have to be read again.
