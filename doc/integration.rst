=============================
Wexford-MTE integration guide
=============================

Wexford-MTE is the tunnel engine of a bonded-link USB 2.0 and Gigabit Ethernet
extender. It carries one AXI4-Stream user stream in each direction as 128-byte
cells over up to four 1.25 GBd links, each through a SerDes macro, and is
configured over AHB-Lite. You place it as one hard macro, ``wexford_mte``, in
IHP SG13G2 at a 117.5 MHz core clock. It contains four instances of the
hardened lane partition ``mte_lane`` (``u_lane0`` to ``u_lane3``), one for each
SerDes, and 13 SRAMs from the SRAM library of the kit.

The lane partition is signed off, and the top is not. Top-25 after its second
ECO passes every sign-off check but the die-area goal, which is listed as an
open item (see Open items): its whole sign-off run at 5dc6c0a and sign-off's
function checks at 91506b1, with the current locked top testbench and
gate-level runs on its netlists. The figures in this guide come from that
database, with the signed-off lane of run lane-10, unless the text says
otherwise. Top-25 is the RTL of commit 884a0e8 built with the flow of commit
078dc7b on the outline, floorplan, grid and pins of top-24. Its second ECO,
like the first, starts from its routed database.

Every port, transfer and register is defined in the Wexford-MTE interface
guide, and the reasons behind them are given in the Wexford-MTE specification.

Hand-off views
==============

``make handoff`` writes the views below. It reads the signed database of each
level, which ``mk/backend.mk`` names in one place (``build/wexford_mte/eco``
for the top after its ECO and ``build/mte_lane/eco`` for the lane), and never
rebuilds it. The views were last made from top-25 after its second ECO and
lane-10, at commit 078dc7b. Before it writes them, ``make handoff`` compares
ten arcs of the lane's timing view with the routed lane, and in that run all
ten agreed within 0.010 ns or 1%. The typical SPEF of the same run holds
1,417.36 pF of net capacitance, and the slow and fast files 1.120 and 0.880
of it. The run record "Hand-off views" tells how each view is made and what
was checked.

.. list-table:: Hand-off views in ``build/handoff/``
   :header-rows: 1
   :widths: 40 60

   * - File
     - Contents
   * - ``wexford_mte/wexford_mte.gds``
     - The whole block, with the four lanes and the 13 SRAMs merged in
   * - ``wexford_mte/wexford_mte.lef``
     - Abstract of the top, with its outline, signal and supply pins, and
       obstructions on Metal1 to TopMetal2 over the whole outline
   * - ``wexford_mte/wexford_mte_slow.lib``, ``_typ.lib``, ``_fast.lib``
     - Timing model of the top in the functional mode at the slow (1.08 V,
       125 C), typical (1.2 V, 25 C) and fast (1.32 V, -40 C) corners
   * - ``wexford_mte/wexford_mte.v``
     - Routed netlist of the top, with the lanes as instances and without
       fill, tap and decap cells
   * - ``wexford_mte/wexford_mte_slow.spef``, ``_typ.spef``, ``_fast.spef``
     - Parasitics of the routed top. The typical file is extracted with the
       rules that the flow and sign-off use, and the slow and fast files are
       the same extraction with its capacitance scaled by 1.12 and 0.88.
   * - ``wexford_mte/wexford_mte_func.sdc``, ``wexford_mte_shift.sdc``
     - Constraints of the functional mode and the scan shift mode, written
       out whole with each reference register named
   * - ``mte_lane/mte_lane.gds``, ``mte_lane.lef``, ``mte_lane_slow.lib``,
       ``_typ.lib``, ``_fast.lib``
     - Layout, abstract and timing views of the signed-off lane
   * - ``serdes/mte_serdes_slow.lib``, ``mte_serdes_fast.lib``
     - Timing view of the SerDes macro (see SerDes timing view)
   * - ``source.txt``
     - The databases and the commit that the views were made from

The SRAM views come from the IHP SG13G2 kit and are not repeated. The Liberty
views are timing models with ideal clock sources. A figure that you take from
the top model alone is therefore an estimate. They carry no OCV derate, and you
must apply the 5% of the specification yourself. Each input of a Liberty view
also has one setup figure, whatever the slew at the pin (see Open items). The
top model covers the functional mode only, and the scan shift mode is given by
its SDC alone. Where you need the paths of the top itself, time its netlist
with its SPEF and the lane Liberty view. The slow and fast SPEF files are
scaled from one extraction, so timing with them is an estimate as well.

Outline and pins
================

The block is a rectangle of 3,917.12 x 2,386.28 um (9.347 mm2), with its core
from (10.08, 11.34) to (3,906.72, 2,373.84) um. The four lanes, each 951.68 x
1,358.12 um, sit in a row along the south edge with 29.92 um channels between
them. ``u_lane0`` and ``u_lane1`` are placed R0 at x = 10.08 and 991.68 um, and
``u_lane2`` and ``u_lane3`` mirrored (MY) at x = 1,973.28 and 2,954.88 um, all
at y = 26.46 um. The four reorder SRAMs lie along the north edge, and the
sequence-table SRAM lies under the reorder row at the north-west corner.

All 415 signal pins are on Metal2, 0.20 x 0.72 um, on the north and south
edges. The east and west edges have no signal pins. The SerDes pins of each
lane lie on the south edge, directly below the SerDes pins of the lane itself,
so you should place each SerDes below its lane. The AXI4-Stream, AHB-Lite,
clock, reset and test pins lie in the gap between the reorder SRAMs on the
north edge. Within that gap the ingress, AHB-Lite, clock and test pins are
interleaved and their spans overlap. The LEF gives the place of each pin.

The pin tables of this guide are generated by ``scripts/pin_map.py``. They
were generated from the routed top of top-25 after its second ECO. Run the
script again whenever the pins of the top move::

   openroad -python -exit scripts/pin_map.py build/wexford_mte/eco.odb OUTPUT

.. list-table:: Signal pins
   :header-rows: 1
   :widths: 8 18 36 6 16 16

   * - Edge
     - Interface
     - Ports
     - Pins
     - Centres along the edge (um)
     - Layer, shape (um)
   * - North
     - AXI4-Stream ingress
     - ``s_axis_tdata[63:0]``, ``s_axis_tkeep[7:0]``, ``s_axis_tlast``, ``s_axis_tready``, ``s_axis_tvalid``
     - 75
     - 1669.92 to 1897.44
     - Metal2, 0.20 x 0.72
   * - North
     - AHB-Lite
     - ``haddr[11:0]``, ``hburst[2:0]``, ``hclk``, ``hprot[3:0]``, ``hrdata[31:0]``, ``hready``, ``hreadyout``, ``hresetn``, ``hresp``, ``hsel``, ``hsize[2:0]``, ``htrans[1:0]``, ``hwdata[31:0]``, ``hwrite``, ``irq``
     - 96
     - 1825.44 to 1917.60
     - Metal2, 0.20 x 0.72
   * - North
     - Test
     - ``scan_en``, ``scan_in[19:0]``, ``scan_out[19:0]``, ``test_clk``, ``test_mode``
     - 43
     - 1918.56 to 1998.24
     - Metal2, 0.20 x 0.72
   * - North
     - Core clock and reset
     - ``core_clk``, ``core_rst_n``
     - 2
     - 1978.08 to 1979.04
     - Metal2, 0.20 x 0.72
   * - North
     - AXI4-Stream egress
     - ``m_axis_tdata[63:0]``, ``m_axis_tkeep[7:0]``, ``m_axis_tlast``, ``m_axis_tready``, ``m_axis_tvalid``
     - 75
     - 1999.20 to 2235.36
     - Metal2, 0.20 x 0.72
   * - South
     - SerDes receive, lane 0
     - ``rx_clk0``, ``rx_data0[7:0]``, ``rx_k0``, ``rx_rst_n0``
     - 11
     - 365.28 to 375.84
     - Metal2, 0.20 x 0.72
   * - South
     - SerDes transmit, lane 0
     - ``tx_data0[15:0]``, ``tx_k0[1:0]``, ``tx_ready0``, ``tx_valid0``
     - 20
     - 418.08 to 470.88
     - Metal2, 0.20 x 0.72
   * - South
     - SerDes receive, lane 1
     - ``rx_clk1``, ``rx_data1[7:0]``, ``rx_k1``, ``rx_rst_n1``
     - 11
     - 1347.36 to 1356.96
     - Metal2, 0.20 x 0.72
   * - South
     - SerDes transmit, lane 1
     - ``tx_data1[15:0]``, ``tx_k1[1:0]``, ``tx_ready1``, ``tx_valid1``
     - 20
     - 1400.16 to 1452.96
     - Metal2, 0.20 x 0.72
   * - South
     - SerDes transmit, lane 2
     - ``tx_data2[15:0]``, ``tx_k2[1:0]``, ``tx_ready2``, ``tx_valid2``
     - 20
     - 2463.84 to 2516.64
     - Metal2, 0.20 x 0.72
   * - South
     - SerDes receive, lane 2
     - ``rx_clk2``, ``rx_data2[7:0]``, ``rx_k2``, ``rx_rst_n2``
     - 11
     - 2559.84 to 2569.44
     - Metal2, 0.20 x 0.72
   * - South
     - SerDes transmit, lane 3
     - ``tx_data3[15:0]``, ``tx_k3[1:0]``, ``tx_ready3``, ``tx_valid3``
     - 20
     - 3444.96 to 3497.76
     - Metal2, 0.20 x 0.72
   * - South
     - SerDes receive, lane 3
     - ``rx_clk3``, ``rx_data3[7:0]``, ``rx_k3``, ``rx_rst_n3``
     - 11
     - 3540.96 to 3550.56
     - Metal2, 0.20 x 0.72

The top routes signals on Metal1 to TopMetal1, and TopMetal2 over the outline
carries the supply lines of the block. The LEF obstructs Metal1 to TopMetal2
over the whole outline. Route chip signals around the block and reach each pin
from outside it.

Power grid
==========

The block has one supply pair, ``VDD`` and ``VSS``, at 1.2 V nominal. The grid
of each level is written in ``flow/mte_lane/grid.tcl`` and
``flow/wexford_mte/grid.tcl``.

.. list-table:: Grids
   :header-rows: 1
   :widths: 12 44 44

   * - Level
     - Straps
     - Supply pins
   * - Lane
     - Metal1 cell rails 0.44 um wide. TopMetal1 straps 4.0 um wide at a
       50 um pitch. Metal5 straps 2.0 um wide at a 10 um pitch across the
       SRAMs' Metal4 supply pins.
     - TopMetal1, along the straps
   * - Top
     - The same rails, TopMetal1 straps and SRAM straps as the lane, and
       TopMetal2 lines 4.0 um wide at a 40 um pitch for each net
     - TopMetal2, along the lines

The top joins each lane from above with vias only. Its TopMetal2 lines cross
the lanes and drop onto the lanes' TopMetal1 straps.

Joining the chip grid
---------------------

TopMetal2 is the layer of your chip grid. Over the outline, the horizontal
TopMetal2 lines of the block are that grid. They run the whole width of the
die, and ``VDD`` and ``VSS`` alternate every 20 um. You should bring your grid
to the east and west edges and continue it on the same tracks, so that each of
your lines meets a block line of the same net end to end. Do not run TopMetal2
over the outline, and do not run a vertical TopMetal2 line along the east or
west edge, because a line that touches the ends of the block lines would join
``VDD`` to ``VSS``. The TopMetal1 straps also end at the north and south edges,
and the table below lists their ends as supply pins. Feed the block through
TopMetal2 only, because the IR-drop figures below take the TopMetal2 lines as
the supply.

The supply pins below are generated by ``scripts/pin_map.py`` in the same run
as the signal pins.

.. list-table:: Supply pins
   :header-rows: 1
   :widths: 8 12 8 14 58

   * - Net
     - Layer
     - Shapes
     - Size (um)
     - Place (um)
   * - ``VDD``
     - TopMetal2
     - 1
     - 2.00 wide
     - horizontal, lower edge at y = 13.00, from x 10.08 to 3906.72
   * - ``VDD``
     - TopMetal2
     - 59
     - 4.00 wide
     - horizontal, lower edge at y = 39.34 + 40.00 k (k = 0 to 58), from x 0.00 to 3917.12
   * - ``VDD``
     - TopMetal1
     - 156
     - 4.00 x 1.64
     - 78 on the north edge, 78 on the south edge
   * - ``VDD``
     - TopMetal2
     - 118
     - 2.00 x 4.00
     - 59 on the east edge, 59 on the west edge
   * - ``VSS``
     - TopMetal2
     - 59
     - 4.00 wide
     - horizontal, lower edge at y = 19.34 + 40.00 k (k = 0 to 58), from x 0.00 to 3917.12
   * - ``VSS``
     - TopMetal1
     - 156
     - 4.00 x 1.64
     - 78 on the north edge, 78 on the south edge
   * - ``VSS``
     - TopMetal2
     - 118
     - 2.00 x 4.00
     - 59 on the east edge, 59 on the west edge

The kit rule TM2.bR asks for 5 um between TopMetal2 lines where one of them is
wider than 5 um and they run side by side for more than 50 um. Because the
block lines are at most 4 um wide, the rule applies only where one of your
lines wider than 5 um runs beside one of them. The outermost block lines lie
13.00 um inside the south edge and 22.94 um inside the north edge, so a wide
line of yours outside the outline always keeps its 5 um. You can measure the
rule on your merged chip layout with the project check::

   $PYTHON_EXE scripts/tm2_spacing.py --require-shapes CHIP.gds

On the block alone (``make tm2-spacing`` on top-25 after its second ECO) it
found no TopMetal2 part wider than 5 um and passed.

IR drop
-------

The specification allows 3% of static drop on each rail and shares it between
the levels, 2% inside a lane and 1% in the top, because their drops add. The ir
check of sign-off takes the supply pins of each level as ideal sources
(TopMetal1 at the lane and TopMetal2 at the top).

.. list-table:: Static IR drop
   :header-rows: 1
   :widths: 14 10 22 22 32

   * - Level
     - Limit
     - ``VDD``
     - ``VSS``
     - Run
   * - Lane
     - 2%
     - 0.057% (0.679 mV)
     - 0.053% (0.638 mV)
     - lane sign-off on lane-10 (SIGNOFF PASS)
   * - Top
     - 1%
     - 0.054% (0.646 mV)
     - 0.058% (0.691 mV)
     - top sign-off on top-25 after its second ECO (ir check passed)

The lane figures come from the whole sign-off run of lane-10 (run record
"The lane's ``core_clk`` tree (lane-10)"),
and the top figures from the whole sign-off run of top-25 after its second ECO.
The two levels together drop at most 0.12% of the 3%. The drop in your grid up
to the block TopMetal2 lines adds to these figures. For sizing your grid, the
power check of the same top sign-off run gives 163.1 mW for the whole block at
the typical corner (1.2 V, 25 C) in the sustained workload of the testbench,
about 136 mA. That figure is an estimate, because each lane is counted with the
20.7 mW of its own sign-off run rather than the traffic of the top.

Clocks
======

Every functional clock enters through a clock mux that selects ``test_clk`` in
test mode, and ``core_clk`` then passes one root clock gate that closes when
the block is idle. ``core_clk`` comes from the SerDes transmit PLL and also
times the SerDes transmit ports. The functional clocks are asynchronous to each
other. Drive each clock pin at least as strongly as ``sg13g2_buf_8``, which the
constraints assume.

.. list-table:: Clock entry points
   :header-rows: 1
   :widths: 14 16 12 24 34

   * - Clock
     - Pin, x (um)
     - Period
     - Registers
     - Insertion delay, slow corner
   * - ``core_clk``
     - north, 1,978.08
     - 8.51 ns
     - 22,068 in the top and the core side of every lane
     - mean 3.955 ns, latest 4.520 ns, skew 0.973 ns (mean 3.877 ns and skew
       0.973 ns at the registers of the top itself, 0.516 ns in each lane)
   * - ``rx_clk0`` to ``rx_clk3``
     - south, 374.88, 1,356.96, 2,559.84 and 3,540.96
     - 7.999 ns
     - 670 on the receive side of its own lane
     - mean 1.688 to 1.693 ns, latest 1.740 to 1.746 ns, skew 0.134 ns
   * - ``hclk``
     - north, 1,908.96
     - 20 ns
     - 249 in the AHB-Lite block and its reset synchronizers
     - mean 4.310 ns, latest 4.439 ns, skew 0.215 ns
   * - ``test_clk``
     - north, 1,975.20
     - 40 ns, shift only
     - every register and SRAM
     - latest 5.134 ns, mean 4.141 ns, skew 2.602 ns over all 24,997
       registers; at the top's own 9,617 mean 4.250 ns and skew 1.234 ns; in
       each lane 2.044 to 2.222 ns of skew

The delays are late arrivals at the slow corner (1.08 V, 125 C) with 5% OCV,
from the clock pin to the clock pin of each register, with each lane instance
as the netlist and parasitics of the signed-off lane. The ``core_clk``,
receive-clock and ``hclk`` figures are those of ``make clock-report`` on the
routed top of top-25 after its second ECO with lane-10, and the ``test_clk``
figures those of ``make clock-report-shift`` on the same database, in shift.
The reference arrivals under AXI4-Stream and AHB-Lite port timing give the
clock arrival that the port budgets count from, without the derate. The
receive clocks meet their targets of 0.5 ns skew and 2.7 ns insertion.
``core_clk`` meets its insertion target of 5.1 ns and misses its skew target
of 0.7 ns (Open items).

``test_clk`` reaches the receive registers of each lane through the
``test_clk`` pin of the lane and its receive clock mux, and all other registers
through the ``core_clk`` and ``hclk`` trees. No scan chain mixes the two
groups.

Resets
======

Each clock domain has a separate active-low reset. Each is asserted
asynchronously and released through a two-stage ``reset_sync`` in the clock
that it resets. You can therefore assert and release the resets at any time and
in any order. The minimum lengths count cycles of the clocks that each reset
must clear, and those clocks must run while the reset is asserted. What each
reset does alone, and how the ports behave during it, is given in the
Wexford-MTE specification under Resets and in the interface guide under Ports
during reset.

.. list-table:: Resets
   :header-rows: 1
   :widths: 14 18 34 34

   * - Reset
     - Domain
     - Minimum length
     - After the release
   * - ``core_rst_n``
     - ``core_clk``, and the elastic-buffer write side of each lane through
       a synchronizer in the lane
     - 16 ``core_clk``, 4 ``hclk`` and 8 cycles of each ``rx_clk``,
       whichever is longest (136.2 ns at nominal periods)
     - The core leaves reset at the third ``core_clk`` edge after the
       release, or the fourth if the release meets an edge. Restart requests
       follow after the hold-off, ``HOLDOFF`` x 1024 core cycles and never
       fewer than 12,288 (104.6 us).
   * - ``hresetn``
     - ``hclk``
     - 4 ``hclk`` and 8 ``core_clk`` cycles (80 ns)
     - ``hreadyout`` stays low for two ``hclk`` cycles, so a transfer in the
       first cycle waits and is then taken. This holds where ``hready`` is
       this slave's ``hreadyout``. On a bus with other slaves, start no
       transfer to the block in these two cycles.
   * - ``rx_rst_n<i>``
     - ``rx_clk<i>``
     - 8 ``rx_clk<i>`` and 8 ``core_clk`` cycles (68.1 ns)
     - The receiver ignores what it captures at the first ``rx_clk<i>`` edge
       after the release, or the first two if the release meets an edge. The
       first SOF after that starts a frame.

At power-up, start all clocks, assert all three kinds of reset, hold each for
at least its minimum length and release them. The SerDes drives ``rx_rst_n<i>``
and holds it low while its receiver is unlocked. A receive clock that is
stopped in that time holds the receive side of its lane in reset until the
clock runs again. In test mode all synchronized resets are held inactive, and
you must hold ``core_rst_n``, ``hresetn`` and all four ``rx_rst_n<i>`` high
during shift, because the synchronizer registers are cleared directly from the
pins and are part of the chains.

Scan
====

The block has 20 scan chains of IHP scan flops, shifted at 25 MHz from
``test_clk``. Each chain runs from ``scan_in[c]`` to ``scan_out[c]`` and holds
the registers of one functional clock, so no lockup latches are needed.

.. list-table:: Scan chains
   :header-rows: 1
   :widths: 20 18 30 32

   * - Chains
     - Level
     - Functional clock
     - Registers in each
   * - 4i and 4i+1
     - lane *i*
     - ``rx_clk<i>``
     - 335
   * - 4i+2 and 4i+3
     - lane *i*
     - ``core_clk``
     - 1,588 and 1,587
   * - 16, 17 and 18
     - top
     - ``core_clk``
     - 3,123, 3,123 and 3,122
   * - 19
     - top
     - ``hclk``
     - 249

That is 24,997 scan flops, 3,845 in each lane and 9,617 in the top. The longest
chain takes 3,123 shift cycles, 124.9 us at 25 MHz. The lengths are those that
``make scan-sim`` traced on the routed top of top-25 after its second ECO, and
the same run shifted a pattern through all 20 chains with no mismatched or
unknown bit.

.. list-table:: Shift settings
   :header-rows: 1
   :widths: 30 70

   * - Pin
     - Value in shift
   * - ``test_mode``
     - 1, static. Selects ``test_clk`` at every clock root and holds every
       synchronized reset inactive.
   * - ``scan_en``
     - 1. Also opens every clock gate.
   * - ``test_clk``
     - 25 MHz (40 ns)
   * - ``core_clk``, ``hclk``, ``rx_clk0`` to ``rx_clk3``
     - 0
   * - ``core_rst_n``, ``hresetn``, ``rx_rst_n0`` to ``rx_rst_n3``
     - 1
   * - ``scan_in``, ``scan_out`` and all other ports
     - input and output delay 12 ns, 30% of the period, from the mean
       ``test_clk`` arrival

The shift mode is written in ``flow/wexford_mte/shift.sdc``. Of the scan modes,
only shift is constrained and simulated. A capture cycle with ``scan_en`` at 0
is timed by neither mode, and you must time it yourself before you use it on a
tester.

SerDes timing view
==================

Each lane faces one SerDes macro. The block is built to a black-box timing view
of that macro, the Liberty cell ``mte_serdes`` at the slow and the fast corner
(``flow/serdes/mte_serdes_slow.lib`` and ``mte_serdes_fast.lib``, written by
``make serdes-views``). The SerDes that you place must meet it. The budgets are
the same at both corners. Where the requirements give no figure, the view takes
that of the constraints, and the table marks it as assumed. You must keep each
assumed figure or agree another with the SerDes supplier.

.. list-table:: SerDes view
   :header-rows: 1
   :widths: 40 22 38

   * - Figure
     - Value
     - Source
   * - ``rx_data<i>`` and ``rx_k<i>`` after ``rx_clk<i>`` at the pin
     - 3.2 ns, earliest and latest
     - requirements (earliest and latest alike from the architecture plan)
   * - ``tx_data<i>``, ``tx_k<i>`` and ``tx_valid<i>`` setup before the
       ``core_clk`` edge at the SerDes
     - 3.4 ns
     - requirements
   * - The same, hold after the edge
     - 0 ns
     - assumed
   * - ``tx_ready<i>`` after the ``core_clk`` edge at the SerDes
     - 0 to 3.4 ns
     - 3.4 ns from the architecture plan, 0 ns assumed
   * - ``rx_rst_n<i>`` after ``rx_clk<i>``
     - 0 ns, then asynchronous
     - assumed. The 6.0 ns bound into the reset synchronizer is the
       architecture plan's.
   * - ``core_clk`` at the SerDes transmit clock
     - the reference arrival of ``core_clk`` (see below)
     - assumed
   * - Output drive, and the load of the ``tx_*`` inputs
     - ``sg13g2_buf_8`` for ``rx_clk<i>``, ``sg13g2_buf_2`` for data, 10 fF
     - the drivers and load that the constraints assume
   * - Fast corner
     - 1.32 V, -40 C
     - assumed, the fast corner of the kit's cells

The receive budget counts from ``rx_clk<i>`` at the block pin. The wires from
the SerDes to the receive pins must therefore keep ``rx_data<i>`` and
``rx_k<i>`` in step with ``rx_clk<i>``. The transmit budgets count from the
reference arrival of ``core_clk``, and your ``core_clk`` must reach the
transmit clock of each SerDes at that reference. The budgets hold at the block
pins, and the wires between a SerDes and the block come out of the slack below.

``make serdes-timing`` times the SerDes ports twice on the routed top of
top-25 after its second ECO, once with the constraints of the block (budget)
and once with the four SerDes views in place (view). It is the last step of
``make signoff``, which fails where it fails. The table gives the worst of the
four lanes in the functional mode, in ns, from that run. The run record
"SerDes timing view and port budgets" gives the method and the shift mode.

.. list-table:: SerDes port slack, top-25 after its second ECO
   :header-rows: 1
   :widths: 16 20 16 16 16 16

   * - Corner
     - Ports
     - Setup, budget
     - Setup, view
     - Hold, budget
     - Hold, view
   * - slow
     - receive
     - 4.430
     - 4.437
     - 2.416
     - 2.420
   * - slow
     - transmit
     - 2.793
     - 2.423
     - 1.020
     - 0.650
   * - fast
     - receive
     - 4.544
     - 4.547
     - 2.806
     - 2.808
   * - fast
     - transmit
     - 3.935
     - 3.767
     - 0.491
     - 0.323

With the view in place, transmit setup and hold are less than with the budget
by the clock spread of the reference register (0.370 ns at slow, 0.168 ns at
fast), which the budget does not see. The budget times setup from the late
arrival of the reference and hold from its early arrival, while a SerDes
clocked like that register captures at the early arrival for setup and at the
late one for hold. The ECO repairs the ``tx_*`` outputs to 0.45 ns of
hold beyond the budget's 0 ns to cover that spread, and transmit hold with the
view passes at both corners. The late arrival of ``core_clk`` at the
transmit clock of each SerDes must still lie within 1.020 ns (slow) and
0.491 ns (fast) of the early arrival of the reference register, which is the
transmit hold slack of the budget. Where it arrives later, you must give the
``tx_*`` outputs the difference as extra hold margin.

AXI4-Stream and AHB-Lite port timing
====================================

The functional mode is written in ``flow/wexford_mte/func.sdc``. Every budget
except those of the SerDes receive inputs and the resets counts from the clock
at a reference register whose arrival is nearest the mean of its clock, not
from the clock pin. Clock the registers that face the block so that their clock
arrives that much after the block clock pin, or take the difference from your
share of the budget.

.. list-table:: Reference clock arrival after the clock pin
   :header-rows: 1
   :widths: 25 25 25 25

   * - Clock
     - Slow (1.08 V, 125 C)
     - Typical (1.2 V, 25 C)
     - Fast (1.32 V, -40 C)
   * - ``core_clk``
     - 3.691 ns
     - 2.355 ns
     - 1.614 ns
   * - ``hclk``
     - 4.091 ns
     - 2.575 ns
     - 1.734 ns
   * - ``test_clk``, shift
     - 4.044 ns
     - 2.555 ns
     - 1.754 ns

These are the reference arrivals, without the OCV derate, in the whole
sign-off run of top-25 after its second ECO, read from the timing report of each
mode and corner. They move whenever the clock tree is rebuilt, and the
hand-off SDC names the reference register that it chose with
``-reference_pin``.

.. list-table:: Port budgets, functional mode
   :header-rows: 1
   :widths: 26 12 20 20 22

   * - Ports
     - Clock
     - Input delay, max and min
     - Output delay, max and min
     - Worst setup (slow) and hold (fast) slack in the sign-off run of top-25
       after its second ECO
   * - ``s_axis_tdata``, ``s_axis_tkeep``, ``s_axis_tlast``,
       ``s_axis_tvalid``, ``m_axis_tready``
     - ``core_clk``
     - 4.3 ns, 0 ns
     -
     - +0.187 ns, +0.448 ns
   * - ``s_axis_tready``, ``m_axis_tdata``, ``m_axis_tkeep``,
       ``m_axis_tlast``, ``m_axis_tvalid``
     - ``core_clk``
     -
     - 4.3 ns, 0 ns
     - +0.882 ns, +0.086 ns
   * - ``hsel``, ``haddr``, ``htrans``, ``hwrite``, ``hsize``, ``hburst``,
       ``hprot``, ``hwdata``, ``hready``, ``hresetn``
     - ``hclk``
     - 9.0 ns, 0 ns
     -
     - +2.700 ns, +0.768 ns
   * - ``hreadyout``, ``hresp``, ``hrdata``, ``irq``
     - ``hclk``
     -
     - 9.0 ns, 0 ns
     - +0.273 ns, +0.195 ns

The slacks are read from the endpoint list of that run, which keeps the worst
path of each endpoint. The input figures are therefore those of the worst
endpoints whose worst path starts at one of the ports. The top's ECO puts one
to three delay cells at each register that the AXI4-Stream inputs reach with
little hold margin (95 registers and 159 cells on top-25), for the shift hold
that flat timing counts from a mean clock arrival that includes the lanes'
registers. The worst setup slack left at the AXI4-Stream inputs is that of
``m_axis_tready`` into ``u_egress.count[1]``.

A budget of 4.3 ns gives your logic 4.3 ns of the 8.51 ns period on its side of
the pin, and the block takes the rest. A minimum of 0 ns means that your inputs
must hold until the reference edge, and that the block outputs do not change
before it. The constraints assume that each input is driven by ``sg13g2_buf_2``
and that each output drives 10 fF. You should therefore place a buffer of that
size next to each pin.

The worst output path of the AHB-Lite port runs from ``hresetn`` to
``hreadyout``, which is held high while ``hresetn`` is asserted. It is timed
with 9 ns at each end of the 20 ns period and has 0.273 ns left at the slow
corner in top-25's sign-off run. ``hresetn`` reaches
``core_clk`` only through an ``hclk`` register that it clears, so every path
from it is timed in ``hclk``. ``core_rst_n`` and ``rx_rst_n<i>`` are timed
only into their synchronizers, within 6.0 ns. The order of beats, the handshakes and the
registers are given in the interface guide under AXI4-Stream and AHB-Lite
registers.

Open items
==========

The top is not signed off. Its whole sign-off run on top-25 after its second
ECO at 5dc6c0a (``signoff run`` with ``--record``) passed routing, DRC, LVS,
antennas, timing in both modes at every corner, clocks, crossings, electrical,
power, IR drop and mutants among its 28 passing checks. Sign-off's function
checks at 91506b1, with the locked top testbench that compares
``cum_ack`` per link, pass the bench, the gate-level runs on the synthesized
and final netlists, coverage and mutants, so that only the die-area goal is
open. Flat timing on the same database passes in both modes at both corners
(func setup +0.066 ns at the slow corner and hold +0.001 ns at the fast
corner, shift hold +0.001 ns at the fast corner), the loss-detection loop
included (7.811 to 8.225 ns against 8.51 ns at the slow corner). Of the
project's own checks on that database, only the ``core_clk`` skew and the
starting utilization of the top fail. The run record "top-25: the hold-off
floor and the always-on branch" gives the stages and figures. Every row below
except the Liberty input setup and the status-frame answer stands in
``signoff/pending`` with its figure. The hand-off views are made from this
database.

Sign-off's antenna check reads a lane as its abstract and an SRAM as its LEF,
so it sees neither the gates inside a lane nor an SRAM's own wire. Read flat
by the strict deck that ``make antenna-strict`` runs, top-25's GDS breaks the
technology LEF's ratio of 200 on 29 nets, up to 504 on Metal4 at
``u_lane2/ack_rx_up[1]`` (a reading of its last rebuild, whose database is
gone, not repeated by the make target). The flow now puts a guard diode
beside each gate that a level's input drives, beside each macro input and
beside each gate that a lane output drives (``flow/lib/diodes.tcl``), and
each ECO round gives the gates that it adds on such nets a diode of their
own. The lane rebuilt so, with a hold touch-up after its ECO, lane-13, gives
SIGNOFF PASS and reads 200.01 on one gate alone. The top rebuilt on it,
top-27, reads 32 markers on 16 cells after its ECO, 22 of them over
220: 11 hold delay cells that the lane's flow puts on input ports before its
ECO, up to 341.6 on Metal2 with the top's wire on the port (the guard
diode on the same net is joined through Metal3 on the one net read, so it
does not count at Metal2), four top cells at 200.5 to 207.2
and lane-13's gate at 200.01 in every lane. The run record "Guard diodes
and the strict antenna check: lane-11 to 13, top-26, 27" gives the figures. The
antenna faults stay open.

.. list-table:: Open items
   :header-rows: 1
   :widths: 22 50 28

   * - Item
     - Figure
     - Run
   * - Antenna ratios read flat
     - top-25: 29 nets over 200, up to 504. lane-13: 200.01 on one gate
       alone. top-27 after its ECO: 32 markers on 16 cells, 341.6 at
       most on the lanes' hold delay cells on input ports, 207.2 at most on
       top cells
     - the strict deck on top-25, ``make antenna-strict`` on lane-13 and on
       top-27 after its ECO round and after its touch-up
   * - Die area and utilization
     - 9.347 mm2 against the 8.33 mm2 that 52% starting utilization gives.
       The top is built at 42% (40.9% measured), because four floorplans at
       about 52% overflowed global routing (28,836 and more, 7,361 and 6,790),
       nearly all on the horizontal layers, and the 52% outline of the
       current RTL stopped in legalization at its clock stage.
     - top sign-off and ``make utilization`` on top-25 after its second ECO,
       with the trials of top-6, top-12a, top-15 and top-20
   * - Liberty input setup
     - The Liberty views of the lane, and the hand-off Liberty views of the
       top, which ``write_timing_model`` writes the same way, give the setup
       of each input as one figure, whatever the slew at the pin, and without
       the OCV of the paths inside the block. In a trial run of the second ECO
       of top-18 on lane-8 (commit 08d71ca), timing with the lane's view read
       ``send_seq[11]`` into lane 0 at +0.522 ns and flat timing at -0.207 ns,
       0.73 ns apart, behind a slew of 1.15 ns. Keep the slew at the inputs of
       the block low, and time the block flat where the margins are small.
       The top's ECO drives each lane input that has more than 0.5 ns of slew
       and less than 1.5 ns of slack from ``sg13g2_buf_8``.
     - ``make flat-timing`` against timing with the lane's view, trial run of
       the second ECO of top-18
   * - Clock targets
     - ``core_clk`` skew 0.973 ns against 0.7 ns, flat over the top and the
       lanes, with insertion 4.520 ns within 5.1 ns. The registers of the top
       alone set the skew, from ``u_egress.queue_data[103]`` to
       ``u_loss_detect.pick_position[22]``, and each lane spreads 0.516 ns.
     - ``make clock-report``, top-25 after its second ECO
   * - Placed cells
     - About 145,000 (4 x 19,826 in the lanes and 65,659 in the top, with
       clock trees and antenna diodes, without fill) against about 75,000
     - lane sign-off on lane-10, and top sign-off on top-25 after its second
       ECO
   * - Status-frame answer
     - A frame that arrives within 56 core cycles of the lane's last header
       is not taken as the answer to changed status flags. A data frame that
       the peer sent before the copy reached it still is, over any link.
       If that copy was lost, the peer learns the flags only from the next
       header on any link. The Wexford-MTE specification gives the rule under
       Status frames.
     - design review, row AC-12

Building and testing
====================

The project needs the machine's ``signoff`` command, which is its sign-off:
only ``SIGNOFF PASS`` from it signs a level off. It also needs OpenROAD with the
OpenROAD flow scripts (``$FLOW_HOME``), Yosys with its built-in slang reader,
Verilator, Icarus Verilog, KLayout, the IHP SG13G2 kit (``$PDK_ROOT``), Python 3
with pytest, and rumur for the protocol models.

.. list-table::
   :header-rows: 1

   * - Command
     - What it does
   * - ``make check``
     - the test command, run by CI: locked limits, the reference model's unit tests, sign-off's design, bench, mutant and coverage checks of both levels, the second-review bench, the loss-detection unit bench and its fault, the link skew bench, the status answer bench, the port-fault bench, the restart, estimate, hazard and AC-22 benches with a run of each on a copy of the RTL with its fault, the lane through placement with the floorplan check and its fault, and sign-off's early checks of both levels
   * - ``make model``
     - the two protocol models (outside CI, about four minutes)
   * - ``make bench-top``, ``make bench-lane``, ``make bench-review``, ``make bench-clocking``, ``make bench-pair``, ``make bench-loss-detect``, ``make bench-intake``
     - the testbenches alone
   * - ``make bench-skew``
     - four links at line rate with the latest 33 us behind the earliest, spread evenly or one link late, on 2 us and 12 us early fibers: delivery in order, no loss or resend, and 2.5 cycles per beat at ingress and egress (``BENCH_SKEW_ROOT`` builds it on another checkout's RTL)
   * - ``make bench-answer``
     - a lost status frame on one link: a peer frame that ends 26 cycles after the copy left must not answer it and the copy is repeated, while one that ends 89 cycles after a repeat answers and the repeats stop (``BENCH_ANSWER_ROOT`` builds it on another checkout's RTL)
   * - ``make bench-faults``
     - nine runs of the whole top against a scripted peer or a second block, one for each fault seen at the ports: flush of the reorder buffer with a request copy or a stalled egress, a request meeting a status header, HOLDOFF below the link skew, a receiver going down with the gate closed, the SACK block after the last arrival, reserved end codes, and IRQ_STATUS and the session after ``hresetn`` alone (``BENCH_FAULTS_ROOT`` builds it on another checkout's RTL)
   * - ``make bench-restart``
     - seven runs of two blocks at ``HOLDOFF`` 1 over a fiber 33 us longer than the others, with the second end's core reset 0 to 34 us after the first end's request and one end reset soon after bring-up; ``make bench-restart-fault`` runs it on a copy of the RTL without the hold-off floor and passes only if it fails there (``BENCH_RESTART_ROOT`` builds it on another checkout's RTL)
   * - ``make bench-estimate``
     - each link's ``est_rtt`` against the update rule applied to the samples seen at the pins, over four fibers of 200 to 1,500 symbols; ``make bench-estimate-fault`` runs it on a copy of the RTL whose samples lose bit 2
   * - ``make bench-hazard``
     - resends under burst losses and egress back-pressure, back-to-back read-backs, and a resend's release meeting an acknowledgement of the same link sequence in the sequence table; ``make bench-hazard-fault`` runs it on a copy of the RTL whose frame starts skip the table's second-stage in-flight test
   * - ``make bench-ac22``
     - two blocks, the peer's restart request at 24 single-cycle offsets against the block's dispatches, with the first data frames after it and the cells D-1 and D lost (design review, AC-22); ``make bench-ac22-fault`` runs it on a copy of the RTL whose answer takes the sequence from before the dispatch
   * - ``make bench-review-units``
     - the units of rows AC-20 to AC-22 joined as the top joins them; its ``ac22`` run is a listed miss
   * - ``make bench-lane-depths``
     - the lane testbench at every accepted elastic-buffer depth, with each Gray pointer step checked (outside CI)
   * - ``make lane-place``, ``make top-place``
     - each level through placement
   * - ``make lane-final``, ``make lane-eco``, ``make lane-signoff``
     - the lane's clock tree, routing, fill and GDS, its ECO on the routed database, then its whole sign-off run (``SIGNOFF_RECORD=--record`` records its figures)
   * - ``make top-cts``, ``make top-grt``, ``make top-final``, ``make top-eco``, ``make top-signoff``
     - the top's clock tree, global routing, detailed routing (ten passes), fill and GDS, its ECO on the routed database, then its whole sign-off run
   * - ``make flat-timing``, ``make clock-report``, ``make gray-report``
     - flat timing across the levels, clock skew and insertion, and the Gray-bus report flat on the top (``own-timing-faults`` shows each fail)
   * - ``make clock-report-shift``, ``make clock-report-shift-fault``
     - ``test_clk``'s skew and insertion in shift, flat on the top (figures only; the specification sets no limit), and its fault case (the func constraints, without ``test_clk``)
   * - ``make idle-power``, ``make tm2-spacing``, ``make utilization``
     - the idle-power ratio, the TopMetal2 spacing rule and utilization per level (``own-layout-faults``)
   * - ``make antenna-strict``, ``make antenna-strict-faults``
     - antenna ratios on each level's GDS read flat, macros included, with a diode or driver counted only from the metal that joins it, and the cells under each marker; over half an hour on the top. The fault runs need no database
   * - ``make reset-sim``, ``make scan-sim``
     - the four-state reset simulation and the scan shift simulation (``own-sim-faults``)
   * - ``make serdes-timing``, ``make serdes-timing-fault``, ``make serdes-views``
     - the top's SerDes ports against the SerDes views, its fault case, and the views written again
   * - ``make handoff``, ``make handoff-lane-check``
     - the hand-off views, and the lane abstract against the routed lane
   * - ``make signoff``
     - every level from a clean checkout to GDS, both whole sign-off runs and the checks above, with a tally; it fails where any of them fails

Build output goes to ``build/``, which starts empty. ``mk/backend.mk`` names the
database of each level that sign-off, the own checks and the hand-off read
(``LANE_SIGNED``, ``TOP_SIGNED``). ``make check`` took 18 minutes in a fresh clone
with an empty HOME (dcdf662, ``.ci/run``), against the 20-minute aim, with the flow's steps
run beside the function checks, and 23 minutes on 4acf9bc, with the loss-detection unit bench
added, while a whole build ran on the same machine, and 23.5 minutes on 0d027b9 beside a top ECO;
the top's mutant check alone took 16 minutes on eight threads. Since b25d5e5 the function checks
take the cores that the flow's steps leave free (11 of 15 here), and ``make check`` took 20.9
minutes in a fresh clone with an empty HOME beside the lane routing of a clean ``make signoff``;
the top's bench runs take 50 s together, against sign-off's advice of 40 s, and they set the
mutant check's time. ``.ci/run`` took 14.7 minutes (880 s) at 9d5ccab in a fresh clone with an
empty HOME, with no build beside it. At 7a30b10, with the hold-off floor's longer session starts and the
estimate, hazard and AC-22 benches, ``make check`` took 57 minutes in a fresh clone on five
function threads beside a whole sign-off run; the AC-22 bench alone takes 144 s.

.. list-table::
   :header-rows: 1

   * - Folder
     - Contents
   * - ``doc/``
     - specification, interface guide, integration guide, design-review table
   * - ``rtl/``
     - RTL: ``common/`` wrappers and package, ``lane/``, ``top/``
   * - ``tb/``
     - testbenches
   * - ``model/``
     - Murphi models, Python reference model and vector generator
   * - ``tests/``
     - reference model tests, generated vectors and fault inputs (``cases/``), fault scripts
   * - ``flow/``
     - constraints by level and mode, Tcl flow library, per-level setup, floorplan, grid, clock and ECO files, SerDes views
   * - ``signoff/``
     - sign-off configurations, locked limits, pending items
   * - ``runs/``
     - run index and records, layout pictures
   * - ``scripts/``
     - the project's own checks and the hand-off scripts

Known weaknesses
================

These weaknesses were found and are not yet fixed.

- ``scan_in[19]``, which shift counts from the test clock and so earlier
  than func does, is taken early only by the ECO, not yet by the flow's SDC.
- The top's ECO and its routing stage each add the same 20% ratio margin to
  ``repair_antennas`` (``flow/wexford_mte/eco.tcl``, ``flow/wexford_mte/route.tcl``).
- Legalization takes some guard diodes away from their gates: on lane-11, 33
  of 375 stood more than 20 um from their input buffer (worst 43.1 um); on
  top-27, 876 of 3,322, most beside the lanes' pins (worst 175.8 um). Such a
  diode counts only from the metal that joins it. ``make antenna-strict`` is
  the check that holds them.
- The lane's own hold repair puts delay cells (gate area 0.1092 um2) on input
  ports, and a guard diode on the same net does not bring them under the
  ratio at Metal2 once the top's wire joins the port (top-27: up to 341.6):
  the router may join the diode through Metal3, as on ``ack_map[5]``. Nothing
  in the flow makes it join a diode below the layer of the gate's wire.
- The strict antenna check reads a few gates just over 200 (lane-13's
  ``output3663`` at 200.01, four of top-27's cells at 200.5 to 207.2) that
  the ECO's margin round, repairing what ``check_antennas`` reads over 160,
  leaves. The two readings of those nets differ by a fifth or more; the
  cause was not traced.
- The lane's timing view gives each input's setup as one figure, whatever
  the slew at the pin, and without the OCV of the lane's own paths, so the
  top's timing reads lane inputs up to 0.73 ns better than flat timing (the
  trial ECO of 08d71ca, ``send_seq[11]`` into lane 0 behind a 1.15 ns slew). The second ECO drives such inputs from ``sg13g2_buf_8`` and repairs
  the lanes' inputs with 0.5 ns of extra margin, and flat timing is the check
  that holds them. The top's own hand-off Liberty is written the same way.
- Flat timing and sign-off count the port budgets from different mean clock
  arrivals (flat timing's mean includes the lanes' registers, 0.40 ns earlier
  at the fast corner in shift). The third ECO meets both by delay cells at
  the registers behind the AXI4-Stream inputs, which took the inputs' setup
  slack at sign-off from +0.670 ns to +0.271 ns (``s_axis_tdata[29]``).
- On the RTL of 0bb21d5, before the lane chains, top mutants 13, 16, 23 and
  110 survived sign-off's mutant check, and none of them could change what
  the top's ports show (``runs/mutant_tests.rst``). On the RTL of 884a0e8
  sign-off's function checks at 5c57126, with the estimate and hazard
  benches, catch 27 of the 30 mutants drawn and 18 of the 20 in control
  logic. Three survive. No port shows the reset of the core's copy of
  ``GATE_IDLE``, because the configuration copy replaces it 13 to 16 cycles
  after a core reset while the hold-off keeps the block busy for 12,288
  cycles. Reorder bank 2's read enable held during writes changes only read
  data that egress never captures. The read-back buffer's cell-length limit
  held open adds a grant that meets a real beat only when a lane refuses
  beat 0 for several cycles, which no short run reached. At a release only
  the locked top testbench counts, and it alone catches 76.7%.
- ``make bench-skew`` passes all four runs since f582b00, at 2.34 to 2.35
  cycles per beat with no drop or resend. On 12 us early fibers the spray had
  taken a link's round trip as 0 until its first sample and as an eighth of it
  after, so the late links took too many cells in the first round trip; it now
  starts each link's round trip at its first sample and keeps new cells off a
  link without one (``runs/skew_window.rst``).
- The restart bench (``make bench-restart``) repeats the two-block setup of
  the pair and faults benches.
- The clocking and pair benches repeat much of the main bench's setup code.
- The lane's and the top's clock stages (``flow/mte_lane/clock.tcl``,
  ``flow/wexford_mte/clock.tcl``) each carry the same search for clock gates
  that drive far or slow loads, with their own thresholds.
