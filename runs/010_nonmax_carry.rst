.. ===================================================================
.. 010_nonmax_carry.rst - last mutant survivor caught, both databases
.. ===================================================================

===================================================================
Run 010: the last mutant survivor caught, both databases signed off
===================================================================

1 Cause and fix
===============

Mutant 99 of the control draw survived runs 008 and 009. It inverts
bit 0 of the increment of one counter's upper half in ``u_regs``, so
that the upper half of counter 11 (``NONMAX``, address 0x1B) never
counts. No run had dropped 65,536 seeds as not a maximum, so no read
could show it. The ``overflow`` run now ends with 75 frames in which
every seed inside a rectangle is dropped as not a maximum, 876 a frame,
and then reads every counter against the model (commit d0345f4). The
testbench arrays grew to 131,072 hit words and 4,096 ROI words for
these frames. RTL, constraints and layout scripts did not change.

On an RTL copy in which the upper half of ``NONMAX`` does not count,
the new reads fail as expected.

.. code-block:: text

   overflow      FAIL   5391 ms
       BENCH FAIL [cycle 222503, op 42 read 0x1b] register 0x1b read 0x000000d7, expected 0x000100d7

The ``overflow`` run takes 3.1 to 5.0 s on the RTL, and the twelve
runs together 8 to 12 s, against 4 to 5 s before.

2 Function checks
=================

A sign-off run of bench, coverage, gatesim and mutants on the working
tree at commit d0345f4 passed in 9 min 23 s, and every drawn mutant
was caught. Mutant 99 is now caught by ``test=overflow``.

================== ============== ============== ==============
Mutants caught     Run 008        Run 009        Run 010
================== ============== ============== ==============
All modules        29 of 30       30 of 30       30 of 30
Control logic      18 of 20       19 of 20       20 of 20
Survivors          5, 99, 102     99             none
================== ============== ============== ==============

Coverage stayed at 100% of lines and 99.5% of branches (387 of 389),
and the gate-level runs passed on both netlists from all four starts.

3 Whole sign-off
================

A clean clone of commit d0345f4 then rebuilt both databases with an
empty build folder and ran the same command as runs 008 and 009,
followed by both view sets:

.. code-block:: text

   make signoff SIGNOFF_FLAGS=--release THREADS=8 SIGNOFF_JOBS=14
   make views THREADS=8
   make eco-views THREADS=8

It started on 2026-12-20 at 15:07 UTC. ``make signoff`` ended with
exit 0 after 4,997 s, ``make views`` after 91 s and ``make eco-views``
after 80 s. The verdict lines were these.

.. code-block:: text

   SIGNOFF PASS lusaka_crs: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS lusaka_crs_eco: 31 passed; not applicable: antenna, levels, faults

Both routed DEF files are byte for byte those of run 008, and the
routed pictures equal run 008's pixel for pixel, so the worst paths,
layer use and heat maps of that record hold unchanged. The main
figures are listed below.

========================== ====================== ======================
Figure                     Frozen                 Kit update ECO
========================== ====================== ======================
Setup, ``func``, SS        +60.5 ps               +76.6 ps
Setup, ``shift``, SS       +388.2 ps              +372.1 ps
Hold, FF                   +16.3 ps               +18.2 ps
Port skew, ``clk``, SS     20.9 ps                20.3 ps
Worst slew, SS             264.8 ps               271.1 ps
Power, workload, TT        92.55 mW               92.73 mW
Static IR drop, VDD        2.71%                  2.71%
Die area                   70,870 um2             70,870 um2
Mutants caught             30 of 30, 20 of 20     30 of 30, 20 of 20
========================== ====================== ======================

The project's own checks passed on both layouts: scan shift of the
eight chains, the four-state check, the latency testbench (7 and 27
cycles), the floorplan check, the layout figures, the M7 reservation
and the ECO check (no banned instance, die, rows, pins, power grid and
macros as frozen).

.. image:: img/010_routed.png
   :width: 700
   :alt: Frozen layout, run 010

.. image:: img/010_eco_routed.png
   :width: 700
   :alt: Kit update ECO layout, run 010

4 Views
=======

Both view sets built with their checks. Each stand-alone SDC read
alone gave the block's own worst slacks within 0.001 ps, and the
abstract check found 295 ports on their edges (south 20, west 34,
east 130, north 111) and every reserved M7 track open. Each timing
model is written in a session that loads its own corner only, and the
FF models carry the fast clock-to-output delay, as the ``rec_valid``
arcs show (first entry of the rise table).

===================== ============== ==============
``rec_valid`` arc     SS model       FF model
===================== ============== ==============
Frozen                497.78 ps      282.06 ps
Kit update ECO        516.28 ps      292.74 ps
===================== ============== ==============

The view files have the sizes of run 008. The views of release 1.0
remain those of run 008.
