.. ============================================================================
.. p10_route_repair_preview.rst : run P10, clock trees and global route
.. ============================================================================

=====================================================
Run P10: clock trees and global route of the new flow
=====================================================

A working run, not a clean checkout: a clone of commit f09421e whose build
folder held a copy of run P9's stages up to 3_4_detail_place (P9 built them
from a clean checkout of 99ca40b; the scripts of those stages have not
changed since, and the content hashes of the stages matched after the hash
format change of the same session). The clock-tree and global-route stages
were then run again with the scripts that became commit f51fe45, at the
pinned thread counts. The stages that it shares with run C10 gave the same
results there (C10's 3_4_detail_place database is byte for byte P9's, and
its clock-tree log the same as P10's).

1. Stages
=========

========================  ========  =========================================
Stage                     Time      Result
========================  ========  =========================================
4_1_cts                   1 min 42  taps, trunk of 55 buffers, clk_data root
                                    1 buffer, clk_reg root 5 buffers; leaves
                                    balanced to 5.247 to 5.442 ns (2,114
                                    clkbuf_2) on placement parasitics
4_2_clock_repair          1 min 03
5_1_global_route          6 min 55  no overflow; two repair rounds on the
                                    router's parasitics read back from SPEF
                                    (742 and 136 cells resized, 59 and 13
                                    buffers); 10,867 diodes in five antenna
                                    rounds, 47 nets left; a third round
                                    after the diodes (192 resized, 104
                                    buffers)
5_2_detail_route          stopped   86,246, 60,990 and 57,425 markers after
                                    the first three passes, like P9; stopped
                                    in its fourth pass to free the cores for
                                    run C10, which routes the same database
========================  ========  =========================================

2. Figures
==========

Global-route estimate, ss_100C_1v60, at the end of 5_1: setup WNS clk_core
-0.769 ns (5 endpoints, TNS -1.898 ns), clk_data +4.198 ns, clk_reg +14.984
ns; hold WNS +0.055 ns at ff_n40C_1v95. The worst paths run from bank 5's
run register (clocked at 5.552 ns) through the refill logic to the SRAM
address pins (clocked at 5.119 ns); the router's parasitics read back from
SPEF give -0.196 ns on the same database (run T2). P9 had -0.255 ns at
global route and +0.262 ns once extracted.

The project's clock-tree check on the first clock trees of P10 (before the
clk_data and clk_reg roots, which do not touch clk_core) with the global
router's parasitics at ss: register skew 0.391 ns (limit 0.625), mean
insertion 5.123 ns (target 5.2), clock slew up to 0.292 ns, SRAM clock pins
-0.163 to +0.103 ns from the register mean.

Clock-pin slew at tt_025C_1v80 on the global-route estimate of 5_1 (nominal
extraction rules as layer RC, a session of its own): 1,384 of 11,403 CLK
pins over 150 ps, worst 0.249 ns. Of them 1,113 are registers behind the
clkbuf_16 of a clock gate, 255 are clock-gate pins on the nets above the
leaves and 16 registers on leaf nets. The estimate is the pessimistic one
for data paths (above); whether the extracted layout keeps these misses is
read on run C10's routes.

3. Not checked
==============

P10 was not routed in detail, extracted or signed off.
