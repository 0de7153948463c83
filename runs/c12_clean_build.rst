.. ============================================================================
.. c12_clean_build.rst : run C12, clean checkout of 9d286f0, and trial T3
.. ============================================================================

====================================================================
Run C12: clean checkout with the route-session repair, and trial T3
====================================================================

1. How the run was made
=======================

C12 is ``make signoff JOBS=8`` in a clone of commit 9d286f0 with ``build``
a link to a new, empty folder under /var/cache, started at 02:27 and not
stopped or brought forward. Commit 9d286f0 adds the repair on extracted
parasitics in the router's own session (plan, section 9.7; commit 306a76a)
and takes the frozen level's slack and slew rows out of signoff/pending.

2. Stages
=========

=========================  ==========  =====================================
Stage                      Time        Result
=========================  ==========  =====================================
1_synth to 4_2             about 26    same as C11 (the synthesis and
                           min         repair databases compared by
                                       checksum)
5_1_global_route           11 min 05   byte for byte C11's
5_2_detail_route           2 h 10,     first route and antenna rounds as in
                           stopped     C11 (229, 21 and 1 antenna nets, 314,
                           with an     30 and 1 diodes, 0 markers); then the
                           error       repair; its route stopped on
                                       DRT-0206
=========================  ==========  =====================================

The repair in the route's session, on C11's route (the same database):

- before: 56 slew pins over 0.75 ns at ss, setup WNS +0.0017 ns, hold WNS
  +0.0273 ns in the stage's own extraction;
- 88 drivers of nets over 0.675 ns, 83 of them resized (58 of those
  registers, sdfxtp_1 to sdfxtp_2 and like); setup repaired from +0.0017
  to +0.100 ns on the register port's read path by three cells
  (detour_buf_291 and detour_buf_293 buf_8 to buf_12, u_reg_port/_1915_
  nand2_1 to nand2_2), one buffer on net16553;
- after sizing, in the stage's timing: 0 slew pins, setup +0.0989 ns, hold
  +0.0273 ns; 38 of the 87 resized and new cells moved in legalization.

The router then ran three passes (728, 621, 606 markers) and stopped at
05:13 with DRT-0206 (checkConnectivity): ten nets had pins that their kept
wires no longer reached (``pin not visited``), among them
scan_en_tree1_204_net (17 pins, on resized registers), detour_net_292 (the
resized detour_buf_293) and g_bank[4].u_bank/idle. No database was written,
so nothing after 5_2 ran, neither level was signed off, and C12 leaves no
figures beyond the stages above.

3. Causes and fixes
===================

Two causes, both fixed in the scripts (commits cf7a57f, 276e160 and
7825eec):

1. Kept wires. The router in its own session keeps the wires that it finds
   and routed only the changed pins' surroundings; nets on moved or
   resized cells kept wires that ended where the pins had been. Every net
   on a resized, moved or new cell now loses its wires before the router
   runs again. So that no clock net is rerouted (the register skew of C11
   is 0.623 ns against 0.625), cells with a pin on a clock net (registers,
   gates, the tree) now keep their masters, and a register's net over the
   limit is split by a buffer instead.
2. Extraction in the session. ``extract_parasitics`` rewrites the routes
   that it measures (odb::orderWires; OpenROAD issue 11471, open). A route
   of a database written after it (trial T3, first start) stopped at once
   on DRT-1010, non-orthogonal wires, on nets that the repair had not
   touched. The repair now extracts each corner in a session of its own on
   a written copy of the database and reads the SPEF back; the figures of
   the repair are the same to the picosecond.

Which of the two stopped C12's router is not separated: both were present.

4. Trial T3
===========

T3 runs the repair of commit 7825eec on C11's routed database (its
5_2_detail_route.odb, which is C12's state before the repair) in a
session of its own, then the router with up to five antenna rounds, with
10 threads. It is a trial and not a clean run: the router's session is
not the one that made the first route.

With registers kept: 26 drivers of nets over 0.675 ns, 25 cells resized,
two nets split (g_bank[5].u_bank/u_refill/above_last[2], a register's
output at 0.781 ns, and net16553 at 0.791 ns after its driver went to
buf_16), the same three cells on the register port's read path, 61 nets
with their wires removed; in the stage's timing 0 slew pins, setup
+0.0989 ns, hold +0.0273 ns.

A first start, with the extraction in the session, stopped on DRT-1010
(section 3); a second, with the extraction apart, on DRT-1231 at three
reset pins of channel registers, before the recovery that the ECO already
had was shared with the flow (commit 7825eec). The third start:
after the recovery (wires of the two reset nets removed, router started
again) the route went from 1,616 markers after its first pass to 708 after
its fifth and stayed there to the 64th (364 met1, 91 met2, 172 met3 and 1
met4 shorts, 79 spacing errors): the later passes took no CPU time, so the
router worked on none of them. The five antenna rounds found no antenna
net. On the stage's extraction of that route (the markers left in it):
0 slew and 0 load pins over, setup WNS +0.120 ns (clk_core; clk_data
+4.777, clk_reg +15.974), hold WNS +0.027 ns. T3's database was not signed
off, since the markers fail routing and DRC whatever the timing.

T3 is a fifth route of a routed database in a session of its own that did
not converge (C10's routed repair, E2, E3, E4's antenna stage), and the
first to show how: the passes that stall take no time, so the router leaves
the markers between the wires it loaded and the new ones alone. In the
session that made the first route the antenna rounds converge every time
(C11, C12), and so did the ECO's first antenna round in its route's session
(run E5, record e5_eco.rst).

5. What is left
===============

C11 remains the frozen level's latest whole sign-off; its two misses are
back in signoff/pending. The repair is now in the router's session with
the three fixes of section 3, and the next step is the clean run of that
commit, started early in a session: about 4 hours for the frozen level (the
first route and its antenna rounds took 2 h 10 in C12, with E5 sharing the
cores).
