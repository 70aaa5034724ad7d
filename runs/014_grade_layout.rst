.. ===================================================================
.. 014_grade_layout.rst - RTL and layout of the 1 GHz grade
.. ===================================================================

==================================================
Run 014: RTL changes and layout of the 1 GHz grade
==================================================

1 RTL changes at placement
==========================

The five RTL changes of design specification section 11.2 (commits
55a66a9 to ebbe8e0) were synthesized and placed as run 013 was. The
bench passed all twelve runs at 1.000 ns (``cycles_per_cluster`` 8.16)
and the latency testbench measured 7 cycles to a loaded region, 28 to
a free engine and 26 to the record. Synthesis gave 75,867 cells with
12,821 flip-flops (565 more: 141 for the second writer copy, 16 read
slot copies, the one-hot lookup and four row totals stages), among
them 128 ``east_wr_data`` and 16 ``read_slot_copy`` flip-flops, and
estimated the clock met by 3 ps. Placed figures before and after are
listed below.

================================== ============= =============
Figure                             Run 013       Run 014
================================== ============= =============
Worst slack, placed at SS          -75.5 ps      -28.4 ps
Total negative slack               -2,220.9 ps   -94.6 ps
Failing endpoints                  319           5
Writer to bank 6                   -75.5 ps      met
ROI read slot to test              -33.4 ps      +52.2 ps
Matcher, worst                     -17.2 ps      -9.2 ps
Engine moments, worst              -30.3 ps      -10.8 ps
================================== ============= =============

The placed timing is within 3% of the period. The new worst path runs
from the matcher's dispatch column register to an engine's read port
(-28.4 ps, 79 ps of wire), which repair after the tree closed.

2 Routing: one track short
==========================

Routed without spare cells, the grade met setup at SS by +33.8 ps and
hold at FF by +18.5 ps in the flow's extraction, with ``roi_data`` into
the skid buffer as the worst path. The route stage still failed: the
second global route left one track of overflow on M4, in the band of
standard cells below the west bank block at x = 72.4 um, y = 10 um.
The congestion report named matcher and repair nets there: the matcher
does not fit the centre column's north part and spills into that band,
and the gcell lies beside an M5 strap pair, whose via stacks from the
rails take horizontal tracks. With the spare cells added the same
spot overflowed again.

Tries that were measured and dropped:

- A density cap of 45% in both bands beside the macro tiers, for
  global placement only: placed worst slack -53.6 ps, total
  -735.6 ps, since the matcher was pushed into the centre column.
- A cap of 60% in the south band alone: -58.4 ps placed.
- Engine regions sized at 55% density instead of 45%: -172.3 ps
  placed, with the record queue and bank 7 ports failing.
- Routability-driven global placement: -207.9 ps placed.
- M2 holding back 35% instead of 40%: the overflow stayed, one track
  on M2 at the same gcell.

The fix kept is M4 holding back capacity only beside the memories'
pin edges, since standard cells have no M4 pins. The route stage then
passed with no overflow, setup +42.7 ps and hold +16.8 ps.

3 Power grid
============

Run 013 read 3.17% on VDD with release 1.1's grid at 1 GHz. Sign-off's
drop analysis of that database was run again with one layer's
resistance halved at a time (section 11.5 of the design
specification): M8 and M9 carry most of the drop (17.4 and 18.4 mV
against 22.2 mV). A grid with twice the M8 straps and M9 at 3.2 um
was laid out first. Its routing overflowed by one track at the same
spot, now on M2: the extra M8 straps put via stacks at twice as many
M5 crossings, and M6's capacity fell by 34,000 tracks. The deck also
limits M9 to 2 um (M9.W.5). The grid kept has release 1.1's M5 and M8
straps and M9 straps of 2.0 um at 12.5 um a net, with the feed points
on every fourth strap, still 50 um apart a rail.

4 Final layout of run 014
=========================

Commit 36b3d10, ``make flow backend THREADS=8``: the ECO stage found
no setup or hold violation to repair and gave 3,200 of 4,742 SLVT
cells with more than 40 ps of slack their LVT twins, undoing the
batches that took the worst slack below 25 ps. The stage's report:

.. code-block:: text

   routed, extracted      setup SS     43.0 ps (TNS       0.0)   hold FF     17.5 ps (TNS       0.0)
   no setup or hold violation: nothing to repair
   threshold recovery: 4742 SLVT cells above 40 ps of slack, 3200 swapped to LVT, 1542 undone
   SLVT share: 4.63% before, 1.51% after, of 102451 standard cells
   after recovery         setup SS     28.2 ps (TNS       0.0)   hold FF     17.5 ps (TNS       0.0)

The own checks passed on this layout: the floorplan check (eight
chains of 1,823 to 1,824 flip-flops and one of 57), the layout figures
(92,470 placed instances, SLVT 1.7% of 92,449, no signal wire on a
reserved M7 track) and the scan shift of all eight chains on the final
netlist with its 110 spare cells. Its sign-off is run 015.
