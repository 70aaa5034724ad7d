.. ===================================================================
.. interface.rst - ports, word formats and registers of lusaka_crs
.. ===================================================================

====================================
Lusaka-CRS interface specification
====================================

Lusaka-CRS receives the zero-suppressed hits of one 256 x 256-pixel
sensor sector and a list of regions of interest (ROIs) for each frame.
It finds the charge clusters of the frame and sends one 128-bit record
for each cluster whose seed lies inside an ROI. This document gives
everything that is seen at the ports and registers. All figures and
rules needed to verify the block are stated here once. Every output
has the same value at every clock edge as in release 2.1 on the same
inputs, except when a ``THRESH`` write is performed at or after the
edge at which the pins take a frame's first word and before the
writer takes a page for that frame. Release 2.1 gave that frame the
new thresholds, and the block gives it those held at the transfer
(section 3.5).

1 Ports
=======

1.1 Port list
-------------

The ports of ``lusaka_crs`` are listed below. Every valid/ready
interface transfers one word on each rising edge of ``clk`` at which
both valid and ready are high.

============== ===== ========= ==============================================
Port           Dir   Width     Function
============== ===== ========= ==============================================
``clk``        in    1         core clock, 1 GHz (850 MHz before release 2.0)
``rst_n``      in    1         core reset, active low, asynchronous
``hit_valid``  in    1         hit word valid
``hit_ready``  out   1         hit word accepted
``hit_data``   in    32        hit word (section 3)
``roi_valid``  in    1         ROI word valid
``roi_ready``  out   1         ROI word accepted
``roi_data``   in    32        ROI word (section 4)
``rec_valid``  out   1         record valid
``rec_ready``  in    1         record accepted
``rec_data``   out   128       cluster record (section 6)
``reg_clk``    in    1         register-port clock, 100 MHz
``reg_rst_n``  in    1         register-port reset, active low, asynchronous
``reg_req``    in    1         access request, four-phase
``reg_write``  in    1         1 for a write, 0 for a read
``reg_addr``   in    8         register word address
``reg_wdata``  in    32        write data
``reg_ack``    out   1         access acknowledge
``reg_rdata``  out   32        read data, valid while ``reg_ack`` is high
``scan_en``    in    1         scan shift enable, 0 in functional mode
``test_mode``  in    1         test mode, 0 in functional mode
``scan_in``    in    8         scan chain inputs
``scan_out``   out   8         scan chain outputs
============== ===== ========= ==============================================

1.2 Parameter
-------------

``NUM_ENGINES`` sets the number of cluster engines that are built. It
is 4 or 5, and the value chosen from the first synthesis is given in
the specification. The engine-enable register (section 7.3) selects
which of the built engines take seeds.

2 Clocks and resets
===================

2.1 Clock domains
-----------------

Every register behind the hit, ROI and record interfaces, the
register file and all 21 memories run on ``clk``. The register port
runs on ``reg_clk``, which is asynchronous to ``clk``. The two
domains exchange an access through a four-phase request and
acknowledge (section 7.1).

2.2 Reset behaviour
-------------------

Each reset pin is sampled on its own domain's clock by a two-stage
synchronizer and registered once more, for assertion and release
alike. That register's output is called the internal reset below. It
changes on the third rising edge of the domain's clock after the pin
changes, or on the fourth if the pin changes within a setup time of
an edge. The domain's clock must run while its reset pin is low, and
the pin must stay low for at least four cycles of that clock. At
power-up both pins are low, and ``rst_n`` rises no earlier than six
``reg_clk`` cycles after ``reg_rst_n`` has fallen, so that the
register-port reset has cleared the request (section 7.2) before the
core leaves its reset.

Because the internal reset comes from a flip-flop, ``hit_ready``,
``roi_ready`` and ``rec_valid`` change only after a rising ``clk``
edge, and ``reg_ack`` only after a rising ``reg_clk`` edge, also when
a reset pin falls between edges. A neighbour that keeps running
therefore never sees these pins change inside its setup window.

The effect of each reset on its own is given in the following table.

=================== =========================================== ===========================================
Item                Core reset (``rst_n`` low)                  Register-port reset (``reg_rst_n`` low)
=================== =========================================== ===========================================
``hit_ready``       0 while the internal reset is asserted      unaffected
``roi_ready``       0 while the internal reset is asserted      unaffected
``rec_valid``       0 while the internal reset is asserted      unaffected
``reg_ack``         see section 7.2                             0 while the internal reset is asserted
Frame store         both pages emptied, the frame in progress   unaffected
                    is lost
ROI lists           both lists emptied                          unaffected
Engines, queues     emptied, queued records are lost            unaffected
Registers           thresholds, engine enable and counters take unaffected
                    their reset values
=================== =========================================== ===========================================

In the first ``clk`` cycle after the core's internal reset is
released, ``hit_ready`` and ``roi_ready`` are 1, so a word that is
offered then is taken at that edge. A register access may start in
the first ``reg_clk`` cycle after the register-port reset is
released. Transfers up to and including the edge at which the
internal reset is asserted are completed at the pins as usual. The
words taken then belong to the frame in progress and are lost with
it, and a record sent then has left the block.

After a core reset the first frame to arrive is handled as a new
frame. Its frame number is taken from its end-of-frame word, and it is
paired with its ROI list by that number (section 5), so a reset of
either side recovers at the next complete frame.

3 Hit interface
===============

3.1 Hit word
------------

A hit word carries one pixel. An end-of-frame word closes the frame.
The two formats are given below.

=========== ============================= =============================
Bits        Pixel word (bit 31 = 0)       End-of-frame word (bit 31 = 1)
=========== ============================= =============================
``[7:0]``   column, 0 to 255              frame number, 0 to 255
``[15:8]``  row, 0 to 255                 ignored
``[19:16]`` charge, 0 to 15               ignored
``[30:20]`` ignored                       ignored
``[31]``    0                             1
=========== ============================= =============================

3.2 Order and drops
-------------------

The hits of a frame arrive in increasing row and, within a row, in
increasing column. A pixel word whose position (row x 256 + column) is
not greater than that of the last stored hit of the same frame is
dropped and counted in ``DROPPED_HITS``. Every other pixel word is
stored and counted in ``HITS``. A hit of charge 0 is stored as a zero
pixel and never becomes a candidate.

3.3 Pages and zero fill
-----------------------

The frame store has two pages, each a full 256 x 256 image of 4-bit
pixels. The writer takes a free page at the first word of a frame and
writes every pixel of it, filling the pixels that had no hit with 0.
An end-of-frame word makes the page full and records its frame number.
It is counted in ``FRAMES``. After a core reset the first frame goes
to page 0, and the frame that follows goes to the other page. While
no page is free, the writer waits and the hit port fills its input
buffer (section 3.6).

3.4 Candidates
--------------

A stored hit whose charge is not 0 and is at least the page's seed
threshold is a candidate. Candidates are kept in arrival order, up to
1,024 a page, and each is counted in ``CANDIDATES``. Candidates past
the 1,024th of a page are dropped and counted in ``CAND_OVERFLOW``.

3.5 Threshold copies
--------------------

Each page keeps its own copy of the seed and neighbour thresholds,
which serves both candidate logging and the search of that page. The
copy is the value that ``THRESH`` holds at the edge at which the pins
take the first word (pixel or end-of-frame) of the frame, however
long that word then waits in the input buffer. A ``THRESH`` write
therefore applies to every frame whose first word the pins take at a
later edge than the one that performs the write (section 7.1).

3.6 Rate
--------

The hit port holds up to two words ahead of the writer in an input
buffer whose ready comes from a flip-flop. Outside a core reset,
``hit_ready`` is 0 while both entries are held and 1 otherwise.

The writer takes the buffered words in order, at most one a cycle and
at the earliest in the cycle after the pins take the word. A pixel
lies in word row x 8 + column div 32 of the page. The writer holds
one word of the page at a time, from word 0 on, and writes one
32-pixel word of the page a cycle. A pixel word in the held word, in
an earlier one or in the word after it is taken at once. Before a
pixel word further on, the writer first fills the words between, one
a cycle, and before an end-of-frame word it fills the words after the
held one up to word 2047 in the same way. A frame therefore takes at
least 2,048 cycles of writing. The writer closes the page in the
cycle after an end-of-frame word and takes the next page in a cycle
of its own, so it takes no word for two cycles between an
end-of-frame word and the next frame's first word. The search of the
previous frame runs at the same time on the other page.

4 ROI interface
===============

4.1 ROI word
------------

An ROI word holds one inclusive rectangle. A word whose column low
exceeds its column high closes the list of the frame. Both formats are
given below.

=========== ============================= ==============================
Bits        Rectangle word                Closing word
=========== ============================= ==============================
``[7:0]``   column low                    any value greater than [15:8]
``[15:8]``  column high                   any value less than [7:0]
``[23:16]`` row low                       frame number
``[31:24]`` row high                      ignored
=========== ============================= ==============================

A rectangle whose row low exceeds its row high contains no pixel.

4.2 Lists
---------

The block holds two ROI lists, which fill two slots in turn. A list
takes rectangle words in arrival order, and its closing word ends it.
The first 16 rectangles of a list are kept, with index 0 to 15 in
arrival order. Rectangles past the 16th are dropped and counted in
``DROPPED_RECTS``. A list of no rectangles is allowed and admits no
seed.

ROI words pass a two-entry input buffer whose ready comes from a
flip-flop. Outside a core reset, ``roi_ready`` is 0 while both
entries are held and 1 otherwise. A list fills its slot while the
other slot holds a closed list. While both slots hold closed lists
that the search has not released, the ROI unit takes no word, so the
port fills the buffer with the next two words and then holds
``roi_ready`` at 0.

5 Pairing of frames and lists
=============================

A full page is searched with the closed list that has the same frame
number. The search takes the oldest full page (frame F) and the oldest
closed list (frame L) and compares them by the 8-bit difference
D = (F - L) mod 256.

============ ================================================ =====================
D            Action                                           Counter
============ ================================================ =====================
0            the page is searched with the list               none
1 to 127     the list is stale: it is released unused, and    ``STALE_LISTS``
             the page waits for the next closed list
128 to 255   the page has no list: it is released unsearched  ``UNPAIRED_PAGES``
             and produces no record, and the list is kept
============ ================================================ =====================

While no closed list exists, a full page waits, however long its list
takes to close. The difference is taken modulo 256, so frame 0
follows frame 255. If the list of frame 255 is lost, for example, the
page of frame 255 meets the list of frame 0 (D = 255) and is released
unsearched, and the page of frame 0 is then searched with that list. A lost end-of-frame
word therefore merges two frames into one page, which takes the later
frame number and is searched with that frame's list after the earlier
list is dropped as stale.

6 Search and records
====================

6.1 Seeds
---------

The candidates of a page are tested in list order against the
rectangles of its list. A candidate inside at least one rectangle is a
seed, counted in ``ROI_SEEDS``, and its ROI index is the lowest index
of a rectangle that contains it. A candidate outside every rectangle
is skipped without a count.

6.2 Cluster rule
----------------

The records of a page are exactly those of the following procedure,
applied to its seeds one at a time in list order. P is the page's
image as it stands at that point, with earlier clusters cleared. A
pixel outside the sector reads 0. Ts and Tn are the page's seed and
neighbour thresholds.

1. The seed pixel q0 = P(row, column) is read. If q0 is 0 or less
   than Ts, the seed is consumed and counted in ``CONSUMED``.
2. If any of the eight neighbours of the seed is greater than q0, the
   seed is dropped as not a maximum and counted in ``NONMAX``.
3. The region is the 12 x 12 pixels at row and column offsets -5 to
   +6 from the seed. The mask starts as the seed alone. Each step adds
   every region pixel whose charge is greater than Tn and which is one
   of the eight neighbours of a mask pixel. Growth stops after the
   first step that adds nothing, or after the eleventh step.
4. A record is made from the mask (section 6.3), and every pixel of
   the mask is set to 0 in P.

The step-limit flag is set when the eleventh step added at least one
pixel. The edge flag is set when the mask holds a pixel at offset -5
or +6 in row or column. The seed is part of the mask whatever its
charge against Tn.

Seeds of one page may be processed in parallel, but two seeds that lie
within 12 pixels of each other in both row and column are always
processed in list order, and seeds further apart touch disjoint
regions. The records of a page are therefore those of the procedure
above, and only their order is free.

6.3 Record word
---------------

The record fields are listed below. Offsets are dx = column - seed
column and dy = row - seed row, and q is the charge of a mask pixel.
The moments are sums over the mask.

============= ========= ========================================== ==========
Bits          Field     Content                                    Type
============= ========= ========================================== ==========
``[7:0]``     frame     frame number of the page                   unsigned
``[15:8]``    row       seed row                                   unsigned
``[23:16]``   column    seed column                                unsigned
``[27:24]``   seed      seed charge q0                             unsigned
``[35:28]``   count     mask pixels, 1 to 144                      unsigned
``[47:36]``   total     sum of q, at most 2,160                    unsigned
``[51:48]``   roi       ROI index that admitted the seed           unsigned
``[64:52]``   mx        sum of q x dx                              signed
``[77:65]``   my        sum of q x dy                              signed
``[92:78]``   mxx       sum of q x dx x dx                         unsigned
``[107:93]``  myy       sum of q x dy x dy                         unsigned
``[122:108]`` mxy       sum of q x dx x dy                         signed
``[123]``     edge      mask reached the region edge               flag
``[124]``     limit     eleventh growth step still added pixels    flag
``[127:125]`` reserved  0                                          none
============= ========= ========================================== ==========

Signed fields are two's complement. A record is counted in
``RECORDS``, and also in ``EDGE_RECORDS`` and ``LIMIT_RECORDS`` when
its flags are set. The field widths hold the extremes of a full region
of charge 15 (mx from -2,700 to 1,080, mxx up to 26,280, mxy from
-9,450 to 9,990).

6.4 Record order and back-pressure
----------------------------------

Every record of frame N leaves before any record of frame N+1. The
order of records within a frame is free. Records wait in a 256-entry
queue. ``rec_ready`` acts in the cycle in which it is sampled: a
record moves at each rising edge at which ``rec_valid`` and
``rec_ready`` are both high, and ``rec_data`` holds its value while
``rec_valid`` is high and ``rec_ready`` low. When the queue is full,
the engines wait, and the search and then the hit interface stall
behind them. No record is lost or repeated under any pattern of
``rec_ready``. Once three or more records are queued and
``rec_ready`` has been low for four cycles, the output register and
the queue's two-entry prefetch supply a record at each of the next
three edges at which ``rec_ready`` is high.

7 Register port
===============

7.1 Protocol
------------

An access is a four-phase handshake on ``reg_clk``. The host raises
``reg_req`` with ``reg_write``, ``reg_addr`` and ``reg_wdata`` valid,
holds all four stable until ``reg_ack`` is high, then lowers
``reg_req``. The block lowers ``reg_ack`` after ``reg_req`` falls, and
the host starts no new access until ``reg_ack`` is low. ``reg_rdata``
is valid while ``reg_ack`` is high.

An access starts only when ``reg_req`` rises, or after a
register-port reset (section 7.2). If the host keeps
``reg_req`` high after ``reg_ack``, no further access starts, whatever
``reg_write``, ``reg_addr`` and ``reg_wdata`` then hold, and
``reg_ack`` stays high until ``reg_req`` falls. The host may raise
``reg_req`` again in the first ``reg_clk`` cycle in which it sees
``reg_ack`` low, so accesses can follow each other back to back.

The request is registered on ``reg_clk`` together with ``reg_write``,
``reg_addr`` and ``reg_wdata``, passes a two-stage synchronizer into
the ``clk`` domain, and is performed in the ``clk`` cycle after it
leaves the synchronizer, at the third ``clk`` edge after the request
register rises. The core raises its acknowledge at that edge. The
acknowledge returns through a two-stage synchronizer on ``reg_clk``,
and ``reg_ack`` rises, with the read data captured, at the third
``reg_clk`` edge after the ``clk`` edge that performs the access. The
request register falls at the first ``reg_clk`` edge after ``reg_req``
falls. The core's acknowledge falls at the third ``clk`` edge after
that, and ``reg_ack`` at the third ``reg_clk`` edge after the core's
acknowledge falls. Each count is one edge longer where the signal
changes within a setup time of an edge. A write therefore takes
effect in the ``clk`` domain more than two ``reg_clk`` cycles before
``reg_ack`` rises.

7.2 Accesses during a reset
---------------------------

Every access is performed at most once in the core. It is performed at
the first rising ``clk`` edge before which the synchronized request is
high and the core's internal reset is deasserted, so the edge that
asserts the internal reset can still perform an access, and the edge
that releases it cannot. The core raises its acknowledge at that edge,
and a read returns the whole 32-bit value that the register holds just
before it. Without a reset this is the edge given in section 7.1. The
synchronized request is the request register of the ``reg_clk`` side
delayed by two ``clk`` edges, and a core reset does not clear it.

A core reset alone leaves the register-port domain running, and every
access is then performed exactly once. Its outcome depends on when the
core reset starts, as the following table gives.

=================================== =========================================== ===========================================
Core reset starts                   Read                                        Write
=================================== =========================================== ===========================================
Before the access is performed      Performed at the first ``clk`` edge after   Takes effect at that edge.
(request waiting or still being     the internal reset is released at which
synchronized, or the core already   the synchronized request is high, and
in reset)                           returns the value of that cycle.
After the access is performed       Not performed again. Returns the value      Took effect before the reset, which then
                                    from before the reset, and may be           returns the register to its reset value.
                                    acknowledged while the core is still in
                                    reset.
=================================== =========================================== ===========================================

In both cases ``reg_ack`` rises once, and the host sees one whole
value. The read data that the core passes to the ``reg_clk`` domain
does not change from the ``clk`` cycle in which the core raises its
acknowledge until ``reg_ack`` has risen, so no capture can mix two
values. A host that reads a counter across a core reset can therefore
receive the count from before the reset, and it must read the counter
again for the value after it.

A register-port reset clears the request register at the first
``reg_clk`` edge after its internal reset is asserted (the clearing
edge). The access is then withdrawn and its acknowledge is dropped. An
access that was performed before stays performed, and the core is
otherwise untouched. The held write flag, address and data are not
cleared. They load only at a ``reg_clk`` edge that registers a new
request, with ``reg_req`` high, the request register low and the
internal reset deasserted, so through a register-port reset they keep
the values of the last access. At power-up they are unknown until the
first request loads them, and the core reads them only while it sees
a request. A four-state simulation therefore finds them unknown after
both resets, with every control output and every register of the
register map known.

If the core is in reset with the access waiting, the outcome depends
on where the core's first ``clk`` edge out of reset (the first edge
after the one that releases its internal reset) falls. Counting
``clk`` edges at the pins from the clearing edge, the access is
performed at that edge if it is the first or the second edge after the
clearing edge or earlier, and it is not performed if it is the third
or later. Inside the block ``clk`` reaches the registers about 0.27 ns
later than ``reg_clk`` at SS, and less at FF. A clearing edge that
comes less than 0.3 of a ``clk`` period after a ``clk`` edge can
therefore already be seen at that edge, and the second edge after the
clearing edge can then give either outcome. The same rule applies when
both resets are asserted together and released in either order.

The outcome is always one whole access or none. A write that is
performed takes effect with its own address and data, and a write
that is not performed changes no register. A read that is performed
loads the core's read data, which is not captured, and changes no
register. No outcome writes a cleared or mixed address or data word.
The internal reset lasts at least four ``reg_clk`` cycles and the
fields load only outside it, so they stay unchanged for at least four
``reg_clk`` cycles after the clearing edge. The core can sample them
only until the third ``clk`` edge after it. This holds while four
``reg_clk`` periods exceed three ``clk`` periods and the 0.3 period
above, as they do at 10 ns against 1 ns. The acknowledge of every
access in flight is dropped, whether the core has performed it or
not.

If ``reg_req`` is still high in the first ``reg_clk`` cycle after the
register-port internal reset is released, a new access starts, with
the pins' values of that cycle. This is the one exception to the rule
of section 7.1 that an access starts only when ``reg_req`` rises. An
access that the core performed before the clearing edge or in the two
``clk`` edges after it is then performed a second time, so a counter
can be cleared twice and lose the events between the two clears. A
host that must not repeat an access lowers ``reg_req`` while
``reg_rst_n`` is low. ``reg_ack`` can still rise for that access until
the register-port internal reset is asserted.

Releases 1.0 to 2.0 cleared the held fields together with the request
register. There, an access that waited in a core reset released
within two ``clk`` cycles of the clearing edge could sample the fields
as they cleared, and a write could reach a wrong register with wrong
data. Release 2.1 removes that window.

7.3 Register map
----------------

Addresses are word addresses on ``reg_addr``. Unlisted addresses read
0 and ignore writes. The registers are listed below.

======== ================== ==== ==================================================== =============
Address  Name               Type Content                                              Reset
======== ================== ==== ==================================================== =============
0x00     ``ID``             RO   0x4C435253                                           0x4C435253
0x01     ``THRESH``         RW   [3:0] seed threshold Ts, [11:8] neighbour            0x00000104
                                 threshold Tn, other bits 0
0x02     ``ENGINE_EN``      RW   bit e enables engine e, for e below NUM_ENGINES,     all built
                                 bits from NUM_ENGINES up read 0                      engines on
0x03     ``STATUS``         RO   [3:0] NUM_ENGINES, [5:4] page 0 state,               none
                                 [7:6] page 1 state (0 free, 1 filling, 2 full,
                                 3 searching), [8] a closed ROI list is held,
                                 from its closing word until the search
                                 releases it (the list under search included),
                                 [31:9] 0
0x10     ``FRAMES``         CNT  end-of-frame words accepted                          0
0x11     ``HITS``           CNT  pixel words stored                                   0
0x12     ``DROPPED_HITS``   CNT  pixel words dropped as out of order                  0
0x13     ``CANDIDATES``     CNT  candidates logged                                    0
0x14     ``CAND_OVERFLOW``  CNT  candidates dropped past 1,024 a page                 0
0x15     ``DROPPED_RECTS``  CNT  rectangles dropped past 16 a list                    0
0x16     ``STALE_LISTS``    CNT  ROI lists released unused                            0
0x17     ``UNPAIRED_PAGES`` CNT  pages released without a list                        0
0x18     ``ROI_SEEDS``      CNT  candidates inside an ROI                             0
0x19     ``DISPATCHED``     CNT  seeds sent to an engine                              0
0x1A     ``CONSUMED``       CNT  seeds dropped as consumed                            0
0x1B     ``NONMAX``         CNT  seeds dropped as not a 3 x 3 maximum                 0
0x1C     ``HOLDS``          CNT  seeds put in the hold buffer                         0
0x1D     ``RECORDS``        CNT  records queued                                       0
0x1E     ``EDGE_RECORDS``   CNT  records with the edge flag                           0
0x1F     ``LIMIT_RECORDS``  CNT  records with the step-limit flag                     0
======== ================== ==== ==================================================== =============

A counter (CNT) is 32 bits and wraps. A write of any value clears it.
When a clear and an event meet in one cycle, the clear wins and the
event is not counted. A word that waits in a port's input buffer is
counted when its unit takes it from the buffer. For ``FRAMES``,
``HITS``, ``DROPPED_HITS``, ``CANDIDATES`` and ``CAND_OVERFLOW`` that
can be a page fill or more after the pins took the word (section
3.6), and ``DROPPED_RECTS`` waits likewise while both ROI slots hold
closed lists (section 4.2).

Only ``DISPATCHED`` and ``HOLDS`` depend on timing. A seed that is
held and lies under the mask of the cluster that held it is dropped
as consumed without an engine load, so the split between
``DISPATCHED`` and ``CONSUMED`` depends on timing, while ``CONSUMED``
itself does not. After every page is searched, ``ROI_SEEDS`` equals
``CONSUMED`` + ``NONMAX`` + ``RECORDS``, and ``DISPATCHED`` lies
between ``NONMAX`` + ``RECORDS`` and ``ROI_SEEDS``.

7.4 Engine enable
-----------------

A seed is dispatched only to an enabled engine. An engine that is
disabled while it works finishes its cluster, and its record is
queued within 200 ``clk`` cycles of the ``reg_ack`` of the write. With
no engine enabled, the search stops until one is enabled, and
``DISPATCHED``, ``NONMAX`` and ``RECORDS`` do not change meanwhile.

8 Requests that meet
====================

The outcome of each case in which requests meet on one address or
resource is given below.

================================== ==========================================================
Case                               Outcome
================================== ==========================================================
Two engines clear one word         Each clear is an atomic read-modify-write at the bank, so
                                   both take effect in either order.
Writer page and search page        Always different pages. A page is written only while it
                                   is filling and read only while it is searched.
Two engines on one bank            Round-robin arbitration at the bank. Only latency
                                   changes.
Records of one frame               Order free. Frames stay in order.
Register access in core reset      Performed once, after the core reset ends, or before it
                                   and then acknowledged during it (section 7.2).
Register access in port reset      Acknowledge dropped, performed if it reached the core
                                   (section 7.2).
Request held high after reg_ack    No second access, reg_ack stays high (section 7.1).
Full page before its list closes   The page waits for the list (section 5).
Threshold write in mid-frame       Applies from the next frame (section 3.5).
Engine-enable write in mid-search  Applies to the next dispatch (section 7.4).
Counter clear with an event        The clear wins.
Stale ROI list                     Released and counted (section 5).
Lost end-of-frame word             Two frames merge, recovered at the next (section 5).
Out-of-order hit                   Dropped and counted (section 3.2).
Candidate past 1,024               Dropped and counted (section 3.4).
Rectangle past 16                  Dropped and counted (section 4.2).
Transfer before the reset acts     Completed at the pins, the frame is lost (section 2.2).
================================== ==========================================================

9 Test ports
============

In functional mode ``scan_en`` and ``test_mode`` are 0. In scan shift
mode both are 1 and both clocks run at 100 MHz. Eight scan chains run
from ``scan_in[i]`` to ``scan_out[i]``. In the RTL the scan outputs
are 0, and the chains are stitched in the layout.
