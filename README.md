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

## Status

The design is not signed off. The lane partition is routed to GDS with its
hand-off views, and its full `signoff` run ends in SIGNOFF OPEN: 23 checks
pass, among them drc, lvs, routing, ir, equiv, crossings, gatesim, coverage
and mutants, and the misses of the other four (slack, clocks, electrical,
sdc) are listed with their figures in `signoff/pending`. On a machine
without a build, `make` rebuilt the partition from the committed files to
the same layout (lane-route-4), whose sign-off run gave the same verdict
and the recorded figures again (lane-signoff-3). The clock and timing ECO
on the routed partition, now routed again in full from its guides, passed
drc, lvs, routing, clocks and electrical in its own sign-off run and
cleared the functional hold and shift removal misses, but left three
misses of 11 ps or less, so it stays out of the chain until a second round
closes them (lane-eco-3). The top is synthesized and placed against the
partition's global-route views and clocked and globally routed against its
routed views, without overflow and within 15 ps of setup and 6 ps of hold
on global-route parasitics (top-grt-3). Its detailed route reaches 37
marks in pass 6 and holds them through the router's stubborn-tile passes,
which take 25 to 45 minutes each: 31 of them at scan flops' SE pins
beside the M3 bar of a VSS via stack from the M2 rails to the M7 straps
(top-route-1, top-route-3). The route stage now stops after pass 7
and writes the layout with its marks; its first run with a limit still
began pass 8, since the router runs passes 0 to the limit, and was stopped
there (top-route-4). So the top has no GDS yet, and the top's full `signoff` run, the flat timing, clock and
Gray-bus reports and `make signoff` have not been made. CI runs the
`lock`, `design`, `bench`, `coverage` and `mutants` checks and the early
constraint checks. Each figure below names the commit and run behind it;
the runs are described in `runs/runs.rst`, and `runs/signoff.csv` holds
the partition's recorded sign-off figures, written by `signoff run
--record`.

The RTL is frozen at commit e477caf, whose host credit output register was
the last change. A later RTL change needs a reason from a report, a review
or a failing test.

| Target | Limit | Measured | Commit, run |
|---|---|---|---|
| Sustained store rate (`bench_store_rate_pct`) | at least 99.5% | 99.9% | 4a7a3c8, CI bench |
| Hit latency (`bench_hit_latency_cycles`) | at most 8 cycles | 8, an upper bound measured from the lane pins | 4a7a3c8, CI bench |
| Bench runs passing | 12 of 12, at most 40 s | 12 of 12, 33.3 s of simulation | 4a7a3c8, CI bench |
| Mutants caught at the top, all / control | 26 of 30 / 14 of 20 | 29 of 30 / 18 of 20 | 4a7a3c8, CI mutants |
| Mutants caught in the partition, all / control | 26 of 30 / 14 of 20 | 27 of 30 / 19 of 20 | 28ad660, lane-signoff-2 |
| Line / branch coverage, top | 90% / 90% | 98.7% / 98.2% | 4a7a3c8, CI coverage |
| Line / branch coverage, partition | 90% / 90% | 97.0% / 95.7% | 28ad660, lane-signoff-2 |
| Protocol models | no error, under 5 minutes each | no error, 229 s and 102 s | 2af0a3f, `make model` |
| Partition cells at first synthesis | about 19,000 | 15,187 at the largest deskew depth, 30 | fbcd8d2, lane synthesis |
| Top's own cells | about 20,000 | 60,883 after scan | e477caf, top-place-16 |
| Partition utilization | 58% | 58.0% at the floorplan, 67.0% routed (2,904 of 4,338 um2) | 28ad660, lane-signoff-2 |
| Channels between partitions | at most 12 um | 2.18 um | d4fadb1, top-place-5 |
| Placed slack, core_clk, top | about -44 ps at placement | -8.2 ps, on the replay queue's waiting flags | bd28d35, top-place-16 |
| Setup and hold in both modes, SS and FF, partition | met | setup -5.8 ps (`lane_up` output, SS); hold -12.0 ps (func, FF, 54 chain links), -66.3 ps (shift, SS, from `scan_in[1]`) | 28ad660, lane-signoff-2 |
| Setup and hold in both modes, SS and FF, top | met | not routed in detail; at global route, setup -14.9 ps (walk table clock gate enables) and hold -6.0 ps (one replay macro write data pin), on global-route parasitics | 70e2ab2, top-grt-3 |
| Detailed route marks, top | none | 37 after pass 7 and in pass 8: 31 M3 spacing at scan flop SE pins beside VSS via stacks, 4 M4 at SRAM read pins, 2 clock net against VDD | c79f105 and 75fb60f, top-route-3 and top-route-4 |
| core_clk insertion / skew | 595 / 100 ps | partition 257 to 384 ps at SS before routing; registers on port paths within 44 ps of their mean (limit 44.4 ps); top not routed | 4d68896, lane-cts-3 and lane-signoff-2 |
| lane_rclk insertion / skew | 350 / 80 ps | 242 to 329 ps at SS before routing; port registers within 24 ps of their mean | 4d68896, lane-cts-3 and lane-signoff-2 |
| Clock-pin slew at typical | 60 ps | 81.6 ps on 29 of 4,008 partition clock pins | 28ad660, lane-signoff-2 |
| Gray pointer bits, delay / spread | 500 / 120 ps | 130 to 168 / 34 ps at SS, on global-route parasitics of an older tree | d4fadb1, `make report-gray` on lane-route-1 |
| SLVT share at each level | at most 25% | 0% in the routed partition; top not routed | 4d68896, `report_slvt.py` on lane-route-3 |
| No unknown control output after reset | none | none in 400 cycles, top netlist of the frozen RTL with the routed partition; the netlist with one reset cut is rejected | bd28d35, `make report-xprop` and `report-xprop-fault` on top-place-16 and lane-route-3 |
| Scan shift through every chain | every chain | all 24 chains pass: the top's 8 on its placed netlist, the partitions' 16 on the routed netlist | bd28d35, `make report-scan SCAN_TOP=atu` on top-place-16 and lane-route-3 |
| Static IR drop, top / partition | 2% / 1% | partition 0.92% (VDD), 0.86% (VSS); top not routed | 28ad660, lane-signoff-2 |
| DRC and LVS, partition | clean | drc and lvs pass | 28ad660, lane-signoff-2 |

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
| `make eco-lane` | the clock and timing ECO on the routed partition: edits and global route of what changed, then a detailed route of the whole partition from its guides, kept only if the router's last pass leaves no violation; kept out of the chain to `final-lane` until its result passes sign-off |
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
| Top routing | global routing of top-grt-3 found no overflow and left setup at -14.9 ps and hold at -6.0 ps, where the hold repair stopped at its limit of 1% of the cells; the detailed route's passes took 46, 65, 42 and 24 minutes on eight threads and then held 37 marks from pass 6 on (top-route-3, as top-route-1), 31 of them at scan flop SE pins beside the M3 bars of the M2-to-M7 VSS via stacks (3,828 of the 11,947 SE pins lie within 50 nm of such a bar, so the condition that singles out these 31 is not known; narrower stacks are the change to try at the next floorplan); the route now stops after pass 7, and its marks want a mending stage; the threshold-voltage ECO (`make eco-top`) took setup from -14.9 to -7.5 ps on global-route parasitics but found no LVT cell on the one hold miss, and has not run on a routed top |
| Top placement | placed against the partition's global-route views (top-place-17); its placed slack was not read; in top-place-12 and -13 one change in the width of a held area moved the host credit count by 64 ps, so the count's placement is held by script rather than found by the placer |
| Partition sign-off misses | slack, clocks, electrical and sdc items in `signoff/pending`: shift mode is not timed by the flow, so its hold and the `scan_clk` and `scan_en` slews are not repaired; 54 chain links miss hold at FF by up to 12 ps; 29 clock pins exceed 60 ps of slew; the lane inputs' second minimum delay is read into their budget |
| ECO on the routed partition | holding unchanged nets as special wiring did not converge (lane-eco-2); routed again in full from its guides (2 hours 18 minutes on six threads), the ECO cleared the slew, clock-slew, functional hold and shift removal misses, but its sign-off run found setup -10.6 ps from `core_rst_n` to one deskew head register, -0.2 ps on the `deskew_data[38]` output and -4.9 ps of shift hold at FF from `core_rst_n` (lane-eco-3), because the ECO was judged on the parasitics of the layout before it; a second round on the new layout is wanted before it joins the chain, and the top must then be clocked and routed again against its views |
| Partition routing time | 104 minutes of detailed routing on eight threads in lane-route-3 and 120 with fill in lane-route-4; each of the router's first three passes routes the whole partition again, and the 30 deskew entry trees put their branch buffers on the same two spots (lane-cts-3) |
| `make signoff` | not yet run to its end from a clean checkout: on one machine the partition took 2 hours 20 minutes to its views, the top's stages to its global route 74 minutes more, of which its synthesis and placement ran beside the partition's detailed route (lane-route-4, top-place-17 to top-grt-3), and the top's detailed route takes about three hours more |
| Flat timing, clock and Gray-bus reports | need both final levels, so not run on final netlists |
| Lane views at the top | with both corners loaded, the flow's fast-corner check at the top subtracts the slow view's clock tree path from the lane inputs, which reads -44 ps; sign-off loads one corner a run |
| Partition measured by one run | the partition's own sign-off runs only the first workload run, which carries the lane-0 fault section; three partition mutants survive (BIP and flush saturation, a marker ending the FIFO's wait) and one inverted clock-gate input is believed equivalent while `scan_en` is low, see `tests/mutants/README.rst` |
| Surviving mutant at the top | the flush counter's saturation needs 256 deskew overflows (about 262 us of simulation); the other two survivors are proved equivalent in `tests/mutants/`, but `signoff` still lists them, because its own proof does not decide them |
| Deskew timeout | heads can arrive 27 words apart at the full tolerance of 26, which is the most the timeout accepts: no margin |
| Whole-block slip | marker sequences are not compared once the lanes are aligned, so a lane that slips by exactly one block is not detected |
| Partition `core_rst_n` | described as synchronous in the interface reference, but constrained as a reset input with a 500 ps bound, so its hold inside the partition is checked only in flat timing |
| Cell counts | partition 15,187 against 19,000 and top 60,883 against 20,000; neither is padded or cut |
