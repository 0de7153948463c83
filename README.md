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

The block is **not signed off**. The first full pass (run P8, commit
979a5b9) took it to GDS and through the whole sign-off run in func and shift
at every corner. The verdict was SIGNOFF FAIL: 25 checks pass, among them
DRC, LVS, routing, IR drop, equivalence, crossings and the bench on the
routed netlist, while antenna, slack, clocks, electrical and record fail.
A second whole run with `--record` wrote `runs/signoff.csv` for the record
check and repeated every other result. Every failing item stands in
`signoff/pending` with its figure and cause,
and the run record gives the next steps. That run was made with `make
signoff` in the working build, not from a clean checkout. The RTL is frozen
at commit b63615c (plan, section 13).

The targets are compared with the measured results in the following table.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Bench, all runs | pass | 9 of 9 pass, on the RTL and the routed netlist | P8 sign-off (bench, gatesim), 979a5b9 |
| Edges per fire cycle | at least 3,840 | 3,840 | P8 sign-off (goals), 979a5b9 |
| Line and branch coverage | 90% | 99.8% lines, 96.6% branches | CI, d6721e6; P8 sign-off, 979a5b9 |
| Mutants caught | 26 of 30, 14 of 20 control | 27 of 30, 20 of 20 | CI, d6721e6; P8 sign-off, 979a5b9 |
| Synthesized size | at most 1.5 x 74,000 | 59,189 cells | P8 sign-off (size), 979a5b9 |
| Utilization at floorplan | 45% | 45.0% (46% routed) | P6, P8 |
| Global-route overflow | 0 | 0 | P6 (placed), P8 (after the tree) |
| Setup WNS clk_core / clk_data / clk_reg (ss) | at least 0 | +0.505 / +4.766 / +15.181 ns, TNS 0 | P8 flow extraction, 979a5b9 |
| Hold WNS clk_core / clk_data / clk_reg (ff) | at least 0 | -0.015 / +0.051 / +0.099 ns (15 endpoints miss) | P8 flow extraction and sign-off, 979a5b9 |
| Sign-off slack, func and shift | at least 0 | setup +0.504 ns; hold -0.015 ns at ff (15 endpoints), in both modes | P8 sign-off, 979a5b9 |
| DRC (kit deck), router markers | 0 | 0 (3 of 3 items), router 0 | P8 sign-off, 979a5b9 |
| LVS | clean | clean (10 of 10 items) | P8 sign-off, 979a5b9 |
| Static IR drop | 3% | 0.05% VPWR, 0.04% VGND (fed over every met5 strap) | P8 sign-off, 979a5b9 |
| Hold-buffer share | under 8% | 0.49% (344 buffers) | P8 own check, 979a5b9 |
| clk_core register skew (ss / ff) | 0.625 ns | 1.079 / 0.436 ns (open at ss) | P8 own check, 979a5b9 |
| Die | 1.6:1 | 3,266.46 x 2,050.88 um (core 3,246.22 x 2,029.12) | P6, P8 |

Timing figures from the flow's own extraction are the worst path of each
clock at the corner named. The SRAM has only a typical timing model, so every
figure that includes an SRAM arc is an estimate.

## Documents

- `doc/plan.rst`: the specification, with floorplan, clocking and budgets
- `doc/interface.rst`: ports, registers and ordering rules
- `doc/design_review.rst`: review findings and the test or run that covers each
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
    make signoff       # route, the whole sign-off run, then every own check
    make own-checks    # the project's own checks on the final database
    make vectors       # regenerate tb/vectors from the reference model

The build folder is `build/`. Each stage reruns when the content of its
inputs changes. Runs repeat exactly at the pinned thread counts
(`FLOW_THREADS` 8, `ROUTE_THREADS` 10 for detailed routing).
