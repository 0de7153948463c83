# Carport-SEQ

Carport-SEQ is the stepped-rail drive sequencer of a 256-nozzle piezo
printhead driver. It switches each nozzle between eight supply rails in up to
15 timed steps per fire cycle, refills each nozzle's next step from a bank
SRAM at 8 refills per cycle, and takes grey levels from a print-data stream
and its waveforms from a register port. It is one flat block, `carport_seq`,
on sky130 (sky130_fd_sc_hd) at 80 MHz, with 256 channels in 8 banks and eight
sky130_sram_2kbyte_1rw1r_32x512_8 macros.

![Routed layout](runs/layout_routed.png)

The picture shows the routed block (met2 to met4): the channel band along the
south edge, the two SRAM rows with the access channel between them and the
column gaps that carry the north-south wires, the control band, and the fuse
keep-out in the north-east corner.

## Status

The block is **not signed off**, and release 1.0 has not been made.

- Frozen level. Run C13 (commit 8888247) built the block from a clean
  checkout, uninterrupted, and ran the whole sign-off and the own checks:
  SIGNOFF FAIL with 27 checks passing (slack, clocks, DRC, LVS, antenna,
  routing, IR drop, power, equivalence, crossings, the bench on the routed
  netlist, coverage, mutants among them) and one failing: electrical, one
  pin at ss_100C_1v60, detour_buf_347/A at 0.7509 ns against 0.75. Setup
  is +0.092 ns at ss, hold +0.032 ns at ff. The miss stands in
  `signoff/pending` (record runs/c13_clean_build.rst).
- What decided C13: the repair on the extracted route in the router's own
  session (`flow/route_repair.tcl`, plan section 9.7), after the antenna
  rounds: it took C11's 56 slew pins to 0 and its setup from +0.002 to
  +0.095 ns in its own extraction, and the router converged on it in six
  passes. Its buffer step took only nets over the limit itself, and the
  one pin over is on a net that it had read at 0.749 ns. The step now
  takes every net over its 0.675 ns target (commit fce1e75); a clean run
  of that commit (C14) is under way.
- Before C13: run C11 (f4be826) failed by 0.0001 ns of setup and 57 slew
  pins; C12 (9d286f0) stopped in the route after the repair (DRT-0206).
- ECO level. The ECO routes the whole block again from its placement,
  since routes among kept wires did not converge (E2, E3). Run E4, on C11's
  database, is its latest sign-off: 55 banned instances swapped (none
  left), 24 buffers added and 42 cells resized, the block routed to 0
  markers, but 413 antenna nets, 230 slew pins at ss and -0.051 ns of
  setup on one SRAM address path, since its repair came before the new
  route and its antenna round was left out (record runs/e4_eco.rst). The
  ECO's route stage now makes the antenna rounds and the route-session
  repair in its own session: in trial E5 four rounds took the 413 antenna
  nets to 0; its repair then aborted on a stale timing path (fixed,
  commit 15bef60; record runs/e5_eco.rst). The ECO branch of C13 runs
  that stage on C13's database. No views of the ECO level were written.
- The RTL is frozen at commit b63615c (plan, section 13).

The targets are compared with the measured results in the following table.
The frozen level's figures come from C13's whole sign-off run and own
checks (commit 8888247); the ECO level's from run E4 (commit d316e5b on
C11's database) where one is given.

| Target | Limit | Frozen level (C13) | ECO level |
|---|---|---|---|
| Bench, all runs | pass | 14 of 14 items, RTL and routed netlist; gatesim 18 of 18 | 14 of 14; gatesim 18 of 18 (E4) |
| Line and branch coverage | 90% | 99.8% lines, 96.6% branches | passes (E4) |
| Mutants caught | 26 of 30, 14 of 20 control | 93.3%, control 100% | passes (E4) |
| Synthesized size | at most 1.5 x 74,000 | 59,189 cells, passes | same netlist |
| Die area | at most 6,700,000 um2 | 3,266.46 x 2,050.88 um, 6,699,117 um2 | unchanged |
| Global-route overflow | 0 | 0 | 0 (E4) |
| Sign-off setup, ss | at least 0 | +0.092 ns (TNS 0) | -0.051 ns on 1 endpoint (E4) |
| Sign-off hold, ff | at least 0 | +0.032 ns | +0.029 ns (E4) |
| Port registers from the mean | 0.5 ns | 0.351 ns clk_core at ss | 0.419 ns (E4) |
| Clock-pin slew, tt | 150 ps | 142 ps, no pin over | 149 ps, no pin over (E4) |
| clk_core register skew, ss / ff | 0.625 ns | 0.623 / 0.204 ns | 0.757 / 0.232 ns, over at ss (E4, ECO timing report; not an ECO-level check) |
| clk_core mean insertion, ss / ff | 5.7 / 2.1 ns (plan 11.2) | 5.132 / 1.903 ns | 5.295 / 1.960 ns (E4) |
| SRAM clock pins from the register mean | 0.5 ns | -0.327 to +0.173 ns at ss | not read |
| Slew and load, ss | none over | 1 slew pin, 0.7509 ns (0 at tt and ff); no load pin | 230 slew pins (3 at tt); no load pin (E4) |
| Antenna | none | 0 nets | 413 nets, no antenna round (E4) |
| DRC (kit deck), router markers | 0 | 0; router 0 | 0; router 0 (E4) |
| LVS | clean | clean | clean (E4) |
| Static IR drop | 3% | 0.051% VPWR, 0.035% VGND | passes (E4) |
| Hold-buffer share | under 8% | 0.03% (20 buffers) | not run |
| Detailed route | about 1 h | 2 h 16 in all: first route, three antenna rounds, the repair and its route (6 min 41), the cores shared with another run (P11 alone: 58 min first route) | 1 h 23 for the whole block, no antenna round (E4) |

Timing figures are the sign-off's worst path at the corner named. The SRAM
has only a typical timing model, so every figure that includes an SRAM arc
is an estimate.

## Documents

- `doc/plan.rst`: the specification, with floorplan, clocking and budgets
- `doc/interface.rst`: ports, registers and ordering rules
- `doc/design_review.rst`: review findings and the test or run that covers each
- `doc/integration.rst`: outline, pins, supplies, clocks, scan and timing views for chip integration
- `runs/index.rst`: the table of runs and their records

## Tools

The project needs the installed `signoff` command, which is its sign-off:
only `SIGNOFF PASS` from it is signed off. It also uses OpenROAD and
OpenROAD-flow-scripts, Yosys with read_slang, Verilator, Icarus Verilog (the
project's own scan flush and reset simulations), KLayout with its Python
module, Python 3 and the sky130A kit with sky130_fd_sc_hd and
sky130_sram_macros, all as installed on the build machine.

## Use

    make test          # the CI run: vectors, bench, coverage, mutants, reset
                       # simulation, flow through scan stitching,
                       # signoff --early, floorplan check and failing cases
    make bench         # signoff --only lock,design,bench
    make place         # flow through detailed placement
    make route-check   # global route of the placed design (R8)
    make route         # clock trees, routing, fill, GDS and parasitics
    make signoff       # route, then side by side: the whole sign-off run
                       # (--record) and every own check of the frozen level,
                       # and the ECO with the same of the ECO level
    make own-checks    # the project's own checks on the final database
    make eco           # kit update and ECO of the frozen database
    make eco-checks    # banned cells and frozen floorplan of the ECO level
    make views         # hand-off views of both levels (make -j2 views)
    make unit-sizes    # cells and area of each unit (run S1)
    make vectors       # regenerate tb/vectors from the reference model

The build folder is `build/`. Each stage reruns when the content of its
inputs changes. `make route ROUTED_REPAIR=1` puts the repair on the routed
database (stage 5_3) between detailed routing and fill; by default fill
starts from the detailed route (runs C10, P13). Runs repeat exactly at the pinned thread counts
(`FLOW_THREADS` 8, `ROUTE_THREADS` 10 for detailed routing).
