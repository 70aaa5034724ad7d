.. ===================================================================
.. 020_power_baseline.rst - logic power of release 2.0, register activity
.. ===================================================================

=========================================================
Run 020: power of release 2.0 by class and unit, activity
=========================================================

1 Purpose
=========

Release 2.2 must bring the power of the standard cells and the clock
tree on the workload run down to 14.8 mW at TT (design specification,
section 13). This run measured release 2.0's routed database before
any RTL change, and counted how often each register group of release
2.1's RTL changes, to plan the clock gates.

2 Power
=======

Sign-off's power check ran alone on release 2.0's routed database
(DEF checksum 39948aeeb5de3ce6fb521468647128b6, run 017) with the
low-power configuration, whose ``[power]`` table sets ``mode = "func"``
and ``corner = "TT"``, over the whole ``test=workload`` run:

.. code-block:: text

   signoff run signoff/lusaka_crs_1g_lp.toml --only power -j 4
   PASS  power        4 of 4 items passed, 659 s
   figures: power_mw=109.53

The figures of its ``report.json`` are listed below.

============================ =========
Figure                       Value
============================ =========
``clock_power_mw``           5.209
``sequential_power_mw``      11.165
``combinational_power_mw``   1.499
Logic power (their sum)      17.873
``macro_power_mw``           91.653
``power_mw``                 109.526
``leakage_power_mw``         2.747
``workload_ns``              15,732.5
``workload_energy_nj``       1,723.1
============================ =========

The logic power lies 0.47 mW above the estimate of 17.4 mW, within the
1 mW that the plan allowed. ``flow/power_units.py`` summed
``power/instances.tsv`` by unit. The matcher's 2,803 flip-flops, none
behind a gate, take 3.326 mW, 1.19 uW each. The engines' 1,580
flip-flops take 1.163 to 1.170 mW each, since their regions are gated
while the engine is idle. The clock tree takes 5.202 mW, the 10 clock
gates 0.006 mW.

3 Activity
==========

``make activity`` ran the workload on release 2.1's RTL and counted
the cycles in which each group changes (design specification, section
13.2). The engines are idle in 83.5% of the 15,653 cycles, and most
groups change in under 10% of them. The engine context and the
request words were loaded in every idle cycle in release 2.1, so gates
on the old load condition would stay open 83% of the time. Their gates
take the dispatch instead.

4 Plan
======

At 1.19 uW a flip-flop clocked in every cycle, the gated groups of
section 13.3 were estimated to save 8.6 mW of flip-flop power, 3.0 mW
in the matcher, 3.6 mW in the engines, 0.7 mW in the crossbar, 0.6 mW
in the counters, 0.4 mW in the record queue and 0.2 mW in the ingress
writer, against about 0.6 mW for 234 clock gates clocked in every
cycle. That would bring the logic power to about 10 mW, 4.8 mW under
the goal, before any change to the clock tree. The estimate rests on
the change fractions, which are the least share of cycles for which a
gate opens.
