.. ===================================================================
.. 027_port_buffers.rst - port buffers kept, sign-off with the record
.. ===================================================================

===========================================================
Run 027: port buffers kept, sign-off with the record
===========================================================

Run 027 is ``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=14
THREADS=8`` in the working tree at commit b434b50, which keeps the
port buffers from every repair after run 026 lost the buffer of
``roi_data[1]``. The layout changed from the clock stage on. Sign-off
passed and wrote its figures to ``runs/signoff.csv``:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 711 s
   PASS  goals        6 of 6 items passed, 0 s
   SIGNOFF PASS lusaka_crs_1g_compact: 30 passed; not applicable: frozen, antenna, levels, record

Every project check in the same run passed: the floorplan and layout
checks, the scan shift of all eight chains, the four-state check, the
latency testbench, the reset-window sweep and its fault run, the
lockstep run on eleven runs (608,613 ``clk`` and 60,858 ``reg_clk``
edges) and its planted fault (found in 11 of 11 runs), the view
sessions and the abstract check, the block's share of the drop (13.29
mV VDD, 14.53 mV VSS) and its fault run, release 2.2 rebuilt to run
021's DEF, and the comparison of the views with release 2.2's.

The figures are listed below beside run 026's.

=============================== ==================== ====================
Figure                          Run 026              Run 027
=============================== ==================== ====================
Setup at SS, ``func``           +25.5 ps             +37.6 ps
Setup at SS, ``shift``          +64.0 ps             +72.8 ps
Hold at FF                      +11.2 ps             +12.2 ps
Port skew                       27.1 ps              26.0 ps
Static drop                     14.4 mV (2.06%)      14.5 mV (2.08%)
Logic power                     7.387 mW             7.422 mW
Leakage (goal 2.75 mW)          2.7414 mW            2.7494 mW
Cell area                       12,090 um2           12,088 um2
Total power, workload at TT     99.04 mW             99.07 mW
=============================== ==================== ====================

The leakage came within 0.6 uW of its goal. The kept port buffers are
``BUFx3`` in SLVT, and keeping them from repair also kept them from the
ECO stage's threshold and leakage recoveries, which in run 026 had
given many of them their LVT or RVT twin. Commit 644b7a4 lets the
recoveries swap a kept port buffer for its twin, which has the same
footprint and pins, and keeps it from every other change. Only the ECO
stage runs again; on this layout it swapped 2,400 SLVT cells to LVT
instead of 2,200 and 2,375 LVT cells to RVT instead of 2,000, with
+33.3 ps of setup and +12.3 ps of hold by its own extraction. The
leakage summed over the typical-corner cell tables of both final
DEFs, a rough figure of the project's own that leaves out the
memories, fell by 2.1 uW. Run 028 signed off that layout.
