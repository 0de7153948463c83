.. ============================================================================
.. plan.rst : Carport-SEQ specification, floorplan and clocking
.. ============================================================================

==========================================
Carport-SEQ stepped-rail drive sequencer
==========================================

1. Design
=========

Carport-SEQ drives the high-voltage switch array of a 256-nozzle piezo
printhead. Each nozzle is switched between eight supply rails in a sequence of
up to 15 steps per fire cycle. The sequencer holds each nozzle's current and
next rail, compares the time of its next edge with a shared tick counter on
every clock cycle, and switches the registered rail output on a match. A
refill engine per bank then fetches the nozzle's next step from the bank SRAM.

The block is one flat design, ``carport_seq``, on sky130 (sky130_fd_sc_hd) at
80 MHz. The channel count is 32 times the top-level parameter ``NUM_BANKS``,
which is 8 in this design (section 9.4). Every figure below is for 8 banks.

The block sits between the switch array (rail outputs), the data receiver of
the printhead (print-data stream) and the SPI slave (register port). Ports and
registers are listed in the interface specification (Carport-SEQ interface
specification, sections 2 and 4).

The main parameters are given in the following table.

=========================  ==========================================
Parameter                  Value
=========================  ==========================================
Channels                   256, in 8 banks of 32
Rails                      8 (3-bit rail number)
Steps per fire cycle       up to 15 per channel
Tick                       one clk_core cycle (12.5 ns)
Fire cycle length          1 to 2,047 ticks, programmable
Minimum dwell              40 ticks between edges of one channel
Refills                    one per bank per cycle, 8 per cycle
Grey levels                2 bits per channel, double buffered
Bank memory                one 512 x 32 SRAM per bank, 16 words a nozzle
=========================  ==========================================

2. Clocks, resets and modes
===========================

2.1 Clocks
----------

The block has three mutually asynchronous clocks, given in the following
table.

==========  ==============  ===============  ==============================
Clock       Period (func)   Period (shift)   Logic
==========  ==============  ===============  ==============================
clk_core    12.5 ns         50 ns            channels, refill, fire
                                             control, registers, SRAMs
clk_data    16 ns           50 ns            print-data stream, FIFO write
clk_reg     40 ns           50 ns            register port handshake
==========  ==============  ===============  ==============================

Each clock may run with a period up to 5% longer than in the table, never
shorter. clk_data and clk_reg may stop between transfers while no reset is
asserted. Both SRAM ports are clocked by clk_core.

2.2 Resets
----------

Each clock has its own active-low reset (``rst_core_n``, ``rst_data_n``,
``rst_reg_n``). A reset asserts asynchronously and is released synchronously
to its own clock by a reset synchronizer. Every clock must run while any reset
is asserted.

A domain's reset must not leave a crossing half cleared, and no port may accept
a transfer while the logic behind it is in reset. Each reset is therefore
applied in two steps:

1. The raw reset is synchronized into each other domain that shares a crossing
   with it. There the port is closed and that domain's half of each shared
   crossing is held clear. Each such domain returns an acknowledge.
2. Once every acknowledge has been received, the internal reset of the
   originating domain asserts. The ports and crossing halves of the other
   domains stay closed and clear until they have seen the internal reset of
   the originating domain released.

The core hold is a clk_core register that rises at the edge after the
synchronized ``rst_core_n`` is first low, and falls one cycle after the
internal core reset is released. The data and register holds do the same in
their own domains. A domain returns its acknowledge whether or not its own
reset is asserted.

The rail and fault-pin registers drive only output ports, so they do not
wait for the acknowledges. They are cleared from the moment ``rst_core_n``
asserts until the internal core reset is released. The fire control and every
register that other logic reads stay on the internal core reset, because an
asynchronous clear would reach their readers at any phase of clk_core.

A domain that closes its port and clears its crossing half does so in that
order. The register port is closed from the clk_reg edge after the one at
which either the synchronized ``rst_core_n`` or the synchronized core hold
is first seen, and the clk_reg half of the bridge is cleared one clk_reg edge
after the hold is seen. The port stays closed while that clear is on, so it
opens at the edge after the clear ends. A completion loaded at the edge at
which the reset is first seen is acknowledged for that one clk_reg cycle,
and ``reg_ack`` falls at the next edge as the port closes.

The grey back buffers are cleared one register ahead of the swap, so a swap
sampled in the same cycle as the clearing of the frame state finds both the
frame state and the back levels cleared.

The domains and crossings touched by each reset are listed in the following
table.

=============  ========================================  ===================
Reset          Held clear in other domains               Ports closed
=============  ========================================  ===================
rst_core_n     print FIFO write half (clk_data),         pd_ready, reg_ack
               register bridge request half (clk_reg)
rst_data_n     print FIFO read half and frame state,     pd_ready
               grey back buffers (clk_core)
rst_reg_n      register bridge completion half           reg_ack
               (clk_core)
=============  ========================================  ===================

What each reset does, as seen from outside, is given in the following list.

- ``rst_core_n``: every channel, refill engine, fire control, control
  register and status bit returns to its reset value. Rails return to rail 0
  and both fault pins to 0 as the pin asserts.
  The SRAM contents are kept. A register transfer that is open is dropped, and
  is performed again after the reset if ``reg_req`` is still high. If the
  print-data stream was in mid-frame, the receiver discards the words up to
  and including the next ``pd_last``.
- ``rst_data_n``: the FIFO is emptied, the frame being received is lost, the
  grey back buffers are cleared, and the next word accepted after the reset is
  word 0 of a new frame. A fire cycle in progress continues.
- ``rst_reg_n``: the register port handshake returns to idle. An SRAM or
  register write that clk_core has already taken over is completed in full,
  and one that it has not is not performed. No word is ever written in part.
  A fire cycle in progress continues.

2.3 Minimum reset length
------------------------

The two-step sequence needs at most the edges given in the following table
before the internal reset asserts. With every clock 5% slower than its
period (section 2.1) that is 218 ns for ``rst_core_n``, 107 ns for
``rst_data_n`` and 207 ns for ``rst_reg_n``, so each minimum length is at
least 1.8 times its need. The lengths hold for a reset alone and for any
combination applied together.

==========  ===============  ===========================================
Reset       Minimum length   Reason
==========  ===============  ===========================================
rst_core_n  400 ns           3 clk_core edges to the hold, 3 clk_reg
                             edges to the acknowledge, 4 clk_core edges
                             to the internal reset
rst_data_n  200 ns           3 clk_core edges to the acknowledge, 4
                             clk_data edges to the internal reset
rst_reg_n   400 ns           3 clk_core edges to the acknowledge, 4
                             clk_reg edges to the internal reset
==========  ===============  ===========================================

A port opens again no later than 10 cycles of its own clock after every reset
behind it has been released.

2.4 Modes
---------

The block has two modes. In ``func``, ``scan_en`` and ``scan_mode`` are 0. In
``shift``, ``scan_mode`` is 1, all three clocks run at 20 MHz from the tester,
and ``scan_en`` selects shift or capture. With ``scan_mode`` at 1, each
internal reset follows its reset pin directly, and every clock gate is opened
by ``scan_en``. The 16 scan chains do not mix clock domains: 14 are on
clk_core, one on clk_data and one on clk_reg.

3. Memory
=========

3.1 Layout
----------

Each bank has one 512 x 32 SRAM. Port 0 reads and writes, port 1 only reads.
Channel n is channel n mod 32 of bank n / 32.
A nozzle (channel c of the bank, 0 to 31) owns the 16 words at
``{c[4:0], index[3:0]}``. Word 0 is the trim word and is read on port 1. Words
1 to 15 are the step words and are read on port 0. The register port reads and
writes any word on port 0.

3.2 Trim word
-------------

The trim word holds the channel's timing trims, as given in the following
table.

=======  ============  =====================================================
Bits     Field         Meaning
=======  ============  =====================================================
4:0      rise_vernier  signed ticks (-16 to +15) added to a rise edge
9:5      fall_vernier  signed ticks (-16 to +15) added to a fall edge
20:10    fire_phase    base tick of the first step (0 to 2,047)
21       enable        0: the channel makes no edge in the fire cycle
30:22    reserved      written as 0, ignored
31       parity        even parity: the XOR of all 32 bits is 0
=======  ============  =====================================================

3.3 Step word
-------------

Step word k (k = 1 to 15) describes the k-th edge of the waveform, as given in
the following table.

=======  ==========  =======================================================
Bits     Field       Meaning
=======  ==========  =======================================================
2:0      rail        rail selected by the edge
13:3     dwell       ticks from the previous nominal edge (0 to 2,047)
17:14    grey_mask   bit g set: the edge switches for grey level g
19:18    edge_class  0 none, 1 rise, 2 fall, 3 treated as none
20       last        1: no step follows this one
30:21    reserved    written as 0, ignored
31       parity      even parity: the XOR of all 32 bits is 0
=======  ==========  =======================================================

Step 15 is the last step whatever its last bit says. The refill never reads
word 0 on port 0 and never reads past the last step.

4. Fire cycle
=============

4.1 Sequence
------------

The fire control is idle until a trigger. ``fire_trig`` is sampled at every
rising edge of clk_core, and a trigger is a sample of 1 that follows a sample
of 0. Let E be the clk_core edge at which a trigger is sampled while the fire
control is idle. Then:

1. In the cycle after E the fire control leaves idle, and the grey double
   buffer swaps (section 6.3).
2. Tick 0 is the clk_core cycle that starts at edge E+2, and tick t the cycle
   that starts at edge E+2+t.
3. Each bank preloads its 32 channels with their first step (section 5.4). The
   preload uses the refill pipeline and has written every channel by the end
   of tick 36.
4. From tick 40 on, channels switch their rails. A rail edge that is due at
   tick t appears on ``rail_sel`` at edge E+3+t.
5. Matches stop at tick L, the programmed length (register LENGTH), or earlier
   when every channel is done. Requests not yet picked are then cancelled
   without a fault, and a refill already picked is written back and reports
   its fault. The fire control returns to idle once every bank reports its
   refill pipeline empty.

A trigger sampled while the fire control is not idle is ignored and sets the
OVERRUN status bit. A trigger sampled at edge E+L+8 or later is always
accepted after a fire cycle that ran to tick L. A trigger sampled at edge
E+L+3 or earlier is always ignored. In between, the outcome depends on the
refills still in flight. The minimum trigger period is therefore L+8 cycles.

When every channel is done before tick L, the fire control is idle again, and
accepts a trigger, no later than 12 clk_core cycles after the later of the
start of tick 40 and the edge that sets the last channel's done flag.

4.2 Channel state
-----------------

Each channel holds the following state.

================  ====  ===================================================
State             Bits  Meaning
================  ====  ===================================================
rail              3     rail driven on rail_sel
next_rail         3     rail of the pending edge
switch            1     the pending edge changes the rail (grey mask hit)
edge_tick         11    tick of the pending edge
edge_class        2     class of the pending edge
step              4     index of the pending step
last              1     the pending step is the last
armed             1     the pending edge is valid and may match
done              1     no further edge in this fire cycle
request           1     a refill is wanted
grey_front        2     grey level used in this fire cycle
grey_back         2     grey level being received for the next one
================  ====  ===================================================

At the trigger, every channel is disarmed and its done flag is cleared, so
no edge tick left from the previous fire cycle can match. A channel is armed
only by a write-back that delivers a valid edge, and it is disarmed by its
match.

The channel's registers are clocked through three clock gates, each of
which removes only clock edges that would load the value already held.

- The refill gate opens for a write-back to the channel (its write select)
  and for the start pulse, and clocks the 22 bits that a write-back loads
  (next_rail to last).
- The state gate clocks rail, armed, done and request. It opens with the
  start pulse, the write select, the request bit while it is set, and armed
  while ``run`` is high. Without these, no match can occur (a match needs
  ``run`` and armed, the same signals), so rail holds, and armed, done and
  request have no term that changes them. A request that is set is cleared
  on its grant or when ``run`` falls, in a cycle where the gate is open
  because the bit is set.
- The grey gate clocks grey_front and grey_back, and opens with the grey
  load, swap and clear of the bank, the only signals that change them. The
  grey levels have a gate of their own because they are placed near the
  access channel, away from the rail registers, and a shared gated clock
  net pulled the two groups together in global placement (run T14).

Every gate is opened by ``scan_en`` (section 2.4), and the asynchronous
reset of the state and grey registers needs no clock.

4.3 Match
---------

In every tick of the run, an armed channel whose edge tick equals the tick
matches. On a match the channel disarms, and its rail register loads the next
rail if the switch flag is set, or holds otherwise. If the matched step was
the last, the channel sets its done flag. Otherwise it raises a refill request
for step ``step + 1``.

4.4 End of the fire cycle
-------------------------

The rails hold their values between fire cycles. A waveform that must end at
a rest rail programs that rail in its last step.

5. Refill
=========

5.1 Pipeline
------------

Each bank has one refill engine, which serves one request per cycle. A match
in tick t is written back at the end of tick t+5, through the stages given in
the following table.

===========  =====  =======================================================
Stage        Cycle  Work
===========  =====  =======================================================
match        t      compare, rail switch, request registered
pick         t+1    round-robin pick among the 32 requests; port-0 address
                    ``{channel, step + 1}`` and port-1 address
                    ``{channel, 0}`` taken by the SRAM at the end of the
                    cycle
read         t+2    both words read after the falling edge, captured with
                    their parity result at each port face
transport    t+3    the fields in use carried to the refill engine
compute      t+4    grey mask, next edge tick, range and dwell checks
write        t+5    channel state loaded at the end of the cycle
===========  =====  =======================================================

The round-robin pick serves the lowest-numbered request above the channel
picked last, wrapping from 31 to 0. A burst of all 32 channels of a bank on
one tick is therefore written back by the end of tick t+36, before the
minimum dwell of 40 ticks has passed.

5.2 Next edge tick
------------------

The channel keeps the class of its pending edge, so verniers never add up over
successive edges. With ``v(class)`` the rise vernier for a rise, the fall
vernier for a fall and 0 otherwise, the next edge tick is

    next = edge_tick + dwell + v(next class) - v(pending class)

where dwell and the next class come from the step word just read, and both
verniers from the trim word read with it. The sum and its comparisons are
computed without overflow (14 bits signed in the RTL; the range is -31 to
4,125).

5.3 Write-back
--------------

The write-back applies the first rule that holds, in the order given in the
following table. The base is the pending edge tick for a refill and 0 for the
preload.

====  ==========================================  ==========================
Rule  Condition                                   Result
====  ==========================================  ==========================
1     parity error in the trim word, or in the     FAULT_PARITY set, channel
      step word of an enabled channel              done
2     enable bit of the trim word is 0             channel done
      (preload only)
3     next >= L                                    channel done, no fault
4     next < base + 40                             FAULT_DWELL set, channel
                                                   done
5     otherwise                                    channel armed with the new
                                                   step
====  ==========================================  ==========================

An armed channel takes ``next_rail`` from the step's rail field, ``switch``
from bit g of the grey mask (g being the channel's front grey level),
``edge_tick`` = next, ``edge_class`` from the step word, the new step index,
and ``last`` from the last bit (or 1 for step 15). A done channel holds its
rail for the rest of the fire cycle.

5.4 Preload
-----------

At the trigger each channel requests a refill of step 1, with the fire phase
of its trim word as base tick and no pending vernier, so the first edge tick
is ``fire_phase + dwell + v(class)`` of step 1. A first edge earlier than tick
40 is a dwell fault.

5.5 Faults
----------

FAULT_PARITY and FAULT_DWELL are sticky status bits, driven on
``fault_parity`` and ``fault_dwell``, and cleared through the register port.

6. Print data
=============

6.1 Frames
----------

A frame carries the grey levels of all 256 channels for one fire cycle, in 16
words of 32 bits. Word w holds channels 16w to 16w+15, channel 16w+i at bits
2i+1:2i. ``pd_last`` marks word 15. The stream is valid/ready in clk_data: a
word is accepted at a rising edge of clk_data at which ``pd_valid`` and
``pd_ready`` are both 1.

6.2 Flow control
----------------

The words cross to clk_core through an 8-word asynchronous FIFO with
Gray-coded pointers, and are written into the channels' back grey levels in
word order. ``pd_ready`` is 0 while the FIFO is full, and from the edge that
accepts ``pd_last`` until the frame has been used by a swap or discarded.
After word 15 without ``pd_last``, ``pd_ready`` stays 1 while the further
words are discarded, and is 0 from their ``pd_last`` until the swap. The
sequencer therefore holds at most one complete frame ahead of the fire cycle.

A word is read at least two clk_core edges after the first synchronizer stage
samples the write pointer that covers it. The read pointer can change at
consecutive clk_core edges, so every path between clk_core and clk_data is
bounded by the 12.5 ns clk_core period, in both directions. A wider skew
between two bits of the pointer would let a clk_data sample read a code that
the pointer never held.

6.3 Swap
--------

At each accepted trigger the back grey levels of every channel move to the
front, and the back levels are cleared to 0. A frame whose ``pd_last`` was
accepted at least 12 clk_core cycles before edge E is complete at the swap. A
word accepted later may miss this swap, which then finds its frame missing or
partial (section 6.4).

6.4 Frame errors
----------------

The receiver keeps frame alignment in every case, as given in the following
table.

=============================  ===========================================
Case                           Outcome
=============================  ===========================================
Trigger with no word of the    UNDERRUN set, every channel fires at grey
next frame received            level 0
Trigger after part of a        UNDERRUN set, channels whose word is
frame                          missing fire at level 0, the rest of the
                               frame up to ``pd_last`` is discarded,
                               FRAME_ERROR also set if its ``pd_last`` is
                               not on word 15
``pd_last`` before word 15     FRAME_ERROR set, missing words are level 0
Word 15 without ``pd_last``    FRAME_ERROR set by word 15 itself, further
                               words discarded up to ``pd_last``
``rst_core_n`` in mid-frame    words up to ``pd_last`` discarded, no
                               FRAME_ERROR
``rst_data_n``                 partial frame lost, next word is word 0
=============================  ===========================================

7. Register port
================

A transfer is a four-phase handshake in clk_reg. The requester raises
``reg_req`` with ``reg_write``, ``reg_addr`` and ``reg_wdata`` held stable.
The sequencer performs the access and raises ``reg_ack``, with ``reg_rdata``
valid for a read. The requester then lowers ``reg_req``, and the sequencer
lowers ``reg_ack``. The request crosses to clk_core by a toggle synchronizer,
and clk_core copies address and data into its own registers before it uses
them. The completion returns the same way.

Addresses are word addresses. 0x0000 to 0x00FF hold the control and status
registers (Carport-SEQ interface specification, section 4). The SRAM window
starts at 0x1000: bank b, word w is at ``0x1000 + b * 0x200 + w``. An SRAM
access is performed on port 0 only while the bank's copy of the fire state is
idle, which is decided at the port-0 multiplexer in the cycle of use. An
access found busy there is acknowledged without effect, returns 0 on a read,
and sets the REFUSED status bit.

8. Units
========

Each unit is one module in one file. SRAMs, clock gates and synchronizers sit
behind wrappers. The units are listed in the following table.

==================  =====  ==================================================
Module              Count  Function
==================  =====  ==================================================
carport_seq         1      top, banks and shared units
seq_bank            8      32 channels, refill engine, bank memory, bank tick
seq_channel         256    channel state, tick compare, rail register
seq_refill          8      pick, state multiplexers, compute, write-back
seq_bank_memory     8      SRAM, port-face capture, parity, transport
seq_fire_control    1      trigger, tick counter, run and drain, faults
seq_print_rx        1      stream handshake, FIFO, frame state, broadcast
seq_reg_port        1      handshake, bridge, control registers, SRAM access
seq_sram            8      wrapper of sky130_sram_2kbyte_1rw1r_32x512_8
seq_clock_gate      many   wrapper of sky130_fd_sc_hd__sdlclkp
seq_sync            many   two-flop synchronizer
seq_reset_sync      2      reset synchronizer with scan bypass
seq_reset_control   1      the two-step reset sequence of section 2.2
==================  =====  ==================================================

8.1 Size
--------

The plan allowed 20,000 cells for the channel state and comparators, 6,000
for the refill engines and 37,000 in all (about 0.42 mm2). Run S1 synthesizes
the RTL with every module kept and the stock Yosys mapping to
sky130_fd_sc_hd, which gives the size of each unit. The flow's own synthesis
(runs P1 and P8) keeps the same modules but maps with the area script of
OpenROAD-flow-scripts. Both are given in the following table, in standard
cells without the 8 SRAM macros and before scan insertion.

==================  =====  ======  ========  ===========  ==========
Unit                Count  Plan    S1 cells  S1 area um2  Flow cells
==================  =====  ======  ========  ===========  ==========
channels            256    20,000  18,944    255,925      31,232
refill engines      8      6,000   10,256    90,146       19,928
bank memory logic   8              1,744     24,433       4,256
bank registers      8              653       10,416       830
print receiver      1              643       14,699       1,103
register port       1              662       8,867        1,548
fire control        1              118       1,150        197
reset control       1              58        932          78
top level           1              0         0            17
total                      37,000  33,078    406,570      59,189
==================  =====  ======  ========  ===========  ==========

The differences have the following causes.

- Channels: each channel keeps its 32 state bits of section 4.2 in flops, and
  its tick compare and next-state logic map to 41 cells in S1. With the clock
  gate that makes 74 cells a channel, near the plan's 78. The flow's mapping
  breaks the same logic into 89 cells, mostly 2-input NAND and NOR gates and
  inverters, which gives 122.
- Refill engines: an engine holds 122 flops (the round-robin pointer and the
  read, transport, compute and write registers), 32:1 multiplexers for the 19
  state bits it reads from its channels, the 32-way pick and three 14-bit
  prefix adders. That maps to 1,282 cells in S1, 1.7 times the plan's 750,
  and to 2,491 in the flow.
- Bank memory logic: half of its 218 cells are the 107 capture, transport and
  completion flops, the rest the two parity trees, the port-0 multiplexer and
  the gating of the read data.
- Bank registers: the bank's copies of the tick, fire state, grey broadcast
  and status events are 54 flops of its 82 cells.
- Print receiver: the 8-word FIFO of 33-bit entries alone is 264 of its 426
  flops.
- Register port: the held request, its clk_core copy and the two read
  registers are most of its 201 flops.
- Total: S1 is 11% under the plan's 37,000. The flow's synthesis gives 1.8
  times the cells of S1 and 15% more area from the same 11,139 flops, because
  its mapping uses 24,928 2-input NAND and NOR gates, 8,710 inverters and
  1,132 buffers, where S1 uses complex gates and 2,581 multiplexers.

Scan insertion replaces each flop with a scan flop, which adds about 6.3 um2
a flop but no cell.

9. Floorplan
============

9.1 Outline
-----------

The outline is a 1.6:1 rectangle. The chip's poly-fuse bank takes the
north-east corner: 20% of the core width by 25% of its height, plus a 10 um
guard on its west and south sides. The keep-out is a hard placement blockage
and a routing obstruction on every layer from li1 to met5. Utilization is the
area of standard cells, taps and macros over the core area less the keep-out,
and is 45% at the floorplan.

With W = 1.6 H, the area left outside the keep-out is

    A = W H - (0.2 W + 10)(0.25 H + 10) = 1.52 H^2 - 5.7 H - 100 (um^2).

The outline was computed from the synthesized cell area up to RTL freeze,
and has been fixed since, so that a later netlist changes the utilization
and not the outline. The eight SRAMs take 8 x 683.1 x 416.54 =
2.276 mm2. The first synthesis gave 59,197 instances, of which 59,189 are
standard cells with 0.469 mm2 (section 8.1). With the taps, which take 1.6%
of the rows outside the SRAMs, A must be 6.25 mm2. That gave a core of
3,246.22 by 2,029.12 um and a die of 3,266.46 by 2,050.88 um. With the 256 channel
state gates of release 1.1 (section 4.2), the same core is 45.2% utilized
at the floorplan.

9.2 Bands
---------

The floor is arranged by the data flow, from the SRAMs down to the rail pins.
Its bands, from south to north, are given in the following table.

=================  =======  ================================================
Band               Height   Content
=================  =======  ================================================
channel band       350 um   256 channels in pin order, each bank's refill
                            engine under its eighth of the south edge
lower SRAM row     417 um   banks 0, 2, 4, 6, mirrored (MX), port 0 north
access channel     150 um   port-0 faces of both rows, their capture and
                            parity registers, the register write path
upper SRAM row     417 um   banks 1, 3, 5, 7 (R0), port 0 south
control band       rest     fire control, register port, print receiver,
                            the upper row's trim capture
=================  =======  ================================================

Column c holds the SRAMs of banks 2c and 2c+1 above their channels. Both SRAM
rows lie below the keep-out: the top of the upper row is at 1,345.3 um, and
the keep-out starts at 1,520 um.

The global router takes every vertical track of the 6.9 um routing cell
(gcell) that holds an SRAM's top edge. Logic placed above that edge inside
the same gcell has no way out to the north, so each row's top edge is set
0.2 um below a gcell boundary (779.5 um and 1,345.3 um). With the edges 0.8 um
above a boundary, the trim capture logic of the upper row gave 124 overflows
there (runs P5 and P6).

9.3 Track budget of the gaps
----------------------------

The SRAMs block met1 to met4, so north-south wires run in the gaps between
the columns. The built floorplan places the columns flush with the west and
east core edges, which leaves three gaps of 171.1 um (513 um in all) of the
3,246 um core. The vertical layers are met2 (0.46 um pitch, 1,115 tracks in
the gaps) and met4 (0.92 um pitch, 558 tracks, less the power straps). The
global router's resource analysis derates met2 by 38% and met4 by 15% for
pins, blockages and straps, which leaves about 1,160 tracks.

The plan keeps the pick, the 32:1 multiplexers and the write-back in the
channel band, so only the following wires cross the lower row for each bank:
two 9-bit SRAM addresses and the chip selects (20), the used step fields with
the port-0 parity result (about 25), and the upper row's trim fields (about
15). With the tick, the grey broadcast, the fire signals, clocks, scan and
resets, the crossing is about 600 wires, or about half the budget.

9.4 Bank count
--------------

The architects accept 6 to 10 banks. Eight banks give four columns, which fit
the core with room for the gaps. Nine or ten banks need five columns, 3,815 um
with 100 um gaps, against a core of 3,380 to 3,530 um, and six or seven leave
no room for a halo beside the keep-out. ``NUM_BANKS`` is therefore 8, and a
count other than 8 would reopen the floorplan. The frame format (section 6.1)
and the 4-bit word index of the grey broadcast are also sized for 8 banks, so
a larger count would change the print-data interface as well.

9.5 Pins
--------

Each interface has one edge, as given in the following table. The register
port, fire_trig and the fault pins are tied to the north edge by the
interface specification.

==============================================  ============================
Ports                                           Edge
==============================================  ============================
rail_sel, channel 0 at the west end             south
clk_core, between channels 127 and 128          south, middle
pd_*, clk_data, rst_data_n                      west
reg_*, fire_trig, fault_*, rst_core_n,          north, west of the keep-out
clk_reg, rst_reg_n
scan_*                                          east, below the keep-out
==============================================  ============================

clk_core enters at the middle of the south edge. Three quarters of its
registers lie in the channel band, and the middle of the edge opens on the
middle column gap, which carries the clock trunk north (section 11.1). On the
north edge near the west corner, as first placed, the pin was 2.8 mm from the
centre of the tree, and the mean insertion delay at ss_100C_1v60 was
7.19 ns (run P8).

9.6 Test-mode nets
------------------

scan_en reaches all 11,139 scan flops and the test enable of every clock
gate, and scan_mode every reset bypass. Both are built as buffer trees before any repair, whatever the
case analysis of the flow's sessions: a buf_4 for each group of up to 24
sinks in a 150 um tile, and a buf_8 for each group of up to 16 of those in a
1,000 um tile, all fed from the port buffer. The flow's sessions hold
scan_mode at 0, and in run P8 the resizer left its net unbuffered (6.6 ns of
slew at ss_100C_1v60). They leave scan_en free, so every shift path (Q to
SCD) is timed, and its hold repaired, with the functional clocks at both
corners in each stage.

9.7 Routing and repair
----------------------

Signals and clocks route on met1 to met4, and met5 carries power only. The
global router keeps 10% of met1 and met2 and 5% of met3 and met4 in reserve.
Heavier reserves on met1, over the whole core or over the channel and
control bands only, left the column gaps and the access channel overflowing
(run T1), so the time of detailed routing is held by routing in detail once
before the last repairs.

Slew and load are first repaired at placement with 20% in hand, because the
placement's estimate sees straight wires where the long nets detour around
the SRAM rows. After the tree, setup and hold are repaired at both corners
with a margin of 0.05 ns. After global routing, two rounds repair slew, load,
setup and hold on the global router's parasitics. The repair does not use
them directly: with global-route parasitics it calls the router again after
every buffer and did not finish in 11 minutes (run T1). The parasitics are
written to SPEF and read back, so that routed nets are timed from the
router's wires and new nets by placement estimate; a round then takes
seconds (run P10: 810 slew pins found in the first round, 742 cells resized
and 59 buffers added). Buffers every 500 um along the global-route path of
the nets that still miss their slew follow, and a third round. Antenna
diodes then go in with a 50% ratio margin, and a last round repairs the
slew and setup that they cost. The repair plans its buffers on
straight wires, so long nets with a single load that detour keep their slew
after these rounds (65 pins and 425 diode pins on such nets in run P10); a
maximum wire length of 350 um was tried instead and put 1,409 buffers on
1,296 nets and 1.5 ns of setup loss into the first round.

The router makes one pass, and in the same session one round of diodes for
its antenna misses. A repair stage on the routed database then reads the
extracted parasitics at both corners and acts only where a figure calls for
it: diodes for antenna misses, a second buffer for clock-gate nets over
0.22 ns of clock slew at ss (section 11.1), one more balancing of the
clk_core leaves on the extracted arrivals where their means spread by more
than 0.4 ns or gate nets were split, buffers every 500 um along the global
route of nets with a slew miss (the repair's own plan sees straight wires),
slew and load repair where any pin is over, setup and hold repair where
setup is negative or hold under 0.01 ns (hold with 0.03 ns in hand, since
the flow's and the sign-off's hold figures agreed to the picosecond in run
P8). It legalizes only the new and resized cells and routes the changed
nets again, and repeats antenna repair and routing up to twice more before
fill. After such changes the router takes about as long as on the first
route (runs P8 and P9), so the stage routes nothing when nothing is to be
repaired.

In run C10 that stage's route stalled: its changes (1,089 nets) landed in
the access channel, where the first route had needed most of its passes,
and 12,709 markers stayed after 64 passes. The ECO's route stalled the same
way (run E2). Fill therefore starts from the detailed route, and the stage
runs only with ``ROUTED_REPAIR=1``. Its fixes moved ahead of detailed
routing: the second gate buffer into the clock-tree stage (section 11.1),
buffers along detoured nets into the global-route stage after its repair
rounds, setup repair there with 0.2 ns in hand in every round, the round
after the diodes included, and up to three antenna rounds in the router's
session. On the route of run P11 setup (+0.084 ns) and every clock item
passed and one antenna net was left; slew on diode pins of long nets was
not yet met (556 pins at ss).

Those diodes sat at the far end of single-load nets 440 to 700 um long
that the route took 1,100 to 1,850 um round the SRAM rows. The global-route
stage therefore also buffers every signal net whose path through its
guides is 800 um or more, every 500 um, ahead of the antenna diodes, and
the router's session allows up to five antenna rounds. The clean run C11
(commit f4be826) then passed antenna and every clock item, with 57 slew
pins at ss (0.751 to 0.891 ns, weak drivers read inside the repair's 20%
margin) and 0.0001 ns of setup on one register-port path left, and no stage
to take them after routing.

An ECO routed in place does not converge on this floorplan either: with
the changed nets given guides by a global route of the whole block and the
other wires kept (trial E3, 301 nets), 2,119 shorts between the new routes
and the kept wires stayed after 64 passes (1,850 shorts and 261 spacing
errors on met1 to met3): the router did not clear room among the kept
wires for the new routes. The ECO therefore routes the whole block again
from its placement, with the flow's global route, detailed route and
antenna rounds, and keeps every cell but the new and resized ones in place.

The router converges on changes made in the session of its first route (its
antenna rounds put in hundreds of diodes and end at 0 markers), while every
route of a routed database in a session of its own stalled (C10's routed
repair, E2, E3, and E4's antenna stage). What the extracted route leaves is
therefore repaired in the router's session, after its antenna rounds
(``flow/route_repair.tcl``):

1. Both corners are extracted, each in a session of its own on a written
   copy of the database, and read back into the timer. Extraction in the
   route's session rewrites the routes that it measures (odb::orderWires),
   and the router then stopped on them (run C12, trial T3).
2. Each driver of a net with a pin over 0.675 ns at ss (the 0.75 ns limit
   less 10%) takes the weakest stronger cell of its family that brings the
   net under that figure, or the one that gives the least slew. Cells with
   a pin on a clock net (registers, gates, the tree) keep their masters, so
   that the repair routes no clock net again and leaves the tree's
   arrivals to the trim of section 11.1.
3. Cells on paths under 0.05 ns of setup take their next stronger size, one
   at a time, where that raises the path's slack without lowering the worst
   setup slack or the worst hold slack below its value before or 0.02 ns.
   The resizer's own setup repair is not used: in a session without a
   global route it crashes on its first resize (GlobalRouter::addDirtyNet).
4. A net still over 0.675 ns (a register's output, or a net that sizing
   could not bring under) is split by one buffer halfway along its guide
   path from the driver to its load of worst slew, and each load joins the
   nearer of the driver and the buffer along the guides. The new net takes
   a copy of the guides of the net that it was split from.
5. Only resized and new cells are legalized. Every net on a resized, moved
   or new cell loses its wires (the router keeps the wires it finds, and in
   run C12 ten such nets kept wires that no longer reached their pins), and
   the router runs again in the same session, with up to five more antenna
   rounds.

On C11's route (its 5_2 database, trial T3) the stage found 56 slew pins
over 0.75 ns and setup +0.0017 ns, resized 25 cells, split two nets and
removed the wires of 61 nets, and its timer then read 0 slew pins, setup
+0.099 ns and hold +0.027 ns (unchanged). One split net is a buf_12 (buf_16
after step 2, 0.791 ns) with two branches of about 450 um, whose guides
detour east; its miss is on the branch that the flow's detour buffers,
which follow the farther load, leave alone. The ECO's route stage makes the
same repair after its antenna rounds.

Run C13 (clean checkout of 8888247) made that repair in its route's
session: the same 25 cells and two buffers, the wires of 61 nets removed,
the router at 0 markers after six passes (6 min 41), and after the route
0 slew pins, setup +0.095 ns and hold +0.027 ns on the stage's extraction.
Its sign-off then read one pin at 0.7509 ns, on a net that the stage had
read at 0.749 ns and left alone (a clkbuf_16 driver, already the largest;
the split then took only nets over the limit itself). Step 4 therefore
uses the same 0.675 ns target as step 2 (commit fce1e75): on C11's route
it adds 67 buffers instead of 2, most on register outputs that reach the
scan input of a register in the next channel, and removes the wires of
188 nets (trial T4).

The ECO's first repair in its route's session (the ECO branch of run C13,
record c13_clean_build.rst) read 236 slew pins and setup -0.053 ns, resized
57 cells and buffered 30 nets, and its router converged; but its extracted
route then read 4 slew pins and setup -0.080 ns: the buffers and resized
cells were routed, and what the repair had estimated changed. The repair
and the router therefore run again while the extracted route misses a
limit (a slew or load pin over, setup or hold under 0), up to three
times, each time after the route's antenna rounds and an extraction
(eco/route_rounds.tcl). The flow's detailed route, which made the frozen
database that run C14 signed off, kept its single repair in release 1.0,
since the frozen level's scripts are not changed after freeze. Release 1.1
is a new frozen design (section 13), and its route repeats the repair in
the same way, together with the trim of the clk_core taps (section 11.1).

Two limits escaped that repair on the first route with the trim (run
C16). The eight registers behind one clkbuf_16 leaf buffer read 150.51 ps
of clock slew at tt_025C_1v80 (limit 150 ps, 0.244 ns at ss_100C_1v60),
because the repair keeps clock nets as they are, and bank 3's SRAM
dout0[12] drove 28.33 fF against its 27.56 fF limit, which the timer's
count of load violations did not include although its worst load slack
was negative. In each round after the trim, therefore, a clock leaf whose
register clock pins read over 0.225 ns at ss (about 138 ps at tt) gets a
second driver of its master beside it, which takes the half of its
registers on the far side of their median, and an SRAM output within 10%
of its load limit gets a buf_4 beside it that drives its loads. Both are
legalized alone and routed in the session like the trim's chains
(``flow/route_limits.tcl``). On C16's route, with estimates for the nets
that they change, they added one leaf driver and one buffer and left the
worst register clock pin at 0.229 ns at ss and the worst load 3.0 fF
inside its limit, with setup and hold unchanged (trial T21). The ECO's
route makes the same two repairs after its clock balance, because the
updated capacitance adds to both: release 1.0's ECO level read 149.7 ps
of clock-pin slew at tt, and release 1.1's, with both repairs, 128.8 ps
(run E11).

Run E8, the ECO of C14's database, ended its three repairs with 4 slew
pins at 0.759 ns, on a register net in bank 2 that is too short for a
split halfway along its guide path; the register keeps its master on its
clock net, so sizing cannot reach it either. In the ECO's rounds such a
net therefore gets a buf_8 beside its driver, which takes every load
(commit 1b57171).

The ECO keeps every cell on a clock net at its master. On C14's route the
updated capacitance alone raises the clk_core register skew at ss from
0.624 to 0.687 ns, over the 0.625 ns of section 11.1, and the ECO's route
of the whole block gave 0.711 ns (E8) and 0.720 ns (R1). The earliest
registers all hang on the control band's leaves, the latest on the access
channel's (trial T7). After its repairs, the ECO's route therefore
balances the tree on its own extraction: each leaf whose earliest
register lies more than 0.525 ns below the latest register (0.1 ns under
the limit) gets one clkbuf_2 ahead of its clock input, legalized alone,
and the nets that the buffers change are routed again in the same session
(eco/clock_balance.tcl, commit a4eb8be). In run R2 that gave 48 buffers,
all ahead of control-band leaves, and a skew of 0.555 ns at ss on the
route session's extraction, with setup and hold as before (record
r2_release.rst). In run E11, the ECO of C18's database, it gave 38
buffers and took the skew from 0.650 to 0.523 ns (record
e11_eco_c18.rst).

10. Power grid
==============

The grid has met1 rails, met4 straps running north-south and met5 straps
running east-west. The met5 straps are the block's power pins (VPWR, VGND).
Each SRAM's met4 supply pins (vccd1, vssd1) are joined to met5 by a macro
grid. No strap enters the keep-out. The static IR drop limit is 3% of the
supply for the whole block, with 6 mW for each SRAM (an estimate, because the
SRAM has only a typical model).

11. Clock tree and timing
=========================

11.1 Trees
----------

clk_data and clk_reg each have one tree, built by the tree builder with its
default clustering from a clkbuf_16 10 um inside their pin, with a further
clkbuf_16 every 400 um on the way to their sinks' centre (one for clk_data,
five for clk_reg, whose pin is on the north edge far from the register
port's registers). Built from the pin itself, the clk_reg tree's first
buffer sat at the sinks' centre and the port drove 0.32 pF to it, 2.4 ns of
slew at ss_100C_1v60 on global-route parasitics (run P10).

clk_core has 10,705 registers, 776 clock gates and 16 SRAM clock pins
spread over the whole core, with the SRAM rows between its three bands, so
its tree is laid out by the flow (clock-tree stage) as a trunk, taps and
local trees.

- Taps. Each register and clock gate is assigned by its position to a
  slice of its band: eight in the channel band (one for each bank), four in
  the access channel and four in the control band. A slice has two taps,
  clkbuf_16 at the centroids of its clock gates and of its ungated
  registers, both driven from one trunk net that ends at the slice's
  centroid. A slice without clock gates has only the second.
- Trunk. A root buffer sits at the pin in the middle of the south edge.
  From it, one spine for each band runs north through the middle column gap
  to the band's centre line, and a binary tree of clkbuf_16 buffers spreads
  along the band to its taps, with a buffer at the centre of each half. A
  repeater is placed every 400 um at most. The trunk therefore runs only
  through the bands and the middle gap, never across an SRAM.
- Local trees. The tree builder builds a tree under each tap only
  (``-clk_nets`` with the tap nets and the two port roots), so it leaves
  the trunk as placed. It treats a clock gate as a sink like a register
  (``-no_insertion_delay``). Its own default, which gives gates a separate
  tree balanced by an insertion-delay estimate, spread the gates' clock pins
  over 0.8 ns. Sinks are clustered (``-sink_clustering_enable``) with
  clkbuf_4, clkbuf_8 and clkbuf_16. No non-default rule is applied, because
  repair after the tree stopped on one, and no dummy loads are added
  (``-dont_use_dummy_load``), because those of release 1.0 loaded the leaf
  nets for about 1.2 mW on the workload (run T10).
- Clock gates. Each gate drives clkbuf_16 buffers at the centre of its
  registers, with no other tree behind them. Driven by the gates alone (as
  sdlclkp_4), 22 to 32 registers saw 456 ps of clock slew at tt_025C_1v80
  (run P9). On the first route of run C10, the registers behind 19 of the
  264 single gate buffers still saw up to 173 ps at tt_025C_1v80 (limit
  150 ps), each of those nets at 0.238 ns or more at ss_100C_1v60. A gate
  with more than 16 registers (the refill gates with 22 and the pick gates
  with 32) therefore drives two clkbuf_16, each for the half of its
  registers on its side of their median along the longer side of their box,
  and a channel state or grey gate drives its 6 or 4 registers through
  one, which gives all gated registers the same two stages below the
  gate. On the route of run P11 no register clock pin was over 150 ps at
  tt.
- SRAM clock pins. Each pin leaves the net before the trees are built and
  gets a clkbuf_8 of its own beside the macro, driven from the net two
  levels above the nearest leaf or tap buffer.
- Balancing. A gated register's clock passes a gate and a gate buffer
  where an ungated register's passes one leaf buffer, about 0.5 ns more at
  ss_100C_1v60. That difference is taken once for each slice, by a chain
  of clkbuf_2 (about 0.16 ns each at ss_100C_1v60) in front of its ungated
  tap, in the same step that brings the mean register arrival of every
  tap, gated or not, up to that of the latest tap. Three rounds then add
  clkbuf_2 in front of single leaf drivers (leaf buffers and gate buffers)
  whose registers arrive early, toward the 98th percentile of the leaf
  arrivals (the 90th in release 1.0), and in front of the SRAM clock
  drivers, toward the register mean. Delay is only ever added.
- Trim on the route. In the session of the first detailed route, after the
  route repair and on the extraction of both corners, each tap whose
  earliest register arrives more than 0.475 ns (the skew limit below less
  0.15 ns) before the latest register at ss_100C_1v60 gets a chain of
  clkbuf_2 ahead of its input, enough to lift that register over the line
  but never so many that the tap's own latest register passes the latest
  one. The chain stands between the tap and the net that drove it, so the
  tap's local tree is unchanged. Each SRAM clock driver whose pin arrives
  more than 0.35 ns before the register mean (as the tap chains will make
  it) gets a chain ahead of its input in the same way. Clock gates count
  with their tap but are not registers for these figures. Only the new
  buffers move when the placement is legalized, and the nets that they
  split are routed again in the same session, with the antenna rounds. The
  repair, the trim and the route repeat, each round on its own extraction,
  until a round changes nothing, at most three times, and a last
  extraction follows a third round. The 0.15 ns covers the rounding of
  the chains to whole buffers and the route of the split nets, and keeps
  the kit update's rise (0.063 ns in run R2) inside the limit.

Release 1.0 had one tap a slice. Each gate moved one level up its tap's
tree, beside the leaf buffers, and the balancing lifted every ungated leaf
by 0.8 to 1.1 ns with 2,560 delay buffers, 6.9 mW of the 49.2 mW of logic
power on the workload (section 11.5). In release 1.1 most of the delay
buffers stand ahead of gate buffers, behind the gates, where they switch
only in the gates' open cycles.

The balancing reads placement parasitics. On the first route of release
1.1 (run C15) the register skew grew from 0.254 ns at that stage to 0.787
ns at ss_100C_1v60 on the extraction, over the limit below. The taps,
balanced on placement parasitics, split by band on the route: the control
band's arrived 0.40 to 0.51 ns before the others, and three SRAM clock
pins driven from its tree 0.39 to 0.52 ns before the register mean.
Release 1.0 grew from 0.256 to 0.624 ns in the same way. The trim on the
route is there for this: on C15's routed database, with placement
estimates for the nets that it changes, it put two clkbuf_2 ahead of five
of the control band's six taps and one ahead of the sixth, and one or
two ahead of four SRAM clock drivers (17 buffers), and took the skew to
0.493 ns and the SRAM clock pins to within 0.28 ns of the mean (trial
T20). In the same estimate the mean register arrival rose from 5.573 to
5.598 ns at ss, the skew at ff_n40C_1v95 fell from 0.268 to 0.174 ns, and
the worst hold slack into the control band's registers, shift paths
included, went from +0.094 to +0.086 ns at ff, with the block's worst
setup (+0.200 ns) and hold (+0.022 ns) unchanged. The route session times
hold at both corners with scan_en free, so a shift path that the trim
brings under the hold margin shows in its report, and the route repair
then keeps the sizes that would worsen it. On the route of run C16 the
trim put 19 buffers in (two or three ahead of each of the control band's
six taps, one or two ahead of four SRAM clock drivers), and the next
round's extraction read a skew of 0.437 ns at ss, SRAM clock pins within
0.273 ns of the mean and the mean at 5.605 ns. Run C17, with the route
limits of section 9.7 added, gave the same tree figures in its sign-off
and own checks (0.437 ns at ss and 0.177 ns at ff).

The project's limits for the built trees are given in the following table.
They are checked at both corners on the extracted layout.

====================================  ======================================
Item                                  Limit
====================================  ======================================
register skew (latest minus earliest  5% of the period (0.625 ns clk_core,
clock arrival, without derates)       0.8 ns clk_data, 2.0 ns clk_reg)
SRAM clock pins                       within 0.5 ns of the mean clk_core
                                      register arrival
hold buffers                          under 8% of the standard-cell area
====================================  ======================================

11.2 clk_core insertion delay
-----------------------------

The latest taps are those of the control band's east end, 1.4 mm up the
spine and 1.2 mm along the band from the pin. With a repeater at least every
400 um, that path has 11 clkbuf_16 stages (root, spine repeaters, band and
branch buffers, repeaters and tap). One such stage, a clkbuf_16 driving up to
400 um of met3 or met4 and the next buffer, takes 0.27 to 0.45 ns at
ss_100C_1v60, 0.35 ns on average, which gives 3.9 ns at the tap. The local
tree below a tap adds two clustering levels, about 0.25 ns each. Two thirds
of the clk_core registers then sit behind a clock gate, which drives them
through its gate buffers (section 11.1), and these set the latest leaves:
in run C10's extracted route a sky130_fd_sc_hd__sdlclkp_2 took 0.50 ns at
ss_100C_1v60 and its clkbuf_16 gate buffer 0.31 ns, in place of the 0.25 ns
of a leaf buffer. The latest registers therefore see about 3.9 + 2 x 0.25 +
0.50 + 0.31 = 5.2 ns. The other leaves are lifted toward them by the
balancing (delay buffers ahead of their leaf buffers, 0.8 to 1.1 ns in run
C10), and routed wires add about 10%, so the target for the mean clk_core
insertion delay is 5.7 ns at ss_100C_1v60. At ff_n40C_1v95 the same tree
took 0.36 times the slow delay in run P8, which gives 2.1 ns. The
clock-tree check reports the mean against these targets.

An earlier form of this derivation gave every leaf a 0.25 ns leaf buffer
and left out the clock gate and its gate buffer; its targets of 5.2 and
1.9 ns were missed by 6 and 36 ps in run C10 (5.206 and 1.936 ns).

11.3 Margin for the kit update
------------------------------

The kit update expected after freeze raises the wire capacitance of li1 to
met3 by 10% and removes the x1 2:1 multiplexer, the x1 clock buffer and
inverter and the delay cells. Timed with extraction rules changed that way,
the P8 database (run K1) lost 0.551 ns of setup on clk_core at
ss_100C_1v60, on a register-port path through 14 buffers on long wires,
0.087 ns on clk_data and 0.186 ns on clk_reg. Hold moved by at most 13 ps.
The mean clk_core insertion grew by 0.261 ns at ss_100C_1v60 (3.6%) and by
0.086 ns at ff_n40C_1v95, and the register skew by 0.078 and 0.025 ns. The
banned cells are swapped for the next size up, which is about as fast.

The ECO of release 1.0 (run R2, on the frozen database of run C14) showed
what the update takes and what repairs it. The frozen design closed with
+0.092 ns of setup at ss_100C_1v60 and a register skew of 0.624 ns. Under
the updated rules its setup fell to -0.482 ns on 8 register-port endpoints
and its skew rose to 0.687 ns, and the ECO's repair (9 cells sized up before
its route, and three repair rounds on the new route) and its clock balance
(48 clkbuf_2 ahead of the earliest leaves) brought them to +0.057 ns and
0.555 ns. Hold moved by at most 4 ps at ff_n40C_1v95. The frozen design is
therefore to close with positive setup slack at every corner, 0.02 ns of
hold slack at ff_n40C_1v95 and a register skew within the limit of section
11.1, and the ECO repairs setup and skew on its own route. An earlier form
of this section asked for 0.6 ns of setup slack and 0.1 ns of the skew limit
in hand, from run K1 on the P8 database, which R2 showed the ECO does not
need. The ECO of release 1.1 (run E11, on C18's database) took setup at
ss_100C_1v60 from +0.200 to -0.265 ns on 10 SRAM address paths under the
updated rules, and its repair (16 cells resized before its route, two
repair rounds on the new route) and clock balance brought it to +0.054 ns
in the sign-off, with 0.041 ns of hold at ff_n40C_1v95.

11.4 clk_core budget
--------------------

The clk_core budget at ss_100C_1v60 with derates is given in the following
table.

==================================  ================
Item                                ns
==================================  ================
period                              12.5
setup uncertainty (3%)              0.375
5% late derate on a 9 ns path       0.45
scan flop penalty                   0.18
available for logic and wire        about 11.5
SRAM read, falling edge to capture  about 5.4 for wire
==================================  ================

The longest planned paths are the refill compute (four-input 14-bit sum with
the dwell and range compares, about 6 ns), the pick (32-way round-robin
arbiter, step multiplexer and about 1 mm of wire to the SRAM address pins,
about 6 ns) and the match (bank tick to 352 comparator inputs, equality and
rail register, about 4 ns).

11.5 Clock power
----------------

Power is taken at tt_025C_1v80 on the workload run of section 12, and the
logic power is the total less the SRAMs' Liberty power and the 6 mW
estimate for each SRAM (section 10). Its limit is 36.0 mW at both levels.
In release 1.0 the sign-off gave 49.17 mW of logic power, of which the
clk_core tree took about 28 mW and the register clock pins 18.3 mW,
because 4,817 clk_core registers were clocked in every cycle, and most of
the workload is spent programming the SRAMs while the channels hold their
state.

Release 1.1 cuts that power at two causes. The channel state gate (section
4.2) puts 2,560 of the ungated registers behind a gate that is open in
4.2% of the workload's cycles, and the branches of section 11.1 replace the
per-leaf delay chains by one chain for each tap.

Choices are ranked before routing, on the database after the tree and its
repair, by ``make clock-power``. It counts the share of workload cycles in
which each clock gate is open (``make gate-duty``, a counter bound into
every gate), and takes the power with placement parasitics at
tt_025C_1v80, each gated clock toggling in that share of cycles. On the
1.0 database it gave 48.15 mW against the sign-off's 49.17 mW on the
routed layout (run T10). The gates' open shares on the workload are given
in the following table.

============  =====  ================  ===================================
Gate          Count  Open cycles       Registers behind each
============  =====  ================  ===================================
refill        256    0.03%             22 (next_rail to last)
state         256    4.22%             6 (rail, armed, done, request)
grey          256    0.01%             4 (grey_front, grey_back)
pick          8      1.05%             32
============  =====  ================  ===================================

The estimates of release 1.0 and of the chosen design (run T17) at the
clock-tree stage are given in the following table, by the part of the
design that takes the power.

===============================  =========  =========
Part (mW)                        1.0 (T10)  1.1 (T17)
===============================  =========  =========
registers                        18.47      8.23
local trees                      18.71      11.34
delay chains                     6.96       2.32
trunk, taps and other buffers    2.27       2.81
clock gates                      0.53       1.55
other logic                      1.22       0.00
logic power                      48.15      26.25
===============================  =========  =========

The dummy loads that the tree builder added in release 1.0 account for the
other logic of T10. The routed figures of both levels are given in the
records of their runs.

12. Verification
================

A Python reference model, written from this specification, generates the
testbench's stimulus and expected results. The SystemVerilog testbench is
self-checking and runs in Verilator. Its workload programs every SRAM word
over the register port, streams one frame of grey levels, and runs two fire
cycles of 2,047 ticks at the minimum trigger period with 15 steps on every
channel. It prints ``FIGURE edges_per_fire N``, the count of rail edges that
arrive at their programmed tick in one fire cycle, against a goal of at least
3,840.

The runs are given in the following table. Each checks ``rail_sel``, the
fault pins, ``pd_ready`` and the register handshake in every cycle where this
specification fixes them.

==================  =========================================================
Run                 Content
==================  =========================================================
workload            every SRAM word written, one frame, two fire cycles at
                    L = 2,047 with the second trigger at E+L+8
steps               grey masks, full-bank burst at the minimum dwell,
                    extreme verniers, short and 15-step waveforms, tick range
faults              register map, parity and dwell faults, CLEAR, OVERRUN,
                    REFUSED
fire_end            end of the fire cycle against triggers and SRAM accesses,
                    early end, beyond-length ticks
frames              frame errors, incomplete frames, resets in mid-frame
reg_reset           rst_reg_n in each core cycle of a register transfer,
                    bank read back
resets              each reset alone in mid-traffic, first accesses after it,
                    rst_core_n from the last run tick through the drain
reset_min           resets at minimum length, alone and together, in each
                    cycle of a transfer
sweep               every channel the last one running, every channel's
                    beyond-length remainder inside the fire cycle
reset_rails         rst_core_n at ticks 300 to 1,100 of a cycle at
                    L = 1,200 with both fault pins set, rails and pins at 0
                    from the third clk_core edge
reset_transfer      rst_core_n 1.0 to 1.25 and 1.9 to 2.2 clk_reg cycles
                    after a held read or write is first sampled; then
                    rst_reg_n at its minimum length, released at every
                    1 ns phase of clk_reg at 40 ns and 42 ns periods with
                    a read or a write held high (edges R4 and R8)
reset_swap          rst_data_n from 4 cycles before to 1 cycle after the
                    trigger edge with a frame waiting, frame used or
                    UNDERRUN but never both
==================  =========================================================

The mutant check of the sign-off (``make mutants`` on this bench, commit
a5777ae) catches 29 of 30 mutants and 20 of 20 in control logic. A first
stage of the register-reset synchronizer stuck at 1 opens the register port
at edge R3 instead of R4, so ``reg_ack`` can rise at R7. The register port
monitor fails when ``reg_ack`` rises before edge R8 after ``rst_reg_n``
(Carport-SEQ interface specification, section 3.3), which catches it. The
same rule catches clk_reg inverted in the reset control, but only with
clk_reg 5% slow, which the run reset_transfer applies.

The mutant runs keep seq_reset_control as RTL. In their netlist form a
select is ORed into each register's reset, and Verilator sees that derived
reset fall only at the design's next evaluation, so with no mutant on the
rails cleared late and the bench's check of ``rail_sel`` 1 ns after
``rst_core_n`` falls failed. That check was added because a second stage of
the core-stop synchronizer without its reset survived an earlier draw. On a
copy of the RTL with that change, the runs reset_rails, frames and resets
fail. The mutant inverting clk_reg in the reset control was drawn with the
module kept, at its pin. The one survivor is equivalent under this
specification, for the following reason.

- A lost reset of the fire control's drain flag. The flag is still clocked,
  and inside the core reset its next state sees the fire control and every
  bank idle, so it falls at the first clk_core edge of the reset. The internal
  core reset is a clk_core register that stays low for more than one cycle,
  and STATE is seen only through the register port, which is closed then. The
  resets run puts the internal reset in the drain six times, then triggers
  and reads STATE in the next run, and the mutant passes.

The project's own checks cover what the sign-off does not measure. They run
in ``make signoff`` after the sign-off run, on the final database and its
extracted parasitics, and each is shown to fail on a bad input of its own.
They are given in the following table.

======================  ==================================================
Check                   Content and failing case
======================  ==================================================
check-floorplan-final   utilization over the core less the keep-out, the
                        keep-out free of cells, pins and metal, pin sides
                        and rail order, macro orientation, layers, chains;
                        fails on a cell in the keep-out and a swapped rail
hold-share              hold-buffer area under 8% of the standard-cell
                        area; fails with buffers added past 8%
clock-tree              the limits of section 11.1 at both corners, each in
                        a session of its own; fails with an SRAM clock pin
                        on the unbuffered clock net
stage-slack             setup slack of the SRAM read, transport and address
                        stages at the slow corner (findings R2 and R10);
                        fails when a stage has no path
scan-flush              a shift through all 16 chains of the final netlist
                        in Icarus, every scan flop compared with its place
                        in the chain order; fails on two exchanged flops
reset-xcheck            four-state Icarus simulation of the RTL from unknown
                        registers through minimum-length resets, no output
                        unknown afterwards; fails with the rail register
                        unreset
======================  ==================================================

The SDC sets no transition limit on clock paths, so no clock-slew check of
the project's own applies. The sign-off limits clock-pin slew at the typical
corner.

13. RTL freeze
==============

The RTL was frozen at commit b63615c. After the freeze an RTL change needs a
reason from a report, a review finding or a failing test, and names it in
its commit. Release 1.1 changes one unit for the power report of release
1.0 (section 11.5): seq_channel gains the state and grey gates of section
4.2. Release 1.1 is therefore a new frozen design. It is rebuilt and signed
off from a clean checkout, and the kit-update ECO is made again on its
database by the same scripts.

Commits 3d4c7f9 and 8ff63c1 mend three faults where a reset meets traffic,
each shown by a testbench run that fails on the RTL before them (section 12,
runs reset_rails, reset_transfer and reset_swap). They change
seq_reset_control (the core_stop_n reset of section 2.2, and the clk_reg
clear one edge after the port closes), seq_channel, seq_fire_control,
seq_bank and carport_seq (the rail and fault-pin registers on core_stop_n),
seq_print_rx (the grey clear one register ahead of the swap), and the
clk_core to clk_data bound of the SDC. The frozen design is rebuilt from a
clean checkout of 8ff63c1, and the kit-update ECO is made again on the new
database.

