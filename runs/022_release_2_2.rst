.. ===================================================================
.. 022_release_2_2.rst - release 2.2 signed off from a clean clone
.. ===================================================================

==================================================
Run 022: release 2.2 signed off from a clean clone
==================================================

1 Run
=====

A clean clone of commit 1ab9644 with an empty build folder ran
``make signoff SIGNOFF_FLAGS=--release THREADS=8 SIGNOFF_JOBS=14``
(3,730 s, from 10:30 to 11:32 UTC). The target synthesized the RTL,
built the layout to GDS, signed it off at the release bars and ran
every own check of the project. The routed DEF was run 021's byte for
byte (md5 becb6cc292c2). The sign-off command's last lines:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 1309 s
   PASS  power        4 of 4 items passed, 1920 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  faults       3 of 3 items passed, 103 s
   PASS  record       17 of 17 items passed, 0 s
   figures: bench_cycles_per_cluster=8.16 synth_cells=71132 ... power_mw=99.253
     period_ns=1 setup_slack_ns=0.022538 hold_slack_ns=0.008625 ... logic_power_mw=7.59
   SIGNOFF PASS lusaka_crs_1g_lp: 31 passed; not applicable: frozen, antenna, levels

Every figure equals run 021's, within the record's 2%. The goals read
``logic_power_mw`` 7.59 (at most 14.8) and ``bench_cycles_per_cluster``
8.16 (at most 8.16).

The own checks passed in the same run:

.. code-block:: text

   CHECK PASSED                     (floorplan, pins, chains, layers, M7 reservation)
   PASS no signal metal on reserved tracks, every reserved track obstructed
   SCAN PASS: 8 chains of lengths 1824 1823 1824 1824 1824 1823 1823 57, 1888 pattern bits each
   XCHECK PASS: 5275 samples of hit_ready, roi_ready, rec_valid, reg_ack and scan_out
     known after reset, 20 registers read at their reset values
   FIGURE dispatch_to_loaded_cycles 7
   FIGURE cluster_cycles 28
   FIGURE record_offered_cycles 26
   LAYOUT PASS: build/flow/final.def
   reg_reset     pass   3507 ms    (reset-window sweep on rtl/)
   reset window fault caught: 11 bench failures
   lockstep: 624296 clk and 62426 reg_clk edges compared in 12 runs
   lockstep-planted: planted fault found in 12 of 12 runs
   PASS views compared

The scan shift ran on the final netlist with ``scan_en`` high, which
holds every clock gate open. ``make release-2.1
RELEASE_TARGET=eco-views`` rebuilt release 2.0 in its own checkout,
whose guard found run 017's DEF (md5 39948aeeb5de), built release
2.1's ECO and views, and the comparison found the abstract equal to
release 2.1's, with the model entries moved as integration notes
section 13.3 lists (``clk``'s clock tree path +94.4 ps at SS).

2 Continuous integration
========================

A clean clone of commit 1ab9644 ran ``.ci/run`` with an empty HOME at
4 threads beside the release run and passed in 1,473 s. It ran
sign-off's lock, design, bench, coverage and mutant checks, the
four-state check, the latency testbench, the reset-window sweep and
its fault run, the lockstep run and its planted fault, the flow
through scan stitching with the floorplan check, the early sign-off
and the equivalence proof of the stitched netlist.

.. image:: img/021_routed.png
   :width: 600
   :alt: Routed layout of release 2.2, the same in runs 021 and 022

The layout is run 021's byte for byte, so run 021's pictures show it.
