name,figure,value
mte_lane,bench_eb_latency_ns,33.525
mte_lane,cell_area_um2,446778
mte_lane,core_area_um2,1.24254e+06
mte_lane,die_area_um2,1.2925e+06
mte_lane,excepted_endpoints,882
mte_lane,exceptions,15
mte_lane,hold_slack_ns,0.024775
mte_lane,max_delays_ns,6
mte_lane,period_ns,8.51
mte_lane,power_mw,20.698
mte_lane,setup_slack_ns,0.085781
mte_lane,synth_cells,14680
mte_lane,timed_endpoints,18057
mte_lane,wire_length_um,1.52631e+06
wexford_mte,bench_egress_cycles_per_beat,2.352
wexford_mte,bench_idle_from_ns,139183
wexford_mte,bench_idle_to_ns,189583
wexford_mte,bench_ingress_cycles_per_beat,2.351
wexford_mte,bench_packet_64_egress_cycles_per_beat,2.35
wexford_mte,bench_packet_64_ingress_cycles_per_beat,2.35
wexford_mte,bench_single_beat_egress_cycles_per_beat,2.351
wexford_mte,bench_single_beat_ingress_cycles_per_beat,2.351
wexford_mte,bench_test_clk_receive_cycles,16
wexford_mte,bench_workload_from_ns,282455
wexford_mte,bench_workload_to_ns,487402
wexford_mte,cell_area_um2,1.26336e+06
wexford_mte,core_area_um2,9.20581e+06
wexford_mte,die_area_um2,9.34735e+06
wexford_mte,excepted_endpoints,684
wexford_mte,exceptions,17
wexford_mte,hold_slack_ns,0.001479
wexford_mte,max_delays_ns,6
wexford_mte,period_ns,8.51
wexford_mte,power_mw,163.083
wexford_mte,setup_slack_ns,0.118991
wexford_mte,synth_cells,53013
wexford_mte,timed_endpoints,46896
wexford_mte,wire_length_um,7.5511e+06
