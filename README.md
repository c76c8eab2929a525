# Wexford-MTE

Wexford-MTE is the tunnel engine of a bonded-link USB 2.0 and Gigabit Ethernet
extender. It packs an AXI4-Stream user stream into 128-byte cells, sprays them
over up to four 1.25 GBd links, acknowledges them selectively, resends lost
cells on another link and restores order before AXI4-Stream egress. It is
built in IHP SG13G2 at a 117.5 MHz core clock as a top level (`wexford_mte`)
with four copies of a hardened lane partition (`mte_lane`), and 13 SRAMs.

![Routed top, wexford_mte, with its four lanes as blocks along the south edge and the sequence table under the reorder row at the north-west corner (top-15)](runs/wexford_mte_routed.png)

The design is **not signed off**. The lane is: lane-8, on the current RTL,
gives `SIGNOFF PASS` in its whole sign-off run (`runs/mte_lane_rebuild.rst`).
The top is not. Its latest build, top-15, is the current RTL on lane-8 with
the sequence table under the reorder row. It is the first top floorplan with
no global-routing overflow, and detailed routing left 106 violations after
ten passes (478 in top-11f). Its whole sign-off run fails on setup in the loss
loop (-2.071 ns), hold, routing shorts, 19 DRC markers of one rule, LVS,
antennas and electrical checks,
and on eight checks that could not read its netlist or parasitics, because
the clock stage had named new nets like its buffers
(`runs/wexford_mte_signoff_2.rst`). That naming, and the lane views the top
was built on, are fixed in the flow for the next build. The top is built at
42% starting utilization, because the band over the lanes carries more
wires along the strip than its tracks allow at 52% (the specification, Wire
plan of the band).

No release has been made. Release 1.0 needs one `make signoff` from a clean
checkout that signs off both levels, and the top is not signed off.

## Targets and results

Figures are at the slow corner (1.08 V, 125 C) with 5% OCV unless stated.
Placement and clock-tree figures use estimated wires.

| Target (the specification's) | Limit | Measured | Run, commit |
|---|---|---|---|
| Throughput, ingress and egress | 2.5 core cycles per beat | 2.344 and 2.348 | top bench `workload` in sign-off's bench check, top-15 run and CI rehearsal, ec75d45 |
| Elastic-buffer latency | 58.55 ns | 33.53 ns (RTL, no wires) | lane bench `latency` in sign-off's bench check, 67ac75d |
| Timing, lane, both modes | 0 ns | setup +0.038 ns (output `sack_valid`), hold +0.022 ns | lane sign-off on lane-8 (SIGNOFF PASS, `runs/mte_lane_rebuild.rst`), 2f8f86a |
| Timing, top, both modes | 0 ns | func: setup -2.071 ns (919 endpoints, the loss loop), recovery -0.182 ns, hold -0.252 ns slow, -0.171 ns fast; shift: hold -0.299 ns fast, output hold -0.157 ns; no repair after detailed routing | top sign-off run on top-15 (SIGNOFF FAIL, `runs/wexford_mte_signoff_2.rst`), 75acf28 |
| Loss-detection loop, whole, with OCV, uncertainty and skew | 8.51 ns, 0.8 ns of it left for routing | 7.76 to 8.45 ns (slack +0.065 ns on lane 0) on top-13a's clock-tree database; on top-15, routed, sign-off's setup miss lies in the loop (-2.071 ns by the lane views), and the flat check could not read its parasitics | `make flat-timing`, top-13a, 89b387d (`runs/loss_loop_rtl.rst`); top-15 sign-off |
| `core_clk` skew and insertion, flat | 0.7 ns, 5.1 ns | top-11f: 0.737 ns, 5.689 ns; top-15: top registers up to 4.98 ns routed (stage report, lanes by their views), flat figure not read (parasitics) | `make clock-report`, top-11f, f15649b; top-15 final report |
| `rx_clk` skew and insertion | 0.5 ns, 2.7 ns | 0.108 ns, 1.953 ns | `make clock-report-lane`, lane-5, bdf33b8 |
| Gray bus spread and delay, both corners | 1.0 ns, 6.0 ns | top-11f: 0.115 ns, 0.476 ns slow; 0.051 ns, 0.201 ns fast; all eight buses flat; not read on top-15 (parasitics) | `make gray-report` on the routed top, top-11f (`runs/gray_bus_report.rst`) |
| Idle power over full load | 15% | top-11f: 7.0% slow, 6.9% typical, 99.7% of pins annotated; not read on top-15 (its netlist did not build) | `make idle-power` on the routed top, top-11f (`runs/idle_power.rst`) |
| Static IR drop | 2% lane, 1% top | 0.065% lane, 0.103% top; top-15 not read (its netlist did not load) | sign-off's ir check, lane-5 and top-11f |
| Starting utilization | 52% | lane 53.2%; top 40.8% (sized at 42%); at about 52% four floorplans overflowed global routing, the best by 6,790 | `make utilization`, lane-8 and top-15; `runs/top_backend.rst` |
| Die outline at 52% | 1,302,000 um2 lane, 8,330,000 um2 top | lane 1,292,500 um2; top 9,169,665 um2 | sign-off's goals, lane-8; top-15 |
| Placed cells in all | about 75,000 | about 155,100 (4 x 22,500 + 65,078, with clock trees and antenna diodes, without fill) | lane-8 and top-15 final reports; by unit in the specification, Size |
| SerDes ports against the SerDes view | agree with the SDC budgets | top-11f: agree within 8 ps, except transmit hold (-0.065 ns slow, -0.030 ns fast, the reference register's clock spread); top-15 not claimed, since the check read a partly annotated SPEF without failing | `make serdes-timing`, top-11f (`runs/serdes_timing.rst`) |
| Coverage, lines and branches | 90% | both levels pass; top 99.4%, 99.0% by the design's own bench | sign-off's coverage check, top-15 run and CI rehearsal, ec75d45 |
| Mutants caught | 26 of 30, 14 of 20 | lane 26, 18; top 26, 18 by its own bench, 27, 19 with the extra benches | sign-off's mutant checks, lane-8 run and top on b6e905f (`runs/mutant_tests.rst`) |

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

- The top's sign-off on top-15 (`runs/wexford_mte_signoff_2.rst`): setup
  -2.071 ns in the loss loop and the session logic, mostly x1 drivers on long
  wires that global routing read as met; hold -0.252 ns; 106 router
  violations with 17 shorts and 12 LVS shorts at the centre of the strip;
  126 antenna nets; 42 slew and 81 capacitance misses. The top's ECO, which
  would repair setup, hold and the electrical misses on the routed database,
  routes the whole top again (2.5 hours at ten passes), and was not run on
  top-15.
- Eight sign-off checks (rtl, structure, equiv, crossings, power, ir,
  parasitics, gatesim on the layout) and the own flat timing, clock, Gray-bus,
  idle-power, reset and scan checks could not read top-15, whose clock stage
  named new nets like buffers. The flow is fixed, and the next top build
  needs about 80 minutes to GDS and an hour of sign-off.
- In top-15's sign-off run, the gate-level resets run of the synthesized top
  failed at seeds 2 and 3 (`link 3 header echoes bcbc`). The bench's new rule
  checks read a header that the bench's own link model had cut with a
  transmitter halt, and the RTL failed the same way at that seed. The checks
  now skip cut headers, and copies of sign-off's 48 gate-level runs pass
  (`runs/gatesim_cut_header.rst`); sign-off itself has not run them again.
- The top's starting utilization: four floorplans at about 52% overflowed
  global routing (28,836 and more, 7,361, and 6,790 with the table under the
  reorder row), nearly all on the horizontal layers, as the specification's
  wire plan predicts until the merges listed there are made. The top is
  built at 42%, and its die (9.17 mm2) misses the 8.33 mm2 goal. With
  lane-8's width, even the 52% outline is 8.43 mm2.
- The loss loop on a routed top, with `mte_loss_detect` placed by design.
- `core_clk` skew and insertion flat: the lane's view alone spreads 1.1 ns,
  because one clock gate in the lane drives its tree through 420 um of wire
  (`runs/mte_lane_rebuild.rst` gives the cause and a trial fix for the
  lane's next hardening).
- About 155,100 placed cells against about 75,000.
- The answer rule of status frames (AC-12): a frame that the peer sent before
  it could have seen the copy still counts as the answer.
- The SerDes transmit hold with the SerDes view in place (top-11f).

Weaknesses found and not yet fixed:

- Design review row PM-6 (a loss mark and an acknowledgement of one link
  sequence at one edge) is not reached by any bench run.
- After `hresetn` alone, a core reset within about 80 ns of the first
  configuration copy still starts the session after the register's reset
  value rather than after the running core's. The `ahb` run's sweep sees
  this for core resets 60 to 170 ns after the release, which start session
  2 whatever the core's session was (`runs/mutant_tests.rst`).
- Top mutants 13, 16, 23 and 110 survive sign-off's mutant check. None of
  them can change what the top's ports show: the core's copy of `GATE_IDLE`
  is read only after a copy has replaced it, the read-back buffer's head
  register samples 0 inside every core reset, reorder bank 2's output
  differs only after writes whose data no read selects, and the top never
  sends a lane an outcome for a slot that is being read back
  (`runs/mutant_tests.rst`). Mutants 20 and 94 are caught by the review
  bench's `sr2_interval_link3` and the main bench's `ahb` run.
- `make serdes-timing` passed on top-15 while its SPEF was partly
  annotated; its reading does not yet fail on STA-1652 warnings.
- The clocking and pair benches repeat much of the main bench's setup code.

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
