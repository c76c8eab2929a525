=========
Run index
=========

Each row is one flow run that decided something, failed ones included. Slack
is setup at the slow corner (1.08 V, 125 C) with 5% OCV and the clock
uncertainties, and hold is before hold repair unless the stage says otherwise.
Placement figures use ideal clocks and estimated wires. Overflow and DRC are
blank until a level is routed. The records beside this file give the causes
and fixes.

.. list-table::
   :header-rows: 1
   :widths: 14 12 10 9 9 8 8 8 22

   * - Run
     - Stage
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Cells
     - Cell area, utilization
   * - lane-1 (edbee10)
     - placement
     - -1.44
     - -44.4
     - -0.65
     -
     -
     - 17,567
     - 355,697 um2, 55.3%
   * - lane-2 (c6cc696)
     - placement
     - +0.11
     - 0
     - -0.68
     -
     -
     - 21,244
     - 420,462 um2, 55.2%
   * - lane-3 (7177cf0, depth 8)
     - placement
     - +0.24
     - 0
     - -0.64
     -
     -
     - 18,839
     - 55.0%
   * - lane-4 (5e8a3fb)
     - placement
     - +0.42
     - 0
     - -0.41
     -
     -
     - 18,775
     - 370,517 um2, 55.0%
   * - lane-4 (5e8a3fb)
     - global route
     - +0.13
     - 0
     - +0.05 (fast, repaired)
     - 0
     -
     - 21,079
     - 455,846 um2, 61.9%
   * - lane-4 (5e8a3fb)
     - routed, GDS
     - +0.52
     - 0
     - -0.08 (slow), -0.04 (fast)
     - 0
     - 0 (router)
     - 21,100
     - 455,961 um2, 62.0%
   * - top-1 (97418f2)
     - placement
     - -20.8
     -
     -
     -
     -
     -
     -
   * - top-2 (97418f2)
     - placement
     - -2.93
     - -1,722
     - -0.70
     -
     -
     - 52,557
     - 880,278 um2, 82.5%
   * - top-3 (working RTL, 07:10)
     - placement
     - -0.25
     - -6.79
     - -0.68
     -
     -
     - 59,143
     - 1,016,483 um2, 74.6%
   * - top-4 (7713061)
     - placement
     - -0.04
     - -0.11
     - -0.68
     -
     -
     - 61,895
     - 1,022,015 um2, 74.3%
   * - top-5 (5e8a3fb)
     - placement
     - -0.16
     - -0.53
     - -0.68
     -
     -
     - 56,095
     - 972,116 um2, 46.9% of the top's own core
   * - lane-4 ECO (50adb09)
     - routed, ECO, GDS
     - +0.12
     - 0
     - +0.025 (fast, sign-off)
     - 0
     - 260 NW.b1
     - 21,138
     - 456,391 um2
   * - lane-5 (bdf33b8)
     - routed, ECO, GDS, SIGNOFF PASS
     - +0.24
     - 0
     - +0.022 (sign-off)
     - 0
     - 0
     -
     - 457,818 um2
   * - lane-6 (106b900, RTL of AC-8)
     - routed, ECO, sign-off run (SIGNOFF FAIL)
     - -0.03
     - -0.03
     - +0.004 (sign-off)
     - 0
     - 0
     -
     - 470,640 um2
   * - lane-7 (e5b294f, round-trip fix)
     - routed
     - -0.74
     - -1.66
     - +0.01 (fast)
     - 0
     - 0
     -
     -
   * - lane-7 (5a77a65)
     - ECO, GDS, sign-off run (SIGNOFF FAIL on slack alone)
     - -0.32
     -
     -
     -
     -
     -
     -
   * - top-6 (1d900ae)
     - placement
     - -1.12
     - -10.1
     - -0.71
     -
     -
     - 56,683
     - 978,524 um2, 50.5% of the top's own core
   * - top-6 (905e3e4)
     - clock tree
     - -0.86
     - -33.1
     - +0.04
     -
     -
     - 61,740
     - 1,154,356 um2
   * - top-6 (905e3e4)
     - global route, failed
     -
     -
     -
     - 32,335; 28,836
     -
     -
     -
   * - top-7 (routability mode)
     - placement; clock tree failed (DPL-0036)
     - -2.15
     - -937
     - -0.64
     - 79,424 (probe)
     -
     - 58,803
     - 1,015,656 um2
   * - top-8 (a584df9)
     - placement
     - +0.01
     - 0
     - -0.68
     -
     -
     - 54,697
     - 949,811 um2, 40.7% of the top's own core
   * - top-8 (a584df9)
     - clock tree
     - -0.16
     - -0.50
     - +0.05
     -
     -
     -
     -
   * - top-8 (bc346ce)
     - global route
     - -1.94
     - -459
     - -0.30
     - 293
     -
     - 61,828
     - 1,128,540 um2
   * - top-8 (bc346ce)
     - detailed route, stopped
     -
     -
     -
     -
     - 39,595 (router, third pass)
     -
     -
   * - top-9 (band 250 um)
     - global route
     - -4.00
     - -818
     - -0.53
     - 1,174
     -
     - 59,530
     - 1,118,088 um2
   * - top-10 (0f64be4)
     - placement
     - -0.01
     - -0.04
     - -0.67
     -
     -
     - 54,907
     - 952,591 um2
   * - top-10 (0f64be4)
     - global route
     - -1.33
     - -91.6
     - -0.53
     - 528
     -
     -
     -
   * - top-11a (on 6957118)
     - placement
     - -0.03
     - -0.03
     - -0.70
     -
     -
     - 56,167
     - 970,423 um2
   * - top-11a (on 6957118)
     - global route
     - -3.42
     - -805
     - -0.30
     - 284
     -
     - 63,829
     - 1,160,971 um2
   * - top-11d (on 6957118)
     - global route again, new adjustments
     - -1.04
     - -193
     - -0.61
     - 2,444
     -
     -
     -
   * - top-11b (on 6957118)
     - placement
     - -0.03
     - -0.04
     - -0.65
     -
     -
     - 56,146
     - 970,713 um2
   * - top-11b (on 6957118)
     - global route
     - -1.02
     - -113
     - -0.60
     - 5
     -
     - 63,605
     - 1,156,841 um2
   * - top-11b (on 6957118)
     - detailed route, stopped after one pass
     -
     -
     -
     -
     - 104,190
     -
     -
   * - top-11c (on 6957118)
     - global route again, new adjustments
     - -0.94
     - -111
     - -0.47
     - 2,050
     -
     -
     -
   * - top-11e (on 6957118)
     - global route, new adjustments
     - -1.40
     - -133
     - -0.23
     - 4,301
     -
     - 63,789
     - 1,161,811 um2
   * - top-11f (on 6957118)
     - placement
     - -0.01
     - -0.01
     - -0.69
     -
     -
     - 55,610
     - 963,933 um2
   * - top-11f (on 6957118)
     - clock tree
     - -0.16
     - -0.64
     - +0.05
     -
     -
     -
     -
   * - top-11f (on 6957118)
     - global route, new adjustments
     - -0.68
     - -75.5
     - -0.44
     - 195
     -
     - 63,363
     - 1,155,724 um2
   * - top-11f (on 6957118)
     - detailed route, stopped after 13 passes
     -
     -
     -
     -
     - 448
     -
     -
   * - top-11g (on 6957118)
     - global route, new adjustments
     - -5.34
     - -457
     - -0.05
     - 180
     -
     - 63,064
     - 1,151,133 um2
   * - top-11h (on 6957118)
     - detailed route with Metal4 blocked over the table, stopped after 9 passes
     -
     -
     -
     - 195
     - 829
     -
     -
   * - top-11i (on 6957118)
     - clock tree failed (DPL-0036)
     - -0.20 (placement)
     - -0.90
     -
     -
     -
     -
     -
   * - top-11f (f15649b)
     - detailed route, ten passes, fill
     - -1.22
     - -298
     - -0.26
     - 195
     - 478
     - 63,363
     - 1,155,724 um2, 47.7% final
   * - top-11f (f15649b)
     - sign-off run
     - -2.25
     -
     - -0.22
     -
     - 83
     -
     -
   * - top-11f (3018443)
     - ECO, stopped in its antenna round after five router passes
     -
     -
     -
     -
     - 4,748
     -
     -
   * - top-12a (exp on 3018443, 52% outline)
     - global route
     - -1.39
     - -335
     - -0.24
     - 7,361
     -
     - 63,387
     - 1,155,896 um2
   * - top-13a (89b387d, RTL of AC-8 with lane-6)
     - clock tree
     - -0.26
     - -0.99
     - +0.05
     -
     -
     -
     -
   * - top-13a (89b387d)
     - global route
     - -0.97
     - -187
     - -0.32
     - 145
     -
     -
     -
   * - top-13a (89b387d)
     - detailed route, ten passes, fill, GDS
     - -2.16
     - -336
     - -0.41
     - 145
     - 289
     - 64,423
     - 1,171,511 um2
   * - top-15 (75acf28, table under the reorder row)
     - global route
     - -0.01
     - -0.01
     - -0.09 (slow), -0.15 (fast)
     - 0
     - -
     - 65,078
     - 1,168,374 um2
   * - top-15 (75acf28)
     - detailed route, ten passes, fill, GDS; sign-off
     - -2.07
     - -519
     - -0.25 (slow), -0.17 (fast)
     - 0
     - 106 (router), 19 (DRC)
     - 65,078
     - 1,168,374 um2
   * - top-16 (ce6b9dc, wires fitted to sign-off)
     - placement
     - +0.06
     - 0
     - -0.66
     - -
     - -
     - 57,124
     - 980,482 um2
   * - top-16 (ce6b9dc)
     - clock tree
     - -0.80
     - -23.1
     - +0.10 (slow), +0.04 (fast)
     - -
     - -
     - 64,044
     - 1,189,865 um2
   * - top-16 (ce6b9dc)
     - global route
     - -0.33
     - -5.86
     - +0.09 (slow), +0.00 (fast)
     - 0
     - -
     - 67,782
     - 1,216,109 um2
   * - top-16 (ce6b9dc)
     - detailed route, ten passes, fill, GDS; sign-off (007ba8e)
     - -0.87
     - -15.96
     - -0.05 (slow), -0.16 (fast)
     - 0
     - 287 (router)
     - 67,782
     - 1,216,109 um2
   * - top-16 ECO (61971b5)
     - repair and ten passes of detailed route, not used
     - -12.89
     - -
     - -0.08 (slow), -0.44 (fast)
     - -
     - 127 (router)
     - 68,687
     - -
   * - top-17 (d73efeb, estimates scaled by corner)
     - global route
     - -0.57
     - -14.1
     - +0.09 (slow), +0.07 (fast)
     - 0
     - -
     - 68,465
     - 1,226,520 um2
   * - top-18 (9395138, band fully blocked, margins, port buffers)
     - placement
     - -0.04
     - -0.04
     - -0.79
     - -
     - -
     - 56,805
     - 978,228 um2
   * - top-18 (9395138)
     - clock tree
     - -0.35
     - -1.74
     - +0.10 (slow), -0.25 (fast)
     - -
     - -
     - 64,376
     - 1,198,117 um2
   * - top-18 (9395138)
     - global route
     - -0.53
     - -3.20
     - +0.18 (slow), -0.26 (fast, hresetn to hreadyout, the flow's SDC only)
     - 0
     - -
     - 68,067
     - 1,226,981 um2
   * - top-18 (9395138)
     - detailed route, 11 passes in 30 minutes, fill, GDS; flow extraction scaled by corner
     - -0.24
     - -2.07
     - +0.06 (slow), -0.28 (fast)
     - 0
     - 2 (router)
     - 68,067
     - 1,226,981 um2
   * - top-18 ECO (ce33ac4)
     - shift output hold, useful skew, shorted loads moved, antenna repair, 316 nets routed again; sign-off (``wexford_mte_signoff_5.rst``)
     - +0.05 (flow), all timing passes at sign-off
     - 0
     - +0.11 (slow, flow); sign-off passes both modes
     - 0
     - 0 (router)
     - 68,443
     - 1,230,103 um2
   * - top-18 second ECO (4011fb1)
     - antenna gates buffered, lane input drivers, loss loop and lane input setup margins, 722 nets routed again
     - +0.06 (flow); flat +0.056, loss loop +0.120 to +0.276
     - 0
     - +0.21 (slow, flow); flat +0.158 (slow), +0.022 (fast) in func
     - 0
     - 0 (router)
     - 68,580
     - 1,232,956 um2
   * - top-18 third ECO (240c4b2)
     - delay cells at the registers behind the AXI4-Stream inputs (101 at 90 endpoints), 968 nets routed again; sign-off (``wexford_mte_signoff_7.rst``)
     - +0.03 (flow); flat +0.029, loss loop +0.112 to +0.287
     - 0
     - +0.21 (slow, flow); flat passes func and shift at both corners (+0.022 fast)
     - 0
     - 0 (router)
     - 68,699
     - 1,234,706 um2
   * - lane-8 clock trial, gate buffers (not in the flow)
     - clock tree to detailed routing from lane-8's placement, a buffer beside each far ``core_clk`` gate (``mte_lane_rebuild.rst``)
     - -0.020 (routed, flow); ``core_clk`` spread 0.83 against 1.36
     - -0.039
     - +0.014 (slow, routed)
     - 0
     - 0 (router)
     - not read
     - not read
   * - lane-8 clock trial, gate buffers and 100 um (not in the flow)
     - the same with clock buffers every 100 um
     - -0.530 (routed, flow); ``core_clk`` spread 0.81
     - -1.607
     - +0.047 (slow, routed)
     - 0
     - 0 (router)
     - not read
     - not read
   * - lane-9 (gate buffers, 9b32ce6)
     - lane-8's placement, a buffer beside each far ``core_clk`` gate, to detailed routing (``clock_balance.rst``)
     - -0.020 (routed, flow); ``core_clk`` 1.57 to 2.40
     - -0.039
     - +0.014 (slow, routed)
     - 0
     - 0 (router)
     - 22,349
     - 472,713 um2, 62.2%
   * - lane-9 ECO, balanced to the latest register (not in the flow)
     - 68 balancing buffers, then the lane's ECO; whole sign-off stopped after its timing checks
     - -0.135 (sign-off); ``core_clk`` 1.74 to 2.65 (flow)
     - not read
     - -0.120 (fast, sign-off)
     - 0
     - not read
     - 22,584
     - 475,676 um2, 62.4%
   * - lane-9 ECO, balanced about the mean (not in the flow)
     - 6 balancing buffers, then the lane's ECO; sign-off's timing checks
     - -0.234 (sign-off); ``core_clk`` 1.71 to 2.61 (flow)
     - not read
     - -0.003 (fast, sign-off)
     - 0
     - not read
     - 22,512
     - 475,647 um2, 62.4%
   * - lane-9 ECO, fifth attempt (not in the flow)
     - about the mean, x1 drivers from 180 fF, 18 drivers buffered, hold margin 0.08 ns; sign-off's timing checks
     - -0.109 (sign-off, a clock-gating check); ``core_clk`` 1.72 to 2.70 (flow)
     - not read
     - -0.020 (fast, sign-off)
     - 0
     - not read
     - not read
     - not read
   * - lane-9 ECO, seventh attempt (9b32ce6)
     - not balanced; each corner's parasitics with sign-off's capacitance unit, sign-off's extraction rules, x1 drivers from 180 fF, 58 drivers buffered; whole sign-off run: SIGNOFF PASS, 30 passed
     - +0.035 (sign-off); ``core_clk`` 1.59 to 2.58 (flow), sign-off's clock skew 0.908 against 1.652
     - 0
     - +0.067 (fast, sign-off)
     - 0
     - 0
     - 22,663
     - 479,120 um2, 62.7%
   * - top-19 on lane-9, first ECO (not in the flow)
     - the top's flow as on main, built again on lane-9's views; whole sign-off run: SIGNOFF OPEN, open only on the die-area goal; flat ``core_clk`` skew 1.078, insertion 5.264 (``clock_balance.rst``)
     - +0.049 (sign-off); flat -0.005 (lane 0's loss loop)
     - 0
     - +0.049 (sign-off)
     - 0
     - 0
     - 67,737
     - 78.5% (sign-off)
   * - top-19, second ECO (not in the flow)
     - top-19's routed database; 0.30 ns of extra loss-loop uncertainty in the ECO's setup repair (``clock_balance.rst``)
     - -0.060 (sign-off, one clock-gating check); flat loop +0.213
     - -0.060
     - not read
     - 0
     - not read
     - not read
     - not read
   * - top-19, third ECO (9f88957)
     - the same with the ECO's setup margin at 0.15 ns; whole sign-off run: SIGNOFF OPEN, open only on the die-area goal; flat timing passes, loss loop +0.252 to +0.405 (``clock_balance.rst``)
     - +0.132 (sign-off); flat +0.058
     - 0
     - +0.049 (sign-off)
     - 0
     - 0
     - 67,742
     - 78.5% (sign-off)
   * - top clock-stage trial, trunk to the lane pins (not in the flow)
     - top-18's placement and lane-8's views; repeated trunk from the root gate's buffer, balancing after the tree (``clock_balance.rst``)
     - -0.201 (after the tree); lane pins 2.296 (lanes 0, 3)
     - -0.901
     - +0.108 (slow, after the tree)
     -
     -
     - not read
     - not read
   * - top clock-stage trial, balancing only (not in the flow)
     - the same without the trunk; 281 balancing buffers, one delay buffer taken out
     - -0.229 (after the tree), against -0.353 for top-18's stage
     - -0.599
     - +0.108 (slow, after the tree)
     -
     -
     - not read
     - not read
   * - lane-10 clock trial a0 (not in the flow)
     - shared tie cells, lane-9's clock stage: buffers every 50 um, far gates buffered; judged after the tree (``lane_clock_tree.rst``)
     - +0.050 (after the tree); ``core_clk`` 1.793 to 2.412 (late)
     - 0
     - +0.149 (slow)
     -
     -
     - 19,396
     - 450,570 um2, 60.4%
   * - lane-10 clock trial a1 (not in the flow)
     - buffers every 150 um; five clock nets at fanout 16, judged after the tree
     - not read; ``core_clk`` 1.648 to 2.219 (late)
     - not read
     - not read
     -
     -
     - 19,130
     - 437,575 um2, 59.4%
   * - lane-10 clock trial a3 (not in the flow)
     - a2 with a buffer for the clock loads across the SRAM stack; after the tree 1.915 to 2.111, at global routing 1.865 to 2.537
     - -0.147 (global routing)
     - -0.245
     - -0.011 (fast)
     - 0
     -
     - not read
     - not read
   * - lane-10, clock stage a2 (8fee6a0)
     - buffers every 150 um, roots split, surplus delay buffers out, early branches delayed; ``core_clk`` 1.795 to 1.992 after the tree, 1.786 to 2.274 at global routing, 1.622 to 1.945 routed (``lane_clock_tree.rst``)
     - -0.909 (routed, flow)
     - -2.327
     - -0.041 (fast, routed)
     - 0
     - 0 (router)
     - 19,544
     - 442,002 um2, 59.7%
   * - lane-10 ECO, clock-pin buffers in series (not in the flow)
     - the lane's ECO as on lane-9; whole sign-off run failed only ``record`` (cell area and power under the recorded figures); ``core_clk`` 0.803 skew, 2.463 insertion
     - +0.082 (sign-off)
     - 0
     - +0.035 (fast, sign-off)
     - 0
     - 0
     - 19,807
     - 446,647 um2, 60.1%
   * - lane-10 ECO (f93b7ad)
     - clock-pin buffers beside their net's driver; whole sign-off run with ``--record``: SIGNOFF PASS, 29 passed; ``core_clk`` 0.516 skew, 2.181 insertion, sign-off's clock skew 0.667
     - +0.086 (sign-off)
     - 0
     - +0.025 (fast, sign-off)
     - 0
     - 0
     - 19,826
     - 446,778 um2, 60.1%
   * - clean ``make signoff`` (f59f8ad)
     - both levels rebuilt from the RTL, the third ECO and both sign-off runs (``make_signoff_f59f8ad.rst``); the same databases bit for bit
     - +0.029 (top sign-off), +0.038 (lane)
     - 0
     - +0.040 (fast, top sign-off)
     - 0
     - 0
     - 68,699
     - 1,234,706 um2
   * - clean ``make signoff`` (9f88957)
     - both levels rebuilt from the RTL with lane-9 and top-19's third ECO, both sign-off runs and the own checks (``make_signoff_9f88957.rst``); the same databases bit for bit
     - +0.132 (top sign-off), +0.035 (lane)
     - 0
     - +0.049 (fast, top sign-off)
     - 0
     - 0
     - 67,742
     - 1,218,912 um2
   * - top-21 clock stage, attempt 1 (trunk as planned, from top-19's placement)
     - trunk and two local trees; global route, not routed in detail (``top_clock_tree.rst``)
     - -0.109 (global route); lane pins 1.56 to 1.58, skew 3.361
     - -0.755
     - -0.230 (fast)
     - 0
     -
     - 66,220
     - 1,175,599 um2, 78.0%
   * - top-21 clock stage, attempt 2
     - gates on trees of their own, non-leaf clock nets on Metal5 and TopMetal1
     - -0.115 (global route); lane pins 1.24 to 1.26, skew 1.380
     - -0.401
     - -0.230 (fast)
     - 0
     -
     - 65,827
     - 1,169,281 um2, 77.9%
   * - top-21 clock stage, attempt 3 (2bfc4ab)
     - balancing read on a global route in the clock stage
     - -0.516 (global route); lane pins 1.24 to 1.26, skew 0.943, insertion 3.887
     - -1.356
     - -0.230 (fast)
     - 0
     -
     - 65,698
     - 1,167,385 um2, 77.9%
   * - top-21 placement (88f6eb1)
     - ``mte_loss_detect`` mapped for delay, loss loop fenced into the band, default placement window; its clock stage stopped on congestion (GRT-0116)
     - -0.006 (placement); loop top side 6.13 to 7.07
     - -0.010
     - -0.843
     -
     -
     - 55,338
     - 976,623 um2, 75.8%
   * - lane-11 ECO (9cb20e5)
     - lane-10 with guard diodes (``antenna_diodes.rst``); whole sign-off run: SIGNOFF FAIL on hold only; strict antenna check 200.4 at most
     - +0.088 (sign-off)
     - 0
     - -0.009 (fast, sign-off)
     - 0
     - 0
     - 20,100
     - 448,055 um2, 60.2%
   * - top-26 routed (9cb20e5)
     - top-25's inputs on lane-11, with guard diodes; its ECO stopped on DRT-0352 after 855 more diodes; strict antenna check before the ECO: 264 gates over 200, 24 inside the lanes (``antenna_diodes.rst``)
     - 0.000 (routed, flow)
     - 0
     - -0.016 (fast, routed, flow)
     - 0
     - 13 (router)
     - 65,688
     - 1,258,972 um2, not read
   * - lane-13 ECO (5d83118)
     - lane-12's ECO round and a hold touch-up session (``antenna_diodes.rst``); whole sign-off run: SIGNOFF PASS; strict antenna check 200.01 at most (one gate)
     - +0.087 (sign-off)
     - 0
     - +0.051 (fast, sign-off)
     - 0
     - 0
     - 20,132
     - 448,502 um2, 60.3%
   * - top-27 (5d83118, touch-up of a397671 by hand)
     - top-26's inputs on lane-13; ECO round, then the hold touch-up; strict antenna check after the round: 32 markers on 16 cells, 341.6 at most (``antenna_diodes.rst``)
     - +0.129 (final report, flow)
     - 0
     - +0.051 (fast, final report, flow)
     - 0
     - 0 (router, after the touch-up; 11 after the round)
     - 66,495
     - 1,270,466 um2, 77.5%

Records:

- ``first_synthesis.rst``: cell counts of the first synthesis of each level
  and the choice of ``EB_DEPTH``.
- ``lane_placement.rst``: the lane's registered inputs (lane-1 to lane-2).
- ``top_placement.rst``: the top's routability setting, the registered
  lane outputs and the loss loop (top-1 to top-5).
- ``mte_lane_backend.rst``: the lane's clock tree and routing, the overflow
  of the first floorplan and the floorplan that routes (lane-4).
- ``top_rtl_timing.rst``: the registered events of the block counters and the
  reorder buffer's write scheduling, from the top's first clock-tree run.
- ``loss_loop_rtl.rst``: the loss loop's marks prepared in the lane, with the
  loop's depth on the synthesized netlists before and after.
- ``status_repeat_rtl.rst``: status repeats timed on the always-on branch, the
  answer rule that the idle run corrected, and the sign-off of the changed RTL
  up to mutants.
- ``loss_answer_rtl.rst``: an acknowledgement after a loss no longer cancels
  it (the unit bench's mark-first run), and the 56-cycle hold-off of the
  status answer (AC-12), with the function checks of the changed top.
- ``reorder_bank_trial.rst``: the reorder buffer with one bank per lane,
  built and measured against the link skew bench, and not kept.
- ``mte_lane_signoff_3.rst``: the lane rebuilt with a row between its SRAMs,
  SIGNOFF PASS.
- ``mte_lane_signoff_2.rst``: the lane's whole sign-off on its ECO database
  (SIGNOFF OPEN, DRC open).
- ``mte_lane_eco.rst``: the lane's ECO on its routed database (hold, SRAM
  input slew) and the diagnosis of its NW.b1 markers and shift recovery.
- ``top_backend.rst``: the top's clock tree, its failed global routes at
  50.5% and with routability mode, the resizing to 42%, and the spreading
  of the strip and the sequence table's move to the west end (top-11a to
  top-11i), the routed top, its two ECO runs, the 52% outline (top-12a), the
  changed RTL (top-13a), the clock root, table and repair at global routing
  (top-14), the table under the reorder row (top-15), the fourth 52%
  floorplan, the wire parasitics fitted to sign-off's extraction
  (top-16), the band's pile-up and top-18, and the top's three ECOs on
  top-18.
- ``own_timing_top_cts.rst``: flat timing and clock trees of the top after
  its tree, on estimated wires.
- ``wexford_mte_signoff_1.rst``: the top's first whole sign-off run, on the
  routed top of top-11f (SIGNOFF FAIL).
- ``wexford_mte_signoff_2.rst``: the top's second whole sign-off run, on the
  routed top of top-15 (SIGNOFF FAIL), with the causes of each failed check.
- ``wexford_mte_signoff_3.rst``: the top's third whole sign-off run, on the
  routed top of top-16 (SIGNOFF FAIL), with every check that reads its
  netlist and parasitics passing.
- ``wexford_mte_signoff_4.rst``: the top's fourth whole sign-off run, on the
  routed top of top-18 before its ECO (SIGNOFF FAIL).
- ``wexford_mte_signoff_5.rst``: the top's fifth whole sign-off run, on
  top-18 after its ECO.
- ``wexford_mte_signoff_6.rst``: the top's sixth whole sign-off run, on
  top-18 after its second ECO, open only on the die area.
- ``wexford_mte_signoff_7.rst``: the top's seventh whole sign-off run, on
  top-18 after its third ECO, open only on the die area, with ``--record``.
- ``release_1_0.rst``: release 1.0, one ``make signoff`` from a clean
  checkout of 949206a, with its tally.
- ``make_signoff_f59f8ad.rst``: one ``make signoff`` from a clean clone at
  f59f8ad, the first to include the top's third ECO, with its tally.
- ``make_signoff_9f88957.rst``: one ``make signoff`` from a clean clone at
  9f88957, the first with lane-9 and top-19's third ECO, with its tally.
- ``gatesim_cut_header.rst``: the gate-level resets run that failed on a
  header cut by the bench's own link model, and the fix of the bench.
- ``own_top_routed.rst``: the project's own checks on the routed top.
- ``own_timing_lane.rst``, ``own_layout_lane.rst``, ``own_sim.rst``: the
  project's own checks on the routed lane and their fault cases.
- ``serdes_timing.rst``: the SerDes timing views at the slow and fast
  corners, and the top's SerDes ports timed against them in both modes.
- ``handoff.rst``: the hand-off views (``make handoff``), their extraction
  corners and the lane abstract compared with the routed lane.
- ``gray_bus_report.rst``: the eight Gray-coded buses, flat on the routed top
  at both corners.
- ``idle_power.rst``: the idle-power ratio on the routed top, with the share
  of pins annotated from simulation.
- ``mte_lane_rebuild.rst``: the lane hardened again on the changed RTL
  (lane-6, lane-7, lane-8), the ECO's fixes that its sign-off runs asked for,
  lane-8's whole sign-off run (SIGNOFF PASS), the cause of its late clock
  gate, and three clock-stage trials from its placement (not signed off).
- ``clock_balance.rst``: lane-9 (the gate buffers, hardened again), seven ECO
  attempts with and without balancing its registers after routing, the seventh
  (not balanced, parasitics read as sign-off scales them) signed off; top-19,
  the top built again on it, and its three ECOs, the third signed off but for
  the die area (both now in the flow); a trunk to the lane pins at the top;
  and how the loss loop bounds the ``core_clk`` skew.
- ``lane_clock_tree.rst``: why lane-9's ``core_clk`` registers spread after
  the tree, four clock-stage attempts on a placement with shared tie cells,
  lane-10 routed with the chosen one, its ECO with the clock-pin buffers in
  series and beside their drivers, and lane-10's whole sign-off run (SIGNOFF
  PASS).
- ``top20.rst``: the top built on the changed RTL and lane-10, its
  routing shorts over the sequence table, its sign-off run (FAIL) and own
  checks, and the 52% outline on the same RTL stopping in its clock stage.
- ``top22.rst``: the top built on the port-fault mends and lane-10 with the
  sequence table obstructed on Metal4 and Metal5, its sign-off run (FAIL on
  one TopMetal1 short, the ``hresetn`` synchronizer bound and ``hreadyout``)
  and own checks.
- ``top24.rst``: top-23 (TopMetal1 open over the sequence table: 369 router
  violations over it) and top-24 (TopMetal1 closed, hold chains gathered into
  the channel, balance nets buffered in the ECO), with the ``hresetn``
  register of 473c9ce; its sign-off run (FAIL on one always-on port
  register's clock arrival) and own checks.
- ``top25.rst``: the top built on the hold-off floor of 884a0e8 and lane-10,
  the always-on branch balanced on every ``core_clk`` register's mean, two
  ECOs from one routed database, its sign-off runs (OPEN on the die area, and
  on one gate-level false miss of the bench before the per-link one), own
  checks, and the function checks with the per-link top bench.
- ``antenna_diodes.rst``: top-25's antenna faults read flat, the guard diodes
  and the strict antenna check, lane-11 built with them (its sign-off run:
  FAIL on 0.009 ns of hold), and top-26 (its ECO stopped on congested route
  guides).
- ``top20_gatesim_power.rst``: top-20's gate-level ``loss_resend`` from seed 3
  (the bench's false miss of D across links) and its idle-power window (an
  earlier database's simulation reused by date), with the script keyed on
  contents.
- ``top_clock_tree.rst``: the ``core_clk`` trunk of the specification built
  at the top in three attempts to global routing, the loss detector mapped
  for delay and fenced into the band, and the placement window back to its
  default. These stages are on commit 0c59aef and not in the flow.
- ``top_bench.rst``: the top bench's test-mode, idle-gate and two-end runs,
  and the top's mutant figure from 25 to 26 of 30.
- ``session_tests.rst``: the lane's and the top's checks of the session
  qualification of the loss marks, and the lost status frame runs.
- ``mutant_tests.rst``: the top's six mutant survivors of top-15, the two
  new checks that catch 20 and 94, and why 13, 16, 23 and 110 change nothing
  at the ports.
