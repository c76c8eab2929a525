# Top constraints, functional mode

# core_clk
create_clock -name core_clk -period 8.51 [get_ports core_clk]
set_clock_uncertainty -setup 0.25 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# Recovered receive clocks, one per lane
foreach lane {0 1 2 3} {
  create_clock -name rx_clk$lane -period 7.999 [get_ports rx_clk$lane]
}
set_clock_uncertainty -setup 0.25 [get_clocks rx_clk*]
set_clock_uncertainty -hold 0.05 [get_clocks rx_clk*]

# hclk
create_clock -name hclk -period 20.0 [get_ports hclk]
set_clock_uncertainty -setup 0.6 [get_clocks hclk]
set_clock_uncertainty -hold 0.05 [get_clocks hclk]

# Select the functional clocks
set_case_analysis 0 [get_ports test_mode]

# Keep scan off, except in the flow's own copy
if {![info exists ::scan_free]} {
  set_case_analysis 0 [get_ports scan_en]
}

# Hold the test clock low, since it runs only in shift
set_case_analysis 0 [get_ports test_clk]

# Drivers, loads and derates
source flow/wexford_mte/electrical.sdc

# SerDes receive, timed at the pin
foreach lane {0 1 2 3} {
  set_input_delay -clock rx_clk$lane -min 3.2 [get_ports "rx_data$lane* rx_k$lane"]
  set_input_delay -clock rx_clk$lane -max 3.2 [get_ports "rx_data$lane* rx_k$lane"]
  set_input_delay -clock rx_clk$lane 0.0 [get_ports rx_rst_n$lane]
}
set_input_delay -clock core_clk 0.0 [get_ports core_rst_n]

# Budgets against the mean clock arrival
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set hclk_outside [at_mean_arrival hclk]

# SerDes transmit
set_output_delay {*}$core_outside -max 3.4 [get_ports {tx_data* tx_k* tx_valid*}]
set_output_delay {*}$core_outside -min 0.0 [get_ports {tx_data* tx_k* tx_valid*}]
set_input_delay {*}$core_outside -max 3.4 [get_ports tx_ready*]
set_input_delay {*}$core_outside -min 0.0 [get_ports tx_ready*]

# AXI4-Stream ingress and egress
set stream_inputs [get_ports -filter "direction == input" {s_axis_* m_axis_*}]
set stream_outputs [get_ports -filter "direction == output" {s_axis_* m_axis_*}]
set_input_delay {*}$core_outside -max 4.3 $stream_inputs
set_input_delay {*}$core_outside -min 0.0 $stream_inputs
set_output_delay {*}$core_outside -max 4.3 $stream_outputs
set_output_delay {*}$core_outside -min 0.0 $stream_outputs

# AHB-Lite and its interrupt
# hresetn is timed as a bus input, because it also gates hreadyout, and AHB-Lite releases it on
# an hclk edge.
set bus_inputs [get_ports {hresetn hsel haddr* htrans* hwrite hsize* hburst* hprot* hwdata* hready}]
set bus_outputs [get_ports {hreadyout hresp hrdata* irq}]
set_input_delay {*}$hclk_outside -max 9.0 $bus_inputs
set_input_delay {*}$hclk_outside -min 0.0 $bus_inputs
set_output_delay {*}$hclk_outside -max 9.0 $bus_outputs
set_output_delay {*}$hclk_outside -min 0.0 $bus_outputs

# Scan ports of the lanes' rx_clk chains: 30% of the period
foreach lane {0 1 2 3} {
  set rx_outside [at_mean_arrival rx_clk$lane]
  set first [expr {4 * $lane}]
  set chains [list "scan_in\[$first\]" "scan_in\[[expr {$first + 1}]\]"]
  set_input_delay {*}$rx_outside -max 2.4 [get_ports $chains]
  set_input_delay {*}$rx_outside -min 0.0 [get_ports $chains]
  set chains [list "scan_out\[$first\]" "scan_out\[[expr {$first + 1}]\]"]
  set_output_delay {*}$rx_outside -max 2.4 [get_ports $chains]
  set_output_delay {*}$rx_outside -min 0.0 [get_ports $chains]
}

# Scan ports of the core_clk chains, lanes' and top's
set core_scan_inputs [get_ports {scan_in[2] scan_in[3] scan_in[6] scan_in[7] scan_in[10] scan_in[11] scan_in[14] scan_in[15] scan_in[16] scan_in[17] scan_in[18]}]
set core_scan_outputs [get_ports {scan_out[2] scan_out[3] scan_out[6] scan_out[7] scan_out[10] scan_out[11] scan_out[14] scan_out[15] scan_out[16] scan_out[17] scan_out[18]}]
set_input_delay {*}$core_outside -max 2.553 $core_scan_inputs
set_input_delay {*}$core_outside -min 0.0 $core_scan_inputs
set_output_delay {*}$core_outside -max 2.553 $core_scan_outputs
set_output_delay {*}$core_outside -min 0.0 $core_scan_outputs

# Scan ports of the hclk chain
set_input_delay {*}$hclk_outside -max 6.0 [get_ports {scan_in[19]}]
set_input_delay {*}$hclk_outside -min 0.0 [get_ports {scan_in[19]}]
set_output_delay {*}$hclk_outside -max 6.0 [get_ports {scan_out[19]}]
set_output_delay {*}$hclk_outside -min 0.0 [get_ports {scan_out[19]}]

# Crossings and resets, alike in both modes
source flow/wexford_mte/crossings.sdc

# Bound the core reset into each lane's rx_clk reset synchronizer
# The reset stage is a core_clk register and the synchronizer inside the lane runs on the lane's
# rx_clk. In shift both run on test_clk, so this bound is functional only.
set reset_stage [get_cells -hierarchical core_reset_stage*]
set_max_delay 6.0 -ignore_clock_latency -from $reset_stage -to [get_clocks rx_clk*]
set_false_path -hold -from $reset_stage -to [get_clocks rx_clk*]
