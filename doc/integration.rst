.. ===================================================================
.. integration.rst - Lusaka-CRS notes for the concentrator's top level
.. ===================================================================

================================
Lusaka-CRS integration notes
================================

Lusaka-CRS is delivered as one flat hard block, ``lusaka_crs``, on
ASAP7. Its signal pins lie on M4 and M5 at the die edges, its supply
pins on M9, and the concentrator carries four copies. Releases 3.0
and 3.1, the compact derivative, have a die of 311.04 x 194.40 um, and
section 14 gives what they change for the top level. Releases 1.0 to 2.2 have a
die of 334.80 x 211.68 um. Release 2.0, the 1 GHz grade, runs at
1 GHz on ``clk`` and 100 MHz on ``reg_clk``, and section 11 gives what
it changes: views, latency, port skew, power, drop and the differences
from release 1.1. Sections 1 to 10 give the
block's interface to the top, common to all releases, with the
figures of releases 1.0 and 1.1 (850 MHz) where a run is named. The ports and their behaviour are given in
the Lusaka-CRS interface specification, and the floorplan, clocking
and power grid in the Lusaka-CRS design specification, sections 5
to 9.

1 Deliverables
==============

1.1 Views
---------

``make views`` writes the views of the head's release, release 3.1,
from the routed layout (``build/flow/final.def`` and ``final.gds``),
timed with the updated kit's layer RC and extraction rules. The views
of earlier releases are written in a checkout of their own commit
(README, section 1). The sets are given below.

============================================== ================== ======================================
Folder                                         Database           Kit
============================================== ================== ======================================
``build/views``                                release 3.1        updated kit (extraction rules and
                                                                  layer RC)
``build/release-3.0/build/views``              release 3.0        updated kit
``build/release-2.2/build/views``              release 2.2        updated kit
``build/release-2.1/build/views_reset``        release 2.1        updated kit
``build/release-2.0/build/views``              release 2.0        updated kit
``build/release-1.1/build/views_crossing``     release 1.1        updated kit
``build/release-1.0/build/views``,             release 1.0        frozen kit, updated kit
``build/release-1.0/build/views_eco``
============================================== ================== ======================================

Each folder holds the files listed below, each with the mode and the
corner that it describes. SS is 0.63 V and 100 C.

=========================== ====== ====== =============================================
File                        Mode   Corner Content
=========================== ====== ====== =============================================
``lusaka_crs.gds``          any    any    merged layout (the kit holds no layout for
                                          the memories)
``lusaka_crs.lef``          any    any    abstract with size, signal pins, VDD and
                                          VSS pins on M9 and obstructions (section 6)
``lusaka_crs.v``            any    any    routed netlist, without fillers
``lusaka_crs.spef``         any    SS, FF extracted parasitics of the routed netlist
``lusaka_crs_func_SS.lib``  func   SS     timing model, library ``lusaka_crs_func_SS``
``lusaka_crs_func_FF.lib``  func   FF     timing model, library ``lusaka_crs_func_FF``
``lusaka_crs_shift_SS.lib`` shift  SS     timing model, library ``lusaka_crs_shift_SS``
``lusaka_crs_shift_FF.lib`` shift  FF     timing model, library ``lusaka_crs_shift_FF``
``lusaka_crs_func_SS.sdc``  func   SS     stand-alone constraints
``lusaka_crs_func_FF.sdc``  func   FF     stand-alone constraints
``lusaka_crs_shift_SS.sdc`` shift  SS     stand-alone constraints
``lusaka_crs_shift_FF.sdc`` shift  FF     stand-alone constraints
``constraints/*.sdc``       both   any    the committed constraints, which need the
                                          sign-off procedures (section 8)
``sdc/*.sdc``               both   any    the committed constraints without the driving
                                          cell, from which the models are written
``reports/*.txt``           both   SS, FF worst slacks of each SDC and the result of
                                          the abstract check
=========================== ====== ====== =============================================

Each timing model is written in a session that loads only its own
corner. With both corners loaded, the fast model took the slow
clock-to-output delays, which would hide hold misses at the top
level. The models are written without the input driving cell, which
would otherwise be counted into every arc from an input while the top
level adds its own driver. The two modes give nearly the same model
(within 0.6 ps). Both carry the checks and arcs of every port, since
the timer keeps the data and scan checks of a flip-flop whatever the
value of the scan enable. The abstract, netlist and SPEF depend on
neither mode nor corner and come with the functional session at SS.
One extraction serves both corners.

The SDC files stand alone and need no procedure of the sign-off
command. Each is written with ``write_sdc`` from a session that reads
the routed layout at its corner, extracts it and reads the committed
constraints of its mode, with the clocks propagated. The port delays,
which the committed files count from the register nearest the mean
clock arrival, are written as numbers. An input delay takes that
register's late arrival for setup and its early arrival for hold, and
an output delay the other way round. The first lines of each file name
the source files, the mode, the corner and the reference register.
Clocks, uncertainty, derates, case values, loads, the driving cell and
the exceptions are those of the committed files. Paths from inputs
read exactly as in the block's own session. The worst output slacks
read up to 17 ps tighter at SS and 8 ps at FF in the frozen design,
because a number cannot credit the clock path that the launching
register shares with the reference register.

``make views`` fails unless both checks below pass. The first reads
the delivered netlist, SPEF and each SDC in a fresh session, with the
kit's libraries and nothing else. The SPEF must annotate every driver
that has a load (ten tie and full adder outputs drive nothing and have
no wire). No warning may arise while the SDC is read, and no endpoint
may be unconstrained. The worst setup and hold slacks must equal those
of the block's own session within 1 ps. In the block's own session
the timer counts the inputs that drive nothing (35 unused data bits)
among the unconstrained endpoints, and these are passed. The second
check reads the technology LEF and the abstract in a fresh session.
Every port of the netlist must have a pin on the edge and layer of
section 2, with ``clk`` within its span, and with the direction that
each of the four timing models gives it. The models may have no other
port. Every reserved M7 track of section 6 must be open in the
abstract, and the rest of M7 blocked.

1.2 Databases
-------------

The database of release 2.0 is ``build/flow/eco.odb``, the ECO stage's
database, with ``final.def``, ``final.v`` and ``final.gds`` beside it.
Each stage leaves its own database in ``build/flow`` (floorplan to
detailed placement, tree, route, repair, ECO). Releases 1.0 and 1.1
keep the databases of their own commits: the frozen design and its kit
update, and the crossing ECO of release 1.1 on that kit update.

2 Pins
======

The pins are grouped by edge as listed below. Their order along each
edge was chosen by the pin placer for release 1.0 and is given by the
abstract. Releases 1.1 to 2.2 keep every signal pin where release 1.0
placed it, and releases 3.0 and 3.1 keep the edges, layers and order
on their smaller die (section 14.1).

====== ===================================================== ===== =====
Edge   Ports                                                 Layer Pins
====== ===================================================== ===== =====
West   ``hit_*``                                             M4    34
East   ``rec_*``                                             M4    130
North  ``roi_*``, ``reg_*`` (``reg_clk``, ``reg_rst_n``       M5    111
       among them)
South  ``clk``, ``rst_n``, ``scan_en``, ``test_mode``,        M5    20
       ``scan_in[7:0]``, ``scan_out[7:0]``
====== ===================================================== ===== =====

``clk`` lies within 5 um of the middle of the south edge (x = 162.40
to 172.40 um). Every output is driven by a buffer of its own.

3 Clocks
========

3.1 Latency
-----------

The clocks are asynchronous to each other, and each has a tree of its
own inside the block. The latencies of run 006, from the clock pin to
the registers' clock pins, are listed below. Each is the mean
rising-edge arrival, midway between early and late.

======= ====== ====== ================ ==============================
Clock   Corner Mean   Spread           Source
======= ====== ====== ================ ==============================
clk     SS     329.4  306.1 to 358.3   clock tree report, run 006
clk     FF     206.2  190.5 to 222.1   clock tree report, run 006
reg_clk SS     62.0   61.8 to 62.3     clock tree report, run 006
clk     SS     308.7  skew 48.2        sign-off, run 006
clk     TT     235.5                   sign-off, run 006
clk     FF     194.7                   sign-off, run 006
reg_clk SS     59.3                    sign-off, run 006
reg_clk TT     43.3                    sign-off, run 006
reg_clk FF     34.7                    sign-off, run 006
======= ====== ====== ================ ==============================

All figures are in ps. The memories are clocked ahead of the
registers (290.7 ps at SS in run 006, 38.7 ps ahead of the registers'
mean). The timing models carry the latency of the layout that they
are written from. The kit update raises the wire capacitance, so the
ECO database's ``clk`` latency at SS is 322.0 ps with a skew of
47.9 ps (sign-off, run 007), 13.3 ps later than the frozen design's. A
top level that changes from the frozen views to the ECO views must
balance its tree again.

3.2 Balancing at the top
------------------------

The top level must balance its own tree against the latency that the
timing models give, not against the block's ``clk`` pin. A top
register that exchanges data with the block must be clocked so that
the block's registers (308.7 ps behind the block's ``clk`` pin at SS
in run 006) and the top register receive the same edge within the top's own
skew. Views written before routing do not give the routed block's
latency, so the top is balanced to the routed views only. Hold inside
the block can read a few picoseconds worse in flat timing than in the
block alone. The block's flow repairs hold at FF to a margin of 12 ps
at the clock stage and global route and of 10 ps in the ECO stage, and
release 3.1 signs off with +11.9 ps at FF (section 14.3).

4 Port budgets
==============

Every port budget counts from the mean arrival of its clock at the
block's registers, not from the clock pin. The committed constraints
place the reference there through ``at_mean_arrival`` (section 8).
The budgets below are the top level's share of each path. The block
takes the rest of the period less 35 ps of setup uncertainty. The
least delay is 0 ps on every port, so an input may change at the mean
arrival and an output is checked against a hold requirement of 0 ps
at the top.

=============================== ======== ========== =================================
Ports                           Clock    Top's max  Notes
=============================== ======== ========== =================================
``hit_*``                       clk      530 ps     from the adjacent link aggregator
``roi_*``                       clk      640 ps     from the trigger interface
``rec_*``                       clk      470 ps     to the concentrator
``reg_*``                       reg_clk  5 ns       register port
``rst_n``, ``scan_en``,         clk      500 ps     half the period (5 ns in shift
``test_mode``, ``scan_*[6:0]``                      mode)
``scan_in[7]``, ``scan_out[7]`` reg_clk  5 ns       half the period
=============================== ======== ========== =================================

The block was closed with every input driven by a
``BUFx4_ASAP7_75t_R`` and every output loaded with 10 fF. A weaker
driver or a larger load must come out of the top's share. The port
registers of ``clk`` must lie within 50 ps (5% of the period) of the
mean at every corner, and section 14.3 gives the figures of release
3.1.

5 Resets
========

Each reset pin is synchronized in its own domain for assertion and
release, and may be driven asynchronously. The domain's clock must
run while its reset pin is low, and the pin must stay low for at least
four cycles of that clock (Lusaka-CRS interface specification,
section 2.2). At power-up both pins must be low, and ``rst_n`` must
not rise earlier than six ``reg_clk`` cycles after ``reg_rst_n`` fell,
so that the register-port reset has withdrawn any request before the
core leaves its reset. The internal reset changes on the third rising edge
after the pin, or on the fourth when the pin changes within a setup
time of an edge. The path from ``rst_n`` to its synchronizer is
bounded to two ``clk`` periods (2.000 ns), and that of ``reg_rst_n``
to two ``reg_clk`` periods (20 ns). The flip-flops have no
asynchronous reset, so the block cannot be reset with its clocks
stopped.

6 Routing over the block
========================

Every third M7 track over the core is left free for the top level's
routes across the block (Lusaka-CRS design specification, section
8.2). The M7 tracks have a pitch of 0.064 um from x = 0.016 um in the
block's coordinates, and the reserved ones are those at x = 0.144 +
0.192 k um, from x = 2.256 to 332.496 um, 1,721 tracks in all. They
run the full core height, from y = 2.16 to 209.52 um. The positions
hold for the block placed in R0, and the block must stand on the
top's M7 track grid so that they remain tracks of the top. No wire or via
of the block touches them, which ``make route-check`` confirms.

The abstract covers each layer from M1 to M9 over the whole die with
one obstruction, except M7. There the obstruction is replaced by the
die minus one channel for each reserved track, widened on both sides
by the M7 spacing (0.032 um), so that a top-level wire of minimum
width on a reserved track keeps its spacing to the block
(``flow/abstract_tracks.py``, run by ``make views``). The channels are
taken from the block's own M7 routing blockages in the DEF, so the
abstract follows the layout it is written from.

7 Power
=======

The block's supply pins are its M9 straps, 1.6 um wide and running
the full core height. VDD straps are centred at x = 20.91 + 25 k um
and VSS straps at x = 8.41 + 25 k um, 13 of each. The top's grid connects to these straps.

The block is judged with feed points on every other M9 strap of each
net, one each 50 um along it, 28 a net (the feed-point file of the
power grid script, ``signoff/lusaka_crs_power.toml``). Its static drop
was 19.0 mV (2.71%) on VDD in run 006, against the limit of 3% that the
sign-off configuration gives the block alone. The drops of the levels
add, and the project states no share of the drop limit between the
block and the top. The top level must therefore allow for the block's
19.0 mV, keep its own drop up to the block's M9 straps within the
chip's limit less that, and feed the straps at least as densely as
the feed points do. A sparser feed raises the block's drop, which
must then be judged again. The block drew 92.6 mW in the workload run
of run 006, 78.3 mW of it in the memories, an estimate that rests on
their typical-only views.

8 Constraints
=============

The top level reads the stand-alone constraints of section 1.1, one
file for each mode and corner, which need nothing beyond the views.
The committed constraints (``lusaka_crs_func.sdc`` and
``lusaka_crs_shift.sdc``, both sourcing ``lusaka_crs_ports.sdc``)
serve the block's own flow and sign-off. They source
``/opt/signoff/sdc.tcl`` for ``at_mean_arrival``, which returns the
clock and a reference pin at the registers' mean arrival, or the
clock alone before the clock tree is built (``::clock_tree_built``
unset), when the budgets count from the ideal edge.

The router warns, when it writes the timing models, that exceptions
given with ``-through`` or ``-to`` are left out and that a model may
then be too tight. In these constraints that concerns the register-
port crossing, whose bounds and hold exceptions name their ends with
``-to`` a clock. Those paths begin and end inside the block, so no
arc of the models rests on them. A flat run at the top keeps them by
reading the stand-alone constraints, which carry every exception of
the committed files.

9 Known limits
==============

The limits of the delivered block are listed below.

================================== ===================================================
Limit                              Effect at the top
================================== ===================================================
Memories as black boxes            DRC and LVS treat the 21 fakeram macros as black
                                   boxes, since the kit holds no layout for them
Typical-only memory views          memory delays carry a 10% derate at every corner,
                                   and memory timing and power are estimates
Exceptions left out of the models  see section 8
Output budgets as plain numbers    in the stand-alone constraints, worst output slacks
                                   read up to 17 ps tighter than in the block's own
                                   session (section 1.1)
================================== ===================================================

10 Release 1.1
==============

Release 1.1 changes the register-port crossing by an ECO on the kit
update database (Lusaka-CRS design specification, section 10). What
changes for the top level is listed below.

=========================== ==========================================================
Item                        Change from release 1.0
=========================== ==========================================================
Register reads and writes   Each access is performed once, and a read across a core
across a core reset         reset returns one whole value, the one from before the
                            reset if the core had performed the read already
                            (interface specification, section 7.2). Release 1.0 could
                            perform the access again and capture a word mixing two
                            values.
Reset order at power-up     ``rst_n`` rises no earlier than six ``reg_clk`` cycles
                            after ``reg_rst_n`` fell (section 5)
Abstract                    equal to release 1.0's kit update abstract, line for line
Timing models               only the minimum period of ``reg_clk`` moved by more than
                            0.5 ps (-4.38 ps at SS, -1.94 ps at FF, both modes). Every
                            other table entry is within 0.5 ps or fF of release 1.0's
                            kit update models.
Netlist, GDS, SPEF          three gates replaced and three registers renamed in the
                            register file near the north edge, at x = 176.6 to
                            178.3 um and y = 204.4 to 204.9 um, and ten nets rerouted
=========================== ==========================================================

``make crossing-views`` ends with ``eco/compare_views.py``, which
compares the abstract and every entry of the four timing models with
the kit update's views and writes ``reports/against_base.txt``.

11 Release 2.0, the 1 GHz grade
===============================

Release 2.0 is the same block re-implemented for a 1 GHz grade of the
same slot (Lusaka-CRS design specification, section 11). What changes
for the top level is listed below. The figures are those of run 016,
whose layout the release run rebuilt (README, section 1).

11.1 Ports and cycles
---------------------

The ports, the reset rules and the register port are those of release
1.1, and so are the budgets of the hit, ROI, record and register
ports. The half-period budgets on ``clk`` and the bound on ``rst_n``
follow the period of 1.000 ns (sections 4 and 5). In cycles, hits,
ROIs and the register port are unchanged. Each record leaves one
cycle later than in release 1.1, since the moments gained a row
totals stage. The design specification, section 4.7, gives the
record latencies. The interface specification fixes none, and the
record order within a frame stays free.

11.2 Abstract and models
------------------------

``make views-compare`` compares the grade's views with release 1.1's,
rebuilt in a checkout of its own commit, and writes
``reports/against_release_1_1.txt``.
The differences of the abstract are listed below.

=========================== ==========================================================
Item                        Release 2.0 against release 1.1
=========================== ==========================================================
Size                        equal, 334.80 x 211.68 um
Signal pins                 all 295 equal in layer, place and size
Supply pins on M9           26 VDD and 27 VSS straps of 2.0 um, at 12.5 um a net (13
                            and 13 of 1.6 um at 25 um in release 1.1)
Obstructions                equal, with every reserved M7 track open
=========================== ==========================================================

Every timing model is new, since the layout is. At SS 221 of the 295
pins have an entry that moved by more than 5 ps or fF, at FF 217. The
minimum period of ``clk`` fell by 142.8 ps at SS, and the clock-to-output
arcs of the ready and record outputs by up to 143 ps, as the block now
closes at 1.000 ns. The top level must read the grade's models and
constraints afresh. The stand-alone constraints read paths to outputs
up to 13.5 ps tighter than the block's own session, never looser, and
every other path equally (section 1.1).

11.3 Latency and port skew
--------------------------

The latencies that sign-off measured in run 016 are listed below, in
ps from the clock pin to the registers' mean rising-edge arrival.

======= ====== ======= ===============================
Clock   Corner Mean    Port skew (limit)
======= ====== ======= ===============================
clk     SS     326.8   31.7 (50), tree skew 72.9
clk     TT     248.0   22.2 (50)
clk     FF     204.1   16.8 (50)
reg_clk SS     59.2    0.4 (500)
reg_clk TT     43.4    0.4 (500)
reg_clk FF     34.8    0.5 (500)
======= ====== ======= ===============================

``clk``'s latency at SS is 18.1 ps later than release 1.0's 308.7 ps,
so a top level that moves from release 1.1's views to the grade's must
balance its tree again. The largest clock-pin slew was 48.3 ps at TT.

11.4 Power and drop
-------------------

The block drew 109.5 mW in the workload run at 1.000 ns (TT), 91.7 mW
of it in the memories at the scaled figures of 1.765 and 0.588 mW a
macro, an estimate on their typical-only views. Leakage was 2.75 mW,
as release 1.1's 2.74 mW. That is about 156 mA a rail at 0.7 V. The
static drop, with the feed points of the design specification section
7.2, was 12.4 mV (1.77%) on VDD and 13.8 mV (1.97%) on VSS, with at
most 6.1 mA in one resistor of the grid. The top level budgeted release
1.1's 19.0 mV. The grade needs 13.8 mV of the chip's limit, provided the top feeds the M9
straps at the new feed points (VDD at x = 11.535 + 50 k um, VSS at
x = 5.285 + 50 k um, both at y = 30.84 to 180.84 um) at least as
densely.

11.5 Spare cells
----------------

The grade carries 110 spare cells in eleven groups, placed beside the
units (design specification, section 11.6), for metal-only ECOs at the
top level's request. Their names start with ``spare_``. Their inputs
are tied low by two ``TIELOx1`` cells a group, their outputs are open,
and the spare flip-flops are clocked by ``clk``. They appear in the
netlist, the GDS and the SPEF, and in no timing model arc.

12 Release 2.1, the register-port reset ECO
===========================================

Release 2.1 is release 2.0 with a metal-only functional ECO that
closes the register-port reset window (Lusaka-CRS design
specification, section 12). Every cell, pin, macro, the clock tree and
the power grid are release 2.0's. What changes for the top level is
listed below.

12.1 Register port
------------------

A register-port reset no longer clears the held write flag, address
and data. An access that waits while the core is in reset is performed
whole, with its own address and data, or not at all, as interface
specification section 7.2 gives by the edge offsets. In release 2.0 a
core reset released within two ``clk`` cycles of the clearing edge
could make a waiting write reach a wrong register with wrong data.
If ``reg_req`` stays high through a register-port reset, the access
that the core performed in the window is performed again after the
release, so a host that must not repeat an access (a counter clear)
lowers ``reg_req`` while ``reg_rst_n`` is low. Every other port, cycle
count and reset rule is release 2.0's.

12.2 Views
----------

``make eco-views`` builds release 2.1's views in
``build/views_reset``, and ``make eco-views-compare`` compares them
with release 2.0's and writes ``reports/against_release_2_0.txt``.
The abstract is identical: size, all signal pins, the supply straps
and every obstruction. The netlist differs in the two moved pins of
one gate and the GDS in the wires of three nets. The SPEF differs in
12 nets, the three changed ones and nine neighbours whose coupling to
the new wires changed. In the timing models two
entries moved by more than 5 ps at each corner and mode, as listed
below, in ps.

============ ============================== ========== ==========
Pin          Arc                            SS         FF
============ ============================== ========== ==========
``reg_req``  setup to ``reg_clk``, falling  +97.2      +50.5
``reg_clk``  minimum period                 +22.6      +12.0
============ ============================== ========== ==========

``reg_req`` now reaches the hold select through the load select, one
gate more than before, against a ``reg_clk`` period of 10 ns and a
port budget of 5 ns. Every other arc moved by 5 ps or less.

12.3 Masks
----------

A respin of release 2.0 into release 2.1 changes five masks: M1, V1,
M2, V2 and M3. M1 changes only by the enclosures of the new V1 cuts.
Every layer from V3 up, and the base layers, are release 2.0's
(design specification, section 12.3).

12.4 Spare cells
----------------

The ECO uses no spare cell, so all 110 remain as section 11.5 gives
them.

13 Release 2.2, the low-power grade
===================================

Release 2.2 is the 1 GHz grade re-implemented with clock gates for
lower logic power (Lusaka-CRS design specification, section 13). It
is a drop-in replacement for release 2.1: the same ports, budgets,
cycles, reset rules and register map, in the same die, with the same
pin places, macro places, power grid and feed points. The figures are
those of run 021, which run 022 rebuilt from a clean clone (README,
section 1).

13.1 Ports and cycles
---------------------

Every output port carries the same value at every ``clk`` and
``reg_clk`` edge as in release 2.1 on the same inputs. ``make
lockstep`` showed this by simulation on the twelve bench runs of
release 2.2, and the
register port keeps release 2.1's handling of a register-port reset.
Latencies in cycles, the record order within a frame and the
throughput (8.16 cycles a cluster on the workload) are release 2.1's.

13.2 Power
----------

Power on the ``test=workload`` run at TT in ``func``, from sign-off's
power check, is listed below in mW for one block and for the four
blocks of the concentrator. The memories' figures rest on their
typical-only views and on the specification's macro power, and are
estimates.

=========================== ============ ============ ============ ============
Figure                      Release 2.0  Release 2.2  Four blocks  Four blocks
                            (run 020)    (run 021)    2.0          2.2
=========================== ============ ============ ============ ============
Clock                       5.209        3.631        20.84        14.53
Sequential                  11.165       2.679        44.66        10.71
Combinational               1.499        1.280        6.00         5.12
Logic power                 17.873       7.590        71.49        30.36
Memories                    91.653       91.663       366.61       366.65
Total                       109.526      99.253       438.10       397.01
Leakage (part of the total) 2.747        2.758        10.99        11.03
=========================== ============ ============ ============ ============

The logic power falls by 10.28 mW, 57.5%, and the block's total by
10.27 mW, since the memories and their clock taps are unchanged. The
memories take 92% of release 2.2's power. Leakage rises by 0.011 mW
with the clock gates and the extra tree and hold buffers. At 0.7 V
the block draws about 142 mA a rail. The static drop with the feed
points of the design specification section 7.2 is 12.3 mV (1.76%) on
VDD and 13.0 mV (1.86%) on VSS, against release 2.0's 12.4 and 13.8
mV, so the top level's budget for release 2.0 holds.

13.3 Abstract and models
------------------------

``make views-compare`` compares release 2.2's views with release
2.1's, built in release 2.1's own checkout by ``make release-2.1
RELEASE_TARGET=eco-views``, and writes
``reports/against_release_2_1.txt``. In run 022 the abstract is equal:
size, all 297 signal pins, the supply straps and every obstruction.
The timing models differ, since every cell was placed and routed again
on a deeper clock tree. No arc is added or removed; 228 of 295 pins at
SS and 246 at FF have an entry moved by more than 5 ps, and 155 and 98
have a table of another size. The largest moves of each port group are
listed below in ps, each the pin's worst table entry (a negative setup
entry lets the input arrive later, a positive hold entry asks it to
stay longer).

============== ===================== =============== ===============
Port group     Entry                 SS              FF
============== ===================== =============== ===============
``clk``        clock tree path       +94.4           not moved
``hit_data``   setup                 -62.5 to +34.6  -44.6 to -26.6
``hit_data``   hold                  +26.7 to +43.3  +18.9 to +32.2
``roi_data``   hold                  +36.3 to +97.9  +30.1 to +64.8
``roi_valid``  setup or hold         setup -57.4     hold +40.4
``rec_ready``  hold                  +76.9           +20.5
``rec_data``   clock to output       +36.5 to +189.6 +6.6 to +73.3
``rec_valid``  clock to output       +72.6           +29.4
``rst_n``      setup                 +189.1          +73.0
``reg_*``      setup, clock to       -47.8 to +28.1  -22.1 to +13.2
               output
============== ===================== =============== ===============

The outputs leave later and the inputs are captured later because the
registers hang on a tree 78.5 ps deeper at SS than release 2.0's
(section 13.4), and the inputs take more hold buffers. Every port
budget of the specification still holds with the sign-off slack of
section 13.4. A top level that timed release 2.1 with the models must
time release 2.2 with its own, and one that balances its tree to the
block's clock latency must take the new one.

13.4 Timing and port skew
-------------------------

Sign-off of run 021 measured the figures below. Every port budget of
the specification is release 2.1's and holds.

=============================== ================ ================
Figure                          Release 2.0      Release 2.2
                                (run 016)        (run 021)
=============================== ================ ================
Setup at SS, ``func``           +48.2 ps         +22.5 ps
Setup at SS, ``shift``          +246.9 ps        +237.8 ps
Hold at FF, both modes          +18.4 ps         +8.6 ps
Clock latency at SS, TT, FF     326.8, 248.0,    405.3, 301.2,
                                204.1 ps         242.9 ps
Tree skew at SS                 72.9 ps          95.5 ps
Port skew at SS, TT, FF         31.7, 22.2,      16.0, 18.1,
(limit 50 ps)                   16.8 ps          19.7 ps
Clock-pin slew at TT            48.3 ps          46.3 ps
Worst slew at SS (limit 320)    238.7 ps         281.3 ps
=============================== ================ ================

The worst setup path of release 2.2 is an ROI input, ``roi_data[9]``
to the ROI skid register, against the 640 ps budget. The clock latency
rose by 78.5 ps at SS, which a top level that balances its own tree to
the block must take from the new models (section 13.3). The worst hold
path is a scan-input path inside an engine.

13.5 Spare cells
----------------

The 110 spare cells of release 2.0 are placed again, of the same types
and in the same groups. Each engine's group now lies inside its
engine's region (design specification, section 13.7). A metal-only ECO
of release 2.2 uses these, and none of release 2.1's places.

14 Releases 3.0 and 3.1, the compact derivative
===============================================

Release 3.0 is release 2.2 in a smaller outline (Lusaka-CRS design
specification, section 14), and release 3.1 is release 3.0 with each
frame's threshold copy taken when the pins take its first word. The
ports, budgets, cycles, reset rules, register map, scan chains and
modes are release 2.2's. Every output carries the same value at every
clock edge as release 2.2's on the same inputs, but where a
``THRESH`` write meets a frame's first word waiting in the hit input
buffer (interface specification, opening and section 3.5). The
abstract, the pin places, the feed points and the timing models differ
from release 2.2's, so the compact releases are no drop-in
replacement for release 2.2. The figures below are release 3.1's, and
section 14.7 sets them beside release 3.0's.

14.1 Outline and pins
---------------------

The die is 311.04 x 194.40 um (60,466 um2) against release 2.2's
334.80 x 211.68 um (70,870 um2). Every signal pin keeps its edge, its
layer and its order along the edge, and its place along the edge is
release 2.2's scaled by the ratio of the edge lengths and put on the
0.048 um track grid. The pins are listed below by edge, with their
span along the edge.

====== ===================================================== ===== ===== ==================== ====================
Edge   Ports                                                 Layer Pins  Releases 3.0, 3.1    Release 2.2 (um)
                                                                         (um)
====== ===================================================== ===== ===== ==================== ====================
West   ``hit_*``                                             M4    34    y = 0.73 to 193.64   y = 0.78 to 210.83
East   ``rec_*``                                             M4    130   y = 53.77 to 122.75  y = 58.57 to 133.64
North  ``roi_*``, ``reg_*``                                  M5    111   x = 0.73 to 171.80   x = 0.78 to 184.91
South  ``clk``, ``rst_n``, ``scan_en``, ``test_mode``,        M5    20    x = 0.73 to 224.12   x = 0.78 to 241.26
       ``scan_in[7:0]``, ``scan_out[7:0]``
====== ===================================================== ===== ===== ==================== ====================

``clk`` stands at x = 155.484 um on the south edge, 0.036 um from its
middle. The place of every pin is in the abstract
(``build/views/lusaka_crs.lef``) and in ``flow/pins_compact.tcl``.

14.2 What the top level changes
-------------------------------

The four blocks of the concentrator take 241,865 um2 of die in the
compact releases against 283,480 um2 in release 2.2, 41,615 um2 less.
A top level that places release 3.1 must take its abstract, its pin places and
its timing models, move its bumps or straps to the feed points of
section 14.4, and leave the block's reserved M7 tracks free: every
third M7 track over the block, now 1,597 tracks from x = 2.256 to 308.688 um, with
the same phase as before. A top level that balances its tree to the
block's clock latency must take the new latency (section 14.3).

14.3 Timing and port skew
-------------------------

Sign-off measured the figures below. Every port budget of section 4
holds.

=============================== ================ ================
Figure                          Release 2.2      Release 3.1
                                (run 021)        (run 029)
=============================== ================ ================
Setup at SS, ``func``           +22.5 ps         +37.1 ps
Setup at SS, ``shift``          +237.8 ps        +91.7 ps
Hold at FF, both modes          +8.6 ps          +11.9 ps
Registers' mean clock arrival   419.3 ps         317.9 ps
at SS (clock stage)
Port skew at SS, TT, FF         16.0, 18.1,      25.8, 22.0,
(limit 50 ps)                   19.7 ps          19.5 ps
Clock-pin slew at TT            46.3 ps          39.2 ps
Worst slew at SS (limit 320)    281.3 ps         306.3 ps
=============================== ================ ================

The worst setup path in ``func`` is a port path, the ROI input
``roi_data[13]`` into its skid register, +37.1 ps at SS against the
640 ps budget. The clock reaches the registers 101 ps earlier than in
release 2.2 at SS, so a top level that balances its tree to the block
must take the latency from the new models (section 14.5). The worst
hold path is a scan link inside engine 1's moment unit, +11.9 ps at
FF.

14.4 Power and drop
-------------------

Power on the ``test=workload`` run at TT in ``func``, from sign-off's
power check, is listed below in mW. The memories' figures rest on
their typical-only views and the specification's macro power, and are
estimates.

=========================== ============ ============ ============ ============
Figure                      Release 2.2  Release 3.1  Four blocks  Four blocks
                            (run 021)    (run 029)    2.2          3.1
=========================== ============ ============ ============ ============
Clock tree and gates        3.631        3.495        14.52        13.98
Sequential                  2.679        2.708        10.72        10.83
Combinational               1.280        1.217        5.12         4.87
Logic power                 7.590        7.420        30.36        29.68
Total                       99.253       99.073       397.01       396.29
Leakage (part of the total) 2.758        2.746        11.03        10.98
=========================== ============ ============ ============ ============

At 0.7 V the block draws about 142 mA a rail, as release 2.2, on a die
of 85.3% of its area. The feed points of the design specification
section 14.8 are 28 a rail on a 50 um grid centred on the core: VDD at
x = 11.535, 61.535, 111.535, 161.535, 211.535, 261.535 and 299.035 um,
VSS at x = 5.285 + 50 k um (k = 0 to 6), both at y = 22.2, 72.2, 122.2
and 172.2 um. The grid points stand at x = 5.52 + 50 k um, and each
column takes the strap of its net nearest its point: VSS within 0.24 um,
VDD 6.0 um east of it and, in the last column, 6.5 um west, on the strap
that a bump pad of 16 um at that point covers. VDD's last two columns
are therefore 37.5 um apart. The static drop is 13.3 mV (1.90%) on VDD
and 14.5 mV (2.07%) on VSS (run 029), within the 19.0 mV a rail that
the concentrator's budget leaves the block (release 2.2: 12.3 and
13.0 mV). The concentrator's grid must keep its own drop up to the
block's M9 straps within its total less 19.0 mV, and feed the straps
at these points or more densely.

14.5 Abstract and models
------------------------

``make views-compare`` compares release 3.1's views with release
2.2's, built in release 2.2's own checkout by ``make release-2.2
RELEASE_TARGET=views``, and writes ``reports/against_release_2_2.txt``.
In run 029 the abstract differs from release 2.2's in its size
(311.040 x 194.400 um against 334.800 x 211.680 um), in the shapes of
all 295 signal pins, which moved along their edges, and in the supply
straps, 24 on VDD and 25 on VSS against 26 and 27, of the same 2.0 um
width. The pin names, directions and layers are equal, and M7 is left
open over 49.29% of the width against 49.35%, the reserved third on
the same phase (1,597 tracks against 1,721). The comparison fails on
any difference of names, directions, layers or that share.

The timing models differ, since the block was placed and routed again
on a shallower tree. No arc is added or removed; 255 of 295 pins at
SS and 252 at FF have an entry moved by more than 5 ps, and 147 and
151 have a table of another size. The moves of each port group are
listed below in ps, each the range of its pins' worst table entries (a
negative setup entry lets the input arrive later, a positive hold
entry asks it to stay longer).

============== ===================== =================== ===================
Port group     Entry                 SS                  FF
============== ===================== =================== ===================
``clk``        clock tree path       -75.9               -51.3
``hit_data``   setup, hold           -88.0 to +92.5      -58.4 to +59.1
``hit_valid``  setup                 +96.1               +65.0
``roi_data``   setup, hold           -150.4 to +129.4    -85.8 to +74.5
``roi_ready``  output transition     -236.9              -82.4
``rec_data``   clock to output,      -344.2 to -98.6     -156.5 to -31.2
               output transition
``rec_ready``  hold                  -81.8               -42.7
``rst_n``      setup                 -166.0              -48.5
``reg_req``    setup                 +138.1              +61.6
``reg_clk``    minimum period        +696.3              +359.0
============== ===================== =================== ===================

The clock reaches the registers about 101 ps earlier at SS than in
release 2.2, so outputs tend to leave earlier and inputs to be captured
earlier, while each port's own path moved with its new place along the
edge. Every port budget of the specification still holds with the
sign-off slack of section 14.3. A top level must time release 3.1 with
its own models, and one that balances its tree to the block's clock
latency must take the new latency.

14.6 Spare cells
----------------

The 110 spare cells of release 2.2 are placed again, of the same types
and in the same eleven groups. Each group stands at its unit's cell
nearest the mean place of the unit's cells and lies in that cell's
placement region. The engines' groups lie inside their regions (x =
153.8 to 154.1 um, y = 23.6, 56.6, 89.2 and 121.9 um), and no two
groups lie within 5 um of each other (the placement stage's check).

14.7 Release 3.1 against release 3.0
------------------------------------

Release 3.1 differs from release 3.0 at the ports only where a
``THRESH`` write meets a frame's first word waiting in the hit input
buffer: release 3.0 gave that frame the new thresholds, release 3.1
gives it those held when the pins took the word (interface
specification, section 3.5). Its abstract is release 3.0's. Run 029's
views were compared with release 3.0's, rebuilt in release 3.0's own
checkout by ``make release-3.0 RELEASE_TARGET=views`` to run 024's
routed DEF (checksum 2645de9cb65c8115d2a74fe4863383f1), by
``flow/compare_views.py`` without ``--new-outline``, which passed: the
size, all 297 pins, the supply straps, the obstructions and the open
M7 share (49.29%) are equal. That rebuild ends with an error, since
release 3.0's own abstract check expects the M7 track on the core's
east edge to be open (design review row C9), after the views are
written. A top level that placed release 3.0 keeps its floorplan,
bumps and routes over the block and takes release 3.1's netlist, GDS,
parasitics and timing models.

The timing models moved, since the block was laid out again: 255 of
295 pins at SS and 251 at FF have an entry moved by more than 5 ps,
and none has an arc added or removed. The largest moves at SS are the
record outputs' transitions (up to -323.5 ps, the port buffers being
kept at their inserted drive), ``hit_ready`` (-146.0 ps), the setup
entries of ``hit_data`` (-117.6 to +92.3 ps) and the minimum period of
``reg_clk`` (+472.4 ps, far inside the 10 ns period). The sign-off
figures of the two releases are listed below.

=============================== ================ ================
Figure                          Release 3.0      Release 3.1
                                (run 025)        (run 029)
=============================== ================ ================
Setup at SS, ``func``           +16.0 ps         +37.1 ps
Setup at SS, ``shift``          +61.5 ps         +91.7 ps
Hold at FF, both modes          +10.3 ps         +11.9 ps
Registers' mean clock arrival   336.4 ps         317.9 ps
at SS (clock stage)
Port skew at SS, TT, FF         16.3, 12.5,      25.8, 22.0,
                                14.3 ps          19.5 ps
Worst slew at SS (limit 320)    300.9 ps         306.3 ps
Logic power                     7.655 mW         7.420 mW
Leakage                         2.746 mW         2.746 mW
Total power, workload at TT     99.305 mW        99.073 mW
Static drop, VDD and VSS        13.3, 14.5 mV    13.3, 14.5 mV
=============================== ================ ================
