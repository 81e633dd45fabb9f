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

![Routed top level, run top-final-4, drawn by make image-top IMAGE_DB=6_final: the M7 to M9 grid over the partition column on the west and the cache and replay logic on the east](runs/atu_route.png)

## Status

The design is not signed off. Both levels are routed to GDS with their
hand-off views.

Both levels were rebuilt from an empty build folder again on a new
machine (runs lane-route-6 to top-signoff-4 in `runs/runs.rst`). The
partition (commit 7916ba5, its inputs as in 7bd9b79) gave the same router
counts, swaps and figures as before, and its full `signoff` run
(lane-signoff-6) ends in SIGNOFF OPEN: 25 checks pass, among them slack
(setup +5.2 ps at SS, hold +3.3 ps at FF in both modes), clocks,
electrical, drc, lvs, routing, ir, equiv, crossings, gatesim, coverage
and mutants, and only the lane input budget (sdc) stays open in
`signoff/pending`.

The top (commits 07030bb and d95ae51) was placed, clocked and routed
against those views (top-route-7), then taken through a new ECO on the
routed layout (`flow/atu/route_eco.tcl`: slew repair with `scan_en`
switching, repeaters on the `scan_mode` and gated `scan_clk` nets, hold
repair in each mode with the partitions' view of both modes, and a route
of the changed nets), a threshold-voltage round that takes hold before
setup, and its final stage (top-final-4). The SRAMs' M4-to-M5 vias now
have a name of their own: the partition's grid had a smaller via of the
same name, which the GDS merge had joined into one cell. Its full
`signoff` run (top-signoff-4) ends in SIGNOFF FAIL with 21 checks
passing, and fails only on pending rows that no longer matched a miss
(hold in both modes, drc, lvs), which are now removed: setup is met
(+5.1 ps at SS), hold is met in both modes (+5.8 ps functional, +2.4 ps
shift, at FF), lvs traces every pin and drc finds no marker. Slew (6 pins
on the `scan_en` fanout tree, worst 465 ps), IR drop (2.56%), 5 routing
marks, `core_clk` port skew (139 ps at the host credit output register)
and the levels check (the partition's report says OPEN) stay open. A
placement with that register east of the partition column (top-grt-4)
missed its port budget by 329 ps and was dropped. The project's reports
ran on these final netlists: flat timing and the clock report fail (see
the table). CI runs the `lock`, `design`, `bench`, `coverage` and
`mutants` checks and the early constraint checks; on a clean clone of
7916ba5 it passed in 463 s. Each figure below names the commit and run
behind it; `runs/signoff.csv` holds both levels' recorded sign-off
figures (lane-signoff-6, top-signoff-4).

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
| Setup and hold in both modes, SS and FF, partition | met | met: setup +5.2 ps (SS), hold +3.3 ps (FF, both modes) | 7916ba5, lane-signoff-6 |
| Setup and hold in both modes, SS and FF, top | met | met: func setup +5.1 ps (SS), hold +5.8 ps (FF); shift hold +2.4 ps (FF) | d95ae51, top-signoff-4 |
| Detailed route marks, top | none | 5 router marks after pass 7 and after the routed ECO (1 M3 at a `scan_en` tree leaf, 4 M4 at SRAM read pins) | d95ae51, top-route-7 and top-signoff-4 |
| core_clk insertion / skew | 595 / 100 ps | up to 634.8 ps at SS, at the host credit output register `u_front.u_host_credit.returned_out[1]` in the west strip; skew 204.3 ps at SS and 159.1 ps at FF over the top and all partitions; port skew in sign-off 139 ps at SS (44 allowed) | d95ae51, `make report-clocks` on top-final-4 and lane-route-6, top-signoff-4 |
| lane_rclk insertion / skew | 350 / 80 ps | 279 to 354.5 ps at SS, skew 74 ps, over the insertion limit at `aligner.capture_data[45]` in each partition; 164 to 211 ps at FF | b5acfa6, `make report-clocks` on lane-route-4 |
| Clock-pin slew at typical | 60 ps | partition 50.8 ps; top 51.7 ps, its clock slew items pass | 7916ba5 and d95ae51, lane-signoff-6 and top-signoff-4 |
| Gray pointer bits, delay / spread | 500 / 120 ps | all 16 buses pass: 154.2 to 291.1 ps with spreads up to 106.3 ps at SS, 72.7 to 133.6 / 46.3 ps at FF | d95ae51, `make report-gray` on top-final-4 and lane-route-6 |
| SLVT share at each level | at most 25% | 0% in both final netlists (partition 2,230 LVT of 19,536 cells, top 4,170 of 69,795) | d95ae51, `make report-slvt` on top-final-4 and lane-route-6 |
| Flat timing of both levels, every mode and corner | met | func: setup -20.3 ps (SS, 14 endpoints), hold -3.3 ps (FF, 5 endpoints); shift: setup -178.8 ps (SS, 520 endpoints), hold -28.6 ps (SS, 37 endpoints) and -36.3 ps (FF, 146 endpoints); not read further | d95ae51, `make report-flat-timing` on top-final-4 and lane-route-6 |
| No unknown control output after reset | none | none in 400 cycles, top synthesis netlist of the frozen RTL with the partition's final netlist; the netlist with one reset cut is rejected | 1b05e39, `make report-xprop` and `report-xprop-fault` on lane-route-6 |
| Scan shift through every chain | every chain | all 24 chains pass on the final netlists, 43,963 scan flops: the top's 8 chains of 1,489 to 1,494 flops and the partitions' 16 of 1,796 and 2,206; the cut-link bad input had not finished when this was written | 1b05e39, `make report-scan SCAN_TOP=atu` on top-final-4 and lane-route-6 |
| Static IR drop, top / partition | 2% / 1% | top 2.56% (VDD), 2.11% (VSS) at the south replay macros; partition 0.92% | d95ae51, top-signoff-4 and lane-signoff-6 |
| DRC and LVS, partition | clean | drc and lvs pass | 7916ba5, lane-signoff-6 |
| DRC and LVS, top | clean | drc finds no marker outside the kit's stock rules on the 160 windows it reads; lvs traces every pin of the merged GDS, `atu_lane` drawn as its library | d95ae51, top-signoff-4 |

Placed slack is at the slow corner with scan flops, clock gates, 5% OCV
and the clock uncertainty, with ideal clocks. The flat timing, clock,
Gray and SLVT figures are from the final netlists and extracted parasitics
of top-final-4 and lane-route-6.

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
| `make eco-top` | the ECO on the routed top (`flow/atu/route_eco.tcl`): slew repair with `scan_en` switching and repeaters on the `scan_mode` and gated `scan_clk` nets, hold repair in each mode with both corners and the partitions' view of both modes loaded, and a detailed route of the changed nets beside the old wiring; then the threshold-voltage script: hold at the fast corner in each mode, keeping the cells of near-critical hold paths, then setup at the slow corner; `final-top` reads its result (`TOP_FINAL_FROM=eco`, the default) |
| `make cts-top`, `route-top`, `final-top` | the top's clock tree, routing, and its GDS and hand-off views |
| `make`, `make signoff` | both levels to GDS; with `signoff`, also the full sign-off run of each level (recorded in `runs/signoff.csv`), every report below and the two simulations; `make -j4 signoff LANE_THREADS=3 TOP_THREADS=10` runs the partition's sign-off beside the top's stages and the rest side by side, and every part runs whatever the others do |
| `make early-lane`, `make early-top` | `signoff run --early` on the placed partition and the top's netlist |
| `make check-floorplan` | floorplan and scan targets of both placed levels |
| `make reports`, `make faults` | flat timing, clock, Gray-bus and SLVT reports over both levels' final netlists, and each one's deliberately bad input |
| `make report-xprop`, `make report-scan` | four-state reset run and scan shift simulation on netlists, with `-fault` targets |

Builds go to `build/`, which is not committed. Each flow stage is rerun
when the content of its inputs changes, and `BUILD_FLOW` moves the build to
another folder. `make signoff` has not yet been run to its end. A stage's
inputs must not be edited while it runs, since its digest is taken when it
starts.

## Open items

The items below are known to be unmet or unproved, and are the next work.

| Item | State |
|---|---|
| Top routing and clocks | top-route-7 leaves 5 router marks after pass 7, and the routed ECO's route the same 5; slew of 465 ps on the `scan_en` fanout tree at SS (6 pins over 320 ps), which the routed ECO's own session did not see, probably because it timed the nets it had changed without parasitics; `core_clk` port skew 139 ps at the host credit output register, whose clock crosses the partition column to the west strip (placed east of the column, its port path missed by 329 ps) |
| Top placement | placed against the partition's global-route views (top-route-7); its placed slack was not read; in top-place-12 and -13 one change in the width of a held area moved the host credit count by 64 ps, so the count's placement is held by script rather than found by the placer |
| Partition sign-off | SIGNOFF OPEN with the lane input budget (sdc) alone open: the lane inputs' second minimum delay is read into their budget |
| Partition in the chain | rebuilt from an empty build folder twice on new machines (lane-route-5 and -6), with the same router counts and swaps as lane-eco-4; once the top's `make` ran the partition's last three stages again, since their digest differed from the one written by the partition's own `make`, for a reason not yet found |
| Partition routing time | 104 minutes of detailed routing on eight threads in lane-route-3 and 120 with fill in lane-route-4; each of the router's first three passes routes the whole partition again, and the 30 deskew entry trees put their branch buffers on the same two spots (lane-cts-3) |
| `make signoff` | not run as one command: its stages, both sign-off runs and its reports ran one by one from an empty build folder (lane-route-6 to top-signoff-4); the top's ECO stage was stopped and its new threshold-voltage order run by hand with the recipe's commands (top-final-4) |
| Flat timing and clock reports | on top-final-4 and lane-route-6: flat setup -20.3 ps (func, SS) and -178.8 ps (shift, SS), flat hold -3.3 ps (func, FF) and -36.3 ps (shift, FF), `core_clk` insertion 634.8 ps and skew 204.3 ps; the paths were not read |
| Top IR drop | 2.56% on VDD and 2.11% on VSS at the south replay macros, against 2% (top-signoff-4); the drop map was not read |
| Top RTL comparison | passes in top-signoff-3 and top-signoff-4 with the packed waiter array |
| Top timing | met in sign-off in both modes (top-signoff-4); the routed ECO and the threshold-voltage round took shift hold from -50.3 to +2.4 ps and functional setup from -24.8 to +5.1 ps |
| Partition measured by one run | the partition's own sign-off runs only the first workload run, which carries the lane-0 fault section; three partition mutants survive (BIP and flush saturation, a marker ending the FIFO's wait) and one inverted clock-gate input is believed equivalent while `scan_en` is low, see `tests/mutants/README.rst` |
| Surviving mutant at the top | the flush counter's saturation needs 256 deskew overflows (about 262 us of simulation); the other two survivors are proved equivalent in `tests/mutants/`, but `signoff` still lists them, because its own proof does not decide them |
| Deskew timeout | heads can arrive 27 words apart at the full tolerance of 26, which is the most the timeout accepts: no margin |
| Whole-block slip | marker sequences are not compared once the lanes are aligned, so a lane that slips by exactly one block is not detected |
| Partition `core_rst_n` | described as synchronous in the interface reference, but constrained as a reset input with a 500 ps bound, so its hold inside the partition is checked only in flat timing |
| Cell counts | partition 15,187 against 19,000 and top 60,883 against 20,000; neither is padded or cut |
