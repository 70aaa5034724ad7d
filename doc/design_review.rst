.. ===================================================================
.. design_review.rst - review findings and the tests that cover them
.. ===================================================================

==========================
Lusaka-CRS design review
==========================

The plan was reviewed before any design work by reviewers who had
only the requirements and the plan. They worked concrete cases through
it and reported only faults that they could show. Every finding was
fixed in the plan, and each is covered by a bench run or a layout run.
Faults found later are added below the first ten rows.

1 Findings of the plan review
=============================

The findings are listed below with their failing case, severity, fix
and covering test. Bench runs are named by their ``+test`` argument.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A 4 x 4 cluster with four candidates (9, 14, 11, 10). Each
       non-peak candidate took a full 9-cycle load before its drop, so
       one cluster cost 54 to 57 engine cycles and four engines gave
       13.5 to 14.3 cycles a cluster, 18.5 with six candidates.
     - high
     - The engine reads the three seed rows first and drops a seed
       5 or 6 cycles after its dispatch (design specification, section
       4.7). A finished engine returns its mask,
       and the matcher drops held seeds under it without a load. The
       hold buffer has 24 entries.
     - ``workload`` (``FIGURE cycles_per_cluster``, at most 12) and
       ``cluster_six`` (one cluster with six candidates, drop
       counters against the model)
   * - R2
     - ``rec_ready`` 0, 1, 1, 0 with two records queued. A registered
       ready sends the first record twice and loses the second.
     - high
     - ``rec_ready`` drives the load enable of the record output
       register directly. Hit and ROI inputs stay registered behind
       two-entry skid buffers.
     - ``backpressure`` (random ``rec_ready``, each record exactly
       once)
   * - R3
     - Seed threshold 0 and a 3 x 3 cluster with all nine pixels
       logged. After the peak's clear, the later candidates read 0,
       pass as maxima and give records of charge 0.
     - high
     - A seed is consumed when its pixel is 0 or below the seed
       threshold, and a hit of charge 0 is never logged.
     - ``thresholds`` (seed threshold 0 against the model)
   * - R4
     - 150 clusters of 2 to 6 candidates give up to 900 candidates a
       frame, and a 512-entry list lost every cluster below about row
       218.
     - high
     - A candidate is row and column only, two to a word, 1,024 a
       page.
     - ``workload``, and ``overflow`` (1,025 candidates, overflow
       counter and records against the model)
   * - R5
     - All engines busy, candidates (100, 40) and (100, 41) both of
       charge 15. The first passes the hold check and waits, the
       second sees nothing in progress, and both clusters are built.
     - medium
     - A seed is in progress from the cycle it passes the hold check,
       and the check sees every stage up to the engine. Dispatch
       happens in the cycle of the pass.
     - ``equal_peaks`` (adjacent equal saturated peaks with every
       engine busy, against the model)
   * - R6
     - Seed threshold 6 during frame 7's ingress and 9 written before
       its search. A candidate of charge 7 is dropped as consumed.
     - medium
     - Each page keeps its own copy of both thresholds, taken when its
       ingress starts.
     - ``thresholds`` (both thresholds written in mid-frame)
   * - R7
     - ``rst_n`` falls just after an edge with a hit transfer in
       progress, and ``hit_ready`` stays high to the next edge. On
       release ready rose a cycle late. A register-port reset changed
       a core register without an acknowledge.
     - medium
     - The asynchronously asserted synchronizer output gates the ready
       and valid outputs at the pins, and ready flip-flops reset to 1.
       A request that reached the core completes there.
     - ``core_reset`` and ``reg_reset`` (each reset alone in
       mid-traffic, a transfer or access in the first cycle after
       release)
   * - R8
     - A core reset alone in mid-frame, or one lost end-of-frame
       word. Pairing by count searches every later frame with the
       previous frame's list.
     - medium
     - End-of-frame and closing words carry the frame number, and the
       matcher pairs by number and counts what it drops.
     - ``core_reset`` (recovery after the reset) and ``lost_eof``
   * - R9
     - 900 candidates a frame with about 75 inside ROIs take 900
       matcher cycles at one candidate a cycle, 12.0 cycles a record
       before any stall.
     - medium
     - The matcher reads and tests two candidates a cycle.
     - ``workload`` (figure), and ``cluster_six``
   * - R10
     - A four-engine build above about 53,800 placed instances is
       nearer 50,000 with three engines, which cannot run the
       four-engine workload.
     - medium
     - ``NUM_ENGINES`` is 4 or 5 only. A count far from 50,000
       corrects the planned size.
     - First synthesis count and the choice, in the run records

2 Faults found later
====================

The faults found after the plan review are listed below in the same
form.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - The read window crossed the bank port's shifter and about 300
       ps of wire into the engine regions in one cycle, and missed by
       108 ps at the first placement.
     - high
     - The bank port registers the window in the read cycle and the
       engines take it a cycle later.
     - Run 003 (placement), run 005 (routed timing)
   * - F2
     - The bench drove the register port with nonblocking assignments
       right after the sampling edge. The simulator applied them at
       once, so the flattened RTL never loaded the access address and
       every read returned the ID register.
     - medium
     - The bench samples the port on the falling edge of ``reg_clk``
       and drives it 1 ns later.
     - The mutant check's run of every bench run on the flattened RTL,
       and gate-level runs
   * - F3
     - The reset synchronizer's test bypass was built with a redundant
       consensus term, so ``reg_rst_n`` reached the synchronous reset
       of 1,056 registers in functional mode.
     - medium
     - The synchronizers have no bypass. ``test_mode`` holds the
       clock gates open.
     - Run 004 (crossings and structure)
   * - F4
     - Bank pairs of one tier stood back to back 0.02 um apart, and
       the router found four M4 spacing violations between them.
     - low
     - 1 um between pairs.
     - Run 005 (router violations)
   * - F5
     - Each page copied ``THRESH`` when the writer took the frame's
       first word from the hit input buffer, not when the pins took
       it. The buffer takes words while the writer still fills the
       previous page (up to 2,047 cycles) and while no page is free,
       so a ``THRESH`` write performed in that time reached the
       waiting frame. A frame whose first word was taken with 1,080
       words of the previous page still to fill was searched at Ts 4
       instead of Ts 8 and gave 12 records instead of none.
     - high
     - Each word of the hit input buffer carries the thresholds held
       at its transfer, and the page copies them from the buffer's
       head (interface specification, section 3.5).
     - The thresholds run's last two cases (the writer still filling,
       no page free), which fail on release 3.0's RTL, and sign-off's
       planted fault ``threshold_copy_at_writer``; runs 026 to 029

3 Findings of a second plan review
==================================

A second review read the plan and the requirements again and worked
three more cases through them. Each held for the plan as written. The
cases are listed below in the same form.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - Page 20 is full with the engines idle, and list 20 closes 50
       cycles later, so dropping a page without a list could lose a
       good frame. With list 255 lost, a plain comparison finds list 0
       older than page 255 and drops lists 0 to 254 in turn, with
       ``hit_ready`` low for 255 frames.
     - high
     - Already in the design. A full page waits for a closed list, and
       numbers are compared modulo 256: a list 1 to 127 frames behind
       the page is stale, any other mismatch releases the page. The
       interface specification (section 5) now gives the wrap case.
     - ``lost_eof`` (list of frame 255 lost at the wrap, and a list
       that closes after its page is full)
   * - S2
     - ``rst_n`` falls shortly before a ``clk`` edge in mid-traffic.
       The asynchronously asserted synchronizer output pulled
       ``hit_ready`` and ``rec_valid`` low inside the setup window of
       neighbours that keep running, and ``reg_ack`` likewise on
       ``reg_clk``. Timing analysis did not see the path.
     - high
     - The synchronizers sample each reset pin for assertion and
       release alike. The pin gates come from port reset registers
       loaded on the same edge as the logic reset, so the pins change
       only on a clock edge, and the paths are timed to the output
       budgets.
     - ``core_reset`` and ``reg_reset`` (pins change only on a clock
       edge, reset falling just before an edge), and the slack check
       on the output paths
   * - S3
     - The plan gave the four-phase rule only for the internal
       crossing. A host that keeps ``reg_req`` high after ``reg_ack``
       with the next address could take a held acknowledge for a
       second access that never happened.
     - medium
     - The design already used four-phase handshakes at the pins. The
       interface specification (section 7.1) now says that an access
       starts only on a rising ``reg_req``, that a held request starts
       nothing and keeps ``reg_ack`` high, and that the next access may
       start in the first cycle with ``reg_ack`` low.
     - ``registers`` (request held with a new address, back-to-back
       accesses)

4 Findings of a closure review
==============================

A review of the closed design read it as a hand-off to the top level.
Its findings are listed below in the same form.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - The requirements fix four latencies (a cluster in at most 40
       cycles, dispatch to a loaded region in at most 9, one dilation
       step with its stop detect a cycle, memory read data through
       bank and page select into a register in the read cycle), but
       the specification gave none in cycles and no test measured
       them. A region load made a cycle longer would have passed.
     - serious
     - The design specification (section 4.7) gives every count of an
       uncontended cluster, typical and worst, and the read paths with
       their registers. No count exceeds its bound (7 and 27 cycles at
       worst), so the RTL is unchanged.
     - ``make latency`` (fails on five RTL patches), ``one_engine``
       (exact record spacings, alone and under bank contention), the
       closing run's slack on the read paths
   * - C2
     - The core was sized from the netlist, so any netlist change
       moved the die after the outline was frozen.
     - medium
     - The core is fixed at 330.48 x 207.36 um (die 334.80 x 211.68
       um) in the floorplan settings, and the outline goal is a
       locked limit.
     - floorplan check (``outline``), sign-off goal ``die_area_um2``
   * - C3
     - The last whole runs of the frozen design predated the bench's
       start-up change, so no one commit held both sign-offs.
     - medium
     - Both databases rebuilt from an empty build folder and signed
       off at one commit.
     - run 008
   * - C4
     - The closing records gave slacks without paths, so the margin
       of each path class could not be judged.
     - low
     - ``make closing-report`` gives the worst setup and hold paths,
       slew and capacitance pins, layer usage and congestion maps.
     - run 008 record
   * - C5
     - The design holds 75,154 cells after synthesis against the
       requirements' estimate of about 50,000, and the matcher three
       times the plan's, with no account of either.
     - low
     - The design specification (section 4.1) gives the matcher's
       make-up, the layout's additions and the reason for the cell
       bar. Nothing was cut or padded.
     - run 008 netlist and layout counts
   * - C6
     - ``core_reset`` tested one record transfer before the reset
       acts, and ``one_engine`` did not test that the search stops
       with ``ENGINE_EN`` at 0.
     - medium
     - Both runs extended (three record transfers; no record and no
       dispatch for 1,000 cycles, then the held clusters).
     - ``core_reset``, ``one_engine``, each failing on a changed RTL
       copy

5 Findings of a hand-off review
===============================

The views that go to the top level were read as its owner would read
them. The findings are listed below in the same form.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - H1
     - The delivered constraints called a procedure of the sign-off
       tool's own file, so no timing tool at the top level could read
       them.
     - serious
     - Each view set holds constraints for each mode and corner
       written from the block's own timing session, with the port
       budgets as plain numbers. A fresh session reads them with the
       delivered netlist and parasitics and must reproduce the block's
       worst slacks within 1 ps.
     - ``make views``, ``make eco-views``
   * - H2
     - The timing models described ``func`` only, while the top level
       times scan shift through the block.
     - medium
     - Models in ``func`` and ``shift`` at SS and FF for both
       databases.
     - ``make views``, ``make eco-views``
   * - H3
     - Nothing checked the views as the top level reads them.
     - medium
     - The view targets end with a check of the abstract (pin edges,
       the reserved M7 tracks), the models' ports and directions and
       the parasitics' coverage of every net.
     - ``make views``, ``make eco-views``
   * - H4
     - No release had been cut from one commit with both databases
       judged at the release bars.
     - medium
     - Release 1.0, built from a clean clone.
     - run 008

6 Findings of the crossing review
=================================

A register read across a core reset could return a word that mixes
two values (row E1). The fix was first written as a short plan of the
crossing's new structure and of what a read and a write across each
reset return. The plan was then reviewed apart from its writing, with
only the requirements, the interface specification and the plan at
hand. Each reset was worked through every step of the handshake,
with back-to-back accesses, a write across a core reset, a reset in
the first cycle after an acknowledge and both resets together. Rows E1
to E5 are the case and the work that release 1.1 answers, rows X1 to
X4 the faults that the review showed, and row X5 one found by
reasoning afterwards. The targets and files named in this section are
those of release 1.1's commit, which ``make release-1.1`` rebuilds. The
1 GHz grade keeps the fix in ``rtl/``.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - A read is performed in the core (``core_rdata`` loads,
       ``core_ack`` rises) and a core reset starts before ``reg_clk``
       captures it. The reset clears the request synchronizer and
       ``core_ack``. After it the request is still high, so the core
       performs the read again and loads the cleared value while the
       ``reg_clk`` side can still capture on the synchronized
       acknowledge of the first access. In that cycle each bit of
       ``reg_rdata`` can come from either value.
     - serious
     - The request synchronizer and ``core_ack`` keep their values
       through a core reset, and ``core_ack`` rises only outside it
       (design specification, section 4.10). An access is performed
       once, and its read data holds until ``reg_ack`` has risen
       (interface specification, section 7.2). The RTL change is
       ``eco/crossing.patch``.
     - ``core_reset``, the assertions ``read_data_held`` and
       ``ack_held``, fault ``release_1_0_crossing``
   * - E2
     - No bench run read or wrote a register across a core reset, and
       zero-delay simulation never shows mixed bits.
     - serious
     - ``core_reset`` sweeps one core reset across a read, a write and
       a back-to-back pair, one start for every ``clk`` cycle of the
       handshake, and checks each whole word against section 7.2. Two
       assertions in the RTL state the crossing's property. The run
       fails on the release 1.0 RTL, and the assertions fail on a
       copy whose acknowledge is cleared by the reset again.
     - ``core_reset``, faults ``release_1_0_crossing`` and
       ``acknowledge_cleared_by_reset``
   * - E3
     - A new layout of the corrected RTL would replace the signed-off
       kit update database, with every placement and route changed.
     - medium
     - ``eco/crossing_eco.tcl`` changes the routed kit update database
       by named registers and the gates that load them, places the
       new cells where the old ones stood, reroutes only the touched
       nets and checks timing and limits. The base is rebuilt from
       committed files and must match ``eco/base.md5``.
     - ``make crossing``, ``make crossing-base``, sign-off ``equiv``,
       ``rtl`` and ``frozen``, scan shift
   * - E4
     - The ECO database had no sign-off of its own.
     - medium
     - ``signoff/lusaka_crs_crossing.toml``: the updated kit's
       extraction rules at every corner, ``[frozen]`` against the
       base DEF for ports, pins, pin order and outline, and
       ``make crossing-check`` for macros, rows, power grid and every
       standard cell but the ECO's.
     - run 011
   * - E5
     - Release 1.1 had no views, and the build targets did not say
       which database each builds.
     - medium
     - ``make crossing-views``, integration notes section 10, the
       Makefile's list of databases, and release 1.1 in the README.
     - run 011
   * - X1
     - The request synchronizer and ``core_ack`` are initialized only
       through the request, which the register-port reset clears. If
       ``rst_n`` rises before that has reached the core, an unknown
       request can perform an unknown access after the core reset.
     - serious
     - Power-up order in interface section 2.2: both pins low, and
       ``rst_n`` rises no earlier than six ``reg_clk`` cycles after
       ``reg_rst_n`` fell. The four-state check powers up in exactly
       that order and reads all 20 registers at their reset values.
     - ``make xcheck``. It cannot show a random write, since the
       simulator takes an unknown enable as no write.
   * - X2
     - Both pins fall together, ``rst_n`` for four ``clk`` cycles. The
       core leaves its reset 20 ns before the register-port reset
       withdraws the request, and performs a waiting write. The plan
       said that no access is performed.
     - moderate
     - Section 7.2 gives the outcome by the two internal resets:
       performed (and not acknowledged) if the core reset is released
       before the request register is cleared, not performed if two
       ``clk`` cycles or more after, either in between.
     - ``core_reset`` (both resets of equal length) and ``reg_reset``
       (a core reset released 3 to 5 ``clk`` periods on either side of
       the window). The window itself is not run.
   * - X3
     - A register-port reset while the host holds ``reg_req`` high
       starts a second access after the release, without a new rise
       of ``reg_req``. Release 1.0 behaves the same.
     - moderate
     - Section 7.2 states that a request still high in the first
       ``reg_clk`` cycle after the release starts a new access.
     - ``reg_reset`` (request held through the reset, with the pins
       kept and with the pins changed)
   * - X4
     - The plan said "the first cycle after the release" where the
       access comes at the first edge after the release at which the
       synchronized request is high, and section 2.2 and section 8
       still called ``reg_ack`` unaffected by a core reset.
     - minor
     - Wording of sections 2.2, 7.2 and 8 corrected.
     - ``core_reset``
   * - X5
     - A register-port reset clears the held write flag, address and
       data in the same cycle as the request. If a core reset is
       released within two ``clk`` cycles of that while an access
       waits, the core can sample the fields as they change and
       write a wrong address.
     - minor
     - None in releases 1.1 and 2.0, whose window section 7.2 stated.
       Release 2.1 closes it by a metal-only ECO: the fields keep
       their value through a register-port reset (design
       specification, section 12, and section 8 below).
     - ``reg_reset`` of release 2.1 with the window sweep (run 018),
       which fails on release 2.0's RTL; fault
       ``release_2_0_registers``

7 Findings of the 1 GHz grade
=============================

Release 2.0 is the same block re-implemented at 1 GHz on the updated
kit (design specification, section 11). Rows G1 to G6 are the cases
and the work that the grade answers. The plan of section 11 was
written from the trial of run 013 before any RTL change, and was then
reviewed apart from its writing, with only the requirements and the
design and interface specifications at hand. The review worked each
new stage under back-pressure, a seed near a cluster in progress, a
clear against a seed read, the step limit and edge flag, a core reset
in every new stage and the throughput bound. Its findings are rows
G1.1 to G1.8. Rows P1 to P5 are the faults of a review of the job's
own plan.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - Release 1.1's RTL at 1.000 ns on the updated kit: placed at
       -75.5 ps (writer to bank 6), with failing paths in the ROI
       test, the moments and the matcher's mask lookup, and IR drop
       of 3.17% on VDD with the release 1.1 grid.
     - serious
     - A plan written from the trial before the RTL: a change for
       each path and its cost in cycles, the threshold-voltage plan,
       the clock tree targets, the power grid and the spare cells
       (design specification, section 11).
     - run 013
   * - G1.1
     - The trial's routed worst path ran from ``roi_data`` into the
       ROI skid buffer through two hold buffers at +2.2 ps, and the
       skid change removes only ``roi_valid`` from the load enables.
       A clock rule that the port registers be clocked no earlier
       than the mean cannot hold with a 20 ps skew target.
     - serious
     - The skid buffer's data registers load on the registered ready,
       so the input drives one multiplexer level. The clock rule was
       wrong and is replaced by the tree's skew target around the
       mean (section 11.4); a later capture clock would lose its gain
       to hold buffers. An input register ahead of the skid buffer
       was not needed once the routed figure was read.
     - run 014 (``roi_data`` into the skid buffer at +33.8 ps in the
       flow's extraction), run 016 (setup at SS +48.2 ps, none of the
       five worst paths at an input; port skew 31.7 ps of 50)
   * - G1.2
     - Wider M9 straps were claimed to cure the drop, while by the
       flow's own resistances M9 carries under 1 mV of it.
     - serious
     - Sign-off's drop analysis takes 0.401 ohm a square for M8 and
       M9. Halving each layer's resistance in turn showed that M8 and
       M9 carry most of the drop (section 11.5). M9 is doubled in
       count at the kit's widest 2.0 um; M8 keeps its straps, since
       more M8 stacks took M6 tracks where routing overflowed.
     - the layer analysis of section 11.5, run 016 (``ir``: 1.77% on
       VDD, 1.97% on VSS)
   * - G1.3
     - Synthesis could merge the duplicated writer registers and the
       read slot copies back into one, since they have the same
       inputs.
     - medium
     - The synthesis script keeps every register by name. The grade's
       netlist holds 128 ``east_wr_data`` flip-flops beside the 128
       ``wr_data`` ones, and 16 ``read_slot_copy`` flip-flops; the
       writer path no longer fails after placement.
     - run 014 (netlist count, placed timing)
   * - G1.4
     - One more cycle a cluster was called a quarter of a cycle with
       four engines, which fails where clusters run one after another
       behind the hold rule.
     - minor
     - Section 11.2 states one cycle a cluster and takes the figure
       from the workload run.
     - ``workload`` (8.16 cycles a cluster on the grade's RTL)
   * - G1.5
     - The record queue's count path (-5.9 ps placed) was left to
       placement and repair although it is logic, not wire.
     - minor
     - Left as planned: after the RTL changes it met at placement
       and after routing.
     - run 016 (``store_count`` to ``buffer_data`` at +56.5 ps, the
       fifth worst setup path at SS)
   * - G1.6
     - The plan contradicted itself: no port change in cycles against
       a record one cycle later, a failing count of 318 against a
       breakdown of 319, the row totals stage placed before the
       clears, and the interface specification still at 850 MHz.
     - minor
     - Corrected in sections 11.1 and 11.2 and in the interface
       specification's port list.
     - reading of the documents
   * - G1.7
     - A skid buffer whose head register cannot load in the cycle in
       which it is emptied takes a word every second cycle.
     - minor
     - The head register loads when it is empty or emptied, so the
       port keeps one word a cycle.
     - ``workload`` (throughput) and ``backpressure``
   * - G1.8
     - Spare cells serve no function, and a spare scan flip-flop on no
       chain fails the scan checks.
     - minor
     - The spares are the one stated exception (section 11.6); their
       flip-flops are plain ones on ``clk`` and lie on no chain.
     - scan shift of the grade's final netlist (8 chains pass),
       sign-off ``structure``
   * - G2
     - The grade's RTL must keep the locked testbench's signals and
       bounds and pass its twelve runs.
     - serious
     - Five RTL changes, each naming its path of run 013 (section
       11.2). The one_engine case's record spacings of a lone pixel
       move from 9 to 10 cycles with the moments stage, after section
       4.7 stated it.
     - bench (12 of 12), ``make latency`` (7 and 28 cycles), sign-off
       coverage and mutants
   * - G3
     - The layout must hold the release 1.1 outline, pins and macros
       at 1 GHz, with the SLVT share and IR drop in limits and spare
       cells for metal-only ECOs.
     - serious
     - Floorplan, macros and pins as release 1.1; threshold recovery
       in the ECO stage; tree targets of section 11.4; M9 replanned;
       110 spare cells in 11 groups; eight chains; an ECO stage on
       the routed database.
     - run 016: ``make check-layout`` (SLVT 1.0%), ``make
       flow-check``, scan shift, sign-off ``ir``, ``placement``,
       ``routing``
   * - G4
     - The grade must pass sign-off at the release bars.
     - serious
     - ``signoff/lusaka_crs_1g.toml`` with the updated kit's rules at
       every corner.
     - runs 015 (hold at FF failed, fixed in the ECO stage), 016 and
       017 (release)
   * - G5
     - The grade's views must be built and checked, and the abstract
       compared with release 1.1's.
     - medium
     - ``make views`` and ``make views-compare``; integration notes
       section 11.
     - run 016 (``make views`` and ``make views-compare``: no signal
       pin moved)
   * - G6
     - README section 1.1 quoted release 1.1's verdict as 31 passed,
       where run 011 printed 32.
     - minor
     - The README quotes the run. Row X5 stays as it is.
     - reading of run 011's record
   * - P1
     - Release 1.1's grid fails IR drop at 1 GHz (2.71% scales to
       about 3.2%).
     - serious
     - The trial read the drop at 1.000 ns with the scaled macro
       power (3.17%), and the grid was replanned (section 11.5).
     - run 013, sign-off ``ir`` of the grade
   * - P2
     - With the testbench locked, a surviving mutant in restructured
       logic would have no remedy.
     - serious
     - New stimulus with the model's results may be added to case
       data to answer a survivor.
     - runs 015 and 016 (``mutants``); the ``equal_peaks`` and
       ``one_engine`` frames added for the lookup's survivor
   * - P3
     - A spare scan flip-flop on no chain fails the locked scan-chain
       check.
     - serious
     - Spare flip-flops are plain ``DFFHQNx1`` cells.
     - ``make scan-shift`` on the grade's final netlist (runs 014,
       016)
   * - P4
     - A ``tb/pending`` beside ``signoff/pending`` stops every sign-off
       run.
     - serious
     - ``signoff/pending`` is the project's one list of open items.
     - CI from a clean clone of ddd9e85 (``lock``, ``design``,
       ``bench``, ``coverage``, ``mutants`` pass)
   * - P5
     - An older release rebuilt beside today's lock fails its lock
       check.
     - medium
     - An older release is rebuilt in a checkout of its own, where
       the lock check reads not applicable (README, section 1.2).
     - the README's commands, tried on release 1.1 (``N/A lock``,
       design and bench pass)

8 Findings of the register-port reset ECO
=========================================

Release 2.1 closes row X5 by a metal-only functional ECO on release
2.0's routed layout (design specification, section 12). Rows M1 to M6
are the cases and the work that release 2.1 answers. Rows N1 to N5 are
the faults of a review of the job's own plan. The new section 7.2 of
the interface specification and section 12 of the design
specification were then reviewed apart from their writing, with only
the requirements, both specifications and the plan at hand. The review
worked a write and a read waiting in a core reset across the clearing
edge at each ``clk`` phase, both resets together released in either
order, a new request in the first cycle after the reset, a core reset
alone in mid-traffic, power-up in the shortest order, scan shift
across the changed gate and hold on the new wires. Its findings are
rows R1 to R6. The cases that held are listed after the table.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - M1
     - Interface section 7.2 allowed a waiting write to reach a wrong
       register with wrong data (row X5).
     - serious
     - Section 7.2 gives one whole access or none at every offset,
       with the band where either can occur. Design specification
       section 12 gives the fix, its gate-level form, layers, timing
       and spares before the patch.
     - rows R1 to R6 of the review
   * - M2
     - A test must show the window before the fix is trusted.
     - serious
     - The ``reg_reset`` run sweeps the window keyed to the clearing
       edge (design specification, section 12.6), and the assertion
       ``fields_held`` checks the fields while the core can sample
       them.
     - run 018: fails on release 2.0's RTL by outcome and by the
       assertion, passes on the patched RTL and in gate simulation
       of the ECO's netlist
   * - M3
     - The fix must be made on the routed database with only metal
       and connections changing.
     - serious
     - ``make eco`` (design specification, section 12.4): two pins of
       the hold select move to the load select's net, three nets are
       routed on M2 and M3 with every other net held.
     - run 018: ``frozen`` with ``base_layers`` and M4 to M9 held,
       ``equiv``, ``rtl``, ``slack``; the stage's own compare
   * - M4
     - Release 2.1 must pass sign-off at the release bars, with
       release 2.0 still passing.
     - serious
     - ``signoff/lusaka_crs_1g_reset.toml`` with release 2.0's limits
       and a ``[frozen]`` table without ``except``.
     - runs 018 and 019
   * - M5
     - The views of release 2.1 must be built, checked and compared
       with release 2.0's.
     - medium
     - ``make eco-views`` and ``make eco-views-compare``; integration
       notes section 12.
     - run 018: abstract equal to release 2.0's, model arcs of
       ``reg_req`` and ``reg_clk`` moved
   * - M6.1
     - The design specification put the spare groups of engines 1 and
       2 about a micrometre apart, while the engine regions stack up
       the centre column.
     - minor
     - No cell in release 2.0's layout enters an engine region that
       is not its engine's, so each engine's spares were legalized on
       the first rows outside its region, at the region's edge, and
       those of engines 1 and 2 share the channel between regions 1
       and 2 (design specification, section 11.6). A metal-only
       release cannot move them. An all-layer release would add each
       engine's spares to its region's group, so that they stand at
       the engine's mean place inside it.
     - measured on release 2.0's layout (run 018)
   * - M6.2
     - Design specification section 11.4 put the memories' clock pins
       40 ps ahead of the registers' mean, while the five worst setup
       paths of run 016 see 77.5 to 78.4 ps of clock skew.
     - minor
     - At SS, bank 7's memory clock pins arrive 28.1 and 29.0 ps
       ahead of the mean and the arbiter register 5.0 ps after it.
       The other 44.4 ps is the timing derate between the late launch
       and early capture. Section 11.4 now gives these figures. An
       all-layer release could recover the arbiter's 5 ps by
       re-placing it nearer the tree's mean, and part of the tap lead
       where the memories' hold at FF allows it. The derate follows
       the insertion delay.
     - ``eco/skew_split.tcl`` on release 2.0's layout with sign-off's
       SS parasitics (run 018)
   * - N1
     - In zero-delay simulation the held fields clear in one step, so
       release 2.0 shows only a dropped write, which the old section
       7.2 allowed, and a run that checks only read-back outcomes
       passes on release 2.0.
     - serious
     - The assertion on the held fields' stability, and the new
       section 7.2, which requires the write performed at the first
       and second edges after the clearing edge.
     - run 018: the sweep fails on release 2.0's RTL; fault
       ``release_2_0_registers``
   * - N2
     - A register-port reset alone never finds a write waiting in a
       running core, and resets released 0 to 3 ``clk`` cycles apart
       put the core's release about 17 ``clk`` cycles after the
       clearing edge.
     - serious
     - The sweep is keyed to the clearing edge, with the core in
       reset, in sub-cycle steps.
     - ``reg_reset`` (run 018)
   * - N3
     - Release 1.1's two fault patches edit the held fields' reset
       lines and name ``rtl/``.
     - moderate
     - Regenerated against the patched copy in ``eco/faults``.
     - ``faults`` of ``lusaka_crs_1g_reset`` (run 018)
   * - N4
     - An ``except`` on spare cells in ``[frozen]`` could excuse a
       spare moved, resized, swapped or removed.
     - moderate
     - No ``except``.
     - ``frozen`` with ``base_layers`` (run 018)
   * - N5
     - ``[frozen]`` compares with the database that the same make run
       rebuilt, so a rebuild that differs from run 017 would pass.
     - moderate
     - The ECO stage starts only from a database that writes run
       017's DEF (``eco/base.md5``).
     - the stage's guard, seen to fail on a changed base (run 018)
   * - R1
     - The plan did not say how the host ends a waiting access. With
       ``reg_req`` held, a new access after the release repeats the
       write, and release 2.0 and 2.1 then read back alike.
     - serious
     - The sweep lowers ``reg_req`` while the register-port reset is
       asserted, writes a value that differs from the reset value in
       every bit and alternates two registers (design specification,
       section 12.6).
     - ``reg_reset`` (run 018), failing on release 2.0's RTL by its
       outcomes
   * - R2
     - With ``reg_req`` held through a register-port reset, an access
       performed in the window is performed again by the new access
       after the release, and a counter clear then loses the events
       between the two clears. Section 7.1 said an access starts only
       when ``reg_req`` rises.
     - moderate
     - Sections 7.1 and 7.2 state the exception and the repeat, and
       that a host which must not repeat an access lowers
       ``reg_req`` during the reset. A metal-only fix in RTL would
       need a spare ``reg_clk`` flip-flop, and every spare flip-flop
       is on ``clk``.
     - ``reg_reset`` steps with ``reg_req`` held through the reset
       (release 2.0's, row X3); the window with ``reg_req`` held is
       not run
   * - R3
     - The band of section 7.2 was placed around ``clk`` edges at the
       pins. ``clk`` reaches the registers about 0.27 ns after
       ``reg_clk`` at SS, so a clearing edge 0.22 of a period after a
       ``clk`` edge can already be seen at that edge, which the old
       band did not allow for.
     - moderate
     - The band is now a clearing edge less than 0.3 of a period
       after a ``clk`` edge, and the second edge after the clearing
       edge is the one that can go either way.
     - ``reg_reset`` judges by the new band; the bench's clearing
       edge lies outside it at 1.000 ns (design specification,
       section 12.6)
   * - R4
     - Section 7.2 derived the stability of the fields from one
       ``reg_clk`` period against two ``clk`` cycles.
     - minor
     - The fields cannot load before the reset's release, four
       ``reg_clk`` cycles after the clearing edge, and the core
       samples until the third ``clk`` edge. Section 7.2 states that.
     - ``fields_held`` in every run
   * - R5
     - Quarter-period steps of ``rst_n`` repeat each release edge four
       times in zero-delay simulation, and the clearing edge's phase
       never changes.
     - minor
     - Stated in design specification section 12.6. A sweep of
       ``reg_clk``'s phase is not run.
     - not covered
   * - R6
     - Section 12.4 named run 017 as the base, other sections run 016,
       and no thread count was given.
     - minor
     - Section 12.4 states that both runs wrote the same DEF at
       ``THREADS=8``, which ``eco/base.md5`` names.
     - the stage's guard (run 018)

The cases that held in the review are these. The fields hold the
waiting access from its start until the reset's release, at least four
``reg_clk`` cycles, so no case writes a wrong register. A read
performed in the window is not captured, since the request register is
low. After the release the fields and the request register load at the
same edge, so the core never sees stale fields. With the register-port
reset deasserted the hold select equals NOT(load select) as in release
2.0, so the rows of a core reset alone stand. At power-up the fields
are unknown until the first access, and the perform condition, which
the register-port reset clears before the core leaves its reset, masks
them, so no control output is unknown. Scan shift selects the scan
input, and no chain changes. Every combination of ``reg_req``, the
request register and the reset gives the function of the RTL, and the
hold slack of 63.3 ps at FF covers the new connections.


9 Findings of the low-power grade
=================================

Release 2.2 re-implements the 1 GHz grade with clock gates for lower
logic power, as a drop-in replacement for release 2.1 (design
specification, section 13). Rows L1 to L6 are the cases that the job
must answer. Rows Q1 to Q5 are the faults that a review of the job's
plan found before any design work, and rows P1 to P9 are faults that
the work itself showed.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - L1
     - The plan must rest on a measured breakdown, not on the 17.4 mW
       estimate.
     - serious
     - Sign-off's power check on release 2.0's routed database at TT
       in ``func``, by class and by unit, and the change fraction of
       every register group on the workload (design specification,
       sections 13.1 and 13.2). Release 2.0 draws 17.873 mW of logic
       power, 0.47 mW above the estimate.
     - run 020
   * - L2
     - The gated RTL must be cycle-exact with release 2.1, including
       reset, and hold its gates open in test.
     - serious
     - 234 gates whose enables are the load conditions, the valid
       flags' next values or early conditions that cover them (section
       13.3); the reset is part of every resetting group's enable and
       the test enable holds every gate open.
     - ``make lockstep`` and ``lockstep-planted``; the bench runs,
       coverage, mutants and faults of sign-off; ``make
       reset-window``; the scan shift and four-state checks
   * - L3
     - The layout must keep the slot of release 2.1 and every limit of
       the grade, with the gates among their registers and the port
       registers within 50 ps.
     - serious
     - Same die, pins, macros and grid; gates moved to their
       registers; port and memory taps; spare groups inside their
       engines' regions; downsizing in the ECO stage (sections 13.6
       to 13.8). The aim of keeping leakage at release 2.0's
       2.747 mW is missed by 0.011 mW (2.758 mW), with the gates and
       the extra tree and hold buffers. A recovery from LVT to RVT
       by slack would meet it and was not run.
     - run 021: sign-off's checks, ``make flow-check`` and
       ``make check-layout``
   * - L4
     - Release 2.2 must pass sign-off at the release bars with logic
       power at most 14.8 mW and 8.16 cycles a cluster.
     - serious
     - ``signoff/lusaka_crs_1g_lp.toml`` with the locked limits.
     - runs 021 and 022
   * - L5
     - The views must be built, checked and compared with release
       2.1's, and releases 2.0 and 2.1 must still be buildable.
     - medium
     - ``make views``, ``make views-compare`` against release 2.1's
       views built by ``make release-2.1 RELEASE_TARGET=eco-views``;
       ``make release-2.0`` and ``make release-2.1``.
     - runs 021 and 022; integration notes section 13
   * - L6
     - The power goal could be missed after three attempts.
     - medium
     - Not needed: a trial layout with gates measured 7.324 mW and
       run 021 7.590 mW.
     - the ``goals`` check of runs 021 and 022
   * - Q1
     - A goal on total power (98.5 mW) could not be met without
       gating the memories' clocks, a saving of the kit's model
       rather than of a real memory.
     - serious
     - The goal is on clock, sequential and combinational power at
       14.8 mW, and no memory tap is gated.
     - the ``goals`` check; section 13.1
   * - Q2
     - With the power run's mode, corner and window in the project's
       files, a slower mode, another corner or an idle window would
       pass any goal.
     - serious
     - ``mode`` and ``corner`` stand in the locked limits, with
       ``bench_cycles_per_cluster`` at most 8.16; the whole workload
       run is measured.
     - the ``goals`` and ``power`` checks; the configuration
   * - Q3
     - ``rec_data`` behind a gate would end the ``rec_ready`` budget at
       the gate's enable, about 80 ps early.
     - serious
     - A group loaded from an input pin in the same cycle keeps its
       multiplexer.
     - ``slack``; the port skew of ``clocks``
   * - Q4
     - A registered enable would move a group's update by a cycle, and
       a gated wait row could dispatch a held seed early.
     - serious
     - No enable is registered with its data. The only registered
       term, the age marks' ``age_update``, opens the gate in the
       cycle after a change of ``hold_valid``, when the free slot can
       have moved, and the marks then written are those of the
       current free slot (section 13.3).
     - ``make lockstep``; the bench runs
   * - Q5
     - Sign-off's gate simulation holds ``scan_en`` at 0, so a gate
       whose test enable is miswired shows only in the scan shift
       check, and an unknown behind a gate only in the four-state
       check.
     - medium
     - ``make signoff`` runs every own check in the same run.
     - run 022
   * - P1
     - The draw of 30 mutants left 25 caught (bar 26): the final step
       lost from the sum gate's enable, the pixel count's top bit and
       an extra clear in region row 11 were not seen by any run, and
       two more change no output.
     - serious
     - ``cluster_six`` gains frames of clusters that grow for all
       eleven steps (77 records with the limit flag) and rows of 8 to
       12 pixels, and ``one_engine`` frames with regions over two
       words and an exact record spacing, both generated by the model.
       Separate runs were tried first, but the bench takes twelve
       runs at most.
     - the ``mutants`` check of runs 021 and 022
   * - P2
     - Gates on the old load conditions of the engine's context and
       request words (``state == IDLE``) would stay open 83% of the
       time, since the engines are mostly idle.
     - minor
     - Those groups load at the dispatch, since nothing reads them
       while the engine is idle.
     - ``make lockstep``; section 13.3
   * - P3
     - With the gated branches in the tree, the hit and ROI port
       registers arrived up to 52 ps after the registers' mean, over
       the 50 ps limit.
     - serious
     - Gates moved to their registers and port leaf buffers re-tapped
       (section 13.6): 16.3 ps at SS in the clock stage.
     - ``clocks``; the clock stage's report
   * - P4
     - A pin wire of ``roi_data[31]`` took a reserved M7 track in the
       2.16 um between the core and the die's north edge.
     - serious
     - The M7 obstructions run from die edge to die edge.
     - ``make backend``'s reservation check
   * - P5
     - Sign-off read the ROI input paths 11.4 ps worse than the flow
       and failed them by 0.4 ps on an early layout.
     - serious
     - The ECO stage repairs setup below 25 ps.
     - ``slack`` of run 021
   * - P6
     - One edge of global routing stayed over its tracks beside the
       matcher's hold buffer, under a row of the tree's root buffers
       at the tops of gated branches.
     - minor
     - The roots of gated branches take a ``BUFx8``. A later build
       left one edge over its tracks in the first global route, which
       only times the repair, and none in the second, whose guides
       detailed routing follows. The route stage now reports the
       first and fails on the second.
     - the route stage's overflow check
   * - P7
     - The repair tool's power recovery resized no cell on the routed
       layout, so the required downsizing did nothing.
     - minor
     - The ECO stage downsizes by its own batches with undo (section
       13.8).
     - the ECO stage's report (run 021)
   * - P8
     - The port taps counted the last flip-flop of a scan chain as a
       port register, and moved two leaf buffers of the matcher's gated
       branches onto the free-running tree: 47 registers lost their
       clock gate, which sign-off's ``equiv`` check found against the
       synthesized netlist.
     - serious
     - Only leaf buffers on the free-running tree are tapped again, and
       the clock stage now fails if any register's clock source, its
       gate or the clock port, differs from before the tree. On the
       faulty layout it finds the same 47 registers.
     - ``equiv``; the clock stage's source check (run 021)
   * - P9
     - The downsizing shrank buffers of the scan-enable tree, whose
       nets are constant under the functional constraints, so the
       flow saw no slew there, and sign-off found 1,367 scan-enable
       pins over the 320 ps limit at SS (486 ps at worst).
     - serious
     - Every cell that the test controls reach keeps its size in the
       downsizing, and the stage fails if it finds fewer than 1,000
       such cells. The test enable of the 234 clock gates still
       reached 470 ps after routing, so the ECO stage first checks and
       repairs the test nets with the case analysis lifted, as the
       clock stage does (52 pins repaired in run 021).
     - ``electrical`` (run 021); the ECO stage's test-net count

10 Findings of the compact derivative
=====================================

Release 3.0 puts release 2.2 on a die of 311.04 x 194.40 um (design
specification, section 14). Rows D1 to D6 are the cases that the job
must answer. Rows K1 to K5 are the faults that a review of the job's
plan found before any design work, and rows C1 to C9 are faults that
the work itself showed.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - The floorplan must be planned from the cell area by unit and
       the routing demand of every region before the first layout,
       and the fixed outline, pin order and regions must be checked.
     - serious
     - Cell area by unit and regions with their densities (sections
       14.2 and 14.3), routing demand by region (section 14.4),
       confirmed by placement and global-route attempts; ``make
       flow-check`` checks the die and core exactly, the aspect, the
       macros, the pin edges and order and the regions, and prints the
       starting utilization beside release 2.2's.
     - run 023; ``make flow-check``, seen to fail on release 2.2's
       floorplan, a moved macro and two swapped pins (run 023)
   * - D2
     - The layout must close in the outline with the tree brought back
       towards release 2.0's, leakage recovered by threshold, spares
       in their engines' regions, the M7 reservation kept and the
       drop within the block's share.
     - serious
     - Attempts of run 023; leaf clusters, tree buffers in their
       regions, hold margin and scan grouping (section 14.6); leakage
       recovery from LVT to RVT (section 14.7); feed points on a grid
       centred on the core (section 14.8). Sign-off reads 16.0 ps of
       setup, 4.0 ps under the 20 ps that the ECO stage was to keep
       (row C8).
     - run 025: sign-off, ``make check-layout``, ``make ir-share``
   * - D3
     - Release 3.0 must pass sign-off at the release bars.
     - serious
     - ``signoff/lusaka_crs_1g_compact.toml`` with the locked limits.
     - run 024 (record), run 025 (release)
   * - D4
     - Each attempt and the candidate must be recorded with their
       figures beside release 2.2's.
     - medium
     - Run records 023 to 025, with pictures of the layout, its clock
       gates and its routing heat maps.
     - ``runs/``
   * - D5
     - The views must be built and compared with release 2.2's, and
       the older releases must stay buildable.
     - medium
     - ``make views``; ``make views-compare`` against release 2.2's
       views built in its own checkout, with the outline and pin
       places listed and names, directions, layers and the M7 share
       held; ``make release-2.2`` checked against run 021's DEF.
     - run 025; integration notes section 14
   * - D6
     - The design could miss the outline after three attempts.
     - medium
     - Not needed: attempt d routed clean in the outline, and the
       candidate meets every goal in it.
     - the ``goals`` check of runs 024 and 025
   * - K1
     - The outline puts release 2.2's cells and macros at about 61%
       of the core against the 52% of requirement 4, and a floorplan
       check of the outline alone would drop the utilization test
       without a word.
     - critical as raised
     - The derivative puts the same netlist in a smaller core, which
       is tighter, not looser; aspect and pin edges are kept. The
       check holds the starting utilization to 60.5% within a point
       and prints release 2.2's 51.85% beside it; releases 1.0 to 2.2
       stay at 52% in their own checkouts.
     - ``make flow-check``, seen to fail on release 2.2's floorplan
       (run 023); ``make release-2.2``
   * - K2
     - A centre column of 72.84 um cannot hold four engines at 45%
       and the matcher, and the matcher cannot go behind a bank block.
     - high
     - Strips of 20 and 22 um give a column of 80.75 um; engine
       regions at 60% and one region for the matcher and the ROI lists
       above them (section 14.3).
     - run 023, attempts a to d
   * - K3
     - A routing bar on raw tracks overstates the capacity, and the
       bands were left out.
     - high
     - ``flow/route_demand.py`` counts release 2.2's wires across every
       region boundary against the usable tracks after reserves, power
       shapes and the M7 obstructions (section 14.4). It flagged the
       south band at the east block (103% and 113%), whose wires were
       the matcher's; the matcher region moved them.
     - the estimate; global-route overflow of runs 023 to 025
   * - K4
     - A missed-target rule that let any goal stand pending would let
       the outline be bought with cells, SLVT or the M7 reservation.
     - high
     - Only the outline may stand pending.
     - not needed: no item stands pending
   * - K5
     - The locked 3% (21 mV) lets the block pass above the 19.0 mV that
       the top level leaves it.
     - medium
     - ``make ir-share`` holds each rail at 19.0 mV from sign-off's node
       voltages; ``make ir-share-fault`` fails on a case with 19.5 mV.
     - run 025; ``make ir-share-fault``
   * - C1
     - With the engines in the column and no region for the matcher,
       the placer put 996 um2 of the matcher in the south band, and 110
       of 126 failing endpoints at placement were the matcher's.
     - serious
     - The matcher region above the engines.
     - run 023, attempt a
   * - C2
     - With the ROI lists in the ingress strip and the matcher above
       the engines, ``u_match.test_word`` to ``u_roi.test_index`` missed
       by 275 ps.
     - serious
     - The two units share one region.
     - run 023, attempt b
   * - C3
     - Pair channels of 10 um left ten global-routing edges over their
       tracks inside the channels.
     - serious
     - The channels stay at 12 um.
     - run 023, attempt c
   * - C4
     - Routing the downsized cells' nets again left two pins over the
       slew limit, and the leakage recovery then undid every batch.
     - serious
     - Resized drivers of such nets are undone or repaired, and a
       batch must only not add limit violators.
     - the ECO stage's report (run 023, attempt d)
   * - C5
     - 10,419 of release 2.2's 11,805 hold buffers stood in scan links
       between branches of the tree, and the tree stages padded every
       short path to 25 ps of hold.
     - serious
     - Scan links grouped by clock gate; hold margin 12 ps at the clock
       stage and global route (section 14.6).
     - run 023, attempt e; hold of sign-off (run 024)
   * - C6
     - Six VDD feed columns on every fourth M9 strap span 250 um of the
       306.72 um core and leave one edge without a point: sign-off read
       28.6 mV (4.08%) at the east edge with the columns from the first
       strap (run 023) and 31.1 mV (4.45%) at the candidate macros with
       them centred (run 024).
     - serious
     - A 50 um grid a rail centred on the core, each column on the
       nearest strap of its net: seven columns and four rows a rail
       (section 14.8).
     - ``ir`` and ``make ir-share`` (run 025)
   * - C7
     - A placement region keeps out every cell that is not a member, so
       the tree's buffers for the engines' and the matcher's registers
       stood up to 35 um from them, and leaves of up to 64 registers
       were built: 144.5 ps of clock-pin slew at SS at the clock stage,
       and sign-off's ``clocks`` check failed 17 pins over 60 ps at TT
       on attempt d.
     - serious
     - Leaf clusters of 20 registers within 40 um, tree buffers added
       to their loads' region and buffers that drive registers moved to
       them (section 14.6): 46.9 ps.
     - ``clocks`` (runs 024 and 025)
   * - C8
     - Sign-off reads 16.0 ps of setup on a bank port's read path to an
       engine, where the ECO stage kept 23.9 ps by its own extraction,
       4.0 ps under the 20 ps that the job asks the stage to keep.
     - medium
     - Open in release 3.0. Floors of 30 ps in every recovery reached
       28.7 ps in the stage but cost leakage margin (2.2 uW under the
       bound), and a second try lost 4 ps to routing the downsized nets
       again; neither was signed off (run 023, attempt h). Release 3.1,
       laid out again with the same floors, reads +37.1 ps by sign-off
       and 33.3 ps in the stage.
     - ``slack`` (runs 025 and 029)
   * - C9
     - The abstract check took every track of the reserved phase whose
       centre lies in the core, and on the new die expected the track
       on the core's east edge (x = 308.880 um) to be open, which the
       layout rightly does not reserve; run 025's ``make signoff`` ended
       with an error on it.
     - medium
     - The check takes the specification's rule of tracks wholly inside
       the core (1,597 tracks), as every other check does; it passed on
       run 025's views and still fails on an abstract with a reserved
       track closed.
     - ``make views`` (run 025, run again after the correction)
