.. ===================================================================
.. 005_first_routed.rst - first pass to GDS and the whole sign-off
.. ===================================================================

==========================================
Run 005: first pass to GDS, whole sign-off
==========================================

The frozen RTL (commit cba0b0d) was taken from synthesis through the
clock tree, routing and the GDS merge (``make backend``, commit
3015682), and the whole sign-off command ran on the result
(``signoff run signoff/lusaka_crs.toml``), followed by the project's
own checks.

.. image:: img/005_routed.png
   :width: 600
   :alt: Routed layout of lusaka_crs, run 005

1 Layout
========

The stages and their figures are given below (8 threads).

=================== ========= ===================== =====================
Stage               Time      Setup at SS           Hold at FF
=================== ========= ===================== =====================
Placement flow      34 s      -26.6 ps (placed)     not timed
Clock tree, before            -54.3 ps              -60.7 ps
repair
Clock tree, repair  73 s      +11.0 ps              +24.9 ps
Global route                  -1.8 ps               -4.9 ps
Global route,                 +87.5 ps              +22.1 ps
repaired
Detailed route,     46 s      +109.3 ps             +13.6 ps
extracted
GDS merge           31 s
=================== ========= ===================== =====================

The router reported no violation and no overflow after the second
global route. All 1,721 reserved M7 tracks kept their obstructions,
and no signal wire lies on one (``make route-check``). The first
routed trial of the same flow left four M4 spacing violations where
two bank pairs stood back to back 0.02 um apart, so the floorplan now
leaves 1 um between pairs (commit 4b453b2).

The clock report gives the register arrivals below, in ps from the
clock port.

======= ====== ================= ====== ====== ====== ========
Clock   Corner Group             Pins   Mean   Low    High
======= ====== ================= ====== ====== ====== ========
clk     SS     registers         12,195 314.1  274.0  389.0
clk     SS     port registers    259    355.1  286.5  385.7
clk     SS     memories          21     259.5  241.3  290.4
clk     FF     registers         12,195 188.6  159.4  244.8
reg_clk SS     registers         55     58.2   58.0   58.5
======= ====== ================= ====== ====== ====== ========

The memories arrive about 55 ps ahead of the registers, against the
planned 40 ps.

2 Project checks
================

The project's own checks on the routed design gave the following.

====================== ==================================================== ======
Check                  Result                                               State
====================== ==================================================== ======
Scan shift             8 chains, lengths 1,742 (x6), 1,741 and 53, no       pass
                       mismatch (``make scan-shift``)
Layout figures         90,174 placed instances, SLVT 2.5%, aspect 1.594     pass
M7 reservation         10,698 signal pieces on M7, none on a reserved track pass
Floorplan check        10 items on the placed design                        pass
====================== ==================================================== ======

3 Sign-off
==========

The whole sign-off run took 52 minutes (3,092 s) at 14 jobs. Its
verdict lines, in the order the checks ended, were these.

.. code-block:: text

   PASS  lock         2 of 2 items passed
   N/A   frozen       the configuration freezes nothing
   PASS  rebuilt      1 of 1 items passed
   PASS  size         2 of 2 items passed
   PASS  design       14 of 14 items passed
   PASS  structure    7 of 7 items passed
   PASS  bench        16 of 16 items passed
   N/A   antenna      the kit has no antenna rules
   PASS  coverage     3 of 3 items passed
   PASS  crossings    5 of 5 items passed
   PASS  equiv        6 of 6 items passed
   PASS  placement    4 of 4 items passed
   PASS  mutants      2 of 2 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  lvs          7 of 7 items passed
   PASS  rtl          7 of 7 items passed
   PASS  grid         7 of 7 items passed
   PASS  drc          3 of 3 items passed
   FAIL  electrical   11 of 13 items passed
           fail slew/func/SS: 9 pins over; worst rebuffer542/A 0.3256 ns (at most 0.32)
           fail slew/shift/SS: 9 pins over; worst rebuffer542/A 0.3256 ns (at most 0.32)
   PASS  parasitics   3 of 3 items passed
   PASS  slack        42 of 42 items passed
   PASS  corners      11 of 11 items passed
   PASS  power        4 of 4 items passed
   PASS  macros       11 of 11 items passed
   PASS  ir           2 of 2 items passed
   PASS  constrained  19 of 19 items passed
   PASS  exceptions   3 of 3 items passed
   FAIL  clocks       15 of 16 items passed
           fail port_skew/func/SS/clk: 0.06771 ns (at most 0.0588),
           u_recq.rec_data[48]$_DFFE_PP_/CLK at 0.3706, mean 0.3029;
           132 of 259 port registers over
   PASS  sdc          21 of 21 items passed
   PASS  routing      6 of 6 items passed
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed
   N/A   faults       no [[fault]] is listed for this run
   ERROR record       0 of 1 items passed
           error run: runs/signoff.csv has no row for lusaka_crs
   SIGNOFF FAIL lusaka_crs (not signed off): 27 passed; failed: clocks,
   electrical, record

The main figures of the run are listed below.

======================== ==================================
Figure                   Value
======================== ==================================
Setup slack, SS (func)   +111.2 ps
Setup slack, SS (shift)  +455.1 ps
Hold slack, FF           +13.6 ps (both modes)
Clock latency, skew      302.9 ps, 105.6 ps
Clock-pin slew at TT     49.0 ps (limit 60)
Port skew                67.7 ps (limit 58.8)
Power (workload run)     92.3 mW, of which macros 78.3 mW
Static IR drop           2.66% (18.6 mV, limit 3%)
Placed cells             90,153 (synthesized 75,035)
Cell area                12,399 um2, core 68,528 um2
Router violations, DRC   0, 0 (65,160 stock markers)
Wire length              911,880 um
======================== ==================================

4 Diagnosis of the misses
=========================

The nine slew misses lie on one net. A repair inverter of the
smallest drive (``rebuffer537``, INVx1) drives eight buffers in the
matcher, and their inputs see up to 325.6 ps against the 320 ps limit
in both modes. Resizing that inverter by an ECO stage on the routed
database is the next step, and it is not done in this run.

The port skew miss comes from the memory taps. The clock tree clocks
the 21 memories about 55 ps ahead of the registers by tapping their
clock pins onto the register tree. That widened the spread of the
registers from 49 ps to 118 ps at SS (the tree report), and half of the port
registers (the record output register among them) now lie more than
58.8 ps from the mean arrival. A tree with the memory taps on branches
of their own, or a bound on the port registers' skew, is the next
step.

The check ``record`` failed because ``runs/signoff.csv`` does not exist
yet. The file is written by a whole run with ``--record``, which this
run was not.

All three misses stand in ``signoff/pending`` with these figures.
DRC and LVS treat the fakeram macros as black boxes, since the kit
holds no layout for them.
