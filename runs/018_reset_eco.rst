.. ===================================================================
.. 018_reset_eco.rst - register-port reset ECO on release 2.0
.. ===================================================================

==========================================================
Run 018: register-port reset ECO, release 2.1, signed off
==========================================================

1 Cause
=======

Design review row X5 left a window in release 2.0. A register-port
reset cleared the held write flag, address and data with the request
register, while the core still saw the request for up to two ``clk``
cycles, so a write waiting in a core reset could reach a wrong register
with wrong data. Release 2.1 closes it by a metal-only functional ECO
on release 2.0's routed layout (design specification, section 12).

2 Test first
============

The assertion ``fields_held`` and the window sweep of ``reg_reset``
(``eco/rtl.patch``, ``eco/bench.patch``) were run before any layout
change, on three copies of the RTL at 1.000 ns: release 2.0's,
release 2.0's with the assertion alone, and the patched one. Release
2.0's RTL failed the sweep by its outcomes alone, ten steps in which a
write that section 7.2 requires performed was lost:

.. code-block:: text

   BENCH FAIL [cycle 31723, op 56 register-port reset window] write waiting in a core
     reset: register 0x01 read 0x00000104, so the write was withdrawn where it must be
     performed, rst_n at -3.675 and release at -0.80 clk periods from the clearing edge,
     first edge out of reset 1 after it
   register-port reset over a write waiting in a core reset: 24 steps, performed 8,
     withdrawn 7, either 2 (0 performed), wrong 7
   BENCH FAIL 10 errors in test=reg_reset

With the assertion added, ``reg_reset`` and ``core_reset`` stopped at
the first step in which the fields cleared under a waiting access:

.. code-block:: text

   %Error: lcrs_regs.sv:177: Assertion failed in lusaka_crs_tb.dut.u_regs.fields_held:
     held access fields changed while the core could sample them

The patched RTL passed all twelve runs. The sweep's summary on it, with
the final bench (section 5):

.. code-block:: text

   register-port reset over a write waiting in a core reset: 24 steps, performed 15,
     withdrawn 7, either 2 (1 performed), wrong 0
   register-port reset over a read waiting in a core reset: 12 steps, performed 7,
     withdrawn 4, either 1 by the edge count, wrong 0
   register-port reset over a write waiting in both resets, core released first:
     8 steps, performed 5, withdrawn 3, either 0 (0 performed), wrong 0
   register-port reset over a write waiting in both resets, port released first:
     4 steps, performed 0, withdrawn 4, either 0 (0 performed), wrong 0
   BENCH PASS

3 ECO
=====

The first plan wired the ``regs`` group's spare inverter, 36 um away,
to the 17 select gates. The ECO stage found a smaller change: two
inputs of the hold select move to the load select's net, so the hold
select becomes the load select's inverse. A first try tied the hold
select's B input to the ``regs`` group's tie-low net, which needed a
36 um branch. With every other net held, the router could not find it
on M2 and M3 and climbed to M7, and with the neighbours free it moved
a net with M4 wiring, so that try was dropped. The change that landed,
from ``make eco`` at commit 29fd036:

.. code-block:: text

   base: build/flow/eco.odb, DEF checksum 39948aeeb5de3ce6fb521468647128b6 as release 2.0
   connection     _6953_/A2              from net10797     to _4496_
   connection     _6953_/B               from _4497_       to _4496_
   hold select _6953_ (AOI21x1_ASAP7_75t_L), load select _6951_ (AND3x2_ASAP7_75t_R)
   router violations: 0, wiring faults: 0
   rule violations: 0, wiring faults: 0

   nets rerouted:
     _4496_      ECO net  removed 2 added 11 elements, wire 29.76 -> 30.14 um, layers M1 M2 M3 V1 V2
     _4497_      ECO net  removed 2 added  0 elements, wire  3.02 ->  2.59 um, layers M1 M2 V1
     net10797    ECO net  removed 2 added  0 elements, wire  5.37 ->  5.24 um, layers M1 M2 V1
   layers changed (elements added or removed): M1 4, M2 13, M3 7, V1 4, V2 3
   components changed: 0; nets rerouted: 3
   COMPARE PASS

The router kept the three nets' sound wires, trimmed the two branches
that no longer reached a pin and added one branch of 0.38 um. No other
net moved, and no spare cell or tie connection was used, so all 110
spare cells remain: in each of the eleven groups two ``INVx2``, two
``NAND2x1``, two ``NOR2x1``, one ``AOI22x1``, one ``OAI22x1``, one
``AO22x1`` and one ``DFFHQNx1``, inputs on the group's tie nets. The masks that change are
M1, V1, M2, V2 and M3. The stage's own timing with the updated kit's
extraction:

.. code-block:: text

   lusaka_crs_func        setup SS     41.3 ps (TNS 0.0)   hold FF     20.6 ps (TNS 0.0)
   through _6953_/Y:
     max slow slack 4576.9 ps, to u_regs.access_addr[7]$_SDFFE_PP0P_/D
     min fast slack 63.3 ps, to u_regs.access_nbr_thr[0]$_SDFFE_PP0P_/D

``shift`` gave the same figures through the hold select.

The stage was seen to fail on bad inputs. A base database with one tie
cell moved by a site, and one with a spare gate's input on a design
net, each stopped at the checksum. With the checksum step removed from
a scratch copy of the script, the second stopped at the spare check,
and the compare step stopped on the DEF with the moved cell:

.. code-block:: text

   FLOW FAILED: base database writes DEF 8395a6e699e0b464a33b58bcf9479534, release 2.0 is 39948aeeb5de3ce6fb521468647128b6
   FLOW FAILED: spare spare_regs_nand2x1_2 is in use: spare_regs_nand2x1_2/A on _4497_
   COMPARE FAILED: component _8030_: TIELOx1_ASAP7_75t_L + PLACED ( 167184 2430 ) FS -> ... ( 167238 2430 ) FS

4 Sign-off
==========

``signoff run signoff/lusaka_crs_1g_reset.toml -j 14 --record`` at
commit 29fd036 (03:15 to 04:02 UTC) wrote the figures to
``runs/signoff.csv``:

.. code-block:: text

   PASS  frozen       20 of 20 items passed, 592 s
   PASS  equiv        6 of 6 items passed, 361 s
   PASS  rtl          7 of 7 items passed, 994 s
   PASS  slack        36 of 36 items passed, 1432 s
   PASS  ir           2 of 2 items passed, 1730 s
   PASS  routing      6 of 6 items passed, 2616 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  faults       3 of 3 items passed, 201 s
   SIGNOFF PASS lusaka_crs_1g_reset: 31 passed; not applicable: antenna, levels, record

``frozen`` found no change in ports, pins, pin order, outline, base
layers, clock tree and the layers M4 to M9, V3 to V9 and Pad, with
``cells_added``, ``cells_removed``, ``cells_resized`` and
``cells_moved`` 0 and ``nets_rerouted`` 3. The figures beside release
2.0's (run 016) are listed below.

========================== ==================== ====================
Figure                     Release 2.0, run 016 Release 2.1, run 018
========================== ==================== ====================
Setup at SS, ``func``      +48.2 ps             +48.2 ps
Setup at SS, ``shift``     +246.9 ps            +246.9 ps
Hold at FF, both modes     +18.4 ps             +18.4 ps
Port skew at SS            31.7 ps              31.7 ps
Slew at SS                 238.7 ps             238.7 ps
Power, workload            109.53 mW            109.53 mW
Leakage                    2.75 mW              2.75 mW
IR drop, VDD and VSS       1.77%, 1.97%         1.77%, 1.97%
Placed standard cells      91,591               91,591
========================== ==================== ====================

The five worst setup paths at SS and hold paths at FF, from ``make
closing-report`` on the ECO's DEF with sign-off's parasitics, are those
of run 016 with the same figures (slack, clock skew, cell and wire
delay in ps, levels):

.. code-block:: text

   five worst setup paths (func, SS)
      48.2    -77.5    759.3     43.5     13  u_xbar.g_bank[7].u_port.priority_mask[3] -> bank 7 page 1 macro
      50.7    -78.4    756.6     42.9     13  u_xbar.g_bank[7].u_port.priority_mask[3] -> bank 7 page 0 macro
      51.1    -78.4    752.3     47.2     14  u_xbar.g_bank[7].u_port.priority_mask[3] -> bank 7 page 0 macro
      54.5    -77.5    750.8     46.2     14  u_xbar.g_bank[7].u_port.priority_mask[3] -> bank 7 page 1 macro
      56.5    -20.0    821.0     70.0     16  u_recq.store_count[1] -> u_recq.buffer_data[17]
   five worst hold paths (func, FF)
      18.5     39.4     60.7      0.5      1  u_ingress.list_data[9] -> u_ingress.list_data[7]
      21.1     27.5     45.9      0.5      0  u_match.disp_row[6] -> u_match.engine_row[1][6]
      21.2     25.9     42.0      0.2      0  g_engine[3].u_moments.square[14] -> square_inner[12]
      21.4     32.1     41.9      1.6      0  g_engine[1].g_port[1].u_port.req_addr[0] -> u_ingress.pack_data[82]
      21.9     23.8     61.2      0.7      4  roi_data[27] -> u_roi.u_roi_skid.tail_data[27]

The worst capacitance at every corner is the hold select's output,
``_6953_/Y``, 11.23 fF at SS against 23.04, as in release 2.0.

5 Final bench and faults
========================

The review of the plan (design review rows R1 to R6) moved the band of
section 7.2 in which the second edge after the clearing edge can give
either outcome, and the bench was changed to judge by it. A fourth
fault, the fields cleared by the reset again with ``fields_held`` in
place, was added. ``signoff run ... --only
bench,gatesim,coverage,mutants,faults --record`` repeated those checks
with the final bench and faults at commit 504a8f1 (18 minutes):

.. code-block:: text

   PASS  bench        16 of 16 items passed, 125 s
   PASS  coverage     3 of 3 items passed, 138 s
   PASS  gatesim      24 of 24 items passed, 544 s
   PASS  mutants      2 of 2 items passed, 596 s
   PASS  faults       4 of 4 items passed, 208 s

   fields_cleared_by_reset      caught by test=core_reset: Assertion failed in
                                lusaka_crs_tb.dut.u_regs.fields_held
   release_2_0_registers        caught by test=reg_reset: register 0x01 read 0x00000104,
                                so the write was withdrawn where it must be performed
   release_1_0_crossing         caught by test=core_reset: read 0x00000104, expected
                                0x00000e0b
   acknowledge_cleared_by_reset caught by test=core_reset: Assertion failed in
                                lusaka_crs_tb.dut.u_regs.ack_held

Coverage was 100% of lines and 99.5% of branches, and the mutant check
caught 28 of 30 and 19 of 20, with the three survivors of release 2.0
(README, section 1.5) and none in the changed logic.

The own checks on release 2.1 passed: the scan shift of all eight
chains on the ECO's netlist, the four-state check and the latency
testbench on the patched copy (7, 28 and 26 cycles), the route check
and the layout figures (91,612 placed instances, SLVT 1.0%).

6 Views
=======

``make eco-views`` built release 2.1's views and their checks passed.
``make eco-views-compare`` against release 2.0's views found the
abstract equal (size, 297 pins, 26 and 27 M9 straps, every
obstruction) and two model entries moved by more than 5 ps in each
corner and mode:

.. code-block:: text

   lusaka_crs_func_SS.lib: 295 pins, 2 with an entry moved by more than 5.0 ps or fF
     reg_clk            +22.55  reg_clk minimum_period rise_constraint
     reg_req            +97.23  reg_clk setup_rising fall_constraint
   lusaka_crs_func_FF.lib: 295 pins, 2 with an entry moved by more than 5.0 ps or fF
     reg_clk            +11.99  reg_clk minimum_period rise_constraint
     reg_req            +50.47  reg_clk setup_rising fall_constraint
   PASS views compared

The netlist differs in the two moved pins, and the SPEF in 12 nets,
the three changed ones and nine neighbours whose coupling changed.

7 Findings of the review of release 2.0
=======================================

``eco/skew_split.tcl`` read release 2.0's layout with sign-off's SS
parasitics (those of run 017's release run, whose DEF is this base's):

.. code-block:: text

   clk sinks 12796, registers 12775, mean register arrival 326.8 ps
   reg_clk sinks 57, mean arrival 59.2 ps
     slack    skew    launch   capture  derate  path
      48.2   -77.6      +5.0     -28.1   -44.4  bank 7 priority_mask[3] -> page 1 macro clk
      50.7   -78.4      +5.0     -29.0   -44.4  bank 7 priority_mask[3] -> page 0 macro clk

The memory taps lead the registers' mean by 28.1 and 29.0 ps, not the
40 ps that section 11.4 aimed at, the arbiter register lags it by 5.0
ps, and the derate takes 44.4 ps (design review row M6.2). The engine
regions and the spare groups were read from the placed and final DEFs:
no cell outside an engine lies in any engine region, and each engine
group stands on the first rows outside its own region (row M6.1).

8 Not run
=========

The window with ``reg_req`` held through the register-port reset, and a
sweep of ``reg_clk``'s phase against ``clk``, were not run (rows R2
and R5). The whole release runs of both configurations are run 019.

.. image:: img/018_eco_close.png
   :width: 700
   :alt: The ECO's three nets marked, run 018
