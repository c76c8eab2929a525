# Wexford-MTE lane partition: limits from the requirements
kind = "block"
kit = "ihp-sg13g2"

# Ceiling: twice the lane's planned 15,000 cells
cells = 30000

# Static IR drop: 3% per rail, 2% in each lane and 1% in the top
[limits]
ir_drop_pct = 2.0

# Partitions route on Metal1 to Metal5 and put their grid on Metal5 and TopMetal1
[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# Gray pointer buses and every other crossing: 6.0 ns at most
[timing]
max_delay_ns = 6.0

# Functional clocks
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 8.51
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "rx_clk"
modes = ["func"]
period_ns = 7.999
uncertainty_ns = [0.05, 0.25]

# Scan shift: every clock is taken from the test clock
[[timing.clock]]
name = "test_clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.6]

# Elastic-buffer latency: 2 rx_clk plus 5 core_clk cycles, last byte at the pin to the core-side output
[[goal]]
figure = "bench_eb_latency_ns"
max = 58.55

# Die outline at the 52% starting utilization, frozen RTL (943.0 x 1,346.8 um holds 53.3%)
[[goal]]
figure = "die_area_um2"
max = 1302000
