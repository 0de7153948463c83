.. ============================================================================
.. e11_eco_c18.rst : run E11, the ECO level of C18's database, and release 1.1
.. ============================================================================

==============================================================
Run E11: the ECO level of C18's database, and release 1.1
==============================================================

1. How the run was made
=======================

E11 is ``make signoff-eco JOBS=8`` in a clone of commit bdaffe7 whose
``build`` is the build folder of run C18 (record c18_reset_rebuild.rst),
started at 03:40. bdaffe7 differs from 5eeba80, the commit that C18's
``make route`` built, only in the testbench, the vectors in tests/cases,
the documents, the run records and the sign-off configuration and
pending list, so the make took every flow stage as built (each stage's
content hash was unchanged) and started at the kit update. The target
builds the ECO level from C18's final database (``make eco``), signs it
off with ``--record`` and runs the ECO level's own checks.

Beside the make, each with its own output folder:

- 03:41 to 03:52: ``make views-frozen`` in the same clone, on C18's final
  database;
- 06:00 to 06:47: ``signoff run signoff/carport_seq.toml --release -j 4``
  in a clone of commit 9582ab5 (bdaffe7 with signoff/pending emptied) on
  the same build, once the ECO's route had ended;
- from 06:58: ``signoff run signoff/carport_seq_eco.toml --release -j 4``
  and ``make views-eco VIEWS_ECO_AFTER= -j2`` in that clone at commit
  8913151 (9582ab5 with the ECO level's rows of runs/signoff.csv as E11's
  sign-off wrote them);
- after the make: ``make eco-timing -j2``.

2. ECO
======

The kit update wrote the same dont-use list (nine masters) and the same
scaled layer RC and extraction rules as in R3. The stage times are given in
the following table.

==========================  ==========  ===================================
Stage                       Finished    Time
==========================  ==========  ===================================
1_start and its extraction  03:43:24    3 min
2_replace                   03:44:49    1 min 07
3_repair                    03:46:25    1 min 34
4_route                     05:58:44    2 h 12 min 33, 10 threads
5_antenna to eco_final,     06:04:27    5 min 43
GDS and extraction
==========================  ==========  ===================================

- Banned instances: 29 in C18's database (9 clkinv_1, 20 dlygate4sd3_1),
  none after 2_replace: clkinv_1 to clkinv_2 (9), dlygate4sd3_1 to
  clkdlybuf4s15_1 (16) and to clkdlybuf4s50_1 (4).
- Under the new rules, before any repair, clk_core setup was -0.265 ns at
  func ss (10 endpoints, TNS -1.338 ns, SRAM address paths), with 8 slew
  pins over at ss (``make eco-timing``). 3_repair resized 16 cells, which
  took the estimate to +0.062 ns.
- 4_route routed the block again from its placement. Its first repair on
  its own extraction started from 166 slew pins over and setup -0.043 ns,
  sized 57 cells and added 194 buffers. A second round mended the 3 slew
  pins that the first route left (2 cells sized, 6 buffers). The clock
  balance then put 38 buffers ahead of clk_core leaves whose earliest
  register came before 5.028 ns, taking the register skew at ss from
  0.650 to 0.523 ns, and the route limits put one buffer on an SRAM
  output (dout0[10] of bank 3, 2.26 fF of capacitance slack). The
  session's last lines:

.. code-block:: text

   route_repair: after the clock balance's route: 0 slew and 0 load pins over, setup WNS 0.0549 ns, hold WNS 0.0306 ns
   clock balance: after the clock balance's route: 10706 registers, 5.031 to 5.553 ns, skew 0.523 ns

``make eco-timing`` gave the following on the final database, the same
sessions as R3's reports:

.. code-block:: text

   before (1_start, new rules)  clk_core func slow  setup WNS -0.265 TNS -1.338 (10)
   before (1_start, new rules)  electrical: func slow slew 8 capacitance 0
   after (eco_final)            clk_core func slow  setup WNS  0.055, clk_data 5.124, clk_reg 15.305
   after (eco_final)            hold WNS at func fast: clk_core 0.044, clk_data 0.042, clk_reg 0.105
   after (eco_final)            clk_core tree at slow: mean 5.320, 5.031 to 5.553, skew 0.523 (10706 registers)

3. Sign-off and own checks of the ECO level
===========================================

Sign-off (06:04 to 06:53, beside the frozen level's release run): SIGNOFF
PASS for carport_seq_eco, 30 checks pass, none fails; rebuilt, levels,
faults and record not applicable. Its ``--record`` wrote the ECO level's
rows of runs/signoff.csv (commit 8913151).

.. code-block:: text

   PASS  slack        45 of 45 items passed, 586 s
   PASS  frozen       5 of 5 items passed, 612 s
   PASS  lvs          10 of 10 items passed, 1711 s
   PASS  drc          3 of 3 items passed, 2909 s
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF PASS carport_seq_eco: 30 passed; not applicable: rebuilt, levels, faults, record

Own checks of the ECO level (06:53 to 07:01): every check passed and every
bad case failed as expected: no banned master (each of the nine: none);
macro places and orientations (8), keep-out blockages and obstructions (13)
and power-grid shapes (278,694) unchanged against the frozen database; hold
buffers 0.03% of the cell area; clk_core register skew 0.523 ns at ss and
0.177 ns at ff (limit 0.625 ns), mean insertion 5.320 and 1.958 ns, SRAM
clock pins -0.433 to -0.032 ns from the register mean at ss; scan flush of
the ECO netlist, 16 chains, 11,141 flops, 0 wrong.

The main figures against C18's frozen level and release 1.0's ECO level
(R3) are given in the following table.

=================================  ============  ============  ============
Figure                             C18 frozen    E11 ECO       R3 ECO (1.0)
=================================  ============  ============  ============
Setup at ss (func)                 +0.200 ns     +0.054 ns     +0.059 ns
Hold at ff                         +0.039 ns     +0.041 ns     +0.031 ns
Power at tt                        111.01 mW     111.55 mW     133.51 mW
Logic power (goal 36.0 mW)         27.51 mW      28.05 mW      50.02 mW
Clock-network power                18.00 mW      18.51 mW      n/a
clk_core register skew, ss / ff    0.439 /       0.523 /       0.555 /
                                   0.155 ns      0.177 ns      0.164 ns
Mean insertion, ss / ff            5.140 /       5.320 /       5.289 /
                                   1.896 ns      1.958 ns      1.958 ns
SRAM clock pins from the mean, ss  -0.339 to     -0.433 to     -0.375 to
                                   -0.022 ns     -0.032 ns     +0.130 ns
Port skew, clk_core func ss        0.248 ns      0.267 ns      0.254 ns
Port skew, worst (shift ss)        0.265 ns      0.288 ns      n/a
Clock-pin slew at tt               123.2 ps      128.8 ps      149.7 ps
Cell area                          744,532 um2   749,762 um2   728,208 um2
Utilization                        46.9%         46.9%         46.6%
DRC, LVS                           0, clean      0, clean      0, clean
IR drop, VPWR                      0.051%        0.051%        0.051%
=================================  ============  ============  ============

The ECO's sign-off counts 239 cells added, 103 resized, 46 moved and none
removed against the frozen database, and 50,191 nets routed again (the
whole block). LVS compared 560,488 instances, 77,977 nets and 931 ports.

4. Views
========

``make views-frozen`` (03:41 to 03:52) and ``make views-eco`` (06:59 to
07:07) wrote every hand-off view of both levels and passed their checks:
each abstract LEF has 929 signal pins matching the ports and the database
and VPWR and VGND on 149 met5 straps; the hand-off SDC agreed with the
committed SDC at all 929 ports in both modes and three corners, with at
most 0.004 ps between them on the frozen level and 0.008 ps on the ECO
level; no SRAM pin lies on a port arc of any Liberty view. The reference
registers and clock arrivals of both levels are in the integration notes,
sections 7.2 and 8.2.

5. Release bars
===============

- ``carport_seq`` at 9582ab5 (06:00 to 06:47, ``-j 4``): SIGNOFF PASS, 30
  checks pass, lock (3 of 3: no locked file missing or changed, no pending
  row off the locked list) and record (20 of 20 items, against C18's rows
  of runs/signoff.csv) among them; frozen, rebuilt, levels and faults not
  applicable. DRC 0 markers in 2,816 s.
- ``carport_seq_eco`` at 8913151 (06:58 to 07:46, ``-j 4``, beside
  ``make views-eco``): SIGNOFF PASS, 31 checks pass, lock (2 of 2) and
  record (20 of 20 items, against E11's rows of runs/signoff.csv) among
  them; rebuilt, levels and faults not applicable. DRC 0 markers in
  2,789 s.

6. Release 1.1
==============

Release 1.1 is commit 8913151: the frozen level built by C18 and the ECO
level built by E11, both signed off against the same locked limits and
passing every own check, ``signoff run --release`` passing for both, and
the hand-off views of both levels written and checked. Nothing is listed
in signoff/pending. The two levels were built in one build folder by
three makes (C18's route at 5eeba80, its sign-off at 0f13cae, E11 at
bdaffe7), not by one ``make signoff`` into an empty build as release 1.0
was (R3); between those commits only the testbench, the vectors in
tests/cases, the documents, the records and the sign-off configuration
and pending list changed, and each flow stage was taken as built by its
content hash. The SRAM's timing and power rest on its typical model
(estimates) on both levels. The commits after 8913151 change only the
records and documents.
