.. ===================================================================
.. 015_first_signoff.rst - first whole sign-off run of the grade
.. ===================================================================

==============================================
Run 015: first whole sign-off run of the grade
==============================================

1 Result
========

The layout of run 014 (commit 36b3d10, built at ``THREADS=8``) was
signed off with ``signoff run signoff/lusaka_crs_1g.toml -j 14`` in
2,536 s. It failed on hold at FF and on the missing record of figures:

.. code-block:: text

   FAIL  slack        34 of 36 items passed, 1468 s
        fail hold/func/FF: -0.010661 ns (at least 0), hit_data[5] to
        u_ingress.u_hit_skid.tail_data[5]$_DFFE_PP_/D; 17 of 28163 endpoints miss
   ERROR record       0 of 1 items passed, 0 s
        error run: runs/signoff.csv has no row for lusaka_crs_1g
   figures: setup_slack_ns=0.039239 hold_slack_ns=-0.010661 power_mw=109.36
   SIGNOFF FAIL lusaka_crs_1g (not signed off): 29 passed; failed: slack, record

Every other check passed: structure with the spare cells, equivalence
(``equiv`` and ``rtl``), crossings, placement, grid, routing, DRC, LVS,
the electrical limits, clocks with the port skew, power (109.36 mW) and
IR drop with the replanned grid. Setup at SS read +39.2 ps, 11 ps more
than the flow's own +28.2 ps.

2 Cause and fix
===============

All 17 failing endpoints were hit inputs into the hit skid buffer. In
sign-off's session of the FF corner alone, the port budgets count from
the register nearest the FF mean arrival (219.6 ps), and the skid
buffer's registers were clocked 48 ps after it. The flow's sessions
load both corners, where the constraints take a register near the mean
at both, and so read these paths 28 ps more kindly at FF (+17.5 ps).
The skid change of run 014 had also shortened the input paths.

The ECO stage now adds minimum port delays counted from the register
nearest the mean at FF, as sign-off's FF session does, and repairs hold
below a margin of 10 ps with incremental routing (commits 93b00b0 and
740e671). On the same placement it read -7.3 ps before and +10.3 ps
after its repair.

The record's rows are written by a run with ``--record`` of its own
(run 016), since a release run may not write them.

3 Other findings
================

The mutant check passed its bars with four survivors, one of them in
the grade's new lookup (``offset_row_index[3]`` stuck at 0). The
``equal_peaks`` run gained a frame that catches it (commit d8582f9);
the other three are listed in the README's weaknesses. The ``rtl``
check passed with a note that 48 of 41,162 compare points, bits of the
moments' row sums, rest on 20,000 random cycles rather than a proof.
The view check failed on the spare cells' open outputs and on output
paths that the stand-alone constraints read up to 13.5 ps tighter; both
are now told apart in the check (commit 740e671). The grade's floorplan
had also placed 251 signal pins elsewhere than release 1.1; the pins are
now held at release 1.1's places.
