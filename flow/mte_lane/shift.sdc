# Lane constraints, scan shift

# test_clk reaches the rx_clk mux on its own pin and the core tree through core_clk
create_clock -name test_clk -period 40.0 [get_ports {test_clk core_clk}]
set_clock_uncertainty -setup 0.6 [get_clocks test_clk]
set_clock_uncertainty -hold 0.05 [get_clocks test_clk]

# Select the test clock and shift
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# Hold the asynchronous resets inactive for the whole shift, as the tester does
set_case_analysis 1 [get_ports {core_rst_n rx_rst_n}]

# Hold the SerDes clock low, since the mux has deselected it
set_case_analysis 0 [get_ports rx_clk]

# Drivers, loads and derates
source flow/mte_lane/electrical.sdc

# Budgets against the mean clock arrival
source /opt/signoff/sdc.tcl
set test_outside [at_mean_arrival test_clk]

# Every port: 30% of the test clock period
set shift_inputs [get_ports -filter "direction == input" {rx_data* rx_k tx_ready core_rst_n scan_in* send_* lost_* resend_* ack_* cfg_* sack_*}]
set shift_outputs [all_outputs]
set_input_delay {*}$test_outside -max 12.0 $shift_inputs
set_input_delay {*}$test_outside -min 0.0 $shift_inputs
set_output_delay {*}$test_outside -max 12.0 $shift_outputs
set_output_delay {*}$test_outside -min 0.0 $shift_outputs

# Raw receive reset: arrival at the clock edge, bounded below
set_input_delay {*}$test_outside 0.0 [get_ports rx_rst_n]

# Crossings and resets, alike in both modes
source flow/mte_lane/crossings.sdc
