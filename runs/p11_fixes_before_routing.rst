.. ============================================================================
.. p11_fixes_before_routing.rst : run P11, the fixes moved ahead of routing
.. ============================================================================

=================================================
Run P11: fixes moved ahead of detailed routing
=================================================

A working run, not a clean checkout: a clone of commit ecf7b0c with the
changes below in its working tree (committed afterwards as df66eca, with
two comments reworded), and a copy of run C10's
flow folder, from which the stages up to 3_4_detail_place were kept (their
hashes matched) and the later ones run again at the pinned thread counts,
16:55 to 18:48.

1. Changes
==========

- Clock-tree stage: a gate with more than 16 registers drives two clkbuf_16,
  each for the half of its registers on its side of their median (all 264
  gates have 22 to 32).
- Global-route stage: after the two repair rounds, buffers every 500 um
  along the global-route path of nets with a slew miss (the procedures of
  the routed repair, now in flow/detour.tcl), legalized and routed
  incrementally, and a third round; setup repaired with 0.2 ns in hand in
  every round, the round after the antenna diodes included.
- Detailed-route session: up to three antenna rounds.

2. Stages
=========

4_1_cts: leaves balanced to 5.121 to 5.370 ns (C10: 5.247 to 5.442 ns); 264
gates with 528 buffers. 5_1_global_route (8 min 09): no overflow; repair
rounds 742/120/7 cells resized and 67/11/3 buffers; 52 buffers along 21
detoured nets; 11,145 diodes, 44 antenna nets left; setup in the repair's
own view (parasitics read back) +0.225, +0.224, +0.234 and +0.181 ns after
the four rounds; global-route estimate -0.735 ns at the end (C10 -0.769).

Clock-pin slew at tt_025C_1v80 on the global-route estimate: no register
behind a gate buffer over 150 ps (P10 and C10's global route: 1,113); the
255 gate clock pins on the nets above the leaves and 16 registers on leaf
nets stay over on that estimate, as in P10 (none of them failed the
sign-off on C10's extracted route).

5_2_detail_route (1 h 42 in all): first route 57 min 53 (87,271 markers
after the first pass, 0 after the 19th); 273 antenna nets; three rounds of
524, 81 and 2 diodes left 36, 2 and 1 nets, each round routed to 0 markers
(about 25, 8 and 6 minutes). The flow's extraction: setup at ss clk_core
+0.083 ns, clk_data +4.760 ns, clk_reg +16.048 ns; hold at ff +0.062,
+0.027, +0.075 ns.

3. Sign-off on the route
========================

``signoff run --only parasitics,electrical,corners,slack,clocks,antenna -D
stage=5_2_detail_route`` (the clone's pending rows were C10's, so the rows
for slack and clock slew were reported as having nothing under them):

==============  ======================================  ====================
Check           P11                                     C10
==============  ======================================  ====================
slack           setup +0.084 ns at ss, hold +0.031 ns   setup -0.286 ns
                at ff, every item passes                (2 endpoints)
clocks          every item passes (clock slew at tt,    173 ps on 485 pins
                port skew)                              at tt
antenna         1 net, net19691 on met1 at a ratio of   34 nets
                421 against 400
electrical      556 slew pins at ss and 19 at tt,       591 and 56
                worst 1.121 ns on diode pins
parasitics,     pass                                    pass
corners
==============  ======================================  ====================

4. What is left
===============

The slew misses sit on antenna diode pins of long nets, as in C10: the
buffers along detoured nets at global route found only 21 nets in the
global router's estimate before the diodes went in, and the diodes (11,145)
then load nets that the last repair round sized but did not split. The one
antenna net is a scan input on met1 4% over its ratio. Neither was worked
on in this run. P11 was not filled, extracted at fill or signed off as a
whole, and no ECO ran on it.
