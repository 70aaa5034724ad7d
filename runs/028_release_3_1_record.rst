.. ===================================================================
.. 028_release_3_1_record.rst - release 3.1 candidate, recorded
.. ===================================================================

=========================================================
Run 028: release 3.1 candidate, sign-off with the record
=========================================================

Run 028 is ``signoff run signoff/lusaka_crs_1g_compact.toml --record
-j 14`` in the working tree at commit 644b7a4, on the layout of run
027 with the ECO stage run again, so that the kept port buffers take
part in the threshold and leakage recoveries. The routed DEF has the
checksum 7bd43cebda2e88027f3f005851496e54. Sign-off passed and wrote
its figures to ``runs/signoff.csv``:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 714 s
   PASS  slack        36 of 36 items passed, 718 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  faults       4 of 4 items passed, 136 s
   SIGNOFF PASS lusaka_crs_1g_compact: 30 passed; not applicable: frozen, antenna, levels, record

The project's own checks were not run here. Run 029 runs them with the
whole ``make signoff`` from a clean clone. The figures are listed below
beside release 3.0's (run 025) and run 027's.

=============================== ================ ================ ================
Figure                          Run 025 (3.0)    Run 027          Run 028
=============================== ================ ================ ================
Setup at SS, ``func``           +16.0 ps         +37.6 ps         +37.1 ps
Setup at SS, ``shift``          +61.5 ps         +72.8 ps         +91.7 ps
Hold at FF, both modes          +10.3 ps         +12.2 ps         +11.9 ps
Port skew                       16.3 ps          26.0 ps          25.8 ps
Clock-pin slew                  32.5 ps          39.2 ps          39.2 ps
Static drop, VDD and VSS        13.3, 14.5 mV    13.3, 14.5 mV    13.3, 14.5 mV
Logic power                     7.655 mW         7.422 mW         7.420 mW
Leakage (goal 2.75 mW)          2.746 mW         2.7494 mW        2.7462 mW
Cell area                       12,089 um2       12,088 um2       12,088 um2
Total power, workload at TT     99.31 mW         99.07 mW         99.07 mW
=============================== ================ ================ ================

The worst setup path at SS is the ROI input ``roi_data[13]`` into the
ROI skid buffer's tail register, +37.1 ps against its 640 ps budget;
the worst hold path at FF lies inside engine 1's moment unit:

.. code-block:: text

   slack max setup 0.037126  u_roi.u_roi_skid.tail_data[13]$_DFFE_PP_/D  roi_data[13]
   g_engine[1].u_engine.u_moments.my[12]$_DFF_P_ to g_engine[1].u_engine.u_moments.charge[7]$_DFF_P_  0.0119 slack (MET)

The leakage lies 3.8 uW under its goal, against 0.6 uW in run 027.
