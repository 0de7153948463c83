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

The frozen level is **signed off**. The ECO level is **not signed off**,
and release 1.0 has not been made.

- Frozen level. Run C14, `make signoff` of a clean checkout of commit
  fce1e75, gave SIGNOFF PASS for `carport_seq`, and every own check passed
  (record runs/c14_clean_build.rst). Run R1, `make signoff` of a clean
  checkout of commit f833cf0 (the same flow scripts), built the same
  database byte for byte, and its sign-off and every own check passed
  again (runs/r1_release_run.rst). The release bars of `carport_seq`
  (`signoff run --release`) passed on C14's build (trial RP1, same
  record). What closed
  the level is the repair on the extracted route in the router's own
  session (`flow/route_repair.tcl`, plan section 9.7).
- ECO level. Run E8, the ECO of commit f833cf0 on C14's database
  (runs/e8_eco.rst): 55 banned instances swapped, none left; the block
  routed again with five antenna rounds and three repairs in the route's
  session; its sign-off passed 28 checks and failed on 4 slew pins at ss,
  0.7589 ns against 0.75 ns, on one short register net in bank 2 that the
  repair could not split. Commit 1b57171 buffers such a net beside its
  driver. Its ECO, run in R1's build on the same frozen database, read 0
  slew pins, setup +0.057 ns and hold +0.031 ns after one repair, and a
  sign-off of that ECO level run by hand passed every check but the record (its
  clone's runs/signoff.csv held E7's rows; 29 checks passed, DRC 0, LVS
  clean, setup +0.059 ns, hold +0.031 ns) (record
  runs/r1_release_run.rst, section 6). The ECO level is signed off only
  by the whole `make signoff` of the release run, which has not been run.
- Open (signoff/pending): the ECO level's clk_core register skew, 0.720
  ns at ss (0.711 ns in E8) against the plan's 0.625 ns for the built
  trees. The ECO does not balance the trees, and the updated capacitance
  alone takes the frozen route to 0.687 ns.
- Hand-off views of both levels have been written and checked (`make
  views`: C14's and E8's databases). The integration notes are in
  doc/integration.rst.
- The RTL is frozen at commit b63615c (plan, section 13).

The targets are compared with the measured results in the following table.
The frozen level's figures come from C14's sign-off and own checks (commit
fce1e75), which R1 repeated to the figure; the ECO level's from run E8
(commit f833cf0 on C14's database).

| Target | Limit | Frozen level (C14, R1) | ECO level (E8) |
|---|---|---|---|
| Bench, all runs | pass | 14 of 14 items, RTL and routed netlist; gatesim 18 of 18 | 14 of 14; gatesim 18 of 18 |
| Line and branch coverage | 90% | 99.8% lines, 96.6% branches | passes |
| Mutants caught | 26 of 30, 14 of 20 control | 93.3%, control 100% | passes |
| Synthesized size | at most 1.5 x 74,000 | 59,189 cells, passes | same netlist |
| Die area | at most 6,700,000 um2 | 3,266.46 x 2,050.88 um, 6,699,117 um2 | unchanged (frozen comparison passes) |
| Global-route overflow | 0 | 0 | 0 |
| Sign-off setup, ss | at least 0 | +0.092 ns (TNS 0) | +0.077 ns (TNS 0) |
| Sign-off hold, ff | at least 0 | +0.032 ns | +0.031 ns |
| Port registers from the mean | 0.5 ns | 0.351 ns clk_core at ss | 0.405 ns clk_core at ss |
| Clock-pin slew, tt | 150 ps | 142 ps, no pin over | 149.7 ps, no pin over |
| clk_core register skew, ss / ff | 0.625 ns (plan 11.1) | 0.624 / 0.204 ns | 0.711 / 0.221 ns, over at ss |
| clk_core mean insertion, ss / ff | 5.7 / 2.1 ns (plan 11.2) | 5.133 / 1.903 ns | 5.281 / 1.955 ns |
| SRAM clock pins from the register mean | 0.5 ns | -0.327 to +0.174 ns at ss | -0.366 to +0.127 ns at ss |
| Slew and load | none over | 0 slew pins, 0 load pins at every corner | 4 slew pins at ss, worst 0.7589 ns; no load pin |
| Antenna | none | 0 nets | 0 nets |
| DRC (kit deck), router markers | 0 | 0; router 0 | 0; router 0 |
| LVS | clean | clean | clean |
| Static IR drop | 3% | 0.051% VPWR, 0.035% VGND | 0.051% VPWR, 0.035% VGND |
| Hold-buffer share | under 8% | 0.03% (20 buffers) | 0.03% (20 buffers) |
| Banned masters (ECO) | none | n/a | none (55 swapped) |
| Detailed route | about 1 h | R1: 1 h 50 in all (first route, three antenna rounds, the repair and its route), beside E8 | 2 h 51 for the whole block with five antenna rounds and three repairs, beside R1 |

Timing figures are the sign-off's worst path at the corner named. The SRAM
has only a typical timing model, so every figure that includes an SRAM arc
is an estimate.

## Release 1.0

Release 1.0 is to be the frozen level and the ECO level of one commit,
both signed off by one `make signoff` of a clean checkout, with the
hand-off views of both levels and `signoff run --release` recorded on
both configurations. It has not been made, because the ECO level is not
signed off. What the release holds, as it stands:

- RTL frozen at b63615c; testbench, coverage and mutants as in the table.
- Frozen level: signed off (C14, R1); views written and checked (C14's
  database).
- ECO level (kit update: nine banned masters, +10% wire capacitance on
  li1 to met3): 55 instances swapped, 81 cells resized and 200 buffers
  added in the route's repairs, the whole block routed again; not signed
  off by a whole `make signoff` yet (E8: 4 slew pins; the ECO of 1b57171
  in R1's build passed every check but the record in a preview); views
  written and checked (E8's and R1's ECO databases).
- Known limits: the SRAM's timing and power rest on its typical model
  (estimates); the ECO level's clk_core register skew is over the plan's
  limit for the built trees (table).
- Release run: R1 is the build of a clean checkout, begun empty at the
  start of a session; its frozen level is built and signed off, and its
  ECO was running at the end of the session. `signoff run --release` has
  not been run on it.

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
    make eco-checks    # banned cells, frozen floorplan, hold-buffer share,
                       # clock trees and scan flush of the ECO level
    make views         # hand-off views of both levels (make -j2 views)
    make unit-sizes    # cells and area of each unit (run S1)
    make vectors       # regenerate tb/vectors from the reference model

The build folder is `build/`. Each stage reruns when the content of its
inputs changes. `make route ROUTED_REPAIR=1` puts the repair on the routed
database (stage 5_3) between detailed routing and fill; by default fill
starts from the detailed route (runs C10, P13). Runs repeat exactly at the pinned thread counts
(`FLOW_THREADS` 8, `ROUTE_THREADS` 10 for detailed routing).
