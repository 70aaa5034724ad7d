.. ===================================================================
.. 009_head_signoff.rst - both databases again with the extended bench
.. ===================================================================

=====================================================
Run 009: both databases signed off with the new bench
=====================================================

After release 1.0, two frames were added to the ``one_engine`` run to
catch mutant survivors 5 and 102 (commit e7a99da), and the design
specification gained the rules that they rest on. RTL, constraints
and layout scripts were unchanged. To have the whole sign-off at the
head as well, a clean clone of commit 2aa583c rebuilt both databases
with an empty build folder and ran the same command as run 008:

.. code-block:: text

   make signoff SIGNOFF_FLAGS=--release THREADS=8 SIGNOFF_JOBS=14

It started on 2026-12-20 at 13:03 UTC and ended with exit 0 after
5,097 s. The verdict lines were these.

.. code-block:: text

   SIGNOFF PASS lusaka_crs: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS lusaka_crs_eco: 31 passed; not applicable: antenna, levels, faults

The layouts equal those of run 008, and so do the figures (setup at
SS +60.5 ps and +76.6 ps, hold at FF +16.3 ps and +18.2 ps, power
92.5 mW and 92.7 mW). Only the mutant check moved, as listed below.

================== ============== ==============
Mutants caught     Run 008        Run 009
================== ============== ==============
All modules        29 of 30       30 of 30
Control logic      18 of 20       19 of 20
Survivors          5, 99, 102     99
================== ============== ==============

The project's own checks passed on both layouts again: scan shift of
the eight chains, the four-state check, the latency testbench (7 and
27 cycles), the floorplan check, the layout figures, the M7
reservation and the ECO check. The views were not rebuilt, since their
inputs did not change.
