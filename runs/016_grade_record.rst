.. ===================================================================
.. 016_grade_record.rst - the grade signed off, figures recorded
.. ===================================================================

===============================================
Run 016: the grade signed off, figures recorded
===============================================

1 Run
=====

A clean clone of commit ddd9e85 with an empty build folder was built by
``make signoff SIGNOFF_FLAGS="--release --record" THREADS=8
SIGNOFF_JOBS=14``. Sign-off refused that pair of flags (``CI and
releases compare figures with the record; write it in a run of your
own``), and the make target went on to the own checks. Sign-off was
then run in the same clone with ``signoff run
signoff/lusaka_crs_1g.toml --record -j 12`` (48.7 minutes), which
wrote the figures that release runs compare with (commit 5eee464):

.. code-block:: text

   PASS  slack        36 of 36 items passed, 1407 s
   PASS  ir           2 of 2 items passed, 1849 s
   PASS  mutants      2 of 2 items passed, 1122 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   figures: bench_cycles_per_cluster=8.16 synth_cells=75846 cell_area_um2=12772
     wire_length_um=9.4356e+05 power_mw=109.53 period_ns=1
     setup_slack_ns=0.048247 hold_slack_ns=0.018445
   SIGNOFF PASS lusaka_crs_1g: 30 passed; not applicable: frozen, antenna, levels, record

The clone's routed DEF was byte for byte the one built in the working
tree at ``THREADS=8``. The own checks of ``make signoff`` passed on it:
scan shift of the eight chains (1,823 to 1,824 flip-flops and 57), the
four-state check, the latency testbench (7 and 28 cycles), the
floorplan check and the layout figures (91,612 placed instances, SLVT
1.0%). ``make views`` built and checked the view set in 117 s.

2 Figures
=========

The main figures are listed below beside release 1.1's (run 011).

================================== ================= =================
Figure                             Release 1.1       Grade, run 016
================================== ================= =================
Period of ``clk``                  1.176 ns          1.000 ns
Setup at SS, ``func``              +76.6 ps          +48.2 ps
Setup at SS, ``shift``             +372.0 ps         +246.9 ps
Hold at FF                         +18.2 ps          +18.4 ps
Port skew of ``clk`` at SS         20.3 ps (58.8)    31.7 ps (50)
Worst slew at SS                   271.1 ps          238.7 ps
Power, workload at TT              92.73 mW          109.53 mW
Leakage at TT                      2.74 mW           2.75 mW
IR drop, worst rail                2.71%             1.97% (VSS)
Placed instances                   89,357            91,591
SLVT share                         1.3% (run 008)    1.0%
Mutants caught, all and control    30/30, 20/20      27/30, 19/20
Coverage, lines and branches       100%, 99.5%       100%, 99.5%
================================== ================= =================

The five worst setup paths at SS in ``func`` and hold paths at FF,
from the closing report on sign-off's parasitics (``make
closing-report``), are listed below (slack, clock skew, cell and wire
delay in ps, levels).

.. code-block:: text

   setup SS  48.2  -77.5  759.3  43.5  13  u_xbar.g_bank[7].u_port.priority_mask[3] -> bank 7 page 1 macro
   setup SS  50.7  -78.4  756.6  42.9  13  u_xbar.g_bank[7].u_port.priority_mask[3] -> bank 7 page 0 macro
   setup SS  51.1  -78.4  752.3  47.2  14  u_xbar.g_bank[7].u_port.priority_mask[3] -> bank 7 page 0 macro
   setup SS  54.5  -77.5  750.8  46.2  14  u_xbar.g_bank[7].u_port.priority_mask[3] -> bank 7 page 1 macro
   setup SS  56.5  -20.0  821.0  70.0  16  u_recq.store_count[1] -> u_recq.buffer_data[17]
   hold FF   18.5   39.4   60.7   0.5   1  u_ingress.list_data[9] -> u_ingress.list_data[7]
   hold FF   21.1   27.5   45.9   0.5   0  u_match.disp_row[6] -> u_match.engine_row[1][6]
   hold FF   21.2   25.9   42.0   0.2   0  g_engine[3].u_moments.square[14] -> square_inner[12]
   hold FF   21.4   32.1   41.9   1.6   0  g_engine[1].g_port[1].u_port.req_addr[0] -> u_ingress.pack_data[82]
   hold FF   21.9   23.8   61.2   0.7   4  roi_data[27] -> u_roi.u_roi_skid.tail_data[27]

The worst setup path leads from a bank port's arbiter to its memory's
address, whose clock arrives 78 ps before the arbiter's, as the memory
clock taps intend (design specification, section 6.2). The setup slack of every endpoint at SS
in ``func`` is binned below (28,927 endpoints, ps).

.. code-block:: text

   25 to 50          1     175 to 200    1,538     325 to 350      683
   50 to 75         97     200 to 225      684     350 to 375      603
   75 to 100       631     225 to 250      835     375 to 400      718
   100 to 125      773     250 to 275    1,330     400 to 450    1,190
   125 to 150    1,041     275 to 300    1,242     450 to 500      783
   150 to 175    1,479     300 to 325      953     500 and more 14,346

The static drop was 12.4 mV (1.77%) on VDD at a candidate macro and
13.8 mV (1.97%) on VSS, against 3%. The routed wire uses 7.2% to 15.2%
of each layer's tracks (M6 the most).

3 Open items
============

Three drawn mutants survived (README, section 1.4), within the bars.
Sign-off's ``rtl`` check noted that 48 of 41,162 compare points rest
on random simulation. Nothing stands in ``signoff/pending``.
