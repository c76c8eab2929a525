================================================
Top-20's gate-level loss_resend and power window
================================================

Top-20's sign-off run failed ``synth/test=loss_resend`` from seed 3 on both
netlists, and ``make idle-power`` on top-20 stopped because the workload
window of its netlist simulation (197,594 to 402,378 ns) was not the RTL's
(256,364 to 461,489 ns). Neither is a fault of the design or of the netlists.
The first is the top bench's known false miss of D across links, and the
second is the idle-power script reusing an earlier database's simulation.

loss_resend from seed 3
=======================

The top was synthesized at c3a9d1e (``make top-synth``, 9,568 flops, the same
count as top-20), and sign-off's gatesim check was run on that netlist alone
with 4 cores. The lane's signed views do not exist without a routed lane, so
the run read a copy of the configuration in the build folder without them,
and the lane was simulated from its RTL.

.. code-block:: text

   FAIL  gatesim      10 of 13 items passed, 276 s
           fail synth/test=loss_resend: fails from seed3: BENCH FAIL ...
           fail synth/test=link_down: fails from seed1, seed2, seed3, ones: BENCH FAIL ...

The RTL fails in the same way. With ``+verilator+seed+3`` the RTL bench gives
the same three misses at the same times from a start of zeros, of ones
(``+verilator+rand+reset+1``) and of random values (``+verilator+rand+reset+2``),
and it passes at the default seed and at seeds 1, 2, 4 and 5. The seed moves
the bench's own random stream, here the frames that the link models lose, and
not the start state of any register or memory:

.. code-block:: text

   MISS 117223304: PM-1 to PM-3: D moves back from 0047 to 0046 in peer session 1
   MISS 118503256: PM-1 to PM-3: D moves back from 004c to 004b in peer session 1
   MISS 119783208: PM-1 to PM-3: D moves back from 0051 to 0050 in peer session 1

A copy of the bench in the build folder with a probe on each lane's header
load and on the top's ``ack_cum`` shows the first miss (times in ns):

.. list-table::
   :header-rows: 1

   * - Time
     - Event
   * - 116,961.4
     - lane 1 loads a data frame header with D 0046, as ``ack_cum`` moves to 0047
   * - 116,978.5
     - lane 1 gives its SOF beat to the SerDes port, and lane 3 loads a status header with D 0047
   * - 116,995.5
     - lane 3 gives its SOF beat to the SerDes port
   * - 117,218.6
     - link 3's model reports its header (D 0047), 223.1 ns after the port
   * - 117,223.3
     - link 1's model reports its header (D 0046), 244.8 ns after the port

The block took and sent both headers in order. The bench reports a header when
its SOF leaves the link model's serializer, which runs on that link's clock
behind a FIFO, so the delay from the port differs from link to link by a few
symbols. The bench compares D across all links in that order, and a header
taken two core cycles earlier on another link reaches it 4.7 ns later. The two
other misses are the same pair of lanes with the same offsets. Over the whole
run ``ack_cum`` never moved back, and on each link D never moved back in wire
order. This is the false miss already listed for ``link_down``. The RTL of
top-19 (9f88957) passes ``loss_resend`` at seed 3, because the spray changes
since then move the traffic so that lanes 1 and 3 start in step.

No RTL change is needed. The fix belongs to the locked top bench: its
departure check should keep the last D per link for the rule that D never
moves back, or read the headers at the block's transmit ports in core_clk,
while the check that D passes only cells that arrived can stay as it is. Until
then both gate-level runs are listed in ``signoff/pending``.

Idle-power window
=================

The workload window depends only on the RTL that a netlist comes from:

.. list-table::
   :header-rows: 1

   * - Simulation
     - Workload window (ns)
   * - RTL of top-19 (9f88957), also ``runs/signoff.csv`` from top-15 to top-19
     - 197,594 to 402,378
   * - RTL of top-20 (9ac3410) and of c3a9d1e
     - 256,364 to 461,489
   * - Synthesized netlist of c3a9d1e, sign-off's gatesim, all four starts
     - 256,364 to 461,489
   * - Synthesized netlists of c3a9d1e, built and run by ``scripts/idle_power.py``
     - 256,364 to 461,489

So the netlist side of top-20's run was top-19's simulation. The script
writes every run of the top into ``build/own_layout/eco``, named after the
database's file name, which is the same for every top. It reused a netlist,
the simulator, the SAIF and the log whenever they were dated after their
inputs, and it reused a SAIF and its log whatever window was asked for. A
database copied in with its own date, older than the files of the previous
run, therefore kept the previous run's netlist and simulation. The folder of
top-20's run was not available here, so its dates were not read, but the
script gives exactly top-20's lines when this happens. An out folder in the
build folder was first simulated on the netlists of 9f88957, then given the
netlists of c3a9d1e at the same paths, dated a day earlier:

.. code-block:: text

   idle-power: build/stale/old/obj/sim is up to date
   idle-power: +test=workload window 256364 to 461489 ns (205125 ns)
   idle-power: build/stale/old/workload.saif is up to date
   idle-power: FAIL +test=workload starts its window at 197594 ns on the netlists, 256364 ns on the RTL, ...

The script now keeps a key beside each file that it makes (netlist and
estimated parasitics, cell models, simulator, SAIF with its log, activity),
taken from the contents of its inputs and the settings that made it, and
reuses the file only when the key is the same. File dates are no longer read.
``make own-layout-faults`` has a new case that writes the netlist of the
lane's floorplan, puts the half-empty database of the utilization fault in its
place dated an hour earlier, and asks for the netlist again.

.. list-table::
   :header-rows: 1

   * - Case
     - Before
     - After
   * - Folder simulated on 9f88957, netlists of c3a9d1e dated earlier
     - simulation reused, window 197,594 against 256,364 ns, FAIL
     - simulator built again, windows equal
   * - The same folder again with the same netlists
     - not run
     - simulator and SAIF reused, windows equal
   * - Stale folder fault (16,870 cells, then 8,435)
     - netlist of 16,870 cells reused, MISSED
     - netlist written again with 8,435 cells, caught

Not run
=======

``make idle-power`` was not run on top-20, and the gatesim check was not run on
top-20's final netlist, because no top database was built here. The other
cases of ``make own-layout-faults`` need the signed databases and were not
run. The pending figure of the idle-power ratio is still top-19's.
