{
  "top": "wexford_mte",
  "files": [
    "rtl/common/sync_bit.sv",
    "rtl/common/reset_sync.sv",
    "rtl/common/clock_gate.sv",
    "rtl/common/clock_mux.sv",
    "rtl/common/sram_sp_512x64.sv",
    "rtl/common/sram_tp_256x32.sv",
    "rtl/common/mte_pkg.sv",
    "rtl/lane/lane_pkg.sv",
    "rtl/lane/lane_first_set.sv",
    "rtl/lane/lane_rx_frontend.sv",
    "rtl/lane/lane_elastic_buffer.sv",
    "rtl/lane/lane_rx_core.sv",
    "rtl/lane/lane_tx_queue.sv",
    "rtl/lane/lane_tx_framer.sv",
    "rtl/lane/lane_link_estimate.sv",
    "rtl/lane/mte_lane.sv",
    "rtl/top/mte_clock_control.sv",
    "rtl/top/mte_ahb_regs.sv",
    "rtl/top/mte_session.sv",
    "rtl/top/mte_segmenter.sv",
    "rtl/top/mte_spray.sv",
    "rtl/top/mte_seq_table.sv",
    "rtl/top/mte_loss_detect.sv",
    "rtl/top/mte_readback_buffer.sv",
    "rtl/top/mte_resend.sv",
    "rtl/top/mte_reorder.sv",
    "rtl/top/mte_egress.sv",
    "rtl/top/wexford_mte.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 8.51, "target_ns": 8.51},
    {"port": "rx_clk0", "period_ns": 7.999, "target_ns": 7.999},
    {"port": "rx_clk1", "period_ns": 7.999, "target_ns": 7.999},
    {"port": "rx_clk2", "period_ns": 7.999, "target_ns": 7.999},
    {"port": "rx_clk3", "period_ns": 7.999, "target_ns": 7.999},
    {"port": "hclk", "period_ns": 20.0, "target_ns": 20.0},
    {"port": "test_clk", "period_ns": 40.0, "target_ns": 40.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "hresetn", "active": "low", "sync": false},
    {"port": "rx_rst_n0", "active": "low", "sync": false},
    {"port": "rx_rst_n1", "active": "low", "sync": false},
    {"port": "rx_rst_n2", "active": "low", "sync": false},
    {"port": "rx_rst_n3", "active": "low", "sync": false}
  ],
  "bench": {"top": "wexford_mte_tb",
            "files": ["tb/wexford_mte_clock.sv", "tb/wexford_mte_link.sv", "tb/wexford_mte_axis_source.sv",
                      "tb/wexford_mte_axis_sink.sv", "tb/wexford_mte_scoreboard.sv", "tb/wexford_mte_ahb_master.sv",
                      "tb/wexford_mte_tb.sv"],
            "inc": [], "data": ["tests/cases"], "seconds": 40,
            "plusargs": ["+test=workload", "+test=idle", "+test=short_packets", "+test=loss_resend",
                         "+test=link_down", "+test=skew", "+test=backpressure", "+test=header_errors",
                         "+test=ahb", "+test=resets", "+test=resets +verilator+rand+reset+2",
                         "+test=crafted"]},
  "spec": "doc/spec.rst",
  "model": "model/mte_ref.py",
  "macros": ["RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_2P_256x32_c2_bm_bist", "mte_lane"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/wexford_mte/config.mk", "sdc": ["flow/wexford_mte/func.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
