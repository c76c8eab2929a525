# Wexford-MTE

Wexford-MTE is the tunnel engine of a bonded-link USB 2.0 and Gigabit Ethernet
extender. It packs an AXI4-Stream user stream into 128-byte cells, sprays them
over up to four 1.25 GBd links, acknowledges them selectively, resends lost
cells on another link and restores order before AXI4-Stream egress. It is
built in IHP SG13G2 at a 117.5 MHz core clock as a top level (`wexford_mte`)
with four copies of a hardened lane partition (`mte_lane`), and 13 SRAMs.

![Routed top, wexford_mte, after its ECO, with its four lanes as blocks along the south edge, the empty band over them, and the sequence table under the reorder row at the north-west corner (top-18 after its third ECO)](runs/wexford_mte_routed.png)

The design is **not signed off**. The lane is: lane-8, on the current RTL,
gives `SIGNOFF PASS` in its whole sign-off run (`runs/mte_lane_rebuild.rst`).
The top is open on one item only, its die area. Its latest build, top-18,
keeps top-15's floorplan with the band over the lanes fully blocked, the
flow's wire estimates and extraction scaled by corner as sign-off scales its
SPEF, slew and capacitance repaired with a 20% margin, the test ports
buffered, and the always-on clock branch balanced to the port registers.
Detailed routing left 2 violations in 30 minutes. The top's ECO (`make
top-eco`) then repairs shift output hold, setup, hold and antennas on the
routed database, moves the loads of the two nets that the router shorted to
the supplies, buffers the gates that diodes cannot protect, drives slow lane
inputs from strong buffers, and repairs the loss loop and the lanes' inputs
with the extra margin that flat timing shows they need, and delays the
registers behind the AXI4-Stream inputs for the shift hold that flat timing
counts (`runs/top_backend.rst`, the top's third ECO on top-18). Its whole
sign-off run (`runs/wexford_mte_signoff_7.rst`) passes every check, timing in
both modes at every corner, routing, antennas, DRC, LVS, electrical, clocks
and IR drop included, and leaves only the die area (9.17 mm2 against the
8.33 mm2 goal) open. Of the project's own checks on the same database, flat
timing now passes in both modes at both corners; the `core_clk` tree and
utilization fail, each listed in `signoff/pending`.

Release 1.0 is commit 949206a (tag `v1.0`), made by one `make signoff` from
a clean checkout (`runs/release_1_0.rst`). It is **not signed off at every
level**: the lane gives `SIGNOFF PASS`, the top `SIGNOFF OPEN` (open only on
its die area), and of the project's own checks flat timing, the `core_clk`
tree and utilization fail, each listed in `signoff/pending` at that commit. The run rebuilt
the routed databases of both levels and the second ECO bit for bit. After the
release, commit 240c4b2 changed only the top's ECO script (its third ECO),
and the figures below come from it unless a row says otherwise. One `make
signoff` from a clean clone at f59f8ad (`runs/make_signoff_f59f8ad.rst`, 275
minutes) rebuilt the lane's ECO database, the top's routed database and its
third ECO bit for bit, and gave the lane `SIGNOFF PASS`, the top `SIGNOFF
OPEN` on its die area alone, and 8 of the 10 own checks passing, flat timing
included; the `core_clk` tree and utilization fail, as listed in
`signoff/pending`.

## Targets and results

Figures are at the slow corner (1.08 V, 125 C) with 5% OCV unless stated.
Placement and clock-tree figures use estimated wires.

| Target (the specification's) | Limit | Measured | Run, commit |
|---|---|---|---|
| Throughput, ingress and egress | 2.5 core cycles per beat | 2.344 and 2.348 | top bench `workload` in sign-off's bench check, top-18 third ECO run (`runs/wexford_mte_signoff_7.rst`) |
| Elastic-buffer latency | 58.55 ns | 33.53 ns (RTL, no wires) | lane bench `latency` in sign-off's bench check, 67ac75d |
| Timing, lane, both modes | 0 ns | setup +0.038 ns (output `sack_valid`), hold +0.022 ns | lane sign-off on lane-8 (SIGNOFF PASS, `runs/mte_lane_rebuild.rst`), 2f8f86a |
| Timing, top, both modes | 0 ns | passes: setup, hold, recovery and removal in func and shift at the slow, typical and fast corners (setup +0.029 ns, hold +0.040 ns fast); flat timing passes both modes at both corners (setup +0.029 ns, hold +0.022 ns fast) | top sign-off run on top-18 after its third ECO (`runs/wexford_mte_signoff_7.rst`) and `make flat-timing` on it, ECO of 240c4b2 |
| Loss-detection loop, whole, with OCV, uncertainty and skew | 8.51 ns, 0.8 ns of it left for routing | routed, flat: 8.223 to 8.398 ns (slack +0.112 to +0.287 ns; top side 7.13 to 7.46 ns) | `make flat-timing` on top-18 after its third ECO, 240c4b2 |
| `core_clk` skew and insertion, flat | 0.7 ns, 5.1 ns | 1.801 ns, 5.603 ns (top registers alone 0.711 ns, each lane 1.662 ns) | `make clock-report` on top-18 after its third ECO, 240c4b2 |
| `rx_clk` skew and insertion | 0.5 ns, 2.7 ns | 0.111 ns, 1.968 ns (worst lane instance, flat) | `make clock-report` on top-18 after its third ECO with lane-8, 240c4b2 |
| Gray bus spread and delay, both corners | 1.0 ns, 6.0 ns | 0.141 ns, 0.479 ns slow; 0.060 ns, 0.201 ns fast; all eight buses flat | `make gray-report` on top-18 after its third ECO, 240c4b2 |
| Idle power over full load | 15% | 6.0% slow (7.152 over 119.170 mW), 5.9% typical, 99.7% of the top's pins and 99.8% of the lanes' annotated | `make idle-power` on top-18 after its third ECO, 240c4b2 |
| Static IR drop | 2% lane, 1% top | 0.063% lane, 0.074% top | sign-off's ir check, lane-8 and top-18 after its third ECO |
| Starting utilization | 52% | lane 53.2%; top 40.8% (sized at 42%); at about 52% four floorplans overflowed global routing, the best by 6,790 | `make utilization`, lane-8 and top-18; `runs/top_backend.rst` |
| Die outline at 52% | 1,302,000 um2 lane, 8,330,000 um2 top | lane 1,292,500 um2; top 9,169,665 um2 | sign-off's goals, lane-8; top-18 after its third ECO |
| Placed cells in all | about 75,000 | about 158,700 (4 x 22,500 + 68,699, with clock trees and antenna diodes, without fill) | lane-8 and top-18 third ECO reports; by unit in the specification, Size |
| SerDes ports against the SerDes view | agree with the SDC budgets | agree within 0.02 ns in both modes at both corners once the transmit reference register's clock spread (0.473 ns slow, 0.214 ns fast) is counted; transmit hold with the view +0.778 ns slow, +0.296 ns fast | `make serdes-timing` on top-18 after its third ECO, 240c4b2 (`runs/serdes_timing.rst`) |
| Coverage, lines and branches | 90% | both levels pass; top 99.9% and 99.6% in sign-off's coverage check, 99.4% and 99.0% by the design's own bench | sign-off's coverage check, top-18 third ECO run |
| Mutants caught | 26 of 30, 14 of 20 | lane 26, 18; top 26, 18 by its own bench, 27, 19 with the extra benches | sign-off's mutant checks, lane-8 run and the top-18 third ECO run (`runs/mutant_tests.rst`) |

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
At the top, every sign-off check but the die-area goal passes on top-18
after its third ECO (`runs/wexford_mte_signoff_7.rst`), and flat timing
passes in both modes at both corners on the same database, the loss loop
included (8.223 to 8.398 ns against 8.51 ns, `runs/own_top_routed.rst`).

Open, each listed in `signoff/pending` with its figure:

- The top's starting utilization: four floorplans at about 52% overflowed
  global routing (28,836 and more, 7,361, and 6,790 with the table under the
  reorder row), nearly all on the horizontal layers, as the specification's
  wire plan predicts until the merges listed there are made. The top is
  built at 42%, and its die (9.17 mm2) misses the 8.33 mm2 goal. With
  lane-8's width, even the 52% outline is 8.43 mm2.
- `core_clk` skew and insertion flat, 1.801 ns and 5.603 ns on top-18 after
  its third ECO (the top's own registers 0.711 ns): the lane alone spreads
  1.662 ns, because one clock gate in the lane drives its tree through 420 um
  of wire (`runs/mte_lane_rebuild.rst` gives the cause). Earlier clock-stage
  trials from lane-8's placement, not signed off: a buffer beside each far
  gate took the routed lane's spread from 1.36 to 0.83 ns, buffers every 100
  um as well to 0.81 ns, and without the tree builder's insertion-delay
  balancing it spread 1.39 ns after the tree; the lane's ungated register tree
  still spreads about 0.5 ns against the clock plan's 0.35 ns. Lane-9,
  hardened again with the gate buffers, went through seven ECO attempts, five
  of them balancing its registers after routing; where read, the balanced ECOs
  left its registers 0.90 to 0.98 ns apart against 0.83 ns before the ECO, and
  none passed sign-off's timing checks. The seventh, not balanced and reading
  each corner's parasitics as sign-off scales them, passed the lane's whole
  sign-off run, with sign-off's lane clock skew at 0.908 ns against lane-8's
  1.652 ns; it is not in the flow. The top built again on lane-9 with the
  top's flow unchanged (top-19, one ECO round) gives SIGNOFF OPEN on the
  die-area goal alone, as top-18 does, and reads flat 1.078 ns of skew and
  5.264 ns of insertion: the lanes spread 0.858 ns, the top's own registers
  1.078 ns, and lane 0's loss loop misses by 0.005 ns. A repeated trunk to the
  lane pins at the top reached the far lanes no earlier than the tree
  builder's H-tree (`runs/clock_balance.rst`). The loss loop, whose top side
  takes 7.13 to 7.46 ns against 4.8 ns, closes inside the 0.7 ns limit only
  with the lanes' `sack_*` registers at the window's early edge and the loss
  registers at its late edge.
- About 158,700 placed cells against about 75,000.
- The answer rule of status frames (AC-12): a frame that the peer sent before
  it could have seen the copy still counts as the answer. No check measures
  it, so it stands in the design review rather than in `signoff/pending`.

Weaknesses found and not yet fixed:

- The flow's own SDC takes `hresetn` 0.55 ns early with the other bus
  inputs, so the flow reports a hold miss from `hresetn` to `hreadyout`
  (-0.275 ns at the fast corner) that neither mode of sign-off has, since
  shift holds `hresetn` by case analysis. `scan_in[19]`, which shift also
  counts early, is taken early only by the ECO, not yet by the flow's SDC.
- The top's ECO and its routing stage each add the same 20% ratio margin to
  `repair_antennas` (`flow/wexford_mte/eco.tcl`, `flow/wexford_mte/route.tcl`).
- The lane's timing view gives each input's setup as one figure, whatever
  the slew at the pin, and without the OCV of the lane's own paths, so the
  top's timing reads lane inputs up to 0.73 ns better than flat timing (the
  trial ECO of 08d71ca, `send_seq[11]` into lane 0 behind a 1.15 ns slew). The second ECO drives such inputs from `sg13g2_buf_8` and repairs
  the lanes' inputs with 0.5 ns of extra margin, and flat timing is the check
  that holds them. The top's own hand-off Liberty is written the same way.
- Flat timing and sign-off count the port budgets from different mean clock
  arrivals (flat timing's mean includes the lanes' registers, 0.40 ns earlier
  at the fast corner in shift). The third ECO meets both by delay cells at
  the registers behind the AXI4-Stream inputs, which took the inputs' setup
  slack at sign-off from +0.670 ns to +0.271 ns (`s_axis_tdata[29]`).
- `make bench-loss-detect` (the loss-detection unit alone) fails its
  mark-first run: an acknowledgement one edge after a lane's loss mark
  cancels the queued loss, which the specification does not provide for, and
  in 67 of 96 trials the lane gets kind 0 and then kind 1 for one link
  sequence where the specification gives kind 1 alone. Its same-edge run
  (design review row PM-6) and release-first run pass. The RTL is frozen, so
  this stays a listed miss (`signoff/pending`, `loss_detect_mark_first`).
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
compares ten of the lane abstract's arcs with the routed lane. The views were
last made from top-18 after its third ECO and lane-8 (240c4b2), and
`runs/handoff.rst` says how each is made. The integration guide (`doc/integration.rst`) gives the outline and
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
| `make check` | the test command, run by CI: locked limits, the reference model's unit tests, sign-off's design, bench, mutant and coverage checks of both levels, the second-review bench, the loss-detection unit bench and its fault, the lane through placement with the floorplan check and its fault, and sign-off's early checks of both levels |
| `make model` | the two protocol models (outside CI, about four minutes) |
| `make bench-top`, `make bench-lane`, `make bench-review`, `make bench-clocking`, `make bench-pair`, `make bench-loss-detect` | the testbenches alone |
| `make bench-lane-depths` | the lane testbench at every accepted elastic-buffer depth, with each Gray pointer step checked (outside CI) |
| `make lane-place`, `make top-place` | each level through placement |
| `make lane-final`, `make lane-eco`, `make lane-signoff` | the lane's clock tree, routing, fill and GDS, its ECO on the routed database, then its whole sign-off run (`SIGNOFF_RECORD=--record` records its figures) |
| `make top-cts`, `make top-grt`, `make top-final`, `make top-eco`, `make top-signoff` | the top's clock tree, global routing, detailed routing (ten passes), fill and GDS, its ECO on the routed database, then its whole sign-off run |
| `make flat-timing`, `make clock-report`, `make gray-report` | flat timing across the levels, clock skew and insertion, and the Gray-bus report flat on the top (`own-timing-faults` shows each fail) |
| `make clock-report-shift`, `make clock-report-shift-fault` | `test_clk`'s skew and insertion in shift, flat on the top (figures only; the specification sets no limit), and its fault case (the func constraints, without `test_clk`) |
| `make idle-power`, `make tm2-spacing`, `make utilization` | the idle-power ratio, the TopMetal2 spacing rule and utilization per level (`own-layout-faults`) |
| `make reset-sim`, `make scan-sim` | the four-state reset simulation and the scan shift simulation (`own-sim-faults`) |
| `make serdes-timing`, `make serdes-timing-fault`, `make serdes-views` | the top's SerDes ports against the SerDes views, its fault case, and the views written again |
| `make handoff`, `make handoff-lane-check` | the hand-off views, and the lane abstract against the routed lane |
| `make signoff` | every level from a clean checkout to GDS, both whole sign-off runs and the checks above, with a tally; it fails where any of them fails |

Build output goes to `build/`, which starts empty. `mk/backend.mk` names the
database of each level that sign-off, the own checks and the hand-off read
(`LANE_SIGNED`, `TOP_SIGNED`). `make check` took 18 minutes in a fresh clone
with an empty HOME (dcdf662, `.ci/run`), against the 20-minute aim, with the flow's steps
run beside the function checks, and 23 minutes on 4acf9bc, with the loss-detection unit bench
added, while a whole build ran on the same machine, and 23.5 minutes on 0d027b9 beside a top ECO;
the top's mutant check alone took 16 minutes on eight threads. Since b25d5e5 the function checks
take the cores that the flow's steps leave free (11 of 15 here), and `make check` took 20.9
minutes in a fresh clone with an empty HOME beside the lane routing of a clean `make signoff`;
the top's bench runs take 50 s together, against sign-off's advice of 40 s, and they set the
mutant check's time.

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
