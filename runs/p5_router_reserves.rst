.. ============================================================================
.. p5_router_reserves.rst : global route with light layer reserves
.. ============================================================================

=====================================
P5. Global route with light reserves
=====================================

1. Cause
========

In P3 the router ran nets straight over the SRAMs of column 1, where met1 to
met4 have no capacity. Every north-south wire must detour through the three
171 um column gaps and along the access channel, and the reserves of 0.45
(met1) and 0.35 (met2) left the channel too narrow for those detours.

2. Change and result
====================

The placement of P2 was rebuilt from the same scripts (macros.tcl back in
its P2 form) and gave the same placed slack to the picosecond. Only the
global-route layer adjustments were changed, each setting tried on that
placement. The results are given in the following table.

=========================================  ==========
Adjustments met1 / met2 / met3 / met4      Overflow
=========================================  ==========
0.45 / 0.35 / 0.10 / 0.10 (P3)             5,006
0.30 / 0.20 / 0.10 / 0.10                  840
0.20 / 0.15 / 0.10 / 0.10                  188
0.10 / 0.10 / 0.05 / 0.05 (now the flow)   124
0.10 / 0.05 / 0.05 / 0.05                  126
=========================================  ==========

The final congestion report of the kept setting is below.

::

    met1           1067260        253569           23.76%             0 /  0 /  0
    met2            914548        177050           19.36%             0 /  1 / 112
    met3            719977        126743           17.60%             0 /  0 /  0
    met4            452809         12028            2.66%             0 /  1 / 12
    Total          3154594        569390           18.05%             0 /  2 / 124
    timing: clk_core  setup WNS  -0.981 ns  TNS    -3.439 ns  (9 endpoints)
    timing: clk_data  setup WNS   0.285 ns  TNS     0.000 ns  (0 endpoints)
    timing: clk_reg   setup WNS   0.294 ns  TNS     0.000 ns  (0 endpoints)

The remaining 124 overflows lie in the gcell row at the north face of the
upper SRAM row, where the port-1 pins are, across every column. A halo on
that face or a different height of the upper row is the next candidate.

3. Not checked
==============

Light reserves help the global router, but their effect on detailed routing
was not tried; heavier reserves have helped detailed routing on this kit
elsewhere. The -0.981 ns at global route comes from detours and was not
repaired.
