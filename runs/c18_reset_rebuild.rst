.. ============================================================================
.. c18_reset_rebuild.rst : reset mend and the frozen level's rebuild C18
.. ============================================================================

==================================
Run C18: reset mend and rebuild
==================================

1. Faults and mend
==================

Three faults broke port rules of the interface specification when a reset
met traffic. Each has a testbench run that fails on the RTL of commit
21e46c0 and passes after the mend (commits 3d4c7f9 and 8ff63c1).

===============  ==========================================================
Run              Failure on 21e46c0
===============  ==========================================================
reset_rails      ``channel 0 drives rail 7 after clk_core edge 3 of a core
                 reset``, and both fault pins still 1, up to edge 9 or 10
                 in each of six resets
reset_transfer   ``register port: reg_rdata changed from 00000000 to
                 0000007c without an acknowledge`` (15 reads and 4 writes
                 of the sweep)
reset_swap       ``rst_data_n -12.500 ns after E: frame used but UNDERRUN
                 is 1``, at every offset from -1.0 to -0.1 cycles
===============  ==========================================================

The rail registers and the two fault-pin registers waited for the internal
core reset, which asserts only after the acknowledges from clk_data and
clk_reg. They now clear on core_stop_n, a reset synchronizer on the pin
ANDed with the internal reset. The first form of the mend (3d4c7f9) also put
the fire control on core_stop_n. The review of the change (design review,
section 5, C33) showed that the banks' copies of the fire state, cleared
only by the internal reset, would then sample an asynchronous change, and
the first build of 3d4c7f9 was stopped at its clock-tree stage. Commit
8ff63c1 keeps the fire control on the internal reset.

In the register port the closing came from the clk_reg sample of the pin
and the clear of the bridge half from the synchronized core hold. When both
changed at one edge a completion loaded reg_rdata while the clear removed
reg_ack. The port now closes on either synchronizer and the half is cleared
one clk_reg edge after the hold, with the port held closed while the clear
is on.

The grey back buffers were cleared two registers after the data hold and
the swap passed one register, so a swap sampled at the edge after the frame
state was cleared still moved the frame's levels to the front and set
UNDERRUN. grey_clear is now the hold itself.

The SDC bounds every clk_core to clk_data path by 12.5 ns, the clk_core
period, because the read pointer can change on consecutive clk_core edges.
The FIFO entries' waiver gives the true reason in both configurations.

2. Tests
========

The testbench checks ``rail_sel`` and both fault pins 1 ns after every fall
of ``rst_core_n`` and at every clk_core edge from the third on, and the
register port monitor excuses a change of ``reg_rdata`` only after
``rst_reg_n``. The runs reset_rails, reset_transfer and reset_swap were added
(plan section 12). reset_transfer also releases ``rst_reg_n`` at every 1 ns
phase of clk_reg at 40 and 42 ns with a request held high.

The sign-off's mutant check on commit a5777ae caught 29 of 30 mutants and 20
of 20 in control logic. Two earlier draws had left survivors that then got
tests: the core-stop synchronizer's second stage without its reset, and
clk_reg inverted in the reset control. With the check of the rails 1 ns after
the fall, the bench failed with no mutant on in the netlist form of the
mutant runs, because Verilator sees a reset derived from the mutant select
only at the next evaluation (a probe build showed the second stage clearing
after the first). seq_reset_control is therefore kept as RTL in those runs.

3. Builds
=========

The first build of 3d4c7f9 was stopped at its clock-tree stage when the
review found C33. The first build of 8ff63c1 stopped in its global-route
stage:

.. code-block:: text

   u_print_rx/fifo\[1\]\[14\]$_DFFE_PP_/SCE   -1.271 -> -0.341 ns (4_2, 475 endpoints)
   worst slack max -0.382
   [ERROR ANT-0008] No detailed or global routing found. Run global_route or detailed_route first.

The new 12.5 ns bound of clk_core to clk_data also held scan_en, which the
flow's sessions time against all three clocks, and its buffer tree to the
FIFO's scan-enable pins needs more than the 10 ns left after the input
delay. The global-route stage spent 49 min repairing those paths, and its
antenna round then stopped on ANT-0008. Commit 5eeba80 bounds scan_en into
clk_data by one clk_data period in the flow mode only. On that build's
clock-tree database the worst such path then had +3.21 ns.

4. Run C18
==========

``make route`` of a clean checkout of commit 5eeba80 into an empty build
folder, with ``FLOW_THREADS`` 8 and ``ROUTE_THREADS`` 10. The sign-off and
the own checks are ``make signoff-frozen JOBS=8`` of a clean checkout of
commit 0f13cae on the same build. Between the two commits only the
testbench, the vectors in tests/cases, the documents and the sign-off
configuration changed, so every flow stage was taken as built.

The stage times were as follows. The clock-repair stage took 55 s, where
the scan_en paths had held it for 15 min in the stopped build.

==================  ==========
Stage               Time
==================  ==========
3_1_global_place    12 min 09
4_2_clock_repair    55 s
5_1_global_route    9 min 26
5_2_detail_route    1 h 58 min
make route in all   2 h 33 min
==================  ==========

The route session's first repair on its own extraction resized 10 cells and
added 78 buffers, and the clock trim added 6 buffers:

.. code-block:: text

   route_repair: after sizing: 0 slew and 0 load pins over, setup WNS 0.1961 ns, hold WNS 0.0356 ns
   clock trim: skew 0.523 ns, mean 5.129 ns; taps with a register before 4.843 ns get buffers
   route_limits: g_bank[1].u_bank/u_memory/u_sram/u_macro/dout0[31], capacitance slack 2.52 fF of 27.56 fF, buffer macro_buf_170 drives 4 loads
   clock trim: skew 0.439 ns, mean 5.140 ns; taps with a register before 4.839 ns get buffers
   route_repair: after the route: 0 slew and 0 load pins over, setup WNS 0.2005 ns, hold WNS 0.0356 ns

The sign-off gave SIGNOFF PASS with 29 checks, and every own check passed:

.. code-block:: text

   PASS  slack        45 of 45 items passed, 389 s
   PASS  drc          3 of 3 items passed, 1902 s
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF PASS carport_seq: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   PASS  clk_core register skew 0.439 ns at slow (limit 0.625 ns)
   PASS  hold buffers take 0.03% of the standard-cell area (limit under 8%)

The main figures against run C17, the frozen level of release 1.1 before
the mend, are given in the following table.

=================================  ============  ============
Figure                             C17           C18
=================================  ============  ============
Setup at ss (func)                 +0.103 ns     +0.200 ns
Hold at ff                         +0.028 ns     +0.039 ns
Logic power at tt                  28.19 mW      27.51 mW
Clock-network power                18.65 mW      18.00 mW
clk_core register skew, ss / ff    0.437 /       0.439 /
                                   0.177 ns      0.155 ns
Mean insertion, ss / ff            5.605 /       5.140 /
                                   2.060 ns      1.896 ns
SRAM clock pins from the mean      -0.273 to     -0.339 to
                                   +0.114 ns     -0.022 ns
Port skew (clk_core, ss)           0.276 ns      0.265 ns
Clock-pin slew at tt               142.5 ps      123.2 ps
Cell area                          747,732 um2   744,532 um2
Synthesized cells                  59,957        59,679
DRC, LVS                           0, clean      0, clean
=================================  ============  ============

The read pointer's paths into clk_data, bounded by 12.5 ns, are 0.985 to
1.242 ns long at ss on C18's extraction (an own STA session on the final
database, func mode), so their bits arrive within 0.26 ns of each other.
The scan flush shifted 11,141 flops in 16 chains with 0 wrong bits.

5. Not run
==========

The ECO level of this design was not built: the kit-update ECO of C18's
database, its sign-off and own checks, the hand-off views of both levels
and ``signoff run --release``. The ECO route took 2 h 43 min for release
1.0, which did not fit after C18 in the same session. It stands in
signoff/pending as eco-level.

The ECO level of C18's database was built and signed off later, in run E11
(record e11_eco_c18.rst).
