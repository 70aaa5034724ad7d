.. ===================================================================
.. 021_gated_layout.rst - clock-gated RTL, layout and sign-off
.. ===================================================================

=======================================================
Run 021: release 2.2, clock gates, layout and sign-off
=======================================================

1 RTL
=====

The RTL of release 2.2 moves the register groups of design
specification section 13.3 behind 234 clock gates and takes release
2.1's fix of the register port into ``rtl/lcrs_regs.sv``. The twelve
bench runs pass at 1.000 ns with 8.16 cycles a cluster, and ``make
lockstep`` compares release 2.1 and release 2.2 on all twelve runs,
618,316 ``clk`` and 61,828 ``reg_clk`` edges, with no port differing.
With the sums' gate enable delayed by a cycle, ``make
lockstep-planted`` reports a difference in 12 of 12 runs, for example:

.. code-block:: text

   crowded       LOCKSTEP FAIL port rec_data at rising clk edge 3158 (3157.500 ns):
                 release 2.1 0x7017b100c0, new 0x7b100c0

The four-state check passes (5,275 samples known after reset, 20
registers at their reset values), the latency testbench gives 7 cycles
from dispatch to a loaded region, 28 cycles a cluster and 26 cycles to
an offered record, as release 2.1, the window sweep
of release 2.1 passes on the new RTL (``make reset-window``) and fails
with release 2.0's register file (11 bench failures). Sign-off's fault
check caught all three planted faults.

The first draw of mutants left 25 of 30 caught, one under the bar.
Three survivors were real gaps of the bench: the final growth step
lost from the first sum stage's gate enable (no run had a cluster that
grows for eleven steps), the top bit of a row's pixel count, and an
extra clear in region row 11 that delays a record. Two more change no
output. Frames that show the three were generated into
``cluster_six`` and ``one_engine`` (design review row P1), since the
bench takes twelve runs at most and a first try with two runs of their
own failed sign-off's design check.

2 Layout attempts
=================

Each attempt rebuilt the layout from the stage that changed, at
``THREADS=8``. Slack figures are the flow's own extraction at SS and
FF unless named.

======= ============================================= ========= ======== ===============================
Attempt Change                                        Setup ps  Hold ps  Result
======= ============================================= ========= ======== ===============================
a       first gated layout                            +12.0     +20.4    hit and ROI port registers up
                                                                         to 51.9 ps after the mean;
                                                                         ``roi_data[31]`` on a reserved
                                                                         M7 track above the core
b, c    port leaf buffers re-tapped; M7 obstructions  +11.0     +18.0    port registers within 36.5 ps;
        from die edge to die edge                                        sign-off setup -0.4 ps on
                                                                         ``roi_data[26]``
d       gates moved to their registers' middle        +9.3      +17.1    mean arrival 30 ps earlier;
                                                                         memories up to 80 ps off aim
e       memory taps in five passes with fresh         +23.9     +18.3    logic power 7.324 mW; port
        arrivals; ECO repairs setup below 25 ps                          taps overshot to 49.2 ps
f       port taps kept only where they help           n/a       n/a      one global-route overflow
g       200 congestion iterations                     n/a       n/a      the same overflow; reverted
h       roots of gated branches take a ``BUFx8``      +24.8     +6.5     route clean; downsizing took
                                                                         hold from 13.7 to 6.5 ps
i       downsizing keeps the ECO's hold margin        +24.9     +14.2    sign-off's ``rtl`` check stopped
                                                                         on memories in the RTL
k       matcher arrays packed, layout built again     +31.4     +10.1    sign-off's ``equiv`` failed on
                                                                         47 registers
n       port taps on the free-running tree only;      +25.9     +10.4    sign-off ``equiv`` and
        clock sources checked                                            ``slack`` pass; 1,367
                                                                         scan-enable pins over the slew
                                                                         limit
q       test-control cone kept out of the downsizing  +24.6     +9.7     51 clock-gate test enables over
                                                                         the slew limit
r       test nets repaired with the case analysis     +23.7     +10.3    this run's layout
        lifted
======= ============================================= ========= ======== ===============================

In attempt a the tree builder put every gate's branch below a root
buffer and built the free branches deeper to match, and the hit and
ROI skid registers on the west branch arrived 42 to 52 ps after the
registers' mean. A wire of ``roi_data[31]`` ran on a reserved M7 track
at y = 209.87 to 210.26 um, between the core's top and the die's, where
the obstructions did not reach. After attempt c, sign-off read the ROI
inputs 11.4 ps worse than the flow, with the capture registers 35 ps
before the reference register and three hold buffers on each input:

.. code-block:: text

   fail setup/func/SS: -0.00041 ns (at least 0), roi_data[26] to
        u_roi.u_roi_skid.head_data[26]$_DFFE_PP_/D

The placer had left some gates up to 166 um from the middle of their
registers. Moving them there took the registers' mean arrival from
374 to 343 ps, and the memory taps, whose candidate arrivals had not
been read again after the first pass, then missed their aim by up to
80 ps. In attempt f a row of root buffers (``BUFx16f``) at the tops of
the matcher's gated branches left one global-routing edge at
(223.4, 14.3) um over its tracks, and more congestion iterations did
not clear it. A ``BUFx8`` at each gated root did. The repair tool's
power recovery resized no cell on the routed layout, so the ECO stage
downsizes by batches of its own, and the first version let hold fall
to 6.5 ps.

Sign-off on layout i stopped in its ``rtl`` check. Its RTL reader
turned each unpacked array of the matcher whose entries have a gate of
their own (hold rows, waits, seed queue, engine and retired seeds) into
a memory with a write port on each gated clock, twelve ``$mem_v2``
cells that it could not map to flip-flops:

.. code-block:: text

   error run: read_slang: these cells are in no Liberty file and no
   [[macro]]: $mem_v2

The arrays became packed (commit a124017), which the same reader maps
to registers with no memory left, and the layout was built again from
synthesis. The tree builder then gave a tree 75 ps deeper than in
layout i for the same logic (design specification, section 13.6), and
the flow's setup slack rose to +31.4 ps. Sign-off's ``equiv`` check
then compared the final netlist with the synthesized one:

.. code-block:: text

   fail registers: 47 of 12822 registers' next states differ from the
   synthesised netlist: u_match.hold_col[46], u_match.hold_col[47],
   u_match.hold_col[95], u_match.hold_row[32], u_match.hold_row[33]
   and 42 more

The port taps count the last flip-flop of each scan chain as a port
register, and two such flip-flops of the matcher sit behind gates. The
taps had moved their leaf buffers, with 45 other registers, from the
gates' branches onto the free-running tree, so those registers were
clocked in every cycle. A trace of every register's clock source in
layout k found exactly these 47. The taps now move only leaf buffers
of the free-running tree, and the clock stage fails if any register's
source differs from before the tree (design review row P8). The build
after that fix had one overflowing edge after the first global route
and none after the second. Since detailed routing follows the second,
the route stage now fails only on that one.

On layout n sign-off's ``equiv`` and ``slack`` checks passed, and
``electrical`` failed on slew:

.. code-block:: text

   fail slew/func/SS: 1367 pins over; worst u_match.retire_mask[426]$_DFF_P_/SE
        0.4861 ns (at most 0.32)

The downsizing had shrunk buffers of the scan-enable tree. Under the
functional constraints ``scan_en`` and ``test_mode`` are constant, so
the flow's timer showed no slew on those nets and the downsizing's own
limit check passed. The cone of the test controls, traced in the
database (13,982 cells; the timer's fan-out stopped at the constant and
found one), now keeps its size. Layout q still failed 51 pins, the
test enables of clock gates at 470 ps, which routing had left
unbuffered enough. The ECO stage now checks the test nets with the
case analysis lifted, as the clock stage does, and repaired the 52
violators in layout r (design review row P9).

3 Layout
========

The layout of attempt r is the release candidate (DEF checksum
becb6cc292c241269250b6c6d40a19f4 at ``THREADS=8``). The clock stage's
figures are those of design specification section 13.6: registers'
mean arrival 419.3 ps at SS, port registers within 16.7 ps of it
(21.8 ps at FF), memories 21.9 ps ahead, and all 12,833 registers on
the clock sources that they had before the tree. The engines' spare
groups stand inside their regions (section 13.7). ``make
check-layout`` passed: 93,093 placed instances, SLVT 1.3%, no signal
wire on a reserved M7 track.

.. image:: img/021_gates.png
   :width: 600
   :alt: Clock gates of release 2.2 marked in the routed layout

The picture marks the 234 clock gates: columns of request-word gates
in each engine region, the matcher's gates along the south edge and
the register file's at the north.

The same layout came out of a clean clone of commit 7a76c20 in a dry
run of ``make signoff``, whose sign-off step stopped at once because
``--release`` and ``--record`` cannot be given together. Its own checks
all passed there: the floorplan and layout checks, the scan shift of
all eight chains, the four-state check, the latency testbench, the
reset-window sweep and its fault run (11 bench failures), the lockstep
run (624,296 ``clk`` and 62,426 ``reg_clk`` edges with the row-2
frames of ``one_engine``), the planted fault (found in 12 of 12 runs),
the views with their checks, release 2.1's views built by ``make
release-2.1 RELEASE_TARGET=eco-views`` (whose guard found release 2.0's
DEF checksum 39948aeeb5de3ce6fb521468647128b6) and their comparison.
``make release-2.0 RELEASE_TARGET=backend THREADS=8`` then rebuilt
release 2.0's routed DEF with the same checksum in 339 s.

4 Sign-off
==========

``signoff run signoff/lusaka_crs_1g_lp.toml --record -j 12`` on the
working tree ended:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 1411 s
   PASS  power        4 of 4 items passed, 1565 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  faults       3 of 3 items passed, 245 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS lusaka_crs_1g_lp: 30 passed; not applicable: frozen, antenna, levels, record

The goals read ``logic_power_mw`` 7.59 (at most 14.8) and
``bench_cycles_per_cluster`` 8.16 (at most 8.16 and 12). The figures
beside release 2.0's (run 016, whose layout run 020 measured) are
listed below.

=============================== ================ ================
Figure                          Release 2.0      Release 2.2
=============================== ================ ================
Logic power (clock, sequential, 17.873 mW        7.590 mW
combinational)
Clock power                     5.209 mW         3.631 mW
Sequential power                11.165 mW        2.679 mW
Combinational power             1.499 mW         1.280 mW
``macro_power_mw``              91.653 mW        91.663 mW
``power_mw``                    109.526 mW       99.253 mW
Leakage                         2.747 mW         2.758 mW
Setup at SS, ``func``           +48.2 ps         +22.5 ps
Hold at FF                      +18.4 ps         +8.6 ps
Port skew at SS                 31.7 ps          16.0 ps
Worst slew at SS                238.7 ps         281.3 ps
Static drop, VSS and VDD        1.97%, 1.77%     1.86%, 1.76%
Placed standard cells           91,591           93,072
Flip-flops                      12,832           12,833
Flip-flops with a load          6,797            2,492
multiplexer in synthesis
Synthesized cells               75,846           71,132
Clock gates                     10               234
SLVT share                      1.0%             1.3%
Mutants, all and control        28 of 30, 19     30 of 30, 18
                                of 20            of 20
=============================== ================ ================

The flip-flops whose load enable synthesis builds as a multiplexer fell
from 6,797 to 2,492; the difference, 4,305, lost their multiplexers to
a gate, and the synthesized netlist has 4,714 fewer cells. Leakage
rose by 0.011 mW with the gates and the extra tree and hold buffers,
above release 2.0's, which the job aimed not to exceed (README,
section 1.6). One added flip-flop is the age marks' ``age_update``.

``flow/power_units.py`` splits the power of ``power/instances.tsv`` by
unit, in mW, with each unit's flip-flops and gates together.

=================== ============== ============== ============= =============
Unit                Release 2.0    Release 2.2    Saving        Plan (run 020)
=================== ============== ============== ============= =============
Matcher             3.326          0.447          2.879         3.03
Engines 0 to 3      4.668          1.095          3.573         3.60
Crossbar            0.919          0.297          0.622         0.67
Registers           0.702          0.086          0.616         0.63
Record queue        0.636          0.211          0.425         0.45
Ingress             0.753          0.493          0.260         0.24
Clock tree          5.202          3.513          1.689         not planned
=================== ============== ============== ============= =============

The flip-flops saved 8.38 mW against the planned 8.6 mW, and the tree
1.69 mW more, as most leaf nets now switch only when their gate opens.
The 234 gates draw 0.118 mW. A count of each gate's enable over the
16,700 cycles of the workload run, reset included, gave the open
fractions below, against the change fractions of design specification
section 13.2.

=================================== ===== ============= ===============
Gate                                Count Open (mean)   Changes (mean)
=================================== ===== ============= ===============
Engine region rows                  48    0.038         0.011
Engine request words                32    0.059         0.058
Engine context                      4     0.017         0.030
Engine sum stage 1, stages 2 and 3  12    0.066, 0.020  0.079
Engine sums                         4     0.038         0.024
Matcher hold seeds                  24    0.042         0.005
Matcher waits                       24    0.159         0.015
Matcher age marks                   1     0.120         0.093
Matcher retired seeds               4     0.006         0.006
Matcher seed queue                  8     0.013         0.013
Matcher engine seeds                4     0.225         0.023
Matcher check register              1     0.184         0.107
Matcher mask check stages           2     0.040         0.070
Matcher candidate words             2     0.085         1.000
Bank port windows, grants           16    0.132, 0.143  0.059, 0.144
Counter lower, upper halves         32    0.055, 0.005  0.051, 0.000
Record queue words                  3     0.013, 0.026  0.013, 0.026
Ingress packed word, write copies   3     0.704, 0.521  0.397, 0.707
=================================== ===== ============= ===============

The engine context opens less often than it changed, since it followed
the dispatch inputs in every idle cycle before and now loads only at a
dispatch. The candidate words changed with the bench memory model's
idle data and open only with a valid read. The free slot keeps one
hold entry's gates open (0.85 and 0.98 at most), and the lowest free
engine's seed gate stays open while that engine is idle (0.83 at
most).

5 Paths
=======

The five worst paths of sign-off at SS in ``func`` (setup) and at FF
(hold) are listed below. The hold paths end at scan inputs (SI), whose
data comes from the neighbouring flip-flop of the chain, between
registers on gated and free branches.

.. code-block:: text

   setup  +22.5 ps  roi_data[9]  to u_roi.u_roi_skid.tail_data[9]
          +23.2 ps  roi_data[0]  to u_roi.u_roi_skid.tail_data[0]
          +23.3 ps  roi_data[16] to u_roi.u_roi_skid.head_data[16]
          +23.9 ps  roi_data[8]  to u_roi.u_roi_skid.head_data[8]
          +24.4 ps  roi_data[13] to u_roi.u_roi_skid.head_data[13]
   hold   +8.6 ps   g_engine[2].u_moments.rows_last  to g_engine[2].mask[32]
          +10.2 ps  u_xbar.g_bank[7].held_addr[7]    to u_regs.count_low[32]
          +11.0 ps  g_engine[2].u_moments.pixels[7]  to g_engine[2].region[410]
          +11.1 ps  g_engine[2].region[513]          to g_engine[2].mask[22]
          +11.3 ps  g_engine[2].u_moments.pair_difference[16] to g_engine[2].region[269]

``make gate-report`` lists the paths that end at the gates' enables,
with the flow's extraction:

.. code-block:: text

   setup at SS   78.9 ps  u_match.hold_valid[1] to g_hold[6].u_seed_gate
                 86.1 ps  g_engine[1].lane_shift[5] to g_row[0].u_row_gate
                 87.3 ps  u_regs.count_low[80] to g_counter[5].u_count_high_gate
                 95.8 ps  g_engine[1].lane_shift[5] to g_row[6].u_row_gate
                102.3 ps  u_match.hold_valid[1] to g_hold[23].u_wait_gate
   hold at FF    80.6 ps  u_regs.event_flag[8] to g_counter[9].u_count_low_gate

The worst enable path, the free slot's increment from ``hold_valid``,
has 78.9 ps to spare after the gate's 77.1 ps setup, with the gate
clocked 150 ps before the registers' mean. No enable path is among the
design's worst.
