.. ===================================================================
.. 004_crossings.rst - crossings and structure on the stitched netlist
.. ===================================================================

=====================================================
Run 004: crossings and structure, stitched netlist
=====================================================

Sign-off's ``crossings`` and ``structure`` checks were run on the
stitched netlist of ``make flow-ci`` (commit 969bd05 and a
configuration naming ``build/flow/scan_stitch.def`` in place of the
final DEF, with ``--only crossings,structure``).

1 Result
========

Both checks failed at first. The lines of the report were:

.. code-block:: text

   FAIL  structure    5 of 6 items passed, 54 s
           fail unread_input: 35 unread inputs not listed ...: hit_data[20] ...
   FAIL  crossings    5 of 6 items passed, 380 s
           fail reset/rst_n: reg_rst_n to u_regs.access_addr[0]: stage 1 of 2
           (u_regs.access_addr[0]) must feed one flip-flop of its own clock
           and nothing else ... and 1056 more

2 Diagnosis
===========

The 35 unread inputs are the eleven reserved bits of the hit word and
the 24 bits of the register write data that no register holds. Both
are unread by the specification.

The reset synchronizer had a test bypass, ``test_mode ? !reset_n :
!stage[1]``. Synthesis built it as an OA222 cell with a redundant
consensus term, so ``reg_rst_n`` reached every register of its domain
through a path that case analysis of ``test_mode`` does not cut.

3 Fix
=====

The synchronizers lost their bypass (commit cba0b0d). In shift mode the
scan inputs of the flip-flops do not pass their synchronous resets, so
the bypass served no check of this flow. ``test_mode`` now joins
``scan_en`` at the clock gates' test enable. The reserved inputs are
listed under ``[[allow]]`` with their reasons.

After the fix, on the stitched netlist of commit cba0b0d:

.. code-block:: text

   PASS  structure    7 of 7 items passed, 55 s
           note: unread inputs that are listed: 35
   PASS  crossings    5 of 5 items passed, 340 s

Shift mode was not searched for crossings, since it only shifts the
chains.
