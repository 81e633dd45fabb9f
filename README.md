# Ceibo-ATU

Ceibo-ATU is the store-to-put address translation unit of an HPC NIC. Host
stores arrive on an eight-lane serial link. The block aligns and deskews the
lanes, checks each 256-byte flit, translates the window and virtual page of
each store through a 4-way, 1,024-entry translation cache, and sends the
store east as a put packet. Misses walk the host tables, and the missed
store waits in a 64-entry replay queue with every later store of its window.
The design is built in ASAP7 at a 1.125 GHz core clock, as a top level `atu`
with 18 SRAMs and eight copies of the hardened lane partition `atu_lane`.

![Placed top level, run top-place-16: partition column on the west under a placement keep-out that ends at lane 7, cache macros north, replay macros south](runs/atu_place.png)

![Routed top level, run top-final-2, drawn by make image-top IMAGE_DB=6_final: the M7 to M9 grid over the partition column on the west and the cache and replay logic on the east](runs/atu_route.png)

## Status

The design is not signed off. Both levels are routed to GDS with their
hand-off views.

The lane partition's chain now ends in the clock and timing ECO on its
routed layout, routed again in full, and a threshold-voltage round with no
new wiring (`make vt-lane`). Its full `signoff` run ends in SIGNOFF OPEN:
25 checks pass, among them slack (setup +5.2 ps at SS, hold +3.3 ps at FF
in both modes), clocks, electrical, drc, lvs, routing, ir, equiv,
crossings, gatesim, coverage and mutants, and only the lane input budget
(sdc) stays open in `signoff/pending` (lane-signoff-4, whose figures
`runs/signoff.csv` holds). The build that made the partition's ECO and
threshold-voltage round gave the same router counts and the same swaps as
the copy that was signed off; its final stage and views were not yet run
in that build.

The top was placed, clocked and routed against the earlier partition
layout (lane-route-4), and taken to GDS (top-route-5, top-final-2). The
detailed route ends after pass 7 with 37 router marks, 31 of them at scan
flop SE pins beside the M3 bars of the VSS via stacks. Its full `signoff`
run (top-signoff-1) ends in SIGNOFF FAIL; the misses are listed with their
figures in `signoff/pending`, and its second run with those rows
(top-signoff-2) ends in SIGNOFF FAIL with 21 checks passing, six open under
their rows and two failing: rtl, which compares more registers as
different than a run of it alone did, and levels, since the partition
layout that the top merges (lane-route-4) is not the one whose report
stands now. The misses are setup -20.6 ps and hold -7.2 ps in the
functional mode, shift-mode hold of every path from a partition into the
top (up to -153 ps, because the partitions' `scan_clk` pins are fed
straight from the port while the top's registers see the balanced tree),
four slews, IR drop of 2.56% against 2%, the 36 spacing marks, 63,444 V6
spacing markers in the grid's via stacks, 94 ps of `core_clk` port skew,
and registers that the RTL comparison does not prove (eight walk table
waiter counts whose names do not match, and in the full run also lookup
LRU, fill-way and SRAM enable points). The
top must now be clocked and routed again against the partition's new
views, with the `scan_clk` fix and narrower via stacks. The project's own
reports ran on both final netlists: flat timing and the clock report fail
(see the table), the Gray-bus and SLVT reports pass. CI runs the `lock`,
`design`, `bench`, `coverage` and `mutants` checks and the early
constraint checks. Each figure below names the commit and run behind it;
the runs are described in `runs/runs.rst`, and `runs/signoff.csv` holds
both levels' recorded sign-off figures (lane-signoff-4, top-signoff-2).

The RTL was frozen at commit e477caf, whose host credit output register was
the last change. A later RTL change needs a reason from a report, a review
or a failing test. Two such changes followed, both from top-signoff-2: the
partitions' `scan_clk` pins take the top's core clock after its test clock
mux, gated by `scan_mode` (the shift-mode hold misses of up to -153 ps),
and the walk table's waiter counts are a packed array (the RTL comparison
could not pair the registers that synthesis made of the unpacked one).

| Target | Limit | Measured | Commit, run |
|---|---|---|---|
| Sustained store rate (`bench_store_rate_pct`) | at least 99.5% | 99.9% | 4a7a3c8, CI bench |
| Hit latency (`bench_hit_latency_cycles`) | at most 8 cycles | 8, an upper bound measured from the lane pins | 4a7a3c8, CI bench |
| Bench runs passing | 12 of 12, at most 40 s | 12 of 12, 33.3 s of simulation | 4a7a3c8, CI bench |
| Mutants caught at the top, all / control | 26 of 30 / 14 of 20 | 29 of 30 / 18 of 20 | 4a7a3c8, CI mutants |
| Mutants caught in the partition, all / control | 26 of 30 / 14 of 20 | 27 of 30 / 19 of 20 | 24eded7, lane-signoff-4 |
| Line / branch coverage, top | 90% / 90% | 98.7% / 98.2% | 4a7a3c8, CI coverage |
| Line / branch coverage, partition | 90% / 90% | 97.0% / 95.7% | 24eded7, lane-signoff-4 |
| Protocol models | no error, under 5 minutes each | no error, 229 s and 102 s | 2af0a3f, `make model` |
| Partition cells at first synthesis | about 19,000 | 15,187 at the largest deskew depth, 30 | fbcd8d2, lane synthesis |
| Top's own cells | about 20,000 | 60,883 after scan | e477caf, top-place-16 |
| Partition utilization | 58% | 58.0% at the floorplan, 67.5% after the ECO (2,926.8 of 4,337.8 um2 of cells) | 24eded7, lane-signoff-4 |
| Channels between partitions | at most 12 um | 2.18 um | d4fadb1, top-place-5 |
| Placed slack, core_clk, top | about -44 ps at placement | -8.2 ps, on the replay queue's waiting flags | bd28d35, top-place-16 |
| Setup and hold in both modes, SS and FF, partition | met | met: setup +5.2 ps (SS), hold +3.3 ps (FF, both modes) | 24eded7, lane-signoff-4 |
| Setup and hold in both modes, SS and FF, top | met | func: setup -20.6 ps (SS, 13 endpoints into `deskew_pop`), hold -7.2 ps (FF, 9 endpoints at a replay macro's write data); shift: hold -153 ps (FF, 1,265 endpoints from the partitions, whose `scan_clk` arrives 470 ps before the top's) | b5acfa6, top-signoff-1 |
| Detailed route marks, top | none | 37 router marks after pass 7; sign-off's routing check counts 36 spacing marks (32 M3, 4 M4), 31 of them at scan flop SE pins beside VSS via stacks | f7f11ce and b5acfa6, top-route-5 and top-signoff-1 |
| core_clk insertion / skew | 595 / 100 ps | 430 to 605 ps at SS over the top and all partitions, skew 174.7 ps (135.9 at FF); insertion over the limit at `u_front.u_host_credit.returned_out[7]` | b5acfa6, `make report-clocks` on top-final-2 and lane-route-4 |
| lane_rclk insertion / skew | 350 / 80 ps | 279 to 354.5 ps at SS, skew 74 ps, over the insertion limit at `aligner.capture_data[45]` in each partition; 164 to 211 ps at FF | b5acfa6, `make report-clocks` on lane-route-4 |
| Clock-pin slew at typical | 60 ps | partition 50.8 ps; the top's clock slew items pass | 24eded7 and b5acfa6, lane-signoff-4 and top-signoff-1 |
| Gray pointer bits, delay / spread | 500 / 120 ps | all 16 buses: 133 to 167 / 30 ps at SS, 61 to 77 / 14 ps at FF | b5acfa6, `make report-gray` on top-final-2 and lane-route-4 |
| SLVT share at each level | at most 25% | 0% in both final netlists (partition 2,216 LVT of 19,323 cells, top 4,259 of 66,996) | b5acfa6, `make report-slvt` on top-final-2 and lane-route-4 |
| Flat timing of both levels, every mode and corner | met | func: setup -32.4 ps (SS, 41 endpoints), hold -12.0 ps (FF, 425 endpoints inside the lane-route-4 partitions); shift: hold -169.2 ps (FF, 1,902 endpoints) | b5acfa6, `make report-flat-timing` on top-final-2 and lane-route-4 |
| No unknown control output after reset | none | none in 400 cycles, top synthesis netlist of the frozen RTL with the partition's final netlist; the netlist with one reset cut is rejected | 24eded7, `make report-xprop` and `report-xprop-fault` on lane-route-4 |
| Scan shift through every chain | every chain | all 24 chains pass on the final netlists, 43,963 scan flops: the top's 8 chains of 1,489 to 1,494 flops and the partitions' 16 of 1,796 and 2,206 | 24eded7, `make report-scan SCAN_TOP=atu` on top-final-2 and lane-route-4 |
| Static IR drop, top / partition | 2% / 1% | top 2.56% (VDD), 2.10% (VSS) at the south replay macros; partition 0.92% | b5acfa6 and 24eded7, top-signoff-1 and lane-signoff-4 |
| DRC and LVS, partition | clean | drc and lvs pass | 24eded7, lane-signoff-4 |
| DRC and LVS, top | clean | lvs passes; drc: 63,444 V6 spacing markers in the grid's M2-to-M7 via stacks and 140 M5 bends; routing: 36 spacing marks | b5acfa6, top-signoff-1 |

Placed slack is at the slow corner with scan flops, clock gates, 5% OCV
and the clock uncertainty, with ideal clocks. The Gray-bus figures are
from an earlier database, not from a final layout, and the flat timing and
clock reports have not run on final netlists.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface reference, design review |
| `rtl/` | SystemVerilog: `common/` wrappers, `macro/` memory models, `lane/` partition, `top/` top level |
| `tb/`, `tests/cases/` | self-checking bench, reference model and test scenarios |
| `model/` | Murphi models of the translation and replay protocol |
| `constraints/` | SDC for each level and mode |
| `flow/` | Tcl flow library and per-block settings, driven by make |
| `signoff/`, `designs/` | sign-off configurations and design descriptions |
| `scripts/` | the project's own checks |
| `runs/` | run table and run records |

## Tools

The project needs the machine's EDA tools: Yosys, OpenROAD with
OpenROAD-flow-scripts and its ASAP7 platform, Verilator, KLayout, and the
installed `signoff` command, which is the project's sign-off. Only its
verdict SIGNOFF PASS counts as signed off. The Murphi models need the Debian
package `rumur`.

## Commands

| Command | What it does |
|---|---|
| `make ci` | the test command: bench, coverage and mutants, early constraint checks at both levels, partition flow to placement, floorplan and scan check |
| `make bench` | `signoff run --only lock,design,bench` on the top |
| `make model` | builds and runs both Murphi models |
| `make place-lane`, `make place-top` | flow of each level through placement |
| `make cts-lane`, `grt-lane`, `route-lane`, `final-lane`, `views-lane` | the partition's clock tree, global and detailed routing, GDS and timing views |
| `make grt-views-lane` | the partition's slow and fast views from its global route, which the top's synthesis and placement read, so that the top is placed beside the partition's detailed route; from the clock tree on the top reads the routed views, and `cts-top` stops unless the routed abstract is the file the top was placed with |
| `make eco-lane` | the clock and timing ECO on the routed partition: edits and global route of what changed, then a detailed route of the whole partition from its guides, kept only if the router's last pass leaves no violation; `vt-lane` follows it on the way to `final-lane` |
| `make vt-lane` | a threshold-voltage round on the partition ECO's layout, with no new wiring (`flow/lib/route_vt.tcl`): hold in each mode at the fast corner (LVT data cells on missing paths become RVT, then the capture leaf of a path that still misses becomes LVT), then functional setup at the slow corner (RVT cells become LVT, except those on near-critical hold paths); `final-lane` reads it with `LANE_FINAL_FROM=vt` |
| `make eco-top` | the same threshold-voltage script on the routed top: setup at the slow corner, then hold at the fast corner; `final-top` reads its result with `TOP_FINAL_FROM=eco`, and otherwise the detailed route, since the ECO has not yet run on a routed top |
| `make cts-top`, `route-top`, `final-top` | the top's clock tree, routing, and its GDS and hand-off views |
| `make`, `make signoff` | both levels to GDS; with `signoff`, also the full sign-off run of each level and every report below |
| `make early-lane`, `make early-top` | `signoff run --early` on the placed partition and the top's netlist |
| `make check-floorplan` | floorplan and scan targets of both placed levels |
| `make reports`, `make faults` | flat timing, clock, Gray-bus and SLVT reports over both levels' final netlists, and each one's deliberately bad input |
| `make report-xprop`, `make report-scan` | four-state reset run and scan shift simulation on netlists, with `-fault` targets |

Builds go to `build/`, which is not committed. Each flow stage is rerun
when the content of its inputs changes, and `BUILD_FLOW` moves the build to
another folder. `make signoff` has not yet been run to its end.

## Open items

The items below are known to be unmet or unproved, and are the next work.

| Item | State |
|---|---|
| Top routing and clocks | top-route-5 wrote the layout with 37 router marks after pass 7 (sign-off counts 36 spacing marks), 31 of them at scan flop SE pins beside the M3 bars of the M2-to-M7 VSS via stacks; sign-off's deck also finds 63,444 V6 spacing markers in those stacks, which have no -cut_pitch, and 140 M5 bends: the next floorplan wants narrower stacks with a cut pitch; the partitions' `scan_clk` pins hang on the port buffer, so in shift mode every path from a partition into the top misses hold by up to 153 ps: the clock structure has to bring `scan_clk` to the partitions at the tree's latency; the threshold-voltage ECO (`make eco-top`) has not run on a routed top |
| Top placement | placed against the partition's global-route views (top-place-17); its placed slack was not read; in top-place-12 and -13 one change in the width of a held area moved the host credit count by 64 ps, so the count's placement is held by script rather than found by the placer |
| Partition sign-off | SIGNOFF OPEN with the lane input budget (sdc) alone open: the lane inputs' second minimum delay is read into their budget |
| Partition in the chain | the build that ran `make vt-lane` reproduced lane-eco-3 and lane-eco-4, but its final stage and views have not run there; the top was built against lane-route-4 and must be clocked and routed again against the new views, whose clock tree has two LVT leaves |
| Partition routing time | 104 minutes of detailed routing on eight threads in lane-route-3 and 120 with fill in lane-route-4; each of the router's first three passes routes the whole partition again, and the 30 deskew entry trees put their branch buffers on the same two spots (lane-cts-3) |
| `make signoff` | not yet run to its end from a clean checkout: on one machine the partition took 2 hours 20 minutes to its views and its ECO 2 hours 8 minutes more, the top's stages to its global route 74 minutes, its detailed route 2 hours 33 minutes and its final stage 17 minutes; the top's sign-off run takes about 50 minutes |
| Flat timing and clock reports | run on top-final-2 with the lane-route-4 partitions: flat setup -32.4 ps and shift hold -169.2 ps; `core_clk` skew 174.7 ps and insertion 605 ps against 100 and 595; each `lane_rclk` 354.5 ps against 350 |
| Top IR drop | 2.56% on VDD and 2.10% on VSS at the south replay macros, against 2% |
| Top RTL comparison | eight walk table waiter registers have no proved partner, since the synthesized names of the two-dimensional array (`waiters[0][7]` to `[13]`) do not match the RTL's; not proved equivalent |
| Top functional timing | setup -20.6 ps into `deskew_pop` from the partitions, hold -7.2 ps at a replay macro's write data, and `core_clk` port skew 94 ps at the host credit outputs (44 allowed) |
| Partition measured by one run | the partition's own sign-off runs only the first workload run, which carries the lane-0 fault section; three partition mutants survive (BIP and flush saturation, a marker ending the FIFO's wait) and one inverted clock-gate input is believed equivalent while `scan_en` is low, see `tests/mutants/README.rst` |
| Surviving mutant at the top | the flush counter's saturation needs 256 deskew overflows (about 262 us of simulation); the other two survivors are proved equivalent in `tests/mutants/`, but `signoff` still lists them, because its own proof does not decide them |
| Deskew timeout | heads can arrive 27 words apart at the full tolerance of 26, which is the most the timeout accepts: no margin |
| Whole-block slip | marker sequences are not compared once the lanes are aligned, so a lane that slips by exactly one block is not detected |
| Partition `core_rst_n` | described as synchronous in the interface reference, but constrained as a reset input with a 500 ps bound, so its hold inside the partition is checked only in flat timing |
| Cell counts | partition 15,187 against 19,000 and top 60,883 against 20,000; neither is padded or cut |
