.. ===================================================================
.. 003_read_path_register.rst - placement after the window register
.. ===================================================================

==========================================
Run 003: placement with the window register
==========================================

The RTL of commit 9600ecf (the bank port registers the read window,
the engine takes it a cycle later) was synthesized and placed with the
flow of run 002, with the ``reg_clk`` flip-flops on a scan chain of
their own (``make flow``). Timing is at SS with placement parasitics,
ideal clocks, scan flops, clock gates, 5% derates and 35 ps
uncertainty.

1 Result
========

The figures before and after the change are given below.

====================== ===================== =====================
Figure                 Run 002               Run 003
====================== ===================== =====================
Synthesized cells      77,149                75,070
Placed instances       96,450                93,323
Cell area              12,126 um2            12,093 um2
Utilization            54.5%                 54.5%
Worst slack            -864.5 ps (scan)      -26.6 ps
Worst functional slack -108.3 ps             -26.6 ps
Total negative slack   -10.1 ns              -0.027 ns
``cycles_per_cluster`` 7.44                  7.98
====================== ===================== =====================

The worst endpoints after the change are listed below.

========= =========================================== ===============================================
Slack ps  Start                                       End
========= =========================================== ===============================================
-26.6     ``u_match.test_word[27]``                   ``u_roi.test_hit[1]``
17.4      ``g_engine[1].u_engine.u_moments.total[2]`` ``g_engine[1].u_engine.u_moments.myy[14]``
45.3      ``u_match.test_word[13]``                   ``u_roi.test_hit[0]``
92.6      ``g_engine[3]...u_port.req_valid``          ``u_xbar.g_bank[0].u_port.u_page1.u_ram/addr_in[4]``
========= =========================================== ===============================================

2 Diagnosis
===========

The read path now ends at the bank port's window register with more
than 110 ps to spare, and the wire to the engines has a cycle of its
own. The last miss is the ROI test of the second candidate of a word,
which compares it with 16 rectangles and picks the lowest index in
one cycle. It lies within the 59 ps allowed at placement and is left
to the clock tree's and the router's repair. The extra cycle in every
region load costs 0.54 cycles a cluster in the workload run.
