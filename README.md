# Carport-SEQ

Carport-SEQ is the stepped-rail drive sequencer of a 256-nozzle piezo
printhead driver. It switches each nozzle between eight supply rails in up to
15 timed steps per fire cycle, refills each nozzle's next step from a bank
SRAM at 8 refills per cycle, and takes grey levels from a print-data stream
and its waveforms from a register port. It is one flat block, `carport_seq`,
on sky130 (sky130_fd_sc_hd) at 80 MHz, with 256 channels in 8 banks and eight
sky130_sram_2kbyte_1rw1r_32x512_8 macros.

![Placed layout](runs/layout_placed.png)

The picture shows the placed block: the channel band along the south edge,
the two SRAM rows with the access channel between them, the control band, and
the fuse keep-out in the north-east corner.

## Status

The block is **not signed off**. It has been taken through placement and
global route. Placed setup is met at the slow corner in every clock, but the
global route still leaves 124 overflows at the north face of the upper SRAM
row (run P5, commit 0c82a12, down from 5,006 in P3). Clock trees, detailed routing, GDS and the whole sign-off run are the
next milestone. What is closed and what is open is given below.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Bench, all runs | pass | 9 of 9 pass | make ci (clean clone), d6721e6 |
| Edges per fire cycle | at least 3,840 | 3,840 | bench workload, d6721e6 |
| Line and branch coverage | 90% | 99.8% lines, 96.6% branches | make ci (clean clone), d6721e6 |
| Mutants caught | 26 of 30, 14 of 20 control | 27 of 30, 20 of 20 | make ci (clean clone), d6721e6 |
| Synthesized size | at most 1.5 x 74,000 | 59,197 instances | runs P1, d6721e6 |
| Utilization at floorplan | 45% | 45.0% | runs P2, d6721e6 |
| Placed WNS clk_core (slow) | at least -0.625 ns | +0.821 ns | runs P2, d6721e6 |
| Placed WNS clk_data (slow) | at least -0.80 ns | +0.069 ns | runs P2, d6721e6 |
| Placed WNS clk_reg (slow) | at least -2.0 ns | +0.078 ns | runs P2, d6721e6 |
| Global-route overflow | 0 | 124 (open) | runs P5, 0c82a12 |
| Setup, hold, DRC, LVS, IR drop at sign-off | signoff | not run yet | |

Placed timing is from the flow's own sessions with ideal clocks, 5% derates
(10% on the SRAMs), scan flops and the setup uncertainty in. The SRAM has
only a typical timing model, so every figure that includes an SRAM arc is an
estimate. Open items stand in `signoff/pending`.

## Documents

- `doc/plan.rst`: the specification, with floorplan, clocking and budgets
- `doc/interface.rst`: ports, registers and ordering rules
- `doc/design_review.rst`: review findings and the test or run that covers each
- `runs/index.rst`: the table of runs and their records

## Tools

The project needs the installed `signoff` command, which is its sign-off:
only `SIGNOFF PASS` from it is signed off. It also uses OpenROAD and
OpenROAD-flow-scripts, Yosys with read_slang, Verilator, KLayout's Python
module, Python 3 and the sky130A kit with sky130_fd_sc_hd and
sky130_sram_macros, all as installed on the build machine.

## Use

    make test          # the CI run: vectors, bench, coverage, mutants,
                       # flow through scan stitching, signoff --early,
                       # floorplan check and its failing case
    make bench         # signoff --only lock,design,bench
    make place         # flow through detailed placement
    make groute        # flow through global route
    make vectors       # regenerate tb/vectors from the reference model

The build folder is `build/`. Runs repeat exactly at the pinned thread count
(`FLOW_THREADS`, 8).
