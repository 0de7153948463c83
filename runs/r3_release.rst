.. ============================================================================
.. r3_release.rst : run R3, make signoff of a clean checkout and release 1.0
.. ============================================================================

==================================================================
Run R3: both levels from a clean checkout, and release 1.0
==================================================================

1. How the run was made
=======================

R3 is ``make signoff JOBS=8`` in a clone of commit 89f96bd with ``build``
a link to a new, empty folder under /var/cache, started at 03:13:21, one
minute into the session. Nothing was copied into the build folder, and
the make was neither stopped nor brought forward: it built the frozen
level from the RTL, signed it off and ran its own checks, and built the
ECO level from that database, signed it off and ran its own checks, as
the target does. 89f96bd differs from a4eb8be, the commit of run R2
(record r2_release.rst), only in the README, doc/, runs/ and an empty
signoff/pending: the RTL, testbench, constraints, flow and ECO scripts
and the sign-off configurations are the same.

Beside the make, and each in a folder of its own:

- from 06:19, when the frozen level's half had ended: ``signoff run
  signoff/carport_seq.toml --release -j 4``, then ``make views-frozen
  VIEWS_FROZEN_AFTER= -j2``. The empty ``VIEWS_FROZEN_AFTER`` keeps that
  make from looking at the flow's stages while the first make runs (two
  makes checking the same stages' content hashes at once can race on
  their files); the views read only the final database and its products;
- from 08:23, once the ECO level's sign-off had started: ``signoff run
  signoff/carport_seq_eco.toml --release -j 4``, then ``make views-eco
  VIEWS_ECO_AFTER= -j2``;
- after the make: ``make views -j2`` and ``make eco-timing``.

A first start of the ECO level's release run, at 07:45, was a mistake of
the script that waited for the ECO's sign-off: its process pattern
matched the make's own shell line, so the release run started while the
ECO's route was still running. It failed at once (SIGNOFF FAIL: no ECO
database yet), as did the ``make views-eco`` after it (no input
``eco_final.odb``). Neither wrote into the ECO build; both were run again
as listed above, and nothing of the first start counts.

2. Frozen level
===============

Every stage gave the frozen database of runs C14, R1 and R2 byte for
byte: each stage database from 1_synth to 6_final, 6_final.def and
6_final.v were compared by checksum with R2's flow folder (a copy of
R1's). 6_final.gds differs only in the dates of its library and
structure records (300 records; every other record equal, compared
record by record). The stage times are given in the following table.

==========================  ==========  ===================================
Stage                       Finished    Time
==========================  ==========  ===================================
1_synth to 2_6_scan         03:14:57    1 min 36
3_1_global_place            03:24:05    9 min 08
3_2 to 4_2                  03:28:47    4 min 42
5_1_global_route            03:36:14    7 min 27
5_2_detail_route            05:23:22    1 h 47 min 10, alone
6_1_fill, 6_final, GDS,     05:26:51    3 min 29
extraction
==========================  ==========  ===================================

Sign-off (05:27 to 06:02): SIGNOFF PASS for carport_seq, 28 checks pass,
none fails; lock, frozen, rebuilt, levels, faults and record not
applicable. Every figure is C14's: setup +0.092 ns at func ss, hold
+0.032 ns at func ff, TNS 0 in every mode and corner; clk_core port
skew 0.351 ns at ss; clock-pin slew 142.1 ps at tt; DRC 0 markers
(2,100 s); LVS clean; IR drop 0.051% VPWR; power 132.7 mW; utilization
46.5%. Its ``--record`` wrote runs/signoff.csv with the same figures as
the committed file (no difference in the clone after the run).

Own checks (06:02 to 06:19): every check passed and every bad case
failed as expected: floorplan of the final database; hold buffers
0.03% (20); clk_core register skew 0.624 ns at ss and 0.204 ns at ff,
mean insertion 5.133 and 1.903 ns, SRAM clock pins -0.327 to +0.174 ns
from the register mean at ss; stage slack; scan flush of all 16 chains,
0 wrong; reset X-check.

3. ECO level
============

``make eco`` ran from 05:27 to 08:22, beside the frozen level's
sign-off, own checks, release run and views. Every ECO stage gave R2's
database byte for byte (1_start, 2_replace, 3_repair, 4_route,
5_antenna, 6_fill and eco_final, with eco_final.def and eco_final.v);
eco_final.gds differs only in its record dates, and both SPEF files
only in their date lines. The kit update wrote the same dont-use list,
layer RC and extraction rules as R2 (compared by checksum).

==========================  ==========  ===================================
Stage                       Finished    Time
==========================  ==========  ===================================
1_start and its extraction  05:31:38    4 min 05
2_replace                   05:33:38    1 min 38
3_repair                    05:35:44    2 min 03
4_route                     08:18:51    2 h 43 min 15
5_antenna to eco_final,     08:21:43    2 min 52
GDS and extraction
==========================  ==========  ===================================

The ECO's figures are therefore R2's (r2_release.rst, sections 3 and
4): 55 banned instances swapped (34 clkinv_1 to clkinv_2, 16
dlygate4sd3_1 to clkdlybuf4s15_1, 4 to clkdlybuf4s50_1, 1 clkbuf_1 to
clkbuf_2), none left; 10 cells resized before the route; the block
routed again; one repair in the route's session (225 slew pins and setup
-0.133 ns before it; 76 cells resized, 200 buffers, 593 nets routed
again); the clock balance of 48 clkbuf_2 ahead of the control band's
leaves (48 nets routed again); on the extraction of the final route 0
slew and 0 load pins, setup +0.0569 ns, hold +0.0307 ns, clk_core
registers 5.024 to 5.578 ns at ss, skew 0.555 ns.

``make eco-timing`` (09:05 to 09:11) wrote the before and after reports
of R2's record, section 4, line for line (only the build paths differ):
before, under the new rules, clk_core setup -0.482 ns at func ss (8
endpoints); after, clk_core +0.057 ns, clk_data +4.629 ns and clk_reg
+15.933 ns at func ss, hold +0.061, +0.031 and +0.095 ns at func ff, TNS
0 in both modes.

Each of those reports also says "annotation: 3983 drivers without
parasitics" (R2's the same). Trial T9 read R3's ECO database with its
slow SPEF in OpenROAD, listed the unannotated drivers
(``report_parasitic_annotation -report_unannotated``) and looked at the
net of each: 3,346 are register Q_N outputs, 509 clock-tree dummy loads
(``clkload*``) and 128 tie-cell outputs, and none of the 3,983 nets has
an input pin or a port on it, so no timed path runs through them. The
sign-off's parasitics check passed on both levels.

4. Sign-off and own checks of the ECO level
===========================================

Sign-off (08:22 to 08:59, beside the ECO level's release run):
SIGNOFF PASS for carport_seq_eco, 29 checks pass, none fails; lock,
rebuilt, levels, faults and record not applicable. Every figure is R2's:
setup +0.059 ns at func ss and hold +0.031 ns at func ff, TNS 0 in every
mode and corner; electrical 19 of 19, no slew, load or fanout pin over;
clk_core port skew 0.254 ns at ss; clock-pin slew 149.7 ps at tt; frozen
5 of 5 (outline, pins, pin order, ports and logic against the frozen
database); antenna 0 nets; DRC 0 markers (2,256 s); LVS clean (561,463
instances, 77,897 nets, 931 ports); IR drop 0.051% VPWR; power 133.5 mW;
utilization 46.6%. Its ``--record`` wrote the ECO level's rows of
runs/signoff.csv with the same figures as the committed file, so the
clone's copy was unchanged after both sign-offs.

Own checks of the ECO level (08:59 to 09:05): every check passed and
every bad case failed as expected: no banned master (each of the nine
listed masters: none); macro places and orientations (8), keep-out
blockages and obstructions (13) and power-grid shapes (278,694)
unchanged against the frozen database; hold buffers 0.03%; clk_core
register skew 0.555 ns at ss and 0.164 ns at ff (limit 0.625 ns), mean
insertion 5.289 and 1.958 ns; scan flush of the ECO netlist, 16 chains,
0 wrong.

``make signoff`` ended at 09:05:09 with exit status 0.

5. Views
========

``make views-frozen`` (06:49 to 06:54) wrote every hand-off view of the
frozen level and passed its checks: the abstract LEF has 929 signal pins
matching the ports and the database, and VPWR and VGND on 149 met5
straps; the hand-off SDC agreed with the committed SDC at all 929 ports
in both modes and three corners, with at most 0.008 ps between them.
Every view equals R2's apart from the build paths in the headers of the
SDC and Liberty files and the record dates of the GDS (the LEF, the pin
order, both netlists and the SPEF files compared equal).

``make views-eco`` (09:00 to 09:05) wrote every view of the ECO level and
passed its checks: 929 signal pins and 149 met5 straps in the abstract
LEF, and the hand-off SDC within 0.008 ps of the committed SDC at all 929
ports in both modes and three corners. Every view equals R2's apart from
the build paths in the SDC and Liberty headers, the SPEF date lines and
the GDS record dates. ``make views -j2`` after the make (09:05) found
both levels' views up to date and printed both levels' checks, all
passing.

6. Release bars
===============

- ``carport_seq`` (06:19 to 06:49, ``-j 4``): SIGNOFF PASS, 29 checks
  pass, record among them (19 of 19 items, against runs/signoff.csv as
  R3's sign-off had written it); lock, frozen, rebuilt, levels and
  faults not applicable. DRC 0 markers in 1,780 s.

- ``carport_seq_eco`` (08:23 to 09:00, ``-j 4``, beside the ECO level's
  sign-off): SIGNOFF PASS, 30 checks pass, record among them (19 of 19
  items); lock, rebuilt, levels and faults not applicable. DRC 0 markers
  in 2,200 s. Its record check read the committed ECO rows, which R3's
  sign-off then wrote again with the same figures.

The lock check found no locked originals beside the clone and was not
applicable, as in R2; both configurations include the project's copy of
the locked limits (signoff/carport_seq.limits.toml).

7. Release 1.0
==============

Release 1.0 is commit 89f96bd. One ``make signoff`` of its clean
checkout, with an empty build folder, gave SIGNOFF PASS for both
configurations against the same locked limits and passed every own check
of both levels; ``signoff run --release`` gave SIGNOFF PASS for both in
the same build; ``make views`` wrote and checked every hand-off view of
both levels. Nothing is listed in signoff/pending. The SRAM's timing and
power rest on its typical model (estimates) on both levels. The commits
after 89f96bd change only the records and documents.
