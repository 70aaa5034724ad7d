.. ===================================================================
.. 012_reg_reset_overlap.rst - reg_reset extended after release 1.1
.. ===================================================================

==================================================================
Run 012: register-port reset over a held or waiting request
==================================================================

1 Cause and fix
===============

The crossing review of release 1.1 left two cases of the interface
specification (section 7.2) without a run: a register-port reset while
the host holds ``reg_req`` high (design review X3), and a register-port
reset over a write that waits in a core reset (X2). The ``reg_reset``
run now writes twice with ``reg_req`` held through a register-port
reset, the second time with the pins changed during the reset, and
releases a core reset 3 to 5 ``clk`` periods on either side of the
window in which section 7.2 allows either outcome (commit ebb894c).

A probe at smaller margins showed that the access is decided by the
first ``clk`` edge after the core reset's release, not by the release:
a release half a period before the clearing edge withdrew the write,
which the old wording called performed. Section 7.2 now counts from
that edge (commit 58e6c2a). RTL, constraints and layout did not
change, so the databases of run 011 stand.

.. code-block:: text

   register-port reset with the request held: 2 steps; pins kept, write
   0x0000030a to 0x01, reg_ack at reg_clk edge 4 after the release, read
   0x0000030a; pins changed to a write of 0x00000009 to 0x02, reg_ack at
   edge 4, read 0x00000507 from 0x01 and 0x00000009 from 0x02
   register-port reset over a write of 0x01 waiting in a core reset: 6
   steps; core reset released at -3.50 -4.06 -5.63 clk periods from the
   clearing edge, performed 3; at 5.81 6.24 7.68, withdrawn 3; wrong 0

On an RTL copy whose register-port reset does not clear the request
register, the run failed as expected.

.. code-block:: text

   BENCH FAIL [cycle 12146, op 33 register-port reset, request held
   through it] register 0x02 read 0x0000000a, expected 0x00000009 from
   the access that the held request started with the changed pins

The run also passes on the release 1.0 RTL, which behaves the same in
these steps.

2 Function checks and CI
========================

A sign-off run of bench, coverage, gatesim, mutants and faults of
``lusaka_crs_crossing`` at commit 257588b passed in 10 min 45 s. Every
drawn mutant was caught (30 of 30, 20 of 20), coverage stayed at 100%
of lines and 99.5% of branches, the gate-level runs passed on both
netlists from all four starts, and both planted faults were caught by
``core_reset``. The twelve runs take 6 to 11 s together on the RTL.
``make ci`` from a clean clone of 257588b with an empty HOME passed in
816 s at 4 threads.

3 Not checked
=============

The overlap steps run at one phase between the clocks and keep 3
``clk`` periods from the window, so the window itself, and the wrong
address write that section 7.2 allows in it (design review X5), is not
run. The steps with the request held cannot tell a new access from a
late acknowledge when the pins are kept, and only the step with
changed pins catches the faulty copy.
