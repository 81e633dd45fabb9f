.. ============================================================================
.. interface.rst: ports, formats and registers of Ceibo-ATU
.. ============================================================================

=============================
Ceibo-ATU interface reference
=============================

Ceibo-ATU receives host stores on eight serial lanes, translates the window
and virtual page of each store through a 4-way translation cache, and sends
the store east as a put packet. This document gives every port, word format
and register of the top level ``atu`` and of the lane partition
``atu_lane``, and the outcome wherever two requests can meet on one address
or resource. Bit ranges are written ``[msb:lsb]``. A field not listed is
reserved: it is sent as zero and ignored on receipt.

1 Top-level ports
=================

1.1 Port list
-------------

The ports of ``atu`` are listed below by edge. Every output is driven by a
flip-flop, and no output depends combinationally on an input.

=====================  =====  ======  ============  ==============================================
Port                   Dir    Width   Clock         Function
=====================  =====  ======  ============  ==============================================
``lane_rclk``          in     8       own           recovered clock of lane i at bit i
``lane_rst_n``         in     8       async         reset of lane i, active low
``lane_data``          in     512     lane_rclk_i   raw line bits of lane i at [64i+63:64i]
``lane_valid``         in     8       lane_rclk_i   lane i word valid
``host_credit``        out    16      core_clk      [15] ready, [14:0] returned store slots
``put_valid``          out    1       core_clk      one put beat this cycle
``put_header``         out    96      core_clk      put header (section 4.1)
``put_line``           out    512     core_clk      64-byte line of the put
``put_credit``         in     1       core_clk      one east credit per cycle high
``walk_req_valid``     out    1       core_clk      walk request valid
``walk_req``           out    64      core_clk      walk request (section 4.2)
``walk_req_ready``     in     1       core_clk      host interface takes the request
``walk_rsp_valid``     in     1       core_clk      walk response valid
``walk_rsp``           in     128     core_clk      walk response (section 4.3)
``walk_rsp_ready``     out    1       core_clk      the block takes the response
``core_clk``           in     1       own           core clock, 1.125 GHz
``core_rst_n``         in     1       async         core-domain reset, active low
``scan_clk``           in     1       own           scan shift clock, 100 MHz
``scan_mode``          in     1       static        selects scan_clk at every clock root
``scan_en``            in     1       scan_clk      shift enable
``scan_in``            in     24      scan_clk      chain inputs (section 1.4)
``scan_out``           out    24      scan_clk      chain outputs (section 1.4)
=====================  =====  ======  ============  ==============================================

1.2 Handshakes
--------------

A walk request moves on a rising edge of ``core_clk`` at which both
``walk_req_valid`` and ``walk_req_ready`` are high. Once raised,
``walk_req_valid`` and ``walk_req`` hold until that edge, and
``walk_req_valid`` is low for at least one cycle after it, so at most one
request moves every two cycles. A walk response
moves on an edge at which ``walk_rsp_valid`` and ``walk_rsp_ready`` are
both high. ``walk_rsp_ready`` is low during a core reset and high otherwise,
so the host interface never waits on the block outside reset.

The east port is credit based. Each cycle in which ``put_credit`` is high
grants one beat. The block counts grants from the edge at which
``host_credit[15]`` first rises after a core reset, and ``put_credit``
sampled at that edge is counted. Earlier grants are ignored, so the fabric
can start granting once it sees ``host_credit[15]`` high. A later fall and
rise of ``host_credit[15]`` leaves the count as it is, and only a core reset
clears it. The block sends one beat for each grant, with ``put_valid`` high
for exactly one cycle per beat. The fabric must not hold more than 127
grants unused.

1.3 Resets
----------

Each reset input is asynchronous, and must be held low for at least 16
cycles of its own clock.

``core_rst_n`` clears the whole core domain: the lane merge and deskew
control, the cache valid bits, LRU state, pending-window bits, the walk
table, the replay queue, the counters and the configuration registers. It
also clears the core side of every partition and, through a synchronizer in
each lane domain, the write side of every elastic buffer. The lanes stay
aligned. While the core domain is in reset, ``host_credit`` reads zero,
``put_valid`` and ``walk_req_valid`` are low and ``walk_rsp_ready`` is low.
These outputs take their reset values at the second ``core_clk`` edge after
``core_rst_n`` falls, and ``walk_rsp_ready`` goes high at the fourth edge
after it rises. ``host_credit[15]`` rises once the link is up (section 5.1).

``lane_rst_n[i]`` clears lane i's aligner, descrambler, checkers and both
sides of its elastic buffer, and the partition's deskew FIFO. Lane i then
searches for alignment again. The top sees the lane go down, and every lane
searches for deskew again, so all eight lanes lose their link alignment. The
cache, walk table, replay queue and counters are not affected, nor is
``host_credit[15]`` once a start flit has been taken (section 5.1). Lane i
ignores ``lane_valid[i]`` while its reset is active.

1.4 Scan
--------

In shift mode ``scan_mode`` is high and ``scan_clk`` clocks every flip-flop
through a test clock mux at each clock root. There are 24 chains. Each chain
holds the flip-flops of one functional clock domain.

=========================  ===================================================
Chain (``scan_in`` bit)    Flip-flops
=========================  ===================================================
2i                         partition i, lane_rclk domain
2i+1                       partition i, core_clk domain
16 to 23                   top, core_clk domain, split by placement
=========================  ===================================================

The chain ends never sit on the first stage of a synchronizer.

2 Lane line format
==================

2.1 Blocks and bit order
------------------------

Each lane carries a serial bit stream. A transmitted word has 64 bits, and
bit 0 is sent first. The PHY delivers 64 consecutive line bits on each
cycle of ``lane_rclk_i`` with ``lane_valid[i]`` high, ``lane_data`` bit 0
being the earliest. Its word boundary has an unknown offset of 0 to 63 bits
from the transmitted one, and ``lane_valid`` may be low for a cycle, which
delivers nothing.

The transmitter sends blocks of 1,025 words: a marker word in clear,
followed by 1,024 payload words. All eight lanes send their markers with the
same sequence number in the same word slot, at one common rate, and may
reach the block with a skew of up to ``DESKEW_DEPTH`` less 4 words (26 words).

2.2 Marker word
---------------

The marker word holds the fields below.

=========  ============  ===================================================
Bits       Field         Value
=========  ============  ===================================================
[31:0]     pattern       32'h9C5E_B3A7
[39:32]    sequence      block number modulo 256, the same on all lanes
[47:40]    BIP-8         parity of the previous block (section 2.3)
[50:48]    lane          lane number 0 to 7
[51]       type          1 for a training block, 0 for a data block
[63:52]    zero          must be zero for the word to be a marker
=========  ============  ===================================================

2.3 BIP-8
---------

Bit k of the BIP-8 carried in a marker is the exclusive OR of every line
bit j with j modulo 8 equal to k, over the 1,025 words from the previous
marker (included) to this marker (excluded), as sent on the line. The
receiver checks it on every marker found at its expected position whose
previous marker was also found in lock. The marker that declares lock counts
as found in lock.

2.4 Scrambling and training payload
-----------------------------------

The scrambler is self-synchronizing, with polynomial x^58 + x^39 + 1. It
runs over payload bits only, in line order. Its state is the last 58
payload bits sent on the line, of either block type, and marker words never
enter it. For a data block, line bit n of the payload is data bit n XOR line
bit n-39 XOR line bit n-58, counting payload bits only. The descrambler
inverts this from the received line bits.

The payload of a training block is PRBS-31 (x^31 + x^28 + 1), sent
unscrambled: payload bit n equals payload bit n-31 XOR payload bit n-28,
counting training payload bits only. The generator runs over training
payload bits only and continues across consecutive training blocks.

2.5 Alignment and lock
----------------------

The aligner tests all 64 bit offsets of each word for a marker. It declares
lock after two markers found at one offset, 1,025 words apart. The first
marker found is the candidate, and any marker pattern found before its
check 1,025 words later is ignored (the payload can hold one). If the check
fails, a marker found elsewhere in the checked word becomes the new
candidate, and otherwise the search starts again.

In lock the aligner checks only the expected marker position. A failed check
counts as a bad marker, four bad markers in a row lose lock, and one good
marker clears the count. A lane reset counts no loss of lock. In lock, the
word at the expected marker position is passed on as a marker whether it was
good or bad, and the fourth bad marker is still passed on. A marker is good
when its pattern and zero field match. Its sequence and lane fields are not
checked by the partition. The first marker of a search is not passed on, and
writing starts with the marker that declares lock. A bad marker keeps the
block type of the block before it, and is not BIP-checked, nor is the marker
after it.

The PRBS-31 checker predicts each training payload bit from the previous
31 received training payload bits. It is armed by one training payload word
received in lock, and disarmed by loss of lock and by any data block. A
training payload word counts one PRBS error when any of its bits differs
from the prediction while the checker is armed.

3 Flit format
=============

3.1 Rows and flits
------------------

The top merges one word from each lane into a 512-bit row, lane i at bits
[64i+63:64i]. Marker rows are dropped, and training blocks never reach the
merge. The 1,024 payload rows of a data block form 256 flits of four rows.
Row 0 of a flit holds its header and store headers, and rows 1 to 3 hold the
lines of stores 0 to 2. Flit byte b is bits [8b+7:8b] of the 2,048-bit value
{row 3, row 2, row 1, row 0}.

3.2 Row 0
---------

Row 0 of a flit holds the fields below.

===========  =============  ===================================================
Bits         Field          Use
===========  =============  ===================================================
[2:0]        type           0 idle, 1 store, 2 config, 3 invalidate, 4 status,
                            5 start, 6 and 7 reserved
[15:8]       sequence       flit sequence number (section 5.1)
[18:16]      slot valid     bit k set when slot k is used
[95:64]      CRC-32         over the 256 flit bytes with this field as zero
[255:128]    slot 0         store header, register write or invalidate
[383:256]    slot 1         as slot 0
[511:384]    slot 2         as slot 0
===========  =============  ===================================================

The CRC is the IEEE 802.3 CRC-32 (reflected, initial value all ones, final
inversion), taken over flit bytes 0 to 255 in order. Bit 64 holds the least
significant bit of the CRC value, so bytes 8 to 11 carry it in little-endian
order.

3.3 Slot contents
-----------------

The meaning of a used slot depends on the flit type.

===========  ==========  =====================================================
Flit type    Bits        Field
===========  ==========  =====================================================
store        [7:0]       window
store        [34:8]      virtual page number (2 MB pages)
store        [55:35]     byte offset in the page
config       [7:0]       register address (section 6)
config       [127:64]    register data
invalidate   [7:0]       window to invalidate
invalidate   [8]         flush: invalidate every window
===========  ==========  =====================================================

The line of store slot k is row k+1 of the flit. Idle, status and start
flits use no slot.

4 Packets on the north and east ports
=====================================

4.1 Put header
--------------

Every east beat carries a 96-bit header and a 64-byte line.

===========  ==============  ==================================================
Bits         Field           Store put / status put
===========  ==============  ==================================================
[11:0]       node            from the translation / ``STATUS_TARGET``
[35:12]      remote key      from the translation / ``STATUS_TARGET``
[83:36]      remote address  {remote page, offset} / ``STATUS_ADDRESS``
[91:84]      window          the store's window / zero
[95:92]      kind            0 store, 1 status
===========  ==============  ==================================================

A store put carries the store's line unchanged. A status put carries the
counters of section 7 in its line.

4.2 Walk request
----------------

A walk request asks the host tables for the translation of one page.

=========  ===========  =====================================================
Bits       Field        Use
=========  ===========  =====================================================
[2:0]      entry        walk table entry, echoed in the response
[10:3]     window       window of the page
[37:11]    page         virtual page number
[63]       fence        set on the fence request after a core reset
=========  ===========  =====================================================

4.3 Walk response
-----------------

The host interface answers each walk request once, in any order, except
that the answer to a fence follows every answer to the requests sent before
it.

==========  ===========  ====================================================
Bits        Field        Use
==========  ===========  ====================================================
[2:0]       entry        entry of the request
[3]         fault        no translation exists; the other fields are ignored
[4]         write        write permission
[16:5]      node         destination node
[40:17]     remote key   key of the remote window
[67:41]     remote page  remote page number
[127]       fence        answer to the fence request
==========  ===========  ====================================================

5 Operation
===========

5.1 Flit sequence and host credits
----------------------------------

``host_credit[15]`` is the ready bit. After a core reset the block is
closed. It opens at the first ``core_clk`` edge at which the link is up, and
``host_credit[15]`` rises one edge later. The link is up from the cycle
after the deskew controller loads its first aligned row to the cycle after
the next loss of alignment. After power-up the link can take a few
microseconds to come up, because each lane locks on two markers 1,025 words
apart (section 2.5). After a core reset the lanes stay locked, and the link
comes up once the deskew search aligns on the next marker seen by all
lanes.

Whenever ``host_credit[15]`` rises, the host owns 64 store slots and must
send a start flit with sequence 0 before any other non-idle flit. It may
send it in the next flit slot. Until a start flit with a good CRC is taken,
the block discards every flit and returns no slots, so ``host_credit[14:0]``
reads 0 at every rise of ``host_credit[15]`` after a core reset. The
discarded flits count their CRC errors and no protocol errors. The start
flit that is taken sets the expected sequence to 0 whatever its own field
holds. A start flit that arrives while the block is closed is discarded,
and one that arrives after a start flit has been taken is ignored.

While the block is open and no start flit has been taken, any of the
following closes it, and ``host_credit[15]`` falls one edge later:

- a flit with a bad CRC;
- a flit cut by a loss of alignment;
- a loss of the link's alignment;
- a non-idle flit other than a start flit.

The block then stays closed for at least 64 cycles, and opens again at the
first edge after them at which the link is up. Once a start flit has been
taken, ``host_credit[15]`` stays high until the next core reset.

A fall of ``host_credit[15]`` without a core reset shows that the start
flit was lost. That start flit and every flit the host sent after it are
discarded, so their stores are not put and their slots do not come back.
The host must send only idle flits while ``host_credit[15]`` is low, and
must begin no non-idle flit after the ``core_clk`` edge at which it sees the
bit low. The 64 closed cycles cover the flits already on the link: at the
full skew tolerance a flit reaches its verdict 48 to 50 cycles after the
edge at which the host begins it. When the
bit rises again, the host starts afresh with a new start flit.

After the start flit the expected sequence number E is 0. Only non-idle
flits advance the sequence, and an idle flit carries the number of the next
non-idle flit. Every flit with a good CRC is checked: a flit with sequence S
different from E shows (S - E) modulo 256 lost non-idle flits. For each lost
flit the block returns three slots, and it treats the gap as a lost flush
(section 5.4). A non-idle flit then sets E to S + 1, and an idle flit sets E
to S. A flit with a bad CRC is dropped, is treated as a lost flush, and
returns nothing, because the gap that follows it returns its slots. A lost
flit is not sent again, so its stores are lost and its register writes are
not made. A lost status flit sends no status put, and so gives the host no
fence (section 5.4).

Every non-idle flit costs three slots, and the host sends one only when it
owns three. The three slots of a start flit never come back, whether it is
taken or ignored. Slots spent before a fall of ``host_credit[15]`` are
forgotten at its next rise. ``host_credit[14:0]`` is the running count of
returned slots, modulo 32,768. The count is raised:

- by the slots that a flit does not use, when it is processed: three for a
  config, invalidate or reserved-type flit, two for a status flit, and three
  less the number of stores for a store flit;
- by one for each store when its put is sent east, and when it is dropped;
- by one for a status flit when its status put is sent east;
- by three for each lost flit.

5.2 Translation
---------------

The cache holds 256 sets of 4 ways. The set index is page[7:0], and the tag
is {window, page[26:8]}. A store hits when a valid way of its set holds its
tag, the cache is enabled, its window has no pending invalidation (section
5.4), and no invalidation of its window took effect while its lookup was in
flight.

A store goes to the replay queue when its window has any store in the
queue, when it misses, or when no east credit is free at its issue cycle.
Otherwise it is sent east at once. A hit whose translation lacks write
permission is dropped at its issue cycle and counted. A store that misses
is given a walk:

- it joins an outstanding walk of the same window and page that is not
  stale, in entries 0 to 6;
- otherwise it takes the lowest free entry of 0 to 6, if no queued store is
  waiting for an entry;
- otherwise it waits in the queue without an entry. Entries 0 to 6 are
  granted to such stores oldest first, and a store whose turn comes joins a
  walk of its window and page that is not stale, if one is outstanding.
  Entry 7 is granted only to the store at the head of the queue when no
  other entry is free, and takes no joiners.

A walk allocated in the cycle in which an invalidate or flush applies is
not stale, because its request leaves after the event.

A fresh walk sends one walk request. A walk response is written into its
entry. It is installed in the cache unless its walk is stale, it faults, or
the cache is disabled. An entry is freed once its response has arrived, no
store waits on it, and its install has been written or is not needed. A
walk is outstanding until its entry is freed, so a store that joins it
after its response has arrived uses that response at once.

An install first reads the set. If a valid way holds the same tag, the
install overwrites that way. Otherwise it takes the lowest-numbered invalid
way, or else the least recently used way. A hit and an install each make
their way the most recently used. So does a lookup that matches a valid way
while the cache is disabled.

5.3 Replay queue and east port
------------------------------

The replay queue holds 64 entries and drains in order. A queued hit keeps
its finished put header. A queued miss keeps the fields that its put header
needs and the number of its walk entry. The head leaves on any cycle with a
free east credit in which no fresh store is sent east: a hit or status put
as it is, a miss from the second cycle after its walk response has arrived.
A miss head whose walk entry differs from that of the head before it waits
one cycle more. A head whose response faults, or lacks write permission,
is dropped and counted, and returns its slot.

The three stores of a flit are issued at fixed cycles, one per cycle, each
to the east port or into the queue, so the flit buffer never stalls. A
store is never queued behind a later store of its own window, and stores of
one window leave east in stream order. Stores of different windows may
leave in any order.

A status flit sends one status put. It goes east at once only when the queue
is empty, and is otherwise queued behind every store that preceded it, of
every window. Later stores may overtake it. Its counters and the
``STATUS_TARGET`` and ``STATUS_ADDRESS`` values of its header are taken when
the flit is processed, and the counters include a sequence gap found at the
status flit itself. A store's slot, and a status flit's last slot, return
when its beat leaves the output register. A status flit that must be queued
while the queue is full is dropped, counted as a queue overflow drop, and
returns its last slot, and no status put is sent. A store that must be
queued while the queue is full is dropped and counted, which only a host
that breaks the slot rule can cause.

5.4 Invalidation
----------------

An invalidate of window W applies at its place in the stream. It sets W's
pending bit, marks every walk of W stale, and kills every lookup of W in
flight, including finished lookups whose stores have not issued. While W's
pending bit is set, every lookup of W misses. A sweep starts when any
pending bit is set and no sweep runs. At its start the pending bits move
into the sweep's own set. The sweep reads every set in the free macro
cycles and clears the valid bit of every way whose window is in its set. A
lookup of a window that is pending or in the sweep's set misses. An
invalidate during a sweep sets its window's pending bit again, even when
the window is in the sweep's set, so that window is swept once more. The
end of a sweep clears only the sweep's own set.

An install checks its walk's stale bit again in the cycle of its write,
and is abandoned if the walk turned stale at any time before.

A flush, and a lost flush, clears all 1,024 valid bits and every pending
bit in one cycle, ends any sweep, marks every walk stale and kills every
lookup in flight.

Stores that follow an invalidate in the stream never use a translation
cached or requested before it. Stores that precede it may use a
translation from before or after it. The host must change a translation in
its tables before it sends the invalidate, because a store sent between
the invalidate and the change can walk and install the old translation
again. A status put sent after an invalidate is then the host's fence for
it: no later put reaches the old remote page.

5.5 Walks after a core reset
----------------------------

After a core reset the block first sends a fence request. It accepts and
discards every walk response until the fence's answer arrives, and sends no
other walk request before that. This removes responses to requests made
before the reset. A response for an entry with no walk outstanding, or a
fence answer outside this wait, is accepted and ignored.

5.6 Outcomes where requests meet
--------------------------------

The outcome of each pair of requests that can meet on one resource is
listed below.

=======================================  =====================================================
Case                                     Outcome
=======================================  =====================================================
install and lookup of one set            New lookups take the macros first. A lookup that read
                                         the set before the install may miss and walk again,
                                         and the second install finds the way and overwrites it.
two misses to one page                   The second joins the first walk, unless it is stale or
                                         in entry 7.
invalidate and an outstanding walk       The walk is marked stale. Stores that joined it before
                                         the invalidate use its response. It is not installed,
                                         and takes no more joiners.
invalidate and a lookup in flight        The lookup is killed and counts as a miss.
invalidate and a queued hit              The hit leaves with the header it was queued with.
replay head and a fresh store            The fresh store of the flit takes the east beat, and
                                         the head waits. A fresh store of the head's window is
                                         queued behind it.
east credit and the issue cycle          A store issued with no free credit is queued.
host credits                             Returns of one cycle are summed into the count.
lane reset and traffic                   Flits in flight on the link are lost. The sequence gap
                                         returns their slots and acts as a lost flush. Before
                                         the start flit is taken, the loss of alignment closes
                                         the block instead (section 5.1).
start flit lost on the link              ``host_credit[15]`` falls, and that flit and every
                                         later one are discarded. The host restarts with 64
                                         slots and a new start flit after the ready bit rises.
core reset and traffic                   Everything in the core domain is lost. The host restarts
                                         with 64 slots after the ready bit rises.
core reset between two lanes' markers    The deskew search starts afresh and aligns on the next
                                         marker seen by all lanes.
=======================================  =====================================================

6 Configuration registers
=========================

A config flit writes one register for each used slot, one slot a cycle in
slot order, at its place in the stream. Invalidate slots apply the same
way. A write to an unlisted address is counted as a protocol
error and has no other effect.

=========  ===================  ==========  ========================================
Address    Register             Reset       Fields
=========  ===================  ==========  ========================================
0x00       ``CONTROL``          0x1         [0] cache enable
0x01       ``STATUS_TARGET``    0x0         [11:0] node, [35:12] remote key
0x02       ``STATUS_ADDRESS``   0x0         [47:0] remote address
=========  ===================  ==========  ========================================

With the cache disabled every store misses, and no response is installed.
The enable is read when a store issues. Disabling the cache does not clear
it, so entries that are still valid hit again once it is enabled.

7 Counters and status put
=========================

All counters saturate at their maximum and clear only on a core reset.
Lane i's counters sit in partition i's core domain and occupy line bits
[48i+47:48i] of a status put. The top's counters follow.

=================  ===========================  =======================================================
Line bits          Counter                      Counts
=================  ===========================  =======================================================
[48i+15:48i]       lane i BIP errors            markers whose BIP-8 check failed
[48i+31:48i+16]    lane i PRBS errors           training payload words with a PRBS error
[48i+39:48i+32]    lane i lock losses           losses of lock
[48i+47:48i+40]    lane i deskew flushes        deskew FIFO overflows, in a search as well
[399:384]          CRC errors                   flits dropped for a bad CRC
[415:400]          sequence gaps                gaps seen (not flits lost)
[431:416]          walk fault drops             stores dropped on a faulting walk
[447:432]          permission drops             stores dropped for lack of write permission
[455:448]          deskew losses                alignments of the eight lanes lost
[463:456]          protocol errors              reserved flit types and unlisted register writes
[471:464]          queue overflow drops         stores dropped with the queue full
=================  ===========================  =======================================================

8 Lane partition ``atu_lane``
=============================

8.1 Port list
-------------

Partition i is an instance of ``atu_lane``. Its ports are listed below.
Lane pins are on its west edge, and every other pin on its east edge.

=====================  =====  ======  ============  ==============================================
Port                   Dir    Width   Clock         Function
=====================  =====  ======  ============  ==============================================
``lane_rclk``          in     1       own           recovered lane clock
``lane_rst_n``         in     1       async         lane reset, active low
``lane_data``          in     64      lane_rclk     raw line bits
``lane_valid``         in     1       lane_rclk     word valid
``core_clk``           in     1       own           core clock
``core_rst_n``         in     1       core_clk      synchronous core reset from the top, active low
``deskew_pop``         in     1       core_clk      remove the head word
``deskew_valid``       out    1       core_clk      head word present
``deskew_more``        out    1       core_clk      another word waits behind the head
``deskew_marker``      out    1       core_clk      head word is a marker
``deskew_bad``         out    1       core_clk      head marker failed its check
``deskew_data``        out    64      core_clk      head word, descrambled (a marker as received)
``deskew_flush``       out    1       core_clk      one-cycle pulse: the deskew FIFO overflowed
``lane_up``            out    1       core_clk      lane in lock and out of reset
``lane_counts``        out    48      core_clk      counters, as line bits [48i+47:48i] of section 7
``scan_clk``           in     1       own           scan shift clock; the top's muxed core clock
``scan_mode``          in     1       static        selects scan_clk at both clock roots
``scan_en``            in     1       scan_clk      shift enable
``scan_in``            in     2       scan_clk      [0] lane domain chain, [1] core domain chain
``scan_out``           out    2       scan_clk      as scan_in
=====================  =====  ======  ============  ==============================================

8.2 Deskew port
---------------

The head outputs are registers. A cycle with ``deskew_pop`` and
``deskew_valid`` high removes the head at the end of the cycle, and the
next cycle shows the following word, or ``deskew_valid`` low. ``deskew_pop``
is ignored when ``deskew_valid`` is low. When ``deskew_more`` is high, a pop
leaves a valid head for the next cycle, so the top can pop on consecutive
cycles.

Only data blocks enter the deskew FIFO: their marker and their payload
words. Training blocks are checked and dropped in the partition. The FIFO
holds ``DESKEW_DEPTH`` words, the head included. When a word arrives with
the FIFO full and no pop, the FIFO is emptied, the word is dropped,
``deskew_flush`` pulses, and the lane writes again from its next good data
marker. After a lane or core reset the FIFO also starts at a good data
marker. Loss of lock does not empty the FIFO.
