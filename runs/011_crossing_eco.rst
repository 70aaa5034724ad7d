.. ===================================================================
.. 011_crossing_eco.rst - release 1.1, crossing ECO signed off
.. ===================================================================

==========================================================
Run 011: release 1.1, the crossing ECO signed off
==========================================================

1 Cause and fix
===============

In release 1.0 a core reset cleared the register port's request
synchronizer and the core's acknowledge. A reset that started after
the core had performed a read, and before ``reg_clk`` had captured it,
made the core perform the read again after the reset and reload
``core_rdata`` while the ``reg_clk`` side could still capture on the
acknowledge of the first access. In that capture cycle each bit of
``reg_rdata`` could come from either value (design review, row E1).
Release 1.1 keeps the synchronizer and the acknowledge through a core
reset, so each access is performed once and its read data holds until
``reg_ack`` has risen (design specification, section 4.10). The fix
was reviewed as a plan before the RTL change, and the review's faults
(X1 to X4) changed the interface specification (sections 2.2, 7.2 and
8). The frozen RTL stays in ``rtl/``, the change is
``eco/crossing.patch``, and it reaches the kit update database of
release 1.0 by the ECO stage ``eco/crossing_eco.tcl`` (design
specification, section 10).

2 Bench on the release 1.0 RTL
==============================

The ``core_reset`` run now sweeps a core reset across a read, a write
and a back-to-back pair of ``THRESH``, one reset start for every
``clk`` cycle of the handshake. On the release 1.0 RTL it fails at the
first step in which the read is performed before the reset, since the
core performs it again and returns the reset value.

.. code-block:: text

   BENCH FAIL [cycle 17137, op 83 core reset sweep over a read] core reset
   sweep over a read of 0x01, core reset at offset 0: read 0x00000104,
   expected 0x00000e0b (performed on the clk edge that asserts the core
   reset)

Run with a higher error limit on a scratch copy, the read sweep was
wrong at offsets 0 to 16 and the write sweep at 0 to 26, where the
write was applied again after the reset. On the patched RTL all twelve
runs pass, with 66 of the 73 read steps performed before the reset and
7 after. The sign-off configuration plants two faults in a copy of the
project, and its ``faults`` check found both caught:

.. code-block:: text

   release_1_0_crossing: caught by bench:run/test=core_reset: BENCH FAIL
     [cycle 17137, op 83 core reset sweep over a read] ... read 0x00000104,
     expected 0x00000e0b
   acknowledge_cleared_by_reset: caught by bench:run/test=core_reset:
     %Error: lcrs_regs.sv:171: Assertion failed in
     lusaka_crs_tb.dut.u_regs.ack_held: core_ack fell before reg_ack rose,
     with the request still high

The second shows the assertion at work: zero-delay simulation does not
show mixed bits, but ``ack_held`` fails as soon as the acknowledge
falls under a capture still to come. Coverage stayed at 100% of lines
and 99.5% of branches, and every drawn mutant was caught (30 of 30, 20
of 20), with no survivor to answer.

3 ECO stage
===========

The base was rebuilt from the clean clone and matched
``eco/base.md5`` (``build/flow/final.def: OK``,
``build/eco/final.def: OK``). The stage's report lists the changes
below.

.. code-block:: text

   instances added: 3
     u_regs.eco_core_ack_d (AOI21x1_ASAP7_75t_R)
     u_regs.u_request_sync.eco_stage0_d (INVx1_ASAP7_75t_R)
     u_regs.u_request_sync.eco_stage1_d (INVx1_ASAP7_75t_R)
   instances removed: 3
     _7834_ (NOR2x1_ASAP7_75t_R)
     _7835_ (NOR2x1_ASAP7_75t_R)
     _7843_ (AND2x2_ASAP7_75t_R)
   registers renamed: 3
   instances moved: 0
   nets routed again: 10
   router violations: 0
   instances resized: 0

Each new cell stands where the gate that it replaces stood, so the
legalizer moved nothing. Sign-off's own comparison with the base DEF
counts 6 cells added and 6 removed (a renamed register counting as
both), none moved or resized, and 9 nets with new wires. The worst
path into each changed register, in the stage's extraction with the
updated rules, is listed below. Before the change the reset reached all
three registers, and after it only the acknowledge reads it.

======================== =================== =================== ============ ============
Register (D pin)         Setup SS before     Setup SS after      Hold FF      Hold FF
                                                                 before       after
======================== =================== =================== ============ ============
``stage[0]``             +693.6 ps (reset)   +1010.7 ps          +134.9 ps    no hold
                                             (request, bound)    (reset)      check
``stage[1]``             +692.8 ps (reset)   +993.4 ps           +36.4 ps     +30.9 ps
``core_ack``             +547.1 ps (reset)   +689.8 ps (reset)   +48.2 ps     +35.2 ps
======================== =================== =================== ============ ============

The stage's extraction read +74.5 ps of setup at SS and +18.5 ps of
hold at FF both before and after the change. The ECO netlist was
proved equal to the synthesized netlist of the patched RTL
(``make equiv``, EQUIVALENT) and unequal to the release 1.0 RTL
(NOT-EQUIVALENT), and sign-off's ``equiv``, ``rtl`` and ``frozen``
checks passed.

4 Whole sign-off
================

A clean clone of commit 7ae8568 with an empty build folder ran the
commands below.

.. code-block:: text

   make signoff SIGNOFF_FLAGS=--release THREADS=8 SIGNOFF_JOBS=14
   make crossing-views THREADS=8

It started on 2026-12-20 at 20:18 UTC. ``make signoff`` ended with
exit 0 after 2,789 s and ``make crossing-views`` after 147 s. Both
release 1.0 DEF files matched their checksums before the ECO stage,
and the verdict line was this.

.. code-block:: text

   SIGNOFF PASS lusaka_crs_crossing: 32 passed; not applicable: antenna, levels

The routed DEF of the ECO equals, byte for byte, the one made on the
working tree before the run (md5 ``f69d72482e9c8a664e1bfb321cbb3662``),
whose whole sign-off run wrote the figures to ``runs/signoff.csv``.
The main figures are listed below against the kit update database of
run 010.

========================== ====================== ======================
Figure                     Kit update, run 010    Crossing ECO, run 011
========================== ====================== ======================
Setup, ``func``, SS        +76.6 ps               +76.6 ps
Setup, ``shift``, SS       +372.1 ps              +372.0 ps
Hold, FF                   +18.2 ps               +18.2 ps
Clock latency, SS          322.0 ps               322.0 ps
Port skew, ``clk``, SS     20.3 ps                20.3 ps
Worst slew, SS             271.1 ps               271.1 ps
Power, workload, TT        92.73 mW               92.73 mW
Static IR drop, VDD        2.71%                  2.71%
Placed standard cells      89,357                 89,357
Cell area                  12,427.7 um2           12,427.6 um2
Wire length                967,360 um             967,337 um
Synthesized cells          75,154 (frozen RTL)    74,638 (patched RTL)
Changed against its base   279 added, 79 removed, 6 added, 6 removed,
                           772 moved, 1,996       0 moved, 0 resized,
                           resized, 6,059 nets    9 nets rerouted
                           rerouted
Mutants caught             30 of 30, 20 of 20     30 of 30, 20 of 20
Faults caught              none planted           2 of 2
========================== ====================== ======================

The five worst setup paths at SS (``func``) and hold paths at FF, as
sign-off reports them, are listed below. None passes through the
ECO's cells, and they are the kit update's.

.. code-block:: text

   setup SS  +76.6 ps  roi_valid -> u_roi.u_roi_skid.head_data[17]$_DFFE_PP_
   setup SS  +79.6 ps  roi_valid -> u_roi.u_roi_skid.tail_data[10]$_DFFE_PP_
   setup SS  +80.2 ps  roi_valid -> u_roi.u_roi_skid.tail_data[3]$_DFFE_PP_
   setup SS  +80.4 ps  roi_valid -> u_roi.u_roi_skid.head_data[21]$_DFFE_PP_
   setup SS  +80.6 ps  roi_valid -> u_roi.u_roi_skid.head_data[6]$_DFFE_PP_
   hold FF   +18.2 ps  u_xbar.g_bank[6].u_port.held_addr[1] -> u_recq.buffer_data[73]
   hold FF   +18.9 ps  g_engine[3].u_engine.region[244] -> u_xbar.g_bank[3].u_port.rd_pixels[9]
   hold FF   +22.0 ps  u_xbar.g_bank[3].u_port.priority_mask[2] -> u_xbar.g_bank[2].u_port.priority_mask[0]
   hold FF   +22.2 ps  g_engine[0].u_engine.u_moments.square_outer[14] -> ...square_inner[13]
   hold FF   +22.5 ps  g_engine[1].u_engine.mask[5] -> g_engine[1].u_engine.state[2]

The project's own checks passed: ``make crossing-base``, the ECO
check (die, rows, pins, power grid and macros as the base, no banned
cell, 3 added, 3 removed, 0 moved, 0 resized, 3 renamed), the M7
reservation, scan shift of the eight chains on the ECO netlist, the
four-state check, the latency testbench (7 and 27 cycles), the
floorplan check, the route check and the layout figures.

.. image:: img/011_crossing.png
   :width: 700
   :alt: Release 1.1 layout with the ECO's cells framed, run 011

.. image:: img/011_crossing_close.png
   :width: 500
   :alt: Close view of the three ECO cells, run 011

5 Views
=======

``make crossing-views`` built the GDS, abstract, netlist, SPEF, the
four timing models (``func`` and ``shift`` at SS and FF, each in a
session of its own corner) and the stand-alone constraints, and their
checks passed: each SDC read alone gave the block's worst slacks within
0.001 ps, and the abstract check found all 295 ports on their edges and
every reserved M7 track open. The target then built the kit update's
views from the same clone and compared the two sets.

.. code-block:: text

   abstract: 4166 lines, 0 differ from the base
   lusaka_crs_func_SS.lib: 295 pins, 1 with an entry moved by more than 0.5 ps or fF
     reg_clk             -4.38  reg_clk minimum_period rise_constraint
   lusaka_crs_func_FF.lib: 295 pins, 1 with an entry moved by more than 0.5 ps or fF
     reg_clk             -1.94  reg_clk minimum_period rise_constraint
   (shift models as func)
   PASS 8076 tables compared

The abstract of release 1.1 therefore equals release 1.0's kit update
abstract, and the only model entry that moved by more than 0.5 ps is
the minimum period of ``reg_clk``, 4.38 ps shorter at SS.

6 Not checked
=============

The sweeps of ``core_reset`` use one register and resets of the
shortest length. Both resets are run with equal lengths only, and a
register-port reset with ``reg_req`` held high is not run (design
review X2 and X3, run in ``reg_reset`` from run 012 on). The window of design review X5 is not run. The
four-state check cannot show a write from an unknown request, so the
power-up order rests on review. The release 1.0 configurations were
not run at this commit beyond the bench, coverage, mutants and
gate-level checks, which failed as ``signoff/pending`` lists.
