.. ============================================================================
.. p8_first_full_pass.rst : first pass to GDS and the whole sign-off run
.. ============================================================================

=============================
P8. First full pass to GDS
=============================

1. Run
======

The P6 placement was taken through every later stage and the whole sign-off
run was made on its GDS with ``make signoff``, in the working build. The
stages ran from the scripts of commit 979a5b9. Synthesis was reused from the
earlier session, with the same content. The stages and their times, at 8
threads (detailed routing 10), are given in the following table.

=====================  ==========  =============================================
Stage                  Time        Result
=====================  ==========  =============================================
4_1_cts                1 min       trees built, 306 hold buffers
5_1_global_route       4 min       no overflow, 38 hold buffers, 5,139 antenna
                                   diodes and 1,040 jumpers
5_2_detail_route       2 h 18 min  85,329 markers at the first pass, 0 after
                                   the 17th; three antenna rounds (322, 67 and
                                   30 diodes), the first two about 40 minutes
                                   each
6_1_fill, 6_final      1 min       filler, supplies, DEF and netlist
extraction, GDS        3 min       one extraction per corner, GDS by KLayout
sign-off run           40 min      SIGNOFF FAIL, 25 checks pass
=====================  ==========  =============================================

Most of the routing time went into met1. The router's first pass found 53,094
shorts on met1, because the light reserves of P5 let the global router put
44% of the wire length there. The remaining markers of the antenna rounds sat
where the access channel meets the middle column gap (x 1,400 to 1,800 um,
y 800 to 1,000 um).

2. Sign-off
===========

``make signoff`` ran ``signoff run signoff/carport_seq.toml`` with 12 jobs.
Its last line was the following.

::

    SIGNOFF FAIL carport_seq (not signed off): 25 passed; failed: antenna,
    slack, clocks, electrical, record; not applicable: frozen, rebuilt,
    levels, faults

DRC with the kit's deck (40 minutes), LVS (10 of 10 items), routing (no
marker), IR drop (0.05% on VPWR, 0.04% on VGND, fed over every met5 strap),
power (128.5 mW on the workload, 83.5 mW of it the SRAM estimate),
equivalence, crossings, the structure and RTL checks, and the bench on the
synthesized and routed netlists (gatesim, 18 of 18) passed. The record check
could not run, because runs/signoff.csv had no row yet. A second whole run
on the same build with ``--record`` then wrote that file (17 figures) and
repeated every other result, so only the four failing checks remain.

The worst slack of each clock, as the sign-off's timing reports give it, is
listed in the following table in ns. Setup TNS is 0 everywhere. Hold TNS is
-0.065 ns on clk_core at ff_n40C_1v95 in both modes and 0 elsewhere.

==========  ==============  =================================  =================================
Mode        Corner          Setup core / data / reg            Hold core / data / reg
==========  ==============  =================================  =================================
func        ss_100C_1v60    +0.504 / +4.788 / +15.190          +0.231 / +0.265 / +0.490
func        tt_025C_1v80    +4.103 / +6.534 / +17.807          +0.042 / +0.107 / +0.221
func        ff_n40C_1v95    +4.529 / +7.213 / +18.894          -0.015 / +0.044 / +0.096
shift       ss_100C_1v60    +20.472 / +31.833 / +32.890        +0.231 / +0.265 / +0.490
shift       tt_025C_1v80    +21.728 / +34.717 / +35.507        +0.042 / +0.107 / +0.221
shift       ff_n40C_1v95    +22.154 / +36.035 / +36.594        -0.015 / +0.044 / +0.096
==========  ==============  =================================  =================================

The failing items are listed below, each with its row in the pending list.

- antenna: 4 nets, worst g_bank[3].u_bank/u_memory/net18115 on met4 at a
  ratio of 5,747 against 5,560.
- slack: hold -0.015 ns at ff_n40C_1v95 in func and shift, 15 of 23,235
  endpoints, on the channel rail registers.
- clocks: port skew on clk_core 0.679 ns against 0.5 ns (6 of 785 port
  registers); clock-pin slew 171 ps against 150 ps at the typical corner
  (16 pins).
- electrical: slew over 0.75 ns on 4,935 pins at the slow corner, worst
  6.6 ns on the scan_mode net; load over the cell limits on 69 pins, worst
  352 fF against 199 fF.

3. Own checks
=============

``make signoff`` then ran every own check on the final database and its
extracted parasitics. Their results are given in the following table.

=====================  ====================================================
Check                  Result
=====================  ====================================================
check-floorplan-final  passed after a fix: the first attempt stopped on the
                       wires' bounding box, which this OpenROAD returns in
                       a form that Tcl cannot read; the wires are now
                       traced point by point (no signal wire in the
                       keep-out)
hold-share             passed: 344 hold buffers, 0.49% of 698,407 um2 of
                       standard cells; the bad case fails at 36.2%
clock-tree             failed at ss_100C_1v60: clk_core register skew
                       1.079 ns (mean insertion 7.19 ns) and the clk1 pin
                       of g_bank[3] +0.647 ns from the register mean; at
                       ff_n40C_1v95 the skew is 0.436 ns and every SRAM pin
                       lies within 0.26 ns; clk_data and clk_reg pass (0.077
                       and 0.095 ns); the bad case fails
stage-slack            passed: read +2.848 (port 0) and +2.975 ns (port 1),
                       transport +7.599 (step) and +7.603 ns (trim), address
                       +0.594 ns; the bad case fails
scan-flush             passed: all 16 chains of the routed netlist (11,139
                       flops, 764 or 765 on clk_core, 337 on clk_data, 97
                       on clk_reg) in 1,530 shifts; the bad case fails
reset-xcheck           passed, and its bad case fails
=====================  ====================================================

4. Causes and next steps
========================

- Slew on the reset bypass (4,935 pins at the slow corner, worst 6.6 ns):
  the flow holds ``scan_mode`` at 0, so the port buffers and the placement
  repair left its net unbuffered. It drives every clock gate and reset
  bypass. The fix (the case taken off during those two steps) is held back
  from this pass and returns with the next placement.
- Load on long transport nets (69 pins at the slow corner, worst 352 fF
  against 199 fF): the nets from the trim capture above the upper row to the
  channel band detour through the column gaps. The placement repair sees them
  as straight. The full repair on routed parasitics was dropped from global
  route because it did not finish, so an ECO stage on the routed database is
  needed.
- Hold at the fast corner (15 endpoints, worst -0.015 ns on the channel rail
  register): the 38 hold buffers of global route were placed before the
  antenna diodes and the detailed routes.
- Clock slew at the typical corner (16 pins, 171 ps against 150 ps) and port
  skew on clk_core (6 register-port registers, 0.679 ns against 0.5 ns): the
  SRAM clock pins were joined to leaf nets 200 to 290 um away, and the tree
  builder balances the clock-gate tree against the register tree coarsely.
- Antenna (4 nets): left after the third antenna round.

5. Not checked
==============

The run was not repeated from a clean checkout. The clean-checkout run of
commit 1e1f74e was started and stopped during placement to give its cores to
detailed routing.
