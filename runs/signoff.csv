name,figure,value
mte_lane,bench_eb_latency_ns,33.525
mte_lane,cell_area_um2,476155
mte_lane,core_area_um2,1.24254e+06
mte_lane,die_area_um2,1.2925e+06
mte_lane,excepted_endpoints,882
mte_lane,exceptions,15
mte_lane,hold_slack_ns,0.022201
mte_lane,max_delays_ns,6
mte_lane,period_ns,8.51
mte_lane,power_mw,21.9486
mte_lane,setup_slack_ns,0.037896
mte_lane,synth_cells,14680
mte_lane,timed_endpoints,18057
mte_lane,wire_length_um,1.53514e+06
