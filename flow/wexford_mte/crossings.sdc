# Top crossings, alike in both modes

# Bound every synchronizer's first stage
# rx_busy and the receive resets into the always-on branch, the AHB handshakes, the core reset
# into hclk and hresetn into core_clk enter the other domain here. The clocks are asynchronous,
# so setup is bounded to 6.0 ns without clock latency and hold is not checked.
set sync_inputs [get_pins -hierarchical *sync_stage1*/D]
set_max_delay 6.0 -ignore_clock_latency -to $sync_inputs
set_false_path -hold -to $sync_inputs

# Bound the AHB handshakes' data
# Configuration, the snapshot's word address and the snapshot itself are held while their
# request or acknowledge passes a synchronizer, so they are bounded like it. Only D and
# clock-gate enable pins are named, which leaves the scan paths timed.
set register_data [get_pins -of_objects [all_registers -cells] -filter "lib_pin_name == D"]
set gate_enables [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"] -filter "lib_pin_name == GATE"]
set handshake_readers [concat $register_data $gate_enables]
set handshake_data [get_cells -hierarchical {u_ahb_regs.cfg_transfer* u_ahb_regs.snap_word* u_ahb_regs.core_snapshot*}]
set_max_delay 6.0 -ignore_clock_latency -from $handshake_data -to $handshake_readers
set_false_path -hold -from $handshake_data -to $handshake_readers

# Bound the raw resets into their synchronizers
# They come from outside with no timing of their own. The receive resets go straight to the lanes
# and to the clock control's wake synchronizers.
set core_reset_synchronizer [get_pins -hierarchical u_core_reset_sync.sync_stage*/RESET_B]
set_max_delay 6.0 -ignore_clock_latency -from [get_ports core_rst_n] -to $core_reset_synchronizer
set_false_path -hold -from [get_ports core_rst_n] -to $core_reset_synchronizer
set_max_delay 6.0 -ignore_clock_latency -from [get_ports rx_rst_n*]
set_false_path -hold -from [get_ports rx_rst_n*]
