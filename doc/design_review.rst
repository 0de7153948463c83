.. ============================================================================
.. design_review.rst : review findings of the plan and their cover
.. ============================================================================

==========================
Carport-SEQ design review
==========================

1. Findings
===========

The plan was reviewed before design work by reading it against the
requirements and working concrete cases through it. Findings R1 to R11 came
from that review, and R12 to R15 from a second reading of the plan. Each
finding is given below with its failing case, its severity, the fix and the
test or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Verniers +6 and -4, fire phase 100, alternating rise and fall with
       dwell 50: the second edge comes at 152, not 146, because the next tick
       was taken from the last edge tick.
     - high
     - The channel keeps the class of its pending edge, and the next tick is
       edge tick + dwell + v(next) - v(pending).
     - bench run steps: verniers +15 and -16 over alternating classes for 15 steps, edge by edge
   * - R2
     - Length 2,047 and a full-bank burst at 2,030: write-backs run to 2,065
       after idle at 2,047, so a new trigger or SRAM write meets stale
       refills.
     - high
     - Matches stop at L, open requests are cancelled, and idle waits for
       every bank's pipeline to empty. Triggers and SRAM access only in idle.
     - bench run fire_end: a full-bank burst before L, triggers at E+L+3 to E+L+9, SRAM writes from E+L-8 to E+L+12; the same run passes on the routed netlist of run P8 (sign-off gatesim, four starts), and the stage-slack check gives the read and transport stages of that layout
   * - R3
     - A 6-step waveform reads the unprogrammed word 7, and a 15-step one
       wraps the 4-bit pointer to the trim word.
     - medium
     - A done flag after the last step, and step 15 is always last.
     - bench run steps: short waveforms over unwritten and bad-parity words, 15 steps without a last bit
   * - R4
     - A trigger after 10 of 16 words shifts every later frame, and
       ``pd_ready`` stays high in a core reset.
     - high
     - ``pd_last`` frames the stream, missing words fire at level 0, the rest
       of a broken frame is discarded, and the port is closed in reset.
     - bench runs frames and reset_min: trigger after 10 words, short and long frames, core and data resets in mid-frame, each followed by a checked frame
   * - R5
     - A preload before tick 0 makes a 2,047-tick cycle drop every second
       trigger at a 2,047-cycle period.
     - medium
     - The preload runs inside the fire cycle (by tick 36), and the minimum
       trigger period is L + 8.
     - bench run workload: two fire cycles of 2,047 ticks, the second triggered at E+L+8
   * - R6
     - Fire phase 2,040 with +12 wraps to tick 4, and phase 5 with -9 to
       2,044, with no fault.
     - high
     - The next tick is computed without overflow and checked for range.
     - bench run steps: fire phase 2,040 with +15 and fire phase 5 with -16
   * - R7
     - ``rst_reg_n`` in the SRAM setup window writes a mix of old and
       cleared address bits.
     - high
     - clk_core copies address and data on the synchronized toggle, and each
       crossing half is cleared by its own domain.
     - bench run reg_reset: rst_reg_n in each of core cycles 0 to 39 of an SRAM write, then the bank read back
   * - R8
     - Refill engines between the SRAM rows need about 1,880 wires across the
       lower row against about 1,180 tracks.
     - high
     - Pick, multiplexers and write-back stay in the channel band, so about
       600 wires cross.
     - run P6: global route of the placed design with no overflow, and its congestion map; run P8: no overflow after the clock trees, and detailed routing to zero markers
   * - R9
     - The bank-count rule picks 9 banks, whose 5 columns do not fit the
       core.
     - high
     - A count other than 8 reopens the floorplan.
     - first synthesis cell count and the bank-count choice (runs, placement record)
   * - R10
     - Port 1 faces away from port 0, so the upper row's trim data detours
       about 1.2 mm inside the half-cycle read window.
     - medium
     - Capture and parity at each port face, and one transport cycle.
     - bench run steps: full-bank burst at the minimum dwell of 40, checked against 38 cycles, on the RTL and on the routed netlist of run P8 (sign-off gatesim); stage-slack check on the extracted P8 layout: read and transport stages (run P8 record)
   * - R11
     - ``scan_en`` held at 1 in shift is never timed.
     - medium
     - ``scan_en`` is held at 0 in func and left free in shift.
     - sign-off timing in shift mode with scan_en free; its constraints are held by signoff --early in CI
   * - R12
     - A done channel's 11-bit tick (2,060 stored as 12) matches at tick 12
       of the next fire cycle, during the preload.
     - high
     - An armed bit: only a write-back of a valid edge arms a channel, and
       the trigger and a match disarm it.
     - bench runs fire_end and sweep: next ticks beyond L whose 11-bit remainder falls later in the same or in the next fire cycle, on every channel, with no extra edge
   * - R13
     - After ``rst_core_n``, ``pd_ready`` stays high for two clk_data edges,
       and a dropped completion toggle can be taken as an acknowledge.
     - high
     - Each reset first closes the ports and holds the other domains'
       crossing halves clear, and asserts its own domain's reset only after
       their acknowledge.
     - bench runs resets and reset_min: port-closing monitors on every reset, alone and together, at minimum length
   * - R14
     - An SRAM access admitted in the trigger's cycle meets the preload at
       port 0.
     - high
     - Acceptance is decided at the port-0 multiplexer in the cycle of use,
       and a displaced access is refused.
     - bench run fire_end: SRAM writes and reads started 0 to 19 cycles before a trigger, performed exactly when REFUSED stays clear
   * - R15
     - 2,040 + 2,047 + 15 + 16 = 4,118 wraps in 13 bits to a dwell fault.
     - high
     - The sum and its compares are 14 bits signed, and the model uses
       unbounded integers.
     - bench run steps: 2,040 + 2,047 + 15 + 16 gives done with no fault

2. Release 1.1 clocking
=======================

The clock gating and the clk_core tree of release 1.1 (plan sections 4.2,
9.1, 11.1, 11.5 and 13) were reviewed from the requirements and the plan
alone, before any route of the new design, by working the cases of gate
slew, skew between gated and ungated registers, scan shift through the new
gates, hold at ff_n40C_1v95 and the state gate's enable. The review read the
plan as it stood with one state gate over all 10 state bits. Findings C1 to
C12 are given below with the fix that followed and the test or run that
covers each.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - The new tap level adds a stage, so the mean clk_core insertion may
       pass the 5.7 ns target of section 11.2 at ss_100C_1v60 and 2.1 ns at
       ff_n40C_1v95, and the output ports lose the same time.
     - high
     - The tap level is not a stage of its own: a slice's two taps hang on
       one trunk net (run T17). Section 11.2 is derived again for the 1.1
       tree.
     - clock-tree check (mean insertion) and the sign-off's port budgets at
       both corners on the frozen route (run C15)
   * - C2
     - One chain a tap leaves up to 0.08 ns of the 0.16 ns step, the three
       gate kinds load their gates differently, and a gated tap that is
       early has nothing to lift it, so the register skew may pass 0.625 ns.
     - high
     - Every tap, gated or not, is lifted to the latest tap's mean, and
       the rounds add delay ahead of gate buffers as well as leaf buffers,
       toward the 98th percentile of the leaf arrivals (run T17: 0.254 ns
       of register skew on placement parasitics, as in release 1.0).
     - clock-tree check (register skew) at both corners on the frozen route
       (run C15)
   * - C3
     - The chain and the gate path scale differently between corners, so
       the gated and ungated registers may move apart by about 0.03 ns at
       ff_n40C_1v95, on short paths such as the grey broadcast into
       grey_back and the start pulse into the state bits.
     - medium
     - Hold is repaired after the tree with both corners loaded, with a
       0.05 ns margin, as in release 1.0.
     - the sign-off's hold at ff_n40C_1v95 in func and shift, and the
       hold-share check, on the frozen route (run C15)
   * - C4
     - Built as the setting event, the request term would keep a granted
       request set, so a channel would be refilled twice and skip an edge.
     - medium
     - The term is the request register itself, and section 4.2 names how
       each bit is cleared.
     - gate-proof (each state and grey register reloads its value whenever
       its gate's enable is low), which fails without the request term
       (gate-proof-bad); bench run steps
   * - C5
     - The grey clear term was not named, and a clear that is not a term
       of the enable would leave stale levels after a data reset.
     - medium
     - The grey gate opens on the bank's grey load, swap and clear, the
       only signals that change those registers, and the data reset clears
       them asynchronously, which needs no clock.
     - gate-proof; bench runs frames and reset_min
   * - C6
     - An armed term qualified by a run signal that is a cycle out of step
       with the bank's tick would lose the match at tick L-1.
     - medium
     - The term uses the same ``run`` and armed signals as the match.
     - gate-proof; bench runs steps and sweep
   * - C7
     - Nothing after the tree repairs a register clock pin, and the kit
       update adds capacitance on the gate buffers' nets.
     - medium
     - The state and grey gates drive 6 and 4 registers through one
       clkbuf_16, lighter than the 11 and 16 that passed in release 1.0.
     - the sign-off's clock-pin slew at tt_025C_1v80 on the frozen route
       (run C15) and on the ECO level
   * - C8
     - The plan gave no power figure for 1.1 against the 36.0 mW limit.
     - medium
     - Section 11.5 gives the clock-power figures of the ranked choices.
     - make clock-power on the clock-tree database (runs T10 to T17); the
       sign-off's power on the routed layout (run C15)
   * - C9
     - Release 1.1 changes the RTL and the tree after the freeze, so it is
       neither the frozen database of 1.0 nor an ECO of it.
     - medium
     - Section 13 makes 1.1 a new frozen design, rebuilt and signed off,
       with the kit-update ECO made again on it by the same scripts.
     - make signoff of both levels
   * - C10
     - The SRAM clock drivers' source and their 0.5 ns limit after the
       change were not stated.
     - low
     - The drivers take their clock two levels above the nearest leaf or
       tap of the new taps, and the rounds lift them toward the register
       mean as before.
     - clock-tree check (SRAM clock pins) at both corners (run C15)
   * - C11
     - Section 9.6 sent scan_mode to the clock gates, where the RTL and
       section 2.4 use scan_en.
     - low
     - Section 9.6 is corrected: scan_en drives the test enable of every
       gate.
     - the sign-off's shift-mode timing; scan-flush on the final netlist
   * - C12
     - Names and counts of the changed sections were left from 1.0 (branch
       buffers, one gate a channel, the utilization of section 9.1).
     - low
     - The sections are restated for 1.1.
     - check-floorplan (45.2% against 45 +-2%)

Run C15, the first route of the 1.1 frozen level, gave the following for
these findings. C1: the mean insertion was 5.573 ns at ss_100C_1v60 and
2.049 ns at ff_n40C_1v95, within the targets, and the clk_core port skew
0.491 ns against 0.5 ns. C2: the register skew was 0.787 ns at ss (0.268 ns
at ff) against 0.625 ns, so the finding stands and is listed in
signoff/pending. C3: hold was +0.029 ns at ff and the hold buffers took
0.04% of the cell area. C7: the worst clock pin had 148.1 ps at tt. C8: the
logic power was 28.10 mW. C10: bank 3's SRAM clk1 lay 0.523 ns below the
register mean at ss, over the 0.5 ns limit, and is listed with C2. C11:
scan flush passed on all 16 chains.

3. Release 1.1 trim on the route
================================

The trim of the clk_core taps and SRAM clock drivers in the first detailed
route (plan sections 9.7 and 11.1) was reviewed from the requirements and
the plan alone, before it was routed, by working the cases of hold at
ff_n40C_1v95 into a trimmed tap, scan shift across taps, setup out of a
trimmed tap, the skew and port registers against the mean, the SRAM clock
pins, convergence of the rounds and the kit-update ECO on the trimmed
database. The review read the rule before the cap on a tap's own latest
register was added. Findings C13 to C23 are given below with the fix that
followed and the test or run that covers each.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C13
     - A path from an untrimmed register into a register behind a trimmed
       tap loses hold at ff by the chain's fast delay (about 0.06 ns a
       clkbuf_2 on the tree's ratio), and the route session has no hold
       repair after the trim.
     - high
     - Trial T20 gave the worst hold slack into the control band's
       registers: +0.094 ns before the trim and +0.086 ns after it, with
       the block's worst hold unchanged at +0.022 ns. The route session's
       report gives hold after every round. No hold step was added.
     - hold at ff in both modes in the frozen level's sign-off (run C16)
   * - C14
     - Scan shift paths (Q to SCD) are the shortest hold paths, and they
       cross taps that the trim lifts.
     - high
     - The flow's sessions time the shift paths with scan_en free (plan
       section 9.6), so the hold figure of C13 includes them. The plan now
       says so.
     - shift-mode hold in the sign-off; scan flush on the final netlist
       (run C16)
   * - C15
     - Registers behind a trimmed tap launch later, and the last round's
       trim is followed by no repair.
     - medium
     - T20 gave the worst setup out of the control band's registers as
       +1.609 ns before and +1.600 ns after the trim. A third round is
       followed by one more extraction and the report.
     - setup at ss in the sign-off and the stage-slack check (run C16)
   * - C16
     - A tap with a wide spread can overtake the latest register and set
       off lifts elsewhere, and one wider than the line never converges.
     - medium
     - A tap's chain is capped so that its own latest register does not
       pass the latest one.
     - clock-tree check at both corners (run C16)
   * - C17
     - The stop rule leaves a third round's route unmeasured, and section
       9.7 still gave the flow a single repair and no rerouted clock net.
     - medium
     - A last extraction follows a third round, and section 9.7 is brought
       into line with the trim.
     - the route log's rounds and final figures (run C16)
   * - C18
     - The plan did not say whether the ECO runs the trim, and the ECO's
       own balance adds hold loss at ff on top of the trim's.
     - medium
     - The ECO runs unchanged and does not trim. Its clock balance lifts
       leaves (leaf buffers and gate buffers) by one clkbuf_2 where the
       updated rules leave them early.
     - the ECO level's sign-off, hold at ff in both modes, and its
       clock-tree check (ECO of run C16)
   * - C19
     - T20 is a one-round estimate on placement parasitics for the changed
       nets, and the trim was not yet routed.
     - medium
     - The plan says so. The routed figures come from the route session's
       log and the sign-off.
     - run C16
   * - C20
     - Whether an SRAM pin's own tap lift is counted was not stated, and
       the mean targets of section 11.2 leave the trim out.
     - low
     - The SRAM drivers hang above the taps (section 11.1), so a tap's
       chain does not move them. The trim raised the estimated mean from
       5.573 to 5.598 ns at ss (T20), inside the 5.7 ns target.
     - clock-tree check (SRAM pins, mean insertion) at both corners (run
       C16)
   * - C21
     - The trim moves the control band's port registers toward the mean,
       and the plan gave no port-register limit.
     - low
     - The limit is the sign-off's (within 0.5 ns of the mean with
       macros). C15's worst port register was a control-band register
       0.491 ns early, which the trim lifts.
     - the sign-off's port-skew figure (run C16)
   * - C22
     - The 0.15 ns margin was not derived.
     - low
     - Section 11.1 now gives its parts: the rounding of the chains to
       whole buffers and the route of the split nets, and the kit update's
       rise of 0.063 ns in run R2.
     - the trim's estimate against the extraction after its route (run
       C16)
   * - C23
     - Terms of the rule were loose: the number of buffers ahead of an
       SRAM driver, clock gates in the figures, where the chain stands,
       and the fast corner.
     - low
     - The bullet of section 11.1 is rewritten. The log of the trim lists
       every tap and SRAM driver with its arrivals and chain length.
     - the route log (run C16)

Runs C16 and C17 gave the following for these findings. C13 and C14: hold
at ff was +0.028 ns in the sign-off of both, shift mode included. C15:
setup at ss was +0.103 ns on the first route before any trim and stayed
there. The overshoot finding (C16) and the stop rule (C17): no tap
overtook the latest register, and the rounds ended with a round that
changed nothing. C20: the SRAM
clock pins came to -0.273 to +0.114 ns from the mean at ss and the mean
to 5.605 ns. C21: the port skew fell from 0.491 to 0.276 ns. C22: the
trim's two buffers lifted a tap by 0.32 to 0.36 ns on the route, against
0.32 ns taken. C18: the ECO of C16's database (run E9) stopped in its
route on a fault of the route repair and did not reach its clock balance,
so the ECO level's figures are still open.

4. Release 1.1 route limits
===========================

The clock-leaf split and the SRAM output buffer of the route session
(plan section 9.7) were reviewed from the requirements and the plan alone,
before they were routed, by working the cases of hold between the two
halves of a split leaf, clock-pin slew at tt after the kit update, the SRAM
read path with the new buffer, scan shift and clock gates on a split leaf,
and the rounds' stop rule. Findings C24 to C31 are given below with the
fix that followed and the test or run that covers each.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C24
     - A path between the two halves of a split leaf loses the common leaf
       buffer, so the 5% derate on that stage is no longer cancelled (10 to
       16 ps of hold at ff on the plan's stage delays), and the route
       session has no hold repair.
     - high
     - None in the flow. The route session reports hold after every
       round, and the sign-off times hold at ff in both modes.
     - hold at ff in the frozen level's sign-off (run C17)
   * - C25
     - The kit update adds up to 10% to wire capacitance, and the plan did
       not say that the ECO makes the split.
     - high
     - The ECO's route makes both route limits after its clock balance
       (plan section 9.7).
     - clock-pin slew at tt in the ECO level's sign-off (run E11)
   * - C26
     - The 0.225 ns target at ss rests on one net's ratio of ss to tt
       slew.
     - medium
     - Kept. It lies 8% under the 0.244 ns that gave 150.51 ps in run
       C16, and the sign-off measures tt itself.
     - clock-pin slew at tt in the sign-off (run C17)
   * - C27
     - A split in the last round is not rebalanced, and the new input pin
       delays every sibling leaf on the net.
     - medium
     - The route session's last extraction reports the skew.
     - clock-tree check at both corners (run C17)
   * - C28
     - The buf_4 after an SRAM output adds delay to the read path, and the
       plan gives no slack for that stage.
     - medium
     - The route repair's setup step sizes cells on paths under 0.05 ns
       in the next round.
     - setup at ss and the stage-slack check (run C17)
   * - C29
     - The rounds' stop test read only the timer's count of load
       violations, which missed C16's SRAM pin.
     - medium
     - The macro-load step reads the worst load slack itself, so a round
       that leaves a macro pin within 10% of its limit changes it.
     - load check in the sign-off (run C17)
   * - C30
     - Which driver keeps a clock gate on a split leaf, and whether a
       gate's pin can start a split, were not stated.
     - medium
     - Only register clock pins start a split. Every load of the leaf
       net, clock gates included, joins the half on its side of the
       median.
     - clock-tree check (run C17)
   * - C31
     - Leaf, axis and the odd register were not defined, and the new
       driver stands beside the old one rather than at its half's centre.
     - low
     - A leaf is any buffer that drives register clock pins. The median
       is taken along the longer side of the loads' box, and the far half
       takes the odd one. The driver stands beside the old one, so that
       the leaf net's guides hold both halves.
     - the route log (run C17)

Run C17 gave the following for these findings. C24: hold at ff was
+0.028 ns in the sign-off, as in C16 before the split. C26: the worst
clock pin read 142.5 ps at tt (C16: 150.51 ps). C27: the skew was 0.437
ns at ss and 0.177 ns at ff. C28: setup at ss was +0.103 ns and the
stage-slack check passed. C29: the load check passed at every corner.
C25: the ECO of C18's database (run E11) made both route limits after its
clock balance (one buffer on an SRAM output), and the worst clock pin read
128.8 ps at tt in the ECO level's sign-off, with none over 150 ps (release
1.0's ECO level, before the split: 149.7 ps).

5. Reset mend
=============

The reset change of plan section 2.2 (rail and fault-pin registers cleared
from the pin, the register port closed before its bridge half is cleared,
the grey clear ahead of the swap) and the 12.5 ns bound of section 6.2 were
reviewed from the requirements, the plan and the interface specification
alone. The cases worked were a core reset in each phase of a fire cycle
with an SRAM access in flight, the core and register resets together, the
port's opening after a core reset, ``rst_data_n`` at each offset from a
trigger, and the minimum reset lengths with clocks 5% slow. The review read
the first form of the change (commit 3d4c7f9). Findings C32 to C41 are
given below with the fix that followed and the test or run that covers
each.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C32
     - A completion loaded at the edge at which the closing is first seen
       gives ``reg_ack`` for one clk_reg cycle, which then falls with
       ``reg_req`` still 1, and the interface did not say so.
     - high
     - The interface (section 3.3) states that a port closed by
       ``rst_core_n`` lowers ``reg_ack`` while ``reg_req`` is 1. Plan
       section 2.2 gives the closing edge.
     - bench run reset_transfer (both outcomes seen)
   * - C33
     - The fire control cleared at the pin, while the banks' copies of its
       state are cleared only by the internal reset: the copies sample an
       asynchronous change, and the idle copy selects the SRAM's port-0
       access, so a register write in flight could reach the macro with
       unstable controls.
     - high
     - Only the rail and fault-pin registers, which drive only output
       ports, clear at the pin. The fire control is back on the internal
       core reset (commit 8ff63c1).
     - bench runs reset_rails and resets; crossings in the sign-off
   * - C34
     - The acknowledge from clk_reg taken one edge after the hold
       lengthened the core reset's handshake, and the plan's "at least
       twice the need" no longer held for 400 ns.
     - medium
     - The acknowledge is the synchronized hold again, since the closed
       port freezes the bridge half. Plan section 2.3 gives each reset's
       edge count and need at 5% slower clocks (at least 1.8 times).
     - bench run reset_min at the minimum lengths
   * - C35
     - ``rst_data_n`` near E after part of a frame gives the swap's own
       outcome (UNDERRUN with the received words used), which neither
       listed outcome covered.
     - medium
     - The interface's row (section 5) names the swap's outcome without
       the reset as one of the two.
     - bench run reset_swap
   * - C36
     - The 12.5 ns bound equals the shortest time between read-pointer
       changes, so a clock skew between two pointer flops eats into it.
     - medium
     - None. The bound is the one that the pointer's rule asks for, and
       the routed paths are far shorter than the bound.
     - crossing paths in the sign-off's timing (func, ss)
   * - C37
     - The 8-cycle transfer bound counted from the first sample of
       ``reg_req`` fails for a request raised while the port is closed.
     - low
     - The bound counts from the later of that sample and the port's
       opening (interface section 3.3).
     - bench runs resets and reset_transfer (register port monitor)
   * - C38
     - With the clear a delayed copy of the hold, the port opened an edge
       before the clear ended, and a request seen there was launched an
       edge later.
     - low
     - The port stays closed while the clear is on (commit 8ff63c1).
     - bench runs resets and reset_min
   * - C39
     - No ordering row for ``rst_core_n`` during an SRAM write.
     - low
     - Row added to the interface's section 5.
     - bench run reset_transfer (held SRAM write)
   * - C40
     - A grey word in the broadcast pipeline at the clear's first cycle
       takes priority over it in the channel.
     - low
     - None. The clear stays on for the whole data hold, so the back level
       is cleared at the next edge.
     - bench run reset_swap
   * - C41
     - "Core hold" was not defined, nor whether a domain acknowledges
       while its own reset is held.
     - low
     - Plan section 2.2 defines the holds and states that the acknowledge
       is returned in either case.
     - bench run reset_min (resets together)

Run C18 gave the following for these findings. C33: the bench, the gate
simulations of the synthesized and final netlists and the crossings check
passed with the fire control on the internal reset. C36: the read pointer's
paths into clk_data are 0.985 to 1.242 ns at ss, against the 12.5 ns bound.
C34 and C38: the runs reset_min and resets passed at the minimum lengths.
