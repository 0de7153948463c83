.. ============================================================================
.. index.rst : table of the flow runs
.. ============================================================================

=================
Carport-SEQ runs
=================

1. Table
========

Every run that decided something is listed in the following table. Timing is
at ss_100C_1v60 with 5% derates, 10% on the SRAMs, scan flops and the setup
uncertainty in, from the flow's own sessions (ideal clocks before the tree,
extracted parasitics after routing).
Hold is read at ff_n40C_1v95 in the same sessions. Area is standard cells and
macros as openroad reports it (design area and utilization over the core).

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS core / data / reg (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC
     - Area
   * - P1 first synthesis
     - d6721e6
     - 1_synth
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 59,197 instances, 0.469 mm2 of cells
   * - P2 first placement
     - d6721e6
     - 3_4_detail_place
     - +0.821 / +0.069 / +0.078
     - 0
     - -70.7 (flow-only scan_en exception, see record)
     - n/a
     - n/a
     - 2.98 mm2, 45%
   * - P3 first global route
     - d6721e6
     - 5_1_global_route
     - -2.304 / -0.009 / -0.011
     - -23.3
     - +0.059 (core, data)
     - 5,006
     - not run
     - 2.98 mm2, 45%
   * - P4 register port fenced
     - bfbab3e
     - 5_1_global_route
     - placed +0.358 / +1.145 / +0.751; at global route -2.551 / -0.455 / -0.852
     - placed 0; at global route -22.2
     - +0.166 / +0.197 / +0.194
     - 32,520 (worse, change taken back)
     - not run
     - 45%
   * - P5 light router reserves
     - 0c82a12
     - 5_1_global_route
     - placed +0.821 / +0.069 / +0.078; at global route -0.981 / +0.285 / +0.294
     - placed 0; at global route -3.44
     - +0.166 / +0.059 / +0.200
     - 124 (open)
     - not run
     - 45% at floorplan, about 47.9% placed
   * - P6 SRAM rows on the gcell boundary
     - 7d3c0ef
     - 3_5_route_check
     - placed +1.481 / +4.853 / +15.199; at global route -0.054 / +4.530 / +14.735
     - placed 0; at global route -0.116
     - +0.166 / +0.054 / +0.193
     - 0
     - not run
     - 2.98 mm2, 45%
   * - P7 clock-tree trial on the P5 placement
     - 7d3c0ef (cts.tcl), P5 placement
     - 4_1_cts
     - +0.941 / -1.363 / +1.172 (clk_data from scan_mode paths)
     - -2,144 in all groups
     - +0.042 / +0.062 / +0.112
     - n/a
     - n/a
     - 46%
   * - P8 first full pass
     - 979a5b9
     - GDS and the whole sign-off run
     - +0.505 / +4.766 / +15.181 (extracted)
     - 0
     - -0.015 / +0.051 / +0.099 (extracted)
     - 0
     - router 0; deck 0
     - 3.04 mm2, 46%
   * - S1 unit sizes (hierarchical synthesis)
     - 9c798df (working tree, RTL of b63615c)
     - Yosys synthesis only
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 33,078 cells, 0.407 mm2 of cells (flow 59,189, 0.469 mm2)

   * - P9 clk_core trunk, clean checkout
     - 99ca40b
     - first detailed route; routed repair stopped in its route
     - +0.262 / +4.732 / +15.997 (extracted first route)
     - 0
     - +0.050 / +0.035 / +0.099 (extracted first route)
     - 0
     - router 0 after the first route; deck not run
     - 3.03 mm2, 46% (global route)
   * - T1 clock structure, reserves and repair trials
     - 979a5b9 databases, scripts of 99ca40b
     - clock trees and global routes of P8 databases; one routed repair
     - n/a
     - n/a
     - n/a
     - 0 at 0.10 / 0.10 / 0.05 / 0.05; heavier met1 reserves did not converge
     - n/a
     - n/a
   * - K1 wire capacitance +10% on li1 to met3, P8 database
     - 9c798df (working tree), P8 database of 979a5b9
     - extraction and timing only
     - -0.046 / +4.701 / +15.004 (kit rules +0.505 / +4.788 / +15.190)
     - -0.046
     - -0.028 / +0.046 / +0.098 (kit rules -0.015 / +0.044 / +0.096)
     - n/a
     - n/a
     - unchanged
   * - E1 kit update and ECO on the P8 database
     - 9c798df (working tree), P8 database of 979a5b9
     - eco_final and GDS, router capped at 2 iterations and 1 antenna round
     - +0.406 / +4.704 / +15.002 (new rules, extracted)
     - 0
     - +0.019 / +0.048 / +0.098 (new rules, extracted)
     - n/a
     - router 32,295 markers, sign-off routing 24,160
     - 3.05 mm2, 46%

   * - T2 repair around routing
     - P9 and P10 databases, scripts of f09421e and f51fe45
     - trial sessions on global routes and one routed database
     - -0.769 (estimate) / -0.196 (same parasitics read back) at P10's global route
     - n/a
     - n/a
     - 0
     - n/a
     - n/a
   * - P10 clock trees and global route of the new flow
     - f51fe45 on P9's placement
     - 5_1_global_route; detailed route stopped in its fourth pass
     - -0.769 / +4.198 / +14.984 (global-route estimate)
     - -1.898
     - +0.055 (global-route estimate)
     - 0
     - not run
     - 46% (global route)
   * - C10 clean checkout, repairs around routing
     - f51fe45 to dfee466 (clone brought forward, see record)
     - 6_final and GDS from the first route; routed repair stalled
     - -0.286 / +4.721 / +16.005 (extracted first route)
     - -0.455 (sign-off, 2 endpoints)
     - +0.055 / +0.027 / +0.095 (extracted first route)
     - 0
     - router 0 after the first route and its antenna round
     - see record

   * - P11 fixes moved ahead of detailed routing
     - scripts of df66eca (working tree on ecf7b0c), on C10's placement
     - 5_2_detail_route with three antenna rounds; sign-off subset on it
     - +0.083 / +4.760 / +16.048 (extracted route)
     - 0
     - +0.062 / +0.027 / +0.075 (extracted route)
     - 0
     - router 0
     - n/a
   * - P12 buffers on long nets (with ECO trial E3 and trial P13)
     - scripts of 12c3dd5 (working tree on 5b2e7a2), on P11's placement
     - 5_2_detail_route with three antenna rounds; sign-off subset; E3 and
       P13 stopped (see record)
     - -0.000101 at ss (sign-off, all clocks)
     - -0.000101 (sign-off, 1 endpoint)
     - +0.032 at ff (sign-off)
     - 0
     - router 0
     - 47% (global route)
   * - C11 clean checkout, uninterrupted
     - f4be826
     - whole sign-off and own checks of the frozen level; its ECO branch
       stopped (see record)
     - -0.000101 at ss (sign-off, all clocks)
     - -0.000101 (sign-off, 1 endpoint)
     - +0.032 at ff (sign-off)
     - 0
     - 0 (kit deck), router 0
     - 46.5%, 6,699,117 um2 die
   * - C12 clean checkout with the route-session repair
     - 9d286f0
     - stopped in 5_2_detail_route: the route after the repair ended on
       DRT-0206 (see record)
     - before the repair as C11; +0.099 in the repair's own timing
     - n/a
     - +0.027 (repair's own timing)
     - 0
     - n/a
     - n/a
   * - T3 route-session repair on C11's route, own session (trial)
     - scripts of c34dd51 on C11's 5_2 database
     - 5_2 written with 708 router markers; not signed off
     - +0.120 / +4.777 / +15.974 (extracted route)
     - 0
     - +0.061 / +0.027 / +0.096 (extracted route)
     - 0
     - router 708
     - n/a
   * - E5 ECO antenna rounds and repair in the route's session (trial)
     - 9d286f0, its route stage reading the repair of c34dd51, on C11's
       database
     - 4_route: whole-block route and four antenna rounds to 0 antenna
       nets; its repair aborted, no database (see record)
     - -0.046 ns before the repair (stage's extraction, new rules)
     - n/a
     - +0.027 (stage's extraction)
     - 0
     - router 0 before the repair
     - n/a
   * - C13 clean checkout, repair in the route's session
     - 8888247
     - whole sign-off and own checks: SIGNOFF FAIL on one slew pin
       (0.7509 ns against 0.75); 27 checks pass
     - +0.092 at ss (sign-off, all clocks)
     - 0
     - +0.032 at ff (sign-off)
     - 0
     - 0 (kit deck), router 0
     - 46.5%, 6,699,117 um2 die
   * - T4 repair of fce1e75 on C11's route, repair only (trial)
     - scripts of fce1e75 on C11's 5_2 database
     - repair only: 25 resized, 67 buffers, 188 nets' wires removed; no
       route
     - +0.099 (repair's own timing)
     - n/a
     - +0.027 (repair's own timing)
     - 0
     - n/a
     - n/a
   * - C14 clean checkout, buffers at the repair's target
     - fce1e75
     - whole sign-off and own checks: SIGNOFF PASS (28 checks), every own check passing
     - +0.092 at ss (sign-off, all clocks)
     - 0
     - +0.032 at ff (sign-off)
     - 0
     - 0 (kit deck), router 0
     - 46.5%, 6,699,117 um2 die
   * - E7 ECO branch of C13 (ECO level)
     - 8888247 on C13's database
     - eco_final and the ECO level's sign-off: fails on 4 slew pins and
       setup (see record)
     - -0.080 at ss (sign-off, new rules)
     - -0.080 (1 endpoint)
     - +0.029 at ff (sign-off, new rules)
     - 0
     - 0 (kit deck), router 0
     - unchanged die
   * - RP1 release bars on C14's build (trial)
     - fce1e75
     - ``signoff run --release`` of carport_seq: SIGNOFF PASS (29 checks)
     - +0.092 at ss (sign-off)
     - 0
     - +0.032 at ff (sign-off)
     - 0
     - 0 (kit deck), router 0
     - as C14
   * - R1 release build, clean checkout
     - f833cf0, ECO of 1b57171
     - frozen level: C14's databases byte for byte, SIGNOFF PASS (28
       checks), every own check passing; ECO of 1b57171: 0 slew pins;
       make signoff at e5a7684: SIGNOFF PASS for both configurations,
       the ECO level's clock-tree check fails (skew 0.720 ns)
     - +0.092 at ss (sign-off)
     - 0
     - +0.032 at ff (sign-off)
     - 0
     - 0 (kit deck), router 0
     - 46.5%, 6,699,117 um2 die
   * - E8 ECO of f833cf0 on C14's database (ECO level)
     - f833cf0 on C14's database
     - eco_final and the ECO level's sign-off: fails on 4 slew pins at ss
       only (28 checks pass)
     - +0.077 at ss (sign-off, new rules)
     - 0
     - +0.031 at ff (sign-off, new rules)
     - 0
     - 0 (kit deck), router 0
     - unchanged die, 46.6%
   * - T6 repair of 1b57171 on E7's route, repair only (trial)
     - 1b57171 on E7's 4_route
     - route-session repair without the router
     - +0.051 at ss (repair's estimate)
     - 0
     - +0.028 (estimate)
     - n/a
     - not run
     - unchanged die
   * - T7 clk_core leaf arrivals on E8's database (trial)
     - 1b57171 scripts on E8's eco_final
     - timing read only: leaves 5.102 to 5.845 ns at ss
     - n/a
     - n/a
     - n/a
     - n/a
     - not run
     - unchanged die
   * - T8 clock balance on R1's ECO level (trial)
     - a4eb8be's clock balance on R1's 5_antenna
     - 48 clkbuf_2 placed, not routed: skew 0.720 to 0.569 ns at ss in
       placement estimates
     - +0.057 at ss (estimate)
     - 0
     - +0.031 at ff (estimate)
     - n/a
     - not run
     - unchanged die
   * - R2 release 1.0: ECO of a4eb8be on the frozen database
     - a4eb8be
     - both levels SIGNOFF PASS, every own check, views, release bars
       SIGNOFF PASS for both configurations; clk_core skew 0.555 ns
     - +0.059 at ss (sign-off, new rules)
     - 0
     - +0.031 at ff (sign-off, new rules)
     - 0
     - 0 (kit deck), router 0
     - unchanged die, 46.6%
   * - R3 release 1.0: make signoff of a clean checkout
     - 89f96bd
     - both levels built from an empty build (byte for byte C14's and
       R2's databases), SIGNOFF PASS for both configurations, every own
       check, views, release bars SIGNOFF PASS for both
     - frozen +0.092, ECO +0.059 at ss (sign-off)
     - 0
     - frozen +0.032, ECO +0.031 at ff (sign-off)
     - 0
     - 0 (kit deck), router 0
     - 6,699,117 um2 die; 46.5% frozen, 46.6% ECO
   * - T10 to T17 clock-power ranking at the tree stage
     - cc7199e, 7e315de, e6680a1
     - 4_2_clock_repair; logic power estimates from 48.15 mW (1.0) to
       26.25 mW (T17)
     - T17: +0.155 (placement)
     - 0
     - T17: +0.051 (placement)
     - n/a
     - n/a
     - 3.05 mm2, 46%
   * - C15 release 1.1 frozen level, first route
     - e6680a1
     - final database, sign-off 28 checks passed, goals failed only on
       the stale pending row (logic power 28.10 mW); clock-tree check
       failed (skew 0.787 ns); ECO stopped in its route
     - +0.201 / +4.604 / +15.759 at ss (sign-off: +0.201)
     - 0
     - +0.029 at ff (sign-off)
     - 0
     - 0 (kit deck), router 0
     - 6,699,117 um2 die, 46.9%
   * - T18 repair on C15's routed database (ROUTED_REPAIR=1)
     - e6680a1
     - 5_3_routed_repair failed: 1,103 balance buffers, router stopped
       on pins without access (3,014 markers)
     - n/a
     - n/a
     - n/a
     - n/a
     - 3,014 markers, stopped
     - n/a
   * - T19 C15's tree database, clock wires estimated on met4
     - e6680a1
     - tap means only: bands within 0.02 ns, as with met3
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - T20 trim of the taps on C15's route (estimate)
     - 144cd18
     - 17 delay buffers; skew 0.787 to 0.493 ns at ss
     - +0.200 (unchanged)
     - n/a
     - +0.022 (unchanged)
     - n/a
     - n/a
     - n/a
   * - C16 release 1.1 frozen level, route with the trim
     - e49fa30
     - final database; skew 0.437 ns at ss; sign-off 27 checks passed,
       failed clock-pin slew at tt (150.51 ps) and one SRAM output load
       (28.33 fF); own checks stopped; ECO on its database (section 5 of
       the record)
     - +0.104 at ss (sign-off)
     - 0
     - +0.028 at ff (sign-off)
     - 0
     - 0 (kit deck), router 0
     - 6,699,117 um2 die, 46.9%
   * - T21 route limits on C16's route (estimate)
     - 01a0cd0
     - one leaf split, one SRAM output buffered; worst clock pin 0.229 ns
       at ss, load slack +3.0 fF
     - +0.103 (unchanged)
     - n/a
     - +0.021 (unchanged)
     - n/a
     - n/a
     - n/a
   * - C17 release 1.1 frozen level, route with the trim and limits
     - 01a0cd0
     - final database; SIGNOFF PASS, 29 checks; every own check passed;
       skew 0.437 ns at ss; logic power 28.19 mW
     - +0.103 at ss (sign-off)
     - 0
     - +0.028 at ff (sign-off)
     - 0
     - 0 (kit deck), router 0
     - 6,699,117 um2 die, 46.9%
   * - E9 ECO of C16's database
     - e49fa30
     - 4_route stopped in its second repair round (STA-2201 on a
       scan-enable endpoint), no ECO database
     - -0.020 after its first repair's route
     - n/a
     - +0.027
     - 0
     - n/a
     - n/a
   * - E10 ECO of C17's database
     - 1f815b8
     - stopped in its route to end the session
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - C18a first build of the reset mend
     - 3d4c7f9
     - stopped at 4_2_clock_repair after review finding C33
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - C18b second build of the reset mend
     - 8ff63c1
     - 5_1_global_route, stopped on ANT-0008 after repairing scan_en paths
     - -0.382 at the stage's end (flow mode, scan_en into clk_data)
     - n/a
     - +0.040
     - 0
     - n/a
     - n/a
   * - C18 frozen level after the reset mend
     - 5eeba80 (sign-off of 0f13cae)
     - final database; SIGNOFF PASS, 29 checks; every own check passed;
       skew 0.439 ns at ss; logic power 27.51 mW
     - +0.200 at ss (sign-off)
     - 0
     - +0.039 at ff (sign-off)
     - 0
     - 0 (kit deck), router 0
     - 6,699,117 um2 die, 46.9%
   * - E11 ECO of bdaffe7 on C18's database (ECO level), and the release
       bars of both levels
     - bdaffe7 (release bars at 9582ab5 and 8913151)
     - eco_final; SIGNOFF PASS, 30 checks; every own check passed; skew
       0.523 ns at ss; logic power 28.05 mW; --release SIGNOFF PASS for
       both configurations
     - +0.054 at ss (sign-off, new rules)
     - 0
     - +0.041 at ff (sign-off, new rules)
     - 0
     - 0 (kit deck), router 0
     - unchanged die, 46.9%

2. Records
==========

Each decisive run has a short record beside this table:

- P1: p1_first_synthesis.rst
- P2 and P3: p2_first_placement.rst
- P4: p4_control_band.rst
- P5: p5_router_reserves.rst
- P6: p6_sram_rows.rst
- P7: p7_clock_tree_trial.rst
- P8: p8_first_full_pass.rst
- S1: s1_unit_sizes.rst
- P9: p9_trunk_clean_build.rst
- T1: t1_clock_structure.rst
- T2: t2_route_repair.rst
- P10: p10_route_repair_preview.rst
- C10 and E2: c10_clean_build.rst
- P11: p11_fixes_before_routing.rst
- P12, E3 and P13: p12_long_nets.rst
- C11: c11_clean_build.rst
- E4: e4_eco.rst
- K1 and E1: e1_eco_on_p8.rst
- C12 and T3: c12_clean_build.rst
- E5: e5_eco.rst
- C13, E6, T4 and E7: c13_clean_build.rst
- C14: c14_clean_build.rst
- R1 and RP1: r1_release_run.rst
- E8, T6 and T7: e8_eco.rst
- T8 and R2: r2_release.rst
- R3 and T9: r3_release.rst
- T10 to T17: t10_clock_power.rst
- C15, T18 and T19: c15_frozen_1_1.rst
- T20, C16, T21, C17, E9 and E10: c16_trim_1_1.rst
- C18a, C18b and C18: c18_reset_rebuild.rst
- E11: e11_eco_c18.rst

The main figures of the latest recorded runs, against which the sign-off's
record check compares later runs, are in signoff.csv: the frozen level's
from C18 and the ECO level's from E11. The sign-off command writes that file in a run with
``--record``.
