# Lane constraints, functional mode

# core_clk
create_clock -name core_clk -period 8.51 [get_ports core_clk]
set_clock_uncertainty -setup 0.25 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# rx_clk
create_clock -name rx_clk -period 7.999 [get_ports rx_clk]
set_clock_uncertainty -setup 0.25 [get_clocks rx_clk]
set_clock_uncertainty -hold 0.05 [get_clocks rx_clk]

# Select the functional clocks, except in the timing views for the top, which carry the
# test clock's arcs through the rx_clk mux as well
if {![info exists ::lane_view]} {
  set_case_analysis 0 [get_ports test_mode]
  set_case_analysis 0 [get_ports test_clk]
} else {
  create_clock -name test_clk -period 40.0 [get_ports test_clk]
  set_clock_groups -logically_exclusive -group rx_clk -group test_clk
}

# Keep scan off, except in the flow's own copy and the views
if {![info exists ::scan_free]} {
  set_case_analysis 0 [get_ports scan_en]
}

# Drivers, loads and derates
source flow/mte_lane/electrical.sdc

# SerDes receive, timed at the lane pin
set_input_delay -clock rx_clk -min 3.2 [get_ports {rx_data* rx_k}]
set_input_delay -clock rx_clk -max 3.2 [get_ports {rx_data* rx_k}]
set_input_delay -clock rx_clk 0.0 [get_ports rx_rst_n]

# Budgets against the mean clock arrival
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set rx_outside [at_mean_arrival rx_clk]

# SerDes transmit: its own 3.4 ns plus 0.6 ns for the top's buffers and wire
set_output_delay {*}$core_outside -max 4.0 [get_ports {tx_data* tx_k* tx_valid}]
set_output_delay {*}$core_outside -min 0.0 [get_ports {tx_data* tx_k* tx_valid}]
set_input_delay {*}$core_outside -max 4.0 [get_ports tx_ready]
set_input_delay {*}$core_outside -min 0.0 [get_ports tx_ready]

# Top side: the top's registers take 60% of the period
set top_inputs [get_ports {send_* lost_* resend_* ack_* cfg_* sack_*} -filter "direction == input"]
set top_outputs [get_ports {send_* txstart_* resend_* recv_* ack_* est_* stat_*} -filter "direction == output"]
set_input_delay {*}$core_outside -max 5.106 $top_inputs
set_input_delay {*}$core_outside -min 0.0 $top_inputs
set_output_delay {*}$core_outside -max 5.106 $top_outputs
set_output_delay {*}$core_outside -min 0.0 $top_outputs

# Core reset: one top register drives all four lanes, so the top takes 2.5 ns and the lane's
# reset tree the rest of the period
set_input_delay {*}$core_outside -max 2.5 [get_ports core_rst_n]
set_input_delay {*}$core_outside -min 0.0 [get_ports core_rst_n]

# Loss loop: the top merges all four lanes' marks in the cycle after sack_valid
# The lane's share of the loop is 1.0 ns from its clock pin, register and wire to the pin included.
set sack_outputs [get_ports sack_* -filter "direction == output"]
set_output_delay {*}$core_outside -max 7.51 $sack_outputs
set_output_delay {*}$core_outside -min 0.0 $sack_outputs

# rx_busy leaves an rx_clk register for a synchronizer in the top
set_output_delay {*}$rx_outside -max 4.8 [get_ports rx_busy]
set_output_delay {*}$rx_outside -min 0.0 [get_ports rx_busy]

# Scan ports: chains 0 and 1 on rx_clk, 2 and 3 on core_clk, 30% of the period
set_input_delay {*}$rx_outside -max 2.4 [get_ports {scan_in[0] scan_in[1]}]
set_input_delay {*}$rx_outside -min 0.0 [get_ports {scan_in[0] scan_in[1]}]
set_output_delay {*}$rx_outside -max 2.4 [get_ports {scan_out[0] scan_out[1]}]
set_output_delay {*}$rx_outside -min 0.0 [get_ports {scan_out[0] scan_out[1]}]
set_input_delay {*}$core_outside -max 2.553 [get_ports {scan_in[2] scan_in[3]}]
set_input_delay {*}$core_outside -min 0.0 [get_ports {scan_in[2] scan_in[3]}]
set_output_delay {*}$core_outside -max 2.553 [get_ports {scan_out[2] scan_out[3]}]
set_output_delay {*}$core_outside -min 0.0 [get_ports {scan_out[2] scan_out[3]}]

# Crossings and resets, alike in both modes
source flow/mte_lane/crossings.sdc
