# SerDes harness constraints, functional mode

# core_clk, which also reaches the four SerDes as tx_clk
create_clock -name core_clk -period 8.51 [get_ports {core_clk tx_clk}]
set_clock_uncertainty -setup 0.25 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# Recovered clocks, one per SerDes
foreach lane {0 1 2 3} {
  create_clock -name rx_clk$lane -period 7.999 [get_ports rx_clk_in$lane]
}
set_clock_uncertainty -setup 0.25 [get_clocks rx_clk*]
set_clock_uncertainty -hold 0.05 [get_clocks rx_clk*]

# hclk
create_clock -name hclk -period 20.0 [get_ports hclk]
set_clock_uncertainty -setup 0.6 [get_clocks hclk]
set_clock_uncertainty -hold 0.05 [get_clocks hclk]

# Select the functional clocks and keep scan off
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_clk]

# Drivers and loads as at the block, with tx_clk left ideal for its latency
set_load 0.010 [all_outputs]
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {core_clk hclk test_clk rx_clk_in*}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [get_ports -filter "direction == input" {s_axis_* m_axis_* hresetn hsel haddr* htrans* hwrite hsize* hburst* hprot* hwdata* hready core_rst_n test_mode scan_en scan_in*}]

# Derate 5% for on-chip variation, but not the SerDes
# The view's arcs are the interface budgets themselves, so a derate would move the 3.2 ns launch
# and the 3.4 ns capture off the figures that the block is built to.
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set serdes [get_cells u_serdes*]
set_timing_derate -cell_delay -early 1.0 $serdes
set_timing_derate -cell_delay -late 1.0 $serdes
set_timing_derate -cell_check -early 1.0 $serdes
set_timing_derate -cell_check -late 1.0 $serdes

# Bound the receive resets as the block does
# Each reset is asynchronous into the lane's reset synchronizer, so setup is bounded to 6.0 ns
# without clock latency and hold is not checked.
set reset_pins [get_pins u_serdes*/rx_rst_n]
set_max_delay 6.0 -ignore_clock_latency -through $reset_pins
set_false_path -hold -through $reset_pins
