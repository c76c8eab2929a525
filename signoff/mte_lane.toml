include = "signoff/mte_lane.limits.toml"
design = "designs/mte_lane.json"

[files]
synth = "build/mte_lane/synth.v"
odb = "build/mte_lane/eco.odb"
gds = "build/mte_lane/eco.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["flow/mte_lane/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/mte_lane/shift.sdc"]

# Lane port budgets, from the top's timing: the top's side of an ordinary port takes 60% of the period,
# the loss loop leaves the lane 1.0 ns for sack_*, and the SerDes pins keep the block's own budgets
[[timing.port]]
name = ["core_clk", "rx_clk", "test_clk"]
driver = "sg13g2_buf_8"

[[timing.port]]
name = ["rx_data*", "rx_k"]
modes = ["func"]
input_ns = [3.2, 3.2]
against = "pin"

[[timing.port]]
name = ["tx_data*", "tx_k*", "tx_valid", "tx_ready"]
modes = ["func"]
input_ns = [0.0, 3.4]
output_ns = [0.0, 3.4]

# The core reset leaves one top register for all four lanes, so the top takes 2.5 ns and the lane's
# reset tree the rest
[[timing.port]]
name = ["core_rst_n"]
modes = ["func"]
input_ns = [0.0, 2.5]

[[timing.port]]
name = ["sack_*"]
modes = ["func"]
output_ns = [0.0, 7.51]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]

[[timing.port]]
name = "*"
modes = ["func"]
input_pct = [0.0, 60.0]
output_pct = [0.0, 60.0]

[[timing.port]]
name = "*"
driver = "sg13g2_buf_2"
load_ff = 10.0

# Scan flops replace the registers on the synthesized database and the chains are stitched after
# placement, so scan_en is held low for the functional comparison
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan is added by the flow after synthesis"

# Crossings of the specification's Crossings table
[[crossing]]
scheme = "synchroniser"
from = ["u_elastic_buffer.g_read_sync[*].u_sync.d", "u_elastic_buffer.g_write_sync[*].u_sync.d"]
reason = "Gray-coded elastic-buffer pointers into two-stage synchronizers"

[[crossing]]
scheme = "reset"
from = ["rx_rst_n"]
to = ["u_rx_frontend.u_port_reset.sync_stage1", "u_rx_frontend.u_port_reset.sync_stage2"]
reason = "the SerDes receive reset, released through a reset synchronizer in rx_clk"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_rx_core_reset.sync_stage1", "u_rx_core_reset.sync_stage2"]
reason = "the core reset, released through a reset synchronizer in rx_clk to clear the elastic-buffer write side"

[[crossing]]
scheme = "reset"
from = ["receive_enabled"]
reason = "the receive side's reset state, seen by the core side through a synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_elastic_buffer.entries"]
reason = "elastic-buffer words, read only behind the synchronized write pointer"
