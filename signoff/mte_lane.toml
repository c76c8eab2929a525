include = "signoff/mte_lane.limits.toml"
design = "designs/mte_lane.json"

[files]
synth = "build/mte_lane/synth.v"
odb = "build/mte_lane/final.odb"
gds = "build/mte_lane/final.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["flow/mte_lane/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/mte_lane/shift.sdc"]

# Lane port budgets, from the top's timing: the top's side of an ordinary port takes 60% of the period,
# the loss loop leaves the lane 1.51 ns for sack_*, and the SerDes pins keep the block's own budgets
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
output_ns = [0.0, 7.0]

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
