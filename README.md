# Wexford-MTE

Wexford-MTE is the tunnel engine of a bonded-link USB 2.0 and Gigabit Ethernet
extender. It packs an AXI4-Stream user stream into 128-byte cells, sprays them
over up to four 1.25 GBd links, acknowledges them selectively, resends lost
cells on another link and restores order before AXI4-Stream egress. It is
built in IHP SG13G2 at a 117.5 MHz core clock as a top level (`wexford_mte`)
with four copies of a hardened lane partition (`mte_lane`), and 13 SRAMs.

![Routed top, wexford_mte, with its four lanes as blocks along the south edge (top-11f)](runs/wexford_mte_routed.png)

The design is **not signed off**. The top is routed once (top-11f, f15649b)
and fails its whole sign-off run on routing, DRC, LVS, antennas, timing and
electrical checks (`runs/wexford_mte_signoff_1.rst`). Its floorplan does not
route at the 52% starting utilization, and the band over the lanes carries
twice the wires that its tracks allow (the specification, Wire plan of the
band).

The RTL was changed after top-11f, for reasons named in the design-review
table: the loss loop's marks are prepared in the lane (AC-8), status frames
repeat until the peer answers, on the always-on clock branch (SR-2, AC-9,
AC-11), the wake request is registered before its synchronizer (AC-10), and
round-trip samples come only from frames of the peer session. The lane was
hardened again on this RTL and is signed off on it: lane-8's whole sign-off
run gives `SIGNOFF PASS` (`runs/mte_lane_rebuild.rst`). The top's layout and every
top figure below are from the RTL before the change, except where a row names
top-13a, the changed RTL through global routing.

No release has been made. Release 1.0 needs one `make signoff` from a clean
checkout, which rebuilds both levels to GDS, their ECOs and both sign-off
runs. It was not started, because the top is not signed off and its next
floorplan is still to be designed.

## Targets and results

Figures are at the slow corner (1.08 V, 125 C) with 5% OCV unless stated.
Placement and clock-tree figures use estimated wires.

| Target (the specification's) | Limit | Measured | Run, commit |
|---|---|---|---|
| Throughput, ingress and egress | 2.5 core cycles per beat | 2.344 and 2.348 | top bench `workload` in sign-off's bench check (CI rehearsal), 67ac75d |
| Elastic-buffer latency | 58.55 ns | 33.53 ns (RTL, no wires) | lane bench `latency` in sign-off's bench check, 67ac75d |
| Timing, lane, both modes | 0 ns | setup +0.038 ns (output `sack_valid`), hold +0.022 ns | lane sign-off on lane-8 (SIGNOFF PASS, `runs/mte_lane_rebuild.rst`), 2f8f86a |
| Timing, top, both modes | 0 ns | func: setup -2.253 ns (996 endpoints), hold -0.2245 ns slow, -0.160 ns fast; shift: output hold -1.759 ns on `scan_out`; no repair after the clock tree | top sign-off run (SIGNOFF FAIL, `runs/wexford_mte_signoff_1.rst`), top-11f, f15649b |
| Loss-detection loop, whole, with OCV, uncertainty and skew | 8.51 ns, 0.8 ns of it left for routing | changed RTL: 7.76 to 8.45 ns (slack +0.065 ns on lane 0) on the clock-tree database; RTL before: 8.97 to 10.49 ns routed | `make flat-timing`, top-13a, 89b387d (`runs/loss_loop_rtl.rst`); top-11f, f15649b (`runs/own_top_routed.rst`) |
| `core_clk` skew and insertion, flat | 0.7 ns, 5.1 ns | 0.737 ns, 5.689 ns | `make clock-report` on the routed top, top-11f, f15649b |
| `rx_clk` skew and insertion | 0.5 ns, 2.7 ns | 0.108 ns, 1.953 ns | `make clock-report-lane`, lane-5, bdf33b8 |
| Gray bus spread and delay, both corners | 1.0 ns, 6.0 ns | 0.115 ns, 0.476 ns slow; 0.051 ns, 0.201 ns fast; all eight buses flat | `make gray-report` on the routed top, top-11f (`runs/gray_bus_report.rst`) |
| Idle power over full load | 15% | 7.0% slow, 6.9% typical, 99.7% of pins annotated | `make idle-power` on the routed top, top-11f (`runs/idle_power.rst`) |
| Static IR drop | 2% lane, 1% top | 0.065% lane, 0.103% top | sign-off's ir check, lane-5 and top-11f |
| Starting utilization | 52% | lane 53.3%; top 40.7% (sized at 42%); at 52% the top's global routing overflowed by 7,361 | `scripts/check_floorplan.py`; `make utilization`, top-11f; top-12a (`runs/top_backend.rst`) |
| Die outline at 52% | 1,302,000 um2 lane, 8,330,000 um2 top | lane 1,292,500 um2; top 9,074,000 um2 | sign-off's goals, lane-8; top-11f |
| Placed cells in all | about 75,000 | about 130,700 (4 x 18,775 + 55,610) | lane-4 and top-11f; by unit in the specification, Size |
| SerDes ports against the SerDes view | agree with the SDC budgets | agree within 8 ps, except transmit, where the view sees the reference register's clock spread (hold -0.065 ns slow, -0.030 ns fast) | `make serdes-timing`, top-11f (`runs/serdes_timing.rst`) |
| Coverage, lines and branches | 90% | both levels pass; top 99.4%, 98.8% by the design's own bench | sign-off's coverage check, CI rehearsal, 67ac75d |
| Mutants caught | 26 of 30, 14 of 20 | lane 26, 18; top 26, 17 | sign-off's mutant check, CI rehearsal, 67ac75d |

## What is closed and what is open

Closed: the specification with its wire plan, clock plan and size by unit,
the interface guide, the integration guide, the design-review table, two
Murphi models, the Python reference model, the RTL of both levels, the top,
lane, clocking, two-end and second-review benches, the constraints of both
modes, both levels' floorplans, power grids, scan chains and clock trees, and
the SerDes timing views at the slow and fast corners. The project's own checks
are written and each is seen to fail on a bad input: flat timing, clock skew
and insertion, the Gray-bus report, the idle-power ratio, the four-state reset
simulation, the scan shift simulation, utilization, the TopMetal2 spacing
rule, the SerDes port timing and the lane abstract against the routed lane.

Open, each listed in `signoff/pending` with its figure:

- The top's routing and sign-off (top-11f): 478 router violations beside the
  sequence table, 83 DRC markers, 13 LVS shorts, 520 antenna nets, setup -2.253
  ns and hold -0.2245 ns, 289 slew and 199 capacitance misses, 7 clock pins
  over 150 ps. The top's ECO reroutes the whole top (`runs/top_backend.rst`),
  so no ECO'd top exists.
- The top's floorplan at 52%: three floorplans missed (global-route overflow
  of 32,335 and 28,836 at 50.5% with the table at the centre, 7,361 at 52%
  with top-11f's floorplan), and the wire plan shows that the band needs the
  merges that the specification lists before any floorplan can fit. The top
  is built at 42%.
- The loss loop on a routed top, with `mte_loss_detect` placed by design.
- `core_clk` skew and insertion, with the clock plan of the specification not
  yet built.
- About 130,700 placed cells against about 75,000.
- The answer rule of status frames (AC-12): a frame that the peer sent before
  it could have seen the copy still counts as the answer.
- The SerDes transmit hold with the SerDes view in place (above).

## Hand-off

`make handoff` writes the views that chip integration takes into
`build/handoff/` (none of them is committed): the top's GDS, LEF, netlist,
Liberty and SPEF at the slow, typical and fast corners and the SDC of both
modes, the lane's abstract, Liberty and GDS, and the SerDes views. It first
compares ten of the lane abstract's arcs with the routed lane. The views on
record are from top-11f and lane-5, and `runs/handoff.rst` says how each is
made. The integration guide (`doc/integration.rst`) gives the outline and
pins, the power grid, the clocks, resets, scan and port timing, and every open
item.

## Building and testing

The project needs the machine's `signoff` command, which is its sign-off:
only `SIGNOFF PASS` from it signs a level off. It also needs OpenROAD with the
OpenROAD flow scripts (`$FLOW_HOME`), Yosys with its built-in slang reader,
Verilator, Icarus Verilog, KLayout, the IHP SG13G2 kit (`$PDK_ROOT`), Python 3
with pytest, and rumur for the protocol models.

| Command | What it does |
|---|---|
| `make check` | the test command, run by CI: locked limits, the reference model's unit tests, sign-off's design, bench, mutant and coverage checks of both levels, the second-review bench, the lane through placement with the floorplan check and its fault, and sign-off's early checks of both levels |
| `make model` | the two protocol models (outside CI, about four minutes) |
| `make bench-top`, `make bench-lane`, `make bench-review`, `make bench-clocking`, `make bench-pair` | the testbenches alone |
| `make bench-lane-depths` | the lane testbench at every accepted elastic-buffer depth, with each Gray pointer step checked (outside CI) |
| `make lane-place`, `make top-place` | each level through placement |
| `make lane-final`, `make lane-eco`, `make lane-signoff` | the lane's clock tree, routing, fill and GDS, its ECO on the routed database, then its whole sign-off run (`SIGNOFF_RECORD=--record` records its figures) |
| `make top-cts`, `make top-grt`, `make top-final`, `make top-eco`, `make top-signoff` | the top's clock tree, global routing, detailed routing (ten passes), fill and GDS, its ECO on the routed database, then its whole sign-off run |
| `make flat-timing`, `make clock-report`, `make gray-report` | flat timing across the levels, clock skew and insertion, and the Gray-bus report flat on the top (`own-timing-faults` shows each fail) |
| `make idle-power`, `make tm2-spacing`, `make utilization` | the idle-power ratio, the TopMetal2 spacing rule and utilization per level (`own-layout-faults`) |
| `make reset-sim`, `make scan-sim` | the four-state reset simulation and the scan shift simulation (`own-sim-faults`) |
| `make serdes-timing`, `make serdes-timing-fault`, `make serdes-views` | the top's SerDes ports against the SerDes views, its fault case, and the views written again |
| `make handoff`, `make handoff-lane-check` | the hand-off views, and the lane abstract against the routed lane |
| `make signoff` | every level from a clean checkout to GDS, both whole sign-off runs and the checks above, with a tally; it fails where any of them fails |

Build output goes to `build/`, which starts empty. `mk/backend.mk` names the
database of each level that sign-off, the own checks and the hand-off read
(`LANE_SIGNED`, `TOP_SIGNED`). `make check` took 19 minutes in a fresh clone
with an empty HOME (ec75d45), against the 20-minute aim, with the flow's steps
run beside the function checks; the top's mutant check alone took 16 minutes
on eight threads.

## Where things are

| Folder | Contents |
|---|---|
| `doc/` | specification, interface guide, integration guide, design-review table |
| `rtl/` | RTL: `common/` wrappers and package, `lane/`, `top/` |
| `tb/` | testbenches |
| `model/` | Murphi models, Python reference model and vector generator |
| `tests/` | reference model tests, generated vectors and fault inputs (`cases/`), fault scripts |
| `flow/` | constraints by level and mode, Tcl flow library, per-level setup, floorplan, grid, clock and ECO files, SerDes views |
| `signoff/` | sign-off configurations, locked limits, pending items |
| `runs/` | run index and records, layout pictures |
| `scripts/` | the project's own checks and the hand-off scripts |
