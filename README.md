# Carport-SEQ

Carport-SEQ is the stepped-rail drive sequencer of a 256-nozzle piezo
printhead driver. It switches each nozzle between eight supply rails in up to
15 timed steps per fire cycle, refills each nozzle's next step from a bank
SRAM at 8 refills per cycle, and takes grey levels from a print-data stream
and its waveforms from a register port. It is one flat block, `carport_seq`,
on sky130 (sky130_fd_sc_hd) at 80 MHz, with 256 channels in 8 banks and eight
sky130_sram_2kbyte_1rw1r_32x512_8 macros.

![Routed layout](runs/layout_routed.png)

The picture shows the routed block of the frozen level (run C14, met2 to
met4): the channel band along the south edge, the two SRAM rows with the
access channel between them and the column gaps that carry the north-south
wires, the control band, and the fuse keep-out in the north-east corner.
The same view of release 1.1's frozen level (run C17) is
runs/layout_routed_1_1.png.

## Status

Release 1.0 (commit 89f96bd, run R3) is signed off at both levels. Release
1.1, which cuts the clock network's power, is signed off at the frozen
level (run C17) and **not yet at the ECO level**.

- Release 1.1 puts the channels' state and grey registers behind two new
  clock gates each (plan section 4.2) and builds the clk_core tree with a
  tap for the gates and a tap for the ungated registers in each slice
  (plan section 11.1). The choices were ranked on the clock-tree stage
  (runs T10 to T17, runs/t10_clock_power.rst).
- The taps are balanced on placement parasitics, and on the route the
  control band's arrived 0.40 to 0.51 ns early (run C15, skew 0.787 ns).
  The route session now trims them with clkbuf_2 chains on its own
  extraction, splits clock leaves and buffers SRAM outputs that come close
  to their limits, and routes the changes again (plan sections 9.7 and
  11.1, runs C16 and C17, runs/c16_trim_1_1.rst).
- Frozen level, run C17 (commit 01a0cd0): SIGNOFF PASS, 29 checks, and
  every own check passed. Logic power 28.19 mW against the goal of 36.0
  mW (release 1.0: 49.17 mW), setup +0.103 ns at ss, hold +0.028 ns at
  ff, clk_core register skew 0.437 ns at ss (limit 0.625 ns), port skew
  0.276 ns, clock-pin slew 142.5 ps at tt, DRC 0, LVS clean.
- ECO level: not signed off for 1.1. The ECO of C16's database (run E9)
  stopped in its second repair round on a fault of the route repair,
  which commit 1f815b8 corrects; the ECO of C17's database (E10) was
  stopped before its route ended. Open in signoff/pending: the ECO
  level's power goal (release 1.0's ECO level: 50.02 mW).
- Not yet run for 1.1: the ECO level's route and sign-off, one clean
  `make signoff` of both levels, `make views` and `signoff run
  --release`.

The logic power (total less the SRAMs' Liberty power and 6 mW estimate
each) is broken down in the following table, from the sign-off's power
check at tt_025C_1v80 on the workload. Release 1.0's ECO level gave 133.51
mW in all (50.02 mW of logic) in run R3; its split and 1.1's ECO level
are not available.

| Figure (mW) | 1.0 frozen (R3) | 1.1 frozen (C17) |
|---|---|---|
| Total | 132.66 | 111.68 |
| SRAM macros (Liberty and estimate) | 83.49 | 83.49 |
| Logic (goal 36.0) | 49.17 | 28.19 |
| Clock network | 30.27 | 18.65 |
| Sequential | 18.30 | 8.88 |
| Combinational | 0.59 | 0.65 |
| Leakage | 0.14 | 0.14 |

The detailed route of 1.1's frozen level took 1 h 09 min with 10 threads
alone (C16, three repair rounds in the session) and 1 h 37 min beside an
ECO route (C17); release 1.0's took 1 h 47 min in R3. The ECO level's
route of 1.1 has not been timed to its end (E9 stopped after 2 h 10
min); release 1.0's took 2 h 43 min in R3.

Release 1.0, as signed off:

- Run R3, one `make signoff` of a clean checkout of commit 89f96bd into an
  empty build folder, built both levels and gave SIGNOFF PASS for
  `carport_seq` and for `carport_seq_eco` against the same locked limits,
  and every own check of both levels passed (record runs/r3_release.rst).
- Frozen level. Run C14 (`make signoff` of a clean checkout of commit
  fce1e75) first signed it off (runs/c14_clean_build.rst); R1, R2 and R3
  built the same database byte for byte. What closed the level is the
  repair on the extracted route in the router's own session
  (`flow/route_repair.tcl`, plan section 9.7).
- ECO level (kit update: nine banned masters, +10% wire capacitance on
  li1 to met3). Run R2, the ECO of commit a4eb8be on that database, first
  signed it off (runs/r2_release.rst); R3 built the same ECO database byte
  for byte: 55 banned instances swapped, none left; the block routed
  again with one repair in the route's session and a clock balance of 48
  buffers ahead of the control band's clk_core leaves, which took the
  register skew from 0.720 to 0.555 ns at ss.
- Release 1.0: `signoff run --release` gave SIGNOFF PASS on both
  configurations in R3's build (runs/r3_release.rst, section 6).
- At release 1.0 nothing was open in signoff/pending. The SRAM's timing and power rest on
  its typical model, so every figure with an SRAM arc is an estimate.
- Hand-off views of both levels are written and checked by `make views`
  in R3's build; the integration notes are in doc/integration.rst.
- The RTL of 1.0 is frozen at commit b63615c; release 1.1 changes
  seq_channel only (plan, section 13).

The targets are compared with the measured results in the following table.
The frozen level's figures come from C14's sign-off and own checks (commit
fce1e75), which R1, R2 and R3 repeated to the figure; the ECO level's from
run R2 (commit a4eb8be on that database), which R3 (commit 89f96bd)
repeated to the figure.

| Target | Limit | Frozen level (C14, R1, R2, R3) | ECO level (R2, R3) |
|---|---|---|---|
| Bench, all runs | pass | 14 of 14 items, RTL and routed netlist; gatesim 18 of 18 | 14 of 14; gatesim 18 of 18 |
| Line and branch coverage | 90% | 99.8% lines, 96.6% branches | passes |
| Mutants caught | 26 of 30, 14 of 20 control | 93.3%, control 100% | passes |
| Synthesized size | at most 1.5 x 74,000 | 59,189 cells, passes | same netlist |
| Die area | at most 6,700,000 um2 | 3,266.46 x 2,050.88 um, 6,699,117 um2 | unchanged (frozen comparison passes) |
| Global-route overflow | 0 | 0 | 0 |
| Sign-off setup, ss | at least 0 | +0.092 ns (TNS 0) | +0.059 ns (TNS 0) |
| Sign-off hold, ff | at least 0 | +0.032 ns | +0.031 ns |
| Port registers from the mean | 0.5 ns | 0.351 ns clk_core at ss | 0.254 ns clk_core at ss |
| Clock-pin slew, tt | 150 ps | 142 ps, no pin over | 149.7 ps, no pin over |
| clk_core register skew, ss / ff | 0.625 ns (plan 11.1) | 0.624 / 0.204 ns | 0.555 / 0.164 ns |
| clk_core mean insertion, ss / ff | 5.7 / 2.1 ns (plan 11.2) | 5.133 / 1.903 ns | 5.289 / 1.958 ns |
| SRAM clock pins from the register mean | 0.5 ns | -0.327 to +0.174 ns at ss | -0.375 to +0.130 ns at ss |
| Slew and load | none over | 0 slew pins, 0 load pins at every corner | 0 slew pins, 0 load pins at every corner |
| Antenna | none | 0 nets | 0 nets |
| DRC (kit deck), router markers | 0 | 0; router 0 | 0; router 0 |
| LVS | clean | clean | clean |
| Static IR drop | 3% | 0.051% VPWR, 0.035% VGND | 0.051% VPWR, 0.035% VGND |
| Hold-buffer share | under 8% | 0.03% (20 buffers) | 0.03% (20 buffers) |
| Banned masters (ECO) | none | n/a | none (55 swapped) |
| Detailed route | about 1 h | R3: 1 h 47 in all (first route, three antenna rounds, the repair and its route), alone | R3: 2 h 43 for the whole block, five antenna rounds, one repair and the clock balance, beside the frozen level's sign-off |

Timing figures are the sign-off's worst path at the corner named. The SRAM
has only a typical timing model, so every figure that includes an SRAM arc
is an estimate.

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
