# Ceibo-ATU

Ceibo-ATU is the store-to-put address translation unit of an HPC NIC. Host
stores arrive on an eight-lane serial link. The block aligns and deskews the
lanes, checks each 256-byte flit, translates the window and virtual page of
each store through a 4-way, 1,024-entry translation cache, and sends the
store east as a put packet. Misses walk the host tables, and the missed
store waits in a 64-entry replay queue with every later store of its window.
The design is built in ASAP7 at a 1.125 GHz core clock, as a top level `atu`
with 18 SRAMs and eight copies of the hardened lane partition `atu_lane`.

![Placed lane partition](runs/atu_lane_place.png)

## Status

The design is not signed off. The RTL and its bench run, both levels are
being taken through placement, and no level has been routed yet. Each
figure below names the commit and run that produced it; runs are described
in `runs/`.

| Target | Limit | Measured | Commit, run |
|---|---|---|---|
| Sustained store rate (`bench_store_rate_pct`) | at least 99.5% | 99.9% | fbcd8d2, bench on RTL |
| Hit latency (`bench_hit_latency_cycles`) | at most 8 cycles | see runs/ | fbcd8d2, bench on RTL |
| Bench runs passing | 12 of 12 | 11 of 12 | fbcd8d2, bench on RTL |
| Partition cells at first synthesis | about 19,000 | 15,187 | fbcd8d2, lane synthesis |
| Top's own cells at first synthesis | about 20,000 | 58,211 | fbcd8d2, top synthesis |
| Partition utilization | 58% | 58.3% | fbcd8d2, lane floorplan |
| Placed slack, core_clk, partition | 0 ps | -9.2 ps | fbcd8d2, lane placement |
| Placed slack, lane_rclk, partition | 0 ps | +275 ps | fbcd8d2, lane placement |
| Setup and hold in both modes, SS and FF | met | not routed | |
| core_clk insertion / skew | 595 / 100 ps | no clock tree | |
| lane_rclk insertion / skew | 350 / 80 ps | no clock tree | |
| Gray pointer bits, delay / spread | 500 / 120 ps | not routed | |
| SLVT share at each level | at most 25% | 0% (RVT and LVT only) | fbcd8d2, synthesis |
| Static IR drop, top / partition | 2% / 1% | not analysed | |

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
| `make ci` | the test command: bench, early constraint checks, partition flow to placement, floorplan check |
| `make bench` | `signoff run --only lock,design,bench` on the top |
| `make model` | builds and runs both Murphi models |
| `make place-lane`, `make place-top` | flow of each level through placement |
| `make check-floorplan` | floorplan and scan targets of the placed partition |

Builds go to `build/`, which is not committed. Each flow stage is rerun
when the content of its inputs changes.
