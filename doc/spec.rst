.. ===================================================================
.. spec.rst - Lusaka-CRS design specification
.. ===================================================================

==================================
Lusaka-CRS design specification
==================================

Lusaka-CRS is a cluster-aware region-of-interest hit selector for one
256 x 256-pixel sector of a vertex detector. It stores each frame of
zero-suppressed hits, finds the charge clusters whose seeds lie in the
frame's regions of interest, and sends one 128-bit record for each.
The data concentrator carries four copies. The block is one flat
level, ``lusaka_crs``, on ASAP7 at 1 GHz (1.000 ns) at the SS corner
(0.63 V, 100 C), on the updated kit of section 9. Releases 1.0 and 1.1
ran at 850 MHz (1.176 ns), and section 11 gives what the 1 GHz grade,
release 2.0, changed. Release 2.1 closed a register-port reset window
by an ECO (section 12), and release 2.2, the low-power grade, adds the
clock gates of section 13. Release 3.0, the compact derivative, puts
release 2.2 on a smaller die (section 14), and release 3.1, which this
document describes, takes each frame's threshold copy at the pins'
transfer (section 14.9). Sections 5 to 8 give the floorplan of
releases 1.0 to 2.2 where section 14 differs. Ports,
word formats and registers are given
in the Lusaka-CRS interface specification. This document gives the
organisation, the memories, the units, the floorplan and the clocking.
Sections 9, 10 and 12 name the ECO scripts and patches of their own
releases, which stand in those releases' commits and are rebuilt by
``make release-1.0``, ``release-1.1`` and ``release-2.1``.

1 Data flow
===========

Hits of frame N are written into one page of the frame store while the
engines search page N-1, so ingress and search overlap. The writer
logs each hit at or above the page's seed threshold in the page's
candidate list. When the frame is closed and a list of rectangles with
the same frame number has arrived, the matcher reads the candidates
two a cycle, tests them against the rectangles, and dispatches each
seed that lies inside one to a free cluster engine. Each engine loads
the 12 x 12 region about its seed through the crossbar, tests the
seed, grows the cluster mask, sums the moments, clears the cluster's
pixels and queues its record.

2 Clocks, resets and modes
==========================

The clocks are listed below. They are asynchronous to each other.

=========== ============================== =========================================
Clock       Period                         Use
=========== ============================== =========================================
``clk``     1.000 ns (func), 10 ns (shift) every core register and all 21 macros
``reg_clk`` 10 ns                          register port and its side of the crossing
=========== ============================== =========================================

Each reset pin passes a two-stage synchronizer in its own domain
(``lcrs_reset_sync``), for assertion as well as release, and the
synchronizer output is registered once more. Two registers take it:
``reset``, the synchronous reset of the domain's logic, and one
``port_reset`` for each interface, which gates ``hit_ready``,
``roi_ready``, ``rec_valid`` and ``reg_ack`` at the pins. Both load
from the same last stage on the same edge, so the ports close and
open together with the logic behind them. The gated pins change only
on a clock edge and are timed to their output budgets like any other
register output. An asynchronously asserted reset would instead reach
the pins at any time, inside the setup window of a neighbour that
keeps running. Every flip-flop has a synchronous reset or none,
because the kit's scan flip-flops have no asynchronous reset, so the
logic needs its clock to reset in any case. The port registers are
separate from ``reset`` because that net has thousands of loads and
its buffer tree would stand in the output paths.

The synchronizers have no test bypass. A bypass multiplexer let the
reset pin reach the synchronous reset of every register in the
netlist, with a redundant consensus term that case analysis does not
remove. In shift mode the scan inputs of the flip-flops do not pass
through their resets, so the synchronized reset serves scan too.

In ``func`` mode ``scan_en`` and ``test_mode`` are 0. In ``shift``
mode both are 1 by case analysis and both clocks run at 100 MHz.
Either of them holds every clock gate open.

3 Memories
==========

All 21 macros are kit fakeram macros with a typical-only Liberty view,
each behind a wrapper. Their use is given below.

=============== =================== ===== ===========================================
Use             Macro               Count Organisation
=============== =================== ===== ===========================================
Frame store     ``fakeram_256x128`` 16    2 pages x 8 banks. Row r lives in bank
                                          r mod 8 at address (r div 8) x 8 +
                                          (column div 32). Pixel k of a word is
                                          column 32 w + k, in bits [4k+3:4k].
Candidate lists ``fakeram7_256x32`` 4     2 pages x 2 macros. Candidate k is half
                                          k mod 2 of word k div 2 ([15:8] row,
                                          [7:0] column of the half). Word w is in
                                          macro w mod 2 at address w div 2.
Record queue    ``fakeram_256x128`` 1     256-record FIFO with a write buffer and
                                          a read prefetch in flip-flops
=============== =================== ===== ===========================================

The macros have no write mask, and their read data is unknown while
``ce_in`` is low, so read data is used only in the cycle after a read.
A macro read gives its data 218 ps after the clock edge (typical view,
240 ps with the 10% derate of a typical-only view).

4 Units
=======

4.1 Unit list
-------------

The units, their instance names and their sizes are listed below. The
sizes are cells after synthesis, memories included. The plan's
estimates stand beside the counts of run 008, the synthesized netlist
of the release build at commit 7f306dd (four engines, 75,175 cells in all,
of which 21 are macros and 75,154 standard cells, 12,256 of them
flip-flops). The plan's total of about 54,000 cells was an estimate
and is replaced by the measured count, with nothing padded or cut.
Synthesis flattens ``u_regs`` and the reset synchronizers into the
top, so the top-level logic, the pin gates among it, is counted with
``u_regs``.

======================= ==================================================== ======== =========== ==========
Instance                Job                                                  Planned  Synthesized Flip-flops
======================= ==================================================== ======== =========== ==========
``u_ingress``           hit skid buffer, packer, zero fill, candidate         2,000    1,774       471
                        logging and the four candidate macros, page state
``u_roi``               two ROI lists, two candidates a cycle against 16      3,500    5,339       1,132
                        rectangles
``u_match``             candidate read, pairing, hold check, hold buffer      4,000    11,975      2,755
                        of 24, mask drop, dispatch
``u_xbar``              eight bank ports with the 16 frame macros,            12,800   11,668      744
                        arbitration, page select, extraction, clears
``u_engine[e]``         load, seed test, growth, moments, clear, record       7,000    9,804       1,490
``u_recq``              record queue, its macro and the output register       1,000    2,250       551
``u_regs``              register file, counters, register-port crossing,      2,500    2,943       633
                        top-level logic
``u_core_reset``        core reset synchronizer                               small    6           6
``u_reg_reset``         register-port reset synchronizer                      small    4           4
======================= ==================================================== ======== =========== ==========

The engines are instances ``g_engine[e].u_engine`` of a generate loop.

The matcher holds three times the plan's estimate. Its cells in run
008 are listed below by group. The flip-flops are counted by register
in the synthesized netlist, and they match the 2,756 register bits of
the RTL less bit 0 of ``search_count``, which no logic needs. Every
other cell is assigned by the registers that it feeds and is fed by,
so the split of logic shared by two groups is approximate. The kit's
flip-flops have no load enable, so a register that holds its value
takes a multiplexer, and usually an inverter, in its feedback. These
3,897 cells are counted with their registers.

================================ ========================================= ====== ====== ======
Group                            Content                                   Flops  Other  Cells
================================ ========================================= ====== ====== ======
Candidate read and seed queue    pairing state, search parameters, read    290    685    975
                                 index, candidate and result words,
                                 8-entry queue of 20 bits
Check register                   seed at the check, its 12-pixel and       85     304    389
                                 region bounds
Hold check comparators           4 compares of 8 bits with each of 24      0      1,283  1,283
                                 held seeds, 4 busy engines and 4 retired
                                 regions, 128 in all
Hold buffer                      24 entries (row, column, ROI, valid,      1,572  3,580  5,152
                                 checking), waits on 24 entries, 4
                                 engines and 4 retired masks, 276-bit age
                                 triangle
Dispatch decision                eligible entries, oldest by age, seed     0      914    914
                                 select
Engine seeds and dispatch port   busy, 4 seeds, ``disp_*``                 92     113    205
Retired regions                  4 masks of 144 bits with their seeds      644    1,300  1,944
Mask check pipeline              select, offset, mask bit lookup           67     933    1,000
Counter events, shared logic                                               5      108    113
Total                                                                      2,755  9,220  11,975
================================ ========================================= ====== ====== ======

The flip-flops and their load cells alone make 6,652 cells, more than
the plan gave the whole unit. The largest registers are the 576-bit
wait matrix between held seeds, the four returned masks of 144 bits
and the 276-bit age triangle, which hold 1,428 of the 2,755
flip-flops. The candidates themselves are tested against the
rectangles in the ROI unit, not here.

The layout adds cells to the synthesized netlist. Its additions in
run 008, counted in the final DEF by the names that the flow gives its
cells, are listed below. Fillers, well taps, end caps and macros are
left out of the placed count.

===================================================== ========
Cells                                                 Run 008
===================================================== ========
Synthesized standard cells                            75,154
Removed by repair (buffers, inverters, rebuilt gates) -903
Repair buffers for slew, load, fanout and setup       7,690
``scan_en`` tree, built by the same repair            810
Gates rebuilt by timing repair                        433
Hold buffers                                          5,237
Clock tree buffers                                    455
Memory clock tap buffers                              21
Port buffers                                          254
``scan_out`` buffers                                  6
Placed standard cells                                 89,157
Well taps and end caps (not counted above)            10,002
===================================================== ========

Timing repair in global placement adds most of the repair buffers
(8,180), the clock tree stage adds the clock tree, the memory taps,
the port buffers and 4,789 hold buffers, and routing adds the other
448 hold buffers. The ``scan_en`` tree of run 008 holds 810 buffers
and inverters, up to 20 in series behind the pin's port buffer.
Repair replaced two of the eight ``scan_out`` buffers with buffers of
its own. The scan swap replaces each flip-flop in place, so it adds
no cell. The placed count lies far above the requirements' estimate
of about 50,000 instances, because the synthesized netlist alone
holds 75,154 cells. Nothing was cut or padded to meet the estimate.

Synthesis and the layout bar the ``xp`` and ``x1p`` drives of the kit
(cells matching ``*xp*_ASAP7*`` and ``*x1p*_ASAP7*``), as the kit's
layout platform does by default, where the reason given is routing
congestion. The project has no reason of its own beyond that
default. The ``xp`` cells are the drives below x1, 61 of the 202 cells
of each threshold flavour that the flow reads, and among them is every
AOI and OAI cell of three or more inputs except ``AOI211x1`` and
``AOI221x1``. The
``x1p`` cells are ``NAND2x1p5`` and ``NOR2x1p5``, which lie between x1
and x2. Some of them are compared below from the kit's TT Liberty
(RVT). The drive is the rise delay added per fF of load at the
smallest input slew.

=================== ======= ============= ==========
Cell                Drive   Largest input Area
                    (ps/fF) (fF)          (um2)
=================== ======= ============= ==========
``INVxp33``         12.0    0.28          0.0437
``INVxp67``         6.1     0.44          0.0437
``INVx1``           4.1     0.62          0.0437
``NAND2xp33``       12.0    0.35          0.0583
``NAND2xp67``       6.1     0.76          0.0875
``NAND2x1``         4.1     0.99          0.0875
``NAND2x1p5``       2.6     1.53          0.1166
``NAND2x2``         2.1     2.04          0.1458
``AOI211xp5``       11.7    0.52          0.0875
``AOI211x1``        5.8     0.96          0.1750
=================== ======= ============= ==========

The bar costs the netlist its weakest and smallest cells and the step
between x1 and x2 of two gates, and a layout without it has not been
tried. Since no ``xp`` cell is ever used, the kit update's ban on the
weakest AOI and OAI drives met no instance (section 9).

4.2 Common signals
------------------

Every core unit takes ``clk`` and ``reset``, the active-high output of
``u_core_reset``, as a synchronous reset. Units with clock gates also
take ``test_enable`` (``scan_en`` or ``test_mode``), which holds
their gates open in shift mode and throughout test mode. Packed arrays are indexed [engine][bank] where
both occur. ``NE`` is ``NUM_ENGINES``.

4.3 Ingress
-----------

The ingress unit takes hit words behind a two-entry skid buffer whose
ready output comes from a flip-flop. Each buffer entry holds the word's
21 used bits and the seed and neighbour thresholds that ``THRESH``
held at the edge that took the word at the pins. The unit keeps the
state of both pages (free, filling, full, searching) and the threshold
copy, frame number and candidate count of each. A page takes its copy
from the buffer's head when the writer takes the frame's first word,
so the copy is the value of the pins' transfer however long the word
waited (interface specification, section 3.5). The packer holds one 128-bit word. A hit
in the current word is merged into it. A hit in a later word writes the
current word, then writes zero words up to the hit's word, one word a
cycle. The end-of-frame word writes the rest of the page the same way
and then marks it full. Candidates are paired into 32-bit words and
written to the even or odd macro of the page. The signals to the other
units are listed below.

===================== ===== ========= ===================================================
Signal                Dir   Width     Meaning
===================== ===== ========= ===================================================
``seed_thr``          in    4         ``THRESH`` seed threshold
``nbr_thr``           in    4         ``THRESH`` neighbour threshold
``full_valid``        out   1         a full page waits for the search
``full_page``         out   1         that page (the older full page)
``full_frame``        out   8         its frame number
``full_count``        out   11        its candidate count, 0 to 1,024
``full_seed_thr``     out   4         its seed threshold copy
``full_nbr_thr``      out   4         its neighbour threshold copy
``page_start``        in    1         pulse: the search takes the full page
``page_done``         in    1         pulse: the searched page is free again
``page_state``        out   4         [1:0] page 0, [3:2] page 1 (0 free, 1 filling,
                                      2 full, 3 searching)
``cand_rd_en``        in    1         read a candidate word
``cand_rd_page``      in    1         of this page
``cand_rd_odd``       in    1         from the odd macro (word index bit 0)
``cand_rd_addr``      in    8         at this address (word index div 2)
``cand_rd_data``      out   32        the word, in the cycle after ``cand_rd_en``,
                                      straight from the macro through the page mux
``wr_en``             out   1         frame-store write of the writer
``wr_page``           out   1         page being filled
``wr_bank``           out   3         bank, row mod 8
``wr_addr``           out   8         address
``wr_data``           out   128       packed word
``ev_frame``          out   1         counter events: end-of-frame word accepted,
``ev_hit``            out   1         pixel stored,
``ev_hit_drop``       out   1         pixel dropped,
``ev_cand``           out   1         candidate logged,
``ev_cand_ovf``       out   1         candidate dropped past 1,024
===================== ===== ========= ===================================================

4.4 ROI lists
-------------

The ROI unit takes ROI words behind a two-entry skid buffer and fills
two list slots in turn. Each slot holds 16 rectangles, a count and a
frame number, and is closed by the closing word. It compares two
candidates a cycle with the 16 rectangles of the oldest closed list
and registers the result, so a result is seen one cycle after its
inputs. Its signals are listed below.

===================== ===== ========= ===================================================
Signal                Dir   Width     Meaning
===================== ===== ========= ===================================================
``list_valid``        out   1         a closed list waits (the oldest)
``list_frame``        out   8         its frame number
``list_release``      in    1         pulse: the oldest closed list is released
``test_row``          in    2 x 8     candidate rows, [0] first in list order
``test_col``          in    2 x 8     candidate columns
``test_hit``          out   2         registered: candidate inside a rectangle
``test_index``        out   2 x 4     registered: lowest rectangle index that holds it
``ev_rect_drop``      out   1         rectangle dropped past 16
===================== ===== ========= ===================================================

4.5 Matcher
-----------

The matcher pairs the oldest full page with the oldest closed list by
frame number, reads the candidate words of the page in order (one word
of two candidates a cycle), tests them through the ROI unit and keeps
the seeds in order in a small queue. The hold check takes one seed a
cycle. A seed is held when any busy engine's seed, or any seed in the
hold buffer, lies within 12 pixels of it in both row and column. A
held seed enters the 24-entry hold buffer with a mask of the engines
and entries it waits for. Otherwise it is dispatched to the lowest
free enabled engine, and it stays at the check while no engine is
free. An engine counts as free in the cycle of its ``eng_done``, so a
seed that waits at the check is dispatched in that cycle and taken by
the engine in the next. With several engines enabled, the dispatch
latencies of section 4.7 hold for every seed that finds an enabled
engine free when it reaches the check. Candidates outside every
rectangle take one cycle a candidate word and nothing at the check, so
a seed k2 that follows seed k1 in a later candidate word, with no seed
between them, is dispatched (k2 div 2) - (k1 div 2) cycles after it. A
held seed whose mask has cleared is dispatched ahead of new seeds. Its entries' waits on it move to the engine that takes it.

When an engine ends a cluster with a record, the matcher copies the
returned mask and seed, and checks the held seeds against the copy,
one a cycle in a three-stage pipeline. Every held seed under the mask
is dropped as consumed. Later seeds inside that region are held for
the same check, so none is dispatched before it. The engine itself is
free again in the cycle after ``eng_done``. If it ends a second
cluster before the checks of the first are done, the remaining checks
are abandoned, and those seeds are dispatched and dropped by the
engine as consumed, which gives the same records and counts. The search of a page ends when all
its candidates are read and tested, the queue and hold buffer are
empty and every engine is idle. The matcher then releases the page and
the list. The signals are listed below.

===================== ===== ========= ===================================================
Signal                Dir   Width     Meaning
===================== ===== ========= ===================================================
``search_page``       out   1         page under search, stable through the search
``search_frame``      out   8         its frame number
``search_seed_thr``   out   4         its seed threshold copy
``search_nbr_thr``    out   4         its neighbour threshold copy
``engine_en``         in    NE        ``ENGINE_EN``
``disp_valid``        out   NE        dispatch to engine e, only while it is idle
``disp_row``          out   8         seed row (shared)
``disp_col``          out   8         seed column (shared)
``disp_roi``          out   4         ROI index (shared)
``eng_done``          in    NE        pulse: engine e ends its seed, idle from the next
                                      cycle
``eng_cluster``       in    NE        with ``eng_done``: the seed made a record
``eng_mask``          in    NE x 144  with ``eng_done``: the cluster mask, bit 12 i + j
                                      for row offset i - 5 and column offset j - 5
``ev_stale``          out   1         counter events: stale list,
``ev_unpaired``       out   1         page without list,
``ev_roi_seed``       out   2         seeds found this cycle (0 to 2),
``ev_dispatch``       out   1         seed dispatched,
``ev_consumed``       out   1         held seed dropped under a mask,
``ev_hold``           out   1         seed held
===================== ===== ========= ===================================================

4.6 Cluster engine
------------------

Each engine holds the 12 x 12 region, a 144-bit mask and the moment
sums. Its first request at each bank reads one of the region rows 1
to 8, among them the three seed rows, and the rows 0 and 9 to 11
follow. The seed is tested as soon as its rows are in, and a dropped
seed ends with ``eng_done`` five or six cycles after the dispatch.
Otherwise the engine grows the mask one dilation step a cycle with its
stop detect, sums the moments one or two region rows a cycle, clears
the mask's pixels by read-modify-write and offers the record to the
queue. ``eng_done`` follows the last clear and the record's
acceptance. The cycle counts are given in section 4.7.

A region row i is frame row seed row - 5 + i. Its pixels lie in bank
(row mod 8) in one or two words, w0 = max(seed column - 5, 0) div 32
and w1 = min(seed column + 6, 255) div 32. Rows outside the sector are
not read and stay 0. The engine requests each word from its bank, and
the bank port returns the 12 pixels of the word that fall in the
region's columns, as a window whose pixel j is column seed column - 5
+ j, with 0 where the column lies outside the word. The engine ORs the
window into the region row. A clear request names a word and a 12-bit
window mask, and the bank port zeroes those of the masked window
pixels that lie in the word. The signals are listed below.

===================== ===== ========= ===================================================
Signal                Dir   Width     Meaning
===================== ===== ========= ===================================================
``req_valid``         out   8         request to bank b
``req_addr``          out   8 x 8     word address at bank b
``req_clear``         out   8         the request is a clear
``req_mask``          out   8 x 12    window pixels to clear
``req_col``           out   8         seed column, for the window position
``gnt``               in    8         bank b takes the request in this cycle
``rd_valid``          in    8         window of bank b for this engine, two cycles
                                      after its grant
``rd_pixels``         in    8 x 48    window of bank b (shared by all engines)
``rec_valid``         out   1         record offered to the queue
``rec_data``          out   128       record
``rec_ready``         in    1         queue takes the record
``ev_consumed``       out   1         counter events: seed consumed,
``ev_nonmax``         out   1         seed not a maximum
===================== ===== ========= ===================================================

4.7 Fixed latencies
-------------------

The engine's latencies are fixed when it meets no contention, that is
when no other engine requests the same banks and the record queue
takes the record at once. The writer never contends, since it writes
only the page that is being filled. Cycle 0 is the cycle in which the
engine's ``disp_valid`` is high while it is in ``IDLE``, and a count
of n means that the event happens in cycle n. The typical case is a
seed whose region lies in one word a row, with a cluster that the
first growth step completes (two pixels of one word), so the second
step finds no change. The worst case is a region of 12 rows in the
sector whose window straddles a word boundary, so each row takes two
words, with a mask that changes in all 11 steps, reaches the region
border and needs four clears at each bank that holds two region rows.
The cycles of both cases are listed below.

====================================== ================================ ======== ========
Event                                  State or signal                  Typical  Worst
====================================== ================================ ======== ========
Dispatch taken                         ``IDLE`` to ``LOAD``             0        0
Reads granted, one word a bank a cycle ``gnt``                          1 to 2   1 to 4
Windows written into the region        ``rd_valid``                     3 to 4   3 to 6
Seed decision, drop or first step      ``seed_ready`` in ``LOAD``       4        5
Region loaded                          every ``row_pending`` at 0       5        7
Growth steps                           ``step``                         4 to 5   5 to 15
Cycle between last step and moments    ``FINAL``                        none     16
Moments, first row pair to last sum    ``final_now`` to ``finishing``   5 to 9   16 to 25
Clears, first grant to last write-back ``req_clear``, ``write_back``    7 to 8   18 to 25
Record offered                         ``rec_valid`` in ``RECORD``      10       26
Cluster ended                          ``eng_done`` in ``DONE``         11       27
Next dispatch taken                    ``IDLE``                         12       28
Seed dropped                           ``eng_done`` in ``DONE``         5        6
Next dispatch after a drop             ``IDLE``                         6        7
====================================== ================================ ======== ========

The region is loaded 7 cycles after the dispatch at worst, within the
9 cycles that the requirements allow. An engine finishes a cluster and
takes its next seed 28 cycles after the dispatch at worst (12 in the
typical case), within the 40 cycles of the requirements. The row
totals stage of the 1 GHz grade (section 11.2) added one cycle to the
moments and to every later event of a cluster. Each growth
step, with its stop detect, takes one cycle.

The latency testbench (``make latency``) runs isolated worst-case
clusters with each engine alone and with all four enabled, follows each engine's
state, and fails when a cluster without contention needs more than 9
cycles to a loaded region or 40 cycles to a free engine, or when a
growth cycle leaves the mask unchanged and growth goes on. In run 008
it measured 7 cycles to a loaded region, 27 to a free engine (the
snake of 11 steps), 25 to the record offered and 11 growth steps. On
the grade's RTL (run 014) it measured 7, 28, 26 and 11. Its
``decision_cycles`` figure (6) counts to the first cycle after
``LOAD``, one cycle after the decision in the table.

The other cases follow from the same rules. The seed decision comes in
cycle s, which is 4 for a region of one word a row and 5 when the
window straddles two words, and the first growth step runs with it.
Step k runs in cycle s + k - 1, since the rows that it needs are
always loaded by then. A step that adds no pixel is the last one, and
the moments start in its cycle f. When all 11 steps add pixels, the
limit flag is set and a ``FINAL`` cycle follows, so f is s + 11. With
c steps that added pixels, the moment unit takes rows 5 + d and 5 - d
for d from min(c, 6) down to 0, one pair a cycle, and its pipeline
adds three cycles, so the record is offered in cycle f + min(c, 6) + 4.
Clears start in cycle f + 2, and each holds its bank for two cycles
(read, then write-back). A region row takes one clear for each of its
words that holds mask pixels. With m clears at the busiest bank, the
last write-back is in cycle f + 2m + 1. ``eng_done`` follows in the cycle
after the later of the two. A seed that waits is dispatched to the
engine in that cycle, so the engine takes it one cycle later.

The search adds fixed latencies of its own ahead of the dispatch,
which a testbench can see at the ports. They hold with one engine
enabled (``ENGINE_EN`` at 1), no search in progress, an empty record
queue and ``rec_ready`` high. The search of a page starts from the
later of two port events, the end-of-frame word or the closing ROI
word, each counted from the cycle in which the pins take it. A cycle
ends with its rising ``clk`` edge, so cycle r, in which the pins take
a word, ends with the transfer edge, and an event in cycle r + n is
seen at edge r + n. The candidate index k counts from 0 in list
order, and the candidates ahead of the seed must lie outside every
rectangle. The figures after the end-of-frame word hold when the
writer takes that word in cycle c + 1, the cycle after the pins. That
needs every earlier word of the frame taken by the writer in cycle c
or before and the last stored pixel in word 2047 of the page (row
255, column 224 or above). Each figure grows by one for every further
cycle that the word waits in the hit input buffer, and the interface
specification, section 3.6, gives the cycle in which the writer takes
each word. The figures after the closing ROI word likewise hold when
the ROI unit takes that word in the cycle after the pins, and grow by
every cycle that it waits in the ROI input buffer (interface
specification, section 4.2). The latencies are listed below.

==================================== ================== ===================
Event                                After closing ROI  After end-of-frame
                                     word (cycle r)     word (cycle c)
==================================== ================== ===================
List closed (``list_valid``)         r + 2              already
Page full (``full_valid``)           already            c + 3
First candidate word read            r + 4              c + 5
Seed dispatched (cycle 0 above)      r + 10 + k div 2   c + 11 + k div 2
Record at the pins, typical cluster  r + 23 + k div 2   c + 24 + k div 2
Record at the pins, worst cluster    r + 39 + k div 2   c + 40 + k div 2
==================================== ================== ===================

From the closing word the search takes one cycle each in the ROI skid
buffer, the list state, the pairing, the page start, the candidate
macro read, its register, the ROI test, the seed queue, the check
register and the dispatch register. The end-of-frame word takes one
cycle more, since the page turns full a cycle after its last word is
written. The record queue adds three cycles from the engine's
``rec_valid`` to ``rec_valid`` at the pins (write buffer, bypass into
the prefetch, output register).

Every memory read is registered in the cycle after the read, through
its bank or page select, as the requirements ask. Each of these paths
runs from the macro's clock to a register in one cycle. The paths are
listed below.

==================================== ===================================== ==========================================
Macros                               Select after the macro                Register
==================================== ===================================== ==========================================
Frame store, bank b, both pages      page by ``read_page``, word place by  ``u_xbar.g_bank[b].u_port.rd_pixels``
(``u_page0``, ``u_page1``)           ``held_base`` and ``held_addr``,
                                     five-stage shifter
Frame store, clear of bank b         page by ``clear_page``, pixels        write data of the same macro, written in
                                     zeroed by ``held_mask``               the write-back cycle
Candidate lists (four macros)        macro by ``read_page`` and            ``u_match.test_word``
                                     ``read_odd``
Record queue (``u_store``)           source by ``read_pending``, slot by   ``u_recq.prefetch_data``
                                     ``prefetch_tail``
==================================== ===================================== ==========================================

The select inputs all come from registers loaded at the read, so only
the read data itself arrives late. The engines take ``rd_pixels`` into
``region`` a cycle later, which gives the wire from the bank blocks to
the centre column a cycle of its own. None of these paths has a timing
exception. The constraints bound only the register-port crossing and
the reset pins, and carry no multicycle path. The memories are
clocked 40 ps ahead of the registers (section 6.2), which these paths
take as extra time. The worst setup slacks of these paths at SS in
run 008, read by ``make closing-report`` with the sign-off run's
parasitics, are listed below. They are estimates, since the memories
have typical-only timing views.

================================== =============== ===============
Path                               Frozen design   Kit update ECO
================================== =============== ===============
Frame store to ``rd_pixels``       +379.1 ps       +372.3 ps
Candidate list to ``test_word``    +714.6 ps       +701.5 ps
Record queue to ``prefetch_data``  +736.3 ps       +728.8 ps
================================== =============== ===============

4.8 Crossbar
------------

The crossbar has one port a bank, each with the bank's page 0 and
page 1 macros. The writer owns every bank of the page that it fills
and needs no arbitration. The engines share the banks of the search
page through a round-robin arbiter at each bank, and an engine may use
all eight banks in one cycle. Each bank's arbiter grants at most one
engine request a cycle. It grants the lowest-numbered requesting
engine above the engine that it granted last, or the lowest-numbered
requesting engine when none above that one requests. The core reset
sets the arbiter as if the highest engine had been granted last, so
engine 0 wins the first contention. Only a grant changes this state,
so it is kept through cycles without requests, through the write-back
cycle of a clear (in which nothing is granted) and from one search to
the next. An engine requests a bank only for its region rows inside
the sector. The grant follows the requests in the
same cycle and drives the macro's address. In the next cycle the read
data passes the page mux and the window extraction into the bank
port's window register (``rd_pixels``), and the engines take the
window into their region a cycle after that (section 4.7). A clear
reads the word, then writes it back with the pixels zeroed in the next
cycle, so it holds the bank for two cycles and keeps words that two
engines share correct without a write mask. The crossbar's signals are those of the
engines (one set a engine), the writer's ``wr_*`` and
``search_page``.

4.9 Record queue
----------------

The queue takes one record a cycle from the engines by round-robin,
into a write buffer of flip-flops. It writes the buffer to the macro
and reads the macro into a two-entry prefetch, one access a cycle,
reads first while the prefetch has room. The output register loads
from the prefetch whenever it is empty or ``rec_ready`` is high, so
``rec_ready`` drives its load enable directly. The queue counts
``RECORDS``, ``EDGE_RECORDS`` and ``LIMIT_RECORDS`` as records enter.

4.10 Registers and crossing
---------------------------

The register file lives in the ``clk`` domain. The ``reg_clk`` side
registers the request every cycle, and it loads the write flag,
address and data only in the cycle in which the request starts, so
that they stay steady for the core whatever the host drives after
``reg_ack``. The request passes a two-stage synchronizer into the
``clk`` domain. The core performs the access in the cycle in which the
synchronized request is high and its acknowledge is still low,
registers the read data and raises the acknowledge. The ``reg_clk``
side captures the read data when the synchronized acknowledge rises
while the request is high. ``reg_ack`` is set only then, and cleared
only once both the request and the synchronized acknowledge are low,
so an acknowledge still on its way back never starts or ends an
access.

A core reset does not clear the request synchronizer or the
acknowledge. The acknowledge is set only at an edge at which the
core's reset is deasserted, and cleared when the synchronized request
is low, also during a core reset:

.. code-block:: text

   core_ack_next = request_sync and (core_ack or not reset)

An access that was performed before a core reset is therefore not
performed again, and the read data stays as it was until the host has
taken it. An access that waits while the core is in reset is performed
at the first edge after the reset. While it waits, the access cycle
repeats without an acknowledge. Its writes and counter clears are
then overridden by the reset, and the read data register reloads,
which the ``reg_clk`` side cannot capture, since no acknowledge is on
its way. The register-port reset clears the request, and the
synchronizer and the acknowledge follow it within three ``clk``
cycles, also during a core reset. The power-up order of the interface
specification (section 2.2) lets that happen before the core leaves
its reset, so these registers need no reset of their own.

The crossing keeps two properties, which the RTL states as assertions
and every bench run checks. The read data register changes only in a
``clk`` cycle that begins with the acknowledge low
(``read_data_held``). The acknowledge falls only while ``reg_ack`` is
high or after a register-port reset has cleared the request
(``ack_held``). Together they hold the read data from the rise of the
acknowledge until ``reg_ack`` has risen, so the captured word is never
a mixture of two values, which zero-delay simulation alone could not
show.

Release 1.0 cleared the request synchronizer and the acknowledge with
the core reset. A reset between an access and its capture made the
core perform the access again after the reset, and the reloaded read
data could meet the capture of the first acknowledge. Release 1.1
corrects this by an ECO on the routed kit update database (section
10). Its RTL change was kept as ``eco/crossing.patch`` in release
1.1 and is part of ``rtl/`` from the 1 GHz grade on. The
request, acknowledge and reset cross through ``lcrs_sync`` and
``lcrs_reset_sync``, and the data crossings are qualified by them.

4.11 Wrappers
-------------

The wrappers are listed below. Each holds one kit cell or macro, or
one synchronizer.

====================== =========================================================
Wrapper                Content
====================== =========================================================
``lcrs_sram_256x128``  ``fakeram_256x128`` (instance ``u_ram``)
``lcrs_sram_256x32``   ``fakeram7_256x32`` (instance ``u_ram``)
``lcrs_clock_gate``    ``ICGx1_ASAP7_75t_R`` (instance ``u_icg``), test enable on SE
``lcrs_reset_sync``    two-stage synchronizer, logic and port reset registers
``lcrs_sync``          two-stage data synchronizer
====================== =========================================================

5 Floorplan
===========

5.1 Core and die
----------------

The core is sized from the synthesized netlist. Standard cells and
macros together fill 52% of it, and its width is 1.6 times its
height. For a cell and macro area A, the core area is A / 0.52, the
width is the square root of 1.6 A / 0.52, rounded to a multiple of
0.432 um, and the height is the core area divided by that width,
rounded to a multiple of 2.16 um. Rows (0.27 um) and M4 tracks
(0.048 um) coincide every 2.16 um, and sites (0.054 um) and M5 tracks
(0.048 um) every 0.432 um, so both core edges lie on every grid. The
die adds 2.16 um on each side. The size follows each new netlist
until it is frozen by ``core_size`` in ``flow/settings.tcl``.

The 21 macros take 25,281 um2: 17 ``fakeram_256x128`` of 16.72 x
84.00 um and 4 ``fakeram7_256x32`` of 8.36 x 42.00 um. The plan's
6,000 um2 of cells gave a core of 310 x 194 um. The netlist of
run 006 holds 10,254 um2 of cells at the floorplan, so A is
35,534 um2 and the core area 68,335 um2. The width of 330.66 um is
rounded to 330.48 um (765 steps) and the height of 206.78 um to
207.36 um (96 steps). The rounding lowers the utilization a little
below 52%. The figures of run 006 are given below.

======================= =====================================
Figure                  Run 006
======================= =====================================
Core                    330.48 x 207.36 um (68,528 um2)
Die                     334.80 x 211.68 um
Utilization             51.85% at the floorplan
Aspect ratio            1.594
======================= =====================================

The floorplan check (``make flow-check``) fails a utilization more
than one point from 52% and an aspect ratio more than 0.02 from 1.6.

5.2 Regions
-----------

The core is divided into five columns, from west to east, which
follow the data flow from the hit pins to the record pins. The
columns are listed below in die coordinates.

================= ================= ======== =============================================
Column            x (um)            Width    Content
================= ================= ======== =============================================
Ingress strip     2.16 to 27.16     25.00    four candidate macros at the core edge, the
                                             hit pins and the ingress logic
West bank block   27.16 to 119.10   91.94    banks 0 to 3, both pages
Centre column     119.10 to 215.68  96.57    the four engine regions and the register
                                             file, with part of the matcher (run 006)
East bank block   215.68 to 307.62  91.94    banks 4 to 7, both pages
Record strip      307.62 to 332.64  25.02    the record macro at the core edge, the record
                                             pins and the record queue logic
================= ================= ======== =============================================

The strips are 25 um wide in releases 1.0 to 2.2 (section 14.3
gives release 3.0's), and the bank
blocks are built from their macros (section 5.3). The centre column
takes what is left, 330.48 - 2 x 25.0 - 2 x 91.94 = 96.57 um. The
east strip is 0.02 um wider than the west one because the east block
is placed on the site grid from the east. Beside the candidate macros
(8.36 um) the ingress strip keeps 16.64 um for logic. The record
macro leaves 8.28 um between itself and the east bank block.

5.3 Macro placement
-------------------

Every macro has its pins on one long edge (M4). Each macro is placed
so that this edge faces the logic that uses it, and is fixed before
placement. The placement is listed below (lower left corner, die
coordinates).

==================================== ====== ============ ============
Macros                               Orient x (um)       y (um)
==================================== ====== ============ ============
``u_ingress.u_list0_even.u_ram``     MY     2.160        19.44
``u_ingress.u_list0_odd.u_ram``      MY     2.160        62.64
``u_ingress.u_list1_even.u_ram``     MY     2.160        105.84
``u_ingress.u_list1_odd.u_ram``      MY     2.160        149.04
bank 0, page 0 and page 1            MY, R0 27.162        21.60
bank 1, page 0 and page 1            MY, R0 73.656        21.60
bank 2, page 0 and page 1            MY, R0 27.162        108.00
bank 3, page 0 and page 1            MY, R0 73.656        108.00
bank 4, page 0 and page 1            MY, R0 215.676       21.60
bank 5, page 0 and page 1            MY, R0 262.170       21.60
bank 6, page 0 and page 1            MY, R0 215.676       108.00
bank 7, page 0 and page 1            MY, R0 262.170       108.00
``u_recq.u_store.u_ram``             R0     315.900      64.80
==================================== ====== ============ ============

The bank macros are ``u_xbar.g_bank[b].u_port.u_page0.u_ram`` and
``u_page1.u_ram``. The x given for a bank is that of page 0, and
page 1 stands 28.728 um further east. The candidate macros are
mirrored so that their pins face east, into the ingress strip. The
record macro is upright, with its pins facing west, towards the
engines that fill the queue.

Both pages of a bank are served by the same bank port. They stand as
a pair, page 0 mirrored and page 1 upright, so that both pin edges
face a channel of 12 um between them, rounded to 12.008 um on the
site grid. A pair is 16.72 + 12.008 + 16.72 = 45.45 um wide. Two
pairs stand back to back, with 1 um between them (1.046 um on the
site grid), which gives a block width of 91.94 um. The gap keeps the
macros' M4 obstructions apart by the spacing rule. In the first routed
trial of run 005, pairs 0.02 um apart left four M4 spacing
violations.

Each block has two tiers of two pairs. The tier pitch is 84 um plus
the least gap of 2 um, rounded up to the 2.16 um grid, so it is
86.4 um and the tiers stand 2.4 um apart. The tiers are centred on
the core's middle (105.84 um) and snapped to the grid, which puts
them at 21.60 and 108.00 um, 19.44 um above the core's south edge and
17.52 um below its north edge. The candidate macros stand at a pitch
of 43.2 um (42 um rounded up to the grid), 1.2 um apart, centred in
the same way.

5.4 Engine regions
------------------

Each engine has a placement region of its own in the centre column.
The regions are inclusive, so the engine's cells stay inside. Other
cells may enter in the database, but in release 2.0's layout none
does (section 11.6). A cell belongs to engine e when its name carries the
path ``g_engine[e].u_engine``. A gate that synthesis left at the top
level, named by number only, joins an engine when every register and
macro that it feeds belongs to that engine alone.

The regions lie 4 um inside the centre column on each side, from x =
123.10 to 211.68 um (88.57 um wide). They stack from south to north
in engine order between 12 um above the core's south edge and 40 um
below its north edge, a span of 155.36 um, with equal gaps between
them and at both ends. A region is as
tall as its engine's cell area at 45% density requires, rounded up to
a row. Each 1,000 um2 of engine cells takes 25.1 um of height. The low
density leaves room for the repair buffers, which join no region.
The floorplan stage fails when the gaps would be less than 4 um, so
four engines fit while each holds at most about 1,420 um2 of cells.

5.5 Pins
--------

The pins are placed by edge, as listed below. The pins of a vertical
edge are on M4 and those of a horizontal edge on M5.

====== ===================================================== =====
Edge   Ports                                                 Pins
====== ===================================================== =====
West   ``hit_*``                                             34
East   ``rec_*``                                             130
North  ``roi_*``, ``reg_*`` (``reg_clk`` and ``reg_rst_n``    111
       among them)
South  ``clk``, ``rst_n``, ``scan_en``, ``test_mode``,        20
       ``scan_in[7:0]``, ``scan_out[7:0]``
====== ===================================================== =====

``clk`` lies within 5 um of the middle of the south edge (x = 162.40
to 172.40 um), below the centre column. The other pins are spread
along their edge by the pin placer. Each ``scan_out`` pin is driven by
a buffer placed beside it.

5.6 Taps and keep-outs
----------------------

A well tap (``TAPCELL_ASAP7_75t_R``) also serves as end cap at both
ends of every row piece. A row holds a tap every 2D and its neighbours
are offset by D, so the well that two rows share is tied every D. The
farthest point of a well then lies (D - 0.108 um) / 2 from a tap. With
D = 50 um that is 24.9 um, 5 um inside the 30 um rule. The rows at the core's top
and bottom edges get a tap every D.

Logic is kept away from the macros in two ways. A halo of 2 um round
every macro holds no rows. Soft blockages 4 um deep on either side of
both ends of every bank channel keep cells out of the channel mouths,
through which the bank port's wires leave for the centre column. The
M7 obstructions of the track reservation are given in section 8.2.

6 Clocking
==========

6.1 Clock trees
---------------

``clk`` enters at the middle of the south edge and clocks every core
register, the clock gates and all 21 memories. ``reg_clk`` enters at
the north edge and clocks the register-port side of the crossing. Each
clock gets a tree of its own. A clock that the tree builder leaves
without a buffer gets one ``BUFx12f_ASAP7_75t_L`` at its root. The
tree settings are listed below.

====================== ==================================================
Setting                Value
====================== ==================================================
Tree buffers           ``BUFx12f``, ``BUFx8``, ``BUFx6f`` (LVT)
Root buffer            ``BUFx16f`` (LVT)
Target skew            20 ps
Target slew            65 ps at SS, for the 60 ps limit at TT
Wire estimate          M5 resistance and capacitance
Clock routing layers   M4 to M7
====================== ==================================================

Registers are timed from the clock's propagated arrival. Every figure
below is the rising-edge arrival at a clock pin, midway between its
early and late values, as the port budgets count it.

6.2 Memory clock taps
---------------------

The memories are clocked 40 ps ahead of the registers' mean arrival
at SS. The lead gives the memory read, whose data leaves a macro
218 ps after its clock (typical view, an estimate), part of the
cycle back, and takes the same time from the paths into the memories.

The tree builder would put the memories on a tree of their own, far
ahead of the registers, so their clock pins are taken off before the
tree is built. Each memory then gets a ``BUFx12f_ASAP7_75t_L`` of its
own beside its clock pin, because the pin's 25 fF would slow any tree
net that it joined and a long wire to it would break the slew limit.
The buffer takes the input net of a tree buffer within 120 um of the
memory. The tree buffer must lie on the free-running tree, with only
tree buffers between it and ``clk`` and never a clock gate. Among the
candidates, the one is chosen whose arrival lies closest to the aim
less 25 ps for the tap buffer and wire, with 0.1 ps added for each um
of distance to keep the tap wire short. A memory that arrives more
than 8 ps from the aim is tapped again, in up to five passes (three
before release 2.2), with the tree's arrivals read afresh in each.

A tree buffer that takes a tap drives the tap buffer and its wire on
top of its own branch. Every tree buffer that takes a tap is
therefore swapped for the root buffer (``BUFx16f``), and the taps are
then chosen again at the new arrivals. The port registers hang on
branches that carry taps. In run 005, with mid-level ``BUFx6f`` and
``BUFx8`` buffers at the taps, those stages took 49 to 58 ps against
about 41 ps on branches without taps, and the port registers spread
to 67.7 ps from the mean. With the root-size buffers they lie within
20.9 ps of it in run 006 (section 6.3). The stronger stages cost
setup slack at SS. A trial build with the old tap drivers gave
+83.2 ps, against +60.5 ps in run 006.

The arrivals of run 006 are listed below, in ps from the clock port.
The last column gives the largest distance of a pin from the
registers' mean.

======= ====== ================= ====== ====== ====== ====== ========
Clock   Corner Group             Pins   Mean   Low    High   Off mean
======= ====== ================= ====== ====== ====== ====== ========
clk     SS     registers         12,199 329.4  306.1  358.3  28.9
clk     SS     port registers    261    335.9  308.6  341.9  20.8
clk     SS     memories          21     290.7  262.8  307.8  66.6
clk     FF     registers         12,199 206.2  190.5  222.1  15.9
reg_clk SS     registers         57     62.0   61.8   62.3   0.3
======= ====== ================= ====== ====== ====== ====== ========

The memories arrive 38.7 ps ahead of the registers' mean in run 006,
against the aim of 40 ps. Sign-off measured a latency of 308.7 ps and
a skew of 48.2 ps on ``clk``, and a largest clock-pin slew of 46.9 ps
at TT.

6.3 Port registers
------------------

The port budgets count from the mean arrival of ``clk`` or
``reg_clk`` at the registers, not from the clock pin. The port
registers are those that a data input reaches or that reach an
output. The clock, reset and test pins are left out. At every corner
each port register must arrive within 5% of the period or 30 ps of
the mean, whichever is larger, which is 50 ps at 1.000 ns (58.8 ps at
1.176 ns in releases 1.0 and 1.1). The clock tree stage reports every
group against the mean in ``build/flow/reports/cts.txt`` and warns
when the port registers lie beyond the limit. The port skew that
sign-off measured in run 006 (release 1.0) and run 016 (the grade) is
listed below, in ps from the mean.

======= ====== ================ ================ ================
Clock   Corner Run 006, limit   Run 016, limit   Registers over
                58.8             50               (run 016)
======= ====== ================ ================ ================
clk     SS     20.9             31.7             0 of 260
clk     TT     15.2             22.2             0 of 260
clk     FF     12.2             16.8             0 of 260
reg_clk SS     0.4              0.4 (limit 500)  0 of 52
reg_clk TT     0.4              0.4 (limit 500)  0 of 52
reg_clk FF     0.5              0.5 (limit 500)  0 of 52
======= ====== ================ ================ ================

In run 005 the ``clk`` port registers spread to 67.7 ps at SS (132 of
259 over), which led to the root-size tap drivers of section 6.2.

6.4 Clock gates and test enable
-------------------------------

The clock gates are the ``ICGx1_ASAP7_75t_R`` cells of
``lcrs_clock_gate``, instantiated in the RTL, 10 up to release 2.1 and
234 from release 2.2 on (section 13.3). ``scan_en`` or
``test_mode`` at 1 drives their test enable (SE) and holds them open.
The layout adds no clock gate, since ``ICG*`` is barred from its
repair. The clock gates' own pins are left out of the registers'
mean, and no memory is tapped behind a gate.

6.5 Scan chains
---------------

Every ``DFFHQNx`` flip-flop is swapped for the ``SDFHx`` scan
flip-flop of the same drive and threshold flavour after the
floorplan. The scan inputs are tied low until global placement, and
the chains are then stitched by location. The chains are listed below
with their lengths in run 006.

========== ============ ============================= ============
Chains     Clock        Members                       Length
========== ============ ============================= ============
0 to 6     ``clk``      core flip-flops, one stripe   1,743 (five),
                        of the die each               1,742 (two)
7          ``reg_clk``  register-port flip-flops      57
========== ============ ============================= ============

The seven core chains take vertical stripes of the die from west to
east, in the order of their pins along the south edge, with lengths
that differ by one at most. Each chain runs north through the west
half of its stripe and back south through the east half. From
release 3.0 on, the flip-flops behind one clock gate follow each other
within a chain, and the gates' groups follow in the order of their mean
place along that path (section 14.6). The
``reg_clk`` flip-flops form chain 7 alone, so that no chain crosses
between the clocks and none needs a lockup latch. Its ports
``scan_in[7]`` and ``scan_out[7]`` are timed on ``reg_clk``.

A chain must not end on the first stage of a synchronizer, whose
output would then reach a port. The last other flip-flop of such a
chain is moved to its end. Each flip-flop passes its inverted output
(QN) to the next scan input, so the data inverts at every stage. A
``BUFx4f_ASAP7_75t_R`` is placed at each ``scan_out`` pin, to keep
the port's load off the functional net of the last flip-flop; in run
008 timing repair later replaced two of them with buffers of its own.
The stitch stage would build a ``scan_en`` tree of
``BUFx4f_ASAP7_75t_R`` with at most 24 loads a buffer, but repair in
global placement has already buffered the net by then, so the stage
keeps that tree. In run 008 it reached the 12,257 loads through 810
buffers and inverters, up to 20 in series, with at most 45 loads a
buffer. Shift runs at 100 MHz, so the depth costs nothing that
matters. The scan shift run passed on all eight chains of run 006.

7 Power grid
============

7.1 Grid
--------

The grid runs from the cell rails on M1 and M2 to a mesh on M8 and
M9. Its layers are listed below. VDD and VSS alternate on every strap
layer.

====== ========== ========= ================================== ==========
Layer  Direction  Width     Pitch                              Nets
====== ========== ========= ================================== ==========
M1, M2 horizontal 0.018 um  every row (rails)                  VDD, VSS
M5     vertical   0.12 um   5.376 um a pair, 0.072 um apart    VDD, VSS
M8     horizontal 0.288 um  5.4 um a net, the nets 2.7 um      VDD, VSS
                            apart
M9     vertical   2.0 um    12.5 um a net, the nets 6.25 um    VDD, VSS
                            apart, block pins
====== ========== ========= ================================== ==========

The M5 pitch is 84 M7 tracks, a multiple of three, and each M5 strap
is centred on an unreserved M7 track. The via stacks from M5 to M8
then never meet a reserved track (section 8.2). The stacks are one cut
wide, on the M7 track grid, with a cut pitch of 0.34 x 0.08 um, since
the default cuts between M6 and M7 stand too close for the kit's
rules. They land on M6 as wide as the M8 strap, and the kit's only
wide via from M5 to M6 needs 0.288 um there, which sets the M8 width.
M8 and M9 are joined with a cut pitch of 0.114 um. The memories'
supply stripes run across them on M4 and meet the M5 straps through a
grid of their own with a halo of 2 um. The kit gives M8 and M9 no
resistance, so the flow sets 0.0084 and 0.0089 ohm a square for its
own analysis. The power grid stage fails if either net is not
connected.

7.2 Feed points
---------------

The block is fed at points on its M9 straps. Every fourth M9 strap of
each net takes a point every 50 um along its length, centred on the
strap, which gives each net a 50 um grid of 28 points (VDD at x =
11.535 + 50 k um, VSS at x = 5.285 + 50 k um, both at y = 30.84,
80.84, 130.84 and 180.84 um). Releases 1.0 and 1.1 had M9 straps of
1.6 um at 25 um a net, fed on every other strap at x = 20.91 + 50 k
(VDD) and 8.41 + 50 k um (VSS), at the same y. The power grid stage writes them to
``build/flow/power_sources.toml``. The committed copy is
``signoff/lusaka_crs_power.toml``, and sign-off fails when the two
differ.

7.3 IR drop
-----------

The static drop on each supply net must stay within 3% of the supply.
It is judged at the power of the workload run, to which the sign-off
configuration adds 1.5 mW for each ``fakeram_256x128`` and 0.5 mW for
each ``fakeram7_256x32`` (27.5 mW for the 21 macros). The macro powers
rest on the memories' typical-only views and are estimates. In
run 006 the block took 92.6 mW, of which 78.3 mW in the macros (an
estimate). The worst drop was 19.0 mV (2.71%) on VDD and 14.1 mV
(2.02%) on VSS.

In a hierarchy the drops of the levels add, so the drop limit must be
shared between them. The project states no share for this block. The
sign-off configuration gives the block the whole 3%, measured from
its own M9 feed points. The block's own drop was measured at 19.0 mV
in run 006, and the top level must allow for it. The concentrator's
grid must keep its drop up to the block's M9 straps within its total
limit less 19.0 mV, and feed the straps at least as densely as
section 7.2 does. A sparser feed raises the block's drop, which must
then be judged again.

8 Layers and routing
====================

8.1 Layer use
-------------

Signals may use M1 to M7 and supplies M1 to M9, by the sign-off
limits. The router is given M2 to M7 for signals and M4 to M7 for
clocks, so M1 carries only the cells' own pins and the rails. The use
of each layer is listed below.

====== ============================================================
Layer  Use
====== ============================================================
M1     cell pins and rails
M2, M3 signals, rails on M2
M4     signals, clock, pins of the west and east edges, memory pins
M5     signals, clock, pins of the north and south edges, straps
M6     signals, clock
M7     signals and clock on two tracks of every three
M8, M9 power only, block power pins on M9
====== ============================================================

8.2 M7 track reservation
------------------------

Every third M7 track is left free for the top level's routes across
the block. The M7 tracks have a pitch of 0.064 um from x = 0.016 um,
and the tracks whose index is 2 modulo 3 are reserved (x = 0.144 +
0.192 k um). Every reserved track that lies wholly inside the core's
x range, from x = 2.256 to 332.496 um, gets an obstruction of the
track's width (0.032 um) over the full core height. That makes 1,721
tracks, a third of M7. The obstructions are made after the power
grid, because the grid generator drops any via stack whose outline
comes near one, and the one-cut stacks fit between them.

The reservation is checked at every stage that touches it. The power
grid stage fails
if any power shape or via metal touches a reserved track. The routing
stage, the repair stage and the kit update count the M7 obstructions
before and after routing and fail if any is gone. ``make route-check``
(``flow/check_reservation.py``) reads the final DEF and fails if a
reserved track lacks its obstruction or any signal wire or via metal
on M7 touches one. In run 006 all 1,721 obstructions were kept, and
none of the 12,373 signal pieces on M7 lay on a reserved track.

8.3 Routing
-----------

Global routing keeps part of each layer's capacity back, as listed
below. The lower layers lose capacity to pin access. M6 and M7 keep
all of theirs, since the obstructions already take a third of M7.

===== ===================
Layer Capacity held back
===== ===================
M2    40%
M3    25%
M4    10%
M5    5%
M6    0%
M7    0%
===== ===================

M4 is held back only over the memories' pin edges and within 4 um of
them (section 14.9), and keeps its whole capacity elsewhere.

The design is routed globally with up to 100 congestion iterations,
repaired on the global routes (setup with a 10 ps margin at SS, hold
with a 12 ps margin at FF, at most 80% utilization) and routed
globally again before detailed routing. Hold keeps a margin because
sign-off reads hold at the scan inputs a few picoseconds worse than
the flow's extraction at FF (section 14.6 gives the margin's
derivation). The fillers come in each
threshold flavour, to continue its implant. The kit states no antenna rules. A
route with overflow after the second global route, whose guides
detailed routing follows, router violations or a lost obstruction is
saved under another name and the stage fails. The first global
route's overflow is reported, since it only times the repair. In run 006 there was
no overflow after the second global route (M7 at 5.95% of its
resources) and no router violation.

8.4 Repair after routing
------------------------

A repair stage follows routing. It removes the fillers, estimates the
routed nets from an incremental global route, and repairs slew,
capacitance and fanout with 10% of each limit kept in hand. The
margins cover what extraction adds to the estimate. Every cell that
kept its master is locked while the new and resized cells are
legalized. The nets on their pins lose their wires and are routed
again, globally and in detail. The stage then places the fillers,
writes its DEF, extracts the parasitics, and keeps
its database (``build/flow/repair.odb``) only when no slew,
capacitance or fanout limit is broken and the M7 obstructions are
all there. In run 006 the routed design broke no slew, capacitance
or fanout limit, so the stage changed no cell and routed no net again.
After extraction, setup at SS held +52.9 ps and hold at FF +16.6 ps.
On trial settings with 20% margins the stage added two buffers and
routed four nets again without a router violation, and with a slew
limit of 150 ps it failed and kept no database.

8.5 ECO stage
-------------

An ECO stage on the routed database (``flow/eco.tcl``) closes the
flow. It extracts the routed layout and adds minimum port delays
counted from the register nearest the mean arrival at FF, since
sign-off times each corner in a session of its own and a session of
both corners takes a register near the mean at both. It repairs setup
below 25 ps and hold below 10 ps, places only the new and resized cells
and routes only their nets again, as the repair stage does. It then
swaps SLVT cells with setup slack to spare for their LVT twins
(section 11.3) and writes the final DEF and netlist and its database
(``build/flow/eco.odb``). It fails on a router violation or on setup
or hold still negative. In run 016 it added 153 hold cells, routed 295
nets again without a router violation, and swapped 2,800 SLVT cells.

9 Kit update
============

9.1 Changes
-----------

A late update of the kit bans some cells and raises the wire
capacitance. The changes are listed below.

================================= ===================================================
Change                            Extent
================================= ===================================================
Banned cells                      every SLVT flip-flop, and the lowest drive of each
                                  AOI and OAI function with three or more inputs,
                                  in each threshold flavour
Wire capacitance                  coupling and fringe capacitance 12% higher on M2
                                  to M7, in the extraction rules and in the layer
                                  RC of the estimates
Wire resistance                   unchanged
================================= ===================================================

9.2 Derivation
--------------

``flow/derive_kit.py`` derives the update from the installed kit, so
that it names only cells and layers that exist. It reads the kit's TT
Liberty files. A cell with a flip-flop group whose name ends in
``_ASAP7_75t_SL`` is an SLVT flip-flop. The AOI and OAI cells are
grouped by function and flavour, and the weakest drive of each group
with three or more inputs is banned. It scales the capacitance
columns of the over, under, over-under and diagonal tables of M2 to
M7 in the kit's extraction rules by 1.12, and the capacitance of M2
to M7 and of the signal and clock wire estimates in the kit's layer
RC script. It writes ``banned_cells.txt``, ``rcx_patterns.rules`` and
``setRC.tcl`` to ``build/kit``, and fails when it finds no cell to
ban, scales no capacitance entry, or scales other than eight layer RC
lines.

9.3 ECO stage
-------------

Sections 9.3 to 9.5 and 10 describe the ECOs of releases 1.0 and 1.1,
whose scripts and targets are those of commits 7f306dd and 7ae8568.
``make release-1.0`` and ``make release-1.1`` rebuild them in a
checkout of their own. The 1 GHz grade uses the update from synthesis
on (section 11).

``make eco`` runs ``eco/kit_update.tcl`` on the frozen database, the
repair stage's ``build/flow/repair.odb``, and writes every result to
``build/eco``. It loads SS and FF, applies the kit's layer RC and then
the update's, and bars the banned cells. Every banned instance is
swapped in place: an SLVT flip-flop for its LVT twin, and a weakest
AOI or OAI cell for the next drive of its function and flavour that
the flow may use. The stage then repairs the design at the raised
capacitance as the repair stage does (section 8.4), with setup and
hold repair added, reroutes only the nets of new, resized or moved
cells, and places the fillers again. It fails if a banned instance is
left, a router violation or a limit violation remains, or an M7
obstruction is gone. The ECO's GDS is merged from its own DEF.

9.4 What stays identical
------------------------

The ECO keeps the die, the rows, the pins, the power grid and the
macro placement of the frozen layout, and the function of the
netlist. ``make eco-check`` compares the ECO's DEF with the frozen
one (``eco/check_frozen.py``). It fails if the die or row lines, the
pin section or the special-net section differ, if any macro changed
master, position or orientation, or if a banned instance remains.
It also runs the M7 reservation check on the ECO's DEF.

9.5 Sign-off of the update
--------------------------

The ECO has a sign-off configuration of its own, run by
``make eco-signoff``. It takes the same limits, feed points and
common settings as the frozen design, reads the ECO's DEF and GDS,
and extracts every corner with the updated rules. Equivalence is
proved against the frozen design's synthesized netlist, since the ECO
changes no function. The ports, logic, pins, pin order and outline
are held to the frozen DEF. In run 007 the frozen layout held no
banned instance, the ECO stage repaired setup at SS from +46.2 ps
(frozen layout, updated rules) to +74.5 ps in the flow's extraction,
and the whole sign-off passed with setup at SS +76.6 ps and hold at
FF +18.2 ps.

10 Crossing ECO
===============

10.1 Base
---------

Release 1.1 corrects the register-port crossing (section 4.10) on the
routed kit update database of release 1.0, by an ECO and not by a new
layout. The frozen RTL and the flow stay as they are, so ``make``
rebuilds both databases of release 1.0. Their flow is deterministic at
a fixed thread count, and ``make crossing-base`` fails unless the
rebuilt routed DEF files equal the checksums in ``eco/base.md5``,
taken at ``THREADS=8``. The RTL of release 1.1 is the frozen RTL with
``eco/crossing.patch`` applied to a copy in ``build/crossing/rtl``,
which ``design_crossing.json`` describes. Its synthesized netlist, from
the frozen design's script and settings, is the reference of the
equivalence checks. The old-kit database is not changed.

10.2 ECO stage
--------------

``make crossing`` runs ``eco/crossing_eco.tcl`` on
``build/eco/kit_update.odb`` and writes every result to
``build/crossing``. It times the base with the updated kit, finds the
crossing's registers by name and the gates that load them by their
connections, and checks that those gates are what the frozen netlist
made of the old RTL and that their reset input comes from the core
reset register. The changes are listed below.

================================ =================== ====================================
Register                         Gate removed        Gate added
================================ =================== ====================================
``u_request_sync.stage[0]``      NOR2 with the core  INVx1 from the request register's QN
                                 reset
``u_request_sync.stage[1]``      NOR2 with the core  INVx1 from stage 0's QN
                                 reset
``core_ack``                     AND2 of             AOI21x1 of core_ack's QN and the
                                 ``request_sync``    core reset, with stage 1's QN
                                 and not reset
================================ =================== ====================================

Each new cell takes the place of the gate that it replaces, and every
other instance is locked while the placement is legalized, so only
new cells could move. The three registers take the names that the
synthesis of the new RTL gives them, since the equivalence checks pair
registers by name. Only the nets on the pins of removed and added cells
lose their wires, and the global and detailed routers take them up
again incrementally, and the detailed router repairs their spacing
violations. Fillers are placed again. The stage has no timing repair of
its own. It extracts the result with the updated rules and fails on a
router violation, a slew, capacitance or fanout violation, negative
slack, a banned cell, a resized cell or a lost M7 obstruction, so a
repair would be added as a further scripted step if one were needed.
It reports the instances added, removed, resized, moved and renamed,
the nets rerouted and the timing of the paths into the three registers
before and after the change.

10.3 Checks
-----------

``make crossing-check`` compares the ECO's DEF with the base with
``eco/check_frozen.py``. Die, rows, pins, power grid and macro
placement must be identical, no banned cell may appear, and at most
six standard cells may be added, removed, moved or resized. The M7
reservation check runs on the ECO's DEF. The sign-off configuration
``signoff/lusaka_crs_crossing.toml`` has the locked limits, the
updated kit's extraction rules at every corner, ``[frozen]`` against
the base DEF for ports, pins, pin order and outline, and two faults
that must make the bench fail. The first puts the release 1.0
register file back, the second clears the acknowledge with the core
reset again while the assertions stay.

11 1 GHz grade
==============

The 1 GHz grade is the same block re-implemented at a ``clk`` period of
1.000 ns in ``func``, on the updated kit of section 9 from the first
synthesis, in the die and pin order of release 1.1. Every other target
is unchanged: 35 ps and 8 ps of uncertainty, the port budgets in
picoseconds, ``reg_clk`` and scan shift at 100 MHz, the layers and the
M7 reservation, 32% of SLVT and 3% of static drop a rail. Its RTL
starts from release 1.1's. This section is the plan of the grade,
written from the trial of run 013 before any RTL change.

11.1 Trial
----------

Run 013 synthesized the release 1.1 RTL on the updated kit at
1.000 ns and placed it on the release 1.1 floorplan, with scan, clock
gates, the 5% derate and the uncertainty in. Its placed figures at SS
are listed below.

================================== =====================================
Figure                             Run 013, placed
================================== =====================================
Synthesized cells                  74,651, of them 12,256 flip-flops
Standard cells placed              93,395
Worst and total negative slack     -75.5 ps, -2,220.9 ps
Failing endpoints                  319: 301 ``u_match``, 8 ``u_xbar``,
                                   5 ``u_roi``, 1 in each engine, 1
                                   ``u_recq``
SLVT share                         3.9% of the standard cells
Global route overflow at placement 31 gcell edges
================================== =====================================

The worst path of each unit that fails, and of each port group, is
listed below (slack in ps; levels after the launching register; cell
delay with the clock-to-output, in ps).

================= ======= ====== ===== ===== ==========================================
Endpoint unit     Slack   Levels Cell  Wire  Path
================= ======= ====== ===== ===== ==========================================
``u_xbar``        -75.5   8      668   166   ``u_ingress.wr_data`` to the write data
                                             of a bank 6 macro
``u_roi``         -33.4   15     870   27    ``read_slot`` to ``test_hit``
engine 1          -30.3   15     844   2     ``pair_difference`` to ``first``
``u_match``       -17.2   22     780   64    ``lookup_row_index`` to ``wait_entry``
engine 3          -9.5    24     843   3     ``square_inner`` to ``mxx``
``u_recq``        -5.9    13     713   120   ``store_count`` to ``buffer_valid``
``hit_`` ports    +120.5  5      243   18    ``hit_valid`` to the hit skid buffer
``roi_`` ports    +100.1  0      90    3     port reset to ``roi_ready``
``rec_`` ports    +139.6  5      258   49    ``rec_ready`` to ``rec_data``
================= ======= ====== ===== ===== ==========================================

The trial was also taken through the tree, routing and repair without
a change. Repair closed it at +2.2 ps of setup at SS and +9.9 ps of
hold at FF in the flow's extraction. Its worst path then ran from
``roi_data`` into the ROI skid buffer, behind an input buffer and two
hold buffers, as in release 1.1. The margin is too small for
sign-off's own extraction, so the paths above are fixed in the RTL.

11.2 RTL changes
----------------

Each path is fixed as listed below. Only the moments stage costs a
cycle. Hits, ROIs and the register port keep their cycles at the
ports, and a record leaves one cycle later.

=============================== ====================================== ============================
Path                            Change                                 Cycles
=============================== ====================================== ============================
Writer to the banks 4 to 7      The writer's registers are duplicated, none; the same write cycle
                                one copy for banks 0 to 3 and one for
                                4 to 7, so that each is placed near
                                its own banks
ROI read slot to the test       One copy of ``read_slot`` for each     none
                                rectangle's selects (16 copies)
Moments row sums                A row totals stage: the offset and the +1 cycle in ``SUM`` for every
and accumulators                square are each summed in two parts,   cluster
                                added in the new stage, and each
                                accumulator adds three terms
Matcher mask lookup             Engine, row and column are decoded     none
                                one-hot in the offset stage
Hit and ROI skid buffers        The data registers load on the         none
                                registered ready and the entry flags,
                                never on ``in_valid``
Record queue count              none; left to placement and repair     none
=============================== ====================================== ============================

The moments stage moves the end of ``SUM``, the record and the next
dispatch one cycle later. Against the fixed latencies of section 4.7,
the worst cluster takes 28 cycles from dispatch to the next dispatch
(limit 40), the typical one 12, and the region is still loaded 7
cycles after the dispatch (limit 9). A seed that is dropped does not
reach ``SUM`` and keeps its 6 cycles. Each cluster holds its engine
one cycle longer. Where clusters run one after another, behind the
hold rule, that is one cycle more a cluster. The workload run gives
8.16 cycles a cluster on the grade's RTL, against 7.98 on release
1.1's (run 011). A record leaves one cycle later than in release 1.1, and
the interface specification fixes no cycle count for it.

The row totals stage lies inside the engine and runs while the engine
is in ``SUM``, overlapped with the clears, which start two cycles
after the mask is final (section 4.7). A cluster is in progress
through it, and the matcher receives the mask when the engine ends,
as before. The duplicated writer and the read slot copies load the
same values in the same cycles as the single registers did, take the
core reset alike, and change no cycle and no order. The skid buffer's
head register still loads in the cycle in which it is emptied, so a
port keeps its rate of one word a cycle.

11.3 Threshold voltages
-----------------------

Synthesis maps logic to RVT, LVT and SLVT and flip-flops to RVT and
LVT, since the update bans every SLVT flip-flop. The clock tree uses
LVT buffers. Repair may change the flavour of a cell. The ECO stage,
after the last repair, gives each SLVT cell whose worst setup slack at
SS is above 40 ps its LVT twin of the same footprint, which needs no
new routing. The swaps go in batches of 200, worst slack last, and a
batch that takes the worst setup slack below 25 ps, or below the
figure before the step where that is lower, is undone. The SLVT share
is measured on the routed DEF by ``make check-layout`` against the
limit of 32%. Leakage comes from sign-off's power check. The figures
of the grade are listed below.

=================================== =================== ===================
Figure                              Release 1.1 (011)   Grade (run 016)
=================================== =================== ===================
SLVT cells before the step          n/a                 3,712 (3.65%)
SLVT cells after the step           1.3% (run 008)      912 (1.0% of 91,591)
Leakage at TT                       2.74 mW             2.75 mW
Total power, workload at TT         92.73 mW            109.53 mW
=================================== =================== ===================

The step swapped 2,800 cells and undid 912, and the grade's leakage
stays at release 1.1's although it has 2,234 more placed cells.

11.4 Clock tree
---------------

The port budgets count from the mean arrival of ``clk`` at the
registers. At 1.000 ns an ROI input leaves 325 ps inside the block
after 640 ps of external delay and 35 ps of uncertainty, less the
setup time and the amount by which the capture register is clocked
before the mean. The port registers are therefore held to the tree's
target skew of 20 ps around the mean, within sign-off's port skew
limit, and the input paths are shortened in the RTL (section 11.2)
rather than by skew. A register clocked later would gain setup time
on its input but lose as much again to hold buffers at FF. Hold at FF
has 8 ps of uncertainty, and the memories' clock pins are meant to stay
40 ps ahead of the registers' mean arrival for their 50 ps hold. In
release 2.0's layout at SS, bank 7's memory clock pins arrive 28.1 and
29.0 ps before the registers' mean, and the bank 7 arbiter register
that starts the five worst setup paths arrives 5.0 ps after it. The
remaining 44.4 ps of those paths' 77.6 to 78.4 ps of clock skew is the
timing derate between the late launch and the early capture over
about 330 ps of insertion delay (``eco/skew_split.tcl`` of release
2.1, run 018, and
design review row M6.2). Useful skew is
not used. The insertion delay follows from the tree and is carried
into the timing models.

11.5 Power grid
---------------

The current rises with the clock, 1/0.85 times release 1.1's for the
same energy a cycle. Run 013 read the release 1.1 grid at 1.000 ns
with the workload and the macro power scaled to 1 GHz (1.765 mW for
each ``fakeram_256x128`` and 0.588 mW for each ``fakeram7_256x32``):
the block took 108.5 mW, and VDD dropped 22.2 mV (3.17%), over the
limit, and VSS 16.6 mV (2.38%). The worst drop lay at the candidate
macros in the ingress strip, as in release 1.1.

The share of each layer was read by running sign-off's drop analysis
of that database again with one layer's resistance halved at a time.
Sign-off takes 0.401 ohm a square for M8 and M9, so these two straps
carry most of the drop. The results are listed below.

====================================== ==========
Resistance halved                      VDD drop
====================================== ==========
none (release 1.1 grid)                22.2 mV
M8                                     17.4 mV
M9                                     18.4 mV
M8 and M9                              13.7 mV
vias from M5 to M9                     20.5 mV
M5                                     21.5 mV
M1 and M2 rails with their vias        22.0 mV
vias from M2 to M5                     22.0 mV
====================================== ==========

M8 cannot grow wider than 0.288 um, which the wide via from M5 to M6
under its stacks sets (section 7.1), and twice as many M8 straps put
a via stack at twice as many M5 crossings. Those stacks take M6
tracks beside every M5 strap, and in a trial layout the global router
then found a track short in the band below the west bank block, where
the matcher's cells spill. The grade therefore keeps release 1.1's M5
and M8 straps and strengthens M9 alone. M9 straps are 2.0 um wide,
the kit's widest, at 12.5 um a net, twice release 1.1's count. Halving
M9's resistance took the drop from 22.2 to 18.4 mV in the analysis
above, and the grade's straps give 2.5 times release 1.1's M9
conductance. Every fourth M9 strap of a net takes the feed points, so
they stay 50 um apart a rail, and the top level's bump pitch does not
change. The M7 reservation is untouched, since nothing changes below
M8.

11.6 Spare cells
----------------

Spare cells serve metal-only ECOs. They are placed in groups beside
the units that they could serve: the ingress strip, each bank block,
the ROI unit, the matcher, the register file, each engine and the
record strip, eleven groups in all. A group holds two ``INVx2``, two
``NAND2x1``, two ``NOR2x1``, one ``AOI22x1``, one ``OAI22x1``, one
``AO22x1`` as a multiplexer, and one plain ``DFFHQNx1`` (RVT), 110
cells in all. The inputs of a group are tied low by two tie cells of
its own, and the outputs are left open. The spare flip-flops are
clocked by ``clk``, since a metal-only ECO cannot add a clock tree
branch, and are not scan cells, so they lie on no chain. The groups
are inserted after scan stitching, at the mean place of their unit's
cells, legalized with the other cells, and marked so that no later
repair removes or changes them. Their names start with ``spare_``
and name the group (``spare_match_nand2x1_2``). The groups stand as
listed below, in run 016's layout (x and y of the cells' corners, in
um).

========= ========================== =============== ===============
Group     Unit                       x               y
========= ========================== =============== ===============
ingress   ``u_ingress``              92.5 to 92.8    112.6 to 115.3
west      banks 0 to 3               92.5 to 92.7    79.1 to 81.5
east      banks 4 to 7               211.7 to 213.4  82.3 to 83.4
roi       ``u_roi``                  23.9 to 24.8    159.0 to 161.5
match     ``u_match``                153.3 to 154.3  169.3 to 169.8
regs      ``u_regs``                 206.6 to 207.6  198.2 to 199.0
engine0   engine 0                   164.1 to 168.4  52.1 to 52.4
engine1   engine 1                   164.5 to 168.6  89.9 to 90.7
engine2   engine 2                   164.1 to 167.7  91.5 to 92.1
engine3   engine 3                   164.4 to 168.0  129.3 to 130.1
recq      ``u_recq``                 287.6 to 288.4  86.7 to 88.3
========= ========================== =============== ===============

The mean place of a unit lies where its cells gather most, so the
ingress group stands in the west bank block, near the writer copy of
banks 0 to 3, and the ROI group near the ROI registers at the west end
of the north band.

The engine groups do not stand at their engine's mean place. The
engine regions span y = 17.13 to 51.96, 54.93 to 89.76, 92.73 to
127.56 and 130.53 to 165.36 um (section 5.4), and each engine's cells
gather at the middle of its own region (mean y = 36.0, 72.8, 109.4 and
146.2 um at detailed placement). The regions are inclusive in the
database, but in release 2.0's layout no cell that belongs to no
engine lies inside one, and the spare groups, which belong to none,
were legalized on the first rows outside them. Each engine group
therefore stands beside its own region, at its edge: engine 0's at
the north edge of region 0, engine 1's at the north edge of region 1,
engine 2's at the south edge of region 2 and engine 3's at the south
edge of region 3. The groups of engines 1 and 2 share the 3 um channel
between regions 1 and 2, about 1 um apart, and each group lies up to
about 35 um from the far end of its own region (design review row
M6.1). The spares serve no function until an ECO wires
them, which is the one exception to every cell serving the function.

12 Register-port reset ECO
==========================

Release 2.1 is release 2.0 with the register-port reset window of
interface specification section 7.2 closed by a metal-only functional
ECO on release 2.0's routed layout. Every cell stays where it is, with
its size and threshold voltage. Only connections, wires and vias
change. From release 2.2 on the fix and the assertion are part of
``rtl/lcrs_regs.sv``, and the window sweep of section 12.6 is the
project's own check ``make reset-window``, with the sweep kept as
``tests/cases/reset_window/bench.patch``. The ECO stage below is that
of release 2.1's commit.

12.1 RTL fix
------------

The held write flag, address and data of the register port
(``access_write``, ``access_addr``, ``access_low`` and
``access_nbr_thr``, 17 flip-flops on ``reg_clk``) lose their reset.
They load when a request is registered outside the register-port
reset and hold otherwise:

.. code-block:: text

   load  = reg_req and not request and not reg_reset
   field = load ? pin : field

A register-port reset then clears the request register alone, and the
core, which still sees the request for up to two ``clk`` cycles, reads
fields that do not change. The patch ``eco/rtl.patch`` also adds the
assertion ``fields_held``: the fields must be stable at every ``clk``
edge at which the synchronized request is high and the core's
acknowledge is low, which are the edges at which the core can sample
them. In zero-delay simulation release 2.0's fields clear in one step,
so its fault shows at the ports only as a lost write, and the
assertion makes the cause visible in every run. ``eco/bench.patch``
extends the ``reg_reset`` run with a sweep of the window (section
12.6). ``rtl/`` and ``tb/`` stay release 2.0's, and make applies both
patches to a copy in ``build/eco/src``, which ``eco/design.json``
describes.

12.2 Gate-level form
--------------------

Synthesis of release 2.0 built each field's next state from one
``AO32x1`` select gate of two AND terms, the port pin with the load
select and the field's own output with the hold select. The load
select is ``_6951_`` (``AND3x2``) of the reset's inverse, the request
register's inverse and ``reg_req``. The hold select is ``_6953_``
(``AOI21x1``, LVT), which computed NOT((not request and reg_req) or
reg_reset), so that the reset cleared both terms. The fix needs the
hold select to be NOT(load select). Moving two inputs of ``_6953_``
to the load select's net gives exactly that, since NOT((A1 and L) or
L) = NOT L. The changes are listed below.

============== ============================ ============================
Pin            Before                       After
============== ============================ ============================
``_6953_/A2``  ``net10797`` (``reg_req``)   ``_4496_`` (load select)
``_6953_/B``   ``_4497_`` (reset)           ``_4496_`` (load select)
============== ============================ ============================

``_6953_/A1`` stays on the request register's inverse, and the hold
select's output net with its 17 loads is unchanged. The hold select
and the load select stand in neighbouring rows about 0.3 um apart, so
the load select's net gains 0.38 um of wire (29.76 to 30.14 um), and
the two nets that lose a load lose their branches to it (``_4497_``
3.02 to 2.59 um, ``net10797`` 5.37 to 5.24 um). No spare cell is used.
The first plan wired a spare inverter of the ``regs`` group, which
stands about 36 um from the select gates (section 11.6), to drive the
17 select gates and left the hold select unloaded. The rewiring of the
hold select needs no new cell, no long wire and no dead gate, and
leaves all 110 spare cells for later ECOs. No tie connection moves.
The ECO stage finds these gates by their connections, not by their
generated names (section 12.4).

12.3 Layers and masks
---------------------

The changed nets are routed on M2 and M3 with vias down to the M1
pins, and every other net is held, so the ECO changes the M1, V1, M2,
V2 and M3 masks and no other. In run 018 the elements added or
removed were 4 on M1 (via enclosures), 13 on M2, 7 on M3, 4 via cuts
on V1 and 3 on V2. A respin of release 2.0 needs these five masks.
M1 changes only by the enclosures of the new V1 cuts, since the cell
pins are on M1. The base layers, M4 to M9, V3 to V9 and the pad layer
are unchanged, and sign-off's ``frozen`` check holds them.

12.4 ECO stage
--------------

``make eco`` rebuilds release 2.0 if needed and runs the stage in four
steps, each with its database or DEF in ``build/eco``.

1. ``eco/connect.tcl`` opens release 2.0's routed database
   (``build/flow/eco.odb``), writes its DEF and fails unless the DEF's
   checksum is that of run 017 in ``eco/base.md5``. Release 2.0's
   layout rebuilds byte for byte at ``THREADS=8`` (runs 016 and 017
   wrote the same DEF), so the base must be built at that count. It finds the 17
   field registers by their register names, follows each data pin
   through buffers to its select gate, and takes the hold and load
   selects as the two nets that all 17 select gates share, the hold
   select being the one whose AND term holds the register's own
   output. It fails unless the hold select is an ``AOI21`` that reads
   the request register, ``reg_req`` and the register-port reset and
   drives the 17 select gates alone, unless the load select is the
   ``AND3`` of the reset's inverse, the request's inverse and
   ``reg_req``, or if any spare cell is already in use. It then moves
   the two pins.
2. ``eco/route_def.py hold`` writes a DEF in which every net but the
   three changed ones is a special net whose wires are fixed shapes,
   and ``eco/route.tcl`` routes the three nets on M2 and M3 in it. The
   router keeps the sound wires of a net, trims the branches that no
   longer reach a pin and adds the new branch, and no other net can
   move. The step fails on a router violation or an open.
3. ``eco/route_def.py splice`` puts the three nets' new wiring into the
   full DEF, and ``eco/finish.tcl`` checks the whole layout with the
   router's rule check and its wiring check and writes the final
   database, DEF and netlist.
4. ``eco/route_def.py compare`` lists every connection, net and layer
   that differs from release 2.0's DEF and fails on a changed cell, a
   connection outside the plan, a rerouted net other than the three or
   a change on a held layer. The GDS is merged as release 2.0's.

``make eco-timing`` times the result in both modes with the updated
kit's extraction rules, and ``eco/picture.tcl`` draws the layout with
the three nets marked.

12.5 Timing of the new connections
----------------------------------

The changed connections lie on ``reg_clk`` paths into the field
registers, which have a 10 ns period. Through the hold select, the
worst setup slack at SS is 4,576.9 ps (into ``access_addr[7]``) and
the worst hold slack at FF is 63.3 ps (into ``access_nbr_thr[0]``), in
``func`` and in ``shift`` alike (``make eco-timing``, run 018). The
fields cross into the ``clk`` domain as before, held stable by the
request's synchronizer, and their ``clk`` paths are unchanged.

12.6 Verification
-----------------

The ``reg_reset`` run of the patched bench keeps its release 2.0
steps and then sweeps the window. A write waits in a core reset while
a register-port reset of the shortest legal length (four ``reg_clk``
cycles) clears the request register. The host lowers ``reg_req`` half
a ``reg_clk`` cycle after the clearing edge, while the register-port
reset is still asserted, so no new access starts after the release
and the register's value shows whether the waiting access was
performed. The written value differs from the register's reset value
in every bit, and the steps alternate between ``THRESH`` and
``ENGINE_EN``. The core's internal release
moves from three ``clk`` cycles before that clearing edge to three
after it in quarter-period steps of ``rst_n``, 24 steps for a write
and 12 for a read. Both resets asserted together are swept with the
core released first (8 steps) and with the port released first (4
steps). Each step's outcome is judged by section 7.2 of the interface
specification: performed with the written value, withdrawn, or either
in the stated band, never a third value. After each step all 20
registers are read back and an access is made in the first
``reg_clk`` cycle after the register-port reset. On the patched RTL
the run passes, and on release 2.0's RTL it fails by its outcomes
alone (a write lost where 7.2 requires it performed), and with the
assertion added it also fails on ``fields_held``.

In zero-delay simulation the internal reset moves in whole ``clk``
cycles, so the quarter-period steps of ``rst_n`` give six release
edges on each side of the window, and they differ only where a pin
change comes close to a ``clk`` edge. The clearing edge stands at a
fixed phase of the bench's clocks, 0.8 of a ``clk`` period after a
``clk`` edge at 1.000 ns, outside the band of section 7.2, so the band
itself is not entered by the clearing edge. A sweep of ``reg_clk``'s
phase and a run with ``reg_req`` held through the window, where the
access is performed twice (section 7.2), are not part of the run.

12.7 Spare cells after the ECO
------------------------------

The ECO uses no spare cell, so all eleven groups of section 11.6 hold
their ten cells each, inputs on their tie nets and outputs open.

13 Low-power grade
==================

Release 2.2 is the 1 GHz grade re-implemented for lower logic power as
a drop-in replacement for release 2.1. It has the same function cycle
for cycle, the same die, pins, macro places and power grid, and every
limit of the grade. Its own limits add a goal on the power of the
standard cells and the clock tree on the ``test=workload`` run at TT
in ``func``, at most 14.8 mW, and hold the workload at 8.16 cycles a
cluster. The saving comes from clock gates. The kit's flip-flops have
no load enable, so a register that holds its value is a flip-flop
with a feedback multiplexer, clocked in every cycle.

13.1 Power of release 2.0
-------------------------

The power check of sign-off was run on release 2.0's routed database
with ``mode = "func"``, ``corner = "TT"`` and the whole workload run
(15,732.5 ns, 1,723.1 nJ). The figures by class are listed below, in
mW.

======================= ======== ===========================================
Class                   mW       Content
======================= ======== ===========================================
Clock                   5.209    clock tree buffers and the 10 clock gates
Sequential              11.165   12,832 scan flip-flops
Combinational           1.499    logic, repair and port buffers
Logic power             17.873   the sum of the three
Memories                91.653   kit model and the 32.4 mW of section 7.3
Total                   109.526  internal 69.303, switching 5.119,
                                 leakage 2.747
======================= ======== ===========================================

The logic power lies 0.47 mW above the estimate of 17.4 mW that
preceded the measurement. The flip-flops take 62% of it, and most of
their power is the internal power of the clock pin, about 1.19 uW a
flip-flop at 1 GHz (the matcher's 2,803 flip-flops, none gated, take
3.326 mW). The sum of ``power/instances.tsv`` by unit
(``flow/power_units.py``) is listed below. Logic cells carry their
unit's name from synthesis, repair and port buffers do not.

=================== =============== ================ ===============
Unit                Flip-flops      Flip-flops mW    Logic mW
=================== =============== ================ ===============
Engines 0 to 3      1,580 each      1.163 to 1.170   0.053 to 0.057
Matcher             2,803           3.326            0.064
ROI lists           1,148           0.146            0.028
Crossbar            744             0.919            0.414
Ingress             612             0.753            0.074
Registers           633             0.702            0.000
Record queue        551             0.636            0.016
Reset synchronizers 10              0.008            0.000
Top level           11              0.013            0.029
Repair buffers      0               0.000            0.657
Clock tree          0               0.000            5.202
=================== =============== ================ ===============

The ROI rectangles and the engines' regions, already behind gates,
take 0.13 uW a flip-flop. The memories' clock taps are not gated. The
kit's memory model charges 1.345 pJ on each edge of a macro's ``clk``
pin whatever ``ce_in`` is, so a saving there would be a saving of the
model, not of a real memory.

13.2 Register activity
----------------------

``make activity`` runs the workload on release 2.1's RTL and counts,
for each register group, the ``clk`` cycles after the core reset in
which any bit of the group changes (15,653 cycles). A group can load
more often than it changes, so the fraction is the least share of
cycles for which its gate must open. The engines are idle in 83.5% of
the cycles (load 9.1%, growth 1.6%, sums 3.3%, record 0.7%), and the
hold buffer holds a seed in 19.5% of them, 1.34 entries on average.

=================================================== ====== ======= ========
Group                                               Bits   Changes Fraction
=================================================== ====== ======= ========
Matcher hold rows, columns, ROIs (24 entries)       20     1,900   0.0051
Matcher waits and check flag (24 entries)           33     5,646   0.0150
Matcher age marks                                   276    1,451   0.0927
Matcher retired seeds and masks (4 engines)         160    402     0.0064
Matcher seed queue (8 entries)                      20     1,675   0.0134
Matcher engine seeds (4 engines)                    16     1,460   0.0233
Matcher candidate words (two stages)                32     15,653  1.0000
Matcher search parameters                           38     4       0.0003
Matcher check register and windows                  84     1,675   0.1070
Matcher mask check stages                           117    1,094   0.0699
Engine region rows (48)                             48     8,517   0.0113
Engine seed context (4)                             74     1,850   0.0295
Engine sum stage 1 (4)                              124    4,913   0.0785
Engine sum stages 2 and 3 (4)                       172    4,913   0.0785
Engine sums (4)                                     129    1,523   0.0243
Engine request words (32)                           27     29,075  0.0580
Bank port windows (8)                               48     7,358   0.0588
Bank port grant registers (8)                       30     18,006  0.1438
Counter lower halves (16)                           16     12,668  0.0506
Counter upper halves (16)                           16     0       0.0000
Record queue buffer                                 128    402     0.0257
Record queue prefetch words (2)                     128    201     0.0128
Ingress packed word                                 128    6,206   0.3965
Ingress write copies (2)                            140    11,073  0.7074
Ingress list word                                   42     5,088   0.3250
=================================================== ====== ======= ========

Changes are summed over the instances of a group, and the fraction is
their mean. The candidate words change in every cycle because the
bench's memory model returns random data in cycles without an access.

13.3 Gated groups
-----------------

Each group of at least about eight bits that holds its value for a
useful share of cycles is clocked by an ``lcrs_clock_gate`` of its
own, 234 gates in all, and its feedback multiplexer goes. A gate's
enable is one of three kinds. Most are the group's load condition, as
the multiplexer used it. Where a group is read only while a valid
flag is set, the enable is the value that the flag takes at the same
edge, computed from the same signals. Where the load condition comes
late, the enable is an earlier condition that covers it, and the
multiplexer stays inside the gate. No enable is registered with its
data (design review row Q4). The groups are listed below.

============================ ===== ===== =============================== ====
Group                        Gates Bits  Enable                          Kind
============================ ===== ===== =============================== ====
Hold rows, columns, ROIs     24    20    ``free_slot[k]``                load
Waits and check flag         24    33    ``free_slot[k]`` or any wait or covers
                                         check bit set
Age marks                    1     276   a change of ``hold_valid`` at   covers
                                         the edge before, or reset
Retired seeds and masks      4     160   ``capture[e]``                  load
Seed queue entries           8     20    a push at this entry            load
Engine seeds                 4     16    ``engine_pick[e]``              load
Candidate words              2     32    ``data_valid``, ``test_valid``  valid
Search parameters            1     38    ``pair_found``                  load
Check register and windows   1     84    seeds in the queue              covers
Mask check stages            2     28,   ``select_valid``,               valid
                                   89    ``offset_valid``
Engine region rows           48    48    ``fresh`` or a window for the   load
                                         row while busy
Engine seed context          4     74    the dispatch                    valid
Engine sum stage 1           4     124   growth, final step, sums or a   covers
                                         seed ready
Engine sum stages 2 and 3    8     104,  the stage before valid          valid
                                   68
Engine sums                  4     129   ``clear`` or ``totals_valid``   load
Engine request words         32    27    the dispatch, clear start or    valid
                                         a grant
Bank port windows            8     48    a read granted                  load
Bank port grant registers    8     30    ``granted``                     load
Counter lower halves         16    16    reset, clear or a nonzero step  load
Counter upper halves         16    16    reset, clear or the lower carry load
Core read data               1     32    a read access                   load
Record queue buffer          1     128   ``accept``                      load
Record queue prefetch words  2     128   a push at this word             load
Ingress packed word          1     128   new page, stored hit or write   load
Ingress write copies         2     140   ``write_word``                  valid
Ingress list word            1     42    the next list write             valid
Ingress first candidate      1     16    a first half logged             load
============================ ===== ===== =============================== ====

The engine's region was clocked while the engine was busy in release
2.0, and its mask on ``fresh`` or a growth step, which stays. The
region now has a gate a row, since a row loads only when it clears or
when its window arrives. A read left in flight by a dropped seed can
return after the engine is idle, and ``busy`` keeps it out of the
region as before. The engine's seed context followed ``disp_row`` and
the other dispatch inputs in every idle cycle and now loads at the
dispatch alone. Nothing reads it while the engine is idle. The request
words of the engine's bank ports followed the read plan while idle and
now load it at the dispatch. The request mask also loads then, and it
is read only with a clear, which loads it again first.

The age marks of the hold buffer are rewritten in every cycle for the
free slot, with the values that they already hold unless the free slot
moved. The free slot moves only when ``hold_valid`` changed at the
edge before, by an insert or a release, so the gate opens in the cycle
after such an edge (``age_update``) and throughout the core reset.
This is not a registered load condition: the marks written in the
open cycle are those of the current free slot, exactly as before.

13.4 Groups that keep their multiplexers
----------------------------------------

The record output register ``rec_data`` loads on the ``rec_ready``
pin in the same cycle. Behind a gate, the pin's 470 ps budget would
end at the gate's enable, which is clocked one tree stage early, so it
keeps its multiplexer (design review row Q3). The check register of
the matcher loads on ``queue_pop``, which comes from the hold decision
late in the cycle, so its gate opens whenever a seed waits in the
queue and the pop still selects inside it. The engine's step counters
and extent (24 bits) load on ``step``, also late, and the row counts
(24 bits) on each window, and both keep their multiplexers. The skid
buffers at the hit and ROI pins load from the pins and mostly in every
cycle. The register port's held fields and read data (17 and 32 bits)
are clocked by ``reg_clk``, a tenth of ``clk``'s rate, and keep their
multiplexers, as do the control registers (12 bits), the counters'
event registers and the small state registers of every unit, which are
under eight bits a load condition or change in most cycles.

13.5 Cycle exactness
--------------------

A gate changes when a register loads, never what it loads, and every
enable above either equals the old load condition or covers every
cycle in which the register is read afterwards. ``make lockstep``
checks this by simulation. It builds release 2.1's RTL (release 2.0's
``rtl/`` with its patch, from its commit) and the working tree's under
one shim, runs the bench runs on both with the same stimulus and
compares every output port at every ``clk`` and ``reg_clk`` edge. It
leaves out the thresholds run, whose last two cases differ from
release 2.1 by the threshold copy of release 3.1 (section 14.9). Both
copies start from zeros, since unknowns after reset are the
four-state check's subject. ``make lockstep-planted`` delays the
enable of the sums' gate by a cycle and must fail, and it fails in all
eleven runs. With ``scan_en`` or ``test_mode`` high every gate is open,
and a register that resets loads its reset value through an open
gate, since the reset is part of its enable.

13.6 Clock tree
---------------

The tree builder takes every clock gate as an inner node and builds a
branch below it. The placer leaves a gate between its registers and
the clock net, up to 69 um from their middle for the engines' wide
sum groups, so the clock stage first moves every gate to the middle
of the registers that it clocks. The builder balances the gated
branches against the free ones only coarsely, and in the first build
the hit and ROI port registers arrived up to 52 ps after the mean. The
clock stage therefore taps the port registers' leaf buffers again, as
it taps the memories (section 6.2). A leaf buffer of port registers
whose sinks lie more than 8 ps from the registers' mean is moved to a
free-running tree net within 60 um whose arrival brings them to the
mean. A move is kept only if it does, since a long new input wire can
cost more than the tap gains, and a net below the buffer itself is
never taken. Only leaf buffers on the free-running tree move: the last
flip-flop of a scan chain counts as a port register and may sit behind
a gate. The stage records each register's clock source, its gate or
the clock port, before the tree and fails if any differs at its end.

Every root of a gated branch is then given a ``BUFx8_ASAP7_75t_L``
in place of the tree's root buffer, since it drives only a few leaf
buffers. In the first layout with gates a row of the larger root
buffers beside the matcher's hold buffer left one edge of global
routing over its tracks. The memory taps of section 6.2 are chosen
again in up to five passes, with the tree's arrivals read afresh in
each pass, since every tap and stronger driver moves them. The
figures of the clock stage are listed below, at SS in ps, for release
2.0 (run 017's layout) and release 2.2 (run 021).

================================= =============== ===============
Figure                            Release 2.0     Release 2.2
================================= =============== ===============
Clock gates                       10              234
Tree buffers (``clkbuf_*``)       481             1,487
Registers' mean arrival           334.9           419.3
Registers' spread from the mean   36.3            36.7
Port registers from the mean      21.5            16.7
Memories' mean lead on registers  32.7            21.9
Memories' farthest from the mean  64.5            46.8
Hold buffers                      6,230           11,805
================================= =============== ===============

The gated branches add a gate and a root buffer ahead of their leaf
buffers, and the builder balances the free branches against them by
building those deeper, so the tree is deeper than release 2.0's, not
shallower. Its depth also varies from build to build: the same RTL
with unpacked arrays, which synthesis names and orders differently,
gave a mean arrival of 344.8 ps in a trial layout. The deeper tree
costs setup slack through the timing derate, and the skew between free
and gated branches, which differ in depth and in how their delays
scale from SS to FF, takes the larger number of hold buffers. The
memories lead the registers by 21.9 ps on average at SS, against 28.1
to 29.0 ps at bank 7 and 32.7 ps on average in release 2.0 and the
aim of 40 ps (design review row M6.2).

13.7 Spare cells
----------------

The spare groups are release 2.0's, 110 cells in 11 groups of the
same types (section 11.6). Each engine's group now joins its engine's
region and is legalized inside it, at the mean place of the engine's
cells, and the placement stage fails if an engine's group lies outside
its region or two groups lie within 5 um of each other. In run 021 the
engine groups stand at y = 36.9, 74.1, 109.8 and 146.7 um, inside the
regions of section 11.6 (design review row M6.1).

13.8 Operand isolation and downsizing
-------------------------------------

The gates of the sum stages hold the first stage's registers while the
engine neither grows nor sums, so the adders and constant multipliers
behind them see no new operands, and the check register and the
matcher's windows change only on a pop, so the nearness comparators
see new operands only then. Release 2.0's combinational power was
1.499 mW in all, so no further isolation gates were added. After the
threshold recovery of section 11.3, the ECO stage gives every logic
cell whose worst setup slack at SS exceeds 40 ps the next smaller
drive of its function and threshold voltage, in batches of 500. A
batch is undone if it takes setup below 20 ps (2% of the period) or
hold below the ECO's 10 ps margin, or the figures before the step
where they are lower, or if it breaks a slew or load limit. The
resized cells are placed with every other cell locked and their nets
routed again, which can take a little of the hold margin (0.3 ps in
run 021), and the stage fails if setup then lies below 20 ps or hold
below 0. Clock tree cells, clock gates, flip-flops, spare cells
and every cell that the test controls reach keep their size. The test
controls are constant under the functional constraints, so the flow's
timer sees no slew on their nets, and a downsizing of the scan-enable
buffers once left 1,367 scan-enable pins over sign-off's slew limit.
For the same reason the ECO stage first checks the test nets with the
case analysis lifted and repairs them: routing had left the test
enable of the 234 clock gates at 470 ps at SS, against 320 ps.

13.9 Power budget
-----------------

At 1.19 uW for a flip-flop clocked in every cycle (section 13.1) and
the change fractions of section 13.2 as the gates' open shares, the
gated groups were estimated to save 8.6 mW of flip-flop power against
about 0.6 mW for the gates, which puts the logic power near 10 mW,
4.8 mW under the goal of 14.8 mW, before any saving in the tree. Run
021 measured the sums below, in mW, on the same run and corner.

=============================== ============ ============ ==========
Class                           Release 2.0  Release 2.2  Change
=============================== ============ ============ ==========
Clock tree and gates            5.209        3.631        -1.578
Flip-flops                      11.165       2.679        -8.486
Logic                           1.499        1.280        -0.219
Logic power                     17.873       7.590        -10.283
=============================== ============ ============ ==========

The logic power lies 7.21 mW under the goal. The flip-flops saved
about what the plan expected, and the tree saved 1.58 mW net of the
gates' own 0.118 mW, since most leaf nets now switch only when their
gate opens. The combinational power fell by 15% with the multiplexers
and with operands that no longer change while their stage is idle.
The downsizing took 37 um2 of cell area; its saving in power is below
the resolution of these sums.

14 Compact derivative
=====================

Release 3.0 is release 2.2 in a smaller outline. The concentrator
carries four blocks and needs them smaller, so release 3.0 puts the
same netlist on a die of 311.04 x 194.40 um (60,466 um2, 85.3% of
release 2.2's 70,870 um2). The RTL, the function cycle for cycle, the
ports, the scan chains, the modes and every limit of release 2.2 are
kept. Release 3.1 is release 3.0 with the threshold copy of section
4.3 taken at the pins' transfer, laid out again in the same floorplan
(section 14.9). The limits add three goals, so that the outline is paid for by
the floorplan and the clock tree and not by cells or power: the
standard-cell area at most 12,928 um2 (release 2.2's), the leakage at
most 2.75 mW (release 2.0's 2.747 mW) and the logic power at most
7.74 mW (release 2.2's 7.59 mW and 2%). The abstract changes, so
release 3.0 is not a drop-in for 2.x.

14.1 Outline
------------

The core is 306.72 x 190.08 um, 710 site-grid steps by 88 row-grid
steps of section 5.1, with the 2.16 um margin. The figures of the
floorplan are listed below beside release 2.2's.

======================= ===================== =====================
Figure                  Release 2.2           Release 3.0
======================= ===================== =====================
Core                    330.48 x 207.36 um    306.72 x 190.08 um
                        (68,528 um2)          (58,301 um2)
Die                     334.80 x 211.68 um    311.04 x 194.40 um
Utilization             51.85% at the         60.46% at the
                        floorplan             floorplan
Aspect ratio            1.594                 1.614
======================= ===================== =====================

The derivative departs from the 52% starting utilization of the
requirements on purpose. It places the same 9,966 um2 of synthesized
cells and 25,281 um2 of macros in a smaller core, which is tighter, not
looser, and keeps the 1.6:1 aspect and the pin edges. Releases 1.0 to
2.2 stay the block at 52% and are rebuilt in their own checkouts
(design review row K1). ``make flow-check`` holds the die and core to
``core_size`` exactly and the aspect to within 0.02 of 1.6, checks the
starting utilization against 60.5% within one point, and prints it
beside release 2.2's.

14.2 Cell area by unit
----------------------

The floorplan is planned from release 2.2's cell area by unit, read
from its floorplan, placed and final DEF files by
``flow/unit_areas.py`` (build of ``make release-2.2``). The areas are
listed below in um2. Scan flip-flops replace the plain ones after the
floorplan (+938 um2), and the tree, hold and repair buffers come with
the clock stage and routing, so the cells grew by 1.30 from the
floorplan to the final layout.

===================== ========== ========== ========== =====================
Unit                  Floorplan  Placed     Final      Where, release 2.2
===================== ========== ========== ========== =====================
Engines, each         1,335      1,448      1,450      own region, centre
Matcher               1,559      1,766      1,770      centre column 55%,
                                                       bank blocks and bands
Crossbar              1,364      1,418      1,424      pair channels, 12%
                                                       in the column
ROI lists             748        833        833        ingress strip 95%
Ingress               281        333        334        ingress strip and west
                                                       block
Record queue          274        317        316        record strip 72%
Registers             193        239        239        centre column
Top level             203        237        269        centre column
Repair buffers        0          615        732        everywhere
Hold buffers          0          0          948        everywhere
Clock tree            0          0          245        everywhere
Total                 9,966      11,569     12,928
===================== ========== ========== ========== =====================

Release 3.0 holds the same cells at the floorplan and 11,584 um2 placed,
and its final layout 12,089 um2 (run 025), a growth of 1.21, since the
hold buffers take 129 um2 instead of 948 um2 (section 14.6).

14.3 Regions
------------

The data flow and the order of the columns stay as in section 5.2.
What changes is the space between them. Two tiers of bank pairs take
170.40 um of the 190.08 um core height, which leaves a south band of
10.80 um and a north band of 8.88 um (19.44 and 17.52 um in release
2.2). Two bank blocks of 91.94 um with 25 um strips would leave a
centre column of 72.84 um, and the four engines at release 2.2's 45%
and the matcher would need about 15,100 um2 of its 13,085 um2 of rows
(design review row K2). The plan therefore narrows the strips, raises
the density of the engine regions and gives the matcher and the ROI
lists a region of their own above the engines. The columns are listed
below.

================= ================== ======== =============================================
Column            x (um)             Width    Content
================= ================== ======== =============================================
Ingress strip     2.16 to 22.19      20.03    four candidate macros (43.2 um pitch from
                                              y = 10.80 um), the hit pins and the ingress
                                              logic
West bank block   22.19 to 114.14    91.94    banks 0 to 3, tiers at y = 12.96 and
                                              99.36 um
Centre column     114.14 to 194.89   80.75    four engine regions, the matcher and ROI
                                              region, the register file
East bank block   194.89 to 286.83   91.94    banks 4 to 7
Record strip      286.83 to 308.88   22.05    the record macro at y = 56.16 um, the record
                                              pins and the record queue logic
================= ================== ======== =============================================

The ingress strip keeps 7.67 um of rows beside the candidate macros
and their halos, enough for the ingress logic (333 um2 placed in
release 2.2) once the ROI lists leave it. The record strip keeps
3.33 um beside the record macro and full rows north and south of it,
for the record queue (317 um2), and a gap of 5.33 um between the macro
and the east bank block for the access to the macro's 268 pins. Pair
channels of 10 um were tried and overflowed global routing inside the
channels, where the memories' M4 pins hold back capacity over the
whole width (run 023), so they stay at 12 um.

The centre column holds 76.75 um of rows between the macro halos. Its
regions are listed below. Each takes its cells' area at the floorplan
divided by its density, rounded up to whole rows, with 4.05 um between
the engine regions.

==================== =================== ============= ========= ==========================
Region               y (um)              Size (um)     Density   Cells placed, release 2.2
==================== =================== ============= ========= ==========================
Engine 0             8.16 to 37.32       76.75 x 29.16 60%       1,449 um2, 65% of region
Engine 1             41.37 to 70.53      76.75 x 29.16 60%       1,448 um2
Engine 2             74.58 to 103.74     76.75 x 29.16 60%       1,448 um2
Engine 3             107.79 to 136.95    76.75 x 29.16 60%       1,448 um2
Matcher and ROI      141.00 to 192.24    76.75 x 51.24 59%       2,599 um2, 66% of region
lists
==================== =================== ============= ========= ==========================

The regions are inclusive, so their cells stay inside and other cells
may enter. At 60% at the floorplan an engine region holds its placed
cells at 65%, which leaves 35% of its rows (about 780 um2) for the
tree's leaf buffers, hold buffers and repair buffers, which join no
region. The ROI test lies between the matcher's candidate words and its
hold check within one cycle, so the two units share one region. In the
first trial the ROI lists kept to the ingress strip while the matcher
sat above the engines, and the path from ``u_match.test_word`` to
``u_roi.test_index`` missed by 275 ps with 273 ps of wire (run 023).
The register file (239 um2) and the top-level gates stay free and are
placed in the column's remaining rows and bands.

14.4 Routing demand
-------------------

The east-west buses (the eight bank ports' 128-bit buses to the four
engines, the writer's copy for banks 4 to 7, the records to the record
strip, the returned masks and the dilation arrays) cross the bands,
the gap between the tiers, M6 over the tiers, the pair channels and
their mouths and the centre column. ``flow/route_demand.py`` counts
release 2.2's routed wires across every boundary of these regions,
layer by layer, and sets them against the tracks of the same boundary
in the new floorplan that the router can use: the DEF's tracks less
the macros' obstructions (M1 to M4), the power shapes and the M7
obstructions at the cut, times one less the router's reserve (M2 40%,
M3 25%, M4 10% within 6 um of a macro's pin edge, M5 5%). The pieces
above 40% are listed below, summed over the layers that run across
the boundary.

======================== ====================== ======== ========== ==========
Region                   Boundary               Wires    Release    Release
                                                         2.2        3.0
======================== ====================== ======== ========== ==========
South band, M2+M4+M6     east channel 1 middle  605      63%        113%
South band, M2+M4+M6     east block west edge   556      57%        103%
South band, M2+M4+M6     west block east edge   318      33%        59%
Centre column, M3+M5+M7  upper tier bottom      2,371    50%        59%
Centre column, M3+M5+M7  lower tier top         2,334    48%        58%
Pair channels, M3+M5+M7  tier edges             234-245  39-41%     39-41%
======================== ====================== ======== ========== ==========

Only the south band at the east block exceeds 80%. Those wires belong
to the matcher's cells that release 2.2's placer put in the south band
under the east block (567 um2, section 14.2), and the first trial of
release 3.0 without a matcher region put 1,000 um2 of the matcher in
the south band again. The matcher region moves them into the column.
The same script run on release 3.0's own routed wires (run 025's
layout) reads 22 and 23% on these two pieces, and its highest piece is
the centre column at the tier edges, 69 to 72% of M3, M5 and M7.
Global routing of that layout left one edge over its tracks in its
first pass and none in the second, whose guides detailed routing
follows, with 21.9% of the usable capacity taken over all layers. The script
leaves out via landings, pin access beyond the reserves and the
wires that the router moves onto M6 over the tiers, which holds 6 to
29% there.

14.5 Pins
---------

Every signal pin keeps release 2.2's edge, layer and order along its
edge, and its place along the edge is stretched by the ratio of the
edge lengths (311.04 / 334.80 on the north and south edges, 194.40 /
211.68 on the west and east), put on the 0.048 um track grid of M4 or
M5 and kept two tracks from its neighbour (``flow/pins_scaled.py``,
which writes ``flow/pins_compact.tcl``). The pins are listed by edge
below.

====== ===================================================== ===== ======== ===================
Edge   Ports                                                 Pins  Layer    Span (um)
====== ===================================================== ===== ======== ===================
West   ``hit_*``                                             34    M4       y = 0.73 to 193.64
East   ``rec_*``                                             130   M4       y = 53.77 to 122.75
North  ``roi_*``, ``reg_*``                                  111   M5       x = 0.73 to 171.80
South  ``clk``, ``rst_n``, ``scan_en``, ``test_mode``,       20    M5       x = 0.73 to 224.12
       ``scan_in[7:0]``, ``scan_out[7:0]``
====== ===================================================== ===== ======== ===================

``clk`` stands at x = 155.484 um, 0.036 um from the middle of the
south edge. The floorplan check compares the order of the pins along
every edge with ``flow/pins_release_1_1.tcl``.

14.6 Clock tree and hold
------------------------

The tree keeps section 13.6's structure: gates at their registers'
middle, memory taps and port taps, and the check that every register
keeps its clock source. Three changes bring it back towards release
2.0's depth and cut the hold buffers.

The builder clusters the leaves, at most 20 registers within 40 um a
leaf buffer. Left to itself on the denser floorplan it drove up to 64
registers from one leaf and gave small gated branches no leaf level,
and clock pins reached 137 ps of slew at SS. A placement region keeps
out every cell that is not a member, so the tree buffers of an
engine's or the matcher's registers were legalized outside the region,
up to 35 um away. The clock stage therefore adds every tree buffer
whose loads all belong to one region to that region, from the leaves
up, and moves every buffer that drives registers to their middle
before the cells are placed again.

The scan chains take the flip-flops behind one clock gate in a row
(section 6.5 gives the chains). In release 2.2, 10,419 of 11,805 hold
buffers stood in scan links between a free-running branch and a gated
one, up to 80 ps apart at FF. The clock stage and global routing
repair hold to 12 ps instead of 25 ps, and the ECO stage repairs the
extracted layout to its own 10 ps, as before. The figures of the clock
stage are listed below at SS in ps, for releases 2.0, 2.2 and 3.0.

================================= =============== =============== ===============
Figure                            Release 2.0     Release 2.2     Release 3.0
================================= =============== =============== ===============
Clock gates                       10              234             234
Tree buffers (``clkbuf_*``)       481             1,487           1,647
Registers' mean arrival           334.9           419.3           336.4
Registers' spread from the mean   36.3            36.7            55.9
Port registers from the mean      21.5            16.7            19.1
Memories' mean lead on registers  32.7            21.9            33.8
Memories' farthest from the mean  64.5            46.8            61.1
Largest clock-pin slew            not recorded    69.7            46.9
Hold buffers, final layout        6,230           11,805          1,605
================================= =============== =============== ===============

The mean arrival is back at release 2.0's, 83 ps earlier than release
2.2's, on a tree with more leaf buffers than either, since every leaf
drives at most 20 registers. The hold buffers fall to a quarter of
release 2.0's, 129 um2 against release 2.2's 948 um2. The memories
lead the registers by 33.8 ps on average, against the aim of 40 ps
(design review row M6.2), and the spread of the registers' arrivals is
wider than before (55.9 ps), which the hold repair pays for only where
a path needs it.

14.7 Threshold voltages and leakage
-----------------------------------

The memories take almost all of the leakage: in release 2.2 the kit's
memory model leaks 2.707 mW at TT and the standard cells 0.05 mW, so
the goal of 2.75 mW leaves the cells about 43 uW. The ECO stage first
swaps SLVT cells with more than 40 ps of setup slack for their LVT
twins (section 11.3) and downsizes (section 13.8). It then moves every
logic cell and flip-flop in LVT whose setup slack exceeds 40 ps to its
RVT twin, in batches of 500 with the worst slack last, and undoes a
batch that takes setup at SS below 25 ps (or the figure before the
step where that is lower), hold at FF below the ECO's 10 ps margin, or
that adds a slew or load violator. A batch that fails is tried again
in halves down to 125 cells, which also serves the downsizing. The
clock tree and the clock gates keep their threshold, so that the
tree's arrivals stay as built, and so do the cells that the test
controls reach. A slower cell only adds to hold, so hold in ``shift``
cannot fall. The twins have the same footprint and pins, so no wire
changes. In run 024 the stage swapped 3,000 SLVT cells to LVT, resized
3,000 cells and moved 2,500 LVT cells to RVT, and the standard cells
leaked 0.039 mW against release 2.2's 0.051 mW.

The stage kept 23.9 ps of setup by its own extraction, and sign-off
reads 16.0 ps on the worst path, a bank port's read register in the
east block to a region register of engine 0, with 53.6 ps of wire
(run 024). That is 4.0 ps short of the 20 ps that the job asks the
stage to keep. A trial that repaired setup below 30 ps and kept 30 ps
in every recovery reached 28.9 ps after the repair, and routing the
downsized cells' nets again took it to 24.9 ps, so it was not taken
(run 023, attempt h).

14.8 Power grid and static drop
-------------------------------

The grid keeps section 11.5's layers, widths and pitches over the
smaller core. The feed points stand for the top level's bumps, a grid
of 50 um a rail: as many columns and rows as fit in the core are
centred on it, and each column lands on the nearest M9 strap of its
net, as a bump pad covers the strap under it. That gives each rail
seven columns and four rows, 28 points, VDD at x = 11.535 + 50 k um
(k = 0 to 5) and 299.035 um, VSS at x = 5.285 + 50 k um (k = 0 to 6),
both at y = 22.2, 72.2, 122.2 and 172.2 um
(``signoff/lusaka_crs_compact_power.toml``). The grid points stand at
x = 5.52 + 50 k um, so the VSS columns lie within 0.24 um of them, and
the VDD columns 6.0 um east of them, the last one 6.5 um west, which
puts VDD's last two columns 37.5 um apart.

Feed columns on every fourth strap, as in release 2.2, fit only six
times into the narrower core for VDD, and left one edge of the core
without a point: 28.6 mV (4.08%) of drop at the record macro's corner
with the columns from the west strap (run 023, attempt d), 31.1 mV at
the candidate macros with them centred (run 024). With the nearest
strap to each grid point, run 025 read 13.3 mV (1.90%) on VDD and
14.5 mV (2.07%) on VSS. The block's share at the top level is
19.0 mV a rail (design review row K5), held by ``make ir-share``.

14.9 Release 3.1
----------------

Release 3.1 takes each page's threshold copy from the hit input
buffer's head, where every word carries the thresholds held at its
transfer at the pins (section 4.3), which adds 16 flip-flops to the
ingress unit. It keeps release 3.0's outline, floorplan, pins, regions,
tree and feed points, and was laid out again from synthesis with four
changes to the flow:

- Each spare group stands at its unit's cell nearest the mean place of
  the unit's cells and joins that cell's region. The mean alone can
  fall inside a region that keeps the unit out, as the register file's
  does around the matcher region.
- M4 is held back for the memories' pins within 4 um of a pin edge,
  a third of a pair channel, instead of 6 um, which the estimate of
  section 14.4 assumed. The middle third of each channel keeps its
  whole M4 for the routes along the channel.
- The clock stage keeps every port buffer from later repairs. A hold
  buffer between a port and its buffer otherwise lets the setup
  repair remove the port buffer.
- The ECO stage's threshold and leakage recoveries may still give a
  kept port buffer its twin of another threshold, which has the same
  footprint and pins.

The figures of the clock stage and of sign-off are listed below at SS
in ps unless given otherwise, for releases 3.0 (runs 024 and 025) and
3.1 (runs 028 and 029).

================================= =============== ===============
Figure                            Release 3.0     Release 3.1
================================= =============== ===============
Tree buffers (``clkbuf_*``)       1,647           1,533
Registers' mean arrival           336.4           317.9
Registers' spread from the mean   55.9            94.0
Port registers from the mean      19.1            27.3
Memories' mean lead on registers  33.8            36.3
Memories' farthest from the mean  61.1            43.8
Setup at SS, ``func``             +16.0           +37.1
Hold at FF                        +10.3           +11.9
Leakage                           2.746 mW        2.746 mW
Logic power                       7.655 mW        7.420 mW
================================= =============== ===============

The worst setup path is now the ROI input ``roi_data[13]`` into its
skid register, and the bank-to-engine read path of release 3.0 has
more slack. One branch of the tree arrives late, at 411.8 ps against
the mean of 317.9 ps, and the cause was not traced; the hold repair
pays for it only where a path needs it. The ECO stage swapped 2,400
SLVT cells to LVT, resized 3,874 cells and moved 2,375 LVT cells to
RVT, and the leakage lies 3.8 uW under its goal.
