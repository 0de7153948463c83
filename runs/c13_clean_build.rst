.. ============================================================================
.. c13_clean_build.rst : run C13, clean checkout of 8888247
.. ============================================================================

==========================================================
Run C13: clean checkout, repair in the route's session
==========================================================

1. How the run was made
=======================

C13 is ``make signoff JOBS=8`` in a clone of commit 8888247 with ``build``
a link to a new, empty folder under /var/cache, started at 07:45 and not
stopped or brought forward in its frozen branch. The commit is C12's
scripts with the fixes of cf7a57f to 15bef60 (record c12_clean_build.rst)
and an empty signoff/pending.

Beside it ran trial E6, ``make eco ECO_THREADS=5`` of the same commit on a
copy of C11's flow folder (E5's build, section 5 of e5_eco.rst), to see
the ECO repair's setup step on several paths. E6 repeated E5 through its
whole-block route (85,452 markers after the first pass, 0 at the end) and
was stopped at 11:05 in its first antenna round, to leave the cores to
run C14 (section 6) and C13's own ECO branch; it gave no ECO figures.

2. Stages
=========

=========================  ==========  =====================================
Stage                      Time        Result
=========================  ==========  =====================================
1_synth to 2_6_scan        1 min       databases byte for byte C11's
3_1_global_place           16 min 08
3_3_repair                 3 min 27    byte for byte C11's
4_1_cts                    1 min 35    byte for byte C11's
4_2_clock_repair           57 s        byte for byte C11's
5_1_global_route           9 min 26    byte for byte C11's
5_2_detail_route           2 h 16 min  first route and three antenna
                                       rounds as C11 (229, 21 and 1
                                       antenna nets, each round to 0
                                       markers); then the repair and its
                                       route (section 3)
6_1_fill, 6_final          1 min 06
=========================  ==========  =====================================

5_2 started at 08:19 and its first route reached 0 markers at about
09:50; the repair began at about 10:20.

3. The repair in the route's session
====================================

On its own extraction of the route (both corners, each in a session of
its own):

- before: 56 slew pins over 0.75 ns at ss, no load pin, setup WNS
  +0.0017 ns, hold WNS +0.0273 ns;
- 26 drivers of nets over the 0.675 ns target: 22 took a stronger size
  (for example place16578 buf_2 to buf_4, 0.891 to 0.516 ns); four were
  already the largest of their family (inv_16, nand3_4 and two clkbuf_16)
  and kept their masters (the log prints them with the same master on
  both sides);
- setup: three cells on the register port's read path (two buf_8 to
  buf_12 and one nand2_1 to nand2_2), the endpoint from +0.0017 to
  +0.1000 ns;
- two nets still over 0.75 ns got a buf_8 each, halfway along the guide
  path to the worst load;
- after sizing: 0 slew and 0 load pins, setup +0.0989 ns, hold +0.0273 ns;
  14 of the 27 changed cells moved when legalized, and the wires of the 61
  nets on them were removed;
- the router in the same session: 887 markers after the first pass, 0
  after the sixth, in 6 min 41; no antenna net after it;
- after the route: 0 slew and 0 load pins, setup +0.0950 ns, hold
  +0.0273 ns.

The reroute converged, as the antenna rounds do in the session of the
first route; C12's DRT-0206 did not recur.

4. Sign-off
===========

SIGNOFF FAIL for carport_seq: 27 checks pass and one fails, electrical,
on one pin; the record was written (runs/signoff.csv).

- electrical: slew at ss_100C_1v60, in both modes, 1 pin over:
  detour_buf_347/A at 0.7509 ns against 0.75. Its net (net16012, a
  clkbuf_16, place16013, driving one detour buffer) read 0.749 ns in the
  repair's extraction: the driver was already the largest, and the
  repair's buffer step took only nets over the limit itself, so the net
  kept its wire. Load and fanout pass at every corner; slew passes at tt
  (worst 0.382 ns) and ff.
- slack passes at every mode and corner:

===========  ============  ============  ============
Mode         ss_100C_1v60  tt_025C_1v80  ff_n40C_1v95
===========  ============  ============  ============
func setup   +0.092        +3.935        +4.498
func hold    +0.245        +0.090        +0.032
shift setup  +19.995       +21.560       +22.123
shift hold   +0.245        +0.090        +0.032
===========  ============  ============  ============

  TNS 0 everywhere. The worst setup path at ss is still the register
  port's read path (copy_addr[9] to read_hold[12]); C11 had -0.000101 ns
  there.
- clocks: every item passes; register clock-pin slew at tt 142 ps (limit
  150), port skew 0.351 ns clk_core at ss (limit 0.5), clock skew
  0.624 ns.
- antenna 0 nets; DRC (kit deck) 0 markers in 2,818 s, router 0; LVS clean
  (10 of 10 items; 560,896 instances, 77,584 nets, 931 ports); routing 0
  opens and 0 shorts of 73,615 signal nets.
- IR drop 0.051% on VPWR (0.92 mV) and 0.035% on VGND; power 132.7 mW on
  the workload at tt_025C_1v80 (83.5 mW of it the SRAM estimate).
- die 3,266.46 x 2,050.88 um, utilization 46.5%, 82,178 placed instances,
  wire 4,196 mm.

5. Own checks
=============

The own checks ran after the sign-off in ``make signoff``: hold-share 20 hold buffers, 0.03% of the cell area; clock-tree: clk_core
mean insertion 5.132 ns at ss and 1.903 ns at ff (targets 5.7 and
2.1 ns), register skew 0.623 ns at ss and 0.204 ns at ff (limit
0.625 ns), SRAM clock pins -0.327 to +0.173 ns from the register mean at
ss; stage slack: read ports +2.370 and +2.527 ns, transport +8.027 and
+8.949 ns, request address +0.282 ns; check-floorplan-final passed;
scan-flush of the routed netlist: 16 chains, 11,139 flops, 0 wrong;
reset-xcheck passed. Every own check passed, and every bad case failed as
expected (hold-share 35.17%, an SRAM clock pin on the port net, the
renamed step registers, a misordered chain, a rail register without
reset).

6. The fix, and run C14
=======================

The buffer step now takes every net that sizing leaves over the same
0.675 ns target (commit fce1e75). Run in a session of its own on C11's
route, which is the route that the repair of C13 read, the repair of
fce1e75 (trial T4, repair only, no reroute) resized the same 25 cells and
added 67 buffers instead of 2: most on register outputs that reach a scan
input (SCD) of a register in another channel at 0.676 to 0.739 ns, whose
driver, a register on a clock net, keeps its master; the wires of 188
nets were removed. It read 0 slew pins and setup +0.0989 ns after sizing,
as C13.

Run C14 is ``make signoff JOBS=8`` of a clean clone of fce1e75 in a new,
empty folder, started at 11:05 (record c14_clean_build.rst when it ends).

7. Run E7: C13's ECO branch
===========================

``make signoff`` started the ECO (``make eco``, scripts of 8888247,
ECO_THREADS 10) on C13's final database at 10:45; from 11:05 it ran at a
lower priority (nice 10) beside C14. E7 is that branch:

- stages 1 to 3 as E4 and E5: 55 banned instances (34 clkinv_1, 20
  dlygate4sd3_1, 1 clkbuf_1), none left after the swap; 12 buffers along 4
  nets and 37 cells resized on the frozen route's extraction under the new
  rules (setup +0.082 ns in that view);
- 4_route, 3 h 16 in all: 45 cells moved when legalized, 267 nets with new
  or changed pins, the wires of all 73,512 nets removed and the block
  routed again; five antenna rounds in the route's session with 455, 46,
  9, 2 and 1 antenna nets before them, each round to 0 markers;
- the repair in the same session: 236 slew pins, setup -0.0530 ns and hold
  +0.0276 ns before; 57 cells resized, 30 buffers on nets over 0.75 ns
  (the split of 8888247); 18 slew pins still over and setup +0.0510 ns in
  its estimate; wires of 210 nets removed; the router converged (89
  markers after its first pass, 0 at the end), one antenna round (2
  nets); after the route 4 slew pins and setup -0.0796 ns on its
  extraction.

The ECO level's sign-off (``signoff run signoff/carport_seq_eco.toml``):
antenna (0 nets), frozen (5 of 5: outline, pins, pin order, ports and
logic against C13's database), clocks, corners (15 of 15), LVS and the
rest pass; two checks fail:

- electrical: 4 slew pins at ss_100C_1v60, worst 0.7551 ns (against 0.75)
  at ANTENNA_393/DIODE and the SCD pin of bank 7's channel 14 step[2];
- slack: setup -0.080 ns at func ss_100C_1v60 on 1 endpoint, bank 7's run
  register to its SRAM's addr0[4], the path that E4 missed by 0.051 ns.

DRC (kit deck) 0 markers in 2,628 s; hold +0.029 ns at ff; port skew
0.398 ns clk_core at ss; clock-pin slew at tt 149 ps. ``make eco-checks``
passed: no banned master in the ECO netlist; macro places, keep-out and
power-grid shapes unchanged against C13's database; both bad cases
failed as expected. The cause of both misses is one repair round: the repair
estimated +0.051 ns and routed its buffers and resized cells, and the
route then read -0.080 ns. The repair now runs again while the extracted
route misses a limit (commit 9f7abdb, not yet run).

8. What is left
===============

The frozen level's only miss in C13 was the one slew pin; C14's record
gives the run of its fix. The ECO level's misses of E7 are in
signoff/pending with their figures.
