.. ===================================================================
.. 026_threshold_copy.rst - threshold copy mended, layout and sign-off
.. ===================================================================

===============================================================
Run 026: threshold copy at the pins' transfer, first sign-off
===============================================================

Release 3.0 copied ``THRESH`` into a page when the writer took the
frame's first word out of the two-entry hit input buffer. The buffer
takes words while the writer still fills the previous page and while
no page is free, so a write performed in that time reached the
waiting frame (design review row F5). Commit da2c3b9 carries the
thresholds with each buffer word, sampled at the pins' transfer, and
the page copies them from the buffer's head. The change adds 16
flip-flops to the ingress unit.

1 Bench
=======

The thresholds run gained two generated cases: a write three cycles
after a frame's first word is taken while 1,080 words of the previous
page remain to fill, and a write that changes Ts and Tn while both
pages are busy and ``rec_ready`` is low. On release 3.0's RTL the run
fails on the first case:

.. code-block:: text

   thresholds    FAIL   1017 ms
   BENCH FAIL [cycle 17955, op 49 wait for records] unexpected record: frame 3 row 0 column 10 seed 6 count 1 total 6 roi 0 mx 0 my 0 mxx 0 myy 0 mxy 0 edge 0 limit 0 reserved 0
   BENCH FAIL [cycle 20533, op 54 read 0x13] register 0x13 read 0x000002e4, expected 0x000002d8

Run with only one case generated, each fails on its own (the second at
cycle 21330 on a record of frame 7). With the page's Tn alone taken
from the register, the second case fails on its seed at row 40:

.. code-block:: text

   BENCH FAIL [cycle 29222, op 82 wait for hit words] record differs in count total my mxx myy mxy
     received frame 7 row 40 column 120 seed 12 count 1 total 12 ...
     expected frame 7 row 40 column 120 seed 12 count 4 total 18 ...

With the repair all twelve runs pass (thresholds 0.8 s, 15 s for the
twelve). The lockstep build of release 2.1 and ``rtl/`` differs first
at ``clk`` edge 17956 of the thresholds run (``rec_valid``, release
2.1 1, new 0), which is case 1's record; the other eleven runs compare
equal over 608,613 ``clk`` and 60,858 ``reg_clk`` edges, and ``make
lockstep`` now runs those eleven.

2 Layout
========

The new netlist went through release 3.0's flow unchanged at first and
stopped twice before routing ended clean.

The placement stage failed on its own check:

.. code-block:: text

   spare group roi      at 115.4, 186.4 um
   spare group match    at 165.6, 140.8 um
   FLOW FAILED: spare groups regs and roi share a place

The mean places of the ROI unit's and the register file's cells, (132.1,
172.5) and (129.5, 166.7) um, lie inside the matcher region, which
keeps non-members out, so legalization pushed both groups to the same
free rows in the north band. Each group now stands at its unit's cell
nearest the mean and joins that cell's region (commit a81915d).

Global routing then left one M4 edge over its tracks after the second
pass, in bank 3's pair channel, and the stage failed although detailed
routing ended without violations. The router holds back 10% of M4
within a reach of each memory pin edge, and a 6 um reach covers the
whole 12 um channel. The trials below, each the route stage on the
same clock-stage database, are listed with the place of the edge over.

====== =========== =========== ============================== ============ ============
Reach  Overflow,   Overflow,   Edge over (x, y in um)         Setup after  Setup,
       first pass  second pass                                repair       routed
====== =========== =========== ============================== ============ ============
6.0    1           1           91.2-91.8, 129.4-130.0         +45.1 ps     +47.1 ps
5.5    1           2           90.6-91.2, 129.4-130.5         +36.7 ps     +51.8 ps
5.0    0           3           90.1-90.6, 128.8-130.5         +3.1 ps      +30.9 ps
4.0    0           0           none                           +30.6 ps     +49.0 ps
3.0    1           1           261.1 (east channel), then     +38.8 ps     +56.6 ps
                               148.8, 98.0 (engine 2)
====== =========== =========== ============================== ============ ============

From 6.0 to 5.0 um the edge over follows the inner edge of the west
zone at y = 129 to 130.5 um, where the routes along the channel meet
the held-back gcells. At 4.0 um, a third of the channel, the middle
third keeps its whole M4 and both passes end without overflow, and the
flow takes 4.0 um (commit a81915d). At 3.0 um edges over appear
elsewhere, one in the east channel in the first pass and one in
engine 2's region in the second.

3 Sign-off
==========

``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=14 THREADS=8`` at
commit c949c04 signed off the layout with one failure and wrote its
figures to the record:

.. code-block:: text

   FAIL  electrical   12 of 13 items passed, 648 s
           fail port_buffers: 1 ports meet logic with no buffer or pad between: roi_data[1]
   SIGNOFF FAIL lusaka_crs_1g_compact (not signed off): 29 passed; failed: electrical; not applicable: frozen, antenna, levels, record

At the clock stage ``roi_data[1]`` ran through two hold buffers into its
port buffer. Once the hold buffers stood in front of it, the port
buffer was an ordinary buffer to the setup repair on global routes,
which removed all three and left the port on two AO32 gates of the ROI
unit. The ECO stage's hold repair then buffered one of the two
branches. The clock stage now keeps every buffer that port buffering
inserted from later repairs, and the ECO stage's threshold recovery
leaves kept cells alone (commit b434b50, run 027).

Every other check passed. The figures are listed below beside run 025's.

=============================== ==================== ====================
Figure                          Run 025 (3.0)        Run 026
=============================== ==================== ====================
Setup at SS, ``func``           +16.0 ps             +25.5 ps
Setup at SS, ``shift``          +61.5 ps             +64.0 ps
Hold at FF                      +10.3 ps             +11.2 ps
Port skew                       16.3 ps              27.1 ps
Static drop                     14.5 mV (2.07%)      14.4 mV (2.06%)
Logic power                     7.655 mW             7.387 mW
Leakage                         2.746 mW             2.741 mW
Cell area                       12,089 um2           12,090 um2
Total power, workload at TT     99.31 mW             99.04 mW
Wire length                     959,581 um           945,651 um
=============================== ==================== ====================

The project's own checks that ran before the run was stopped passed:
the floorplan check (utilization 60.46%), the scan shift of all eight
chains (lengths 1826 x 6, 1825 and 57), the four-state check, the
latency testbench (dispatch 7, cluster 28 cycles), the layout check,
the reset-window sweep and its fault run (11 failures caught). The run
was stopped in the lockstep build, since the port buffer fix changes
the layout from the clock stage on; the views, the block's share of
the drop and the rebuild of release 2.2 were not run.
