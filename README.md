# Wexford-MTE

Wexford-MTE is the tunnel engine of a bonded-link USB 2.0 and Gigabit Ethernet
extender. It packs an AXI4-Stream user stream into 128-byte cells, sprays them
over up to four 1.25 GBd links, acknowledges them selectively, resends lost
cells on another link and restores order before AXI4-Stream egress. It is
built in IHP SG13G2 at a 117.5 MHz core clock as a top level (`wexford_mte`)
with four copies of a hardened lane partition (`mte_lane`), and 13 SRAMs.

![Routed top-25 after its second ECO: four lanes along the south edge, the band over them, the reorder row and the sequence table at the north-west corner](runs/top25_routed.png)

The design is **not signed off**. The lane is: lane-10 gives `SIGNOFF PASS`.
The top is not: top-25 (RTL of 884a0e8, flow of 078dc7b, on lane-10) passes
every sign-off check but the die-area goal. Its whole sign-off run at 5dc6c0a
(`--record`) passed 28 checks, among them routing, DRC, LVS, timing in both
modes at every corner, clocks, crossings, IR, power and mutants (27 of 30
caught, and 18 of 20 in control logic), and sign-off's function checks with
the current locked top bench, the gate-level runs on top-25's netlists
included, pass at 91506b1 (`runs/top25.rst`). Flat timing passes in both
modes. Release 1.0 is 949206a (tag `v1.0`, `runs/release_1_0.rst`).

Read flat by the strict antenna deck, with the gates inside the lanes and the
SRAMs' own wire, top-25's GDS breaks the technology LEF's antenna ratio of 200
on 29 nets (up to 504; a reading of its last rebuild, whose database is gone,
so not repeated by `make antenna-strict`), which sign-off's antenna check,
reading abstracts, passes. The flow now puts guard diodes where that check
cannot see, and `make antenna-strict` reads each level's GDS flat
(`runs/antenna_diodes.rst`). The lane rebuilt with them and with a hold
touch-up after its ECO, lane-13, gives `SIGNOFF PASS` and reads 200.01 at
most alone (one gate). The top rebuilt on it, top-27, still breaks the ratio
after its ECO on 16 cells: 11 hold delay cells that the lane's flow puts on input ports
read 284.6 to 341.6 on Metal2 with the top's wire on the port, four top
cells 200.5 to 207.2, and the lane's gate 200.01 in each lane. So the
antenna faults stand open, and top-25 stays the top of record. top-27's
sign-off run after its hold touch-up passed 29 checks (slack, DRC, LVS,
antenna and the rest), open on the die-area goal and failing `record` on
one figure against top-25's record (696 excepted endpoints for 684).

## Targets and results

Slow corner (1.08 V, 125 C) with 5% OCV unless stated.

| Target (the specification's) | Limit | Measured | Run, commit |
|---|---|---|---|
| Throughput, ingress and egress | 2.5 core cycles per beat | 2.353, 2.352 | sign-off's bench check, top-20 run, `runs/top20.rst` (9ac3410) |
| Link skew at line rate, four links | about 33 us | 33 us on 2 and 12 us early fibers: 2.34 to 2.35 cycles per beat, no resend | `make bench-skew`, f582b00 (`runs/skew_window.rst`) |
| Elastic-buffer latency | 58.55 ns | 33.53 ns (RTL) | lane bench `latency`, 67ac75d |
| Timing, lane | 0 ns | setup +0.086 ns, hold +0.025 ns | lane-10 sign-off, SIGNOFF PASS (`runs/lane_clock_tree.rst`) |
| Timing, top, both modes | 0 ns | setup +0.119 ns, hold +0.001 ns | top-25 sign-off (`runs/top25.rst`) |
| Timing, top, flat | 0 ns | func met (setup +0.066 ns, hold +0.001 ns), shift met (setup +0.344 ns, hold +0.001 ns) | `make flat-timing` on top-25 (`runs/top25.rst`) |
| `core_clk` skew and insertion, flat | 0.7 ns, 5.1 ns | **0.973 ns**, 4.520 ns (all among the top's registers; lanes 0.516 ns each) | `make clock-report` on top-25 |
| Gray bus spread and delay | 1.0 ns, 6.0 ns | 0.149 ns, 0.481 ns | `make gray-report` on top-25 |
| Idle power over full load | 15% | 5.7% | `make idle-power` on top-25 |
| Starting utilization | 52% | lane 53.2%; **top 40.9%** (built at 42%) | `make utilization`, top-25 |
| Die outline | 1,302,000 um2 lane, 8,330,000 um2 top | lane 1,292,500 um2; **top 9,347,345 um2** | sign-off's goals, lane-10 and top-25 |
| Antenna ratio, read flat | 200 (technology LEF) | top-25: **504** on 29 nets (the strict deck, not repeated); lane-13 alone: **200.01** (one gate); top-27 after its ECO: **341.6** on 11 lane delay cells, 207.2 at most on top cells | `make antenna-strict` on lane-13 and top-27 (`runs/antenna_diodes.rst`) |
| Placed cells in all | about 75,000 | **about 145,000** (4 x 19,826 + 65,659) | lane-10 and top-25 sign-off runs |

## What is closed and what is open

Closed: the specification, interface and integration guides, design review,
protocol and reference models, the RTL of both levels with the benches that
check it, both levels' constraints, floorplans, grids, scan and clock trees,
and the project's own checks, each seen to fail on a bad input. Since top-19
the RTL fixes the mark-first case of loss detection, holds a status answer for
56 core cycles (AC-12, in part), absorbs 33 us of link skew on long fibers
(AC-19), removes a circular wait over free slots (AC-18), fixes the review
rows AC-20 to AC-22, and carries the lanes' read-back cells, acknowledgements,
frame starts and longest `est_rto` on chains. The lane shares tie cells and
meets its clock budget after the tree.

Since top-20 the RTL also mends nine faults seen at the top's ports (reorder
flush, restart and acknowledgement frames that meet a sampled header, the
hold-off and repeat window under a short `HOLDOFF`, a receive reset while the clock is
gated, the SACK block's growth, reserved end codes, `IRQ_STATUS` and the
session after `hresetn` alone), each with a run of `make bench-faults` that
fails before the mend. The hold-off after a core reset now has the same
12-unit floor as the repeat window, and `make bench-restart` restarts both
ends in turn over a fiber 33 us longer than the others; five of its seven
runs fail on the RTL before that mend. `make signoff` now ends with
`make serdes-timing`.

Three more top-level benches answer mutants and review rows that no bench
reached. `make bench-estimate` checks each link's `est_rtt` against the update
rule over the samples seen at the pins, `make bench-hazard` runs resends under
losses and back-pressure and a release meeting an acknowledgement of the same
link sequence, and `make bench-ac22` restarts the peer against the cycle of a
dispatch (AC-22) with two whole blocks. Each has a run on a copy of the RTL
with the fault that it targets, which fails as it should.

Open, each in `signoff/pending` or the design review with its figure:

- Three of the 30 mutants that sign-off draws survive (27 caught, 26
  needed). No port shows `cfg_gate_idle`'s reset, since the configuration
  copy replaces it 13 to 16 cycles after a core reset while the hold-off keeps
  the block busy for 12,288. Reorder bank 2's read enable held during writes
  changes only read data that egress never captures. The read-back buffer's
  beat limit held open adds a grant that meets a real beat only when a lane
  refuses beat 0 for several cycles, which no short run reached. At a
  release only the locked top bench counts, and it alone catches 76.7%.
- Antenna ratios read flat: top-25, the top of record, reaches 504 against
  200 on 29 nets. top-27, built on lane-13 with the guard diodes, reads 32
  markers on 16 cells after its ECO (22 over 220): hold delay cells
  (gate area 0.1092 um2) that the lane's flow puts on input ports, up to
  341.6 on Metal2 with the top's wire on the port although a guard diode
  stands on the net, four top cells at 200.5 to 207.2, and lane-13's
  `output3663` at 200.01 in every lane (`runs/antenna_diodes.rst`). Keeping
  delay cells off the lane's input ports changes the lane and needs a new
  top. Sign-off's antenna check cannot see inside a lane or an SRAM, so
  `make antenna-strict` stands in for it there (a `tool:` row in
  `signoff/pending`).
- `core_clk` skew 0.973 ns against 0.7 ns. The trunk that the specification
  plans reached 0.943 ns at global routing in three attempts and is not in
  the flow (`runs/top_clock_tree.rst`).
- The die area and the top's 52% starting utilization, missed in three
  attempts (`runs/top_backend.rst`, `runs/top20.rst`).
- About 145,000 placed cells against about 75,000.
- AC-22's unit run (`make bench-review-units`) still fails, because it joins
  the units without the top's connection. The whole top passes the case
  (`make bench-ac22`). AC-12 is fixed only for frames that arrive within 56
  cycles.

## Building and testing

The project needs the machine's `signoff` command, which is its sign-off
(only `SIGNOFF PASS` signs a level off), OpenROAD with the OpenROAD flow
scripts, Yosys with its built-in slang reader, Verilator, Icarus Verilog,
KLayout, the IHP SG13G2 kit, Python 3 with pytest, and rumur. The test
command, run by CI, is `make check`. `make signoff` rebuilds every level from
a clean checkout and runs both sign-off runs and the own checks, among them
`make antenna-strict`, which takes over half an hour on the top. The
integration guide (`doc/integration.rst`) gives every command, the build
notes, the hand-off views and the known weaknesses; `runs/README.rst` indexes
the run records.
