.. ============================================================================
.. r1_release_run.rst : run R1, the release build
.. ============================================================================

====================================================
Run R1: release build from a clean checkout
====================================================

1. How the run was made
=======================

R1 is ``make signoff JOBS=8`` in a clone of commit f833cf0 with ``build``
a link to a new, empty folder under /var/cache, started at 15:27:55, three
minutes into the session. f833cf0 has the flow scripts of fce1e75, which
run C14 signed off, and signoff/pending was empty. Run E8 (record
e8_eco.rst) ran beside it on a copy of C14's flow folder.

The make was not stopped or brought forward in its frozen branch. Its ECO
branch was stopped by hand at 18:25, in the first pass of its route, once
E8 had shown that the ECO scripts of f833cf0 end with 4 slew pins over
the limit (E8's record, section 3). The clone was then brought to commit
1b57171, which changes only the ECO's route and the ECO level's own
checks (``eco/route_rounds.tcl``, ``eco/eco.mk``), and ``make eco`` was
started in the same build at 18:26. The flow stages kept their content
hashes and did not run again; the ECO stages ran again from 1_start,
since the ECO's scripts are part of each ECO stage's hash.

2. Frozen level
===============

Every stage gave run C14's database byte for byte: 1_synth, 3_1, 4_1 and
5_1 were compared by checksum during the run, and 5_2_detail_route.odb,
6_final.odb, 6_final.def and 6_final.v at its end; the two SPEF files
differ from C14's in their date line only. The stage times are given in
the following table.

==========================  ==========  ===================================
Stage                       Finished    Time
==========================  ==========  ===================================
1_synth to 2_6_scan         15:29:32    1 min 37
3_1_global_place            15:41:45    12 min 13
3_2 to 4_2                  15:47:49    6 min 04
5_1_global_route            15:55:58    8 min 09
5_2_detail_route            17:46:11    1 h 50 min 14, beside E8's route
6_1_fill, 6_final, GDS,     17:49:22    3 min 11
extraction
==========================  ==========  ===================================

In 5_2 the route-session repair made the same changes as C14's (25 cells
resized, 67 buffers, the wires of 188 nets removed, one antenna round of 4
nets) and read 0 slew pins, setup +0.0944 ns and hold +0.0273 ns after the
route.

3. Sign-off and own checks of the frozen level
==============================================

SIGNOFF PASS for carport_seq: 28 checks pass, none fails; lock, frozen,
rebuilt, levels, faults and record are not applicable (as in C14). Every
figure is C14's: setup +0.092 ns and hold +0.245 ns at func ss, hold
+0.032 ns at ff, TNS 0 in every mode and corner; no slew, load or fanout
pin over; port skew 0.351 ns clk_core at ss; clock-pin slew 142 ps at tt;
antenna 0 nets; DRC (kit deck) 0 markers in 1,558 s; LVS clean; IR drop
0.051% VPWR and 0.035% VGND; power 132.7 mW.

``make signoff`` then ran every own check of the frozen level, and each
passed: check-floorplan-final, hold-share (0.03%), clock-tree (clk_core
mean insertion 5.133 ns at ss and 1.903 ns at ff, register skew 0.624 and
0.204 ns), stage-slack (request address +0.278 ns), scan-flush (16
chains, 0 wrong) and reset-xcheck. Every bad case failed as expected. This
completes what C14's make had left unread when its session ended after
hold-share-bad (record c14_clean_build.rst, section 5).

4. Release bars on the frozen level (trial RP1)
===============================================

``signoff run signoff/carport_seq.toml --release`` was run on C14's build
(clean checkout of fce1e75, the same frozen database) at 15:31, at a lower
priority beside R1 and E8, to learn the release bars ahead of the release
run. A release run refuses ``--only`` and runs every check. It gave
SIGNOFF PASS for carport_seq: 29 checks pass (record among them, against
the runs/signoff.csv of fce1e75); lock, frozen, rebuilt, levels and faults
are not applicable (C14's clone has no copy of the locked limits to
compare). DRC took 1,922 s. The ECO level's release bars have not been
run.

5. What is left
===============

At the end of the session the ECO of 1b57171 was still running in R1's
build (section 1). The release run is then ``make signoff`` of the same
clone brought to the release commit, which must find every stage up to
date and runs both sign-offs and every own check, followed by ``signoff
run --release`` on both configurations. Neither has been run.
