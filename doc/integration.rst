.. ============================================================================
.. integration.rst : Carport-SEQ hand-off views and chip integration
.. ============================================================================

====================================
Carport-SEQ integration notes
====================================

1. Block
========

Carport-SEQ is delivered as one flat hard block, ``carport_seq``, on sky130A
with sky130_fd_sc_hd cells and eight sky130_sram_2kbyte_1rw1r_32x512_8
macros. Its function, ports and port budgets are given in the Carport-SEQ
specification and the Carport-SEQ interface specification. These notes give
what the chip needs to place, power, clock, test and time the block.

The frozen level's figures come from run C14, ``make signoff`` of a clean
checkout of commit fce1e75, whose sign-off gave SIGNOFF PASS, or, where a
figure was not measured again, from run P8. Each figure names the run that
made it. "C14 sign-off" is the whole sign-off run of C14, and "C14 views"
is ``make views-frozen`` run on C14's final database with the scripts of
commit f833cf0; "P8 views" and "P8 sign-off" are the same on P8's
database. The ECO level's figures come from run R2, the ECO of commit
a4eb8be on that database (section 8); "R2 sign-off" and "R2 views" are
its sign-off run and its ``make views-eco``. Release 1.0 is commit
89f96bd, whose run R3, one ``make signoff`` of a clean checkout into an
empty build, built both databases byte for byte as C14 and R2 did, with
the same sign-off figures, and whose ``make views`` wrote the same views
apart from dates and build paths in file headers.

Release 1.1 adds clock gates to the channels and rebuilds the clk_core tree
for power, and the current design also mends three reset faults (Carport-SEQ
specification, sections 2.2 and 13). Both its levels are signed off: the
frozen level in run C18 (record c18_reset_rebuild.rst) and the ECO level in
run E11, the ECO of C18's database (record e11_eco_c18.rst), with
``signoff run --release`` passing for both. "C18 views" and "E11 views" are
``make views-frozen`` and ``make views-eco`` on those databases. The
outline, pins, pin order, macros, keep-out and power grid are those of
release 1.0, so the sections on them keep the runs that measured them
(P8, C14), and C18 and E11 views passed the same pin and strap checks.
Every figure that the clock tree, the logic or the routing decides (clock
arrivals, reference registers, scan chains, power and timing) is given for
C18 and E11. For the chip, release 1.1 differs from release 1.0 in its
clock arrivals (sections 5.1, 7.2 and 8.2), its power (111.0 mW at
tt_025C_1v80 against 132.7 mW), its scan chains (section 6), and in
``rail_sel`` and the fault pins, which go to 0 as ``rst_core_n`` asserts
(section 5.2).

1.1 Hand-off files
------------------

``make views`` writes the files below for the frozen database under
``build/views/frozen/`` and for the ECO database under ``build/views/eco/``.
Every file is made by script from the level's database and its products, and
none is edited by hand. The files are listed in the following table.

=====================================  =====================================
File                                   Content
=====================================  =====================================
carport_seq.gds                        layout, a copy of the level's GDS
carport_seq.lef                        abstract (pins, obstructions)
carport_seq.pins.csv                   pin order along each edge
carport_seq.v                          netlist without supply pins
carport_seq.pg.v                       netlist with VPWR and VGND
carport_seq_CORNER.spef                parasitics at each corner
carport_seq_CORNER.lib                 Liberty timing view at each corner
carport_seq_MODE_CORNER.sdc            hand-off constraints, func and shift
=====================================  =====================================

CORNER is ss_100C_1v60, tt_025C_1v80 or ff_n40C_1v95, and MODE is func or
shift. Each level takes 17 OpenROAD sessions of 3 threads, so the target
should be given ``-j2``. On the P8 database both levels took 15 minutes that
way (P8 views), and the frozen level of C14 took 11 minutes beside two
other runs (C14 views). On C18's database the frozen level took 10 minutes
with one job beside the ECO's route (C18 views), and the ECO level 8
minutes with ``-j2`` beside a sign-off run (E11 views).

2. Outline and pins
===================

2.1 Outline
-----------

The outline is a rectangle with its origin at the lower left corner. Its
figures are given in the following table (P8).

=================  ==========================================
Item               Value
=================  ==========================================
Die                3,266.46 x 2,050.88 um
Core               10.12, 10.88 to 3,256.34, 2,040.00 um
Signal routing     met1 to met4
met5               supply straps only
Abstract           CLASS BLOCK, every layer from li1 to met5
                   obstructed over the whole outline
=================  ==========================================

2.2 Pins
--------

Each interface has one edge. Signal pins are 0.28 x 2.0 um on met2 on the
north and south edges and 2.0 x 0.30 um on met3 on the west and east edges,
on the routing tracks of their layer and touching the die edge. The pins of
each edge are given in the following table (C14 views), in their order
along the edge.

======  ====================================================  =====  =====  ========================
Edge    Ports, in order                                       Count  Layer  Span of pin centres (um)
======  ====================================================  =====  =====  ========================
south   rail_sel[0] to rail_sel[383], clk_core,               769    met2   x 12.19 to 3,254.27
        rail_sel[384] to rail_sel[767]
west    clk_data, rst_data_n, pd_last, pd_ready, pd_valid,    37     met3   y 1,354.90 to 2,030.82
        pd_data[0] to pd_data[31]
north   fault_dwell, fault_parity, fire_trig, clk_reg,        89     met2   x 24.61 to 2,582.21
        rst_core_n, rst_reg_n, reg_ack, reg_req,
        reg_write, reg_addr[0:15], reg_wdata[0:31],
        reg_rdata[0:31]
east    scan_en, scan_mode, scan_in[0:15], scan_out[0:15]     34     met3   y 32.98 to 1,498.38
======  ====================================================  =====  =====  ========================

clk_core sits at the middle of the south edge (x 1,633.23 um), below the
spine of its tree.

The north pins stop west of the fuse keep-out and the east pins below it.
Channel n drives ``rail_sel`` bits 3n+2 to 3n, so channel 0 is at the west
end of the south edge.

2.3 Pin order file
------------------

``carport_seq.pins.csv`` is written from the level's database by
``flow/views_abstract.tcl`` and has one row for each signal port. Its columns
are given in the following table. VPWR and VGND are not listed, because they
are straps across the block (section 3).

=======  ==============================================================
Column   Content
=======  ==============================================================
port     port name, one bit a row
edge     south, west, north or east
order    1 at the west end of the south and north edges, and at the
         south end of the west and east edges
layer    pin layer
x_um     x of the pin centre
y_um     y of the pin centre
=======  ==============================================================

``make views`` checks the abstract LEF against this file and against the
ports of ``carport_seq.pg.v``: every port must have a pin of the same
direction, on the same layer, with the same centre to 0.001 um, touching its
edge of the outline, and VPWR and VGND must have shapes on met5 alone. On the
P8 database 929 signal pins and 149 straps passed (P8 views), and the same
on C14's (C14 views), C18's (C18 views) and E11's (E11 views), whose pin
order files are equal. The check fails on a copy with one pin renamed and one moved by 0.46 um
(``make views-lef-bad``).

3. Power
========

VPWR and VGND are the block's only supplies. Their pins are the met5 straps of
the block's grid, which run east-west across the core. Inside the block, met4
straps join them to the met1 rails, and each SRAM's vccd1 and vssd1 pins on
met4 are joined to met5 by a macro grid. The straps are given in the
following table (P8).

=====  ======  =======  =========  ====================  =======================
Net    Straps  Width    Pitch      Centres (um)          Extent in x (um)
=====  ======  =======  =========  ====================  =======================
VGND   75      1.60 um  27.20 um   y = 24.48 + 27.20 k   10.12 to 3,256.34, the
                                   (k = 0 to 74)         top 20 to 2,595.10
VPWR   74      1.60 um  27.20 um   y = 38.08 + 27.20 k   10.12 to 3,256.34, the
                                   (k = 0 to 73)         top 19 to 2,595.10
=====  ======  =======  =========  ====================  =======================

The straps that cross the height of the fuse keep-out stop short of it, so
only their west ends can be reached. Because met5 is the top metal of
sky130A, the chip's grid cannot cross the straps from above. It joins them on
met5 itself: chip straps on the same centres and of at least the same width
must run into the outline and overlap the strap ends, 10.12 um inside the
west edge for all 149 straps and 10.12 um inside the east edge for the 110
straps below the keep-out. The abstract obstructs met5 over the whole outline,
strap ends included, so these joins are drawn by the chip's power-grid step as
special wires, not by its signal router.

The static IR drop of C14 sign-off, and again of C18 and E11 sign-off, was 0.051% on VPWR (0.92 mV) and 0.035%
on VGND with every met5 strap fed, against a limit of 3%. A chip grid that
feeds fewer straps, or one end of each, gives a larger drop and must be
checked again. The power on the workload at tt_025C_1v80 was 111.0 mW on
the frozen level (C18 sign-off) and 111.5 mW on the ECO level (E11
sign-off); release 1.0 gave 132.7 mW (C14 sign-off). It is an estimate, because the SRAM's power is only what its
typical Liberty model gives, and IR drop takes 6 mW for each SRAM.

4. Fuse keep-out
================

The chip's poly-fuse bank takes the north-east corner of the outline. The
block leaves 20% of its core width by 25% of its core height there, with a
10 um guard on the west and south sides, out to the die edges. Inside it the
block has a placement blockage and a routing obstruction on every layer from
li1 to met5, and no cell, pin, wire or strap. The keep-out is given in the
following table (P8).

=============  ======================================
Item           Value
=============  ======================================
Lower left     2,596.70, 1,520.48 um
Upper right    3,266.46, 2,050.88 um (die corner)
Size           669.76 x 530.40 um
Layers         li1 to met5, placement and routing
=============  ======================================

The abstract has no cut-out for the keep-out, so the fuse bank overlaps the
block's outline at chip level and the chip's tools must allow that overlap.
The check-floorplan-final own check passed on the P8 database, with no cell,
pin or metal in the keep-out (P8 sign-off).

5. Clocks and resets
====================

5.1 Clocks
----------

The three clocks are mutually asynchronous, and each has one tree from its
pin. The chip's clock tree should allow for the insertion delay of the
block's trees, because the port budgets count from it (section 7.2). The
clocks are given in the following table, with the mean clock arrival at the
block's registers at each corner on the frozen level (C18 views, from
the header of each hand-off SDC). The ECO level's arrivals are given in
section 8.2.

==========  =====  ================  =======  ========  ======================
Clock       Edge   Pin centre (um)   func     shift     Mean arrival ss / tt /
                                                        ff (ns)
==========  =====  ================  =======  ========  ======================
clk_core    south  x 1,633.23        12.5 ns  50 ns     5.140 / 2.868 / 1.896
clk_data    west   y 1,354.90        16 ns    50 ns     1.770 / 0.984 / 0.654
clk_reg     north  x 112.01          40 ns    50 ns     2.601 / 1.476 / 0.998
==========  =====  ================  =======  ========  ======================

Both SRAM ports are clocked by clk_core, each pin by a buffer of its own
beside the macro. Their arrivals lay -0.339 to -0.022 ns from the register
mean at ss on the frozen level (C18, own clock-tree check) and -0.433 to
-0.032 ns on the ECO level (E11). clk_data and clk_reg each enter
through a clkbuf_16 10 um inside their pin. The register skew of clk_core
was 0.439 ns at ss and 0.155 ns at ff on the frozen level (C18) and 0.523
and 0.177 ns on the ECO level (E11), against the plan's limit of
0.625 ns for the built trees.

5.2 Resets
----------

Each clock has its own active-low reset, which asserts asynchronously and is
released inside the block by a reset synchronizer. Every clock must run while
any reset is asserted. A reset must be held for at least the length given in
the following table (Carport-SEQ specification, section 2.3), alone or
together with the others. The pin centres are those of C14, C18 and E11
views.

==========  =====  ================  ===============
Reset       Edge   Pin centre (um)   Minimum length
==========  =====  ================  ===============
rst_core_n  north  x 140.99          400 ns
rst_data_n  west   y 1,373.26        200 ns
rst_reg_n   north  x 169.97          400 ns
==========  =====  ================  ===============

A port opens again no later than 10 cycles of its own clock after every reset
behind it has been released. ``rail_sel``, ``fault_parity`` and
``fault_dwell`` go to 0 as ``rst_core_n`` asserts, through the reset's
asynchronous clear, so the switch array sees rail 0 on every channel for the
whole core reset.

6. Test mode and scan chains
============================

In functional operation ``scan_mode`` and ``scan_en`` must be 0. Test mode is
entered by holding ``scan_mode`` at 1 for the whole test. The tester then
drives all three clocks at 20 MHz (50 ns), and ``scan_en`` selects shift (1)
or capture (0). With ``scan_mode`` at 1 each internal reset follows its reset
pin directly and every clock gate is opened by ``scan_en``, so the resets must
be held inactive by the tester during shift.

The block has 16 scan chains, each on one clock. Chain n runs from
``scan_in[n]`` to ``scan_out[n]``. The chains are given in the following
table (C18, from the chain order of its scan stitching; the ECO keeps the
chains).

=========================  ==========  =============================
Chains                     Clock       Flops in each chain
=========================  ==========  =============================
0, 2, 3, 4, 6, 7, 9,       clk_core    765
10, 11, 13
1, 5, 8, 12                clk_core    764
14                         clk_data    337
15                         clk_reg     98
=========================  ==========  =============================

The chains hold 11,141 flops, and a full load takes 765 shift cycles. The
flow stitches the chains by location after global placement and writes their
order to ``build/flow/3_2_scan_chains.chains``, so the patterns must be made
from the chain file of the delivered database. The scan-flush own check
shifted all 16 chains of the P8 routed netlist and found every flop in its
place (P8 sign-off), and the same on the routed netlists of C14, C18 and
E11 (own checks run in their builds).

7. Timing
=========

7.1 Liberty views
-----------------

There is one Liberty view for each corner, written by OpenROAD's
``write_timing_model`` for the func mode. What each view rests on is given in
the following table.

=============  ============================  =======================  ==================
Corner         Cell library                  Extraction rules         View
=============  ============================  =======================  ==================
ss_100C_1v60   sky130_fd_sc_hd ss_100C_1v60  max (slow SPEF)          marked estimate
tt_025C_1v80   sky130_fd_sc_hd tt_025C_1v80  nom (typical SPEF)       not marked
ff_n40C_1v95   sky130_fd_sc_hd ff_n40C_1v95  min (fast SPEF)          marked estimate
=============  ============================  =======================  ==================

The rules are the kit's ``rules.openrcx.sky130A.*.calibre`` for the frozen
level. The ECO level is extracted with the ECO kit's copies of the same rules,
with the capacitance of li1 to met3 raised by 10%, and ``make views`` stops
when the ECO kit's nominal rules are missing or equal to the kit's own. The
slow and fast SPEF are the level's own extraction, and the typical SPEF is
extracted by ``make views`` in the same way. Given the max rules, that
session reproduced the flow's slow SPEF line for line apart from its date (a
single trial on the P8 database).

Each view is written in a session of its own with its corner alone loaded.
With two corners loaded, the fast view takes the slow corner's clock
latency. The session reads the corner's SPEF, propagates the clocks and
reads the func hand-off SDC of the corner without its ``set_driving_cell``,
since ``write_timing_model`` counts an input's driving cell into every arc
from it. With the driving cell left in, the clock-to-output arcs of the ss
view were 0.21 ns longer on clk_core, 0.46 ns on clk_data and 1.42 ns on
clk_reg (a single trial on the P8 database).

The SRAM has only a typical model (TT, 1.8 V, 25 C), which every corner uses
with a 10% derate. No SRAM pin lies on any port arc of the views (P8 views),
but the ss and ff views still rest on that model through the SRAM clock pins
on the clk_core tree. Their library comment and file header mark them as
estimates, and the tt view says that the SRAM model matches its corner.
On the databases of C14, C18 and E11 the views again have no SRAM pin on
a port arc (C14, C18 and E11 views).

7.2 Hand-off SDC
----------------

The committed SDC sets the port budgets against the mean clock arrival at
the registers, through a procedure of the sign-off tool that picks, at each
corner, the register clock pin nearest that mean and gives it as
``-reference_pin``. The hand-off copy needs no such tool. It is written for
each mode and corner from the committed SDC as read on the level's database,
and the reference pin's late arrival (for ``-max``) or early arrival (for
``-min``) is added to each input delay and taken off each output delay. Its
delays therefore count from the clock edge at the block's clock port. The
budgets themselves are given in the Carport-SEQ interface specification,
section 6. The clocks, case analysis, loads, driving cells, derates and
exceptions are carried over as read.

The reference registers and the arrivals at their clock pins are given in
the following table for the frozen level (C18 views), without the suffix that synthesis adds to
register names (``$_DFF_P_`` and the like). The registers are the same in
func and shift, and the header of each hand-off SDC names the full clock pin.

==============  ==========  =====================================================  ===============
Corner          Clock       Reference register                                     Early / late ns
==============  ==========  =====================================================  ===============
ss_100C_1v60    clk_core    g_bank[0].u_bank/g_channel[4].u_channel/edge_tick[6]   4.883 / 5.397
ss_100C_1v60    clk_data    u_print_rx/in_frame                                    1.686 / 1.863
ss_100C_1v60    clk_reg     u_reg_port/hold_wdata[25]                              2.471 / 2.731
tt_025C_1v80    clk_core    g_bank[6].u_bank/g_channel[31].u_channel/request       2.725 / 3.012
tt_025C_1v80    clk_data    u_print_rx/in_frame                                    0.938 / 1.036
tt_025C_1v80    clk_reg     u_reg_port/reg_rdata[19]                               1.402 / 1.550
ff_n40C_1v95    clk_core    g_bank[0].u_bank/g_channel[0].u_channel/edge_tick[6]   1.801 / 1.991
ff_n40C_1v95    clk_data    u_print_rx/in_frame                                    0.622 / 0.687
ff_n40C_1v95    clk_reg     u_reg_port/u_complete_sync/q                           0.948 / 1.048
==============  ==========  =====================================================  ===============

The register differs between corners, so each corner has its own file. For
each mode and corner, ``make views`` times the block once under the committed
SDC and once under the hand-off SDC alone, and compares the worst setup and
hold slack, rise and fall, through every port. The check fails on any
difference over 0.01 ps. On C14's database all 929 signal ports agreed in
both modes at every corner, with at most 0.008 ps between them (C14 views),
and on C18's with at most 0.004 ps (C18 views).
The check fails on a copy with the ``fire_trig`` setup budget moved by 10 ps
(``make views-sdc-bad``).

8. ECO changes
==============

8.1 What the ECO changed
------------------------

The ECO level takes the frozen database to the updated kit, which bans the
dlygate and dlymetal delay cells, clkbuf_1, clkinv_1 and mux2_1 and adds
10% of wire capacitance on li1 to met3. The ECO keeps the outline, pins,
pin order, ports, macro places, keep-out and power grid of the frozen
database, and changes only cell sizes, buffers and like swaps. The
figures below are those of run E11 (record e11_eco_c18.rst), the ECO of
C18's database.

- Banned instances: 29 before (9 clkinv_1, 20 dlygate4sd3_1), none after.
  They were swapped for clkinv_2 and the clkdlybuf4s15_1 and
  clkdlybuf4s50_1 delay buffers of the same pins.
- Under the new capacitance, clk_core setup at ss was -0.265 ns on 10
  SRAM address paths; before the route 16 cells were resized for them.
- The whole block was routed again from its placement, since a routed
  database did not converge when routed in place. In the route's own
  session two repair rounds sized 59 cells and added 200 buffers.
- The clk_core tree was balanced on the extracted route: 38 buffers ahead
  of the earliest leaves took the register skew at ss from 0.650 to 0.523
  ns (0.177 ns at ff), under the 0.625 ns that the plan sets for the built
  trees. The mean insertion delay is 5.320 ns at ss and 1.958 ns at ff
  (frozen level 5.140 and 1.896 ns).
- After the ECO, setup is +0.054 ns at ss and hold +0.041 ns at ff, with
  TNS 0 (E11 sign-off). The clk_core port skew is 0.267 ns at ss in func
  mode and the clock-pin slew 128.8 ps at tt, against limits of 0.5 ns and
  150 ps.

Release 1.0's ECO (run R2, record r2_release.rst) swapped 55 instances
and added 48 buffers in its clock balance.

8.2 Views of the ECO level
--------------------------

``make views-eco`` on E11's database wrote every view of section 1.1 (E11
views). The abstract LEF passed the same pin and strap check as the frozen
level's (929 signal pins, VPWR and VGND on 149 met5 straps), and the
hand-off SDC agreed with the committed SDC at all 929 signal ports in
both modes and three corners, with at most 0.008 ps between them. The ECO
level's views rest on the updated rules at every corner, and its ss and
ff Liberty views are marked as estimates in the same way (section 7.1).

The reference registers of the ECO level's hand-off SDC and the arrivals
at their clock pins are given in the following table (E11 views). The
clocks arrive later than on the frozen level, because of the added wire
capacitance, so the two levels' SDC files differ in their delays.

==============  ==========  =====================================================  ===============
Corner          Clock       Reference register                                     Early / late ns
==============  ==========  =====================================================  ===============
ss_100C_1v60    clk_core    g_bank[7].u_bank/g_channel[15].u_channel/edge_tick[4]  5.054 / 5.586
ss_100C_1v60    clk_data    u_print_rx/frame_sent                                  1.809 / 1.999
ss_100C_1v60    clk_reg     u_reg_port/hold_addr[14]                               2.528 / 2.794
tt_025C_1v80    clk_core    g_bank[5].u_bank/g_channel[17].u_channel/step[0]       2.823 / 3.120
tt_025C_1v80    clk_data    u_print_rx/frame_sent                                  1.007 / 1.113
tt_025C_1v80    clk_reg     u_reg_port/hold_wdata[16]                              1.436 / 1.587
ff_n40C_1v95    clk_core    g_bank[0].u_bank/u_memory/access_found_busy            1.860 / 2.056
ff_n40C_1v95    clk_data    u_print_rx/frame_sent                                  0.662 / 0.732
ff_n40C_1v95    clk_reg     u_reg_port/hold_wdata[29]                              0.970 / 1.073
==============  ==========  =====================================================  ===============

The chip must take the views of the level that it builds with. Both
levels are signed off (C18 and E11); the ECO level's are the ones for the
updated kit.
