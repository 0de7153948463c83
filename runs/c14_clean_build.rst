.. ============================================================================
.. c14_clean_build.rst : run C14, clean checkout of fce1e75
.. ============================================================================

==========================================================
Run C14: clean checkout, buffers at the repair's target
==========================================================

1. How the run was made
=======================

C14 is ``make signoff JOBS=8`` in a clone of commit fce1e75 with ``build``
a link to a new, empty folder under /var/cache, started at 11:05 and not
stopped or brought forward in its frozen branch. fce1e75 differs from
C13's commit only in the route-session repair: a net that sizing leaves
over the 0.675 ns target gets its buffer, where C13 buffered only nets
over the 0.75 ns limit (record c13_clean_build.rst, section 6). Its
signoff/pending was empty. C13's ECO branch ran beside it at a lower
priority (nice 10).

Two things were done by hand in C14's build while it ran, each written
down here:

- At 14:29, while the run extracted its final database, ``make
  own-checks`` was started by hand in the same build to have the own
  checks' figures early. Its ``route`` dependency began a second
  extraction of the fast corner beside the run's own; it was stopped
  after about 25 s, before it wrote anything, and the run's extraction
  wrote 6_final.fast.spef at 14:29:46. The own checks were started by hand
  again once the sign-off had begun, with nothing left to build (section
  5); ``make signoff`` runs them again after its sign-off.
- At 14:31 C14's ECO branch was stopped in its first stage, to leave the
  cores to the frozen level's sign-off: the ECO alone takes about three
  hours, more than the session had left.

2. Stages
=========

Every stage through 5_1_global_route gave C13's database byte for byte,
and 5_2's first route and antenna rounds repeated C13's (87,515 markers
after the first pass, 0 at the end; 229, 21 and 1 antenna nets, each
round to 0 markers). 5_2 took 2 h 38 min 49 in all, 22 minutes more than C13's: its antenna
rounds ran beside the antenna rounds of C13's ECO branch, and its repair
routed 188 nets instead of 61. 6_1_fill and 6_final took 1 min 09.

3. The repair in the route's session
====================================

On its own extraction of the route, the same as C13's:

- before: 56 slew pins over 0.75 ns at ss, no load pin, setup WNS
  +0.0017 ns, hold WNS +0.0273 ns;
- the same 22 drivers resized and three cells on the register port's read
  path as in C13 (25 in all), setup +0.0017 to +0.1000 ns;
- 67 nets that sizing left over the 0.675 ns target got a buf_8 each,
  halfway along the guide path to the worst load (C13: 2, over 0.75 ns
  only); most are register outputs that reach the scan input (SCD) of a
  register in another channel, whose driver, a register on a clock net,
  keeps its master. Three nets at 0.680 to 0.699 ns had a guide path too
  short to split and were left;
- after sizing: 0 slew and 0 load pins, setup +0.0989 ns, hold +0.0273 ns;
  79 of the 92 changed cells moved when legalized, and the wires of 188
  nets were removed;
- the router in the same session: 1,861 markers after the first pass, 0
  after the seventh, in 12 min 01; then 4 antenna nets, one antenna round
  (4 diodes; 281 markers after its first pass, 0 after its fifth, 2 min 25)
  and 0 antenna nets;
- after the route: 0 slew and 0 load pins, setup +0.0944 ns, hold
  +0.0273 ns (clk_core +0.094 / +0.061, clk_data +4.777 / +0.027, clk_reg
  +16.046 / +0.067 ns).

4. Sign-off
===========

SIGNOFF PASS for carport_seq: 28 checks pass, none fails; lock, frozen,
rebuilt, levels, faults and record are not applicable (the clone has no
copy of the locked limits to compare; the frozen level freezes nothing;
record wrote 17 figures to runs/signoff.csv).

===========  ============  ============  ============
Mode         ss_100C_1v60  tt_025C_1v80  ff_n40C_1v95
===========  ============  ============  ============
func setup   +0.092        +3.936        +4.499
func hold    +0.245        +0.090        +0.032
shift setup  +19.996       +21.561       +22.123
shift hold   +0.245        +0.090        +0.032
===========  ============  ============  ============

TNS 0 in every mode and corner. The worst setup path at ss is the
register port's read path (copy_addr[9] to read_hold[12]).

- electrical: 19 of 19 items; no slew, load or fanout pin over at any
  corner (C13: one slew pin at 0.7509 ns).
- clocks: every item; register clock-pin slew at tt 142 ps (limit 150),
  port skew 0.351 ns clk_core at ss (limit 0.5), clock skew 0.625 ns.
- antenna 0 nets; DRC (kit deck) 0 markers in 2,042 s, router 0; LVS
  clean (10 of 10 items; 560,874 instances, 77,649 nets, 931 ports);
  routing 0 opens and 0 shorts of 73,680 signal nets.
- IR drop 0.051% on VPWR (0.92 mV) and 0.035% on VGND; power 132.7 mW on
  the workload at tt_025C_1v80.
- die 3,266.46 x 2,050.88 um, utilization 46.5%, 82,247 placed instances,
  wire 4,196 mm.

5. Own checks
=============

The own checks were run by hand in the same build once the sign-off had
begun (section 1), with nothing left to build, and every one passed:
check-floorplan-final; hold-share, 20 hold buffers, 0.03% of the cell
area; clock-tree: clk_core mean insertion 5.133 ns at ss and 1.903 ns at
ff (targets 5.7 and 2.1 ns), register skew 0.624 ns at ss and 0.204 ns at
ff (limit 0.625 ns), SRAM clock pins -0.327 to +0.174 ns from the
register mean at ss; stage slack: read ports +2.371 and +2.527 ns,
transport +8.017 and +8.950 ns, request address +0.278 ns; scan-flush of
the routed netlist, 16 chains, 11,139 flops, 0 wrong; reset-xcheck. Every
bad case failed as expected. ``make signoff`` began its own run of the
same checks after the sign-off, at about 15:06; the end of the session
stopped it after hold-share-bad, the checks before it having passed. Run
R1, which built the same database, ran every own check in its ``make
signoff`` (record r1_release_run.rst).

6. What is left
===============

The frozen level has nothing open. The register skew at ss, 0.624 ns
against 0.625 ns, is the closest margin. The ECO level was not run on
this database (section 1); its latest run, E7 on C13's database, misses
4 slew pins and 0.080 ns of setup (record c13_clean_build.rst, section
7), both in signoff/pending.
