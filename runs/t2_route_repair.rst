.. ============================================================================
.. t2_route_repair.rst : trials on the repairs around routing
.. ============================================================================

================================================
Run T2: repair at global route and router passes
================================================

Trials in openroad sessions of their own, 4 threads, on databases of run P9
(commit 99ca40b, clean checkout) and of run P10 (P9's placement; first its
clock trees by the scripts of f09421e, then the clock trees and global
route of f51fe45). None of them wrote a database that a
later stage used. The scripts stayed in the build folder; what they showed
went into the committed stages of f51fe45.

1. Where the slew misses of P9 lay
==================================

The sign-off's electrical group on P9's first route counted 5,435 pins over
the 0.75 ns slew limit at ss_100C_1v60. The flow's session on the same
database and its extracted parasitics (report_check_types) listed 5,434 and
sorted them by pin:

==========================  ======  =========================================
Pins                        Count   Where
==========================  ======  =========================================
antenna diode pins          4,452   on 1,192 nets with diodes; 168 nets carry
                                    20 or more (up to 55 on a net of one load)
register clock pins         23      behind clock gates, 0.76 ns
scan pins (SCE, SCD)        46
other data pins             913     long transport and refill nets
==========================  ======  =========================================

The diodes came from global route: five rounds of antenna repair with a 50%
ratio margin put in 7,081, 2,259, 1,348, 637 and 328 diodes (P10's first
global route, f09421e's scripts, on the same placement), each later round
on nets that already had them (GRT-0243). One such net,
net16602, runs from a buf_4 at (206, 1353) um to one buf_4 at (213, 893) um
with 20 diodes at the load: 0.366 pF of wire, 2.0 ns of slew.

2. Repair on global-route parasitics
====================================

On P10's first clock-tree database (4_2_clock_repair of f09421e's
scripts), global route took 64 to
76 s and left 768 pins over the slew limit. ``repair_design`` with the
global router as the source of parasitics stopped after every buffer in the
router and the detailed placer (stack: RepairDesign::makeRepeater,
EstimateParasitics::ensureWireParasitic, GlobalRouter::updateDirtyRoutes,
Opendp::place) and was stopped after several minutes. Written to SPEF
(``estimate_parasitics -global_routing -spef_file``, one file per corner)
and read back after ``estimate_parasitics -placement``, the same parasitics
gave a repair of 18 s: 738 cells resized, 68 buffers, 8 pins left in its own
view and 52 after the incremental global route.

The two views do not agree. On P10's global-route stage output (5_1, scripts
of f51fe45), the
global-route estimate gave 588 slew pins and a setup WNS of -0.769 ns at ss,
and the same parasitics read back from SPEF gave 490 pins and -0.196 ns. P9
had -0.255 ns at global route and +0.262 ns once extracted, so the estimate
is the pessimistic one.

Of the 490 pins left in the SPEF view after two rounds and the diodes, 425
were diode pins, and the rest lay on long nets with one or two loads whose
drivers the repair had sized up to buf_12 or clkbuf_16 without a buffer on
the wire: the repair plans its buffers on straight wires, and these nets
detour.

A maximum wire length of 350 um in the same rounds put 1,409 buffers on
1,296 nets in the first round, and setup at global route fell to -1.517 ns.
The trial was stopped.

The repair's own wire estimate at twice the met2 resistance and capacitance
(so that it plans for a detour of about twice the straight length), on P10's
global-route output in the SPEF view (490 slew pins), put 231 buffers on 224
nets; the incremental global route after it then stopped with GRT-0183
(heap underflow during 3D maze routing on
g_bank[2].u_bank/u_memory/net18479), so its effect was not measured and the
stage does not use it.

3. Router passes after a change
===============================

On P9's routed database, in a new session, the wires of 20 two-pin nets were
removed and the router run again: its first pass left 6 and then 7 markers
in about 2 minutes and then stopped with DRT-1231 on
g_bank[4].u_bank/g_channel[19].u_channel/done$_DFF_PN0_/RESET_B, the same
pin as in P9's routed repair. The router keeps routed nets fixed in its
first passes, as its source says (FlexDR::main, incremental mode for
iterations 0 to 2). The tens of thousands of markers after the repairs of P9
(55,847) and E1 (94,975) therefore come from the moved and new cells and
their nets in the congested access channel and column gaps, not from a
route of every net.

4. Not checked
==============

No trial was routed in detail. The setup figures at global route are the
flow's estimate, not extracted.
