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

![Routed top level, run top-final-10 (clean-4), drawn by make image-top IMAGE_DB=6_final: the M7 to M9 grid over the partition column on the west and the cache and replay logic on the east](runs/atu_route.png)

## Status

The design is not signed off. Each level's own `signoff` run ends in
SIGNOFF PASS on the layouts of run clean-4 (lane-signoff-15 on
lane-route-12 and top-signoff-14 on top-final-10, both at 1606f66), but
two of the project's own reports over both levels miss their targets:
flat timing in both modes, and `core_clk` skew over the top and all
partitions. Both misses stand in `signoff/pending` with their figures
(keys `report_flat_timing` and `report_clocks`), and `make signoff` ends
in "failed: reports" until they are met. Their causes and the proposed
fixes are under open items. The bench's run time also missed its 40 s
in one of three CI runs (43.3 s); `signoff` does not judge it.

The partition's GDS, abstract and timing views come from `views-lane`.
The top's abstract and its timing views of both modes at the slow,
typical and fast corners come from `views-top`. The top's views have not
been read back into a timing run.

CI runs the `lock`, `design`, `bench`, `coverage` and `mutants` checks
and the early constraint checks. Each figure below names the commit and
run behind it, and `runs/signoff.csv` holds both levels' recorded
sign-off figures. The RTL was frozen at commit e477caf. It has changed
since then only for a failing report or test: the partitions' scan
clock and the walk table's waiter counts (top-signoff-2), and the start
flit's open state (f94daa4, Ceibo-ATU interface reference, section 5.1).

| Target | Limit | Measured | Commit, run |
|---|---|---|---|
| Sustained store rate (`bench_store_rate_pct`) | at least 99.5% | 99.9% | 46ecc33, CI bench |
| Hit latency (`bench_hit_latency_cycles`) | at most 8 cycles | 8, an upper bound measured from the lane pins | 46ecc33, CI bench |
| Bench runs passing | 12 of 12, at most 40 s | 12 of 12 pass; time **not met** in one of three CI runs: 152 us of simulated time in 33.1 s (46ecc33), 39.4 s (926eb14) and 43.3 s (a895978) | 46ecc33, 926eb14 and a895978, CI bench |
| Mutants caught at the top, all / control | 26 of 30 / 14 of 20 | 29 of 30 / 18 of 20 | 03c4830, top-signoff-13 |
| Mutants caught in the partition, all / control | 26 of 30 / 14 of 20 | 27 of 30 / 19 of 20 | 03c4830, lane-signoff-14 |
| Line / branch coverage, top | 90% / 90% | 98.8% / 98.2% | 03c4830, top-signoff-13 |
| Line / branch coverage, partition | 90% / 90% | 97.0% / 95.7% | 03c4830, lane-signoff-14 |
| Protocol models | no error, under 5 minutes each | no error, 229 s and 102 s | 2af0a3f, `make model` |
| Partition cells at first synthesis | about 19,000 | 15,187 at the largest deskew depth, 30 | fbcd8d2, lane synthesis |
| Top's own cells | about 20,000 | 60,852 at synthesis | f94daa4, clean-4 |
| Partition utilization | 58% | 58.0% at the floorplan, 70.6% after the ECO (3,063.2 of 4,337.8 um2 of cells) | 24eded7 (floorplan); 03c4830, lane-signoff-14 |
| Channels between partitions | at most 12 um | 2.18 um | d4fadb1, top-place-5 |
| Placed slack, core_clk, top | about -44 ps at placement | -8.2 ps, on the replay queue's waiting flags | bd28d35, top-place-16 |
| Setup and hold in both modes, SS and FF, partition | met | met: setup +2.4 ps (SS), hold +4.9 ps | 03c4830, lane-signoff-14 |
| Setup and hold in both modes, SS and FF, top | met | met: functional setup +13.4 ps at SS (walk table `window_q` to `waiters`), hold +4.9 ps at FF in both modes, +8.1 ps at SS | 03c4830, top-signoff-13 |
| Detailed route marks, top | none | none: the ECO route ended at 0 violations, and sign-off routing finds no short, open or rule violation | f94daa4, top-final-10; 03c4830, top-signoff-13 |
| core_clk insertion / skew | 595 / 100 ps | **not met** (pending): insertion 423.0 to 556.9 ps at SS; skew 134.0 ps at SS and 106.0 ps at FF over the top and all partitions; each level's `core_clk` port skew passes in sign-off (top 19.2 ps, partition 28.4 ps at SS, 44.4 allowed) | 03c4830, `make report-clocks` on top-final-10 and lane-route-12; top-signoff-13 and lane-signoff-14 |
| lane_rclk insertion / skew | 350 / 80 ps | 269.3 to 341.6 ps at SS with skew up to 71.3 ps in each partition; 156.9 to 204.9 ps at FF, skew up to 47.6 ps | 03c4830, `make report-clocks` on top-final-10 and lane-route-12 |
| Clock-pin slew at typical | 60 ps | partition 46.3 ps; top 47.7 ps (0 of 11,965 pins over) | 03c4830, lane-signoff-14 and top-signoff-13 |
| Gray pointer bits, delay / spread | 500 / 120 ps | all 16 buses pass: 150.3 to 336.4 ps with spreads up to 107.5 ps at SS | 03c4830, `make report-gray` on top-final-10 and lane-route-12 |
| SLVT share at each level | at most 25% | 0% in both final netlists (partition 2,329 LVT of 20,789 cells, top 4,871 of 69,937) | 03c4830, `make report-slvt` on top-final-10 and lane-route-12 |
| Flat timing of both levels, every mode and corner | met | **not met** (pending): functional setup -99.1 ps at SS (TNS -1,344.2 ps, 54 endpoints), functional FF passes; shift hold -26.0 ps at SS (34 endpoints) and -32.5 ps at FF (149 endpoints) | 03c4830, `make report-flat-timing` on top-final-10 and lane-route-12 |
| No unknown control output after reset | none | none in 400 cycles, top synthesis netlist of f94daa4 with the partition's final netlist; the netlist with one reset cut is rejected | 03c4830, `make report-xprop` and `report-xprop-fault` in `make -j4 signoff` |
| Scan shift through every chain | every chain | all 24 chains (43,979 flops) pass on the final netlists (the top's 8 and the partitions' 16); the netlist with one cut link is rejected | 03c4830, `make report-scan` and `report-scan-fault` in `make -j4 signoff` |
| Static IR drop, top / partition | 2% / 1% | top 1.73% (VSS; VDD 1.43%); partition 0.86% | 03c4830, top-signoff-13 and lane-signoff-14 |
| DRC and LVS, partition | clean | drc and lvs pass | 03c4830, lane-signoff-14 |
| DRC and LVS, top | clean | drc finds no marker outside the kit's stock rules on the 160 of the die's 800 windows it reads; lvs traces every pin of the merged GDS | 03c4830, top-signoff-13 |

Placed slack is at the slow corner with scan flops, clock gates, 5% OCV
and the clock uncertainty, with ideal clocks. The flat timing, clock, Gray
and SLVT figures are from the final netlists and extracted parasitics of
top-final-10 and lane-route-12.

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
| `make eco-top` | the ECO on the routed top (`flow/atu/route_eco.tcl`): slew repair with `scan_en` switching and repeaters on the `scan_mode` and gated `scan_clk` nets, hold repair in each mode with both corners and the partitions' view of both modes loaded, and a detailed route of the changed nets beside the old wiring; then the threshold-voltage script: hold at the fast corner in each mode, keeping the cells of near-critical hold paths, then setup at the slow corner; `fix-top` reads its result |
| `make fix-top` | the last ECO on the routed top (`flow/atu/route_fix.tcl`), on the ECO's extraction with both corners loaded: cells on functional paths below 3 ps of setup slack, and drivers of pins over their slew limit (with `scan_en` free), take larger cells of their family where the setup and hold terms allow; the resized cells are legalized, and their nets and the signal nets that the ECO route's last marks name are routed again beside the rest; then the layout is extracted again and the threshold-voltage hold passes run once more in each mode at the fast corner, with reports of both modes; `final-top` reads its result (`TOP_FINAL_FROM=fix`, the default; `eco` reads the ECO's) |
| `make cts-top`, `route-top`, `final-top` | the top's clock tree, routing, and its GDS with each mode's constraints resolved on the routed tree |
| `make views-top` | the top's hand-off views from its final layout (`flow/atu/views.tcl`): the abstract `atu.lef` and a timing view for each mode at each corner (`atu_func_slow.lib` to `atu_shift_fast.lib`), each view in a session of its own |
| `make`, `make signoff` | both levels to GDS with their hand-off views; with `signoff`, also the full sign-off run of each level (recorded in `runs/signoff.csv`), every report below and the two simulations; `make -j4 signoff LANE_THREADS=3 TOP_THREADS=10` runs the partition's sign-off beside the top's stages, the top's sign-off after the partition's, and the rest side by side, and every part runs whatever the others do |
| `make early-lane`, `make early-top` | `signoff run --early` on the placed partition and the top's netlist |
| `make check-floorplan` | floorplan and scan targets of both placed levels |
| `make reports`, `make faults` | flat timing, clock, Gray-bus and SLVT reports over both levels' final netlists, and each one's deliberately bad input |
| `make report-xprop`, `make report-scan` | four-state reset run and scan shift simulation on netlists, with `-fault` targets |

Builds go to `build/`, which is not committed. Each flow stage is rerun
when the content of its inputs changes, and `BUILD_FLOW` moves the build to
another folder. A stage's inputs must not be edited while it runs, since
its digest is taken when it starts.

## Open items

The items below are known to be unmet or unproved, and are the next work.
The first two are the misses on the pending list.

| Item | State |
|---|---|
| Flat timing | Most failing endpoints in both modes are the top's `partition_reset_n` registers into the partitions' reset synchronizers (`core_to_lane_reset_sync`). The partition's constraints bound `core_rst_n` at 500 ps from its own pin as a reset input, without the top's launch, and its shift hold repair put two HB4xp67 (335 ps at SS) on that path, so the path's setup and hold are checked only in flat timing. The other functional setup misses are the top's `deskew_pop[6]` into partition 6's deskew head (-21.4 ps) and the `lane_data` ports into the aligners' falling-edge capture registers (up to -4.8 ps), and the other shift hold misses, at FF, the top's `walk_req` registers to their ports (-17.4 ps). Neither level's budgets show these paths. Proposed fix for the reset paths: the partition's constraints carry the top's launch at `core_rst_n` (recovery bound and hold check), then both levels are rebuilt. No fix has been run |
| `core_clk` skew over both levels | At SS the sinks inside each partition already spread over 98.4 to 99.8 ps (deskew FIFO entry 16 first, the elastic buffer read registers last), and partitions 0 to 3 are clocked 30 to 34 ps later than partitions 4 to 7; the top's own sinks spread over 76.1 ps (442.7 to 518.8 ps). The top's tree is balanced to the latency of the partition's views, which holds the partition's mean, not its spread. Meeting 100 ps needs a tighter partition tree and balanced partition pins, and so a rebuild of both levels. No fix has been run. The split was read in one timing session on the clean-4 netlists at SS (runs record "core_clk skew by partition, clean-4"); FF was not split |
| Top sign-off margins | hold +4.9 ps at FF and one pin, `_103924_/A`, at 318.6 ps of slew against 320 allowed, so a later ECO has little room at either |
| Top hand-off views | written from top-final-10 by `views-top`, and not read back into a timing run of their own |
| Testbench host and start flit | the host does not charge the three slots of its start flit, which the interface reference says never come back, so it can own three slots more than the block allows; the four start-flit tests run ahead of the four seed runs (sign-off allows twelve runs), whose lane set-up is the start-flit test's; `start_cut` places its lane reset from pin times, sized on seeds 1 and 4; the verdict latency (48 to 50 cycles) comes from 8 seeds, each at about one lane phase |
| Discarded flits and the LRU state | a flit's lookups run before its CRC verdict and the LRU update of a match is not gated by the verdict, so a flit that is later discarded can still make a way the most recently used (read from the RTL, not simulated); neither document says so |
| Top placement | placed against the partition's global-route views; the host credit count's placement is held by script, because small changes of a held area moved it by up to 64 ps (top-place-12 and -13) |
| `make signoff` from an empty build folder | ran as one command once, at 4fa2722 (clean-1, 4 h 23 min). On the machine of clean-4 the partition took 1 h 20 min to its views and the top's detailed route alone 4,050 s; on the machine of clean-3 each stage took about twice as long, so one clean run of both levels may not fit in one working session, and a later session continues from the stage stamps |
| Partition routing time | each of the router's first three passes routes the whole partition again, and the 30 deskew entry trees put their branch buffers on the same two spots (lane-cts-3) |
| fix-top's route and hold | on top-final-10 the stage found no cell to size and no mark, so it only extracted the layout again and ran the hold passes (no swap). Its sizing and whole-block route have run only on the partition's layout (lane-fix-trial-1), where that route took hold at FF from +6.2 to -1.8 ps on two chain links. fix-top reads and rewrites 5_route.odb, so if it alone runs again it starts from its own output, not the ECO's |
| Stage stamps | a stage's stamp hashes the partition's views under their absolute paths, so the top's stages run again when the build folder moves (read from `flow/flow.mk`, not tried) |
| Top RTL comparison | 64 of its 39,287 compare points (the CRC's partial registers) rest on 20,000 random cycles rather than a proof |
| Partition port buffers | the partition drives its outputs from BUFx2 port buffers sized against the 5 fF load of its constraints, where the top loaded `deskew_marker` with 17.9 fF (top-signoff-5) |
| Partition measured by one run | the partition's own sign-off runs only the first workload run, which carries the lane-0 fault section; three partition mutants survive (BIP and flush saturation, a marker ending the FIFO's wait) and one inverted clock-gate input is believed equivalent while `scan_en` is low, see `tests/mutants/README.rst` |
| Surviving mutant at the top | the flush counter's saturation needs 256 deskew overflows (about 262 us of simulation); the other two survivors are proved equivalent in `tests/mutants/`, but `signoff` still lists them, because its own proof does not decide them |
| Bench time | the 12 runs took 33.1, 39.4 and 43.3 s together in three CI runs of the same bench and RTL (46ecc33, 926eb14, a895978), against the 40 s allowed, so the limit is missed in one. In CI the bench runs beside the partition's flow and its own check; run alone with 4 runs at a time on the same machine it took 38.4 s, and the bench of 33d8b18 35.9 s (2b38ae6 took 14.4 s on an earlier machine). `signoff` does not judge this time: its bench check passed in all three runs |
| Deskew timeout | heads can arrive 27 words apart at the full tolerance of 26, which is the most the timeout accepts: no margin |
| Whole-block slip | marker sequences are not compared once the lanes are aligned, so a lane that slips by exactly one block is not detected |
| Cell counts | partition 15,187 against 19,000 and top 60,852 against 20,000 (clean-4); neither is padded or cut |
