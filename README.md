# Ceibo-ATU

Ceibo-ATU is the store-to-put address translation unit of an HPC NIC. Host
stores arrive on an eight-lane serial link. The block aligns and deskews the
lanes, checks each 256-byte flit, translates the window and virtual page of
each store through a 4-way, 1,024-entry translation cache, and sends the
store east as a put packet. Misses walk the host tables, and the missed
store waits in a 64-entry replay queue with every later store of its window.
The design is built in ASAP7 at a 1.125 GHz core clock, as a top level `atu`
with 18 SRAMs and eight copies of the hardened lane partition `atu_lane`.

![Placed top level: partition column on the west, cache macros north, replay macros south](runs/atu_place.png)

## Status

The design is not signed off. The RTL passes its bench, both levels are
placed, and no level has been routed. The full `signoff` run has not been
made at either level; CI runs its `lock`, `design`, `bench` and `mutants`
checks and its early constraint checks. Each figure below names the commit
and run behind it; the runs are described in `runs/runs.rst`.

| Target | Limit | Measured | Commit, run |
|---|---|---|---|
| Sustained store rate (`bench_store_rate_pct`) | at least 99.5% | 99.9% | 5793225, CI bench |
| Hit latency (`bench_hit_latency_cycles`) | at most 8 cycles | 8, an upper bound measured from the lane pins | 5793225, CI bench |
| Bench runs passing | 12 of 12 | 12 of 12, 32 s of simulation | 5793225, CI bench |
| Mutants caught, all / control | 26 of 30 / 14 of 20 | 29 of 30 / 18 of 20 | 5793225, CI mutants |
| Line / branch coverage | 90% / 90% (from RTL freeze) | 98.6% / 98.0% | 8ecef09, coverage run |
| Protocol models | no error, under 5 minutes each | no error, 229 s and 102 s | 2af0a3f, `make model` |
| Partition cells at first synthesis | about 19,000 | 15,187 at the largest deskew depth, 30 | fbcd8d2, lane synthesis |
| Top's own cells | about 20,000 | 61,334 | 551b026, top-place-2 |
| Partition utilization | 58% | 58.3% | c691f95, lane-place-2 |
| Channels between partitions | at most 12 um | 2.18 um | 551b026, top-place-2 |
| Placed slack, core_clk, top | about -44 ps at placement | -258.8 ps | 551b026, top-place-2 |
| Placed slack, lane clocks, top | about -50 ps at placement | +16.0 ps | 551b026, top-place-2 |
| Placed slack, partition | about -50 ps at placement | -35 ps (scan_out[1]) | c691f95, lane-place-2 |
| Setup and hold in both modes, SS and FF | met | not routed | |
| core_clk insertion / skew | 595 / 100 ps | partition alone: 464 / 87 ps at SS | c691f95, lane-place-2 |
| lane_rclk insertion / skew | 350 / 80 ps | 428 / 98 ps at SS | c691f95, lane-place-2 |
| Gray pointer bits, delay / spread | 500 / 120 ps | not routed | |
| SLVT share at each level | at most 25% | 0% (RVT and LVT only, before repair) | 551b026, synthesis |
| Static IR drop, top / partition | 2% / 1% | not analysed | |

Placed slack is at the slow corner with scan flops, clock gates, 5% OCV
and the clock uncertainty, before the clock tree. Clock figures come from
the partition's clock tree with placement parasitics, not from a routed
design.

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
| `make ci` | the test command: bench and mutants, early constraint checks at both levels, partition flow to placement, floorplan and scan check |
| `make bench` | `signoff run --only lock,design,bench` on the top |
| `make model` | builds and runs both Murphi models |
| `make place-lane`, `make place-top` | flow of each level through placement |
| `make early-lane`, `make early-top` | `signoff run --early` on the placed partition and the top's netlist |
| `make check-floorplan` | floorplan and scan targets of both placed levels |

Builds go to `build/`, which is not committed. Each flow stage is rerun
when the content of its inputs changes.

## Open items

The items below are known to be unmet or unproved, and are the next work.

| Item | State |
|---|---|
| Top placed slack | -258.8 ps on core_clk, led by the replay head's walk entry into the transport header; a first attempt at registering the head state placed worse and was reverted (top-place-3 in `runs/runs.rst`) |
| Partition clock trees | lane_rclk insertion 428 ps and skew 98 ps at SS; core skew 87 ps against the 30 ps planned; the tree root is a weak mux cell and gated branches are not balanced |
| Lane input budget from the mean clock arrival | setup misses by 25.5 ps at SS after the partition's tree, because the capture flops sit 80 ps before the mean |
| Routing, GDS, views, full sign-off | not run at either level; a first detailed route of the partition was stopped at 4,067 violations in its first pass |
| Surviving mutants | a flush-counter mutant needs 256 deskew overflows (about 262 us of simulation); two others, in the sweep's last-read flag and the elastic buffer's read register, are believed to change no output but are not proved |
| Entry reuse before install | the rule holds in the pipeline model, but the planted fault is not caught by the bench, because the install latches its fields when it starts |
| Deskew timeout | heads can arrive 27 words apart at the full tolerance of 26, which is the most the timeout accepts: no margin |
| Whole-block slip | marker sequences are not compared once the lanes are aligned, so a lane that slips by exactly one block is not detected |
| Partition `core_rst_n` | described as synchronous in the interface reference, but constrained as a reset input with a 500 ps bound, so its hold inside the partition is checked only in flat timing |
| Cell counts | partition 15,187 against 19,000 and top 61,334 against 20,000; neither is padded or cut |
