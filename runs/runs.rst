.. ============================================================================
.. runs.rst: table of runs
.. ============================================================================

==============
Ceibo-ATU runs
==============

The table lists every run that decided something, with the stage it
reached. Slack is at the slow corner with 5% derates and the clock
uncertainty, worst over the clocks of the level, before the clock tree
unless stated. A record of each run follows the table.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
   * - lane-place-1
     - fbcd8d2
     - atu_lane
     - detailed placement
     - -9.2
     - -9.2
     - +14.6 (ideal clocks)
     - not routed
     - not routed
     - 2,432 cells in 4,389 core
   * - top-synth-1
     - fbcd8d2
     - atu
     - synthesis; floorplan failed
     - not placed
     - not placed
     - not placed
     - not routed
     - not routed
     - 7,630 cells before scan
   * - lane-place-2
     - c691f95
     - atu_lane
     - clock tree
     - -0.6 (after the tree)
     - not read
     - +14.3 (FF, after the tree)
     - not routed
     - not routed
     - 2,515 cells in 4,338 core
   * - top-place-1
     - c691f95
     - atu
     - detailed placement
     - -372.9
     - -646,700
     - not read
     - not routed
     - not routed
     - 9,139 cells
   * - lane-route-0
     - 551b026
     - atu_lane
     - detailed routing, stopped
     - not read
     - not read
     - not read
     - 0
     - 4,067 at 90% of the first pass
     - not read
   * - top-place-2
     - 551b026
     - atu
     - detailed placement
     - -258.8
     - -53,463
     - not read
     - not routed
     - not routed
     - 51,602 with macros and partitions
   * - top-place-3
     - d3a000e
     - atu
     - detailed placement
     - -583.9
     - -181,403
     - not read
     - not routed
     - not routed
     - 51,918 with macros and partitions
   * - top-place-4
     - e765f56
     - atu
     - detailed placement
     - -3.5
     - -6.5
     - not read
     - not routed
     - not routed
     - 60,143 own cells at synthesis
   * - lane-route-1
     - d4fadb1
     - atu_lane
     - detailed routing, pass 1 (running at landing)
     - -1.7 (after global route)
     - -3.4
     - +14.6 (FF, after global route)
     - 0
     - 6,217 after pass 0; 3,431 at 70% of pass 1
     - 18,876 cells, 3,024 after the tree
   * - top-cts-trial
     - d4fadb1
     - atu
     - global routing (older RTL, d3a000e)
     - -305 (after the tree's repair)
     - not read
     - -111 (not repaired)
     - 0 after 18 extra iterations (976 at first)
     - not routed
     - not read
   * - top-place-5
     - d4fadb1
     - atu
     - detailed placement
     - -88.8
     - -19,903
     - not read
     - not routed
     - not routed
     - 60,122 own cells at synthesis
   * - lane-route-2
     - d4fadb1
     - atu_lane
     - detailed routing, stopped in pass 1
     - not read
     - not read
     - not read
     - 0
     - 6,217 after pass 0, as in lane-route-1
     - as lane-route-1
   * - top-place-6
     - 77e0dbe
     - atu
     - detailed placement
     - -163.5
     - -2,169
     - not read
     - not routed
     - not routed
     - 60,122 own cells at synthesis
   * - top-cts-1
     - 77e0dbe
     - atu
     - clock tree, stopped in hold repair
     - -44.7 (after setup repair)
     - not read
     - -21.9 (FF, repair not converging)
     - not routed
     - not routed
     - not read
   * - lane-cts-3
     - d4fadb1
     - atu_lane
     - clock tree, three variants
     - not read
     - not read
     - not read
     - not routed
     - not routed
     - 66.4 to 70.0% of the 4,338 um2 core
   * - lane-route-3
     - 4d68896
     - atu_lane
     - detailed routing
     - -14.7 (global route)
     - -39.7 (global route)
     - +8.0 (FF, global route)
     - 0
     - 0
     - 2,882 cells in 4,338 core after the tree
   * - top-place-7 to -13
     - e477caf
     - atu
     - detailed placement, seven runs
     - -90.5 (top-place-12)
     - -22,000 (top-place-12)
     - not read
     - not routed
     - not routed
     - not read
   * - top-place-14, -15
     - 5ff1de3
     - atu
     - detailed placement, two runs
     - -206.5 (top-place-15)
     - -17,484 (top-place-15)
     - -26.4 (ideal clocks)
     - not routed
     - not routed
     - 60,883 own cells, 9,101 um2, after scan
   * - top-cts-4
     - b693a83
     - atu
     - clock tree
     - -2.8 (after repair)
     - not read
     - -12.9 (FF, at the buffer limit)
     - not routed
     - not routed
     - 3,497 hold buffers
   * - lane-signoff-2
     - 28ad660
     - atu_lane
     - full sign-off, OPEN
     - -5.8 (SS, output)
     - -5.8
     - -66.3 (shift, SS); -12.0 (func, FF)
     - 0
     - 0 (signoff drc)
     - 2,904 cells in 4,338 core
   * - top-place-16
     - bd28d35
     - atu
     - detailed placement
     - -8.2 (core_clk)
     - -17,479 (lane inputs at FF, see top-place-7 to -13)
     - -26.4 (ideal clocks)
     - not routed
     - not routed
     - 60,883 own cells, 9,101 um2, after scan
   * - lane-signoff-1
     - 5ff1de3
     - atu_lane
     - GDS, views, full sign-off
     - -5.8 (SS, output)
     - -5.8
     - -66.3 (shift, SS); -12.0 (func, FF)
     - 0
     - 0 (signoff drc)
     - 2,904 cells in 4,338 core
   * - top-grt-2
     - 732e305
     - atu
     - global route
     - -19.5 (global route)
     - -63.3
     - -18.3 (FF, global route)
     - 0
     - not routed
     - 735 hold buffers added at global route
   * - top-route-1
     - 732e305
     - atu
     - detailed routing, stopped at its eighth pass
     - not read
     - not read
     - not read
     - 0
     - 37 router marks when stopped
     - not read
   * - lane-eco-1
     - 732e305 and uncommitted ECO scripts
     - atu_lane
     - ECO on the routed layout, full sign-off, FAIL
     - -64.1 (SS, from core_rst_n)
     - not read
     - +0.3 (func, FF); +31.6 (shift)
     - 0
     - 54 (signoff routing)
     - 207 cells added

lane-place-1
============

The partition was synthesized at a deskew depth of 30 into 15,187 cells
(2,177 um2), of which 3,937 flops were swapped for scan flops. The outline
of 222.7 x 19.71 um gives 58.3% utilization at the floorplan. After global
and detailed placement the worst setup path on ``core_clk`` ran from a
deskew head register through an inverter and the output buffer to
``deskew_data[35]``, 223 ps against the 214 ps left inside the partition by
its 650 ps output budget. Register-to-register paths had 97 ps in hand and
``lane_rclk`` paths 275 ps.

The clock tree step that followed stopped with RSZ-0060. Hold repair at the
lane inputs started at -367 ps: the PHY changes its data up to 350 ps after
the lane clock edge at the port, and the lane tree delays that edge by
about 380 ps at the input flops, so the rising edge falls inside the data
transition. Timing from the mean clock arrival hides this, because it adds
the same insertion to the launch. The input register was therefore moved
to the falling edge of the lane clock and retimed on the next rising edge,
which centres the sampling point in the data eye.

top-synth-1
===========

The top synthesized to 58,237 cells with the partitions and macros as
black boxes: 10,607 flops, 93 clock gates, 5,663 buffers and 6,371
inverters, most of the inverters on the outputs of QN-only flops. The
estimate was 20,000 cells and the first review 28,000. The cache valid and
LRU state with their read and update logic (about 16,000 cells), the flit
line buffer and staging (2,048 flops), the CRC trees (about 5,000 XOR
cells) and the output path registers account for most of the difference.
The die derived from the partition column, 349.9 x 175 um, left 118 um
east of the column, and the floorplan stopped with MPL-0034 on a replay
macro outside the core. The die is to be derived again from these areas.

lane-place-2
============

The partition was made 81 rows tall, so that the top region east of the
partition column holds the top's cells and macros at about 47% (see the
specification, section 7.1), which gives an outline of 204.4 x 21.9 um at
58.3%. The falling-edge input flops were swapped for SDFL flops at the
head of the lane-domain chain (4,002 scan flops). Placed slack at the slow
corner with ideal clocks was -35 ps on ``scan_out[1]``, whose chain end lies
far from its pin, and -4.7 ps on ``deskew_bad``.

The clock tree step passed after hold repair added 4,062 buffers (10.9% of
the area), nearly all on scan chain links, where the gated and free
branches of the tree stand about 60 ps apart. After the tree, with
placement parasitics:

==========================  ====================  ====================
Item                        Slow                  Fast
==========================  ====================  ====================
core_clk insertion / skew   376 to 464 / 87 ps    190 to 236 / 46 ps
lane_rclk insertion / skew  330 to 428 / 98 ps    168 to 215 / 47 ps
setup WNS                   -0.6 ps               +86 ps
hold worst                  +43.8 ps              +14.3 ps
lane inputs, setup / hold   +398.6 / +86.1 ps     +267.3 / +276.1 ps
==========================  ====================  ====================

The lane tree misses its insertion limit of 350 ps and its skew limit of
80 ps, and the core tree misses the 30 ps skew planned for a partition.
The tree root is the test clock mux, which synthesized to a weak AO21x1,
and the gated branches are not balanced against the free ones. Timed from
the mean clock arrival instead of the lane clock pin, lane-input setup
misses by 25.5 ps at the slow corner, because the capture flops sit about
80 ps before the mean. These are the clock tree's next work.

top-place-1
===========

The top was placed in the new die, 393.1 x 196.6 um, with the partition
as a hardened macro from its placed views. Worst setup slack at the slow
corner was -372.9 ps on ``core_clk`` (TNS -646.7 ns, 3,792 endpoints),
with the lane clocks at +15.6 ps or better. The worst paths were all long
buffered fan-outs from one register:

================================================  =========
Path                                              Slack
================================================  =========
install entry select to the entry macros' data    -373 ps
replay head pointer to the transport header       -310 ps
replay head pointer to the register files' read   -300 ps
address
transport line select                             -291 ps
walk table waiters, queue walk entry              -271 to -283 ps
deskew sequence compare from the partition pins   -75 ps
================================================  =========

Routability-driven placement stopped at an estimated peak congestion of
1.25, above its target, and global routing was not run.

top-place-2
===========

The paths of top-place-1 were shortened in the RTL: the install's write
data is registered during its read cycle with one copy per way pair, the
queue head state and the register files' read address are registered with
replicated copies, the join compare and the slot's issue fields are taken a
cycle early, the transport register selects drain against fresh put last,
the CRC state is stored advanced so the verdict is one compare, and the
deskew sequence compare reads registered head sequences. The issue cycles
and the hit latency are unchanged, and the bench passes.

Placed again from synthesis with these changes, the top's worst slack on
``core_clk`` at the slow corner is -258.8 ps (TNS -53.5 ns, 1,355 failing
endpoints), against -372.9 ps (TNS -646.7 ns, 3,792 endpoints) before. The
lane clocks hold +16.0 ps or more. The remaining misses are led by the
queue head's walk entry, which fans out through five buffers into the
64-bit translation mux of the transport header:

================================================  =========
Endpoint                                          Slack
================================================  =========
``u_east.transport_header[59]``                   -258.8 ps
``u_east.transport_header[60]``                   -235.3 ps
``u_east.transport_header[35]``                   -234.9 ps
``u_replay_queue.head_entry[0]``                  -191.6 ps
================================================  =========

The next changes are to register the head's translation and its arrived,
fault and permission bits like the other head fields, and to register the
next slot's window key a cycle earlier for the queue's window compare.
The target for placed slack, about -44 ps, is not met.

lane-route-0
============

A first detailed route of the partition, after its clock tree, was started
to learn its routing load. Global routing finished with no overflow (M2 at
53% of its resources, M3 36%, M4 34%). Detailed routing still had 4,067
violations at 90% of its first pass after 30 minutes, and was stopped to
free the machine for the landing checks. It is not a result; routing is the
next stage's work.

top-place-3
===========

The queue head's translation and its arrived, fault and permission bits
were made head registers loaded a cycle ahead, and the queue's window
compares were given a registered copy of the next slot's key (commit
d3a000e). The bench passed. Placed again from synthesis, the top came out
worse on every count:

=============================  ===============  ===============
Figure                         top-place-2      top-place-3
=============================  ===============  ===============
core_clk WNS                   -258.8 ps        -583.9 ps
core_clk TNS                   -53.5 ns         -181.4 ns
failing core_clk endpoints     1,355            3,161
=============================  ===============  ===============

The worst endpoints were the host credit sum in the front (-583.9 ps),
which this change did not touch but which the placer moved far from its
slot-return sources, and the new head translation register (-294.6 ps),
which now hangs on the join entry through a 64-bit, 8-way mux. The
transport header itself improved from -258.8 to -168.6 ps. The change was
reverted (d70b74f), so the RTL is again that of top-place-2. Before it is
tried again, the head translation should be selected by the one-hot join
match, and the host credit sum needs a placement bound near its sources or
a register stage, since it swings by 500 ps between placements.

top-place-4
===========

Three rounds of RTL changes, each placed from synthesis, took the top from
the state of top-place-2 to within the placement target (commit e765f56).
Each round was judged by the failing population as well as the worst path,
since top-place-3 had fixed its worst path and placed worse.

=============================  ===========  ========  ========  ===========
Figure                         top-place-2  round 1   round 2   top-place-4
=============================  ===========  ========  ========  ===========
core_clk WNS (ps)              -258.8       -84.1     -133.1    -3.5
core_clk TNS (ps)              -53,463      -13,834   -2,069    -6.5
failing core_clk endpoints     1,355        433       99        4
worst lane clock (ps)          +16.0        +16.2     +16.0     +15.9
top cells at synthesis         61,334       60,888    60,464    60,143
=============================  ===========  ========  ========  ===========

The path groups that failed in top-place-2 and what removed them:

================================  ========  ===============================================
Start point                       WNS (ps)  Change
================================  ========  ===============================================
replay head entry to transport    -258.8    head arrival, fault and translation registered
header                                      from the walk entry, with a steady-entry flag
register-file read address        -158.8    queue count, full and empty flags registered
walk waiters, queue walk entry    -110.4    early compare key, one-hot response capture
east transport line               -71.0     issue kind decoded a cycle ahead; fresh and
                                            drain transport registers
host credit count                 swings    returns summed into a register first
CRC partial sums, LRU bits        under 0   half-row sums registered; quarter LRU reads
================================  ========  ===============================================

Round 2 regressed because the late ``walk_req_ready`` input reached a
register through a priority encoder; in round 3 the request register loads
only when empty, so the input reaches the valid flag alone. The four
failing endpoints left run from the grant page through the grant match and
join into the queue's walk entry (-3.5 ps); next are the walk waiters at
+6 ps and the lookup macro address and result registers at +10 ps. The
bench passed on each round (12 of 12, store rate 99.9%, hit latency 8), and
the mutants scored 29 of 30 and 18 of 20. Clock tree, routing, hold and the
fast corner were not run here.

lane-route-1
============

The partition's flow was carried past the clock tree for the first time
(commit d4fadb1). The tree roots had been the test clock muxes, mapped to
AO21x1 cells and placed by the tree builder at the far edge from their
pins (the lane mux at x = 202 um). Each mux is now sized to AO21x2, held
beside its clock pin and followed by a BUFx24 root buffer. After the tree,
the clock gates are hung straight on the root and the tree builder's gate
tree and delay buffers are removed, which was the cause of the 60 ps
between gated and free branches. Port buffers and a clustered tree on
``scan_en`` (4,049 pins, unbuffered before) go in ahead of the tree, and
the pins are spread over each edge's tracks instead of being packed into
the middle 12 um of the east edge.

Clock figures without derates, with global-route parasitics:

===========  ===================  =============  ===================  ==============
Corner       core_clk insertion   core_clk skew  lane_rclk insertion  lane_rclk skew
===========  ===================  =============  ===================  ==============
SS           334 to 384 ps        50 ps          301 to 342 ps        41 ps
FF           199 to 246 ps        48 ps          178 to 209 ps        32 ps
===========  ===================  =============  ===================  ==============

The lane insertion of 342 ps at SS leaves 8 ps for the top's port buffer
against the 350 ps limit, where 40 ps were planned, and the core skew is
over the 30 ps planned for the partition. Hold buffers fell from 4,062 to
3,131, most still on scan links, where the scan input holds for 22 ps at
FF. After global routing, with no overflow, setup was -1.7 ps (TNS
-3.4 ps) at SS, +91.7 ps at FF, and hold +14.6 ps at FF.

Detailed routing converges slowly: pass 0 took 55 minutes on 4 threads and
left 6,217 violations (M2 end-of-line keep-out 1,578, M2 and M3 rechecks
1,830, M2 shorts 385, M4 and M3 spacing 624), and pass 1 was at 3,431 at
70%. The likely cause is utilization, which rises from 56.7% after
placement (2,458 um2) to 69.7% after the tree (3,020 um2 of 4,338 um2):
3,131 hold buffers, 451 BUFx24 clock buffers and the ``scan_en`` tree. That
run was ended at 70% of pass 1, when the processes of its session were
stopped, and a second detailed route of the same global-route database was
started on 6 threads (lane-route-2). There are no routed figures, no GDS
and no views from the routed layout yet. The comment above
``CTS_ARGS`` in the partition's settings says smaller leaf buffers are
used, but the tree still uses BUFx24 throughout.

top-cts-trial
=============

The top's flow past placement was tried on the database of top-place-3
(older RTL), to find the traps before the final RTL. The core clock mux
came out of synthesis as an AO21x1 and was moved to the middle of the die
by the tree builder, about 260 ps before the first tree buffer; it is now
sized, held beside the ``core_clk`` pin and followed by a root buffer (54 ps
at SS). The SRAM clock pins had been put back on the root net after the
tree, which would have clocked them near 0 ps; each now hangs on a buffer
of its own beside the nearest register leaf.

=========  ===============  ===========  =================  ==================  ========
Corner     Top flops        Flop spread  SRAM clock pins    Partition core_clk  Slew
=========  ===============  ===========  =================  ==================  ========
SS         579 to 758 ps    179 ps       643 to 685 ps      638 to 712 ps       104 ps
FF         330 to 475 ps    145 ps       386 to 415 ps      398 to 435 ps       80 ps
=========  ===============  ===========  =================  ==================  ========

The mean insertion is over the 595 ps limit and the spread over the top's
50 ps share, because the tree builder pads both the register tree and the
gate and partition tree with chains of about ten delay buffers to balance
them. The partition's views of that time gave zero tree paths. Hold after
the tree failed at 6,436 endpoints (-111 ps), mostly scan inputs, and
hold repair inserted about one buffer an iteration, so it was stopped.

Global routing had 976 overflows after its main pass, 925 of them over the
partition column, vertical, where M7 has no capacity under the straps: 272
standard cells had been placed in the 2.16 um channels between the
partitions. Eighteen extra iterations took the overflow to zero. The
antenna check after global routing ran for over 28 minutes without output
and was stopped; the kit has no antenna diode cell. ``scan_en`` is one
unbuffered net of 11,264 pins, because case analysis keeps repair from
buffering it. Detailed routing, fill, GDS and the routed sign-off were not
reached. Placement blockages over the channels, a two-dimensional buffer
tree on ``scan_en`` and the partition's gate-tree treatment are the next
changes.

top-place-5
===========

The RTL of top-place-4 was placed again with the flow of commit d4fadb1,
which brings new partition views (pins spread over the partition's edges
and real tree paths, written from the partition's clock tree database with
placement parasitics) and the clock settings of the trial above. Placed
worst slack at SS came out at -88.8 ps (TNS -19.9 ns, 761 failing
endpoints), against -3.5 ps (4 endpoints) in top-place-4. The worst path now runs from the install's entry select
through the macro access arbitration to the write and chip enables of the
way-1 macros (-88.8 ps); in top-place-4 the macro address registers had
+10 ps. The other failing endpoints are the macro address pins of the
four ways (down to -40 ps) and the queue's waiting flags (-37 ps). The
design has no margin at placement, so a new placement of the same RTL
moves the worst path by tens of picoseconds. The macro access logic needs
less depth between the install select and the enables, or its cells held near the way pairs.

lane-route-2
============

The detailed route of lane-route-1 was run again from the same
global-route database on 6 threads. Pass 0 ended with the same 6,217
violations, in about 50 minutes against 55 on 4 threads, so the router's
time is spent on the violations rather than on the thread count. The run
was stopped at 20% of pass 1 to free the machine. The partition must come
down from 69.7% utilization after the tree before routing is tried again:
fewer hold buffers on the scan links, by ordering the chains so that
neighbours share a clock leaf, and smaller leaf buffers than BUFx24 are the
changes to judge at the tree.

top-place-6
===========

The top of top-place-5 was placed again with a hard placement blockage over
the partitions' whole x-span, which takes in every channel between them
(commit 77e0dbe; the blockage came in with b6dfa73). The 172 tap cells that
fell inside it are removed, and the detailed placer may move a cell up to
400 um vertically, since global placement and repair still leave a few
cells on the column.

=============================  =============  ============
Figure                         top-place-5    top-place-6
=============================  =============  ============
cells in partition channels    272 (trial)    0
cells in the west strip        540 (trial)    685
core_clk WNS (ps)              -88.8          -163.5
core_clk TNS (ps)              -19,903        -2,169
failing endpoints              761            116
=============================  =============  ============

The host credit flops moved into the west strip, as the floorplan intends,
but so did the register that sums the returns, whose adder inputs now
cross the 204 um partition column: increment[10] -163.5 ps, increment[8]
-76.3 ps, returned[12] -69.0 ps, then ``deskew_pop`` at about -55 ps. The
sum register must be kept in the top region, by a fence or by placing it,
with only the count and ready bit in the strip. The floorplan check passed.

top-cts-1
=========

The top's tree was rebuilt on top-place-6 in the manner of the partition.
The 95 clock gates hang on the root behind eight BUFx12 drivers grouped by
location, and the tree builder's 112 gate-tree buffers are removed. The
partitions' ``core_clk`` pins get a trunk of their own (a buffer by the
root, then two BUFx24 trunks of four pins each), the SRAMs hang on buffers
beside register leaves, and every branch is padded with BUFx2 chains to the
latest one, a partition counting with the 344.7 ps of tree path in its slow
view. Port buffers and a two-dimensional ``scan_en`` tree (502, 42 and 4
buffers) go in before the tree, and the gates are ICGx4. Two runs were
made; both were stopped in hold repair, so no tree database was written,
and the figures below come from the second run's snapshot with the same
clock edits replayed, one corner a session, without derates.

============================  ========================  ========================
core_clk                      SS                        FF
============================  ========================  ========================
top flops, mean (range)       553.7 (531.7 to 665.9)    350.9 (328.7 to 453.0)
SRAM clock pins               583.9 (574.4 to 589.2)    377.8 (372.8 to 383.8)
partition core_clk pins       196.9 to 220.3            125.3 to 146.1
partition flops, estimated    542 to 565                285 to 315
============================  ========================  ========================

The latest register is about 565 ps at SS, inside the 595 ps limit, where
the trial had 638 ps at the top flops alone. The register spread is 134 ps
(179 ps in the trial), still over the top's 50 ps share: the 26 host
credit flops in the west strip come about 110 ps late over one long wire,
and at FF the partitions come 35 to 65 ps before the top flops, because
their tree shrinks more than the top's. Clock-pin slew at typical is 40 ps
at worst.

Setup repair took the worst slack from -139.2 ps (375 endpoints) to
-44.7 ps (13 endpoints) in 467 s. Hold started at 2,161 endpoints below
zero at FF (worst -56.1 ps) and 6,214 below the 15 ps margin, most of them
scan inputs. Repair took the total shortfall from 33.5 ns to 0.12 ns in
about 2,400 iterations and then stood at -21.9 ps on a scan input whose
launch sits on a gated branch 67 ps from its capture at FF, while buffers
kept going in. Reading the constraints again after the tree takes about
8 minutes of each run, most of it in the mean-arrival reference.


lane-cts-3
==========

The partition's detailed route of lane-route-1 spent 41 minutes and 208
CPU-minutes in its first pass. The placed partition of d4fadb1 was taken
through the clock tree three more times to find where the 12 points of
utilization that the tree adds come from. Cell areas below are from the
tree databases.

===============================  ===============  ===============  ===============
Cells (um2)                      as lane-route-1  BUFx12f leaves   and 8 ps margin
===============================  ===============  ===============  ===============
clock buffers                    451 / 197        451 / 130        451 / 130
hold buffers                     3,131 / 320      3,125 / 319      3,111 / 227
all cells                        3,034            2,974            2,882
utilization of the core          70.0%            68.6%            66.4%
===============================  ===============  ===============  ===============

The tree builder took BUFx24 for every one of its 451 buffers, so the list
now stops at BUFx12f, with BUFx24 for the root alone. Nearly every chain
link needs a hold buffer whatever the margin: at a 15 ps margin repair took
HB4 cells, at 8 ps (and 5 ps, 3,025 buffers) one HB1 or HB2 serves. The
insertion at SS stayed at 257 to 384 ps on ``core_clk`` and 242 to 329 ps on
``lane_rclk`` (placement parasitics). Clusters of up to 60 sinks within 120
um gave 436 buffers and 141 ps of spread, so the clustering stays.

A density map in 10 x 5.5 um bins shows the two worst bins at 94 and 102%,
with 65 and 81 clock buffers each: every deskew FIFO entry has its own
gated tree over the whole FIFO, and the branch buffers of all 30 trees fall
on the same two spots. They were left as they are.

lane-route-3
============

The third variant (commit 4d68896) was routed. Global routing found no
overflow; M2 was the fullest layer at 59% of its reduced capacity and M5
the emptiest at 8%. Repair at global routing left setup at -14.7 ps on
``lane_up`` (SS, output budget) and added 460 hold buffers. Detailed routing
on eight threads took 104 minutes and converged:

========  ==========  ==========
Pass      Violations  Minutes
========  ==========  ==========
0         6,049       22.5
1         717         29.3
2         475         26.6
3         2           16.1
4 to 6    1, 1, 0     9.0
========  ==========  ==========

Most of the first pass's violations were on M2 (1,641 end-of-line keep-out
and 1,012 unresolved), around cell pins. The antenna check found no
violation.

The clock and timing ECO of route_eco.tcl then put drivers ahead of the
clock gates, resized one cell for setup and added eight hold buffers, and
marked 22 nets to be routed again. Its detailed route went through the
whole partition and stood at 311,577 violations at 60% of its first pass
after 12 minutes, so it was stopped and the ECO is left out of the chain to
the final stage (``make eco-lane`` still runs it). The final partition is
the detailed route without it.

top-place-7 to -13
==================

top-place-6 had left the register that sums the host credit returns in
the west strip, across the partition column from its sources. Seven
placements of the top followed, with the interim partition views of
lane-route-3 (global-route database, placement parasitics).

==============  ==================================================  ===========  ================================================
Run             Change                                              WNS (ps)     Worst path
==============  ==================================================  ===========  ================================================
top-place-7     fence over the strip (placer region)                failed       GPL-0304, see below
top-place-8     sum register and adder held east of the column      -292.1       count to ``host_credit`` port, 200 um
top-place-9     and the count held in the strip                     -536.3       front's reset copy left in the strip
top-place-10    and each reset copy moved to its loads' median      -182.7       sum across the column into the count's adder
top-place-11    output register after the count (RTL, e477caf)      -242.9       reset copy, moved without its buffer tree
top-place-12    cones stop at nets of more than six loads           -90.5        sum to the count's adder, 375 ps of wire
top-place-13    as top-place-12, sum held 5 um wide instead of 8    -154.6       as top-place-12
==============  ==================================================  ===========  ================================================

The placer's fences could not serve: with an exclusive region over the
strip it counted every fixed instance of the die, 39,302 um2, against the
region's 965 um2 and diverged (GPL-0304), and a strip blockage with the port
buffers held by dont_touch stopped the timing-driven repair (RSZ-3006). The
cells are therefore set by script and held as FIRM for global placement,
then released.

Since a net's length does not depend on where its driver sits inside it,
the placer left the front's reset copy in the strip beside the held count,
and every other load of it paid 400 ps (``lost_flush``, -536.3 ps). Each
reset copy, with its buffer tree, is now moved to the median of its loads
after global placement. The count still had to cross the column ahead of
its adder, so the RTL now keeps the count east of the column with its sum
and adds an output register by the pins (one more cycle of credit return,
review row T4; bench passes with the same store rate). The output
register's cone first reached into the reset tree and held part of it in
the strip; cones now stop at nets of more than six loads. top-place-12 is
kept. Its other paths are the lookup macros' address pins (-13.6 ps) and
the replay queue's match flags (-13.2 ps). The lane inputs read -44 ps at
FF in every run: with both corners loaded, the top's fast-corner check
subtracts the slow view's 276.3 ps falling clock tree path (the fast view
gives 153.0 ps). signoff loads one corner a run and does not see this. top-place-13 differs from top-place-12 only in the width of the
held area and came out 64 ps worse, so the placement of this path is not
robust.

lane-signoff-1
==============

The routed partition of lane-route-3 went through fill, extraction, the
GDS, each mode's resolved constraints and its three timing views, each
view in a timer session of its own. The full ``signoff run`` (signoff
1.6d, 1,352 s on five threads) gave SIGNOFF FAIL: 21 checks passed,
among them drc, lvs, routing, grid, ir, power, equiv, crossings, coverage
and mutants, and six failed.

=============  ==============================================================
Check          Finding
=============  ==============================================================
slack          ``lane_up`` output setup -5.8 ps at SS; hold at FF on 54 chain
               links, worst -12.0 ps; shift-mode hold from ``scan_in[1]``,
               worst -66.3 ps at SS; shift-mode removal of ``core_rst_n``,
               -8.6 ps at FF
electrical     12 pins over the 320 ps slew limit: the ``scan_clk`` inputs of
               both test clock muxes (610 ps at SS) and the second level of
               the ``scan_en`` tree (415 ps at FF)
clocks         29 clock pins over 60 ps of slew at typical, worst 81.6 ps
sdc            lane inputs read [-0.2855, 0.0645] ns against the mean clock
               arrival, where the budget wants at least 0.35 ns
gatesim        the bench reported "ready rose with 26329 slots already
               returned" at 1 ns, before the first reset reached the flops
record         no row in runs/signoff.csv yet
=============  ==============================================================

The gate-level runs start their flops at random values, so the top's
``host_credit`` showed a ready bit and a count before the first core reset
had reached the host credit flops. The bench judged it because its check
of a rising ready bit did not wait for a reset. It now judges
``host_credit`` only after it has seen a core reset, as it already did for
unknown values. The other findings stand in signoff/pending. The shift
mode is not timed by the flow, which holds the scan inputs and
``scan_clk`` by case analysis, so none of its misses were repaired. The
SLVT share of the final netlist is 0% (``report_slvt.py``), and the scan
shift simulation passes both chains of the final netlist, 1,796 and 2,206
flops, and rejects the netlist with a cut link (``make report-scan``,
``make report-scan-fault``).

top-place-14 and -15
====================

These two placements and the ones after them read the routed partition's
final views, written into the same folder at the end of lane-route-3.

The clock tree on top-place-12 stopped in its first legalization
(DPL-0036): the tree builder's repair of long clock nets put a buffer on
the net to the west strip's two leaves in the middle of the column
keep-out, 100 um from any free row. The keep-out now ends at the top of
lane 7 (commit 5ff1de3), so the eight rows above the column are open for
that net and for the host credit count.

==============  =======================================================  ========
Run             Change                                                   WNS (ps)
==============  =======================================================  ========
top-place-14    keep-out ends at lane 7                                  -642.9
top-place-15    and the count held with the sum, east of the column      -206.5
==============  =======================================================  ========

With the rows above the column open, the count's adder spread along them
between the output register in the strip and the sum register east of the
column (-642.9 ps). Holding the count as well brought it back to -206.5
ps, which is still led by the count: a synthesis buffer that drives bit 8
of the count to both its adder and the output register feeds seven loads,
so the held cones stop at it, and the placer left it between the two. The
cones should be traced for the count first, so that such a buffer stays
with the adder. The next worst path is -2.4 ps. The clock tree stage on
top-place-15 passed its legalization.

top-place-16
============

The count's and the sum's cones are now traced first, through nets of up
to eight loads, and the output register's cone takes only what is left
(commit bd28d35). The shared buffer stays with the adder, and the host
credit paths leave the list of failing endpoints.

=====================================  ==============  ==============
Figure                                 top-place-15    top-place-16
=====================================  ==============  ==============
cells held east of the column          125             126
cells held in the strip                32              31
core_clk WNS (ps)                      -206.5          -8.2
worst core_clk endpoint                count bit 14    replay queue waiting flags
=====================================  ==============  ==============

The total negative slack, -17.5 ns, is almost all on the lane inputs at
the fast corner, where the flow's timer reads about -36 ps for the reason
given under top-place-7 to -13.

lane-signoff-2
==============

The gate-level runs of lane-signoff-1 failed on the bench, not on the
netlists: a second run (``--only gatesim``) after the first bench fix
failed on an assertion inside the top's RTL and, with all flops starting
at one, on put beats and a put of kind 15, all at 0 and 1 ns, before the
first core reset. The design's assertions are now off until ``core_rst_n``
first rises, and the bench judges the put and walk ports only after it has
seen a core reset (commit 28ad660). The bench still passes 12 of 12 runs.
The partition's full run on the same layout then gave SIGNOFF OPEN: 23
checks pass, gatesim among them on both the synthesized and the final
netlist, and slack, clocks, electrical and sdc are open with the items of
signoff/pending. Line and branch coverage are 97.0% and 95.7%, mutants 27
of 30 and 19 of 20, static IR drop 0.92% on VDD and 0.86% on VSS against
1%, and the recorded figures match runs/signoff.csv.

top-cts-2
=========

The clock tree of top-place-15 was built with the flow of 5ff1de3. The
tree builder's repair buffer on the net to the west strip now stood in the
rows above the column, and the first legalization passed. Clock balance
took the latest branch to 574.3 ps at SS with 85 delay buffers. Setup
repair brought the worst slack from -130.4 ps to -13.8 ps (one endpoint,
the count's bit 14), and hold repair started with 6,227 endpoints below
the 15 ps margin. Hold repair passed its limit of 3,000 iterations without
stopping: at 4,300 iterations it had added 2,249 buffers and stood at
-16.1 ps on ``u_xlate.u_replay_queue.read_head[26]``'s scan input, with
-139 ps in all, as in top-cts-1. The run was stopped, since top-place-16
had replaced its placement. Hold repair is now bounded by a buffer count
of 5% of the cells instead.

top-cts-3
=========

The clock tree of top-place-16 (commit a0fe6de) balanced the branches to
575.2 ps at SS with 88 delay buffers. Setup repair took 323 failing
endpoints to -2.8 ps (8 endpoints, -11.5 ps among the tenth it works on).
Hold repair started from 6,128 endpoints below the 15 ps margin and
reached the 5% buffer limit after 3,497 buffers at -12.9 ps (replay
macro write data), -31.8 ps in all, but the limit ends repair_timing
with an error (RSZ-0060), which stopped the stage, so no tree database
was written. The hold repair is now wrapped so that the stage goes on
with a warning, and the tree was built again (top-cts-4).

top-cts-4
=========

The same tree as top-cts-3 was built again with the flow of b693a83, and
the stage went on past the buffer limit with a warning (FLW-0946). The
partition's routed slow view gives 365.7 ps of ``core_clk`` tree, and the
branches were padded to 575.2 ps at SS (283 delay buffers in the first
pass, 88 in the second). After repair, setup stands at -2.8 ps on the
lookup macros' address pins (8 endpoints) and hold at -12.9 ps on the
replay macros' write data, -31.8 ps in all, with 3,497 hold buffers. The
database was then taken into global routing.

top-grt-1
=========

Global routing of top-cts-4 (commit b693a83, eight threads, antenna
repair left out) found no overflow on any layer, with the partition
column kept free of cells below lane 7. Usage against the adjusted
capacity:

=====  ========  =====  ========  =====  ========  =====  ========
Layer  Usage     Layer  Usage     Layer  Usage     Layer  Usage
=====  ========  =====  ========  =====  ========  =====  ========
M2     32.8%     M3     35.9%     M4     26.5%     M5     23.0%
M6     10.3%     M7     6.7%
=====  ========  =====  ========  =====  ========  =====  ========

Repair at global routing took 152 setup endpoints to -1.1 ps (two
endpoints, a walk table clock gate's enable). Hold on global-route
parasitics then showed 3,044 endpoints below the 15 ps margin, worst
-52.4 ps on a scan input of the east port's drained header; its repair,
which has no buffer limit at this stage, was still running when the
session ended, so no global-route database was written and detailed
routing was not started.

top-grt-2
=========

Global routing of top-cts-4 again, with the repair of route_repair.tcl
(commit 732e305, eight threads, 1,888 s). Pin access took 378 s and the
global route 101 s, with no overflow. The repair buffered four nets, took
setup to -20.1 ps in 637 s, and then repaired hold with a limit of 1% of
the cells: 3,044 endpoints below the 15 ps margin took 735 hold buffers
before the limit stopped the repair at -48 ps in all. On global-route
parasitics the stage ended at:

=====================  ==========  ==============================================
Figure                 Value (ps)  Worst endpoint
=====================  ==========  ==============================================
setup WNS, SS          -19.5       ``u_lane_1`` to ``u_lane_7`` ``deskew_pop``:
                                   an INVx1 behind the flop's QN, 96 ps of slew
next setup paths       -13.0       a walk table clock gate's enable
setup TNS              -63.3
hold, FF               -18.3       scan input of ``u_xlate.u_east.drained_line[70]``;
                                   6 endpoints below zero
=====================  ==========  ==============================================

The hold misses are chain links in the east port, where one leaf of the
drain clock (``clkbuf_leaf_23``) arrives 111.7 ps late against 21.6 ps for
its neighbour, on a level-1 buffer that drives 15 leaves (76.6 fF). The
root nets of the tree carry about 100 ps of wire delay at FF. The setup
misses want a larger driver for ``deskew_pop``; neither fix was made.

top-route-1
===========

Detailed routing of top-grt-2 on ten threads. Pin access took 5.5 minutes.

========  ==========  ==========
Pass      Violations  Minutes
========  ==========  ==========
0         22,966      40
1         2,558       54
2         1,887       33
3         135         about 17
4         51
5, 6      37
========  ==========  ==========

The 37 marks left after the sixth pass were metal spacing on M3 (34) and
M4 (3). In the seventh pass, on the stubborn tiles, the router's memory
rose from 22 to 38.8 GB and the process was stopped by the machine's
memory limit after 2 hours 52 minutes, with another job of 6.5 GB beside
it, so no routed database was written. The routing then held 624,000 um
of wire and 709,000 vias, 378,000 of them on M2. The kinds of the first
pass's violations were not read.

lane-eco-1
==========

The clock and timing ECO on the routed partition of lane-route-3, rewritten
after the 311,577 violations of lane-route-3. Those came from the
extraction in the same session: extract_parasitics rewrote every net's wire
(827,971 wire entries became 153,128, and the router's 30,408 patch
rectangles were dropped), and a detailed route of the untouched layout
after it stood at 202,999 violations at 30% of its first pass, against
127 without it. The ECO now extracts in a session of its own
(route_rcx.tcl), then runs one session in shift mode (the scan_mode
inverter sized and repeated, a repeater on the west half of the scan_en
trunk, repair_design, hold repair at a 4 ps margin) and one in functional
mode (three clock leaves split, the ``lane_up`` flop swapped for its LVT
twin, setup and hold repair). During the route, the 18,844 unchanged nets
are held as special wiring, so that only the 462 changed nets are routed:
207 cells were added (202 HB4xp67), and the whole ECO took 16 minutes on
four threads, with 314, 12, 3 and 0 violations in the router's passes.

Its full sign-off run gave SIGNOFF FAIL:

==================================  =====================  =====================
Item                                lane-signoff-2         lane-eco-1
==================================  =====================  =====================
``lane_up`` output setup, SS        -5.8 ps                +20.0 ps
func hold, FF                       -12.0 ps, 54 links     +0.34 ps
shift hold from ``scan_in[1]``      -66.3 ps               +31.6 ps
shift removal, FF                   -8.6 ps                +22.6 ps
pins over 320 ps slew               12, worst 610 ps       1, 339 ps (scan clock
                                                           input of the lane mux)
clock pins over 60 ps, TT           29, worst 81.6 ps      0, worst 58.8 ps
routing marks                       0                      54
func setup, SS                      met                    -64.1 ps on 43
                                                           endpoints from
                                                           ``core_rst_n``
``lane_counts`` output setup        met                    -5.5 ps, 6 of 120
``core_clk`` port skew, SS          within 44.4 ps         54.7 ps
==================================  =====================  =====================

The 54 routing marks are corner spacing (M2 17, M3 32, M4 1) and
end-of-line spacing (M4 4) between new wiring and held wiring, which the
router does not check against special boxes. The reset misses come from
shift-mode hold buffers on the nets from ``core_rst_n``, which also carry
the deskew heads' synchronous resets, bounded at 500 ps in the functional
mode. The counter outputs and the port skew come from the late half of a
split leaf. The ECO was therefore not adopted, and the final partition
stayed the detailed route without it.

