# Ceibo-ATU

Ceibo-ATU is the store-to-put address translation unit of an HPC NIC. Host
stores arrive on an eight-lane serial link. The block aligns and deskews the
lanes, checks each 256-byte flit, translates the window and virtual page of
each store through a 4-way, 1,024-entry translation cache, and sends the
store east as a put packet. Misses walk the host tables, and the missed
store waits in a 64-entry replay queue with every later store of its window.
The design is built in ASAP7 at a 1.125 GHz core clock, as a top level `atu`
with 18 SRAMs and eight copies of the hardened lane partition `atu_lane`.

![Placed top level, run top-place-6: partition column on the west under a placement blockage, cache macros north, replay macros south](runs/atu_place.png)

## Status

The design is not signed off. The RTL passes its bench at both levels. The
top was placed within its placement target in one run and misses it in
later runs with new partition views and a blocked partition column; its
clock tree is built, but hold repair after it does not yet converge. The partition has been taken through its clock tree and global
routing, and two detailed routes of it were stopped in their second pass,
each with 6,217 violations after the first. Neither level has a GDS, and
the full `signoff` run has not been made at either level. CI runs the `lock`, `design`, `bench`,
`coverage` and `mutants` checks and the early constraint checks. Each
figure below names the commit and run behind it; the runs are described in
`runs/runs.rst`.

| Target | Limit | Measured | Commit, run |
|---|---|---|---|
| Sustained store rate (`bench_store_rate_pct`) | at least 99.5% | 99.9% | a1ea00e, CI bench |
| Hit latency (`bench_hit_latency_cycles`) | at most 8 cycles | 8, an upper bound measured from the lane pins | a1ea00e, CI bench |
| Bench runs passing | 12 of 12, at most 40 s | 12 of 12, 34.3 s of simulation | a1ea00e, CI bench |
| Mutants caught at the top, all / control | 26 of 30 / 14 of 20 | 29 of 30 / 18 of 20 | a1ea00e, CI mutants |
| Mutants caught in the partition, all / control | 26 of 30 / 14 of 20 | 27 of 30 / 19 of 20 | be4782d, partition coverage and mutants |
| Line / branch coverage, top | 90% / 90% | 98.7% / 98.2% | a1ea00e, CI coverage |
| Line / branch coverage, partition | 90% / 90% | 97.0% / 95.7% | be4782d, partition coverage and mutants |
| Protocol models | no error, under 5 minutes each | no error, 229 s and 102 s | 2af0a3f, `make model` |
| Partition cells at first synthesis | about 19,000 | 15,187 at the largest deskew depth, 30 | fbcd8d2, lane synthesis |
| Top's own cells | about 20,000 | 60,122 | d4fadb1, top-place-5 |
| Partition utilization | 58% | 58.3% at the floorplan, 69.7% after the clock tree | d4fadb1, lane-route-1 |
| Channels between partitions | at most 12 um | 2.18 um | d4fadb1, top-place-5 |
| Placed slack, core_clk, top | about -44 ps at placement | -3.5 ps; -88.8 ps placed again with new partition views; -163.5 ps with the partition column blocked | e765f56, top-place-4; d4fadb1, top-place-5; 77e0dbe, top-place-6 |
| Placed slack, lane clocks, top | about -50 ps at placement | +15.9 ps | e765f56, top-place-4 |
| Slack, partition | about -50 ps at placement | -1.7 ps after global routing | d4fadb1, lane-route-1 |
| Setup and hold in both modes, SS and FF | met | not routed | |
| core_clk insertion / skew | 595 / 100 ps | partition 334 to 384 / 50 ps at SS; top registers up to about 565 ps, spread 134 ps, before hold repair | d4fadb1, lane-route-1; 77e0dbe, top-cts-1 |
| lane_rclk insertion / skew | 350 / 80 ps | 301 to 342 / 41 ps at SS in the partition, before the top's port buffer | d4fadb1, lane-route-1 |
| Gray pointer bits, delay / spread | 500 / 120 ps | 130 to 168 / 34 ps at SS, on global-route parasitics | d4fadb1, `make report-gray` on lane-route-1 |
| SLVT share at each level | at most 25% | 0%, before routing | d4fadb1, `make report-slvt` on lane-route-1 and top-cts-trial |
| No unknown control output after reset | none | none in 400 cycles | d4fadb1, `make report-xprop` on top-place-5 |
| Scan shift through every chain | every chain | 24 chains pass, on the placed netlists of top-place-3 and lane-place-2 | 40b9a4a, `make report-scan` |
| Static IR drop, top / partition | 2% / 1% | not analysed | |

Placed slack is at the slow corner with scan flops, clock gates, 5% OCV
and the clock uncertainty, with ideal clocks. The clock, Gray-bus and SLVT
figures come from databases before detailed routing, not from final
layouts, and the flat timing report has not yet run on final netlists.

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
| `make cts-lane`, `route-lane`, `final-lane`, `views-lane` | the partition's clock tree, routing, GDS and timing views |
| `make cts-top`, `route-top`, `final-top` | the top's clock tree, routing and GDS |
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
| Partition detailed routing | the first pass leaves 6,217 violations in about 50 minutes; utilization rises from 56.7% to 69.7% with the clock tree, 3,131 hold buffers on scan links and the `scan_en` tree (lane-route-1, lane-route-2) |
| Top placement margin | -88.8 ps and 761 endpoints when placed again with new partition views (top-place-5); -163.5 ps and 116 endpoints with the column blocked, led by the host credit sum register, which now sits in the west strip across the column from its sources (top-place-6) |
| Top clock tree | with gates on the root and padded branches the latest register is about 565 ps at SS, but the spread is 134 ps against the top's 50 ps, and hold repair stops converging at -21.9 ps on a scan input, so no tree database exists (top-cts-1) |
| Top routing | not tried since the channels were blocked and `scan_en` buffered; the antenna check after global routing ran over 28 minutes on the trial and was stopped (top-cts-trial) |
| GDS, views, full sign-off | not reached at either level; no `signoff/pending` list yet, since no full run has been made |
| Lane insertion | 342 ps inside the partition leaves 8 ps of the 350 ps limit for the top's port buffer |
| Partition measured by one run | the partition's own sign-off runs only the first workload run, which carries the lane-0 fault section; four partition mutants survive (BIP and flush saturation, a marker ending the FIFO's wait, an inverted clock-gate input believed equivalent while `scan_en` is low), see `tests/mutants/README.rst` |
| Flat timing | on stand-in databases the path from a partition's deskew head to the top's `deskew_pop` missed by 661 ps at SS, with the top's tree not yet balanced to the partition's latency; not yet run on final netlists |
| Surviving mutant at the top | the flush counter's saturation needs 256 deskew overflows (about 262 us of simulation); the other two survivors are proved equivalent in `tests/mutants/`, but `signoff` still lists them, because its own proof does not decide them |
| Deskew timeout | heads can arrive 27 words apart at the full tolerance of 26, which is the most the timeout accepts: no margin |
| Whole-block slip | marker sequences are not compared once the lanes are aligned, so a lane that slips by exactly one block is not detected |
| Partition `core_rst_n` | described as synchronous in the interface reference, but constrained as a reset input with a 500 ps bound, so its hold inside the partition is checked only in flat timing |
| Cell counts | partition 15,187 against 19,000 and top 60,122 against 20,000; neither is padded or cut |
| RTL freeze | not declared: the reports that may call for RTL changes have not run on final layouts |
