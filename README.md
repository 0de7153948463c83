# Carport-SEQ

Carport-SEQ is the stepped-rail drive sequencer of a 256-nozzle piezo
printhead driver. It switches each nozzle between eight supply rails in up to
15 timed steps per fire cycle, refills each nozzle's next step from a bank
SRAM at 8 refills per cycle, and takes grey levels from a print-data stream
and its waveforms from a register port. It is one flat block, `carport_seq`,
on sky130 (sky130_fd_sc_hd) at 80 MHz, with 256 channels in 8 banks and eight
sky130_sram_2kbyte_1rw1r_32x512_8 macros.

![Routed layout](runs/layout_routed_c18.png)

The picture shows the routed frozen level of run C18 (met2 to met4): the
channel band along the south edge, the two SRAM rows with the access
channel between them and the column gaps that carry the north-south wires,
the control band, and the fuse keep-out in the north-east corner.

## Status

The design is release 1.1 (channel clock gates and a clk_core tree with a
tap per gate group, plan sections 4.2 and 11.1) with three reset faults
mended (plan sections 2.2 and 13). It is signed off at both levels: the
frozen level in run C18 and the ECO level in run E11, and
`signoff run --release` gave SIGNOFF PASS for both configurations in the
same build (runs/e11_eco_c18.rst). Nothing is listed in signoff/pending.
Release 1.1 is commit 8913151; the commits after it change only the
records and documents. Unlike release 1.0, its two levels were built by
three makes in one build folder, not by one `make signoff` into an empty
build (runs/e11_eco_c18.rst, section 6).

- Reset mend (commits 3d4c7f9 and 8ff63c1). The rail and fault-pin
  registers clear as `rst_core_n` asserts, the register port closes before
  its bridge half is cleared, and the grey back buffers clear one register
  ahead of the swap. The bound of every clk_core and clk_data path is 12.5
  ns. The testbench runs reset_rails, reset_transfer and reset_swap fail on
  the RTL before the mend and pass after it (runs/c18_reset_rebuild.rst).
  The frozen level was rebuilt from a clean checkout, not repaired by ECO,
  so no ECO or metal-change patch was written for the mend; every script in
  eco/ is one stage of the kit-update ECO (`make eco`).
- Frozen level, run C18 (`make route` of a clean checkout of commit
  5eeba80, signed off from a clean checkout of commit 0f13cae on that
  build, whose flow inputs are the same): SIGNOFF PASS, 29 checks, and
  every own check passed.
- ECO level, run E11 (`make signoff-eco` of a clone of commit bdaffe7 on
  C18's build; only tests, documents and configuration differ from
  5eeba80, so no flow stage was rebuilt): 29 banned instances swapped, the
  block routed again (2 h 13 min at 10 threads), SIGNOFF PASS with 30
  checks, and every own check of the ECO level passed.
- Release bars: SIGNOFF PASS for carport_seq at commit 9582ab5 (30
  checks) and for carport_seq_eco at commit 8913151 (31 checks), which
  differ from bdaffe7 only in signoff/pending and runs/signoff.csv. `make views-frozen` and
  `make views-eco` wrote and checked every hand-off view of both levels.
- Mutants: 29 of 30 caught, 20 of 20 in control logic. The mutant runs keep
  seq_reset_control as RTL, because in their netlist form Verilator clears
  its reset synchronizers one evaluation late and the bench's check of
  `rail_sel` 1 ns after `rst_core_n` then fails with no mutant on (plan
  section 12).

The logic power (total less the SRAMs' Liberty power and 6 mW estimate
each) is broken down in the following table, from the sign-off's power
check at tt_025C_1v80 on the workload.

| Figure (mW) | 1.0 frozen (R3) | 1.0 ECO (R3) | Frozen, C18 | ECO, E11 |
|---|---|---|---|---|
| Total | 132.66 | 133.51 | 111.01 | 111.55 |
| SRAM macros (Liberty and estimate) | 83.49 | 83.49 | 83.49 | 83.49 |
| Logic (goal 36.0) | 49.17 | 50.02 | 27.51 | 28.05 |
| Clock network | 30.27 | not recorded | 18.00 | 18.51 |
| Sequential | 18.30 | not recorded | 8.89 | 8.89 |
| Combinational | 0.59 | not recorded | 0.62 | 0.65 |
| Leakage | 0.14 | not recorded | 0.14 | 0.14 |

The detailed route of C18 took 1 h 58 min with 10 threads alone, and
`make route` 2 h 33 min from synthesis. The ECO's route stage took 2 h 13
min (E11), and each sign-off run 45 to 50 minutes, most of it the DRC deck.

The targets are compared with the measured results in the following table.
The frozen level's figures are C18's sign-off and own checks, and the ECO
level's E11's.

| Target | Limit | Frozen level (C18) | ECO level (E11) |
|---|---|---|---|
| Bench, all runs | pass | 17 of 17 items, 12 runs, RTL; gatesim 24 of 24 | 17 of 17; gatesim 24 of 24 |
| Line and branch coverage | 90% | 99.8% lines, 96.0% branches | the same |
| Mutants caught | 26 of 30, 14 of 20 control | 29 of 30, control 20 of 20 | the same |
| Synthesized size | at most 1.5 x 74,000 | 59,679 cells, passes | 59,679 cells |
| Die area | at most 6,700,000 um2 | 3,266.46 x 2,050.88 um, 6,699,117 um2 | unchanged |
| Logic power, tt | 36.0 mW | 27.51 mW | 28.05 mW |
| Sign-off setup, ss | at least 0 | +0.200 ns (TNS 0) | +0.054 ns (TNS 0) |
| Sign-off hold, ff | at least 0 | +0.039 ns | +0.041 ns |
| Port registers from the mean | 0.5 ns | 0.248 ns clk_core at ss (func) | 0.267 ns clk_core at ss (func) |
| Clock-pin slew, tt | 150 ps | 123.2 ps, no pin over | 128.8 ps, no pin over |
| clk_core register skew, ss / ff | 0.625 ns (plan 11.1) | 0.439 / 0.155 ns | 0.523 / 0.177 ns |
| clk_core mean insertion, ss / ff | 5.7 / 2.1 ns (plan 11.2) | 5.140 / 1.896 ns | 5.320 / 1.958 ns |
| SRAM clock pins from the register mean | 0.5 ns | -0.339 to -0.022 ns at ss | -0.433 to -0.032 ns at ss |
| Slew and load | none over | 0 slew pins, 0 load pins at every corner | 0 slew pins, 0 load pins at every corner |
| Antenna | none | 0 nets | 0 nets |
| DRC (kit deck), router markers | 0 | 0; router 0 | 0; router 0 |
| LVS | clean | clean (559,989 instances) | clean (560,488 instances) |
| Static IR drop | 3% | 0.051% VPWR, 0.035% VGND | 0.051% VPWR, 0.035% VGND |
| Hold-buffer share | under 8% | 0.03% (20 buffers) | 0.03% |
| Banned masters (ECO) | none | n/a | none (29 swapped) |

Timing figures are the sign-off's worst path at the corner named. The SRAM
has only a typical timing model, so every figure that includes an SRAM arc
is an estimate.

![Routed ECO level](runs/layout_routed_e11.png)

The picture above shows the ECO level of E11 (met2 to met4, with the
SRAMs drawn as outlines only).

## Release 1.0

Release 1.0 is commit 89f96bd: the frozen level and the ECO level, both
signed off against the same locked limits, with the hand-off views of
both levels. It was made in run R3 (record runs/r3_release.rst): one
`make signoff` of a clean checkout of 89f96bd, with an empty build
folder, built both levels and gave SIGNOFF PASS for both
configurations; `signoff run --release` then gave SIGNOFF PASS for both
in the same build, and `make views` wrote and checked every view.

- RTL frozen at b63615c; testbench, coverage and mutants as in the table.
- Frozen level: C14's database; SIGNOFF PASS (C14, R1, R2, R3) and every
  own check; release bars SIGNOFF PASS (R3).
- ECO level: the kit update (dont-use list of the dlygate and dlymetal
  families, clkbuf_1, clkinv_1 and mux2_1; +10% capacitance on li1 to met3
  in the layer RC and each corner's extraction rules) applied by
  `make eco` to the frozen database: 55 instances swapped, 86 cells
  resized, 248 buffers added (48 of them the clock balance), the block
  routed again. SIGNOFF PASS (R2, R3), every own check, release bars
  SIGNOFF PASS (R3). Outline, pins, pin order, macros, keep-out and power
  grid as in the frozen database.
- Views: GDS, abstract LEF, Liberty at ss, tt and ff (estimates where
  they rest on the SRAM's typical model), netlists with and without
  supply pins, SPEF per corner, stand-alone SDC per mode and corner, pin
  order; checked by `make views` for both levels.
- Known limits: the SRAM's timing and power are estimates (its typical
  model only); the IR drop is static with ideal supplies at the met5 pins.
- Earlier release runs: R2 (commit a4eb8be, the same RTL, scripts and
  configurations as 89f96bd) gave the same verdicts in a build that had
  started from a copy of R1's flow folder, with the ECO level's sign-off
  run a second time after the machine ran out of memory
  (runs/r2_release.rst). R3 repeats it from an empty build in one make.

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
                       # simulation, gate proof, flow through scan stitching,
                       # signoff --early, floorplan check and failing cases
    make bench         # signoff --only lock,design,bench
    make place         # flow through detailed placement
    make route-check   # global route of the placed design (R8)
    make route         # clock trees, routing, fill, GDS and parasitics
    make signoff       # route, then side by side: the whole sign-off run
                       # (--record) and every own check of the frozen level,
                       # and the ECO with the same of the ECO level
    make signoff-frozen  # the frozen level's half of make signoff
    make signoff-eco   # the ECO level's half: make eco, sign-off, eco-checks
    make own-checks    # the project's own checks on the final database
    make eco           # kit update and ECO of the frozen database
    make eco-timing    # setup and hold per clock, mode and corner before and
                       # after the ECO
    make eco-checks    # banned cells, frozen floorplan, hold-buffer share,
                       # clock trees and scan flush of the ECO level
    make views         # hand-off views of both levels (make -j2 views)
    make unit-sizes    # cells and area of each unit (run S1)
    make vectors       # regenerate tb/vectors from the reference model
    make gate-proof    # SAT: gated channel registers hold while their gate
                       # is closed (gate-proof-bad: the failing case)
    make gate-duty     # share of workload cycles in which each gate is open
    make clock-power   # logic power of the clock-tree database on the
                       # workload's gate duties, for ranking tree choices

The build folder is `build/`. Each stage reruns when the content of its
inputs changes. `make route ROUTED_REPAIR=1` puts the repair on the routed
database (stage 5_3) between detailed routing and fill; by default fill
starts from the detailed route (runs C10, P13). Runs repeat exactly at the pinned thread counts
(`FLOW_THREADS` 8, `ROUTE_THREADS` 10 for detailed routing, `ECO_THREADS`
10). A sign-off run of this block holds up to 11 GB: two side by side fit
the build machine's 48 GiB, three did not (run R2).
