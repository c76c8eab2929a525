# Wexford-MTE

Wexford-MTE is the tunnel engine of a bonded-link USB 2.0 and Gigabit Ethernet
extender. It packs an AXI4-Stream user stream into 128-byte cells, sprays them
over up to four 1.25 GBd links, acknowledges them selectively, resends lost
cells on another link and restores order before AXI4-Stream egress. It is
built in IHP SG13G2 at a 117.5 MHz core clock as a top level (`wexford_mte`)
with four copies of a hardened lane partition (`mte_lane`), and 13 SRAMs.

![Routed lane partition, mte_lane](runs/mte_lane_routed.png)

![Routed top, wexford_mte, with the four lanes as blocks](runs/wexford_mte_routed.png)

The design is **not signed off**. In this first full pass of the flow both
levels are routed and have a GDS and a whole sign-off run on record. The lane
partition is signed off: routed, repaired by an ECO, and **SIGNOFF PASS** in
its whole sign-off run (`runs/mte_lane_signoff_3.rst`). The top is routed
with the sequence table at the west end of the band over the lanes (AC-7);
its detailed routing was stopped after ten passes with 478 violations left
around the table, and its whole sign-off run is recorded in
`runs/wexford_mte_signoff_1.rst`, with every failing check listed in
`signoff/pending`.

The RTL is frozen at commit 1e0b1bd: later RTL changes need a reason from a
report, a review row or a failing test, named in the commit. Every miss is
listed in `signoff/pending` with its figure.

## Targets and results

Figures are at the slow corner (1.08 V, 125 C) with 5% OCV unless stated.
Placement figures use ideal clocks and estimated wires.

| Target (the specification's) | Limit | Measured | Run, commit |
|---|---|---|---|
| Throughput, ingress | 2.5 core cycles per beat | 2.344 | top bench `workload` (sign-off bench check), 1e0b1bd |
| Throughput, egress | 2.5 core cycles per beat | 2.348 | top bench `workload` (sign-off bench check), 1e0b1bd |
| Elastic-buffer latency | 58.55 ns | 33.53 ns (RTL, no wires) | lane bench `latency` (sign-off bench check), 1e0b1bd |
| Timing, lane, both modes | 0 ns | setup +0.237 ns, hold +0.022 ns | lane sign-off on the ECO database (SIGNOFF PASS), bdf33b8 |
| Timing, top, both modes | 0 ns | func: setup -2.253 ns (996 endpoints), hold -0.2245 ns slow, -0.160 ns fast; shift: output hold -1.759 ns on `scan_out`, hold -0.183 ns; no repair after the clock tree, lanes by their timing views | top sign-off run (SIGNOFF FAIL, `runs/wexford_mte_signoff_1.rst`), top-11f, f15649b |
| Setup, top, at placement | within 5% of 8.51 ns (-0.43 ns) | -0.006 ns (top-11f) | `make top-place`, 562f920 |
| Loss-detection loop, whole, with OCV, uncertainty and skew | 8.51 ns, budgeted with 0.8 ns left for routing | RTL before AC-8: 8.97 to 10.49 ns, the top's side 7.24 to 8.18 ns (flat, routed, no repair after the tree); RTL after AC-8: 3.84 ns from a lane's `sack_*` flop to the loss registers on the synthesized netlists, no wires | `make flat-timing` on the routed top (`runs/own_top_routed.rst`), top-11f, f15649b; OpenSTA on `make lane-synth top-synth` (`runs/loss_loop_rtl.rst`) |
| core_clk skew and insertion, flat | 0.7 ns, 5.1 ns | 0.737 ns, 5.689 ns (flat over 20,814 registers, routed) | `make clock-report` on the routed top, top-11f, f15649b |
| rx_clk skew and insertion | 0.5 ns, 2.7 ns | 0.108 ns, 1.953 ns | `make clock-report-lane` on the signed-off lane, bdf33b8 |
| Gray bus spread and delay, both corners | 1.0 ns, 6.0 ns | 0.115 ns, 0.476 ns (slow); 0.051 ns, 0.201 ns (fast) | `make gray-report` on the signed-off lane, bdf33b8 |
| Idle power over full load | 15% | 7.0% slow, 6.9% typical (7.96 of 114.35 mW slow; routed top and ECO lanes with parasitics) | `make idle-power` on the routed top, top-11f, f15649b |
| Static IR drop | 2% lane, 1% top | both pass sign-off's ir check | lane sign-off, bdf33b8; top sign-off run, f15649b |
| Starting utilization | 52% | lane 53.3%; top 40.7%, sized at 42% because it did not route at 50.5% | `scripts/check_floorplan.py`, a584df9; `make utilization` on the routed top, f15649b |
| Placed cells in all | about 75,000 | about 130,700 (4 x 18,775 + 55,610) | lane-4 and top-11f |
| Coverage, lines and branches | 90% | lane 99.8%, 99.7%; top 99.2%, 99.0% | sign-off coverage check, 1e0b1bd |
| Mutants caught | 26 of 30, 14 of 20 | lane 27, 18; top 25, 17 | sign-off mutants check, 1e0b1bd |

## What is closed and what is open

Closed: the specification and interface guide (`doc/`), the design-review
table, two Murphi models (`make model`), the Python reference model and its
vectors, the RTL of both levels, the top, lane and second-review benches with
coverage over 90% at both levels, the constraints of both modes, both levels'
floorplan, power grid, scan chains and clock tree, and the lane's routing. The
lane's ECO (`make lane-eco`) repairs hold and the SRAM input slew on its
routed database, and the lane passes its whole sign-off run. The
project's own checks are written and each is seen to fail on a bad input:
flat timing, clock skew and insertion, the Gray-bus report, the idle-power
ratio, the four-state reset simulation, the scan shift simulation,
utilization and the TopMetal2 spacing rule. No SDC limits the slew on clock
paths, so no clock-slew measurement of the project's own is due.

Open, each listed in `signoff/pending` with its figure:

- The top's routing: with the sequence table at the west end, global routing
  keeps an overflow of 195 beside the table, and the detailed router, stopped
  after ten passes, leaves 478 violations over and beside it. The top's first
  whole sign-off run (`runs/wexford_mte_signoff_1.rst`) fails drc (83
  markers), lvs (13 shorts), routing and antenna (520 nets; the routing stage
  leaves antenna repair out) from these and from no repair after the clock
  tree: setup -2.253 ns, hold -0.2245 ns, 289 slew and 199 capacitance
  misses, 7 clock pins over 150 ps at the typical corner.
- The top's own checks on the routed top (`runs/own_top_routed.rst`): flat
  setup -3.10 ns and hold -0.86 ns in shift; `core_clk` skew 0.737 ns and
  insertion 5.689 ns over 0.7 and 5.1 ns; the loss-detection loop at 8.97 to
  10.49 ns, over the period. The lane now prepares the marks for the loop
  (AC-8), and the loop is to be timed again on the next routed top.
- The lane's RTL has changed since its sign-off (three `sack_*` ports for the
  loss loop, AC-8), so the lane is to be hardened and signed off again.
- The top did not route at 52% starting utilization and is built at 42%
  (40.7% measured).
- The top's mutant figure, 25 of 30 against 26, with the five survivors argued
  unobservable at the ports.
- About 75,000 placed cells in all against about 130,700, and the lane's SRAM
  stack in the southern half (AC-4).
- The Gray-bus report was run on the lane's layout, which the four lane
  instances share, and not flat over them.

Passing on the routed top: idle power (7.0%), TopMetal2 spacing, the
four-state reset simulation and the scan shift simulation of all 20 chains.

## Building and testing

The project needs the machine's `signoff` command, which is its sign-off:
only `SIGNOFF PASS` from it signs a level off. It also needs OpenROAD with the
OpenROAD flow scripts (`$FLOW_HOME`), Yosys with its built-in slang reader,
Verilator, Icarus Verilog, KLayout, the IHP SG13G2 kit (`$PDK_ROOT`), Python 3 with
pytest, and rumur for the protocol models.

| Command | What it does |
|---|---|
| `make check` | the test command, run by CI: locked limits, the reference model's unit tests, sign-off's design, bench, mutant and coverage checks of both levels, the second-review bench, the lane through placement with the floorplan check and its fault, and sign-off's early checks of both levels |
| `make model` | the two protocol models (outside CI, about four minutes) |
| `make bench-top`, `make bench-lane`, `make bench-review` | the testbenches alone |
| `make lane-place`, `make top-place` | each level through placement |
| `make lane-final`, `make lane-eco`, `make lane-signoff` | the lane's clock tree, routing, fill and GDS, its ECO on the routed database, then its whole sign-off run |
| `make top-cts`, `make top-grt`, `make top-final`, `make top-eco`, `make top-signoff` | the top's clock tree, global routing, detailed routing (ten passes), fill and GDS, its ECO on the routed database (its first run did not finish its incremental global route; `runs/top_backend.rst`), then its whole sign-off run |
| `make flat-timing`, `make clock-report`, `make gray-report` | flat timing across the levels, clock skew and insertion, and the Gray-bus report (`own-timing-faults` shows each fail) |
| `make idle-power`, `make tm2-spacing`, `make utilization` | the idle-power ratio, the TopMetal2 spacing rule and utilization per level (`own-layout-faults`) |
| `make reset-sim`, `make scan-sim` | the four-state reset simulation and the scan shift simulation (`own-sim-faults`) |
| `make signoff` | every level from a clean checkout to GDS, both whole sign-off runs and the checks above, with a tally; it fails where any of them fails |

Build output goes to `build/`, which starts empty. `make check` takes about
30 minutes, over the 20-minute aim, of which the top's mutant check takes 23.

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
| `scripts/` | the project's own checks: floorplan and scan plan, flat timing, clock trees, Gray buses, idle power, TopMetal2 spacing, utilization, reset and scan shift simulation |
