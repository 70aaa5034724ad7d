.. ===================================================================
.. 002_first_placement.rst - first placement at 1.176 ns
.. ===================================================================

=================================
Run 002: first placement at SS
=================================

The first four-engine netlist (77,149 cells) was taken through the
floorplan, scan swap, power grid, global placement, scan stitching
and detailed placement (``make flow``, commit 9074128, flow scripts
as committed). Timing is at SS with placement parasitics, ideal
clocks, scan flops, clock gates, 5% derates and 35 ps uncertainty.

1 Result
========

The placed design gave the following figures.

====================== ==============================================
Figure                 Value
====================== ==============================================
Die, core              335.2 x 211.7 um, 330.9 x 207.4 um (1.596:1)
Utilization            51.85% at the floorplan, 54.5% placed
Placed instances       96,450 (11,086 taps)
SLVT                   5.1% of the standard cells
Worst slack            -864.5 ps (scan path), -108.3 ps (functional)
Total negative slack   -10.1 ns
RUDY peak              0.50 of the tracks, no bin over 0.5
====================== ==============================================

The worst endpoints are listed below (from the timing report).

========= ============================================ ============================================
Slack ps  Start                                        End
========= ============================================ ============================================
-864.5    ``u_regs.reg_rdata[9]``                      ``scan_out[5]``
-382.5    ``scan_lockup_5``                            ``u_regs.access_addr[4]/SI``
-108.3    ``u_xbar.g_bank[7].u_port.held_addr[2]``     ``g_engine[0].u_engine.region[170]``
-98.7     ``u_xbar.g_bank[7].u_port.held_addr[2]``     ``g_engine[0].u_engine.region[266]``
========= ============================================ ============================================

2 Diagnosis
===========

The two scan paths run between ``clk`` and ``reg_clk``. The 53
``reg_clk`` flip-flops closed chain 5 behind a lockup latch, so its
scan output was timed from a ``reg_clk`` register against ``clk``,
and the lockup latch fed a ``reg_clk`` scan input.

The functional path leaves the bank port's registered word address,
decodes the window position through about 16 gate levels (the
extraction shifter and its selects), and then crosses about 300 ps of
wire and buffers from the east bank block into the engines' region
registers. The read data of the macro itself is not on the path.

3 Fix
=====

The ``reg_clk`` flip-flops get scan chain 7 of their own, with
``scan_in[7]`` and ``scan_out[7]`` timed on ``reg_clk``. The read path
is cut at the bank port: the extracted window is registered there, in
the read cycle, and the engines register it one cycle later, so the
wire to the engines has a cycle of its own. The tap distance is
widened to the largest that still meets the 30 um rule, to bring down
the instance count.
