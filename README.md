# Wexford-MTE

Wexford-MTE is the tunnel engine of a bonded-link USB 2.0 and Gigabit Ethernet
extender. It packs an AXI4-Stream user stream into 128-byte cells, sprays them
over up to four 1.25 GBd links, acknowledges them selectively, resends lost
cells on another link and restores order before AXI4-Stream egress. It is
built in IHP SG13G2 at a 117.5 MHz core clock as a top level (`wexford_mte`)
with four copies of a hardened lane partition (`mte_lane`), and 13 SRAMs.

![Placed top level with its four lanes (grey blocks along the south edge)](runs/wexford_mte_placed.png)

The design is **not signed off**. This state is the trial netlist: the
specification, protocol models, full RTL and testbenches, constraints, and both
levels placed at 117.5 MHz. Routing, clock trees, GDS and the whole sign-off
run are the next work.

## Targets and results

Figures are at the slow corner (1.08 V, 125 C) with 5% OCV unless stated.
Placement figures use ideal clocks and estimated wires.

| Target (the specification's) | Limit | Measured | Run, commit |
|---|---|---|---|
| Throughput, ingress | 2.5 core cycles per beat | 2.344 | top bench `workload` (sign-off bench check), 5e8a3fb |
| Throughput, egress | 2.5 core cycles per beat | 2.348 | top bench `workload` (sign-off bench check), 5e8a3fb |
| Elastic-buffer latency | 58.55 ns | 33.53 ns (RTL, no wires) | lane bench `latency` (sign-off bench check), 5e8a3fb |
| Setup and hold, lane | 0 ns | setup +0.42 ns at placement, +0.52 ns routed; hold -0.032 ns slow, -0.056 ns fast in sign-off; recovery -8.88 ns in shift | `make lane-place`, `make lane-signoff`, 5e8a3fb |
| Setup, top, core_clk | within 5% of 8.51 ns (-0.43 ns) at placement | -0.16 ns, 9 endpoints | `make top-place` (top-5), 5e8a3fb |
| Loss-detection loop, top's wire, merge and compare | 4.3 ns | 6.76 ns at placement; the whole cycle fits in 8.43 ns with no skew margin | top-5 through the lane's view, 5e8a3fb |
| Starting utilization | 52% | lane 53.3%, top 46.9% of its own core | `scripts/check_floorplan.py`, 5e8a3fb |
| Placed cells in all | about 75,000 | about 131,000 (4 x 18,775 + 56,095) | lane-4 and top-5, 5e8a3fb |
| Timing closed in both modes, all clocks | 0 ns | not measured (no clock tree yet) | |
| core_clk skew and insertion | 0.7 ns, 5.1 ns | not measured | |
| rx_clk skew and insertion | 0.5 ns, 2.7 ns | 0.29 ns, 2.01 ns (routed lane, flow's extraction) | `make lane-final`, 5e8a3fb |
| Gray bus spread and delay | 1.0 ns, 6.0 ns | not measured | |
| Idle power over full load | 15% | not measured | |
| Static IR drop | 2% lane, 1% top | not measured | |

## What is closed and what is open

Closed: the specification and interface guide (`doc/`), the design-review
table with the plan's review, a second review and the protocol models'
findings, two Murphi models (`make model`), the Python reference model and its
vectors, the RTL of both levels, the top and lane testbenches and a directed
bench for the second review's cases, and placement of both levels with the
floorplan, power grid and scan chains of the plan.

Open, each listed in `signoff/pending`: the top is about three times the
plan's 15,000 cells and the whole block about 131,000 placed cells against
about 75,000; the loss-detection loop's top part is 2.46 ns over its share;
the top's starting utilization is 46.9%; the lane's SRAM stack sits in the
southern half, against the plan, because the plan's stack did not route (see
the design-review table, AC-4); the top's clock tree, routing, GDS and every
layout check, and the lane's views from its routed database; and the project's own
scripts for skew, Gray buses, idle power, scan shift and flat timing.

The lane alone is routed to a GDS on its own floorplan with no router
violations (`runs/mte_lane_backend.rst`). Its first whole sign-off run passed
23 checks, LVS, routing, antenna, IR drop, gate-level simulation, coverage and
mutants among them, and failed equivalence and crossings (both passed once scan and the crossings
were declared), DRC (260 NW.b1 markers), slack (hold by up to 56 ps, and
a reset path in shift), electrical and record (`runs/mte_lane_signoff_1.rst`).

## Building and testing

The project needs the machine's `signoff` command, which is its sign-off:
only `SIGNOFF PASS` from it signs a level off. It also needs OpenROAD with the
OpenROAD flow scripts (`$FLOW_HOME`), Yosys with its built-in slang reader,
Verilator, KLayout, the IHP SG13G2 kit (`$PDK_ROOT`), Python 3 with pytest, and
rumur for the protocol models.

| Command | What it does |
|---|---|
| `make check` | the test command, run by CI: locked limits, the reference model's unit tests, sign-off's design, bench and mutant checks of both levels, the second-review bench, the lane through placement with the floorplan check and its fault, and sign-off's early checks of both levels |
| `make model` | the two protocol models (outside CI, about four minutes) |
| `make bench-top`, `make bench-lane`, `make bench-review` | the testbenches alone |
| `make lane-place`, `make top-place` | each level through placement |
| `make lane-final`, `make lane-signoff` | the lane's clock tree, routing, fill and GDS, then its whole sign-off run |
| `make signoff` | the lane's sign-off, then a stop at the top, whose back end is not written yet |

Build output goes to `build/`, which starts empty.

## Where things are

| Folder | Contents |
|---|---|
| `doc/` | specification, interface guide, design-review table |
| `rtl/` | RTL: `common/` wrappers and package, `lane/`, `top/` |
| `tb/` | testbenches |
| `model/` | Murphi models, Python reference model and vector generator |
| `tests/` | reference model tests, generated vectors (`cases/`), fault inputs |
| `flow/` | constraints by level and mode, Tcl flow library, per-level setup, floorplan, grid, clock and ECO files |
| `signoff/` | sign-off configurations, locked limits, pending items |
| `runs/` | run index and records |
| `scripts/` | the floorplan and scan-plan check |
