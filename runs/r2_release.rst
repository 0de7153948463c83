.. ============================================================================
.. r2_release.rst : trial T8 and run R2, the ECO with its clock balance
.. ============================================================================

=====================================================================
Trial T8 and run R2: the ECO's clock balance, sign-off and release
=====================================================================

1. Trial T8: delay ahead of the earliest clk_core leaves
========================================================

The ECO level of run R1 (record r1_release_run.rst) signed off, but its
clk_core register skew read 0.720 ns at ss_100C_1v60 against the plan's
0.625 ns (5% of the 12.5 ns period, section 11.1), and trial T7 had put
the earliest registers behind the control band's leaves. T8 read R1's
routed ECO database (``5_antenna.odb``, before fill, and the two SPEF
files of ``eco_final``) in one session per corner, with the nets that the
trial changed on placement estimates (``est::set_parasitics_src
placement``), and measured the registers' clock arrivals as the
project's clock-tree check does (clock pins of clk_core's edge-triggered
registers without the SRAMs, the derate taken out).

- Before: 10,705 registers, 4.858 to 5.578 ns at ss, skew 0.720 ns (the
  check's figure); 1.837 to 2.061 ns at ff, skew 0.224 ns.
- Every leaf whose earliest register lay more than 0.525 ns below the
  latest register (0.1 ns under the limit) got one clkbuf_2 ahead of its
  clock input: 48 leaves, all of the control band (32 gate buffers
  ``clkbuf_4_*__f_clk_core_control_0`` and ``_2``, 14 leaves
  ``clkbuf_leaf_*_clk_core_control_1`` and the two
  ``clkbuf_1_*__f_clk_core_control_3``), their earliest registers at 4.858
  to 5.053 ns. Legalized alone, the 48 buffers moved 9.1 um at most.
- After, on those estimates: 5.009 to 5.578 ns at ss, skew 0.569 ns;
  1.891 to 2.061 ns at ff, skew 0.171 ns. Setup stayed +0.057 ns at ss,
  the clk_core hold +0.061 ns and the worst hold +0.031 ns (clk_data) at
  ff; no slew pin over.

A first try placed the buffers on the database after fill, where the
legalizer found no free site (DPL-0036); the second read the database
before fill. The same script then ran with the stage's code
(``eco/clock_balance.tcl``): its first buffer lay outside the guides of
the net it joins, so the stage widens both nets' guides at the leaf's
clock pin to the buffer's gcell (123 guides widened on this database);
every buffer pin then lay inside its net's guides, with the same skew,
setup and hold figures. The router was not run in T8.

Commit a4eb8be makes this a step of the ECO's route session, after its
repairs and on their extracted route (plan, section 9.7).

2. How run R2 was made
======================

R2 is a clone of commit a4eb8be with ``build`` a link to a new folder
under /var/cache. Before the first make, the folder got a copy of R1's
``build/flow`` (``cp -a``): R1 had built that folder with ``make
signoff`` from a clean checkout of f833cf0, whose flow scripts, RTL and
constraints are those of a4eb8be, and it holds run C14's frozen database
byte for byte (r1_release_run.rst, section 2). Every flow stage kept its
content hash in R2, and no flow stage ran. What R2 itself made:

- ``make eco`` from 22:14 to 01:10 (4_route 2 h 43 min 42, beside the
  other runs named here);
- ``make views-frozen`` (passed) and ``signoff run
  signoff/carport_seq.toml --release -j 4``, both from 22:34 (section 7);
- ``make signoff JOBS=8`` from 01:12, which found both levels up to date
  and ran the two sign-offs with ``--record`` and every own check;
- ``make views-eco`` and ``signoff run signoff/carport_seq_eco.toml
  --release -j 4`` from 01:12, beside the make; the release run was
  killed by the out-of-memory handler at 01:38 (section 5);
- ``make signoff-eco JOBS=8`` from 01:50 and the ECO level's release run
  again from 02:02 (sections 5 and 7);
- the ``make eco-timing`` reports (section 4).

3. ECO stages
=============

Stages 1_start, 2_replace and 3_repair gave R1's databases byte for byte
(compared by checksum), which were E8's (record e8_eco.rst, section 3):
55 banned instances swapped (34 clkinv_1 to clkinv_2, 16 dlygate4sd3_1
to clkdlybuf4s15_1, 4 dlygate4sd3_1 to clkdlybuf4s50_1, 1 clkbuf_1 to
clkbuf_2), none left; 10 cells resized before the route, 0 added.

4_route repeated R1's route up to the end of its repairs: 65 new or
resized cells legalized (22 moved, 82,182 locked), 113 nets with new or
changed pins, the wires of all 73,577 routed nets removed and the block
routed again (86,305 markers after the first pass, 0 at the end), five
antenna rounds, and one repair on the extraction of that route: 225 slew
pins and setup -0.1331 ns before it, 76 cells resized and 200 buffers
(195 halfway along guide paths, 5 beside short-net drivers), the wires
of 593 nets removed and routed again with two antenna rounds; after that
route 0 slew and 0 load pins, setup +0.0569 ns, hold +0.0306 ns.

The clock balance then read that extraction: skew 0.720 ns, so every leaf
with a register before 5.053 ns got a clkbuf_2, 48 buffers ahead of the
same 48 control-band leaves as in T8; legalized alone (9.1 um at most),
123 guides widened to a buffer's gcell, the wires of the 48 input nets
removed. The router converged in the session (65, 39, 36, then 0
markers) and no antenna round was needed. On the extraction of that
route: 0 slew and 0 load pins, setup +0.0569 ns, hold +0.0307 ns, and
the registers' clk_core arrivals 5.024 to 5.578 ns at ss, skew 0.555 ns,
so no further repair ran. 5_antenna, 6_fill, the final database, GDS
and both extractions took about 5 minutes (01:05 to 01:10).

In all, the ECO swapped 55 instances, resized 86 cells (10 before the
route, 76 in its repair) and added 248 buffers (200 in the repair, 48 in
the clock balance); the whole block was routed again, and 641 nets (593
and 48) again after that in the same session.

4. Timing before and after
==========================

From the ``make eco-timing`` reports of R2's build, each corner in a
session of its own. Before: the frozen database under the new rules
(``timing_before``); in brackets the same database under the kit's own
rules (``timing_frozen_old_rules``, func mode). These equal E8's figures
(same database, same rules). Setup and hold WNS in ns, TNS in brackets
where not 0.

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

The clk_core tree before: mean insertion 5.279 ns at ss (5.133 under the
kit's rules), register skew 0.687 ns (0.624); 1.955 and 0.221 ns at ff
(1.903 and 0.204). Slew pins at ss: 5 (0 under the kit's rules).

After: R2's ECO database under the new rules (``timing_after``).

===========  =====  =====================  ====================
Clock        Mode   ss setup / hold        ff setup / hold
===========  =====  =====================  ====================
clk_core     func   +0.057 / +0.368        +4.476 / +0.061
clk_data     func   +4.629 / +0.243        +7.174 / +0.031
clk_reg      func   +15.933 / +0.514       +19.185 / +0.095
clk_core     shift  +19.934 / +0.368       +22.101 / +0.061
clk_data     shift  +29.895 / +0.243       +35.339 / +0.031
clk_reg      shift  +31.605 / +0.514       +35.882 / +0.095
===========  =====  =====================  ====================

TNS is 0 everywhere after the ECO, and no slew or load pin is over at
either corner. The clk_core tree after: mean insertion 5.289 ns at ss and
1.958 ns at ff, registers 5.024 to 5.578 ns at ss, skew 0.555 ns at ss
and 0.164 ns at ff.

5. make signoff and the sign-off of both levels
===============================================

``make signoff JOBS=8`` (from 01:12) found every stage of both levels up to
date and ran the two sign-offs side by side, as it does.

- ``carport_seq``: SIGNOFF PASS, 28 checks pass (lock, frozen, rebuilt,
  levels, faults and record not applicable); every figure is C14's and
  R1's (setup +0.092 ns at ss, hold +0.032 ns at ff, DRC 0, LVS clean).
- ``carport_seq_eco``: the run was killed by the kernel's out-of-memory
  handler at 01:40, 28 minutes in, before its verdict. Three sign-off runs
  were then running in R2's build (this make's two and the ECO level's
  release run of section 7, each holding 9 to 11 GB), with ``make
  views-eco`` and the timing reports beside them. The release run, given
  a higher out-of-memory score at 01:31, was killed first (01:38), then
  one of its KLayout sessions and then this run. It is no failure of the
  design, and nothing of the killed run counts: the ECO level's sign-off
  was run again (below).
- Own checks: every own check of the frozen level and of the ECO level
  passed, and every bad case failed as expected. The ECO level's
  clock-tree check: clk_core register skew 0.555 ns at ss and 0.164 ns at
  ff (limit 0.625 ns), mean insertion 5.289 and 1.958 ns, SRAM clock pins
  -0.375 to +0.130 ns from the register mean at ss; hold buffers 0.03%;
  no banned master; macros, keep-out and grid as frozen; scan flush of
  the ECO netlist, 16 chains, 0 wrong.

The make ended with an error because of the killed run.
``make signoff-eco JOBS=8``, the ECO half of the same target (``make
eco``, which found every stage up to date, the sign-off with ``--record``
and the ECO level's own checks), was then started at 01:50, and the
ECO level's release run again at 02:02 beside it, two sign-off runs at a
time as in R1:

- ``carport_seq_eco``: SIGNOFF PASS, 29 checks pass (lock, rebuilt,
  levels, faults and record not applicable). Electrical 19 of 19, no
  slew, load or fanout pin over (worst slew 0.649 ns at ss, an SRAM
  address pin); slack 45 of 45, setup +0.059 ns at func ss (the same
  path as in R1: bank 0's run register to its SRAM's addr0[3]) and hold
  +0.031 ns at ff, TNS 0 in every mode and corner; clocks: clk_core port
  skew 0.254 ns at ss (R1 0.406 ns), clock-pin slew 149.7 ps at tt;
  frozen 5 of 5 (outline, pins, pin order, ports and logic unchanged);
  antenna 0 nets; routing 0 opens of 73,928 nets; DRC (kit deck) 0
  markers in 1,717 s; LVS clean (561,463 instances, 77,897 nets, 931
  ports); IR drop 0.051% VPWR and 0.035% VGND; power 133.5 mW;
  utilization 46.6%. Its figures are in runs/signoff.csv (``--record``).
- The ECO level's own checks ran again and passed, with the figures
  given above; each bad case failed as expected. The make ended without
  error.

So at commit a4eb8be both configurations gave SIGNOFF PASS against the
same locked limits, and every own check of both levels passed, in one
build; the ECO level's sign-off in the second of two makes.

6. Views
========

``make views-frozen`` (22:34 to 22:48) and ``make views-eco`` (01:12 to
01:40), the two halves of ``make views``, wrote every hand-off view of
both levels in R2's build and passed their checks: the abstract LEF of
each level has 929 signal pins matching the ports and the database, and
VPWR and VGND on 149 met5 straps; the hand-off SDC agreed with the
committed SDC at all 929 ports in both modes and three corners, with at
most 0.008 ps between them (frozen and ECO). The ECO level's reference
registers and their arrivals are given in doc/integration.rst, section
8.2.

7. Release bars
===============

Each configuration's ``signoff run ... --release`` ran in R2's build,
into a folder of its own:

- ``carport_seq`` (22:34 to 23:14, ``-j 4``): SIGNOFF PASS, 29 checks
  pass, record among them (19 of 19 figures within 2% of the committed
  runs/signoff.csv); lock, frozen, rebuilt, levels and faults not
  applicable. DRC 0 markers in 2,394 s.
- ``carport_seq_eco`` (02:02 to 02:32, ``-j 4``): SIGNOFF PASS, 30 checks
  pass, record among them (19 of 19, against the figures that the ECO
  level's sign-off had recorded at 02:19); lock, rebuilt, levels and
  faults not applicable. Every figure equals the sign-off's of section 5
  (DRC 0 markers in 1,682 s).

A first release run of the ECO level, started at 01:12, was killed by the
out-of-memory handler (section 5). The lock check found no locked originals
to compare beside the clone, and was not applicable; both configurations
include the project's copy of the locked limits
(signoff/carport_seq.limits.toml), and ``signoff lock`` in the project's
own checkout gave LOCK PASS (0 of 1 locked files missing or changed).

8. What is open
===============

Nothing is listed in signoff/pending. The SRAM's timing and power rest on
its typical model (estimates), as on the frozen level.
