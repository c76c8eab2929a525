# Lane drivers, loads and derates

# Load every output with 10 fF
set_load 0.010 [all_outputs]

# Drive clocks from sg13g2_buf_8 and other inputs from sg13g2_buf_2
# Views for the top are written with set_driving_cell left out, because write_timing_model
# would count the driver into every arc.
if {![info exists ::lane_view]} {
  set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {core_clk rx_clk test_clk}]
  set_driving_cell -lib_cell sg13g2_buf_2 -pin X [get_ports -filter "direction == input" {rx_rst_n rx_data* rx_k tx_ready core_rst_n test_mode scan_en scan_in* send_* lost_* resend_* ack_* cfg_* sack_*}]
}

# Fanout limit of the library, clocks included
set_max_fanout 8 [current_design]

# Derate 5% for on-chip variation, except in the views, whose arcs the top derates itself
if {![info exists ::lane_view]} {
  set_timing_derate -early 0.95
  set_timing_derate -late 1.05
}
