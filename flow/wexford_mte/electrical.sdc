# Top drivers, loads and derates

# Load every output with 10 fF
set_load 0.010 [all_outputs]

# Drive clocks from sg13g2_buf_8 and other inputs from sg13g2_buf_2
set clock_ports [get_ports {core_clk hclk test_clk rx_clk0 rx_clk1 rx_clk2 rx_clk3}]
set_driving_cell -lib_cell sg13g2_buf_8 -pin X $clock_ports
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [get_ports -filter "direction == input" {rx_rst_n* rx_data* rx_k* tx_ready* s_axis_* m_axis_* hresetn hsel haddr* htrans* hwrite hsize* hburst* hprot* hwdata* hready core_rst_n test_mode scan_en scan_in*}]

# Fanout limit of the library, clocks included
set_max_fanout 8 [current_design]

# Derate 5% for on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
