===============================
Top clock tree and routing
===============================

The top was taken from placement towards routing with the lane views written
from the routed lane (``make top-grt``, then ``make top-final``). The views
carry the lane's own clock tree as clock-tree path arcs of 1.39 to 1.82 ns at
the slow corner, and the tree builder balances the lanes' clock pins against
them.

Placement at 50.5% (top-6)
==========================

The core was resized so that the top's own core, less the four lanes, starts
at 52% of the synthesized area (3,862.6 x 2,124.4 um, 50.5% by the floorplan
check). Placement with a density of 0.60 gave:

.. code-block:: text

   core_clk                 -1.120    -10.080         20
   worst setup slack -1.123 ns, hold -0.705 ns
   cells 56683 (flops 8630, clock gates 151, buffers and inverters 14643), cell area 978524 um2

The worst path, ``u_segmenter.idle_count`` into ``u_ahb_regs.cells_in``, held
a string of 25 ``rebuffer`` cells (2.4 ns) that setup repair had left on it.
The clock-tree stage now removes such strings before its repair
(``flow/lib/rebuffer_chains.tcl``, 37 cells here).

Clock tree (top-6)
==================

``flow/wexford_mte/balance.tcl`` delays the always-on branch of the root gate
control and the ``hclk`` tree until their registers reach the gated tree's
mean arrival:

.. code-block:: text

   balance: 8361 gated core_clk registers at 4.854 ns on average
   balance: always_on round 0, -0.234 ns early
   balance: hclk round 0, 2.653 ns early
   balance: hclk round 4, 0.119 ns early

After the tree and its repair, at the slow corner with placement parasitics:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup
     - -0.862 ns, TNS -33.1 ns, 185 endpoints
   * - Hold
     - +0.040 ns slow, +0.050 ns fast (1,576 hold buffers)
   * - ``core_clk`` at the top's registers
     - 4.66 to 5.11 ns, mean 4.86 ns
   * - ``core_clk`` at the lanes' clock pins
     - 2.94 to 2.99 ns, so the lanes' registers lie at about 4.3 to 4.8 ns
   * - Cells
     - 61,740, of which 3,115 in the clock tree; 1,154,356 um2

The failing paths were the block counters (``cells_in``, -0.86 ns), the
reorder buffer's bank address, write data and clock-gate enables (-0.3 to
-0.5 ns) and a handful of SRAM read-data registers. The first two were fixed
in the RTL (``top_rtl_timing.rst``).

Global routing at 50.5% (top-6)
===============================

Global routing did not converge:

.. list-table::
   :header-rows: 1

   * - Layer adjustments (Metal2, Metal3, above)
     - Overflow
   * - 0.65, 0.5, 0.15 (the lane's)
     - 32,335 after 15 extra iterations, still moving (17,600 to 14,800 to 18,100 congested cells)
   * - 0.3, 0.2, 0.15
     - 28,836 after 5 extra iterations

The overflow sat in the centre of the strip (x 1.6 to 2.4 mm, y 1.4 to
2.0 mm), up to 4,845 in one 400 x 200 um bin, and 77% of it horizontal. Only
Metal3 and Metal5 run horizontally in the top: Metal1 is left to the cells
and TopMetal2 belongs to the chip grid. The central gap between the reorder
SRAM pairs, above the sequence table, carries every reorder bank's data to
egress and every lane's marks to the loss detector.

Routability mode (top-7)
========================

Placement with routability mode and a density of 0.55 made both timing and
congestion worse:

.. code-block:: text

   asynchronous             -1.530   -127.420        200
   core_clk                 -2.150   -937.360       1120

A global route of that placement without its tree gave an overflow of
79,424, and its clock-tree stage stopped on two repair buffers that detailed
placement could not legalize (DPL-0036, ``wire38520`` and ``wire38517``).
Routability mode was turned off again.

Fix
===

The top's own core is now sized at 42% of the synthesized area, which makes
the core about 190 um taller, and Metal4, Metal5 and TopMetal1 keep 90% of
their tracks in global routing. The 52% starting utilization is not met, and
stays in the pending list with these runs as its reason.

At 42% (top-8)
==============

With the RTL timing fixes (commit 1e0b1bd) and the core 3,862.6 x 2,317.1 um,
placement met setup (+0.011 ns, 54,697 cells, 949,811 um2) and the clock
tree left -0.163 ns on 6 endpoints, hold +0.051 ns slow and +0.049 ns fast.
Global routing then needed four more fixes, each from the log of the one
before:

.. list-table::
   :header-rows: 1

   * - Run
     - Outcome
     - Fix
   * - adjustments 0.3 and 0.2 on Metal2 and Metal3
     - 1,333 of overflow above the middle lanes after 15 extra iterations; each round of 30 then dropped the double-spacing rule from one clock net and began again
     - clock nets routed at normal spacing
   * - adjustments 0.2, 0.1 and 0.1 above
     - overflow about 1,000 from the tenth extra iteration on; detailed placement after the repair stopped on 25 of the resizer's wire buffers over the lanes (DPL-0036)
     - ten extra iterations, no repair after global routing
   * - same
     - overflow 580; the incremental route after power recovery stopped (GRT-0116), since it takes no ``-allow_congestion`` from the flow
     - 0.15 on Metal2 and 0.05 above; incremental routes pass the overflow on
   * - adjustments 0.15 and 0.05
     - overflow 293 (Metal5 212, Metal3 48); the antenna repair's incremental routes did not end in 20 minutes
     - antenna repair left to the detailed-routing stage

The detailed router started from a global route with an overflow of about
300, against the rule of starting from none, because of the time left in
this pass.

Detailed routing (top-8)
========================

The detailed router did not converge and was stopped after three passes:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 83438.
   [INFO DRT-0199]   Number of violations = 42857.
   [INFO DRT-0199]   Number of violations = 39595.

Each pass took 15 to 17 minutes on 8 threads. The violations follow the
global route's overflow into the band above the two middle lanes, where the
lanes' north-edge pins, ``mte_loss_detect`` and the fan-in of all four lanes
meet under only two horizontal layers. The next pass needs more room or fewer
wires there, for example a taller band over the lanes or pins spread along
the whole north edge of each lane, before detailed routing starts again.

A taller band (top-9)
=====================

With the signed-off lane's views and the band over the lanes widened from
150 to 250 um, placement met setup within 10 ps (-0.010 ns, 54,931 cells) and
the clock tree left -0.143 ns on 6 endpoints, but global routing got worse:

.. code-block:: text

   Metal3         1030502        425533           41.29%             3 /  0 / 182
   Metal5         1059181        268165           25.32%             5 /  0 / 569
   Total          3624071       1012229           27.93%             9 /  8 / 1174
   [INFO GRT-0018] Total wirelength: 8808213 um

The overflow rose from 293 to 1,174 and the wire length from 8.05 to 8.81 m,
still above the middle lanes: the taller band only lengthened the lanes'
wires to the sequence table and ``mte_loss_detect``. Setup at global route
fell to -4.00 ns. The band is back at 150 um.

Against the signed-off lane (top-10)
====================================

With the band back at 150 um and the views of the signed-off lane, placement
gave -0.014 ns (54,907 cells), the clock tree -0.066 ns on 4 endpoints with
hold +0.05 ns, and global routing an overflow of 528 (8.08 m of wire), again
above the middle lanes. Timing at global route, with no repair after it, was
-1.325 ns on 399 endpoints and hold -0.527 ns at the slow corner. Detailed
routing was not started.

Spreading the strip and moving the sequence table (top-11)
==========================================================

top-10's global route put its demand for Metal3 and Metal5 at or over their
capacity along the whole band over the lanes, from x 0.5 to 3.5 mm, and in
the dense block of logic north of the sequence table (route guides of
``5_1_grt``, summed by gcell). The nets there were mostly the lanes' ports:
``send_data``, ``send_seq``, ``ack_cum`` and ``cfg_rto_min`` go to all four
lanes and run 3 mm along the band, and ``ack_start``, ``resend_data`` and
``recv_data`` run from each lane towards the centre. Five variants were run
from the floorplan to global route (``make top-grt`` in a work tree of its
own, 8 threads), with the same RTL and lane views as top-10, and two of them
routed globally again with new layer adjustments (top-11c and top-11d):

.. list-table::
   :header-rows: 1

   * - Run
     - Change from top-10
     - Clock tree setup (ns)
     - Overflow, old / new adjustments
     - Setup at global route (ns)
   * - top-11a
     - placement density 0.45 (was 0.60)
     - -0.001
     - 284 / 2,444 (top-11d)
     - -3.42 / -1.04
   * - top-11b
     - 11a and the band's cell density capped at 30%
     - -0.196
     - 5 / 2,050 (top-11c)
     - -1.02 / -0.94
   * - top-11e
     - 11a, the cap beside the table only
     - -0.075
     - \- / 4,301
     - -1.40
   * - top-11f
     - 11b with the table at the west end of the band
     - -0.159
     - \- / 195
     - -0.68
   * - top-11g
     - 11f with the table 60 um higher
     - -2.48
     - \- / 180
     - -5.34

The old adjustments are 0.15 on Metal2 and 0.05 above, which top-8 showed to
be too optimistic (its detailed routing stalled at 39,595 violations with an
overflow of 293). The new ones, 0.30 on Metal2, 0.20 on Metal3 to Metal5 and
0.10 on TopMetal1, are those that global routing now has to meet.

With the table at the centre, every variant overflowed on and beside it: the
table stands over the pins of the two middle lanes, and only TopMetal1 crosses
an SRAM (``5_1_grt`` congestion report of top-11d: 1,392 of vertical overflow,
all at x 1.5 to 2.5 mm, y 1.5 to 1.7 mm). Capping the band pushed the lanes'
fan-in north of the table and so made that worse; leaving the band under the
table uncapped (top-11e) made it worse still. At the west end (top-11f) the
table stands where few wires cross the strip (4 to 17 vertical guides per
100 um there, against up to 38 over the table at the centre), and the
overflow fell from 2,050 to 195, left at the table's east end above lane 0.
Raising the table by 60 um (top-11g) barely changed that (180) and lost
setup after the clock tree, so top-11f is the floorplan taken on.

Worst paths at global route in top-11a came from x1 cells driving detoured
wires (a ``nand2_1`` at 0.239 pF, 2.38 ns) with no repair after global
routing; top-11b's and top-11f's worst paths end in ``u_seq_table``,
``u_spray`` and clock-gate enables. Hold at global route is set by the
sequence table's ``A_MEN`` (0.566 ns of library hold at the fast corner,
-0.60 ns in top-11b), which the ECO after routing repairs.

Detailed routing of top-11b and top-11f
---------------------------------------

Detailed routing of top-11b, whose global route kept only 5 of overflow with
the old adjustments, ended its first pass at 104,190 violations, more than
top-8's 83,438, and was stopped. top-11f's went down quickly and then
stalled around the table:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 47182.
   [INFO DRT-0199]   Number of violations = 19972.
   [INFO DRT-0199]   Number of violations = 18434.
   [INFO DRT-0199]   Number of violations = 1672.
   [INFO DRT-0199]   Number of violations = 884.
   ...
   [INFO DRT-0199]   Number of violations = 601.
   [INFO DRT-0199]   Number of violations = 581.
   [INFO DRT-0199]   Number of violations = 478.
   [INFO DRT-0199]   Number of violations = 464.
   [INFO DRT-0199]   Number of violations = 448.

The last passes took 13 minutes each on 8 threads, and the run was stopped
after the thirteenth. The router's report after ten passes put all 478
violations over and beside the table (x 0.1 to 0.5 mm, y 1.50 to 1.65 mm): 218
Metal4 shorts with the supplies between the SRAM's upright Metal4 supply pins,
124 TopMetal1 shorts and spacing faults beside the TopMetal1 straps, and
Metal5 faults under the Metal5 straps across the SRAM. The nets were the
table's own outputs (``macro_dout``), lane 0's ports under the table
(``ack_map``, ``ack_high``, ``txstart_seq``) and buffered nets crossing north.

Two fixes were tried. Blocking Metal4 over the table before global routing
(top-11h) left the global route unchanged (overflow 195) and its detailed
routing slower than top-11f's (829 violations after nine passes, stopped).
Keeping cells out of the corner north of the table (top-11i), so that the
table's logic and lane 0's fan-in would lie east of it, put clock buffers into
the blocked corner, and the clock-tree stage stopped on DPL-0036.

The routed top (top-11f, 562f920)
---------------------------------

``make top-route`` took top-11f's global route through ten passes of the
detailed router (``DETAILED_ROUTE_END_ITERATION=10``, no antenna repair after
it), in 43 minutes on 8 threads, with the same sequence of violations as the
stopped run, ending at 478; ``make top-final`` then filled the rows (121,263
fill cells) and wrote the GDS with both SRAMs' and the ECO'd lane's GDS
merged ("No orphan cells in the final layout"). Timing on the extracted
routed top (``route_report.txt``, one nominal extraction for both corners):

.. code-block:: text

   corner      setup_wns    setup_tns     hold_wns     hold_tns
   slow           -1.215     -298.193       -0.261       -0.568
   fast            1.019        0.000       -0.135       -0.464
   setup failing at slow in core_clk: 647 endpoints
   clock core_clk  at slow: register latency 2.92 to 5.70 ns, spread 2.78 ns, setup skew 4.78 ns
   cells 63363 (clock tree 3110, antenna diodes 2489), fill 121263, cell area 1155724 um2

No repair has yet run after the clock-tree stage. The top's ECO stage
(``make top-eco``: hold, setup, slew and capacitance repair on the routed
database) exists but was not run in this pass.

The top's first ECO (not finished)
----------------------------------

``make top-eco`` (d7e742f) on the routed top repaired on its own extraction:

.. code-block:: text

   eco: before slow  setup  -1.215 ns, hold  -0.261 ns
   eco: before fast  setup   1.014 ns, hold  -0.131 ns
   eco: before electrical violators 352
   [INFO RSZ-0038] Inserted 144 buffers in 244 nets.
   [INFO RSZ-0051] Resized 132 instances: 132 up, 0 up match, 0 down, 0 VT
   [WARNING RSZ-0062] Unable to repair all setup violations.
   [INFO RSZ-0032] Inserted 257 hold buffers.
   eco: 1233 cells added
   eco: 3179 nets to route again

with 832 buffers beside SRAM inputs near their slew limit and 93 x1 drivers
doubled. Its incremental global route then ran for 40 minutes without output
and was stopped. The ECO session sets neither the route stage's layer
adjustments nor ``-allow_congestion``, so its global router counts the tracks
differently from the route stage and, with the overflow beside the table,
cannot finish without congestion; the next ECO needs both. No ECO'd top
exists, and the sign-off run above is on the routed top without it.

The top's second ECO (stopped)
------------------------------

The second run of ``make top-eco`` (3018443) gave the ECO session the route
stage's layer adjustments and ``-allow_congestion``. The repair was the same
as in the first run (1,233 cells added, 3,179 nets to route again), and the
incremental global route then finished in 22 minutes with congestion
(GRT-0115). The detailed router, however, routed the whole top again rather
than the changed nets:

.. code-block:: text

   [INFO DRT-0195] Start 0th optimization iteration.
   [INFO DRT-0199]   Number of violations = 52105.
   [INFO DRT-0199]   Number of violations = 10180.
   [INFO DRT-0199]   Number of violations = 8864.
   [INFO DRT-0199]   Number of violations = 5115.
   [INFO DRT-0199]   Number of violations = 4748.
   [INFO ANT-0002] Found 531 net violations.
   [INFO GRT-0015] Inserted 898 diodes.

The lane's ECO, by contrast, started its router at 1,786 violations against
7,206 in the lane's routing stage, so the lane's existing wires were kept. At
the top the first pass matched the routing stage's (47,182), and five passes
left ten times the routed top's 478. The run was stopped during its antenna
round, since a second router run of five passes would end in the same range.
Why the top's wires were not kept was not settled; the incremental global
route with the overflow beside the table is the likely cause, since it
reroutes the nets that cross the overflow as well as the changed ones. Until
that is found, the top's ECO costs a full detailed route (ten passes, about
2.5 hours), and no ECO'd top exists.

The 52% outline (top-12a)
-------------------------

top-12a built top-11f's floorplan in the outline that 52% starting
utilization gives, 3,882.56 x 2,144.36 um (8.326 mm2, 193 um less strip).
Placement met its bar (setup -0.41 ns). The clock-tree stage's hold repair
(1,895 buffers) could not legalize ten buffers at the stage's default reach,
and with ``-max_displacement {2000 1500}`` there it went on to global routing:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          420336        207650           49.40%             1 /  5 / 1408
   Metal3          651535        438104           67.24%             9 /  1 / 988
   Metal4          496795        153525           30.90%             1 /  7 / 2499
   Metal5          689486        340920           49.45%             7 /  0 / 2153
   TopMetal1         104311         12235           11.73%             1 /  3 / 313
   Total          2362463       1152434           48.78%            19 / 16 / 7361

   corner      setup_wns    setup_tns     hold_wns     hold_tns
   slow           -1.388     -334.640       -0.244       -6.132

Against 195 at 42%, the overflow is 7,361 with the same adjustments. With
the 50.5% runs (28,836 and more, table at the centre), this is the third
floorplan at about 52% that misses; the band's wire plan in the
specification (Wire plan of the band) counts 1,216 lane wires across the
die's centre against 571 band tracks, which no placement of the same
microarchitecture removes. The top stays at 42% until the merges listed
there are made.

The changed RTL (top-13a)
-------------------------

top-13a built the RTL with the loss loop's marks prepared in the lane (AC-8)
on lane-6, whose ``sack_*`` pins sit at its inner corner, with top-11f's
floorplan and outline. Placement met its bar (+0.011 ns with ideal clocks).
At the clock tree setup stood at -0.26 ns on 7 endpoints, and the loss loop
at 7.76 to 8.45 ns with estimated wires (the run record of the loss loop's
RTL change has the table). Global routing:

.. code-block:: text

   Metal2          539280        205563           38.12%             0 /  2 /  9
   Metal3          838733        447771           53.39%             3 /  0 / 45
   Metal4          638534        139832           21.90%             0 /  3 / 25
   Metal5          875864        338785           38.68%             4 /  0 / 59
   TopMetal1         129331          5692            4.40%             0 /  1 /  7
   Total          3021742       1137643           37.65%             7 /  6 / 145

   corner      setup_wns    setup_tns     hold_wns     hold_tns
   slow           -0.970     -187.006       -0.321       -3.270

The overflow fell from 195 to 145, and setup at global routing is 0.29 ns
worse than top-11f's. The sequence table is still at the west end.

``make top-final`` then routed top-13a in 71 minutes on 8 threads. The
router's ten passes went from 52,983 to 289 violations (478 for top-11f),
and the GDS merged with "No orphan cells in the final layout". Extracted,
setup is -2.156 ns on 782 core_clk endpoints and hold -0.411 ns, against
-1.215 ns and -0.261 ns for top-11f, with no repair after the clock tree in
either. top-13a merges lane-6, which lane-7 replaced, so it is a measurement
of the changed RTL and not a database to sign off.

Clock root, table and repair at global routing (top-14)
-------------------------------------------------------

top-14 builds the RTL with the status-frame fix (SR-2 interval) on lane-8's
views, with top-11f's floorplan and outline. Three changes came from reading
top-13a's databases:

- The clock tree was 17 buffer levels deep along the 3.8 mm strip, with the
  root gate 0.8 mm from the ``core_clk`` pin and delay chains of up to 51
  buffers to balance it: the latest top register sat at 6.68 ns at the slow
  corner. The root mux and gate are now placed beside the pin, the tree is
  buffered every 300 um, and macro sinks are clustered within 200 um.
- 228 of top-13a's 289 router violations lay inside the sequence table's
  outline, on Metal4 and Metal5 between its upright supply pins and the
  straps over it. Global routing now has no Metal4 or Metal5 capacity over
  the table above its pin row. Closing TopMetal1 there as well raised the
  overflow beside the table from 236 to 1,144, so it stays open.
- top-13a reached detailed routing with unrepaired wires, such as a
  ``nor2_1`` driving 0.52 pF at 6.5 ns of slew into ``u_lane0/ack_count``
  (-2.16 ns). The global-routing stage repairs again, and its detailed
  placement may move the buffers off the lanes as placement does.

.. code-block:: text

   clock tree, slow:  setup -0.262 ns (8 endpoints), hold +0.035 ns; top registers up to 5.18 ns (6.68 ns in top-13a)

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          522473        199421           38.17%             0 /  2 / 11
   Metal3          813923        450469           55.35%             2 /  0 / 23
   Metal4          618889        140940           22.77%             0 /  3 / 25
   Metal5          846083        354715           41.92%             2 /  0 / 59
   TopMetal1         126119          7563            6.00%             0 /  2 /  7
   Total          2927487       1153108           39.39%             4 /  7 / 125

   corner      setup_wns    setup_tns     hold_wns     hold_tns
   slow           -0.370       -0.824       -0.075       -0.167
   fast            0.992        0.000       -0.066       -0.187

Against top-13a at global routing, setup went from -0.970 ns on 671
endpoints to -0.370 ns on 5, hold from -0.321 ns to -0.075 ns, and the
overflow from 145 to 125. The typical corner still has 90 clock pins over
150 ps, and the flat ``core_clk`` spread is not yet measured on this tree.

The table under the reorder row (top-15)
----------------------------------------

With the table north of the band, logic both north and south of it wired
across it. top-15 puts the table at the west end directly under the reorder
row, with a 60 um channel for bank 0's pins, so that no logic sits north of
it. top-15 also carries the session fix (the session register after
``hresetn`` alone) and a reworked clock stage: repeaters halfway along long
clock nets, buffers at slow clock gates, and 0.3 ns taken out of the top
branches that lead to no lane pin, which left 70 clock pins over 150 ps at
the typical corner before and 1 after on top-14's placement. Tried first on
top-14's netlist, the table's move alone took global routing from an
overflow of 125 to none. top-15:

.. code-block:: text

   placement:   setup +0.041 ns with ideal clocks, 56,034 cells
   clock tree:  setup -0.323 ns (7 endpoints), hold +0.060 ns slow, +0.018 ns fast

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          522481        208576           39.92%             0 /  0 /  0
   Metal3          814021        437045           53.69%             0 /  0 /  0
   Metal4          618894        116276           18.79%             0 /  0 /  0
   Metal5          846012        322966           38.18%             0 /  0 /  0
   TopMetal1         126120          1704            1.35%             0 /  0 /  0
   Total          2927528       1086567           37.12%             0 /  0 /  0

   corner      setup_wns    setup_tns     hold_wns     hold_tns
   slow           -0.022       -0.022       -0.090       -0.090
   fast            0.956        0.000       -0.145       -0.145

This is the first top floorplan with no global-routing overflow at the
adjustments that detailed routing needs, and timing at global routing is
within 0.15 ns on both checks, so detailed routing started from it.

The 52% outline with the table under the reorder row
----------------------------------------------------

top-15's floorplan was also built at the outline that 52% starting
utilization gives with lane-8's width, 3,917.12 x 2,151.92 um (8.43 mm2, on
top-14's netlist, 4 threads). Placement gave -0.113 ns with ideal clocks
(82.5% by the report, which counts the lanes), and the clock-tree stage
stopped before its own repair:

.. code-block:: text

   clock root: u_core_clock_mux.u_cell at 1967.04 2135.7 um
   [INFO DPL-0035]  clkbuf_regs_1_core_clk
   [INFO DPL-0035]  wire33810
   [ERROR DPL-0036] Detailed placement failed.

The root cells stand on the top row in the gap between the middle reorder
banks, and the stage's legalization could not place the register tree's
first buffer beside them. With the stage's legalization allowed to move
cells as far as placement does, the tree was built (setup -0.806 ns) and
global routing overflowed:

.. code-block:: text

   Metal2          404596        219519           54.26%             1 /  3 / 176
   Metal3          630218        461181           73.18%             5 /  1 / 2637
   Metal4          477481        181168           37.94%             1 /  5 / 305
   Metal5          664572        391427           58.90%             6 /  1 / 3623
   TopMetal1         101523         12210           12.03%             0 /  2 / 49
   Total          2278390       1265505           55.54%            13 / 12 / 6790

The table's move, which took the 42% outline from 125 to none, takes the 52%
outline only from 7,361 (top-12a) to 6,790, nearly all of it on the two
horizontal layers, Metal3 and Metal5. This is the fourth floorplan at about
52% that misses, and it agrees with the specification's wire plan of the
band: the lane wires that run along the strip need the merges listed there.
Even a routed 52% outline would be 8.43 mm2 with lane-8's width, over the
8.33 mm2 goal.

Wire parasitics fitted to sign-off (top-16)
-------------------------------------------

top-15 left global routing at -0.012 ns and read -2.071 ns at sign-off on
the same paths, most of them with x1 drivers on wires of 200 to 270 fF. Read
on the global route, those nets had 56 to 160 fF (``place25733`` 107 fF
against 268 fF in sign-off's SPEF, ``_42989_`` 56 fF against 136 fF). The
flow's estimates take the platform's ``setRC.tcl``, whose Metal5 has
0.086 fF/um. A least-squares fit of sign-off's net capacitance over the
routed lengths by layer of top-15's 32,904 signal nets of 20 um and more
(median error 8.6%) gives:

.. list-table::
   :header-rows: 1

   * - Layer
     - Platform (fF/um)
     - Fitted to sign-off (fF/um)
   * - Metal2
     - 0.169
     - 0.164
   * - Metal3
     - 0.183
     - 0.226
   * - Metal4
     - 0.166
     - 0.188
   * - Metal5
     - 0.086
     - 0.233
   * - TopMetal1
     - (LEF) 0.111
     - 0.154

On the same routes the platform's figures give 68% of sign-off's
capacitance. The flow's own extraction used the platform's
``rcx_patterns.rules`` and read -1.308 ns where sign-off, with the kit's
``IHP_rcx_patterns.rules``, read -2.071 ns. The top now takes the fitted
figures for every estimate (``flow/wexford_mte/set_rc.tcl``, with vias at
the technology's 20 ohm a cut) and extracts with sign-off's rules. The hold
margin of the flow's repair went from 0.05 to 0.08 ns. The lane keeps the
platform's figures, since it is signed off.

top-16 is top-15's floorplan and netlist with these changes and the signed
lane views (lane-8 after its ECO):

.. code-block:: text

   placement:   setup +0.058 ns with ideal clocks, 57,124 cells
   clock tree:  setup -0.803 ns (75 endpoints), hold +0.104 ns slow, +0.044 ns fast
                core_clk register latency 2.38 to 6.00 ns at slow (top-15: 1.98 to 5.14)

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          521725        214592           41.13%             0 /  0 /  0
   Total          2926016       1107325           37.84%             0 /  0 /  0

   corner      setup_wns    setup_tns     hold_wns     hold_tns
   slow           -0.333       -5.864        0.088        0.000
   fast            0.934        0.000        0.001        0.000

The stage's repair now sees the wires that sign-off will, and stopped at
-0.250 ns on 18 endpoints (``RSZ-0062``), against 826 failing endpoints when
it began. The clock tree's insertion grew by 0.9 ns with the heavier clock
wires. The first run of the stage stopped at its last estimate with
``EST-0005`` (no global routes) after ``repair_antennas`` had inserted
jumpers on three nets; the stage now routes again in that case.

Detailed routing took ten passes to 287 violations (58,133 after the first
pass, 4,965 after the fourth, 794 after the ninth). With the flow's
extraction now on sign-off's rules, the routed top reads:

.. code-block:: text

   stage 5_route of wexford_mte, parasitics extraction
   corner      setup_wns    setup_tns     hold_wns     hold_tns
   slow           -0.233       -0.558       -0.146       -0.673
   fast            0.919        0.000       -0.122       -0.933
   setup failing at slow in core_clk: 3 endpoints
   electrical violators: 21

Against top-15 (-2.071 ns on 919 endpoints at sign-off), setup is within
0.25 ns on three endpoints. The electrical misses left are the diodes at the
ends of long lane-output nets (up to 5.26 ns of slew), the unbuffered
``test_mode`` input into the two clock muxes (4.82 ns), and five fanout
misses of placement's buffers.

The top's ECO on top-16 (``make top-eco``)
------------------------------------------

The ECO buffered ``test_clk`` at its port, put a buffer at each of 669 lane
inputs with more than 0.48 ns of slew, repaired setup and hold (with the bus
inputs taken 0.55 ns early for scan-shift hold) and routed again:

.. code-block:: text

   eco: before slow  setup  -0.233 ns, hold  -0.146 ns
   eco: before fast  setup   0.911 ns, hold  -0.126 ns
   eco: 905 cells added
   eco: 2081 nets to route again
   [WARNING GRT-0115] Global routing finished with congestion.
   ... ten passes, 36,798 violations after the first, 127 after the tenth
   eco: after slow  setup -12.890 ns, hold  -0.080 ns
   eco: after fast  setup  -1.930 ns, hold  -0.441 ns
   eco: after electrical violators 487

The rerouted nets took long detours: ``lane_ack_start[38]`` grew from
196 fF to 931 fF (4.1 kohm), and its x1 driver reached 12.96 ns of slew. The
669 pin buffers stand in the rows along the lanes' north edges, where the
lane pins already crowd the routing, and the ECO's incremental global route
ran without the routing stage's region adjustments and passed its overflow
on. The ECO's database is not used, and the top is signed off on its routed
database. A next ECO must buffer only the lane inputs that sign-off's slew
limit fails, and route with the routing stage's adjustments.

Corner scaling of the estimates
-------------------------------

Sign-off extracts once and writes each corner's SPEF with its own
capacitance unit: 1.12 pF at the slow corner, 1 at the typical and 0.88 at
the fast one, with the resistance unchanged. The fit above was made against
the slow SPEF, so its figures are the slow corner's, and top-16's estimates
took them at the fast corner too. Fast hold then read +0.001 ns at global
routing and -0.162 ns at sign-off. ``set_rc.tcl`` now sets each corner's
capacitance by its factor over 1.12 (0.786 at the fast corner). This is
keyed with the top's stages, and no top has been built with it yet.

top-17 is top-16 with the estimates scaled by corner (d73efeb), built to
global routing only:

.. code-block:: text

   placement:   setup -0.053 ns with ideal clocks, 57,065 cells
   clock tree:  setup -0.434 ns (83 endpoints), hold +0.130 ns slow, +0.046 ns fast

   Total          2926016       1103296           37.71%             0 /  0 /  0

   corner      setup_wns    setup_tns     hold_wns     hold_tns
   slow           -0.574      -14.129        0.090        0.000
   fast            1.020        0.000        0.071        0.000

The hold repair now sees the fast corner's lighter wires, and fast hold at
global routing went from +0.001 ns (top-16) to +0.071 ns. Antenna repair
ended with no violation and kept its routes, so the stage did not route
again. Setup is 0.24 ns worse than top-16's at this stage; the repair
stopped at -0.383 ns on reorder read data (``u_reorder.bank_rdata[5]``),
with ``RSZ-0062``. top-17 was not routed in detail.

The band's pile-up, and top-18
------------------------------

All of top-16's router violations, DRC markers and LVS shorts lay in one band
at y 1.55 to 1.60 mm. The cell area of top-17's placed database by 10 um of
height, from x 0.4 to 3.5 mm, gives the cause:

.. code-block:: text

   y (mm)   top-17 placed   top-18 placed
   1.58        51.6%           52.6%
   1.57        64.9%           56.7%
   1.56        56.1%           36.5%
   1.55       100.3%           64.8%
   1.54       109.0%           52.3%
   1.53        74.1%            4.5%
   1.39-1.52    0%              0%

The band over the lanes (y 1.387 to 1.531 mm) was a placement blockage with
a maximum density of 30%. The global placer filled it to that density, but
the detailed placer treats every blockage that is not soft as full, and
moved those cells onto the first rows north of the band: 79,000 um2 of the
108,000 um2 of cells in those rows at y 1.54 to 1.60 mm were flip-flops, the
top's registers of the lanes' ports. Hold buffers, clock buffers and diodes
then filled the same rows at global routing (110% at y 1.54). The band is
now a full blockage, so that the global placer spreads those cells itself
(``floorplan.tcl``).

top-18 (commits 687a3a9 to 9395138) carries that and the fixes of top-16's
other sign-off misses that have a cause in the flow:

- The band as a full blockage (above).
- Slew and capacitance repaired to 80% of the limits (``SLEW_MARGIN`` and
  ``CAP_MARGIN`` of 20): top-16 missed sign-off's 300 fF on 21 drivers.
- ``test_mode`` and ``test_clk`` buffered at their ports in the routing
  stage (``route.tcl``); placement's port buffering leaves out inputs under
  case analysis, and ``test_mode`` drove 12 loads across the die with
  5.19 ns of slew.
- The flow's SDC takes the bus inputs 0.55 ns early and the lanes' rx_clk
  scan outputs 0.8 ns late for hold, as shift mode counts them from
  ``test_clk``'s mean arrival (``flow.sdc``).
- The always-on clock branch advanced to the mean of the 392 core_clk port
  registers (``balance.tcl``): its own delay chain under the shared chain
  kept the three buffers that every other top branch lost, and
  ``u_clock_control.ingress_seen`` stood 0.715 ns from that mean at
  sign-off. Two of the chain's five buffers came out at top-18's tree.

.. code-block:: text

   placement:   setup -0.040 ns with ideal clocks, 56,805 cells
   clock tree:  setup -0.353 ns (23 endpoints), hold +0.096 ns slow
                balance: 392 core_clk port registers at 5.270 ns on average,
                ingress_seen 0.269 ns after them, two delay buffers out
   global route:
   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          521725        223595           42.86%             0 /  0 /  0
   Metal3          814021        446174           54.81%             0 /  0 /  0
   Metal5          846012        321263           37.97%             0 /  0 /  0
   Total          2926016       1083538           37.03%             0 /  0 /  0

   corner      setup_wns    setup_tns     hold_wns     hold_tns
   slow           -0.529       -3.200        0.183        0.000
   fast            1.001        0.000       -0.261       -0.261
   setup failing at slow in core_clk: 48 endpoints

Setup at global routing is 0.045 ns better than top-17's on 48 endpoints
against 90; the repair stopped on the reorder read data again
(``u_reorder.bank_rdata[5]``, -0.518 ns). The one hold miss at the fast
corner is ``hresetn`` to ``hreadyout``: the flow's SDC takes ``hresetn``
0.55 ns early with the other bus inputs, although shift holds it by case
analysis and func counts it from 0, so this path exists only in the flow's
constraints. Twelve diodes on lane nets still read over the slew limit on
placement estimates at this stage.

Detailed routing of top-18 took 30 minutes on 8 threads (top-16: about
85) and ended its eleven passes with two violations, Metal2 shorts of two
signal nets to the supplies (50,905 after the first pass, 1,043 after the
fourth, 62 after the fifth). The flow's extraction, now read at each corner
with sign-off's capacitance unit (``spef_corners.tcl``), gives:

.. code-block:: text

   stage 5_route of wexford_mte, parasitics extraction
   corner      setup_wns    setup_tns     hold_wns     hold_tns
   slow           -0.242       -2.069        0.055        0.000
   fast            1.023        0.000       -0.277       -0.372
   setup failing at slow in core_clk: 21 endpoints
   electrical violators: 2

The top's ECO on top-18 (``make top-eco``)
------------------------------------------

top-18's sign-off before any ECO (``wexford_mte_signoff_4.rst``) left setup
-0.242 ns on 21 endpoints, hold -0.032 ns at the fast corner, shift output
hold -0.507 ns on the lanes' rx_clk scan outputs, shift hold -0.140 ns from
``scan_in[19]``, two Metal2 shorts to the supplies and 153 antenna nets. The
ECO (``flow/wexford_mte/eco.tcl`` around the shared round) now:

- reads the routed top's SPEF at each corner with sign-off's capacitance
  unit (``spef_corners.tcl``);
- times the routed top in shift in a session of its own
  (``shift_hold.tcl``), and puts delay cells beside the driver of each
  output port short of 0.03 ns there, counting each cell's delay at each
  corner as the gain in func hold at the port (on top-16 the session read
  ``scan_out[8]`` at -0.57 ns where sign-off read -0.610 ns);
- takes ``scan_in[19]`` 0.55 ns early for hold, as the flow's SDC takes the
  bus inputs;
- moves the load of each net that the router left shorted to a supply at
  least four sites along its row, since routing those nets again left both
  shorts where they were (first ECO of top-18);
- buffers only the lane inputs over 80% of sign-off's slew limit (top-16's
  ECO buffered 669 at the lane's 0.48 ns);
- after its setup repair, delays the clock of a register still short of
  setup by ``sg13g2_buf_2`` cells, one at a time, while the paths from its
  output keep the room (``u_reorder.bank_rdata[5]``, behind the reorder
  SRAM's 6.86 ns read, was 0.104 ns short after the second ECO);
- keeps its new wires off the sequence table, as the routing stage does,
  and repairs antennas in four rounds at a 20% ratio margin.

Four ECO runs were made on top-18's routed database. The first stopped at a
south-edge port (RSZ-0086, a delay cell placed below the die); the second
was stopped to add antenna rounds and ``scan_in[19]``; the third routed to
0 violations but left the two shorts, one setup endpoint at -0.104 ns, six
antenna nets, and a ``test_mode`` buffer that it had added with the case
analysis lifted, which read 3.83 ns where sign-off had passed the routed net
(that step is removed). The fourth, the ECO that the top is signed off on,
took 37 minutes on 8 threads:

.. code-block:: text

   eco: before slow  setup  -0.242 ns, hold   0.055 ns
   eco: before fast  setup   1.023 ns, hold  -0.277 ns
   eco: scan_out[8], shift hold -0.61/-0.13 ns, 1 delay cells, func hold 2.77/0.69 to 3.42/0.95 ns
   ... eight scan outputs, one delay cell each
   eco: _52369_ moved -16 sites, off its short on _13390_
   eco: _56854_ moved -9 sites, off its short on _17665_
   eco: u_reorder.bank_rdata[5]$_DFF_P_ clock delayed, setup at D 0.056 ns, at Q 6.480 to 6.382 ns
   eco: 86 cells added
   eco: 316 nets to route again
   detailed route: 0 violations; antenna rounds inserted 261, 17, 6 and 6 diodes, 5 nets left
   eco: after slow  setup   0.054 ns, hold   0.110 ns
   eco: after fast  setup   1.024 ns, hold  -0.275 ns

The fast hold miss that the flow still reports is ``hresetn`` to
``hreadyout``, which exists only in the flow's SDC (see top-18 above). The
ten electrical violators that the flow reports are fanout counts that
include antenna diodes, which sign-off does not count as fanout.

The top's second ECO on top-18
------------------------------

Sign-off after the first ECO left five antenna nets open, and flat timing of
the same database (``own_top_routed.rst``) missed the loss loop of lanes 0
and 2 by up to 0.006 ns, recovery from ``core_reset_stage`` into the lanes'
``sack_*`` registers by 0.420 ns, and shift hold from ``scan_in[17]`` and
the AXI4-Stream inputs. The SerDes view also read transmit hold at -0.336 ns.
Each has its cause in how the top's timing sees the lanes:

- The five antenna nets were lane outputs, which leave the lane on Metal2 at
  its north edge and run at least 146 um of Metal2 across the empty band, into
  hold delay cells whose input gate is 0.1092 um2. The router joined every
  round's diodes to the net on Metal3, off the gate's own Metal2 island, so
  two more rounds of diodes left all five.
- The lane's timing view gives each input's setup as one figure, whatever
  the slew at the pin, and without the OCV of the lane's own paths. A
  ``sg13g2_buf_1`` drove 0.185 pF of wire to lane 1's ``core_rst_n`` with a
  slew of 1.16 ns, which slowed the lane's input buffer by about 0.35 ns: the
  view read +0.406 ns at the pin, and flat timing -0.420 ns at the registers.
- The loss loop reads 0.07 to 0.10 ns worse flat than with the view.

The ECO now puts a buffer ahead of each gate that is still over the antenna
ratio from its third round, sized for the ratio with a 20% margin and only
where the gate has 0.3 ns of setup slack; gives each lane input with more
than 0.5 ns of slew and less than 1.5 ns of slack an ``sg13g2_buf_8`` driver
where a smaller buffer drove it; repairs setup with 0.15 ns more uncertainty
at the clock pins of ``mte_loss_detect``'s and ``mte_seq_table``'s registers
and 0.5 ns more at the lanes' ``core_clk`` pins, in its own session only;
takes ``scan_in[17]`` 0.55 ns early for hold, as ``scan_in[19]``; and asks
0.45 ns of hold at the SerDes transmit outputs.

Two runs stopped on script faults (a bracketed name in the antenna report, an
SRAM taken for a lane), and two were stopped by hand to add changes. The
first that finished (08d71ca) also took the AXI4-Stream inputs 0.45 ns early: flat, it closed the loss loop and
every hold, but its delay cells cost ``s_axis_tready`` 0.2 ns of setup
(-0.199 ns), and flat setup then read ``u_spray``'s ``send_seq[11]`` into
lane 0 at -0.207 ns (+0.522 ns with the view, behind a ``buf_1`` with 1.15 ns
of slew). The second that finished (4011fb1) keeps the AXI4-Stream inputs
as they were and adds the lane input drivers. It took 41 minutes on 8 threads:

.. code-block:: text

   eco: 49 lane input drivers made sg13g2_buf_8
   eco: setup uncertainty 0.4 ns at 1487 loss loop registers, 0.75 ns at the lanes' core_clk pins
   eco: loss loop registers' worst setup slack 0.214987 ns, with the extra uncertainty unset
   [INFO RSZ-0032] Inserted 196 hold buffers.
   eco: 219 cells added
   eco: 722 nets to route again
   antenna rounds: 167 and 16 nets, 264 and 22 diodes; then 8 nets, 8 buffers; then 0
   eco: after slow  setup   0.056 ns, hold   0.214 ns
   eco: after fast  setup   1.021 ns, hold  -0.273 ns

The fast hold figure is ``hresetn`` to ``hreadyout`` in the flow's SDC only,
as before. ``make flat-timing`` on this database gives setup +0.056 ns and
hold +0.158 ns in func at the slow corner, +0.022 ns hold at the fast one,
and the loss loop at 8.234 to 8.390 ns (slack +0.120 to +0.276 ns). What it
still misses is shift hold from the AXI4-Stream inputs into the segmenter's
input registers, -0.122 ns at the fast corner on 39 endpoints and -0.014 ns
at the slow one (see ``own_top_routed.rst``).

The top's third ECO on top-18
-----------------------------

Flat timing after the second ECO missed only shift hold from the
AXI4-Stream inputs into the input registers of ``u_segmenter``, and into
``idle_count`` and ``u_clock_control.ingress_seen`` behind
``s_axis_tvalid``: -0.122 ns at the fast corner on 39 endpoints and
-0.014 ns at the slow one. A scratch session on that database (flat, both
netlists, not in the flow) read the func setup slack at the slow corner at
each of the 72 D pins that the AXI4-Stream inputs reach with less than
0.10 ns of flat shift hold: 1.24 to 2.27 ns, so each has room for a delay
cell of its own, where the trial of 08d71ca had delayed the inputs' nets and
so ``s_axis_tvalid``'s path into the ``s_axis_tready`` register as well.

The ECO (commit 240c4b2, ``eco_delay_stream_inputs`` in
``flow/wexford_mte/eco.tcl``) now takes the AXI4-Stream inputs 0.45 ns
early only to find the endpoints that would then miss hold with the repair's
0.05 ns margin at either corner, puts ``sg13g2_dlygate4sd3_1`` cells at
each such pin (``insert_buffer -load_pins``) while the pin keeps 0.9 ns of
setup slack, and sets the inputs back before any repair. ``make top-eco``
took 46 minutes on 8 threads:

.. code-block:: text

   eco: u_segmenter.in_data[25]$_DFF_P_/D, hold with the inputs early 0.42/-0.23 to 1.57/0.22 ns, 2 delay cells, setup 1.673 to 0.494 ns
   eco: u_egress.count[1]$_DFF_PN0_/D, hold with the inputs early 0.57/-0.09 to 1.10/0.14 ns, 1 delay cells, setup 0.914 to 0.302 ns
   eco: 90 endpoints of the AXI4-Stream inputs short of hold with the inputs early, 90 delayed by 101 cells
   [INFO RSZ-0032] Inserted 196 hold buffers.
   eco: 320 cells added
   eco: 968 nets to route again
   antenna rounds: 179 and 16 nets, 284 and 19 diodes; then 9 nets, 9 buffers; then 0
   eco: after slow  setup   0.029 ns, hold   0.214 ns
   eco: after fast  setup   1.021 ns, hold  -0.273 ns

Eleven endpoints took two cells, and the worst setup left at any of them is
+0.302 ns (``u_egress.count[1]``, from ``m_axis_tready``). The flow's setup
figure fell from +0.056 to +0.029 ns on the reorder SRAM's read into
``u_reorder.bank_rdata[46]``, which the ECO did not touch; its wires near
the new cells were routed again. The top has 68,699 cells (with clock tree
and 3,297 antenna diodes, without fill). ``make flat-timing`` on this
database passes in both modes at both corners (``own_top_routed.rst``, top-18
after its third ECO).

The same ``make top-eco`` at commit 753fb96 in the clone that made release
1.0 from a clean checkout, whose routed top has the same md5 as the one above,
gave an ``eco.odb`` with the same md5 as this ECO's (48 minutes, beside a
``make check``).
