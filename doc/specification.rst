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
``scan_clk``.

2.3 Resets
----------

``core_rst_n`` is synchronized once at the top and sent to every partition
as a registered synchronous reset. ``lane_rst_n[i]`` is synchronized in
partition i. All flip-flops use a synchronous reset, except those of the
reset synchronizers, because no ASAP7 scan flip-flop has an asynchronous
reset. What each reset clears is given in the interface reference, section
1.3.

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
is 24 words, or 24 ns.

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
