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
level, ``lusaka_crs``, on ASAP7 at 850 MHz (1.176 ns) at the SS corner
(0.63 V, 100 C). Ports, word formats and registers are given in the
Lusaka-CRS interface specification. This document gives the
organisation, the memories, the units, the floorplan and the clocking.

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
``clk``     1.176 ns (func), 10 ns (shift) every core register and all 21 macros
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
estimates stand beside the counts of the synthesized netlist of
commit 3ebae65 (four engines, 75,175 cells in all). The plan's total
of about 54,000 cells was an estimate and is replaced by the measured
count, with nothing padded or cut. Synthesis flattens ``u_regs`` and
the reset synchronizers into the top, so the top-level logic, the pin
gates among it, is counted with ``u_regs``.

======================= ==================================================== ======== ===========
Instance                Job                                                  Planned  Synthesized
======================= ==================================================== ======== ===========
``u_ingress``           hit skid buffer, packer, zero fill, candidate         2,000    1,774
                        logging and the four candidate macros, page state
``u_roi``               two ROI lists, two candidates a cycle against 16      3,500    5,339
                        rectangles
``u_match``             candidate read, pairing, hold check, hold buffer      4,000    11,975
                        of 24, mask drop, dispatch
``u_xbar``              eight bank ports with the 16 frame macros,            12,800   11,668
                        arbitration, page select, extraction, clears
``u_engine[e]``         load, seed test, growth, moments, clear, record       7,000    9,804
``u_recq``              record queue, its macro and the output register       1,000    2,250
``u_regs``              register file, counters, register-port crossing,      2,500    2,943
                        top-level logic
``u_core_reset``        core reset synchronizer                               small    6
``u_reg_reset``         register-port reset synchronizer                      small    4
======================= ==================================================== ======== ===========

The engines are instances ``g_engine[e].u_engine`` of a generate loop.

4.2 Common signals
------------------

Every core unit takes ``clk`` and ``reset``, the active-high output of
``u_core_reset``, as a synchronous reset. Units with clock gates also
take ``test_enable`` (the ``scan_en`` pin), which holds their gates
open in shift mode. Packed arrays are indexed [engine][bank] where
both occur. ``NE`` is ``NUM_ENGINES``.

4.3 Ingress
-----------

The ingress unit takes hit words behind a two-entry skid buffer whose
ready output comes from a flip-flop. It keeps the state of both pages
(free, filling, full, searching) and the threshold copy, frame number
and candidate count of each. The packer holds one 128-bit word. A hit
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
free. A held seed whose mask has cleared is dispatched ahead of new
seeds. Its entries' waits on it move to the engine that takes it.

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
sums. It reads the three seed rows first and tests the seed, so a drop
ends within about six cycles of the dispatch. It then reads the other
nine rows, grows the mask one dilation step a cycle with its stop
detect, sums the moments one or two region rows a cycle, clears the
mask's pixels by read-modify-write and offers the record to the queue.
``eng_done`` follows the last clear and the record's acceptance.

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
``rd_valid``          in    8         window of bank b for this engine, in the cycle
                                      after its grant
``rd_pixels``         in    8 x 48    window of bank b (shared by all engines)
``rec_valid``         out   1         record offered to the queue
``rec_data``          out   128       record
``rec_ready``         in    1         queue takes the record
``ev_consumed``       out   1         counter events: seed consumed,
``ev_nonmax``         out   1         seed not a maximum
===================== ===== ========= ===================================================

4.7 Crossbar
------------

The crossbar has one port a bank, each with the bank's page 0 and
page 1 macros. The writer owns every bank of the page that it fills
and needs no arbitration. The engines share the banks of the search
page through a round-robin arbiter at each bank, and an engine may use
all eight banks in one cycle. The grant follows the requests in the
same cycle and drives the macro's address. The read data passes the
page mux and the window extraction and reaches the engines in the
next cycle, where they register it. A clear reads the word, then
writes it back with the pixels zeroed in the next cycle, so it holds
the bank for two cycles and keeps words that two engines share
correct without a write mask. The crossbar's signals are those of the
engines (one set a engine), the writer's ``wr_*`` and
``search_page``.

4.8 Record queue
----------------

The queue takes one record a cycle from the engines by round-robin,
into a write buffer of flip-flops. It writes the buffer to the macro
and reads the macro into a two-entry prefetch, one access a cycle,
reads first while the prefetch has room. The output register loads
from the prefetch whenever it is empty or ``rec_ready`` is high, so
``rec_ready`` drives its load enable directly. The queue counts
``RECORDS``, ``EDGE_RECORDS`` and ``LIMIT_RECORDS`` as records enter.

4.9 Registers and crossing
--------------------------

The register file lives in the ``clk`` domain. The ``reg_clk`` side
registers the request every cycle, and it loads the write flag,
address and data only in the cycle in which the request starts. The
host may change them as it lowers ``reg_req``, and a core reset can
make the core repeat an access after that point, so the fields must
not follow the pins. The core performs the access in the cycle after
the synchronized request rises, registers the read data and raises
its acknowledge, which it lowers once the synchronized request falls.
The ``reg_clk`` side captures the read data when the synchronized
acknowledge rises while the request is high. ``reg_ack`` is set only
then, and cleared only once both the request and the synchronized
acknowledge are low. Taken straight from the synchronizer, a core
reset in mid-access would give a late acknowledge pulse that the host
would take for its next access. The request, acknowledge and reset cross through
``lcrs_sync`` and ``lcrs_reset_sync``, and the data crossings are
qualified by them.

4.10 Wrappers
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
