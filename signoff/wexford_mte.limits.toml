# Wexford-MTE top level: limits from the requirements
kind = "block"
kit = "ihp-sg13g2"

# Ceiling: twice the top's own planned 15,000 cells
cells = 30000

# Static IR drop: 3% per rail, 1% in the top and 2% in each lane
[limits]
ir_drop_pct = 1.0

# TopMetal2 belongs to the chip grid
[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal2"

# Longest bound on a crossing or an asynchronous input
[timing]
max_delay_ns = 6.0

# Functional clocks
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 8.51
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "rx_clk*"
modes = ["func"]
period_ns = 7.999
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

# Scan shift: every clock is taken from the test clock
[[timing.clock]]
name = "test_clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.6]

# Clock drivers
[[timing.port]]
name = ["core_clk", "rx_clk*", "hclk", "test_clk"]
driver = "sg13g2_buf_8"

# SerDes receive: 3.2 ns after rx_clk at the lane pin
[[timing.port]]
name = ["rx_data*", "rx_k*"]
modes = ["func"]
input_ns = [3.2, 3.2]
against = "pin"

# SerDes transmit
[[timing.port]]
name = ["tx_data*", "tx_k*", "tx_valid*", "tx_ready*"]
modes = ["func"]
input_ns = [0.0, 3.4]
output_ns = [0.0, 3.4]

# AXI4-Stream: the bridge sits across the die
[[timing.port]]
name = ["s_axis_*", "m_axis_*"]
modes = ["func"]
input_ns = [0.0, 4.3]
output_ns = [0.0, 4.3]

# AHB-Lite and its interrupt
[[timing.port]]
name = ["h*", "irq"]
modes = ["func"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]

# Scan ports in every mode
[[timing.port]]
name = ["scan_in*", "scan_out*"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]

# Everything else in shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]

# Drivers and loads of every port
[[timing.port]]
name = "*"
driver = "sg13g2_buf_2"
load_ff = 10.0

# Throughput: one 64-bit beat every 2.5 core cycles in each direction
[[goal]]
figure = "bench_ingress_cycles_per_beat"
max = 2.5

[[goal]]
figure = "bench_egress_cycles_per_beat"
max = 2.5

# Die outline at the 52% starting utilization, frozen RTL: four lanes and the top's own core
# (3,882.6 x 2,144.4 um from the synthesized cell and SRAM areas)
[[goal]]
figure = "die_area_um2"
max = 8330000
