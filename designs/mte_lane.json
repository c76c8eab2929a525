{
  "top": "mte_lane",
  "files": [
    "rtl/common/mte_pkg.sv",
    "rtl/lane/lane_pkg.sv",
    "rtl/common/sync_bit.sv",
    "rtl/common/reset_sync.sv",
    "rtl/common/clock_gate.sv",
    "rtl/common/clock_mux.sv",
    "rtl/common/sram_sp_512x64.sv",
    "rtl/lane/lane_first_set.sv",
    "rtl/lane/lane_rx_frontend.sv",
    "rtl/lane/lane_elastic_buffer.sv",
    "rtl/lane/lane_rx_core.sv",
    "rtl/lane/lane_tx_queue.sv",
    "rtl/lane/lane_tx_framer.sv",
    "rtl/lane/lane_link_estimate.sv",
    "rtl/lane/mte_lane.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 8.51, "target_ns": 8.51},
    {"port": "rx_clk", "period_ns": 7.999, "target_ns": 7.999},
    {"port": "test_clk", "period_ns": null, "target_ns": 40.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "rx_rst_n", "active": "low", "sync": false}],
  "bench": {"top": "mte_lane_tb", "files": ["tb/mte_lane_tb_pkg.sv", "tb/mte_lane_tb.sv"], "inc": [],
            "data": ["tests/cases"], "seconds": 40, "timescale": "1ns/1ps",
            "plusargs": ["+test=latency", "+test=latency +rx_period_ns=8.0008 +seed=2",
                         "+test=latency +rx_period_ns=7.9992 +seed=3", "+test=crc_framing",
                         "+test=crc_framing +rx_period_ns=8.0008 +seed=7", "+test=tx",
                         "+test=tx +seed=4", "+test=estimate", "+test=rx_reset",
                         "+test=rx_reset +rx_period_ns=7.9992 +seed=5", "+test=reset",
                         "+test=reset +rx_period_ns=8.0008 +seed=6"]},
  "spec": "doc/spec.rst",
  "model": "model/mte_ref.py",
  "macros": ["RM_IHPSG13_1P_512x64_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/mte_lane/config.mk", "sdc": ["flow/mte_lane/func.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
