.. ===================================================================
.. 029_release_3_1.rst - release 3.1 from a clean clone
.. ===================================================================

=============================================
Run 029: release 3.1 from a clean clone
=============================================

Run 029 is ``make signoff SIGNOFF_FLAGS=--release THREADS=8
SIGNOFF_JOBS=12`` in a clean clone of commit 8363b77 with an empty
build folder (2,582 s). The flow rebuilt run 028's routed DEF byte for
byte (checksum 7bd43cebda2e88027f3f005851496e54), and sign-off passed
at the release bars, with the record check against run 028's figures:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 1005 s
   PASS  goals        6 of 6 items passed
   figures: ... cell_area_um2=12088 ... power_mw=99.073 period_ns=1 setup_slack_ns=0.037126 hold_slack_ns=0.011908 ... logic_power_mw=7.4201
   SIGNOFF PASS lusaka_crs_1g_compact: 31 passed; not applicable: frozen, antenna, levels

Every project check in the same run passed:

.. code-block:: text

   PASS no signal metal on reserved tracks, every reserved track obstructed
   PASS utilization 60.46 % of 58301.3 um2, release 2.2 51.43 % of its 68527.7 um2
   SCAN PASS: 8 chains of lengths 1826 1826 1826 1826 1826 1825 1826 57, 1890 pattern bits each
   XCHECK PASS: 5275 samples of hit_ready, roi_ready, rec_valid, reg_ack and scan_out known after reset, 20 registers read at their reset values
   FIGURE dispatch_to_loaded_cycles 7
   FIGURE cluster_cycles 28
   SLVT share         1.1 % (930 of 83,506)                    at most 32 %                     pass
   LAYOUT PASS: build/flow/final.def
   reset window fault caught: 11 bench failures
   lockstep: 608613 clk and 60858 reg_clk edges compared in 11 runs
   lockstep-planted: planted fault found in 11 of 11 runs
   PASS abstract: 295 ports on their edges, as in the four timing models
   VDD       13.29        1.90%      19.0  602992    u_ingress.u_list1_even.u_ram (6.3400, 118.3680)  pass
   VSS       14.52        2.07%      19.0  602992    FILLER_349_726 (41.4180, 96.6600)  pass
   IR SHARE FAULT CAUGHT: 19.5 mV on VDD
   release 2.2 rebuilt to run 021's DEF (becb6cc292c241269250b6c6d40a19f4)
   PASS views compared

The figures are run 028's (README, section 1, and integration notes,
section 14). The pictures of the routed layout and of its clock gates
are ``runs/img/029_routed.png`` and ``runs/img/029_gates.png``.

1 Against release 3.0's views
=============================

``make release-3.0 RELEASE_TARGET=views THREADS=8`` then rebuilt
release 3.0 in its own checkout, to run 024's DEF byte for byte
(2645de9cb65c8115d2a74fe4863383f1), and wrote its views. The target
ended with an error from release 3.0's own abstract check, which that
commit still has (design review row C9):

.. code-block:: text

   FAIL track at x 308.880 um is under M7 obstruction 308.7360 0.000 311.0400 194.400

``flow/compare_views.py`` without ``--new-outline`` then compared run
029's views with those, and passed:

.. code-block:: text

   abstract size: 311.040 x 194.400 um, base 311.040 x 194.400 um
   pin directions: 0 differ; pin layers: 0 differ
   M7 left open in the abstract: 49.29% of the width, base 49.29%
   signal pins: 297 in all, 0 with shapes that differ from the base
   obstructions on M7: 1598, base 1598
   lusaka_crs_func_SS.lib: 295 pins, 255 with an entry moved by more than 5.0 ps or fF, 0 with arcs added or removed, 128 with a table of another size
   PASS views compared

2 Continuous integration
========================

A clean clone of 8363b77 ran ``.ci/run`` with an empty HOME at 3
threads beside the release run and passed in 1,216 s, with the
equivalence of the stitched netlist to the RTL proved.
