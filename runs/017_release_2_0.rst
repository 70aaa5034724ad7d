.. ===================================================================
.. 017_release_2_0.rst - release 2.0 signed off from a clean clone
.. ===================================================================

==================================================
Run 017: release 2.0 signed off from a clean clone
==================================================

1 Run
=====

A clean clone of commit 5eee464 with an empty build folder ran
``make signoff SIGNOFF_FLAGS=--release THREADS=8 SIGNOFF_JOBS=14``
(3,386 s from the kit's derivation to the last own check) and then
``make views THREADS=8`` (108 s), from 00:49 to 01:48 UTC. Its routed
DEF was byte for byte run 016's. The sign-off command's last lines:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 705 s
   PASS  slack        36 of 36 items passed, 1566 s
   PASS  ir           2 of 2 items passed, 2073 s
   PASS  faults       2 of 2 items passed, 114 s
   PASS  record       16 of 16 items passed, 0 s
   figures: bench_cycles_per_cluster=8.16 synth_cells=75846 cell_area_um2=12772
     wire_length_um=9.4356e+05 power_mw=109.53 period_ns=1
     setup_slack_ns=0.048247 hold_slack_ns=0.018445
   SIGNOFF PASS lusaka_crs_1g: 31 passed; not applicable: frozen, antenna, levels

Every figure equals run 016's. The mutant check caught 28 of 30 and 19
of 20 (93.3% and 95%). The survivor of the matcher's one-hot lookup is
now caught by the ``one_engine`` frame of commit 55e46a4; the three
others remain (README, section 1.4). Both faults were caught by the
``core_reset`` run: the register file of release 1.0 (``read
0x00000104, expected 0x00000e0b``) and the acknowledge cleared by
reset (assertion ``ack_held``).

The own checks of the target passed: scan shift of all eight chains,
the four-state check, the latency testbench (7, 28 and 26 cycles), the
floorplan check, the route check and the layout figures (91,612
placed instances, SLVT 1.0%). ``make views`` wrote the view set and
its checks passed. ``make views-compare`` against run 011's view set of
release 1.1 found the same size and all 295 signal pins unmoved, 26 and
27 M9 supply straps of 2.0 um against 13 and 13 of 1.6 um, and new
timing models (221 of 295 pins with an entry moved by more than 5 ps
at SS).

2 Release 1.1 in a checkout of its own
======================================

``make release-checkout-1.1`` wrote commit 7ae8568 into
``build/release-1.1``. There, as a new user would, ``make crossing-rtl
build/kit/banned_cells.txt`` and ``signoff run
signoff/lusaka_crs_crossing.toml --only lock,design,bench`` gave:

.. code-block:: text

   N/A   lock         (no locked files beside the checkout)
   PASS  design       14 of 14 items passed, 5 s
   PASS  bench        16 of 16 items passed, 48 s
   figures: bench_cycles_per_cluster=7.98

After the release run, ``make pins-release-1.1`` rebuilt release 1.1's
routed layout in that checkout in 5.9 minutes at ``THREADS=8``. Its
DEF was byte for byte run 011's (md5 f69d7248...), and the pin file it
wrote equals the committed ``flow/pins_release_1_1.tcl``. ``make
crossing-views`` in the same checkout then built release 1.1's views,
whose checks and comparison with its kit update base passed as in run
011 (only the ``reg_clk`` minimum period moved, by -4.38 and -1.94 ps).
``make views-compare`` against that set gave the same differences as
against run 011's set. The whole release 1.1 sign-off in that
checkout was not run; run 011 is its record.

.. image:: img/017_routed.png
   :width: 700
   :alt: Release 2.0 routed, run 017
