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

Both levels are signed off on the current RTL. The partition's full
`signoff` run ends in SIGNOFF PASS in lane-signoff-13 (359648f) and the
top's in top-signoff-12 (4842eff), both on the layouts of run clean-4
(lane-route-12 and top-final-10), with an empty pending list: at the top, functional setup +13.4 ps at SS, hold
+4.9 ps at FF in both modes, no router mark, clock-pin slew 47.7 ps at TT
and IR drop 1.73%; in the partition, setup +2.4 ps and hold +4.9 ps, as
in its earlier runs.

The top's RTL changed at f94daa4: the block opens for the start flit only
once the link is aligned, and closes again for 64 cycles when the start
flit may have been lost (Ceibo-ATU interface reference, section 5.1). The
top was therefore laid out anew in clean-4 (top-final-10), and the
partition rebuilt beside it (lane-route-12). Beyond the sign-off, the
project's own reports over both levels still miss two targets on these
layouts: flat timing (functional setup -99.1 ps at SS, shift hold
-26.0 ps at SS and -32.5 ps at FF) and `core_clk` skew over both levels
(134.0 ps at SS and 106.0 ps at FF, 100 allowed); the Gray, SLVT,
`lane_rclk`, four-state and scan reports pass. See the table and the open
items.

The partition's GDS, abstract and timing views come from `views-lane`.
The top's abstract and its timing views of both modes at the slow, typical
and fast corners come from `views-top` (`make` and `make signoff`), first
written in clean-4. Run on the partition's final layout, the same script's
slow functional view had the 197 pins and 260 arcs of the partition's own
view; the top's views were not read back into a timing run.

`make signoff` has run from a clean checkout in an empty build folder as
one command once, at 4fa2722 (clean-1, 4 h 23 min). Clean-4 began from an
empty build folder too, but in parts: `make views-lane`, then `make
views-top`, then `make signoff`, which found every stage up to date and
ran only the sign-off runs, reports and simulations; at 03c4830 that took
45 minutes, with both sign-off runs passing again (lane-signoff-14,
top-signoff-13) and the part "reports" failing on the two misses above
(see `runs/runs.rst`). On that machine the partition took
1 h 20 min to its views and the top's detailed route 4,050 s. CI runs the `lock`, `design`, `bench`, `coverage` and
`mutants` checks and the early constraint checks. Each figure below names
the commit and run behind it; `runs/signoff.csv` holds both levels'
recorded sign-off figures.

The RTL was frozen at commit e477caf. A later RTL change needs a reason
from a report, a review or a failing test. Three followed: from
top-signoff-2, the partitions' `scan_clk` pins take the top's core clock
after its test clock mux, gated by `scan_mode` (shift-mode hold misses of
up to -153 ps), and the walk table's waiter counts are a packed array (the
RTL comparison could not pair the registers of the unpacked one); and from
four failing testbench cases (`power_up`, `reset_realign`, `start_lost`
and `start_cut`), the start flit's open state (e473e5e, f94daa4).

| Target | Limit | Measured | Commit, run |
|---|---|---|---|
| Sustained store rate (`bench_store_rate_pct`) | at least 99.5% | 99.9% | 2b38ae6, CI bench |
| Hit latency (`bench_hit_latency_cycles`) | at most 8 cycles | 8, an upper bound measured from the lane pins | 2b38ae6, CI bench |
| Bench runs passing | 12 of 12, at most 40 s | 12 of 12, 14.4 s of simulation | 2b38ae6, CI bench |
| Mutants caught at the top, all / control | 26 of 30 / 14 of 20 | 29 of 30 / 18 of 20 | 2b38ae6, CI mutants; 4842eff, top-signoff-12 |
| Mutants caught in the partition, all / control | 26 of 30 / 14 of 20 | 27 of 30 / 19 of 20 | 24eded7, lane-signoff-4; 359648f, lane-signoff-13 |
| Line / branch coverage, top | 90% / 90% | 98.8% / 98.2% | 2b38ae6, CI coverage; 4842eff, top-signoff-12 |
| Line / branch coverage, partition | 90% / 90% | 97.0% / 95.7% | 24eded7, lane-signoff-4; 359648f, lane-signoff-13 |
| Protocol models | no error, under 5 minutes each | no error, 229 s and 102 s | 2af0a3f, `make model` |
| Partition cells at first synthesis | about 19,000 | 15,187 at the largest deskew depth, 30 | fbcd8d2, lane synthesis |
| Top's own cells | about 20,000 | 60,852 at synthesis | f94daa4, clean-4 |
| Partition utilization | 58% | 58.0% at the floorplan, 70.6% after the ECO (3,063.2 of 4,337.8 um2 of cells) | 24eded7 (floorplan); 4ac8ce2, lane-signoff-10 |
| Channels between partitions | at most 12 um | 2.18 um | d4fadb1, top-place-5 |
| Placed slack, core_clk, top | about -44 ps at placement | -8.2 ps, on the replay queue's waiting flags | bd28d35, top-place-16 |
| Setup and hold in both modes, SS and FF, partition | met | met: setup +2.4 ps (SS), hold +4.9 ps | 4ac8ce2, lane-signoff-10 (rebuild-1); the same in lane-signoff-11 (clean-3) and in lane-signoff-12 and -13 (clean-4, 2b38ae6 and 359648f) |
| Setup and hold in both modes, SS and FF, top | met | met: functional setup +13.4 ps at SS (walk table `window_q` to `waiters`), hold +4.9 ps at FF in both modes, +8.1 ps at SS | 4842eff, top-signoff-12 on top-final-10 (clean-4) |
| Detailed route marks, top | none | none: the ECO route ended at 0 violations; sign-off routing finds no short, open or rule violation | f94daa4, top-final-10; 4842eff, top-signoff-12 (clean-4) |
| core_clk insertion / skew | 595 / 100 ps | not met: insertion 423.0 to 556.9 ps at SS; skew 134.0 ps at SS and 106.0 ps at FF over the top and all partitions, from partition 5's deskew FIFO to partition 0's elastic buffer read registers; port skew in sign-off 19.2 ps (44.4 allowed) | 359648f, `make report-clocks` on top-final-10 and lane-route-12; 4842eff, top-signoff-12 (clean-4) |
| lane_rclk insertion / skew | 350 / 80 ps | 269.3 to 341.6 ps at SS with skew up to 71.3 ps in each partition; 156.9 to 204.9 ps at FF, skew up to 47.6 ps | 359648f, `make report-clocks` on top-final-10 and lane-route-12 (clean-4) |
| Clock-pin slew at typical | 60 ps | partition 46.3 ps; top 47.7 ps (0 of 11,965 pins over) | 359648f, lane-signoff-13; 4842eff, top-signoff-12 (clean-4) |
| Gray pointer bits, delay / spread | 500 / 120 ps | all 16 buses pass: 150.3 to 336.4 ps with spreads up to 107.5 ps at SS | 359648f, `make report-gray` on top-final-10 and lane-route-12 (clean-4) |
| SLVT share at each level | at most 25% | 0% in both final netlists (partition 2,329 LVT of 20,789 cells, top 4,871 of 69,937) | 359648f, `make report-slvt` on top-final-10 and lane-route-12 (clean-4) |
| Flat timing of both levels, every mode and corner | met | not met. func: setup -99.1 ps at SS (TNS -1,344.2 ps, 54 endpoints: the top's partition reset registers into the partitions' reset synchronizers through the partition's two hold buffers, -74.5 to -99.1 ps; the top's `deskew_pop[6]` into partition 6's deskew head, -21.4 ps; `lane_data` ports into the aligners' capture registers, up to -4.8 ps), FF passes; shift: hold -26.0 ps (SS, 34 endpoints) and -32.5 ps (FF, 149 endpoints), mostly from the same reset registers | 359648f, `make report-flat-timing` on top-final-10 and lane-route-12 (clean-4) |
| No unknown control output after reset | none | none in 400 cycles, top synthesis netlist of f94daa4 with the partition's final netlist; the netlist with one reset cut is rejected | 359648f, `make report-xprop` and `report-xprop-fault` in `make -j4 signoff` (clean-4) |
| Scan shift through every chain | every chain | all 24 chains (43,979 flops) pass on the final netlists (the top's 8 and the partitions' 16); the netlist with one cut link is rejected | 359648f, `make report-scan` and `report-scan-fault` in `make -j4 signoff`, on top-final-10 and lane-route-12 (clean-4) |
| Static IR drop, top / partition | 2% / 1% | top 1.73% (VSS; VDD 1.43%); partition 0.86% | 4842eff, top-signoff-12; 359648f, lane-signoff-13 (clean-4) |
| DRC and LVS, partition | clean | drc and lvs pass | 359648f, lane-signoff-13 (clean-4) |
| DRC and LVS, top | clean | drc finds no marker outside the kit's stock rules on the 160 of the die's 800 windows it reads; lvs traces every pin of the merged GDS | 4842eff, top-signoff-12 (clean-4) |

Placed slack is at the slow corner with scan flops, clock gates, 5% OCV
and the clock uncertainty, with ideal clocks. The flat timing, clock, Gray
and SLVT figures are from the final netlists and extracted parasitics of
top-final-10 and lane-route-12 (clean-4).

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
| `make`, `make signoff` | both levels to GDS with their hand-off views; with `signoff`, also the full sign-off run of each level (recorded in `runs/signoff.csv`), every report below and the two simulations; `make -j4 signoff LANE_THREADS=3 TOP_THREADS=10` runs the partition's sign-off beside the top's stages and the rest side by side, and every part runs whatever the others do |
| `make early-lane`, `make early-top` | `signoff run --early` on the placed partition and the top's netlist |
| `make check-floorplan` | floorplan and scan targets of both placed levels |
| `make reports`, `make faults` | flat timing, clock, Gray-bus and SLVT reports over both levels' final netlists, and each one's deliberately bad input |
| `make report-xprop`, `make report-scan` | four-state reset run and scan shift simulation on netlists, with `-fault` targets |

Builds go to `build/`, which is not committed. Each flow stage is rerun
when the content of its inputs changes, and `BUILD_FLOW` moves the build to
another folder. `make signoff` ran from an empty build folder as one command in clean-1. A stage's
inputs must not be edited while it runs, since its digest is taken when it
starts.

## Open items

The items below are known to be unmet or unproved, and are the next work.
Rows that name top-signoff-9 or earlier top runs describe layouts before
the RTL change of f94daa4.

| Item | State |
|---|---|
| Top sign-off margins | top-signoff-12 passes with hold +4.9 ps at FF and setup +13.4 ps at SS, and one pin, `_103924_/A`, at 318.6 ps of slew against 320 allowed; a later ECO has little room at either |
| Top hand-off views | written from top-final-10 by `views-top`; not read back into a timing run of their own |
| Testbench host and start flit | the host does not charge the three slots of its start flit, which the interface reference says never come back, so it can own three slots more than the block allows; the four start-flit tests run ahead of the four seed runs (sign-off allows twelve runs), whose lane set-up is now the start-flit test's; `start_cut` places its lane reset from pin times, sized on seeds 1 and 4; the verdict latency (48 to 50 cycles) comes from 8 seeds, each at about one lane phase |
| Discarded flits and the LRU state | a flit's lookups run before its CRC verdict and the LRU update of a match is not gated by the verdict, so a flit that is later discarded can still make a way the most recently used (read from the RTL, not simulated); neither document says so, and the behaviour was left as it is |
| `core_clk` skew over both levels | 134.0 ps at SS and 106.0 ps at FF (100 allowed) on top-final-10 and lane-route-12: partition 5's deskew FIFO registers are clocked first (423.0 ps at SS) and partition 0's elastic buffer read registers last (556.9 ps); each level's own port skew passes in sign-off (top 19.2 ps, partition 28.4 ps, 44.4 allowed). The top's tree is balanced to the latency of the partition's views, so the spread inside the partitions and between their copies adds on top; the cause was not read further |
| Top placement | placed against the partition's global-route views (WNS -27.6 ps placed in top-route-13); in top-place-12 and -13 one change in the width of a held area moved the host credit count by 64 ps, so the count's placement is held by script rather than found by the placer |
| Partition sign-off | SIGNOFF PASS (lane-signoff-7; lane-signoff-8 in clean-1; lane-signoff-10 in rebuild-1, with the ECO's 14 ps hold margin; lane-signoff-12 and -13 in clean-4) |
| Partition in the chain | rebuilt from an empty build folder four times (lane-route-5 to -8), each time with the same router counts and swaps as lane-eco-4; lane-route-8 ran on twelve threads and repeated the eight-thread lane-route-7 byte for byte |
| Partition routing time | 104 minutes of detailed routing on eight threads in lane-route-3 and 120 with fill in lane-route-4; each of the router's first three passes routes the whole partition again, and the 30 deskew entry trees put their branch buffers on the same two spots (lane-cts-3) |
| `make signoff` | ran from a clean checkout in an empty build folder as one command at 4fa2722 (clean-1, 4 h 23 min): both levels to GDS, both sign-off runs, every report and both simulations, ending in "failed: reports". In clean-4 it ran at 359648f on a build folder whose stages were all up to date and ended in "failed: reports top": the top's run beside the partition's failed levels. Since 4842eff the top's run waits for the partition's; at 03c4830 `make -j4 signoff` ran so in 45 minutes on the same build folder (lane-signoff-14 and top-signoff-13 both SIGNOFF PASS) and ended in "failed: reports", from the flat timing and `core_clk` skew misses alone. On the machine of clean-3 each stage took about twice its clean-4 time, so one clean run of both levels may not fit in one working session, and the top continues from its stamps |
| Flat timing | on top-final-10 and lane-route-12 (clean-4): functional setup -99.1 ps at SS on 54 endpoints. Most are the top's `partition_reset_n` registers into the partitions' reset synchronizers, where the partition's shift hold repair put two HB4xp67 (335 ps at SS) on a path that its constraints bound at 500 ps from its own pin, without the top's launch; the others are the top's `deskew_pop[6]` into partition 6's deskew head (-21.4 ps) and `lane_data` ports into the aligners' falling-edge capture registers (up to -4.8 ps), which the levels' budgets do not show. Shift hold -26.0 ps (SS) and -32.5 ps (FF), from the same reset registers into partition registers and, at FF, from the top's `walk_req` registers to their ports (-17.4 ps). Proposed fix for the reset paths: the partition's constraints carry the top's launch at `core_rst_n` (recovery bound and hold check), then both levels are rebuilt |
| fix-top's route and hold | in clean-4 the stage found no cell to size and no mark, so it left the layout as it was and only extracted it again and ran the hold passes (no swap); its sizing and whole-block route have run only on the partition's layout (lane-fix-trial-1), where that route took hold at FF from +6.2 to -1.8 ps on two chain links. fix-top reads and rewrites 5_route.odb, so if it alone runs again it starts from its own output, not the ECO's |
| Top IR drop | met in top-signoff-12 (1.43% VDD, 1.73% VSS; 2% allowed) with M8 and M9 at a 10.8 um pitch |
| Top RTL comparison | passes in top-signoff-12; 64 of its 39,287 compare points (the CRC's partial registers) rest on 20,000 random cycles rather than a proof |
| Partition port buffers | the partition drives its outputs from BUFx2 port buffers sized against the 5 fF load of its constraints, where the top loaded `deskew_marker` with 17.9 fF (top-signoff-5) |
| Partition measured by one run | the partition's own sign-off runs only the first workload run, which carries the lane-0 fault section; three partition mutants survive (BIP and flush saturation, a marker ending the FIFO's wait) and one inverted clock-gate input is believed equivalent while `scan_en` is low, see `tests/mutants/README.rst` |
| Surviving mutant at the top | the flush counter's saturation needs 256 deskew overflows (about 262 us of simulation); the other two survivors are proved equivalent in `tests/mutants/`, but `signoff` still lists them, because its own proof does not decide them |
| Deskew timeout | heads can arrive 27 words apart at the full tolerance of 26, which is the most the timeout accepts: no margin |
| Whole-block slip | marker sequences are not compared once the lanes are aligned, so a lane that slips by exactly one block is not detected |
| Partition `core_rst_n` | described as synchronous in the interface reference, but constrained as a reset input with a 500 ps bound, so its hold inside the partition is checked only in flat timing, which misses it in shift mode by up to 32.5 ps in clean-4 (see flat timing above) |
| Cell counts | partition 15,187 against 19,000 and top 60,852 against 20,000 (clean-4); neither is padded or cut |
