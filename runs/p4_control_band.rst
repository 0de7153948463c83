.. ============================================================================
.. p4_control_band.rst : placement with the register port in the control band
.. ============================================================================

==========================================
P4. Register port held in the control band
==========================================

1. Change
=========

Run P3 overflowed around the SRAM access channel. For this run, at commits
1011dbe and bfbab3e, the macro stage holds every cell of the register port in
a region above the upper SRAM row and west of the keep-out, and the detailed
placement adds the buffers that repair put inside that region to its group,
so the legalizer keeps them there. The flow-only exception on ``scan_en``
counts its hold in periods of the capturing clock, which removed the
-70.7 ns hold figure of P2.

2. Placed timing
================

The timing of the flow session at ss_100C_1v60 (ideal clocks, derates,
scan flops and uncertainty in) and the fast-corner hold are given in the
following table, against run P2.

==========  ===============  ===============  ===============
Clock       P2 setup (ns)    P4 setup (ns)    P4 hold (ns)
==========  ===============  ===============  ===============
clk_core    +0.821           +0.358           +0.166
clk_data    +0.069           +1.145           +0.197
clk_reg     +0.078           +0.751           +0.194
==========  ===============  ===============  ===============

Every clock meets setup at the slow corner, inside the bar of 5% of each
period.

3. Global route
===============

The global route was worse than in P3, and the change was taken back out of
the flow (commit after this record). The final congestion report and the
timing at global route are given below.

::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    met1            632853        230214           36.38%             9 /  2 / 11105
    met2            666512        256186           38.44%             2 / 12 / 17130
    met3            713426        192206           26.94%             9 /  1 / 3116
    met4            452809         48588           10.73%             1 /  4 / 1169
    Total          2465600        727194           29.49%            21 / 19 / 32520
    timing: clk_core  setup WNS  -2.551 ns  TNS   -22.195 ns  (20 endpoints)
    timing: clk_data  setup WNS  -0.455 ns  TNS    -0.455 ns  (1 endpoints)
    timing: clk_reg   setup WNS  -0.852 ns  TNS    -0.852 ns  (1 endpoints)

The overflow moved from the access channel to the area over both SRAM rows
(x about 400 to 1,400 um, y about 600 to 1,100 um), where met1 to met4 have
no capacity. The register port reads and writes every bank's port-0 face in
the access channel, so fencing it above the upper row made about 70 wires a
bank cross that row, and the router spilled them over the macros instead
of the gaps. The register port belongs beside the access channel, and the
congestion in P3 has to be removed there: the next candidates are a wider
access channel, soft blockages that keep repair buffers out of it, and
moving the port-0 capture and transport registers of each bank toward its
gap. Neither was run in this session.
