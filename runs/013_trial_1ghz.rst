.. ===================================================================
.. 013_trial_1ghz.rst - release 1.1 RTL placed at 1.000 ns
.. ===================================================================

========================================================
Run 013: trial of the 1 GHz grade, before any RTL change
========================================================

1 Set-up
========

Commit b9b0ef4: the release 1.1 RTL in ``rtl/``, synthesized on the
updated kit (banned cells barred, 12% more wire capacitance on M2 to
M7 in the estimate) at a ``clk`` period of 1.000 ns, and placed on the
release 1.1 floorplan with scan flip-flops, clock gates, the 5% derate
and 35 ps of uncertainty. ``make flow THREADS=8`` took 41 s. The
placement report is the flow's (``build/flow/reports/summary.txt``),
with placement parasitics and ideal clocks.

2 Placed timing at SS
=====================

Synthesis estimated the clock missed by 35 ps. After placement the
worst slack was -75.5 ps and the total -2,220.9 ps. The figures are
listed below.

================================== =========================================
Figure                             Run 013
================================== =========================================
Synthesized cells, flip-flops      74,651, 12,256
Standard cells placed              93,395 (12,125.5 um2)
Utilization (cells and macros)     54.58% of the core
SLVT share                         3.9% of the standard cells
Worst and total negative slack     -75.5 ps, -2,220.9 ps
Failing endpoints by unit          ``u_match`` 301, ``u_xbar`` 8, ``u_roi`` 5,
                                   one in each engine, ``u_recq`` 1
Global route at placement          31 gcell edges over capacity
================================== =========================================

The worst path of each unit, by the unit of its endpoint, and of each
port group is listed below (slack and delays in ps; levels count the
cells after the launching register).

.. code-block:: text

   unit          slack  levels  cell   wire  path
   u_xbar        -75.5    8     668.3  166.2  u_ingress.wr_data[72] -> bank 6 page 0 macro wd_in[72]
   u_roi         -33.4   15     869.8   27.2  u_roi.read_slot -> u_roi.test_hit[0]
   g_engine[1]   -30.3   15     843.8    2.2  u_moments.pair_difference[3] -> u_moments.first[8]
   u_match       -17.2   22     779.9   63.6  u_match.lookup_row_index[3] -> u_match.wait_entry[20][14]
   g_engine[0]   -12.8   15     844.6    2.0  u_moments.pair_difference[29] -> u_moments.first[18]
   g_engine[3]    -9.5   24     842.5    3.1  u_moments.square_inner[1] -> u_moments.mxx[13]
   g_engine[2]    -7.5   22     828.4    2.9  u_moments.square_inner[2] -> u_moments.mxx[13]
   u_recq         -5.9   13     713.2  120.1  u_recq.store_count[2] -> u_recq.buffer_valid
   u_regs        +23.5   17     800.8    2.7  u_regs.count_low[160] -> u_regs.count_high[172]
   u_ingress     +79.4   10     614.2   72.2  u_ingress.fill_page -> u_ingress.candidate_first[0]
   hit_ ports   +120.5    5     242.5   17.6  hit_valid -> u_hit_skid.head_data[9]
   roi_ ports   +100.1    0      89.5    3.4  u_core_reset.port_reset[1] -> roi_ready
   rec_ ports   +139.6    5     257.8   49.4  rec_ready -> u_recq.rec_data[65]

The writer's path crosses the die from the ingress strip to the east
bank block through a chain of eight buffers, since one register drives
all sixteen bank macros. The other failing paths are logic depth: the
ROI test behind a select that drives 512 multiplexers, the moments'
six-term sums, and the matcher's mask lookup ahead of the hold buffer's
update.

3 The same netlist routed
=========================

The trial was also taken through the tree, routing and repair
(``make backend``, 2 minutes). Repair closed it in the flow's own
extraction at setup SS +2.2 ps and hold FF +9.9 ps, with its worst path
from ``roi_data[26]`` into the ROI skid buffer behind an input buffer
and two hold buffers, as in release 1.1. This margin is too small to
hand to sign-off, so the RTL is changed (design specification, section
11.2).

4 IR drop of the release 1.1 grid at 1 GHz
==========================================

Sign-off's ``power`` and ``ir`` checks were run on the routed database
of release 1.1 (run 011's, from a configuration in the build folder
that names its files) with the limits of the grade: the workload at
1.000 ns and the macro power scaled to 1.765 and 0.588 mW. The lines
below are from that run.

.. code-block:: text

   PASS  power        4 of 4 items passed, 744 s
   figures: power_mw=108.53
   VDD  Worstcase IR drop: 2.22e-02 V   Percentage drop  : 3.17 %
   VSS  Worstcase IR drop: 1.66e-02 V   Percentage drop  : 2.38 %
   SIGNOFF FAIL lusaka_crs_1g_trial_ir (not signed off): 1 passed; failed: ir

The grid of release 1.1 fails at 1 GHz on VDD, as review row P1 says.
Power rose from 92.73 mW (run 011, 850 MHz) to 108.53 mW, 1.17 times,
near 1/0.85. The worst drop lies at the candidate macros in the ingress
strip, as at 850 MHz.

.. image:: img/013_placed.png
   :width: 700
   :alt: Run 013, placed trial of the 1 GHz grade

5 What was not run
==================

Sign-off's timing, hold at FF from sign-off's extraction and the port
skew were not run on the trial. The IR figures rest on the memories'
typical-only views and the macro power of the limits, so they are
estimates.
