.. ============================================================================
.. design_review.rst: faults found in the plan and their cover
.. ============================================================================

=======================
Ceibo-ATU design review
=======================

1 First review of the plan
==========================

The plan was read against the requirements before any design work, one
class of failure at a time: ordinary operation, limits, errors and mode
changes, and the budgets. Each finding below was fixed in the plan before
the RTL was written. The table gives the failing case, its severity, the
fix, and the bench run, model or flow run that covers it. Bench runs are
named by their ``+test`` argument.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 27 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Cover
   * - D1
     - A window streams stores and its first store misses. Every later store
       of the window is queued and needs a second lookup to drain, with only
       1.5 free macro cycles per flit, so the rate settles at 2.25 stores
       per 4 lane cycles.
     - high
     - A queued hit keeps its finished put header, and the head drains
       with no lookup.
     - ``miss_replay``: one streaming window started by a miss, queue
       empty again and rate back at the goal.
   * - D2
     - Nine windows miss in rotation from a cold cache. Eight walks fill the
       table, younger stores join them, and the ninth store reaches the
       head with every entry held for stores behind it.
     - high
     - Entry 7 is kept for the queue head and takes no joiners, and the
       other entries are granted oldest first.
     - ``miss_replay`` with nine windows; deadlock check of both protocol
       models.
   * - D3
     - Store A misses on (W, P), W is invalidated and remapped, and store B
       to (W, P) joins A's walk and leaves with the old remote page.
     - high
     - An invalidate marks its window's walks stale. A stale walk takes no
       joiners and is not installed.
     - ``invalidate``; message model.
   * - D4
     - Hits of W queue behind a miss, then W is invalidated and remapped.
       Drain lookups would send them to the new mapping or drop them.
     - high
     - As D1: a queued hit carries its put header.
     - ``invalidate``: queued hits, then an invalidate of their window.
   * - D5
     - Flits back to back. The next flit's lookups are addressed before the
       invalidate's CRC verdict, so a store to W hits the old entry.
     - high
     - Lookups in flight carry a kill bit, set when an invalidate or flush
       of their window applies.
     - ``invalidate``: an invalidate flit followed back to back by a store
       to the same window and page; pipeline model.
   * - D6
     - The kit's macro models OR new data into the old word, so a fill into
       a used way stores a corrupt tag.
     - medium
     - Plain-overwrite models of all three macros.
     - ``replace_config_status``: five pages in one set, read back.
   * - D7
     - Lane 3 is reset in mid-traffic. The other lanes wait at marker N, lane
       3 re-locks one or two markers later, and the heads never agree.
     - high
     - A lane with an older head marker discards to its next marker, the
       search restarts on a timeout, and a full deskew FIFO restarts its
       lane.
     - ``lane_reset``.
   * - D8
     - The replay queue holds 39 stores when the core domain alone is reset,
       and the host's slot count goes wrong.
     - high
     - ``host_credit[15]`` is a ready bit, and the host restarts with 64
       slots when it rises.
     - ``core_reset``.
   * - D9
     - A bit error drops an invalidate of W, and the next store of W hits
       the revoked entry.
     - high
     - A CRC error or a sequence gap acts as a lost flush.
     - ``link_errors``: a corrupted invalidate, then a store that must
       walk.
   * - D10
     - A walk response is held while 256 invalidates pass, an 8-bit epoch
       wraps, and the stale response is installed.
     - high
     - A stale bit in each walk entry.
     - ``invalidate``: one response held across 300 invalidates; message
       model.
   * - D11
     - A re-lock loses many flit times. Numbering every flit wraps the
       sequence, and numbering only non-idle flits hides a gap from an
       idle host.
     - medium
     - Only non-idle flits advance the sequence, and idle flits carry the
       next number.
     - ``link_errors``: a lane re-lock under light traffic with exact
       credits after.
   * - D12
     - East credits are withheld while status flits arrive, each returning
       its three slots while its packet waits, and the queue overflows.
     - medium
     - A status flit keeps one slot until its put leaves.
     - ``replace_config_status``: status flits with east credits
       withheld.
   * - D13
     - Eight cache macros in one north row take 100.3 of the 105 um, with
       no room for read flops, hold buffers or the walk table.
     - high
     - Two rows of two way pairs facing shared channels, and mirrored
       replay pairs.
     - Top floorplan script and its placement run.
   * - D14
     - A core skew split of 40 ps per partition and 60 ps at the top uses
       all 100 ps, and a 5% derate on 450 ps of unshared path adds 45 ps.
     - high
     - 30 ps in each partition, 50 ps at the top, 20 ps kept, and skew read
       without derates.
     - Flat clock report at both corners. It misses the 100 ps on the
       clean-4 layouts, because each partition's own tree spreads over
       nearly the whole budget; the figures stand in the README and the
       pending list.
   * - D15
     - The top's own cells come to about 28,000 against the 20,000
       estimate.
     - medium
     - The top region is sized from an inventory, and the die is fixed at
       RTL freeze from measured areas.
     - Cell counts at the first synthesis and after placement.
   * - D16
     - A rate figure without marker words reads 100%.
     - low
     - Marker words are counted.
     - ``workload``: ``store_rate_pct``.

2 Second review of the plan
===========================

A second reading of the plan found the six cases below. Each was worked
through the design as it stands, and its outcome is given in the last
column.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 27 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Cover
   * - R1
     - The lane budgets count from the mean clock arrival at the registers.
       Data can change at the port between 0 and 350 ps after the lane
       clock edge, and with 300 ps of insertion the input flops can catch a
       mix of two words, while the timer adds the same insertion to the
       launch and reports hold as met.
     - high
     - The lane inputs are captured on the falling edge of the lane clock,
       in the middle of the data eye, and retimed on the next rising edge.
       They are timed against the specification's budget, 0 to 350 ps from
       the mean clock arrival. A window counted from the edge at the
       lane_rclk port instead (0 to 350 ps) lies inside that one for setup
       and leaves hold half a period; a second, port-referenced minimum
       delay is not used, because the timer then read the maximum from the
       port too.
     - Partition constraints; setup and hold at the lane inputs after the
       partition's clock tree, at both corners, in the partition's
       sign-off. In one timer session on lane-route-6 the port-referenced
       window left 151.6 ps of hold and 332.8 ps of setup at SS. Open: flat
       timing of top-final-10 with lane-route-12 misses setup on these
       inputs by up to 4.8 ps at SS, since the partition counts its 350 ps
       from the mean at its own pin and leaves out the top's port and port
       buffer.
   * - R2
     - After a core reset alone, the host still sends idle flits with its
       old sequence number. A marker in that interval aligns the lanes, and
       the gaps return 768 slots for a 64-entry queue.
     - high
     - After a core reset every flit is discarded and no slot is returned
       until a start flit with sequence 0 arrives.
     - ``core_reset``: old idle flits after the ready bit rises.
   * - R3
     - A walk response requested before a core reset arrives after it for
       a reused entry number, and completes a walk for another page.
     - high
     - After a core reset a fence request goes first, and responses are
       discarded until its answer arrives.
     - ``core_reset``: a stale response for a reused entry.
   * - R4
     - A walk entry is freed when its last store leaves, before its
       response is written to the cache, and is reused for another page,
       so the fill writes one page's translation under another's tag.
     - high
     - An entry frees only once its install is written or not needed.
     - ``invalidate`` and pipeline model.
   * - R5
     - A second invalidate arrives during a sweep. Restarting the sweep
       leaves the first window's entries valid, and continuing it never
       sweeps the second.
     - high
     - A pending bit for each window forces its lookups to miss until a
       sweep that started after the bit was set has ended.
     - ``invalidate``: two windows invalidated back to back during a
       sweep; pipeline model.
   * - R6
     - During a sweep a page is walked twice after a host remap and
       installed in two ways, and a later hit merges the two translations.
     - high
     - An install reads the set first and overwrites a way that already
       holds the same tag.
     - ``invalidate``: one page installed twice during a sweep.

3 Review of the timing changes
==============================

Placed timing of the top was closed by registering several decisions a
cycle earlier (section 5 of the specification). Each change that moves
a decision away from the state it reads was reviewed for the case below.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 27 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Cover
   * - T1
     - The replay head's translation is registered from its walk entry. If
       the head changes to a store with another entry, the register still
       holds the old entry's translation for one cycle, and the head would
       leave with a wrong translation.
     - high
     - A steady flag is set only when the head keeps the entry of the cycle
       before, and a miss head leaves only while it is set.
     - Bench assertion that a steady head's registered translation equals
       its walk entry's, seen to fail on a copy without the flag;
       ``miss_replay`` and ``rotation``.
   * - T2
     - The window and page for the queue and walk compares are registered a
       cycle before the issue. A slot that changes between the two cycles
       would be compared with the wrong key and pass a store of its own
       window.
     - high
     - The early key is loaded from the same source as the issue registers
       one cycle later.
     - Bench assertion that the early key equals the issue registers' key,
       seen to fail on a broken copy.
   * - T3
     - A walk request is chosen a cycle ahead. If the chosen entry changed
       in between, the request would carry another walk's page.
     - medium
     - An entry stays busy and unrequested until it is picked, so the
       choice holds. A walk that turns stale meanwhile is still requested
       and its response discarded, as before.
     - ``invalidate`` and ``miss_replay``; the message model's stale-walk
       rule.
   * - T4
     - Host credits return two cycles later: once for the sum register
       and once for the output register by the ``host_credit`` pins, west
       of the partition column. A host that sends as soon as a slot
       returns sees the slot two cycles later, which costs rate only if
       the host runs with few slots in hand.
     - low
     - None needed: the host owns 64 slots and the rate figure is measured
       with the change.
     - ``workload`` store rate.
