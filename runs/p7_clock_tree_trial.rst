.. ============================================================================
.. p7_clock_tree_trial.rst : first clock-tree stage on the P5 placement
.. ============================================================================

============================
P7. Clock-tree stage trial
============================

1. Run
======

The new clock-tree stage (flow/cts.tcl) was run once on the P5 placement,
before the flow went on to routing. The SRAM clock pins came off the clock
net, the trees were built, and each SRAM pin then joined the leaf net of the
nearest register of its bank memory (95 to 290 um away). Repair followed with
the constraints read again and clocks propagated. The run used 3 threads and
took 11 minutes.

2. Finding
==========

The first timing after the tree reported 3,405 failing endpoints, although
every clock's own path group had positive slack. The following lines were
read from the worst paths.

::

    Startpoint: scan_mode (input port clocked by clk_reg)
    Endpoint: u_print_rx/write_gray[3]$_DFF_PN0_
              (recovery check against rising-edge clock clk_data)
                                        -1.139   slack (VIOLATED)

    Startpoint: scan_mode (input port clocked by clk_reg)
    Endpoint: g_bank[7].u_bank/g_channel[21].u_channel/rail[2]$_DFFE_PN0P_
    Path Group: path delay
                                        -1.283   slack (VIOLATED)

In the flow's own sessions ``scan_mode`` was free. Through the reset bypass
and the clock-gate test enable it formed paths from clk_reg and clk_data to
every register with an asynchronous reset, and the crossing bound of
12.5 ns then applied to the reset tree. Neither sign-off mode has these
paths, because func holds ``scan_mode`` at 0 and shift at 1. The repair could
not fix them and spent its effort there (TNS -3,802 ns to -2,144 ns).

3. Fix
======

The constraints now hold ``scan_mode`` at 0 in the flow's sessions as well,
and leave only ``scan_en`` free, which keeps the shift paths in the hold
repair. The placement was rebuilt with that change (run P6).

The trial also showed an insertion delay of about 7.3 ns on clk_core at the
slow corner: 10 repeaters that the tree's own wire repair put between the
north-edge clock pin and the root, then 8 levels of clkbuf_16, with leaf
loads from 0.05 to 0.46 pF. The skew that results is measured by the
clock-tree check on the routed design (run P8). 303 hold buffers were
inserted.

4. Not checked
==============

Routing was not run on this trial. Its figures are from placement
parasitics.
