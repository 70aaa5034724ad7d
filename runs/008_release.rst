.. ===================================================================
.. 008_release.rst - release 1.0, both databases from a clean clone
.. ===================================================================

=====================================================
Run 008: release 1.0, both databases at release bars
=====================================================

Both databases were rebuilt from a clean clone of commit 7f306dd, with
an empty build folder, and judged at the sign-off command's release
bars. The commands were these, at fixed thread counts.

.. code-block:: text

   make signoff SIGNOFF_FLAGS=--release THREADS=8 SIGNOFF_JOBS=14
   make views THREADS=8
   make eco-views THREADS=8
   make closing-report THREADS=8                 (frozen design)
   make closing-report THREADS=8 CLOSING_DEF=build/eco/final.def \
        CLOSING_SPEF_DIR=build/signoff/lusaka_crs_eco/parasitics \
        CLOSING_DIR=build/eco/reports            (kit update ECO)

The run started on 2026-12-20 at 10:46 UTC. ``make signoff`` ended
with exit 0 after 5,247 s (87 minutes), the two view sets took 83 s and
102 s, and the whole script 5,540 s. Both sign-off runs gave SIGNOFF
PASS at the release bars, and every project check passed.

The closing reports below were read again with the report script of
commit a3f51dc on the same layouts and parasitics. The release clone's
copy of the script read register names with an index as patterns, so
its logic levels and delays of some paths were wrong, and it did not
yet list the memory read paths. No layout or sign-off input differs.

.. image:: img/008_routed.png
   :width: 600
   :alt: Routed layout of lusaka_crs, run 008, frozen design

.. image:: img/008_eco_routed.png
   :width: 600
   :alt: Routed layout of lusaka_crs, run 008, kit update ECO

1 Verdicts
==========

The verdict lines of both runs were these.

.. code-block:: text

   signoff 1.6d: lusaka_crs (block, asap7)
   PASS  slack        36 of 36 items passed, 1347 s
   PASS  clocks       16 of 16 items passed, 2056 s
   PASS  routing      6 of 6 items passed, 2449 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS lusaka_crs: 30 passed; not applicable: frozen, antenna, levels, faults

   signoff 1.6d: lusaka_crs_eco (block, asap7)
   PASS  frozen       5 of 5 items passed, 575 s
   PASS  slack        36 of 36 items passed, 1261 s
   PASS  routing      6 of 6 items passed, 2324 s
   SIGNOFF PASS lusaka_crs_eco: 31 passed; not applicable: antenna, levels, faults

The lock check compared the limits, the outline goal
``die_area_um2`` among them (70,870 um2 against at most 70,871).

2 Figures
=========

The rebuild gave the same netlist (75,154 cells) and the same layouts
as runs 006 and 007, so every sign-off figure repeats. The RTL and the
layout scripts had not changed since, and the floorplan now takes its
core size from the settings instead of the netlist, at the same size.
The figures are listed below.

=============================== ============ ============ ============ ============
Figure                          Run 006      Run 008      Run 007      Run 008
                                frozen       frozen       ECO          ECO
=============================== ============ ============ ============ ============
Setup at SS, func               +60.5 ps     +60.5 ps     +76.6 ps     +76.6 ps
Setup at SS, shift              +388.2 ps    +388.2 ps    +372.1 ps    +372.1 ps
Hold at FF                      +16.3 ps     +16.3 ps     +18.2 ps     +18.2 ps
Clock latency at SS             308.7 ps     308.7 ps     322.0 ps     322.0 ps
Clock skew at SS                48.2 ps      48.2 ps      47.9 ps      47.9 ps
Port skew at SS                 20.9 ps      20.9 ps      20.3 ps      20.3 ps
Clock slew at TT                46.9 ps      46.9 ps      48.4 ps      48.4 ps
Worst slew at SS                264.8 ps     264.8 ps     271.1 ps     271.1 ps
Power, workload at TT           92.6 mW      92.5 mW      92.7 mW      92.7 mW
Static IR drop, VDD             2.71%        2.71%        2.71%        2.71%
Placed standard cells           89,157       89,157       89,357       89,357
Mutants caught                  29/30, 18/20 29/30, 18/20 29/30, 18/20 29/30, 18/20
=============================== ============ ============ ============ ============

The three surviving mutants are those of run 006 (5, 99 and 102),
since the RTL and so the draw did not change. The README lists why no
short run catches them.

3 Fixed latencies
=================

``make latency`` ran in the sign-off target and printed the figures
below, against the bounds of the requirements.

.. code-block:: text

   FIGURE dispatch_to_loaded_cycles 7      (at most 9)
   FIGURE cluster_cycles 27                (at most 40)
   FIGURE decision_cycles 6
   FIGURE growth_steps 11
   FIGURE record_offered_cycles 25

They equal the worst case of the design specification (section 4.7).
Before the testbench was committed, each of its checks was seen to fail
on a copy of the RTL with one of the patches in
``tests/cases/latency/patches``. The failures are listed below.

======================= =======================================================
Patch                   Failure
======================= =======================================================
``load_wait``           region loaded after 10 cycles, growth stalls
``grow_half``           growth step 3 left the mask unchanged and growth went on
``no_stop``             growth went on after a step that added nothing
``done_wait``           cluster took 43 cycles
``limit_flag``          record content (step-limit flag)
======================= =======================================================

The bench checks added with them were also seen to fail on changed RTL
copies, which are not kept. ``one_engine`` failed with 3 counter
mismatches and 17 records when the matcher ignored an all-zero
``ENGINE_EN``, and its record spacing check read 25 cycles instead of
9 on the ``done_wait`` copy. ``core_reset`` failed with no record
transfer at the third edge when the record queue skipped a cycle after
each transfer.

4 Worst paths
=============

The paths below come from ``make closing-report``, a timing session of
the router on the routed DEF with the sign-off run's SPEF of each
corner and the committed constraints. Skew is the capture clock's
latency less the launch clock's, or less the reference register's for
a path from an input. Levels count the cells between the launching
register (or the input) and the capturing one. The sign-off command's
own figures stand in section 2; this session reads the worst setup path
at SS 7.0 ps (frozen) and 8.5 ps (ECO) tighter than sign-off on the
same path, from small differences in the delay calculation.

4.1 Frozen design
-----------------

The five worst setup paths at SS in ``func`` are listed below (ps).

====== ====== ====== ===== ====== ================================================
Slack  Skew   Cell   Wire  Levels Start and end
====== ====== ====== ===== ====== ================================================
53.5   -40.9  379.9  8.6   8      ``roi_valid`` to ``u_roi.u_roi_skid.head_data[17]``
57.0   -42.9  379.6  7.3   8      ``roi_valid`` to ``u_roi.u_roi_skid.head_data[6]``
57.2   -42.9  379.3  7.3   8      ``roi_valid`` to ``u_roi.u_roi_skid.head_data[7]``
57.2   -40.5  378.2  7.0   8      ``roi_valid`` to ``u_roi.u_roi_skid.head_data[21]``
57.7   -40.2  378.5  6.6   8      ``roi_valid`` to ``u_roi.u_roi_skid.head_data[30]``
====== ====== ====== ===== ====== ================================================

The five worst setup paths at SS in ``shift`` are the register-port
crossing's bounded paths (``set_max_delay`` of one ``clk`` period,
no capture clock), listed below.

====== ====== ====== ===== ====== ================================================
Slack  Skew   Cell   Wire  Levels Start and end
====== ====== ====== ===== ====== ================================================
387.7  n/a    748.5  12.3  12     ``u_regs.access_addr[0]`` to ``u_regs.core_rdata[3]``
398.0  n/a    743.8  18.1  12     ``u_regs.access_addr[4]`` to ``u_regs.count_high[255]``
399.7  n/a    743.2  17.4  12     ``u_regs.access_addr[4]`` to ``u_regs.count_high[241]``
402.9  n/a    737.6  19.4  12     ``u_regs.access_addr[4]`` to ``u_regs.count_high[249]``
403.4  n/a    737.4  19.1  12     ``u_regs.access_addr[4]`` to ``u_regs.count_high[247]``
====== ====== ====== ===== ====== ================================================

The five worst hold paths at FF (``func``, the same in ``shift``) are
listed below. The first four end at the scan input of the next
flip-flop of a chain, as sign-off's own hold report shows.

====== ====== ====== ===== ====== ================================================
Slack  Skew   Cell   Wire  Levels Start and end
====== ====== ====== ===== ====== ================================================
16.3   31.9   51.6   1.3   0      ``u_xbar.g_bank[6].u_port.held_addr[1]`` to
                                  ``u_recq.buffer_data[73]``
16.7   34.1   49.8   0.7   0      ``g_engine[1].u_engine.region[195]`` to
                                  ``u_match.retire_mask[1][24]``
18.6   31.6   52.5   1.0   0      ``u_roi.test_index[2]`` to
                                  ``u_roi.g_slot[0].slot_rect[3][24]``
18.8   27.2   50.2   0.6   0      ``g_engine[3].u_engine.region[244]`` to
                                  ``u_xbar.g_bank[3].u_port.rd_pixels[9]``
20.7   38.3   67.7   1.3   1      ``u_xbar.g_bank[4].u_port.held_base[0]`` to
                                  ``u_recq.buffer_data[38]``
====== ====== ====== ===== ====== ================================================

The worst slew at SS is 264.8 ps at ``rebuffer1863/A`` (limit 320 ps),
and the worst load 8.5 fF at ``_6904_/Y`` (limit 23.0 fF). The routed
wire length and the track length of each layer are given below.

====== ========== =========== ======
Layer  Wire (um)  Tracks (um) Use
====== ========== =========== ======
M2     116,527    1,574,899   7.4%
M3     201,749    1,968,624   10.2%
M4     190,096    1,476,468   12.9%
M5     189,132    1,476,468   12.8%
M6     192,607    1,107,351   17.4%
M7     75,586     738,234     10.2%
====== ========== =========== ======

The M7 track length leaves out the reserved third. The router's heat
maps of M5 and M7 follow. The reserved M7 tracks read as used, which
puts the whole of M7 near 33%. The hot columns of both layers lie in
the channels between facing frame macros, where the bank buses leave
the pairs, and over the centre column of the engines.

.. image:: img/008_congestion_M5.png
   :width: 500
   :alt: M5 heat map, run 008, frozen design

.. image:: img/008_congestion_M7.png
   :width: 500
   :alt: M7 heat map, run 008, frozen design

4.2 Kit update ECO
------------------

The five worst setup paths at SS in ``func`` are listed below (ps).

====== ====== ====== ===== ====== ================================================
Slack  Skew   Cell   Wire  Levels Start and end
====== ====== ====== ===== ====== ================================================
68.1   -41.2  364.5  9.6   8      ``roi_valid`` to ``u_roi.u_roi_skid.head_data[17]``
71.9   -40.8  362.5  8.1   8      ``roi_valid`` to ``u_roi.u_roi_skid.head_data[21]``
72.1   -42.9  364.1  8.4   8      ``roi_valid`` to ``u_roi.u_roi_skid.head_data[6]``
72.3   -40.5  362.9  7.7   8      ``roi_valid`` to ``u_roi.u_roi_skid.head_data[30]``
72.3   -40.7  362.2  7.9   8      ``roi_valid`` to ``u_roi.u_roi_skid.head_data[16]``
====== ====== ====== ===== ====== ================================================

The five worst setup paths at SS in ``shift`` are listed below.

====== ====== ====== ===== ====== ================================================
Slack  Skew   Cell   Wire  Levels Start and end
====== ====== ====== ===== ====== ================================================
371.5  n/a    764.3  12.8  12     ``u_regs.access_addr[0]`` to ``u_regs.core_rdata[3]``
387.8  n/a    754.0  18.7  12     ``u_regs.access_addr[4]`` to ``u_regs.count_high[255]``
389.6  n/a    753.3  17.9  12     ``u_regs.access_addr[4]`` to ``u_regs.count_high[241]``
392.0  n/a    736.5  20.0  12     ``u_regs.access_addr[4]`` to ``u_regs.count_high[249]``
392.5  n/a    736.2  19.8  12     ``u_regs.access_addr[4]`` to ``u_regs.count_high[247]``
====== ====== ====== ===== ====== ================================================

The five worst hold paths at FF are listed below.

====== ====== ====== ===== ====== ================================================
Slack  Skew   Cell   Wire  Levels Start and end
====== ====== ====== ===== ====== ================================================
18.2   31.8   52.9   1.5   0      ``u_xbar.g_bank[6].u_port.held_addr[1]`` to
                                  ``u_recq.buffer_data[73]``
19.0   28.5   51.3   0.6   0      ``g_engine[3].u_engine.region[244]`` to
                                  ``u_xbar.g_bank[3].u_port.rd_pixels[9]``
22.1   29.9   62.0   0.2   1      ``u_xbar.g_bank[3].u_port.priority_mask[2]`` to
                                  ``u_xbar.g_bank[2].u_port.priority_mask[0]``
22.2   30.0   44.0   0.2   0      ``g_engine[0].u_engine.u_moments.square_outer[14]``
                                  to ``..square_inner[13]``
22.5   34.2   62.4   0.0   2      ``g_engine[1].u_engine.mask[5]`` to
                                  ``g_engine[1].u_engine.state[2]``
====== ====== ====== ===== ====== ================================================

Sign-off reads the worst slew at SS as 271.1 ps at the scan enable
pin of ``g_engine[3].u_engine.region[17]``. The report session holds
``scan_en`` constant in ``func`` and so gives no slew on that tree; its
worst is 253.6 ps at ``rebuffer1898/A``. The worst load is 8.8 fF at
``_6904_/Y``. The layers are used as in the frozen design (M5 12.7%,
M7 10.6% of its free tracks), with the heat maps below.

.. image:: img/008_eco_congestion_M5.png
   :width: 500
   :alt: M5 heat map, run 008, kit update ECO

.. image:: img/008_eco_congestion_M7.png
   :width: 500
   :alt: M7 heat map, run 008, kit update ECO

4.3 What limits each class
--------------------------

Setup in ``func`` is limited by ``roi_valid``, whose budget of 640 ps
leaves the block 501 ps less the capture register's 41 ps lead on the
reference register. The path passes the input buffer and two hold
buffers (about 125 ps), which hold repair placed because the least
input delay is 0 ps and the skid register is clocked early, then the
write enable of the ROI skid buffer, which drives 20 and then 55 loads,
and a six-input data select. The 60.5 ps at sign-off would cover a
trigger interface up to about 60 ps later. The worst internal path is
close behind at 62.2 ps in sign-off's report: the second-moment adder
of an engine's moment unit (``square_outer`` to ``mxx``), a chain of
full-adder carries. The clock therefore has no more margin than the
port. A faster clock would need that adder split over two cycles as
well as a later clock on the ROI skid register, which would let hold
repair drop the two buffers.

Setup in ``shift`` is limited by the register-port crossing, whose
paths are bounded to one ``clk`` period in both modes and take 12
levels of address decode and read select. The 388 ps left would take
about six more levels before the bound binds.

Hold at FF is limited by scan-input paths between flip-flops that lie
in different leaf clusters, where the capture clock is 28 to 38 ps
late and the path is a single flip-flop output. The 16.3 ps left
(18.2 ps in the ECO) exceeds the 4 to 6 ps by which flat timing at a
top level has been seen to read hold inside a block worse.

Slew is limited by a repair buffer's input net in the frozen design
and by the scan enable tree in the ECO, at 83% and 85% of the limit at
SS. Load is at 37% and 38% of its limit. Routing uses at most 17.6% of
any layer's tracks, and sign-off's routing and DRC checks passed.

5 Project checks
================

The project's own checks gave the following on both layouts.

====================== ============================================== ============== ==============
Check                  Result                                         Frozen         ECO
====================== ============================================== ============== ==============
Scan shift             8 chains (1,743 x5, 1,742 x2, 57), 1,807       pass           pass
                       pattern bits each
Four-state check       3,406 samples known after reset                pass           n/a (same RTL)
Latency testbench      7 and 27 cycles (section 3)                    pass           n/a (same RTL)
Floorplan check        utilization 51.85%, aspect 1.594, outline      pass           n/a
                       330.48 x 207.36 um, 11 items
Layout figures         89,178 and 89,378 placed instances, SLVT 1.3%  pass           pass
                       and 1.2%
M7 reservation         0 signal pieces on reserved tracks             pass           pass
ECO check              die, rows, pins, power grid, macros as frozen, n/a            pass
                       no banned instance (17 SLVT flops and 112
                       AOI and OAI cells banned)
====================== ============================================== ============== ==============

6 Views
=======

Both view sets were built and passed their checks: each stand-alone
SDC read with the delivered netlist and SPEF alone reproduced the
block's worst slacks, every port has its pin on its edge with the
models' directions, the reserved M7 tracks are open in the abstract,
and the SPEF annotates every loaded net. Before the release, each of
these checks was seen to fail on a broken copy of its input: an SDC
with one port budget raised by 30 ps (slack off by 13.1 ps), an SDC
that still sourced the sign-off helper, an SDC naming a port that does
not exist, an abstract with the first reserved M7 track closed, a pin
moved to the wrong edge, a SPEF without the net of ``hit_ready``, and
a model with the direction of ``reg_ack`` flipped. The files are
listed below, in bytes.

=========================== ============= =============
File                        Frozen        ECO
=========================== ============= =============
``lusaka_crs.gds``          206,365,154   207,398,910
``lusaka_crs.lef``          115,674       115,674
``lusaka_crs.v``            18,045,289    18,054,717
``lusaka_crs.spef``         88,658,108    88,827,555
``lusaka_crs_func_SS.lib``  697,081       686,195
``lusaka_crs_func_FF.lib``  712,818       711,231
``lusaka_crs_shift_SS.lib`` 697,075       686,199
``lusaka_crs_shift_FF.lib`` 712,819       711,233
``lusaka_crs_func_SS.sdc``  94,479        94,479
``lusaka_crs_func_FF.sdc``  94,498        94,498
``lusaka_crs_shift_SS.sdc`` 94,658        94,658
``lusaka_crs_shift_FF.sdc`` 94,677        94,677
=========================== ============= =============

7 Not checked
=============

The memories are black boxes in DRC and LVS, and their timing, power
and IR drop rest on typical-only views, so those figures are
estimates. Scan was simulated in shift mode only, with no test
patterns. The closing report's own session is not the sign-off
command's and differs from it by a few picoseconds, as section 4
gives.
