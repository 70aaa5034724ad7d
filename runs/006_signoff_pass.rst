.. ===================================================================
.. 006_signoff_pass.rst - synchronous reset, tap drivers, whole sign-off
.. ===================================================================

================================================
Run 006: frozen design, whole sign-off passes
================================================

The design was rebuilt from synthesis to GDS after three changes: the
reset synchronizers now sample their pins for assertion as well as
release, with port reset registers for the pin gates (commit 3ebae65),
the tree buffers that take memory clock taps are root-size buffers,
and a repair stage on the routed database writes the final views
(commit c12936a). The whole sign-off command then ran on the result
with ``--record`` (``signoff run signoff/lusaka_crs.toml --record
-j 14``, at commit 67d54e3, whose layout scripts equal those of
c12936a), followed by the project's own checks. The verdict is
SIGNOFF PASS.

.. image:: img/006_routed.png
   :width: 600
   :alt: Routed layout of lusaka_crs, run 006

1 Cause and fix
===============

Run 005 missed port skew by 8.9 ps. In the clock tree of this build,
the late port registers (the record output register at the east edge,
the ROI and hit skid buffers, and the new port reset registers) all
sat at depth 7, without a clock gate, on branches where the memory
taps hung on mid-level BUFx6f and BUFx8 buffers. Those stages drove
up to five memory clock buffers and took 49 to 58 ps, against about
41 ps on branches without taps. The clock tree stage now swaps every
tree buffer that takes a memory tap for the root buffer (BUFx16f) and
then chooses the taps again. Two other trials made things worse and
were dropped: port registers on buffers of their own at earlier taps
(worst register 411 ps) and leaf buffers moved one level up (402 ps).
Both added load to upper tree nets.

The slew miss of run 005 lay on one repair inverter of that build and
did not come back in the new build, whose worst pin reads 264.8 ps.
The repair stage after routing (``flow/repair.tcl``) found nothing to
repair here. On trial settings with 20% margins it added two buffers
and rerouted four nets without a router violation, and with a slew
limit of 150 ps it failed as intended and kept no database.

Setup at SS fell from +111.2 ps (run 005) to +60.5 ps. A trial build
of the new RTL with the old clock tree stage gave +83.2 ps, and the
root-size tap buffers took the rest. Setup is met with margin, so
the trade was kept.

2 Layout
========

The stages and their figures are given below (8 threads).

=================== ========= ===================== =====================
Stage               Time      Setup at SS           Hold at FF
=================== ========= ===================== =====================
Placement flow      48 s
Clock tree, before            +26.6 ps              -36.6 ps
repair
Clock tree, repair  75.0 s    +39.1 ps              +24.3 ps
Global route                  -13.5 ps              -2.2 ps
Global route,                 +35.0 ps              +22.0 ps
repaired
Detailed route      60.5 s
Repair stage,       29.2 s    +52.9 ps              +16.6 ps
extracted
=================== ========= ===================== =====================

The router reported no violation, and the second global route no
overflow (M7 at 5.95% of its resources). The repair stage changed no
cell. The clock report of the clock tree stage gave the arrivals
below, in ps from the clock port.

======= ====== ================= ====== ====== ====== ====== ===========
Clock   Corner Group             Pins   Mean   Low    High   Off mean
======= ====== ================= ====== ====== ====== ====== ===========
clk     SS     registers         12,199 329.4  306.1  358.3  28.9
clk     SS     port registers    261    335.9  308.6  341.9  20.8
clk     SS     memories          21     290.7  262.8  307.8  66.6
clk     FF     registers         12,199 206.2  190.5  222.1  15.9
reg_clk SS     registers         57     62.0   61.8   62.3   0.3
======= ====== ================= ====== ====== ====== ====== ===========

The memories arrive about 39 ps ahead of the registers' mean, as
planned (40 ps).

3 Project checks
================

The project's own checks on the routed design gave the following.

====================== ==================================================== ======
Check                  Result                                               State
====================== ==================================================== ======
Scan shift             8 chains, lengths 1,743 (x5), 1,742 (x2) and 57,     pass
                       no mismatch (``make scan-shift``)
Layout figures         89,178 placed instances, SLVT 1.3%                   pass
M7 reservation         12,373 signal pieces on M7, none on a reserved track pass
Floorplan check        utilization 51.85%, aspect 1.594, 10 items           pass
Four-state check       3,406 samples known after reset                      pass
====================== ==================================================== ======

4 Sign-off
==========

The whole run took 64 minutes (3,820 s) at 14 jobs. Its verdict
lines, in the order the checks ended, were these.

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  rebuilt      1 of 1 items passed
   PASS  lock         2 of 2 items passed
   PASS  size         2 of 2 items passed
   PASS  design       14 of 14 items passed
   PASS  structure    7 of 7 items passed
   PASS  bench        16 of 16 items passed
   N/A   antenna      the kit has no antenna rules
   PASS  coverage     3 of 3 items passed
   PASS  placement    4 of 4 items passed
   PASS  crossings    5 of 5 items passed
   PASS  equiv        6 of 6 items passed
   PASS  mutants      2 of 2 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  lvs          7 of 7 items passed
   PASS  rtl          7 of 7 items passed
   PASS  power        4 of 4 items passed
   PASS  grid         7 of 7 items passed
   PASS  drc          3 of 3 items passed
   PASS  macros       11 of 11 items passed
   PASS  electrical   13 of 13 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  slack        36 of 36 items passed
   PASS  corners      11 of 11 items passed
   PASS  ir           2 of 2 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  constrained  19 of 19 items passed
   PASS  clocks       16 of 16 items passed
   PASS  sdc          21 of 21 items passed
   PASS  routing      6 of 6 items passed
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS lusaka_crs: 29 passed; not applicable: frozen, antenna,
   levels, faults, record

The main figures before and after are listed below.

======================== ============================== ==============================
Figure                   Run 005                        Run 006
======================== ============================== ==============================
Setup slack, SS (func)   +111.2 ps                      +60.5 ps
Setup slack, SS (shift)  +455.1 ps                      +388.2 ps
Hold slack, FF           +13.6 ps                       +16.3 ps
Clock latency, skew      302.9 ps, 105.6 ps             308.7 ps, 48.2 ps
Clock-pin slew at TT     49.0 ps (limit 60)             46.9 ps
Port skew, SS            67.7 ps (limit 58.8)           20.9 ps
Worst slew, SS           325.6 ps (limit 320)           264.8 ps
Power (workload run)     92.3 mW, macros 78.3 mW        92.6 mW, macros 78.3 mW
Static IR drop           2.66% (18.6 mV)                2.71% (19.0 mV)
Placed cells             90,153                         89,157
Synthesized cells        75,035                         75,154
Cell area                12,399 um2                     12,384 um2
Router violations, DRC   0, 0                           0, 0 (67,584 stock markers)
Mutants caught           28 of 30, 18 of 20             29 of 30, 18 of 20
Verdict                  FAIL (27 passed)               PASS (29 passed)
======================== ============================== ==============================

5 Not checked or estimated
==========================

The memory macros have typical-only timing views, so paths through
them, their power and the IR drop are estimates. DRC and LVS treat the
macros as black boxes, and LVS traces metal and vias to the cells'
pins without device extraction. The DRC deck ran on 150 of the die's
748 windows, and its 67,584 markers in 12 rules that stock blocks also
break are not judged. The rtl check rests 134 of 39,467 compare points
(engine moment sums) on 20,000 random cycles. The mutant survivors
are listed in the README. The kit update of the same frozen layout is
run 007.
