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

5. ECO of 1b57171 in R1's build
===============================

``make eco`` ran from 18:26 to 20:45:28 in R1's build, on R1's frozen
database (C14's byte for byte). Stages 1_start to 3_repair gave E8's
databases byte for byte (compared by checksum; 1b57171 changes only the
route), and 4_route repeated E8's route up to the repair: the same 113
nets with new or changed pins, 86,305 markers after the first pass and 0
at the end, antenna rounds of 421, 47, 13, 5 and 1 nets. The repair then read the same 225 slew pins and setup -0.1331 ns,
resized the same 76 cells, split 195 nets halfway as E8 did, and gave the
five short nets that E8 had left a buf_8 beside their driver (bank 2's
grey_front[36] at 0.744 ns among them); the wires of 593 nets were
removed, the router converged (0 markers), and two antenna rounds of 5
and 1 nets followed. After the route its extraction read 0 slew and 0
load pins, setup +0.0569 ns and hold +0.0306 ns (clk_core +0.057 /
+0.061, clk_data +4.631 / +0.031, clk_reg +15.919 / +0.098), so one
round was enough. 4_route took 2 h 11 min 47, the other stages about 8
minutes.

6. Checks of R1's ECO level
===========================

``signoff run signoff/carport_seq_eco.toml -j 14`` was run by hand on
R1's ECO level at 20:45, as a preview and without ``--record``, into a
folder of its own (``build/signoff/eco_preview``). It gave SIGNOFF FAIL on
the record check alone: excepted_endpoints read 51,892 against 51,890 in
the clone's runs/signoff.csv, which held run E7's ECO rows (this commit's
file holds E8's, 51,892). The other 29 checks passed: electrical 19 of 19
with no slew, load or fanout pin over; slack 45 of 45, setup +0.059 ns at
func ss (bank 0's run register to its SRAM's addr0[3]) and hold +0.031
ns at ff; clocks (port skew 0.406 ns clk_core at ss, clock-pin slew
149.7 ps at tt); frozen 5 of 5 against C14's database; antenna 0 nets;
DRC (kit deck) 0 markers in 2,018 s; LVS clean (561,426 instances,
77,849 nets, 931 ports); power 133.4 mW; utilization 46.6%. ``make
views-eco`` on the same database then passed (abstract LEF 929 pins and
149 straps; hand-off SDC within 0.008 ps at every port).

The clock-tree and hold-share checks of 1b57171 were run on the same
database: hold buffers 0.03% of the cell area, pass; clk_core register
skew 0.720 ns at ss, over the plan's 0.625 ns, fail (0.221 ns at ff,
pass); mean insertion 5.282 ns at ss and 1.956 ns at ff, pass; SRAM clock
pins -0.367 to +0.136 ns from the register mean at ss, pass.

7. make signoff at commit e5a7684
=================================

The clone was brought to commit e5a7684 (changes since 1b57171: records,
README, integration notes and signoff/pending only) and ``make signoff
JOBS=8`` was started in the same build at 21:41 and ended at about 22:42.
No stage of either level ran: every flow
and ECO stage kept its content hash, and the make went straight to the two
sign-off runs and the own checks.

- ``carport_seq``: SIGNOFF PASS, 28 checks pass (lock, frozen, rebuilt,
  levels, faults and record not applicable, as in section 3). Setup
  +0.092 ns at ss, hold +0.032 ns at ff, port skew 0.351 ns, clock-pin
  slew 142.1 ps at tt, antenna 0, LVS clean (560,874 instances), DRC
  (kit deck) 0 markers in 2,501 s, power 132.7 mW.
- ``carport_seq_eco``: SIGNOFF PASS, 29 checks pass (lock, rebuilt,
  levels, faults and record not applicable; frozen 5 of 5). Setup
  +0.059 ns at ss, hold +0.031 ns at ff, no slew, load or fanout pin
  over, port skew 0.406 ns, clock-pin slew 149.7 ps at tt, antenna 0, LVS
  clean (561,426 instances), DRC 0 markers in 2,573 s, IR drop 0.051%
  VPWR, power 133.4 mW. Both runs wrote their figures with ``--record``;
  the ECO rows of runs/signoff.csv are this run's (setup 0.058778 ns,
  hold 0.030698 ns).
- Own checks of the frozen level: all pass, each bad case fails as
  expected (clk_core skew 0.624 / 0.204 ns, scan flush 16 chains, request
  address stage +0.278 ns, hold buffers 0.03%).
- Own checks of the ECO level: eco-banned, eco-frozen, eco-hold-share and
  eco-scan-flush pass and their bad cases fail; **eco-clock-tree fails**:
  clk_core register skew 0.720 ns at ss against 0.625 ns (0.224 ns at ff,
  pass; mean insertion 5.282 / 1.956 ns, pass). The make therefore ends
  with an error.

So one ``make signoff`` of this build gave SIGNOFF PASS for both
configurations against the same limits, and one own check of the ECO
level fails. ``make views`` was not run again at this commit. The clock
balance of commit a4eb8be (trial T8, record r2_release.rst) was run in a
build of its own, R2, which made release 1.0.

As a fallback while R2's ECO ran, ``signoff run --release`` of both
configurations was started in this build at 00:14 (``-j 2``, lower
priority). Neither reached a verdict: the ECO level's was killed by the
kernel's out-of-memory handler at 01:28, when 27 checks had passed and
none had failed, and the frozen level's (26 passed, none failed) was
stopped by hand at 01:30 to give R2's sign-off runs the memory.
