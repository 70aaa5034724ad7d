.. ===================================================================
.. 007_kit_update.rst - kit update ECO on the frozen database
.. ===================================================================

==========================================
Run 007: kit update ECO, whole sign-off
==========================================

The kit update was derived from the installed kit
(``eco/derive_kit.py``) and applied by the ECO stage
(``eco/kit_update.tcl``, ``make eco``) to the frozen database of run
006. The whole sign-off command then judged the result with its own
configuration (``signoff run signoff/lusaka_crs_eco.toml --record
-j 14``), which extracts every corner with the updated rules and holds
ports, logic, pins, pin order and outline to the frozen DEF.

.. image:: img/007_eco_routed.png
   :width: 600
   :alt: Routed layout of lusaka_crs after the kit update, run 007

1 Derived kit
=============

The derivation banned 17 SLVT flip-flops and the weakest of 112 AOI
and OAI cells of three or more inputs, counted over every threshold
flavour, and scaled 1,845 capacitance entries of the extraction rules
and eight layer RC lines (M2 to M7 and the two wire estimates) by
1.12.

2 ECO stage
===========

The frozen layout held no banned instance. The flow bars the weakest
drives (``xp`` and ``x1p``) from synthesis on, so no such AOI or OAI
cell was ever used, and the flip-flops map to RVT scan cells. The
stage therefore swapped no cell and repaired timing at the raised
capacitance. Its report gave the following (57 s at 8 threads).

======================================= ============ ==========
Point                                   Setup at SS  Hold at FF
======================================= ============ ==========
Frozen layout, updated rules, extracted +46.2 ps     +16.6 ps
Global routes, updated layer RC         +17.5 ps     +21.1 ps
After repair, estimated                 +68.7 ps     +25.0 ps
ECO layout, extracted                   +74.5 ps     +18.5 ps
======================================= ============ ==========

The raised capacitance cost the frozen layout 6.7 ps of setup at SS
(+52.9 ps to +46.2 ps in the flow's extraction). The repair with the
flow's margins (10 ps setup, 25 ps hold, 10% slew and capacitance)
added or resized 2,275 cells and routed 5,732 nets again, with no
router violation and every M7 obstruction kept. No slew, capacitance
or fanout limit was broken after extraction.

``make eco-check`` passed: die, rows, pins, the power grid (special
nets) and the 21 macros equal the frozen DEF, and no banned instance
is left. The M7 reservation check found 13,449 signal pieces on M7 and
none on a reserved track.

3 Sign-off
==========

The first whole run of this configuration (commit 9edd5a1 layout,
bench of 7d624b7) was stopped after ``gatesim`` failed 12
of 24 items, every bench run on the ECO's netlist from the first
random start, at cycle 11 with ``reg_ack high while the
register-port reset is asserted``. From power up the pins are unknown
until the internal resets act on the third edge of each clock, and
the bench began its checks after only one ``reg_clk`` edge. The same
fault was latent on the frozen netlist, whose random starts happened
to give 0. The bench now starts its checks after four ``reg_clk``
edges (commit 4c66dbb). With that bench, ``bench``, ``coverage``,
``gatesim`` (24 of 24) and ``mutants`` passed again on the frozen
design (``--only``, a run of its own), and the whole ECO run was
started again. It took 74 minutes (4,452 s) at 14 jobs, beside a CI
run, and its verdict lines were these.

.. code-block:: text

   PASS  lock         1 of 1 items passed
   PASS  rebuilt      1 of 1 items passed
   PASS  design       14 of 14 items passed
   PASS  bench        16 of 16 items passed
   PASS  size         2 of 2 items passed
   PASS  structure    7 of 7 items passed
   N/A   antenna      the kit has no antenna rules
   PASS  coverage     3 of 3 items passed
   PASS  equiv        6 of 6 items passed
   PASS  mutants      2 of 2 items passed
   PASS  placement    4 of 4 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  frozen       5 of 5 items passed
   PASS  crossings    5 of 5 items passed
   PASS  grid         7 of 7 items passed
   PASS  lvs          7 of 7 items passed
   PASS  rtl          7 of 7 items passed
   PASS  macros       11 of 11 items passed
   PASS  electrical   13 of 13 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  slack        36 of 36 items passed
   PASS  drc          3 of 3 items passed
   PASS  corners      14 of 14 items passed
   PASS  power        4 of 4 items passed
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
   SIGNOFF PASS lusaka_crs_eco: 30 passed; not applicable: antenna, levels, faults, record

The main figures of the frozen design and of the ECO are listed below,
each from its own whole run.

======================== ============================== ==============================
Figure                   Frozen, run 006                ECO, run 007
======================== ============================== ==============================
Extraction rules         kit                            updated kit (+12% C, M2-M7)
Setup slack, SS (func)   +60.5 ps                       +76.6 ps
Setup slack, SS (shift)  +388.2 ps                      +372.1 ps
Hold slack, FF           +16.3 ps                       +18.2 ps
Clock latency, skew      308.7 ps, 48.2 ps              322.0 ps, 47.9 ps
Clock-pin slew at TT     46.9 ps                        48.4 ps
Port skew, SS            20.9 ps                        20.3 ps
Worst slew, SS           264.8 ps                       271.1 ps
Power (workload run)     92.6 mW                        92.7 mW
Static IR drop           2.71% (19.0 mV)                2.71% (19.0 mV)
Placed cells             89,157                         89,357
Cell area                12,384 um2                     12,428 um2
Router violations, DRC   0, 0                           0, 0 (69,080 stock markers)
Frozen items             none                           ports, logic, pins, pin order,
                                                        outline: 0 changes
Verdict                  PASS (29 passed)               PASS (30 passed)
======================== ============================== ==============================

4 Not checked or estimated
==========================

The limits on memory timing, power and IR drop, DRC and LVS are those
of run 006 (estimates on typical-only views, memories as black boxes,
150 of 748 DRC windows). The frozen database held no banned cell, so
the swap path of the ECO stage ran only on the layout of run 005,
whose one SLVT flip-flop it swapped to LVT (a trial, not recorded
further). Macro placement and the power grid are compared by the
project's own ``eco/check_frozen.py``, not by the sign-off command.
