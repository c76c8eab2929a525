# SerDes harness constraints, scan shift

# test_clk drives every tree through the clock muxes
create_clock -name test_clk -period 40.0 [get_ports test_clk]
set_clock_uncertainty -setup 0.6 [get_clocks test_clk]
set_clock_uncertainty -hold 0.05 [get_clocks test_clk]

# Select the test clock and shift
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# Hold the resets inactive, the receive resets at the SerDes
set_case_analysis 1 [get_ports {core_rst_n hresetn}]
set_case_analysis 1 [get_pins u_serdes*/rx_rst_n]

# Hold the functional clocks low, the SerDes clocks among them
foreach port {core_clk tx_clk hclk rx_clk_in0 rx_clk_in1 rx_clk_in2 rx_clk_in3} {
  set_case_analysis 0 [get_ports $port]
}

# Drivers and loads as at the block
set_load 0.010 [all_outputs]
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {core_clk hclk test_clk rx_clk_in*}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [get_ports -filter "direction == input" {s_axis_* m_axis_* hresetn hsel haddr* htrans* hwrite hsize* hburst* hprot* hwdata* hready core_rst_n test_mode scan_en scan_in*}]

# Derate 5% for on-chip variation, but not the SerDes
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set serdes [get_cells u_serdes*]
set_timing_derate -cell_delay -early 1.0 $serdes
set_timing_derate -cell_delay -late 1.0 $serdes
set_timing_derate -cell_check -early 1.0 $serdes
set_timing_derate -cell_check -late 1.0 $serdes
