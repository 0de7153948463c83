.. ============================================================================
.. e5_eco.rst : trial E5, the ECO's antenna rounds in its route's session
.. ============================================================================

=========================================================================
Trial E5: the ECO on C11's database, antenna rounds in the route session
=========================================================================

1. How the trial was made
=========================

E5 is ``make eco`` with ``ECO_THREADS=5`` in a clone of commit 9d286f0,
started at 02:28, with ``build`` a link to a folder that held a copy of run
C11's flow folder, and the ECO's start named by path
(``ECO_START_DB``, ``ECO_START_SPEF_SLOW``, ``ECO_START_SPEF_FAST``), so
that the flow, whose route script that commit changed, did not run again.
It ran beside the clean run C12 and trial T3 (record c12_clean_build.rst).
Commit 9d286f0 moves the ECO's antenna rounds and the route-session repair
of the flow into the ECO's route stage (4_route). The clone was brought to
commit c34dd51 at 06:06, while 4_route was in its antenna rounds and before
it read ``flow/route_repair.tcl``, so that the repair it runs is the one
with the fixes of C12's record (section 3). E5 is a trial, not a clean run.

2. Stages 1 to 3
================

The same as run E4 (record e4_eco.rst), with the same figures: 55 banned
instances swapped (34 clkinv_1 to clkinv_2, 16 dlygate4sd3_1 to
clkdlybuf4s15_1, 4 to clkdlybuf4s50_1, 1 clkbuf_1 to clkbuf_2), none left;
298 slew pins at ss under the new capacitance, 30 on the repair's estimate
after it; setup -0.581 ns repaired to +0.081 ns; hold +0.031 ns (clk_data,
ff) and up. Times 1 min 41, 1 min 28 and 2 min 01.

3. The route stage
==================

The wires of all 73,510 routed nets were removed and the block routed
again from the ECO's placement (121 new or resized cells legalized, 58
moved), as in E4: 85,452 markers after the first pass, 0 after the 23rd,
in about 2 h 25 with 5 threads beside the other runs (E4: 1 h 23 with 10).

Then the antenna rounds, now in the same session:

=====  ===============  =======  ==========================================
Round  Antenna nets     Diodes   Router
=====  ===============  =======  ==========================================
1      413              545      5,208 markers after the first pass, 0
                                 after the 23rd (about 1 h)
2      32               60       2,056 after the first pass, 0 after the
                                 last
3      3                not read 151 after the first pass, 0 after the
                                 last
4      1                not read 75 after the first pass, 0 after the
                                 last; 0 antenna nets after it
=====  ===============  =======  ==========================================

E4 ran its first round in a stage of its own, on the same 413 nets and 545
diodes, and stalled at 3,846 markers. In the route's session the same
round converged to 0, as the flow's rounds do, and four rounds left no
antenna net (E4's ECO level: 413).

4. The repair, and where E5 stopped
===================================

The repair in the session read, on its own extraction of that route with
the updated rules: 234 slew pins over 0.75 ns at ss (E4's sign-off: 230),
setup WNS -0.0463 ns (E4's sign-off: -0.051 ns), hold WNS +0.0273 ns. It
found 76 drivers of nets over 0.675 ns, and its setup step sized two
buffers of bank 7 (place17231 and place17234, buf_4 to buf_6; the worst
path from -0.0114 to +0.1322 ns). On the next path the session aborted in
sta::Path::prevArc: the step read a path found before its last search,
and a search frees the paths of the one before. The stage wrote no
database. Because ``make eco`` had failed, the sign-off that followed in
the trial's script found no ECO database and reported errors, and
``make eco-checks`` began the route stage again; it was stopped at 07:12.

The setup step now reads each path's endpoint and pins at once (the
commit of this record). Run on C11's route in a session of its own it
gives the same figures as before (25 cells resized, 2 nets split, setup
+0.0989 ns, hold +0.0273 ns), but that route has one path under the
margin; the case of several paths, which aborted E5, has not been run
again. E5 gave no ECO
database, no sign-off and no views; the ECO level's latest sign-off is
still E4's.

5. What is left
===============

The ECO's route stage now routes the block, converges its antenna rounds
in its own session (E5: 413, 32, 3 and 1 nets, each round to 0 markers)
and repairs what the extracted route leaves. What was not seen: the
repair's sizing and splitting on the ECO route to its end, the router
after it, fill, the ECO-level sign-off and the hand-off views of the ECO
level. The whole-block route takes about 1 h 25 with 10 threads and the
antenna rounds about 1 h 55 with 5, so the ECO alone needs about three
hours after the frozen database.
