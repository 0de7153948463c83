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

The frozen level is **signed off**: run C14, `make signoff` of a clean
checkout of commit fce1e75, gave SIGNOFF PASS for `carport_seq`, and every
own check passed (record runs/c14_clean_build.rst). The ECO level is
**not signed off**, and release 1.0 has not been made.

- Frozen level (C14). Every check of the sign-off passes (28 checks;
  slack, electrical, clocks, DRC, LVS, antenna, routing, IR drop, power,
  equivalence, crossings, the bench on the routed netlist, coverage and
  mutants among them). What closed it: the repair on the extracted route
  in the router's own session (`flow/route_repair.tcl`, plan section
  9.7), after the antenna rounds: it sizes drivers of nets over 0.675 ns,
  sizes cells on paths under 0.05 ns of setup, buffers the nets that
  sizing leaves over 0.675 ns (67 in C14), and the router then converges
  in the same session. Before it: C11 (f4be826) failed by 0.0001 ns of
  setup and 57 slew pins, C12 (9d286f0) stopped in the route after the
  repair, C13 (8888247) failed on one slew pin at 0.7509 ns, on a net that
  the repair then buffered only over 0.75 ns.
- ECO level. Run E7, the ECO branch of C13 (scripts of 8888247 on C13's
  database): 55 banned instances swapped (none left), the block routed
  again to 0 markers with five antenna rounds in the route's session (0
  antenna nets), one repair round; its sign-off passes the frozen
  comparison, antenna, clocks and LVS but fails on 4 slew pins at ss
  (worst 0.7551 ns) and -0.080 ns of setup on bank 7's SRAM address path
  (record runs/c13_clean_build.rst, section 7). The repair now runs again
  while the extracted route misses a limit (commit 9f7abdb), not yet run.
  The ECO was not run on C14's database: its branch of C14 was stopped in
  its first stage for lack of time. No views of the ECO level were
  written.
- The RTL is frozen at commit b63615c (plan, section 13).

The targets are compared with the measured results in the following table.
The frozen level's figures come from C14's whole sign-off run and own
checks (commit fce1e75); the ECO level's from run E7 (commit 8888247 on
C13's database).

| Target | Limit | Frozen level (C14) | ECO level (E7) |
|---|---|---|---|
| Bench, all runs | pass | 14 of 14 items, RTL and routed netlist; gatesim 18 of 18 | 14 of 14; gatesim 18 of 18 |
| Line and branch coverage | 90% | 99.8% lines, 96.6% branches | passes |
| Mutants caught | 26 of 30, 14 of 20 control | 93.3%, control 100% | passes |
| Synthesized size | at most 1.5 x 74,000 | 59,189 cells, passes | same netlist |
| Die area | at most 6,700,000 um2 | 3,266.46 x 2,050.88 um, 6,699,117 um2 | unchanged (frozen comparison passes) |
| Global-route overflow | 0 | 0 | 0 |
| Sign-off setup, ss | at least 0 | +0.092 ns (TNS 0) | -0.080 ns on 1 endpoint |
| Sign-off hold, ff | at least 0 | +0.032 ns | +0.029 ns |
| Port registers from the mean | 0.5 ns | 0.351 ns clk_core at ss | 0.398 ns clk_core at ss |
| Clock-pin slew, tt | 150 ps | 142 ps, no pin over | 149 ps, no pin over |
| clk_core register skew, ss / ff | 0.625 ns | 0.624 / 0.204 ns | not read (no ECO-level check) |
| clk_core mean insertion, ss / ff | 5.7 / 2.1 ns (plan 11.2) | 5.133 / 1.903 ns | not read |
| SRAM clock pins from the register mean | 0.5 ns | -0.327 to +0.174 ns at ss | not read |
| Slew and load, ss | none over | 0 slew pins, 0 load pins at every corner | 4 slew pins, worst 0.7551 ns; no load pin |
| Antenna | none | 0 nets | 0 nets |
| DRC (kit deck), router markers | 0 | 0; router 0 | 0; router 0 |
| LVS | clean | clean | clean |
| Static IR drop | 3% | 0.051% VPWR, 0.035% VGND | passes |
| Hold-buffer share | under 8% | 0.03% (20 buffers) | not run |
| Detailed route | about 1 h | 2 h 39 in all: first route, three antenna rounds, the repair and its route (12 min 01 and one antenna round), the cores shared with another run (P11 alone: 58 min first route) | 3 h 16 for the whole block with five antenna rounds and the repair, at a lower priority beside C14 |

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
