.. ============================================================================
.. interface.rst : Carport-SEQ ports, registers and ordering rules
.. ============================================================================

====================================
Carport-SEQ interface specification
====================================

1. Overview
===========

This document gives everything that is seen at the ports and registers of
``carport_seq``, fully enough to verify the block from outside. Function and
timing inside the block are in the Carport-SEQ specification. Cycle numbers
count rising edges of the clock named. E is the clk_core edge at which an
accepted trigger is sampled, and L is the value of the LENGTH register.

2. Ports
========

2.1 Port list
-------------

The ports are grouped by interface in the following table. All are
active high unless named ``_n``.

=================  =====  ====  =========  =================================
Port               Dir    Bits  Clock      Function
=================  =====  ====  =========  =================================
clk_core           in     1                core clock, 80 MHz
rst_core_n         in     1     async      core reset
clk_data           in     1                print-data clock, 62.5 MHz
rst_data_n         in     1     async      print-data reset
clk_reg            in     1                register clock, 25 MHz
rst_reg_n          in     1     async      register reset
rail_sel           out    768   clk_core   rail of channel n on bits
                                           3n+2:3n
fire_trig          in     1     clk_core   fire trigger, rising edge
fault_parity       out    1     clk_core   sticky parity fault
fault_dwell        out    1     clk_core   sticky short-dwell fault
pd_valid           in     1     clk_data   stream word valid
pd_last            in     1     clk_data   last word of a frame
pd_data            in     32    clk_data   grey levels of 16 channels
pd_ready           out    1     clk_data   stream word accepted
reg_req            in     1     clk_reg    transfer request
reg_write          in     1     clk_reg    1: write, 0: read
reg_addr           in     16    clk_reg    word address
reg_wdata          in     32    clk_reg    write data
reg_ack            out    1     clk_reg    transfer acknowledge
reg_rdata          out    32    clk_reg    read data
scan_en            in     1     shift      scan shift enable
scan_mode          in     1     static     scan mode
scan_in            in     16    shift      scan chain inputs
scan_out           out    16    shift      scan chain outputs
=================  =====  ====  =========  =================================

Every output is driven from a register of its clock. Every input of a clock
is sampled by a register of that clock. In functional operation ``scan_en``
and ``scan_mode`` must be 0.

2.2 Reset values
----------------

A port closes no later than the third edge of its own clock after any reset
behind it asserts, and always before the internal reset of any domain behind
it asserts. It stays closed until it opens again (Carport-SEQ specification,
section 2.3). A stream word accepted in those first edges belongs to a frame
that is discarded. While closed, outputs hold the values in the following
table.

==============  ==========================================
Output          Value
==============  ==========================================
rail_sel        0 from the assertion of rst_core_n
fault_parity    0 from the assertion of rst_core_n
fault_dwell     0 from the assertion of rst_core_n
pd_ready        0 while closed by rst_data_n or rst_core_n
reg_ack         0 while closed by rst_reg_n or rst_core_n
reg_rdata       0 (after rst_reg_n)
==============  ==========================================

3. Transfers
============

3.1 Fire trigger
----------------

A trigger is a rising edge of ``fire_trig`` as sampled by clk_core: a sample
of 1 after a sample of 0. The sample before the first after rst_core_n counts
as 1, so a level held high through a reset is not a trigger. With R1 the first
clk_core edge that samples ``rst_core_n`` high, ``fire_trig`` is first sampled
at edge R4. A rail edge programmed for tick t of an accepted fire cycle changes
``rail_sel`` at edge E+3+t.

3.2 Print-data stream
---------------------

A word is accepted at a rising edge of clk_data at which ``pd_valid`` and
``pd_ready`` are both 1. ``pd_data`` and ``pd_last`` are taken at that edge.
The producer may change ``pd_valid`` at any time. ``pd_ready`` does not
depend on ``pd_valid``.

3.3 Register port
-----------------

A transfer follows the sequence below.

1. The requester raises ``reg_req`` with ``reg_write``, ``reg_addr`` and
   ``reg_wdata``, and holds all four until ``reg_ack`` is 1.
2. The sequencer performs the access and raises ``reg_ack``. For a read,
   ``reg_rdata`` is valid while ``reg_ack`` is 1 and holds until the next
   acknowledge. A write returns ``reg_rdata`` = 0.
3. The requester lowers ``reg_req``. The sequencer then lowers ``reg_ack``
   at the first clk_reg edge that samples ``reg_req`` at 0.
4. The requester may raise ``reg_req`` again once ``reg_ack`` is 0.

A transfer takes at most 8 clk_reg cycles from the later of the clk_reg edge
that first samples ``reg_req`` at 1 and the port's opening after a reset, to
the edge that raises ``reg_ack``. A request that is high when the port opens
after a reset is performed then, even if it had been acknowledged before the
reset. A port closed by ``rst_core_n`` lowers ``reg_ack`` even while
``reg_req`` is 1, so an acknowledge given at the edge before the closing
lasts one clk_reg cycle.

After ``rst_reg_n`` is released, edge R1 is the first rising edge of clk_reg
that samples it high. The port opens at edge R4, so a request that is high at
R4 is taken there and none is taken earlier. ``reg_ack`` rises at edge R8 at
the earliest, and is 0 at every edge before. Another reset still in progress
only delays the opening.

4. Registers
============

4.1 Map
-------

Addresses are word addresses. The map is given in the following table.

==============  ===========  ======  ======================================
Address         Name         Access  Content
==============  ===========  ======  ======================================
0x0000          ID           R       0xCA5E_0000 + NUM_BANKS
0x0001          LENGTH       RW      fire cycle length L, bits 10:0
0x0002          STATUS       R       state and sticky status bits
0x0003          CLEAR        W       1 clears the STATUS bit in place,
                                     reads 0
0x0004-0x0FFF   reserved     R       reads 0, writes ignored
0x1000-0x1FFF   SRAM window  RW      bank = bits 11:9, word = bits 8:0
0x2000-0xFFFF   reserved     R       reads 0, writes ignored
==============  ===========  ======  ======================================

A write to a read-only or reserved register has no effect. LENGTH resets to
2,047 and keeps bits 31:11 at 0. A LENGTH of 0 ends the fire cycle at tick 0,
so no rail switches. LENGTH may be written at any time, but a write outside
idle takes effect for the next fire cycle only if it is written before the
trigger; its effect on a running fire cycle is undefined.

4.2 STATUS and CLEAR
--------------------

The STATUS bits are given in the following table. Bits 7:2 are sticky: each
is set by its event and cleared by a write of 1 to the same bit of CLEAR. An
event in the cycle of the clear wins, so the bit stays set.

=====  =============  =======================================================
Bit    Name           Set by
=====  =============  =======================================================
1:0    STATE          fire state: 0 idle, 1 run (preload and match), 2 drain
2      FAULT_PARITY   a parity error in a word read by a refill
3      FAULT_DWELL    a next edge closer than 40 ticks, or a first edge
                      before tick 40
4      OVERRUN        a trigger sampled outside idle
5      UNDERRUN       a swap that found no complete frame
6      FRAME_ERROR    a frame whose ``pd_last`` is not on word 15
7      REFUSED        an SRAM access found the bank busy
31:8   reserved       0
=====  =============  =======================================================

``fault_parity`` and ``fault_dwell`` follow bits 2 and 3 one clk_core cycle
later.

5. Ordering rules
=================

Where two requests can meet on one address or resource, the outcome is given
in the following table.

==========================================  ===============================
Meeting                                     Outcome
==========================================  ===============================
SRAM access and trigger close together      decided at the bank's port-0
                                            multiplexer: performed if it
                                            arrives by edge E+1, refused
                                            (REFUSED, read 0) after; it
                                            never displaces a preload read
SRAM access arriving at a bank during the   refused
preload, run or drain
SRAM access arriving at a bank once the     performed
fire control is idle again
Trigger during preload, run or drain        ignored, OVERRUN set
Trigger at E+L+8 or later                   accepted
Trigger between E+L+4 and E+L+7             order is free: accepted or
                                            ignored with OVERRUN
Two requests of one bank in one cycle       both served, lower channel
                                            first after the last served,
                                            round robin
Stream word accepted less than 12 clk_core  the word may miss this swap,
cycles before E                             which then finds its frame
                                            missing or partial
                                            (Carport-SEQ specification,
                                            section 6.4)
Stream word against the swap at the same    the swap is ordered in the
core cycle                                  word stream; a word broadcast
                                            after it goes to the new back
                                            buffer
Register write to LENGTH and a trigger      a write acknowledged before E
                                            is used from that fire cycle
                                            on. For one still open at E
                                            the order is free
CLEAR of a bit and its event in one cycle   the bit stays set
rst_reg_n during an SRAM write              the word is written in full or
                                            not at all
rst_core_n and rst_data_n or rst_reg_n      each reset's effect as if
together                                    applied alone. In mid-frame,
                                            the next word after both is
                                            word 0 and nothing is
                                            discarded
rst_data_n asserted close to E              order is free: the swap's
                                            outcome without the reset
                                            (Carport-SEQ specification,
                                            section 6.4), or UNDERRUN with
                                            every channel at level 0
rst_core_n during an SRAM write             the word is written in full or
                                            not at all, and the write is
                                            performed again after the
                                            reset if ``reg_req`` is still
                                            high
==========================================  ===============================

6. Timing at the ports
======================

The port budgets, measured from the mean clock arrival at the registers, are
given in the following table. Inputs are driven by sky130_fd_sc_hd__buf_2 and
outputs load 20 fF.

==============  ===========  ===============  ================
Ports           Clock        Input delay      Output delay
==============  ===========  ===============  ================
rail_sel        clk_core                      5.0 ns
fire_trig       clk_core     5.6 ns
fault_*         clk_core                      5.0 ns
pd_*            clk_data     7.2 ns           7.2 ns
reg_*           clk_reg      18.0 ns          16.0 ns
scan_* (func)   clk_core     2.5 ns           2.5 ns
every port      shift 50 ns  10.0 ns          10.0 ns
==============  ===========  ===============  ================
