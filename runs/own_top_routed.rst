==========================================
The project's own checks on the routed top
==========================================

The project's own checks were run on the routed top of top-11f
(``build/wexford_mte/final.odb``, commit f15649b, 478 router violations left
around the sequence table, no repair after the clock tree) and the ECO'd
lane, in one tally (``scripts/run_steps.sh own utilization tm2-spacing
reset-sim scan-sim flat-timing clock-report gray-report idle-power``):

.. code-block:: text

   own: 4 passed, 4 failed ( utilization scan-sim flat-timing clock-report )

The scan shift simulation failed on the top's three ``core_clk`` chains
because the chain tracer stopped on the routed tree, not because a chain was
broken: it followed at most 32 cells and no delay cells, and the routed
``core_clk`` tree has longer trunks and the delay cells that balance its
branches ("chain 16: mixes the clocks {} core_clk"; with no length traced,
the simulation shifted too few cycles for the 2,800-register chains and
compared unknown bits). The tracer in ``scripts/scan_sim.tcl`` now follows
any depth of buffers, inverters, delay cells, clock gates and muxes, and
``make scan-sim`` then passed at both levels (d7e742f and this change):

.. code-block:: text

   scan-sim: chain 16: length 2800, as traced; 5728 bits compared, none mismatched or unknown
   scan-sim: chain 18: length 2798, as traced; 5728 bits compared, none mismatched or unknown
   scan-sim: chain 19: length 245, as traced; 5728 bits compared, none mismatched or unknown
   scan-sim: wexford_mte: pass (417 s, routed database)

Flat timing
===========

``make flat-timing``: the top's final netlist with its own extraction and
each lane instance as the ECO lane's netlist with its SPEF, both modes, slow
and fast.

.. code-block:: text

   FIGURE setup_func_slow: WNS -3.098 ns, TNS -807.579 ns, 1075 failing endpoints
   FIGURE hold_func_slow: WNS -0.183 ns, TNS -0.190 ns, 2 failing endpoints
   FIGURE hold_func_fast: WNS -0.149 ns, TNS -0.904 ns, 39 failing endpoints
   FIGURE hold_shift_slow: WNS -0.859 ns, TNS -9.576 ns, 56 failing endpoints
   FIGURE hold_shift_fast: WNS -0.505 ns, TNS -9.562 ns, 135 failing endpoints
   FIGURE loss_loop_u_lane0_slow: 10.485 ns of 8.51 (budget 7.0), slack -1.975 ns, lane side 1.517 ns, top side 7.954 ns
   FIGURE loss_loop_u_lane1_slow: 8.968 ns of 8.51 (budget 7.0), slack -0.458 ns, lane side 0.780 ns, top side 7.242 ns
   FIGURE loss_loop_u_lane2_slow: 9.531 ns of 8.51 (budget 7.0), slack -1.021 ns, lane side 1.057 ns, top side 7.542 ns
   FIGURE loss_loop_u_lane3_slow: 9.603 ns of 8.51 (budget 7.0), slack -1.093 ns, lane side 0.468 ns, top side 8.179 ns

Setup in ``shift`` meets at both corners (+0.403 ns slow). The loss loop no
longer closes the cycle on the routed top: its top side grew from 6.24 to
6.69 ns on top-8's clock-tree database to 7.24 to 8.18 ns, with
``mte_loss_detect`` at the east end of the strip and no repair after the
tree.

Clock trees, slow corner
========================

``make clock-report``:

.. code-block:: text

   FIGURE clock_core_clk_slow: 20814 registers, skew 0.737 ns, insertion 5.689 ns, mean 5.253 ns (limits 0.7 and 5.1 ns)
   FIGURE clock_core_clk_top_slow: 8398 registers, skew 0.576 ns, insertion 5.689 ns, mean 5.441 ns
   FIGURE clock_core_clk_u_lane0_slow: 3104 registers, skew 0.325 ns, insertion 5.278 ns, mean 5.097 ns
   FIGURE clock_rx_clk0_slow: 670 registers, skew 0.108 ns, insertion 1.998 ns (limits 0.5 and 2.7 ns)
   clock_tree_report: core_clk at 14 SRAM clock pins: 5.119 to 5.876 ns

Routed, the ``core_clk`` tree is 0.53 ns slower than on top-8's estimated
wires and its skew 0.737 ns, over both limits. The ``rx_clk`` trees (inside
the lanes) meet theirs.

Gray buses, idle power, TopMetal2, utilization, reset
=====================================================

.. code-block:: text

   FIGURE gray_u_elastic_buffer.write_gray_slow: spread 0.115 ns, delay 0.476 ns
   FIGURE gray_u_elastic_buffer.read_gray_slow: spread 0.076 ns, delay 0.457 ns
   FIGURE gray_u_elastic_buffer.write_gray_fast: spread 0.051 ns, delay 0.201 ns
   FIGURE gray_u_elastic_buffer.read_gray_fast: spread 0.033 ns, delay 0.192 ns
   idle-power: final flat slow: idle 7.961 mW over workload 114.349 mW is 7.0%, meets 15.0%
   idle-power: final flat typ: idle 9.910 mW over workload 144.133 mW is 6.9%, meets 15.0%
   tm2-spacing: build/wexford_mte/final.gds: 0 parts wider than 5.0 um; PASSED
   utilization: wexford_mte    40.7% at the start, 47.7% final (target 52.0% +/- 2.0 at the start)
   utilization: mte_lane       53.3% at the start, 62.0% final
   reset-sim: 7 runs, 0 failed

The Gray-bus report measures the two buses of the lane, which all four lane
instances share as one layout; it was not run flat over the four instances.
Idle power was read on the final netlists of the top and the four lanes with
their parasitics (99.8% of nets annotated, 929 nets without RC).

top-18 after its ECO
====================

The own checks on the top after its ECO (``build/wexford_mte/eco.odb``,
commit ce33ac4's ECO on top-18) and the ECO'd lane-8, one ``make`` target
at a time:

.. code-block:: text

   utilization   FAIL  mte_lane 53.2% at the start, 62.4% at the end; wexford_mte 40.8% and 49.5%
   tm2-spacing   pass
   gray-report   pass  spread 0.141 ns, delay 0.479 ns at slow; 0.060 ns, 0.201 ns at fast
   clock-report  FAIL  core_clk skew 1.800 ns (0.7), insertion 5.600 ns (5.1); the top's own
                       registers 0.714 ns (top-16: 1.116 ns), each lane 1.662 ns; rx_clk 0.111 ns, 1.969 ns
   flat-timing   FAIL  see below

Flat, the loss loop now takes 8.434 to 8.516 ns at the slow corner against
8.51 ns (top-16: 8.742 to 9.105 ns): lane 0 misses by 0.001 ns and lane 2 by
0.006 ns, lanes 1 and 3 meet by 0.076 and 0.046 ns. The top side is 7.29 to
7.79 ns. The other flat misses are paths that the lane's timing view does
not carry and that flat timing counts against the mean arrival of every
register, the lanes' included:

- func, slow: ``core_reset_stage`` into the lanes' ``sack_*`` registers'
  resets, -0.420 ns on 53 endpoints (sign-off, with the lane's view, passes
  recovery at +0.240 ns);
- shift: ``scan_in[17]`` into ``u_egress.word_data[12]``, -0.254 ns at slow
  and -0.181 ns at fast, and the AXI4-Stream inputs into the segmenter's
  input registers at fast (-0.123 ns, 40 endpoints in all), which sign-off
  passes in shift;
- func, fast: the same ``scan_in[17]`` path, -0.008 ns.

``make idle-power`` passes: idle 7.152 mW over a workload of 119.109 mW is
6.0% at the slow corner, and 8.863 over 150.209 mW is 5.9% at the typical
one, with 99.7% of the top's standard-cell pins and 99.8% of the lanes'
annotated from simulation; the 13 SRAMs are left out of both figures.

``make serdes-timing`` passes in both modes at both corners: the SerDes
ports timed against the SerDes views agree with the SDC budgets once the
transmit reference register's clock spread (0.473 ns slow, 0.214 ns fast)
is counted; transmit hold with the view is -0.336 ns slow and -0.166 ns fast
(``serdes_timing.rst``). ``make scan-sim`` shifts all 20 of the top's chains
(the longest traced at 2,812 registers) and the lane's four, with no
failure, and ``make reset-sim`` passes its seven runs (102,526 samples
checked on the top's netlist, none unknown). ``make tm2-spacing`` passes.

top-18 after its second ECO
===========================

The own checks on the top after its second ECO (``build/wexford_mte/eco.odb``,
the ECO of commit 4011fb1 on top-18) and the ECO'd lane-8, one ``make``
target at a time:

.. code-block:: text

   flat-timing   FAIL  func: setup +0.056 ns, hold +0.158 ns (slow), +0.022 ns (fast);
                       loss loop 8.234 to 8.390 ns (slack +0.120 to +0.276 ns);
                       shift: hold -0.014 ns (slow, 1 endpoint), -0.122 ns (fast, 39)
   utilization   FAIL  mte_lane 53.2% at the start, 62.4% at the end; wexford_mte 40.8% and 49.5%
   serdes-timing pass  transmit hold with the view +0.778 ns (slow), +0.296 ns (fast)
   gray-report   pass  spread 0.141 ns, delay 0.479 ns at slow; 0.060 ns, 0.201 ns at fast
   clock-report  FAIL  core_clk skew 1.801 ns (0.7), insertion 5.601 ns (5.1); the top's own
                       registers 0.711 ns, each lane 1.662 ns; rx_clk 0.111 ns, 1.968 ns
   idle-power    pass  6.0% at slow (7.152 over 119.155 mW), 5.9% at typ; 99.7% and 99.8% annotated
   reset-sim     pass  7 runs, 102,526 samples checked on the top's netlist, none unknown
   scan-sim      pass  20 of the top's chains (longest traced 2,812) and the lane's 4
   tm2-spacing   pass

Flat, the loss loop now closes in every lane, with 0.120 ns to spare in
lane 2, and recovery from ``core_reset_stage`` into the lanes' resets passes,
since the ECO drives every slow lane input from ``sg13g2_buf_8`` and repairs
the lanes' inputs and the loss loop with extra margin (``top_backend.rst``,
The top's second ECO on top-18). The only flat misses left are shift hold
checks from the AXI4-Stream inputs into the D pins of the segmenter's input
registers (``s_axis_tdata[25]`` into ``u_segmenter.in_data[25]`` is the
worst). Flat timing counts shift from ``test_clk``'s mean arrival over every
port register of the flat netlist, the lanes' included, which lies 0.40 ns
before sign-off's mean at the fast corner, and sign-off passes these paths.

top-18 after its third ECO
==========================

The own checks on the top after its third ECO (``build/wexford_mte/eco.odb``,
the ECO of commit 240c4b2 on top-18) and the ECO'd lane-8, in one tally
(``scripts/run_steps.sh own flat-timing clock-report clock-report-shift
gray-report idle-power tm2-spacing utilization reset-sim scan-sim
serdes-timing``, 58 minutes beside the top's sign-off run):

.. code-block:: text

   own: 8 passed, 2 failed ( clock-report utilization )

   flat-timing   pass  func: setup +0.029 ns, hold +0.158 ns (slow), +0.022 ns (fast);
                       loss loop 8.223 to 8.398 ns (slack +0.112 to +0.287 ns);
                       shift: setup +0.724 ns (slow), hold +0.158 ns (slow), +0.022 ns (fast)
   clock-report  FAIL  core_clk skew 1.801 ns (0.7), insertion 5.603 ns (5.1); the top's own
                       registers 0.711 ns, each lane 1.662 ns; hclk 0.221 ns, 5.331 ns;
                       rx_clk 0.111 ns, 1.968 ns
   clock-report-shift  test_clk (figures only) skew 3.020 ns, insertion 5.949 ns, mean 4.552 ns;
                       the top's own registers 1.125 ns, mean 5.187 ns
   gray-report   pass  spread 0.141 ns, delay 0.479 ns at slow; 0.060 ns, 0.201 ns at fast
   idle-power    pass  6.0% at slow (7.152 over 119.170 mW), 5.9% at typ; 99.7% and 99.8% annotated
   tm2-spacing   pass
   utilization   FAIL  mte_lane 53.2% at the start, 62.4% at the end; wexford_mte 40.8% and 49.6%
   reset-sim     pass  7 runs, 102,526 samples checked on the top's netlist, none unknown
   scan-sim      pass  20 of the top's chains (longest traced 2,812) and the lane's 4
   serdes-timing pass  transmit hold with the view +0.778 ns (slow), +0.296 ns (fast)

Flat timing now passes in both modes at both corners. The ECO delayed each
register that the AXI4-Stream inputs reach with little hold margin at its
own pin (``top_backend.rst``, The top's third ECO on top-18), so the shift
hold misses of the second ECO (-0.122 ns fast, -0.014 ns slow) are gone;
the worst shift hold left is +0.022 ns at the fast corner, inside the lanes
(``u_tx_queue.head_base[4]`` into an SRAM address), as in func. The worst flat setup, +0.029 ns, is the reorder SRAM's
read into ``u_reorder.bank_rdata[46]``.
