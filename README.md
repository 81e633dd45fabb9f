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

Both levels were rebuilt from an empty build folder on commit 7bd9b79
(runs lane-route-5 to top-signoff-3 in `runs/runs.rst`). The lane
partition's chain ends in the clock and timing ECO on its routed layout,
routed again in full, and a threshold-voltage round with no new wiring
(`make vt-lane`); its router counts and swaps repeat lane-eco-4's. Its full
`signoff` run (lane-signoff-5) ends in SIGNOFF OPEN: 25 checks pass, among
them slack (setup +5.2 ps at SS, hold +3.3 ps at FF in both modes),
clocks, electrical, drc, lvs, routing, ir, equiv, crossings, gatesim,
coverage and mutants, and only the lane input budget (sdc) stays open in
`signoff/pending`.

The top was placed, clocked and routed against those partition views, with
the partitions' `scan_clk` taken from the top's tree and gated by
`scan_mode`, and with the M2-to-M7 via stacks at a 78 nm cut pitch
(top-route-6), then taken through its threshold-voltage ECO and final
stage (top-final-3). The detailed route leaves 5 marks after pass 7. Its
full `signoff` run (top-signoff-3) ends in SIGNOFF FAIL with 20 checks
passing: functional setup is met (+4.7 ps at SS), the RTL comparison and
equivalence pass, and the V6 and M5 markers are gone; it fails on hold
(-11.5 ps at FF in the functional mode, -47.4 ps in shift mode from the
`scan_in[1]` port into lane 0), on the merged GDS, which draws `atu_lane`
otherwise than its library so that lvs is not traced, on 2,080 new M4
markers, and on three pending rows that no longer match a miss (rtl,
functional setup, shift output hold), which are now removed. Slew (the
`scan_en` tree, 378 ps), IR drop (2.56%), 5 routing marks, `core_clk`
port skew (141 ps at the host credit outputs) and the levels check (the
partition's report says OPEN) stay open. The project's own reports were
not run on these final netlists. CI runs the `lock`, `design`, `bench`,
`coverage` and `mutants` checks and the early constraint checks; on a
clean clone of 7bd9b79 it passed in 464 s. Each figure below names the
commit and run behind it; `runs/signoff.csv` holds both levels' recorded
sign-off figures (lane-signoff-5, top-signoff-3).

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
| Setup and hold in both modes, SS and FF, partition | met | met: setup +5.2 ps (SS), hold +3.3 ps (FF, both modes) | 7bd9b79, lane-signoff-5 |
| Setup and hold in both modes, SS and FF, top | met | func: setup +4.7 ps (SS), hold -11.5 ps (FF, 8 endpoints at a walk table scan input); shift: hold -47.4 ps (SS, from the `scan_in[1]` port into lane 0) | 7bd9b79, top-signoff-3 |
| Detailed route marks, top | none | 5 router marks after pass 7 (1 M3 at a `scan_en` tree leaf, 4 M4 at SRAM read pins) | 7bd9b79, top-route-6 and top-signoff-3 |
| core_clk insertion / skew | 595 / 100 ps | 430 to 605 ps at SS over the top and all partitions, skew 174.7 ps (135.9 at FF); insertion over the limit at `u_front.u_host_credit.returned_out[7]` | b5acfa6, `make report-clocks` on top-final-2 and lane-route-4 |
| lane_rclk insertion / skew | 350 / 80 ps | 279 to 354.5 ps at SS, skew 74 ps, over the insertion limit at `aligner.capture_data[45]` in each partition; 164 to 211 ps at FF | b5acfa6, `make report-clocks` on lane-route-4 |
| Clock-pin slew at typical | 60 ps | partition 50.8 ps; the top's clock slew items pass | 24eded7 and b5acfa6, lane-signoff-4 and top-signoff-1 |
| Gray pointer bits, delay / spread | 500 / 120 ps | all 16 buses: 133 to 167 / 30 ps at SS, 61 to 77 / 14 ps at FF | b5acfa6, `make report-gray` on top-final-2 and lane-route-4 |
| SLVT share at each level | at most 25% | 0% in both final netlists (partition 2,216 LVT of 19,323 cells, top 4,259 of 66,996) | b5acfa6, `make report-slvt` on top-final-2 and lane-route-4 |
| Flat timing of both levels, every mode and corner | met | func: setup -32.4 ps (SS, 41 endpoints), hold -12.0 ps (FF, 425 endpoints inside the lane-route-4 partitions); shift: hold -169.2 ps (FF, 1,902 endpoints) | b5acfa6, `make report-flat-timing` on top-final-2 and lane-route-4 |
| No unknown control output after reset | none | none in 400 cycles, top synthesis netlist of the frozen RTL with the partition's final netlist; the netlist with one reset cut is rejected | 24eded7, `make report-xprop` and `report-xprop-fault` on lane-route-4 |
| Scan shift through every chain | every chain | all 24 chains pass on the final netlists, 43,963 scan flops: the top's 8 chains of 1,489 to 1,494 flops and the partitions' 16 of 1,796 and 2,206 | 24eded7, `make report-scan SCAN_TOP=atu` on top-final-2 and lane-route-4 |
| Static IR drop, top / partition | 2% / 1% | top 2.56% (VDD), 2.11% (VSS) at the south replay macros; partition 0.92% | 7bd9b79, top-signoff-3 and lane-signoff-5 |
| DRC and LVS, partition | clean | drc and lvs pass | 7bd9b79, lane-signoff-5 |
| DRC and LVS, top | clean | the merged GDS draws `atu_lane` otherwise than its library, so lvs is not traced; drc: 526 M4.S.1, 1,502 M4.W.3 and 52 M4.AUX.3 markers, not read further; the V6 and M5 markers of top-signoff-1 are gone | 7bd9b79, top-signoff-3 |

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
| `make eco-top` | the ECO on the routed top (`flow/atu/route_eco.tcl`): slew repair with `scan_en` switching and repeaters on the `scan_mode` and gated `scan_clk` nets, hold repair in each mode with both corners and the partitions' view of both modes loaded, and a detailed route of the changed nets beside the old wiring; then the threshold-voltage script: hold at the fast corner in each mode, keeping the cells of near-critical hold paths, then setup at the slow corner; `final-top` reads its result (`TOP_FINAL_FROM=eco`, the default) |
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
| Top routing and clocks | top-route-6 leaves 5 router marks after pass 7; the merged GDS draws `atu_lane` otherwise than its library (lvs not traced) and 2,080 M4 markers appear, neither read yet; shift hold misses by 47.4 ps from the `scan_in[1]` port into lane 0; slew of 378 ps on the `scan_en` tree |
| Top placement | placed against the partition's global-route views (top-place-17); its placed slack was not read; in top-place-12 and -13 one change in the width of a held area moved the host credit count by 64 ps, so the count's placement is held by script rather than found by the placer |
| Partition sign-off | SIGNOFF OPEN with the lane input budget (sdc) alone open: the lane inputs' second minimum delay is read into their budget |
| Partition in the chain | rebuilt from an empty build folder (lane-route-5): the same router counts and swaps as lane-eco-4, and lane-signoff-5 gives lane-signoff-4's figures |
| Partition routing time | 104 minutes of detailed routing on eight threads in lane-route-3 and 120 with fill in lane-route-4; each of the router's first three passes routes the whole partition again, and the 30 deskew entry trees put their branch buffers on the same two spots (lane-cts-3) |
| `make signoff` | not run as one command: its stages and both sign-off runs ran one by one from an empty build folder on commit 7bd9b79 (lane-route-5 to top-signoff-3), the partition 1 hour 56 minutes to its views and the top 1 hour 44 minutes from synthesis to its final stage on this machine; the project's reports and simulations of its recipe did not run on these netlists |
| Flat timing and clock reports | last run on top-final-2 with the lane-route-4 partitions (flat setup -32.4 ps, shift hold -169.2 ps; `core_clk` skew 174.7 ps); not yet run on top-final-3 |
| Top IR drop | 2.56% on VDD and 2.10% on VSS at the south replay macros, against 2% |
| Top RTL comparison | passes in top-signoff-3 with the packed waiter array; its pending row is removed |
| Top functional timing | setup met (+4.7 ps); hold -11.5 ps at FF on 8 endpoints at a walk table scan input; `core_clk` port skew 141 ps at the host credit outputs (44 allowed) |
| Partition measured by one run | the partition's own sign-off runs only the first workload run, which carries the lane-0 fault section; three partition mutants survive (BIP and flush saturation, a marker ending the FIFO's wait) and one inverted clock-gate input is believed equivalent while `scan_en` is low, see `tests/mutants/README.rst` |
| Surviving mutant at the top | the flush counter's saturation needs 256 deskew overflows (about 262 us of simulation); the other two survivors are proved equivalent in `tests/mutants/`, but `signoff` still lists them, because its own proof does not decide them |
| Deskew timeout | heads can arrive 27 words apart at the full tolerance of 26, which is the most the timeout accepts: no margin |
| Whole-block slip | marker sequences are not compared once the lanes are aligned, so a lane that slips by exactly one block is not detected |
| Partition `core_rst_n` | described as synchronous in the interface reference, but constrained as a reset input with a 500 ps bound, so its hold inside the partition is checked only in flat timing |
| Cell counts | partition 15,187 against 19,000 and top 60,883 against 20,000; neither is padded or cut |
