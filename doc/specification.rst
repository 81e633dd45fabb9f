.. ============================================================================
.. specification.rst: Ceibo-ATU block specification
.. ============================================================================

=============================
Ceibo-ATU block specification
=============================

1 Design
========

Ceibo-ATU is the store-to-put address translation unit of an HPC NIC. Host
stores arrive on an eight-lane serial link. The block aligns and deskews the
lanes, checks each 256-byte flit, splits it into three stores, translates
the window and virtual page of each store through a 4-way translation cache,
and sends the store east as a put packet. A miss sends a walk request to the
host tables, and the store waits in a 64-entry replay queue with every later
store of its window. The NIC carries two instances, one per host port.

The block is built in ASAP7 at two levels:

- ``atu_lane``, the lane partition, is hardened once and placed eight
  times. It aligns one lane, descrambles it, checks marker parity and
  training patterns, crosses into the core clock through an elastic buffer
  and holds the lane in a deskew FIFO.
- ``atu``, the top, merges the lanes, checks the flit CRC and holds the
  translation cache, the walk table, the replay queue, the put output and
  all 18 SRAMs.

Ports, word formats, registers and the rules of operation are given in the
Ceibo-ATU interface reference. This document gives the structure, the
sizes and margins, the clocking and the floorplan.

2 Clocks, modes and resets
==========================

2.1 Clocks
----------

The clocks are listed below. Periods are the fastest that the requirements
allow.

==============  ====================  ==========================  ==========  ================
Clock           Top port              SDC name (top / partition)  Period      Setup / hold
                                                                              uncertainty
==============  ====================  ==========================  ==========  ================
core clock      ``core_clk`` (north)  core_clk / core_clk         888.9 ps    25 / 10 ps
lane clocks     ``lane_rclk`` (west)  lane_rclk_0 to _7 /         999.7 ps    30 / 10 ps
                                      lane_rclk
scan clock      ``scan_clk`` (south)  scan_clk / scan_clk         10 ns       25 / 10 ps
==============  ====================  ==========================  ==========  ================

The lane period is that of 1.0 GHz plus 300 ppm. The lane clocks are
asynchronous to each other and to the core clock, so every crossing lies
inside a partition. Each crossing and each reset input is bounded by
``set_max_delay -ignore_clock_latency`` of at most 500 ps with
``set_false_path -hold``. No clock groups are used.

2.2 Modes
---------

There are two modes. In ``func`` the core and lane clocks run. In ``shift``
``scan_mode`` is held at 1, ``scan_clk`` reaches every clock root through a
test clock mux (one for ``core_clk`` at the top, one for ``core_clk`` and
one for ``lane_rclk`` in each partition), and ``scan_en`` is timed against
``scan_clk``. Each partition's ``scan_clk`` pin takes the top's core clock
after the top's test clock mux, so that in ``shift`` the partitions'
registers are clocked through the same balanced tree as the top's; the
partition's own muxes then pass that clock to both of its domains.

2.3 Resets
----------

``core_rst_n`` is synchronized once at the top and sent to every partition
as a registered synchronous reset. ``lane_rst_n[i]`` is synchronized in
partition i. All flip-flops use a synchronous reset, except those of the
reset synchronizers, because no ASAP7 scan flip-flop has an asynchronous
reset. What each reset clears is given in the interface reference, section
1.3.

2.4 Scan chains
---------------

Every flip-flop except those of the reset synchronizers is a scan flop,
and the chains are stitched by location after placement, one clock domain
a chain. No chain starts or ends on the first stage of a synchronizer. The ASAP7 scan flops have only an inverted
output, so the data inverts at every stage. The chains are listed below
with their lengths at the current netlists.

=====================  ==================  ===========  ===========================================
Chain                  Clock               Flops        Test pins
=====================  ==================  ===========  ===========================================
partition i, chain 0   ``lane_rclk``       1,796        ``scan_in[2i]``, ``scan_out[2i]``
partition i, chain 1   ``core_clk``        2,206        ``scan_in[2i+1]``, ``scan_out[2i+1]``
top chains 16 to 22    ``core_clk``        1,494 each   ``scan_in[16..22]``, ``scan_out[16..22]``
top chain 23           ``core_clk``        1,489        ``scan_in[23]``, ``scan_out[23]``
=====================  ==================  ===========  ===========================================

The partition's lane chain starts with its 65 falling-edge flops (the
input capture register), so that every later flop captures after them in
the same scan clock cycle. The top's 11,947 flops are split evenly over
eight chains, which keeps the longest chain of the block at 2,206 flops.

3 Sizes and margins
===================

3.1 Rate
--------

A lane sends 1,025 words a block, and the 1,024 payload rows of a block
carry 256 flits of three stores. The block therefore delivers 768 stores in
1,025 lane cycles, which is 99.9% of three stores per four lane cycles. The
bench reports this figure with marker words counted.

At 1.125 GHz against 1.0 GHz a flit lasts 4.5 core cycles. Its three
lookups leave 1.5 free macro cycles a flit on average, and at least one,
since a flit takes four rows. Installs and sweep reads use these free
cycles. A sweep of the 256 sets therefore takes about 256 cycles with the
link idle and about 768 at full load. The east port sends three beats a
flit for the fresh stores, and the replay queue drains in the 1.5 beats a
flit that remain.

3.2 Skew tolerance
------------------

A lane that reaches its marker first waits there while the others arrive,
and its deskew FIFO fills at the lane rate. Two words of the FIFO are lost
to pointer synchronization and two to the registered pop loop, so the skew
tolerance is ``DESKEW_DEPTH`` less 4 words. At the planned depth of 28 this
is 24 words, or 24 ns. Within the tolerance every lane reaches its marker
before the first lane's FIFO is full. A search that cannot complete can
still fill it (section 5.1).

3.3 Hit latency
---------------

Cycle 0 is the edge that loads the last row of a flit into the merge
register. The hit path takes the cycles below, against a limit of 8.

=======  ===========================================================================
Cycle    Stage
=======  ===========================================================================
< 0      row 0 decoded, and the three lookups issued one a cycle, each in three
         stages: macro address register, read data registered beside the macros,
         tag compare and way select into the result register
1        CRC of row 3
2        CRC compare, flit verdict
3        store 0 issued from the flit line buffer, put header built from the result
4        transport register
5        east output register, ``put_*`` pins
=======  ===========================================================================

The plan keeps three cycles in hand for placement.

3.4 Clock budgets
-----------------

Insertion and skew are read from the propagated arrival times at every
register and macro clock pin, with parasitics, at the slow and fast corners
and without derates, since the timing checks carry the 5% derate.

=================================  =======  ===============================================
Item                               Limit    Plan
=================================  =======  ===============================================
core_clk insertion                 595 ps   top trunk to partition pins 250 ps, partition
                                            tree 250 ps, top flops balanced to the sum
core_clk skew, all levels          100 ps   30 ps in each partition, 50 ps at the top,
                                            20 ps in hand
lane_rclk insertion                350 ps   port buffer 40 ps, partition tree 260 ps
lane_rclk skew                     80 ps    40 ps
Gray pointer bit, launch to        500 ps   pointer flops beside the first synchronizer
first synchronizer flop                     stage, bits routed together
Gray pointer bit spread            120 ps   as above
=================================  =======  ===============================================

3.5 Power and IR drop
---------------------

The static IR drop limit of 3% per rail is shared between the levels,
since their drops add: 2% at the top and 1% in each partition. The macro
power estimates used for the analysis are 2.0 mW per 256x64, 1.2 mW per
256x32 and 1.0 mW per 64x64 macro.

3.6 Library use
---------------

SLVT cells are held to 25% of the cells at each level. Synthesis maps to RVT
and LVT, and SLVT is used only in repair.

4 Lane partition
================

4.1 Stages
----------

The partition's stages are listed below from west to east. A word split
over two PHY words is written into the elastic buffer five lane edges after
the later of them enters the input register. A word with no bit offset is
written five lane edges after the next PHY word enters the input register,
because the aligner takes it from the older of its two input words.

=====================  ========  ======================================================
Stage                  Clock     Work
=====================  ========  ======================================================
input register         lane      ``lane_data`` and ``lane_valid``
marker search          lane      pattern test at all 64 offsets of the last two words
offset decode          lane      one-hot match vector to an offset
lock control           lane      two markers 1,025 words apart lock, four bad ones in
                                 a row lose lock
shifter                lane      barrel shifter to the locked offset
descrambler, checks    lane      descrambling of data payload, BIP-8 check, PRBS-31
                                 checker, buffer word with its error events
elastic buffer         lane and  16 entries of 64 data bits and six flags, 5-bit Gray
                       core      pointers through two-flop synchronizers
read side              core      two synchronizer flops and a read register
counters               core      BIP, PRBS, lock-loss and flush counters
deskew FIFO            core      ``DESKEW_DEPTH`` words of data and two flags, with a
                                 registered head
=====================  ========  ======================================================

Error events travel through the elastic buffer with the words, so the
counters sit in the core domain and need no crossing of their own. A word
that reaches an empty deskew FIFO is at its head four core cycles after it
was written into the elastic buffer: two synchronizer flops, the read
register and the head register. ``lane_up`` follows a change of lock by
three core cycles, so it changes before the marker that caused the change
reaches the head.

With ``lane_valid`` high, a word with no bit offset reaches the elastic
buffer one lane cycle later than a split word. At the full skew tolerance
the heads can be 27 words apart, which is the most that the deskew timeout
of section 5.1 accepts.

The elastic buffer never fills, because the core clock is faster than any
lane clock. The deskew FIFO never holds back the buffer: a lane whose FIFO
fills while it waits at a marker drops what it holds and searches again.

4.2 Storage without reset
-------------------------

The elastic buffer entries (1,120 flops) and the deskew FIFO entries (1,980
flops at a depth of 30) have no reset, because every entry is written
before it is read. Nor have the 65 falling-edge capture flops of the lane
input, because the retime register behind them is reset. Every other
control flop has a synchronous reset.

The lane inputs are captured on the falling edge of the lane clock. The PHY
changes its data up to 350 ps after the rising edge at the port, and the
lane tree delays that edge by about 300 ps at the input flops, so a rising
edge at the flops would fall inside the data transition. The falling edge
samples the middle of the data eye, and the next rising edge retimes the
word with no logic between.

4.3 Sizing by deskew depth
--------------------------

``DESKEW_DEPTH`` sets the skew tolerance and is the partition's sizing
parameter, with an accepted range of 16 to 30. One FIFO word costs about
150 cells. At the first synthesis the partition came to 15,187 cells and
2,177 um2 at a depth of 30, the top of the range. The depth is therefore
set to 30, which gives a skew tolerance of 26 words (26 ns). The partition
remains about 20% under its estimate of 19,000 cells, because the
estimate assumed that the FIFO was most of the partition, while it is
about 37% of it.

5 Top
=====

5.1 Deskew and merge
--------------------

The deskew controller pops the eight partitions through registered pop
outputs. A searching lane pops at full rate. A marker that it pops gives it
its block position, and it then stops on its next marker. A head is a
usable marker when it is a marker, is not bad, and carries its own lane
number. Once all eight heads are usable markers with one sequence number
and every ``lane_up`` is high, the controller pops all eight together and
is aligned. A lane whose head marker is older (the difference of the two
sequences modulo 256 lies between 1 and 127) discards to its next marker.
If the heads do not agree within 30 core cycles of the first marker held,
which is ``DESKEW_DEPTH`` less 4 lane words at nine core cycles to eight
lane cycles, every held marker is released and the search starts again.
A held marker is popped 32 cycles after it reaches the head. A lane that
waits that long, or that already holds words of skew when the search
starts, can fill its FIFO first. It then counts a deskew flush and writes
again from its next good data marker, with no further loss of alignment.
This happens only in a search that cannot complete, such as while another
lane is in reset. A ``deskew_flush`` or a falling ``lane_up`` also restarts
the search.

While aligned, all eight lanes pop together whenever every head is valid,
using ``deskew_more`` for pops on consecutive cycles. Marker rows must come
on all lanes together every 1,025 rows. A bad marker at the expected row is
accepted. A marker at a payload row, a missing marker, pops that did not
happen on all lanes, a flush or a falling ``lane_up`` counts one deskew
loss and starts the search again. A flit cut short by the loss is
discarded three cycles later, and the gap on the next good flit returns
its slots and acts as a lost flush.

The merge register loads the eight head outputs on every edge, and a
separate flag marks a real row. Because the pop is registered, a row whose
words reach empty FIFOs is flagged two edges after its head registers
load.

5.2 Flit check
--------------

The CRC is computed one row at a time. The contribution of each row is
registered as two half-row sums one edge after the row loads, and the
halves are added into the flit's state on the next edge. The state after row 2 is stored advanced by one row and
combined with the expected CRC at edge 1, so row 3 is only compared in
cycle 1, and the verdict is registered at edge 2. Each output bit of a row's
contribution is a balanced exclusive-OR tree of the row's bits under a
constant mask, computed at elaboration.

The verdict, the lost flush and the number of slots returned by the flit
are registered together at edge 2. The front's returns and the east port's
returns are summed into a register at edge 3, because they come from
opposite ends of the top region, and the count includes them from edge 4.
The count stays east of the partition column, and an output register by
the ``host_credit`` pins copies it, so ``host_credit`` shows the returns
from edge 5.

The sequence check keeps the open state that admits a start flit and the
timer that holds it closed, and takes a link-up flag registered from the
deskew controller's rows. Their rules are given in the Ceibo-ATU interface
reference, section 5.1. A sign that the start flit was lost is registered
before it closes the block, which keeps the CRC verdict off the open state.
The open state has two copies, registered from the same input and kept
apart in synthesis, one for the ready bit beside the ``host_credit`` pins
and one for the east port, so that neither far end pulls the check's own
register. ``host_credit[15]`` follows the open state by one edge, and the
east port's grant count starts at that same edge.

5.3 Lookup pipeline
-------------------

Row 0 of a flit is in the merge register at cycle -3 at the latest. Its
store slots are looked up speculatively, one a cycle, before the CRC
verdict. For slot k, with row 0 in the merge register in cycle r:

==============  ==============================================================
When            Work
==============  ==============================================================
edge r+1        row 0 fields captured
cycle r+1+k     set index to all eight macros
edge r+2+k      macros take the address
cycle r+2+k     valid bits, LRU state and the window's pending bit sampled
                from registered copies of the set and window
edge r+3+k      tags and entries into flops beside the macros
cycle r+3+k     tag compare and way select
edge r+4+k      result register of slot k, with its kill bit
edge r+5+k      LRU update of a hit
cycle 2         flit verdict and lost flush
cycle 2+k       compare of slot k's window against the queue; slot k copied
                into the issue registers with its kill bit; join compare
                against the walk entries
cycle 3+k       issue of slot k: east, queue or drop; walk join or allocation;
                config write or invalidate; a lost flush applies in cycle 3
edge 4+k        transport register and queue write
edge 5+k        east output register
==============  ==============================================================

The first put of a flit therefore leaves in cycle 5, three cycles inside
the limit. Valid bits are read one cycle after the macro read, and an
install sets its way's valid bit one edge after its macro write, so a way
filled between the read and the compare still cannot match an old tag.
A lookup of a window whose invalidate applies while it is in flight is
killed and counts as a miss.

Installs and sweep reads use the macro cycles that no lookup takes, and
alternate when both wait. An install latches its set, window, tag and
translation when it starts, with one registered copy of the write data for
each way pair, reads the set, chooses its way from the set's state at the
write, and aborts if its walk turns stale, a flush
applies or the cache is disabled before the write. A sweep moves the
pending bits into its own set when it starts and needs 256 free macro
cycles. At the full store rate a sweep takes about 1,000 cycles, since
installs share the free cycles.

5.4 Replay queue and east port
------------------------------

The replay queue is held in ten register files: eight for the 512-bit
lines and two for the 128-bit headers. Its per-entry state (kind, window,
walk entry, waiting for an entry) is held in flops, so the window compare
and the grant scan need no register-file read. The head is read ahead of
its turn. A store queued at edge 4+k can leave in cycle 5+k at the
earliest. The queue drains in the free issue cycles between flits, so at
the full rate a streaming window whose first store missed returns to the
latency of a hit once its backlog has left.

The head's arrival, fault and translation are registered from its walk
entry, so a miss head leaves two cycles after its walk response at the
earliest. The registered copy is good only while the head keeps the walk
entry of the cycle before, so a head that takes a new entry waits one
cycle. The stores of a streaming window share one entry and still leave at
full rate. The walk table chooses the entry to request a cycle ahead and
loads the request register only when it is empty, so ``walk_req_ready``
reaches only the valid flag and a request leaves at most every second
cycle.

The east port keeps two transport registers, one for fresh stores and one
for the queue's drain, each behind its own clock gate. The kind of the
issuing slot is decoded into flops a cycle ahead, and the output register
selects between the two transport registers.

East credits are counted in a register, so a ``put_credit`` pulse can be
used two cycles after it arrives.

5.5 Cell inventory
------------------

The top's own cells, counted at synthesis with the partitions and macros as
black boxes, are listed below by kind (run top-place-5). The first review
expected about 28,000 cells and the requirements 20,000.

===========================  =======
Kind                         Cells
===========================  =======
flip-flops                   11,934
clock gates                  95
buffers                      6,285
inverters                    6,056
exclusive-OR and -NOR        6,387
other logic                  29,362
ties                         3
total                        60,122
===========================  =======

The flops serve the valid bits and LRU state (2,560), the flit line buffer
and its staging (2,048), the merge register (512), the transport and output
registers (1,218), the pending-window sets (512), the replay queue's entry
state (about 1,000), the walk table (about 1,000) and the registered copies
that shorten the long paths. The valid and LRU state with its 256-way read
and update logic is about 16,000 cells, and the CRC trees about 5,000. Most
inverters sit on the outputs of the QN-only flops. Each macro input also
needs about five hold buffers at placement, about 6,200 cells in all, which
are not in the count above.

6 Memories
==========

The 18 SRAMs are the kit's fakeram macros, each behind a wrapper, and all
are clocked by the core clock. They are listed below.

====================  =========================  =====  ==============  ==================
Use                   Macro                      Count  Size (um)       Wrapper
====================  =========================  =====  ==============  ==================
cache tags            ``fakeram7_256x32``        4      8.36 x 42.0     ``atu_tag_ram``
cache entries         ``fakeram_256x64``         4      16.72 x 42.0    ``atu_entry_ram``
replay lines          ``fakeregfile_64x64``      8      8.36 x 28.0     ``atu_replay_ram``
replay headers        ``fakeregfile_64x64``      2      8.36 x 28.0     ``atu_replay_ram``
====================  =========================  =====  ==============  ==================

A tag word holds the window in bits [26:19] and page bits [26:8] in bits
[18:0], with bits [31:27] zero. An entry word holds the node in bits
[11:0], the remote key in [35:12], the remote page in [62:36] and the
write permission in bit 63. Both register-file clocks are tied to the core
clock, and their write masks to all ones.

The project writes its own models of the three macros with a plain
overwrite, because the kit's models OR new data into the old word and the
register file's model has the wrong ports. In the models a read returns the
old word, and the read data holds while the macro is not enabled. The
design uses read data only in the cycle after a read. The macros have only
a typical timing view, so their arcs carry a 10% derate, and figures that
rest on them are estimates.

7 Floorplan
===========

7.1 Die and partition outline
-----------------------------

The die is a rectangle twice as wide as it is tall, so that data crosses
its long dimension from west to east. The eight partitions form one column
on the west side, lane 0 at the south, behind a 5 um strip for the lane
port buffers and the ``host_credit`` register. The top region east of the
column holds the top's own cells and all 18 macros.

The outline was derived from the areas measured after scan insertion,
and was checked again at the RTL freeze (commit e477caf):

================================================  =============  =============
Item                                              First (um2)    Freeze (um2)
================================================  =============  =============
top cells after scan                              8,445          9,101
macro hold buffers: 1,244 data and address        453            453
inputs, five BUFx2 each (estimate)
cache and replay macros                           6,554          6,554
top region contents                               15,453         16,108
partition cells after scan                        2,515          2,515
partition cells, routed                                          2,904
================================================  =============  =============

At the freeze the top region's contents come to 47.3% of its area, inside
the 45 to 50% that the outline was drawn for, and the routed partition
fills 67.0% of its core, so the outline stands.

The top region should hold its contents at 45 to 50% utilization, which
asks for 30,900 to 34,300 um2. The partition's width follows from its cell
area at 58% over its rows, so a taller partition makes a narrower and
taller column and, through the 2:1 die, a wider top region. The region
comes to 53% with partitions of 79 rows, 47.6% with 81 rows and 43% with
83. The partition is therefore 81 rows tall.

===================================  =========================
Item                                 Value
===================================  =========================
partition outline                    204.444 x 21.870 um
partition core                       79 rows, 58.3% at the floorplan
channels between partitions          2.16 to 2.18 um
die                                  393.12 x 196.56 um
top region                           177.17 x 192.24 um, 45.7% as placed
===================================  =========================

Every macro origin lies on the 48 nm track grid, so the core edges are
inset by 2.16 um (a multiple of both 0.27 and 0.048 um) and each partition
is rounded up to that grid.

Over the partitions only M7 runs north to south, and the straps take most
of it, so a cell placed in a channel between partitions cannot be reached.
The column is therefore a placement keep-out from the core's south edge to
the top of lane 7, channels included. The eight rows above lane 7 stay
open, because the ``host_credit`` count and the clock of the west strip
cross the column there. The count and the sum of returns stay in the top
region, and only the output register and the ready bit sit in the strip.

7.2 Top region
--------------

The eight cache macros sit flush with the north edge in two rows of two
way pairs. In each pair the tag macro is mirrored, so that its pins face
the entry macro's pins across an 8.1 um channel that holds the way's read
flops, compare and hold buffers. The ten replay macros sit flush with the
south edge in mirrored pairs around 5.13 um channels. The hit path runs east
through the band between the two groups to the output registers on the east
edge, and the walk table sits by its pins on the north edge, west of the
cache macros.

The pins are placed by edge: each lane's pins on the west edge beside its
own partition, ``host_credit`` at the north end of lane 7's span, the put
port on the east edge, the walk port, ``core_clk`` and ``core_rst_n`` on the
north edge west of the cache macros, and the scan pins on the south edge.
Inside a partition the lane pins are on the west edge and every other pin
on the east edge.

7.3 Power grid and routing layers
---------------------------------

The partitions route signals on M1 to M6, with M1 and M2 rails and M5 and
M6 straps, and their supply pins on M6. The top routes signals on M1 to M7, and carries
power on M7 straps at a 5.4 um pitch and M8 and M9 straps at 10.8 um. The
partitions' M6 pins join the M7 straps, and each macro's M4 pins reach M7
through M5 and M6 straps of its own. The via arrays between M6 and M7 and
between M8 and M9 use a set cut pitch, because the default arrays break the
via spacing rules.

8 Protocol models
=================

The translation, walk and replay rules were model-checked in Murphi before
their RTL was written. ``make model`` builds both models with rumur and
runs each on four threads, and fails on an error, a deadlock or a run of
over ten minutes.

8.1 Results
-----------

The sizes checked and the outcomes are listed below. The host may stop
sending at any point, after which every path must empty the replay queue,
so a state that can no longer change with stores still queued is reported
as a deadlock.

===============  ========================================================  ===========  ======  =========
Model            Size                                                      States       Time    Verdict
===============  ========================================================  ===========  ======  =========
message model    2 windows of 1 page, 2 ways, 2 walk entries (one kept     29,611,816   229 s   no error
                 for the head), queue of 2, 4 host slots, 0 or 1 east
                 credit, 1 flit on the link, 1 core reset
pipeline model   2 windows of 1 page, 2 ways, 2 walk entries, queue of 2,  2,141,724    102 s   no error
                 0 or 1 east credit, 2 store slots a flit, a row or a
                 bubble each cycle
===============  ========================================================  ===========  ======  =========

The message model checks that every store put carries a translation valid
for it, that stores of a window leave in stream order, that a walk entry
serves one page at a time and is never reused while a store waits on it or
its install is pending, and that every host slot returns exactly once. The
pipeline model checks the same properties cycle by cycle, with the three
lookup stages, the kill bits, the installs and sweep reads in free macro
cycles, the fixed issue cycles and the drain on free east beats.

Larger sizes did not finish within five minutes: two pages a window with
three walk entries, a queue of three and two credits passed 90 million
states in ten minutes. Both models therefore leave out a second page in a
window, and so every LRU eviction, more than one shared walk entry, more
than one east credit, configuration flits and the cache enable, and all but
one set (the sweep is a single read). The message model also leaves out
write permission and store flits with more than one store. The pipeline
model leaves out the third store slot, the core reset and fence, faults,
status flits and slot returns, which the message model covers, and holds
``walk_req_ready`` high.

8.2 Findings
------------

Each deliberate fault below was planted in a copy of a model and caught in
under a second. Each counterexample is a case of the bench.

=================================  ==================================================  =======================
Fault planted                      Counterexample                                      Rule
=================================  ==================================================  =======================
install of a stale walk            a flush applies after the response and before       the stale bit is read
                                   the install's write, and a later store hits the     again at the install's
                                   old translation                                     write
fence dropped                      a response from before a core reset completes a     fence after reset
                                   walk made after it
joiner takes a stale walk          a store after an invalidate joins a walk whose      stale walks take no
                                   install is still pending                            joiners
pending bits cleared as written    a second invalidate of a window during its sweep    the sweep's own set,
                                   records nothing, and the sweep's end clears the     and pending set again
                                   window while a walk from before the second
                                   invalidate is installed
no kill bit                        a lost flush shown by a gap does not reach a        kill bits on every
                                   finished lookup, which then issues as a hit         result not yet issued
entry freed before its install     the last waiter leaves between the install's        free only after the
                                   read and write, and the entry is reused             install
=================================  ==================================================  =======================

Writing the models settled these rules, which are now in the interface
reference: the sweep keeps its own set of windows and an invalidate during
a sweep sets the pending bit again; a lookup in flight includes a finished
result whose store has not issued; a lost flush shown by a gap applies at
the verdict of the flit that shows it, before its stores; the head leaves
on any cycle in which no fresh store goes east; and the host changes a
translation before it sends the invalidate.

The last rule comes from a case that the models allow: a store sent after
an invalidate but before the host changed its tables walks and installs the
old translation, and later stores hit it until the next invalidate.

9 Verification
==============

9.1 Bench
---------

The top-level bench is self-checking against a SystemVerilog reference
model written from the interface reference. Eight lane transmitters run on
independent clocks at one transmitter rate, each with its own phase, bit
offset and word skew up to the tolerance. A host model builds flits, keeps
its slot count and sends its start flit in the first flit slot after it
sees ``host_credit[15]`` rise, with no wait of its own. A walk responder answers in
any order with set delays, can hold a response back and honours the fence.
An east fabric grants, withholds or thins out credits. The model predicts
every store put exactly, per window in stream order, every status put and
its counters, and which walks may appear. Port protocol checks run in every
run.

The runs are listed below by their ``+test`` argument.

=========================  ==================================================================
Run                        Content
=========================  ==================================================================
workload                   sustained all-hit stores after a warm-up, at full skew
                           tolerance; prints ``store_rate_pct`` and ``hit_latency_cycles``;
                           with the first seed, then faults on lane 0 (a pause, a forced
                           deskew overflow, lock loss, a lane reset while it searches) and
                           a core reset during training, each count checked
miss_replay                one streaming window started by a miss; twelve windows in
                           rotation from a cold cache; entry reuse against busy macros;
                           walk entries reused while six installs wait for macro cycles
invalidate                 invalidates racing walks, queued hits and back-to-back lookups;
                           a response held across 300 invalidates; two windows invalidated
                           during a sweep; one page installed twice during a sweep
replace_config_status      six pages through one set; configuration writes; status puts;
                           reserved flit types and unlisted registers
link_errors                CRC errors, lost flits, a corrupted invalidate, BIP-8 and PRBS
                           errors, ``lane_valid`` pauses
lane_reset                 a lane reset in mid-traffic, traffic in the first cycle after it
core_reset                 a core reset in mid-traffic with a full queue, a held walk and
                           unused east grants, then east credits exhausted, every grant
                           since the reset used and none before it; old idle flits before
                           the start flit; a stale walk response; a reset released between
                           two lanes' copies of one marker
credits_faults             walk faults, permission drops, host and east credits exhausted
power_up                   every reset low, all lanes on data blocks with no skew, the core
                           reset released 40 ns after the lanes; the ready bit must wait for
                           the aligned link, and 30 stores leave with every slot back
reset_realign              a core reset of 16 to 35 cycles in mid-traffic; the ready bit
                           must wait for the next marker on every lane, then traffic resumes
start_lost                 on a link aligned for three blocks, a start flit with one line
                           bit error, then one lost on the link; the block must close for
                           64 cycles or more each time, and the third start flit is taken;
                           measures the verdict latency of a flit
start_cut                  a lane reset stepped edge by edge around the last row of a start
                           flit, so that it is cut in one attempt and taken in another
=========================  ==================================================================

Four more runs take other seeds, which change the skews, bit offsets,
phases and the lane period (999.7 ps or 1,000 ps). Each runs two tests in
turn (``+then``), because sign-off allows twelve runs: start_lost then
workload, power_up then miss_replay, invalidate then start_cut, and
reset_realign then core_reset. Where a start-flit test comes first, its lane
set-up stands for the whole run.

The bench cannot see the merge register, so the hit latency is measured
from the lane pins and the minimum depth of the path from the pins to the
merge register is subtracted. The figure is therefore an upper bound of
the latency defined in section 3.3.
