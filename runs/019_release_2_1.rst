.. ===================================================================
.. 019_release_2_1.rst - release 2.1 signed off from a clean clone
.. ===================================================================

==================================================
Run 019: release 2.1 signed off from a clean clone
==================================================

1 Run
=====

A clean clone of commit 1449e0a with an empty build folder ran
``make signoff SIGNOFF_FLAGS=--release THREADS=8 SIGNOFF_JOBS=14``
(6,383 s, from 04:24 to 06:10 UTC) and then ``make views eco-views
THREADS=8`` (177 s) and ``make eco-views-compare``. The target rebuilt
release 2.0, signed it off, built the ECO on it and signed that off.
Release 2.0's routed DEF was run 017's byte for byte (md5 39948aeeb5de,
which the ECO stage checked before it started), and the ECO's DEF was
run 018's (md5 614c2d40cb0c). The sign-off command's last lines for
the two configurations:

.. code-block:: text

   PASS  faults       2 of 2 items passed, 98 s
   PASS  record       16 of 16 items passed, 0 s
   figures: bench_cycles_per_cluster=8.16 synth_cells=75846 ... power_mw=109.53
     period_ns=1 setup_slack_ns=0.048247 hold_slack_ns=0.018445
   SIGNOFF PASS lusaka_crs_1g: 31 passed; not applicable: frozen, antenna, levels

   PASS  frozen       20 of 20 items passed, 589 s
   PASS  mutants      2 of 2 items passed, 695 s
   PASS  slack        36 of 36 items passed, 1137 s
   PASS  ir           2 of 2 items passed, 2195 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  faults       4 of 4 items passed, 171 s
   PASS  record       16 of 16 items passed, 0 s
   figures: bench_cycles_per_cluster=8.16 synth_cells=75945 ... power_mw=109.53
     period_ns=1 setup_slack_ns=0.048247 hold_slack_ns=0.018445
   SIGNOFF PASS lusaka_crs_1g_reset: 32 passed; not applicable: antenna, levels

Every figure of both configurations lay within the record's 2% of runs
016 and 018. ``frozen`` passed with the base layers held and no cell
added, removed, moved or resized. The four faults of release 2.1 were
caught as in run 018.

The own checks passed for both releases: the scan shift of all eight
chains on each final netlist, the four-state check and the latency
testbench (7, 28 and 26 cycles) on ``rtl/`` and on the patched copy,
the floorplan check, the route checks and the layout figures of both
DEFs. Both view sets were written and their checks passed, and
``make eco-views-compare`` found release 2.1's abstract equal to
release 2.0's, with the same two model entries moved as in run 018
(``reg_req`` setup +97.23 ps at SS, ``reg_clk`` minimum period +22.55
ps).

2 Continuous integration
========================

A clean clone of commit 1449e0a ran ``.ci/run`` with an empty HOME at
4 threads beside the release run and passed in 1,936 s. It ran the
function checks of both configurations (``lusaka_crs_1g`` and
``lusaka_crs_1g_reset``: lock, design, bench, coverage, mutants), the
four-state check and the latency testbench on ``rtl/`` and on the
patched copy, the flow through scan stitching with the floorplan
check, the early sign-off and the equivalence proof.
