.. ===================================================================
.. 001_first_synthesis.rst - first synthesis count, engine number
.. ===================================================================

=====================================
Run 001: first synthesis at full size
=====================================

The whole RTL was synthesized at the SS corner with four engines, at
1.176 ns, from commit f2dc78d (``make synth``). It is the count that
sets ``NUM_ENGINES`` (review finding R10).

1 Result
========

The synthesis report gives the following counts per unit.

=================== ======== ======== ============
Unit                Cells    Planned  Flip-flops
=================== ======== ======== ============
each engine (x4)    9,623    7,000    1,478
``u_match``         11,768   4,000    2,755
``u_xbar``          10,555   12,800   328
``u_roi``           5,333    3,500    1,132
``u_recq``          2,236    1,000    551
``u_ingress``       1,768    2,000    471
``u_regs`` and top  2,958    2,500    633
Total               73,114   54,000   11,786
=================== ======== ======== ============

Standard-cell area is 9,993 um2 (34,760 um2 with the 21 macros), and
2.3% of the cells are SLVT. The synthesis estimate of the worst slack,
with ideal clocks and wires by fan-out, was -185 ps, on the read path
from the bank ports into the engine regions.

A trial with five engines on the same RTL gave 85,609 cells. The first
placement of an earlier four-engine netlist (77,149 cells) held 96,450
instances, 11,086 of them tap cells and 8,783 repair buffers.

2 Decision
==========

``NUM_ENGINES`` is 4, since four engines lie nearer 50,000 placed
instances than five. Both lie far above the planned 50,000, so the
planned size is corrected to the measured one and nothing is cut or
padded. The matcher (hold buffer wait matrices and four copied masks),
the engines' region and mask registers, the ROI lists and the record
queue's buffers are larger than planned. The standard-cell area sets
the core at 330.9 x 207.4 um in place of the first estimate of 310 x
194 um.

3 Not checked
=============

The placed instance count after clock tree and hold repair is an
estimate here (about 95,000 to 105,000 with four engines).
