# Wexford-MTE

Wexford-MTE is the tunnel engine of a bonded-link USB 2.0 and Gigabit Ethernet
extender. It packs an AXI4-Stream user stream into 128-byte cells, sprays them
over up to four 1.25 GBd links, acknowledges them selectively, resends lost
cells on another link and restores order before AXI4-Stream egress. It is
built in IHP SG13G2 at a 117.5 MHz core clock as a top level (`wexford_mte`)
with four copies of a hardened lane partition (`mte_lane`), and 13 SRAMs.

![Routed top, wexford_mte, with its four lanes as blocks along the south edge and the sequence table under the reorder row at the north-west corner (top-16)](runs/wexford_mte_routed.png)

The design is **not signed off**. The lane is: lane-8, on the current RTL,
gives `SIGNOFF PASS` in its whole sign-off run (`runs/mte_lane_rebuild.rst`).
The top is not. Its latest routed build, top-16, is top-15's floorplan with the
flow's wire estimates fitted to sign-off's extraction, on lane-8's signed
views. Its whole sign-off run (`runs/wexford_mte_signoff_3.rst`) passes every
check that reads the netlist and parasitics (structure, equivalence,
crossings, gate-level simulation, power, IR drop, parasitics, macros), and
fails on setup (-0.865 ns on 92 endpoints, against -2.071 ns on 919 for
top-15), hold, 287 router violations in one dense band with their LVS shorts
and DRC markers, antennas, electrical misses and one port register's clock
skew. The top's ECO, which was to repair these, rerouted its changed nets
with long detours and is not used. The top is built at 42% starting
utilization, because the band over the lanes carries more wires along the
strip than its tracks allow at 52% (the specification, Wire plan of the
band).

No release has been made. Release 1.0 needs one `make signoff` from a clean
checkout that signs off both levels, and the top is not signed off.

## Targets and results

Figures are at the slow corner (1.08 V, 125 C) with 5% OCV unless stated.
Placement and clock-tree figures use estimated wires.

| Target (the specification's) | Limit | Measured | Run, commit |
|---|---|---|---|
| Throughput, ingress and egress | 2.5 core cycles per beat | 2.344 and 2.348 | top bench `workload` in sign-off's bench check, top-16 run, 007ba8e |
| Elastic-buffer latency | 58.55 ns | 33.53 ns (RTL, no wires) | lane bench `latency` in sign-off's bench check, 67ac75d |
| Timing, lane, both modes | 0 ns | setup +0.038 ns (output `sack_valid`), hold +0.022 ns | lane sign-off on lane-8 (SIGNOFF PASS, `runs/mte_lane_rebuild.rst`), 2f8f86a |
| Timing, top, both modes | 0 ns | func: setup -0.865 ns (92 endpoints, the session logic into a clock gate's enable and the loss loop), recovery -0.062 ns, hold -0.054 ns slow, -0.162 ns fast; shift: hold -0.292 ns slow, -0.268 ns fast (bus inputs), output hold -0.610 ns (scan_out); no repair after detailed routing | top sign-off run on top-16 (SIGNOFF FAIL, `runs/wexford_mte_signoff_3.rst`), 007ba8e |
| Loss-detection loop, whole, with OCV, uncertainty and skew | 8.51 ns, 0.8 ns of it left for routing | routed, flat: 8.742 to 9.105 ns (slack -0.232 to -0.595 ns; top side 7.72 to 8.12 ns), against 8.97 to 10.49 ns on top-11f | `make flat-timing` on top-16, 007ba8e |
| `core_clk` skew and insertion, flat | 0.7 ns, 5.1 ns | top-16: 1.820 ns, 5.877 ns (top registers alone 1.116 ns, each lane 1.662 ns) | `make clock-report` on top-16, 007ba8e |
| `rx_clk` skew and insertion | 0.5 ns, 2.7 ns | 0.108 ns, 1.953 ns | `make clock-report-lane`, lane-5, bdf33b8 |
| Gray bus spread and delay, both corners | 1.0 ns, 6.0 ns | top-16: 0.141 ns, 0.479 ns slow; 0.060 ns, 0.201 ns fast; all eight buses flat | `make gray-report` on the routed top, top-16, 007ba8e |
| Idle power over full load | 15% | top-16: 6.2% slow (7.451 over 119.673 mW), 6.1% typical, 99.7% of the top's pins and 99.8% of the lanes' annotated | `make idle-power` on the routed top, top-16, 007ba8e |
| Static IR drop | 2% lane, 1% top | 0.065% lane, 0.10% top | sign-off's ir check, lane-5 and top-16 (007ba8e) |
| Starting utilization | 52% | lane 53.2%; top 40.8% (sized at 42%); at about 52% four floorplans overflowed global routing, the best by 6,790 | `make utilization`, lane-8 and top-16; `runs/top_backend.rst` |
| Die outline at 52% | 1,302,000 um2 lane, 8,330,000 um2 top | lane 1,292,500 um2; top 9,169,665 um2 | sign-off's goals, lane-8; top-16 |
| Placed cells in all | about 75,000 | about 157,800 (4 x 22,500 + 67,782, with clock trees and antenna diodes, without fill) | lane-8 and top-16 final reports; by unit in the specification, Size |
| SerDes ports against the SerDes view | agree with the SDC budgets | top-16: agree within 8 ps in both modes at both corners, except transmit hold (-0.393 ns slow, -0.083 ns fast with the view, the reference register's clock spread of 0.530 and 0.223 ns) | `make serdes-timing`, top-16, 007ba8e (`runs/serdes_timing.rst`) |
| Coverage, lines and branches | 90% | both levels pass; top 99.4%, 99.0% by the design's own bench | sign-off's coverage check, top-16 run, 007ba8e |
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

- The top's sign-off on top-16 (`runs/wexford_mte_signoff_3.rst`): setup
  -0.865 ns on 92 endpoints, in the session logic into a clock gate's enable
  and in the loss loop. Sign-off scales the extracted capacitance by 1.12
  at the slow corner and 0.88 at the fast one, and the flow's own
  extraction, which read -0.233 ns on three endpoints, is nominal. Hold misses by -0.054 ns slow and -0.162 ns fast on reorder
  bank 0's write data, and shift hold by up to -0.292 ns on the bus inputs
  and -0.610 ns on `scan_out`. The router left 287 violations after ten
  passes in one dense band (y 1.55 to 1.60 mm), with 27 LVS shorts; 554
  antenna nets, because global routing had to route the top again after its
  antenna repair; 21 slew and 21 capacitance misses; one `core_clk` port
  register 0.715 ns from the port registers' mean.
- The top's ECO (`make top-eco`) on top-16 put buffers at 669 lane inputs,
  repaired setup and hold, and routed 2,081 nets again, with long detours
  (setup -12.890 ns after it). It is not used; the next one must buffer only
  the lane inputs that fail sign-off's slew limit and route with the
  routing stage's adjustments (`runs/top_backend.rst`).
- The flow's extraction is nominal, and its estimates on top-16 took the
  slow corner's capacitance at the fast corner too, where hold then read
  better than it is. The estimates are now scaled by corner as sign-off
  scales its SPEF (not yet built); the flow's extraction still needs the
  same scaling.
- The top's starting utilization: four floorplans at about 52% overflowed
  global routing (28,836 and more, 7,361, and 6,790 with the table under the
  reorder row), nearly all on the horizontal layers, as the specification's
  wire plan predicts until the merges listed there are made. The top is
  built at 42%, and its die (9.17 mm2) misses the 8.33 mm2 goal. With
  lane-8's width, even the 52% outline is 8.43 mm2.
- The loss loop on the routed top: 8.742 to 9.105 ns against 8.51 ns flat
  (top-16), with `mte_loss_detect` not yet placed by design.
- `core_clk` skew and insertion flat, 1.820 ns and 5.877 ns on top-16: the
  lane's view alone spreads 1.1 ns,
  because one clock gate in the lane drives its tree through 420 um of wire
  (`runs/mte_lane_rebuild.rst` gives the cause and a trial fix for the
  lane's next hardening).
- About 157,800 placed cells against about 75,000.
- The answer rule of status frames (AC-12): a frame that the peer sent before
  it could have seen the copy still counts as the answer.
- The SerDes transmit hold with the SerDes view in place (top-16).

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
