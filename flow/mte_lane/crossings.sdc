# Lane crossings, alike in both modes

# Bound every synchronizer's first stage
# Gray pointers, rx_busy and the receive enable enter the other domain here. The clocks are
# asynchronous, so setup is bounded to 6.0 ns without clock latency and hold is not checked.
set sync_inputs [get_pins -hierarchical *sync_stage1*/D]
set_max_delay 6.0 -ignore_clock_latency -to $sync_inputs
set_false_path -hold -to $sync_inputs

# Bound the elastic buffer's entries into the core side
# An entry is read only after its write pointer has passed both synchronizer stages, so the
# array is bounded like the pointers. Only D and clock-gate enable pins are named, which leaves
# the scan paths timed.
set eb_entries [get_cells -hierarchical u_elastic_buffer.entries*]
set register_data [get_pins -of_objects [all_registers -cells] -filter "lib_pin_name == D"]
set gate_enables [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"] -filter "lib_pin_name == GATE"]
set eb_readers [concat $register_data $gate_enables]
set_max_delay 6.0 -ignore_clock_latency -from $eb_entries -to $eb_readers
set_false_path -hold -from $eb_entries -to $eb_readers

# Bound the receive reset into its synchronizer
# rx_rst_n comes from the SerDes with no timing of its own.
set port_reset [get_pins -hierarchical u_rx_frontend.u_port_reset.sync_stage*/RESET_B]
set_max_delay 6.0 -ignore_clock_latency -from [get_ports rx_rst_n] -to $port_reset
set_false_path -hold -from [get_ports rx_rst_n] -to $port_reset

# Bound the core reset into the rx_clk reset synchronizer
# The top's core_clk register drives core_rst_n, which is asynchronous to rx_clk.
set rx_core_reset [get_pins -hierarchical u_rx_core_reset.sync_stage*/RESET_B]
set_max_delay 6.0 -ignore_clock_latency -from [get_ports core_rst_n] -to $rx_core_reset
set_false_path -hold -from [get_ports core_rst_n] -to $rx_core_reset
