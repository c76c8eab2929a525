// Wexford-MTE top-level testbench
`timescale 1ns/1ps

module wexford_mte_tb;

  // Register map
  localparam logic [11:0] REG_ID         = 12'h000;
  localparam logic [11:0] REG_CTRL       = 12'h004;
  localparam logic [11:0] REG_STATUS     = 12'h008;
  localparam logic [11:0] REG_IRQ_STATUS = 12'h00C;
  localparam logic [11:0] REG_IDLE_GAP   = 12'h010;
  localparam logic [11:0] REG_HOLDOFF    = 12'h014;
  localparam logic [11:0] REG_RTO_MIN    = 12'h018;
  localparam logic [11:0] REG_GATE_IDLE  = 12'h01C;
  localparam logic [11:0] REG_LINK_EST   = 12'h040;
  localparam logic [11:0] REG_LINK_FRAMES = 12'h044;
  localparam logic [11:0] REG_LINK_ERRORS = 12'h048;
  localparam logic [11:0] REG_CELLS_IN   = 12'h080;
  localparam logic [11:0] REG_CELLS_OUT  = 12'h084;
  localparam logic [11:0] REG_RESENDS    = 12'h088;
  localparam logic [11:0] REG_TIMEOUTS   = 12'h08C;
  localparam logic [11:0] REG_DROPS      = 12'h090;
  localparam logic [31:0] ID_VALUE       = 32'h4D544531;

  // Minimum reset lengths, in cycles of each clock that a reset must clear
  localparam int CORE_RESET_CORE_CYCLES = 16;
  localparam int HCLK_RESET_HCLK_CYCLES = 4;
  localparam int HCLK_RESET_CORE_CYCLES = 8;
  localparam int RX_RESET_RX_CYCLES     = 8;
  localparam int RX_RESET_CORE_CYCLES   = 8;

  localparam real SYMBOL_NS = 8.0;
  localparam real TEST_PERIOD_NS = 40.0;
  localparam int  AHB_WAIT_LIMIT = 400;
  localparam int  ERROR_TIMEOUT_HCLK = 256;

  // Run sizes, set to keep every run inside the time budget
  localparam real WORKLOAD_FIBER_NS     = 30000.0;
  localparam int  WORKLOAD_PASSES       = 2;
  localparam int  WORKLOAD_SETTLE_BEATS = 4500;
  localparam int  IDLE_CHECKS           = 10;
  localparam int  SHORT_BEATS           = 8000;
  localparam real LINK_DOWN_US          = 40.0;
  localparam real SKEW_SHORT_NS         = 2000.0;
  localparam real SKEW_SPREAD_NS        = 28000.0;
  localparam real STALL_US              = 200.0;
  localparam int  COPY_ROUNDS           = 4;
  localparam int  FALSE_LOSS_ROUNDS     = 20;
  localparam int  RESET_SWEEP_LIMIT     = 12;
  localparam real REPORT_SWEEP_NS       = 10.0;
  localparam int  REPORT_SWEEP_STEPS    = 24;
  localparam int  RANDOM_ROUNDS         = 1;
  localparam int  LONG_RTO_UNITS        = 4000;
  localparam int  LSEQ_BEFORE_RESET     = 80;
  localparam real EARLY_LOSS_US         = 30.0;
  localparam int  RELINK_OFFSETS        = 20;
  localparam int  RELINK_FRAMES_AFTER   = 70;
  localparam int  HOLE_POSITION         = 45;
  localparam real HOLE_MARK_US          = 30.0;
  localparam int  OLD_MARK_ROUNDS       = 4;
  localparam int  OLD_MARK_LINK         = 1;
  localparam int  OLD_MARK_AHEAD        = 40;
  localparam real SKEW_LONG_NS          = 6000.0;
  localparam int  HELD_CELL_PACKETS     = 20;
  localparam int  HELD_SLOT_FIRST       = 88;
  localparam int  HELD_SLOT_LAST        = 96;
  localparam int  OUTSTANDING_RTO_UNITS = 1000;
  localparam real OUTSTANDING_WAIT_US   = 150.0;

  // Clocks
  real    core_period_ns;
  longint core_period_fs;
  logic   core_clk_run;
  logic   hclk_run;
  logic   rx_clk_run [4];
  logic   test_clk_run;
  logic   core_clk;
  logic   test_clk;
  logic   hclk;
  logic   rx_clk [4];
  longint rx_period_fs [4];
  longint rx_phase_fs [4];

  initial begin
    core_period_ns = 8.51;
    if ($value$plusargs("period_ns=%f", core_period_ns)) begin
      $display("bench: core_clk period %0.3f ns", core_period_ns);
    end
    core_period_fs = longint'(core_period_ns * 1.0e6);
    core_clk_run = 1'b1;
    hclk_run = 1'b1;
    rx_clk_run = '{1'b1, 1'b1, 1'b1, 1'b1};
    test_clk_run = 1'b0;

    // Run the links within 125 MHz +/-100 ppm, each at its own rate and phase
    rx_period_fs[0] = 64'd7999200;
    rx_period_fs[1] = 64'd7999700;
    rx_period_fs[2] = 64'd8000300;
    rx_period_fs[3] = 64'd8000800;
    rx_phase_fs[0] = 64'd1300000;
    rx_phase_fs[1] = 64'd3700000;
    rx_phase_fs[2] = 64'd5100000;
    rx_phase_fs[3] = 64'd6900000;
  end

  wexford_mte_clock u_core_clock (.period_fs(core_period_fs), .phase_fs(64'd0), .run(core_clk_run), .clk(core_clk));
  wexford_mte_clock u_hclk_clock (.period_fs(64'd20000000), .phase_fs(64'd2500000), .run(hclk_run), .clk(hclk));
  wexford_mte_clock u_test_clock (.period_fs(64'd40000000), .phase_fs(64'd0), .run(test_clk_run), .clk(test_clk));
  for (genvar link = 0; link < 4; link++) begin : g_rx_clock
    wexford_mte_clock u_clock (.period_fs(rx_period_fs[link]), .phase_fs(rx_phase_fs[link]), .run(rx_clk_run[link]),
                               .clk(rx_clk[link]));
  end

  // The bench's agents follow the clock that each root of the block selects
  logic test_select;
  logic core_root;
  logic agent_hclk;
  logic link_clk [4];

  initial begin
    test_select = 1'b0;
  end

  assign core_root = test_select ? test_clk : core_clk;
  assign agent_hclk = test_select ? test_clk : hclk;
  for (genvar link = 0; link < 4; link++) begin : g_link_clock
    assign link_clk[link] = test_select ? test_clk : rx_clk[link];
  end

  // Design ports
  logic        core_rst_n;
  logic        hresetn;
  logic        rx_rst_n [4];
  logic [7:0]  rx_data [4];
  logic        rx_k [4];
  logic [7:0]  fiber_rx_data [4];
  logic        fiber_rx_k [4];
  logic [15:0] tx_data [4];
  logic [1:0]  tx_k [4];
  logic        tx_valid [4];
  logic        tx_ready [4];
  logic [63:0] s_axis_tdata;
  logic [7:0]  s_axis_tkeep;
  logic        s_axis_tlast;
  logic        s_axis_tvalid;
  logic        s_axis_tready;
  logic [63:0] m_axis_tdata;
  logic [7:0]  m_axis_tkeep;
  logic        m_axis_tlast;
  logic        m_axis_tvalid;
  logic        m_axis_tready;
  logic        hsel;
  logic [11:0] haddr;
  logic [1:0]  htrans;
  logic        hwrite;
  logic [2:0]  hsize;
  logic [2:0]  hburst;
  logic [3:0]  hprot;
  logic [31:0] hwdata;
  logic        hready;
  logic        hreadyout;
  logic        hresp;
  logic [31:0] hrdata;
  logic        irq;
  logic [19:0] scan_out;

  assign hready = hreadyout;

  wexford_mte dut (
    .rx_clk0       (rx_clk[0]),
    .rx_rst_n0     (rx_rst_n[0]),
    .rx_data0      (rx_data[0]),
    .rx_k0         (rx_k[0]),
    .tx_data0      (tx_data[0]),
    .tx_k0         (tx_k[0]),
    .tx_valid0     (tx_valid[0]),
    .tx_ready0     (tx_ready[0]),
    .rx_clk1       (rx_clk[1]),
    .rx_rst_n1     (rx_rst_n[1]),
    .rx_data1      (rx_data[1]),
    .rx_k1         (rx_k[1]),
    .tx_data1      (tx_data[1]),
    .tx_k1         (tx_k[1]),
    .tx_valid1     (tx_valid[1]),
    .tx_ready1     (tx_ready[1]),
    .rx_clk2       (rx_clk[2]),
    .rx_rst_n2     (rx_rst_n[2]),
    .rx_data2      (rx_data[2]),
    .rx_k2         (rx_k[2]),
    .tx_data2      (tx_data[2]),
    .tx_k2         (tx_k[2]),
    .tx_valid2     (tx_valid[2]),
    .tx_ready2     (tx_ready[2]),
    .rx_clk3       (rx_clk[3]),
    .rx_rst_n3     (rx_rst_n[3]),
    .rx_data3      (rx_data[3]),
    .rx_k3         (rx_k[3]),
    .tx_data3      (tx_data[3]),
    .tx_k3         (tx_k[3]),
    .tx_valid3     (tx_valid[3]),
    .tx_ready3     (tx_ready[3]),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tkeep  (s_axis_tkeep),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tkeep  (m_axis_tkeep),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .hsel          (hsel),
    .haddr         (haddr),
    .htrans        (htrans),
    .hwrite        (hwrite),
    .hsize         (hsize),
    .hburst        (hburst),
    .hprot         (hprot),
    .hwdata        (hwdata),
    .hready        (hready),
    .hreadyout     (hreadyout),
    .hresp         (hresp),
    .hrdata        (hrdata),
    .irq           (irq),
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .test_clk      (test_clk),
    .test_mode     (test_select),
    .scan_en       (1'b0),
    .scan_in       (20'd0),
    .scan_out      (scan_out)
  );

  // Link settings
  int          link_delay [4];
  logic        link_unlock [4];
  logic        link_release_at_frame [4];
  int          link_release_lead [4];
  logic        link_tx_halt [4];
  int          loss_data_permille [4];
  int          loss_other_permille [4];
  int          drop_data_request [4];
  int          drop_other_request [4];
  int          error_request [4];
  int          error_frame_kind [4];
  int          error_offset [4];
  logic [8:0]  error_mask [4];
  logic        error_replace [4];
  int          copy_request [4];
  int          copy_source_offset [4];
  logic [8:0]  copy_source_mask [4];
  logic [8:0]  capture_symbols [4][160];
  int          capture_length [4];
  int          capture_id [4];
  logic        copy_enable [4];
  logic [5:0]  foreign_requester [4];
  int          copy_target_offset [4];
  logic [8:0]  copy_target_mask [4];

  // Link observations
  logic        sent_strobe [4];
  logic [1:0]  sent_type [4];
  logic [5:0]  sent_session [4];
  logic [15:0] sent_seq [4];
  logic [7:0]  sent_lseq [4];
  logic [191:0] sent_header [4];
  logic        sent_cut [4];
  int          frames_data [4];
  int          frames_other [4];
  int          frames_request [4];
  int          frames_answer [4];
  int          dropped_data [4];
  int          dropped_other [4];
  int          errors_injected [4];
  int          copies_sent [4];
  int          link_misses [4];

  for (genvar link = 0; link < 4; link++) begin : g_link
    wexford_mte_link u_link (
      .core_clk            (core_root),
      .core_rst_n          (core_rst_n),
      .link_clk            (link_clk[link]),
      .tx_data             (tx_data[link]),
      .tx_k                (tx_k[link]),
      .tx_valid            (tx_valid[link]),
      .tx_ready            (tx_ready[link]),
      .rx_rst_n            (rx_rst_n[link]),
      .rx_data             (fiber_rx_data[link]),
      .rx_k                (fiber_rx_k[link]),
      .link_index          (link),
      .delay_symbols       (link_delay[link]),
      .unlock              (link_unlock[link]),
      .release_at_frame    (link_release_at_frame[link]),
      .release_lead        (link_release_lead[link]),
      .tx_halt             (link_tx_halt[link]),
      .loss_data_permille  (loss_data_permille[link]),
      .loss_other_permille (loss_other_permille[link]),
      .drop_data_request   (drop_data_request[link]),
      .drop_other_request  (drop_other_request[link]),
      .error_request       (error_request[link]),
      .error_frame_kind    (error_frame_kind[link]),
      .error_offset        (error_offset[link]),
      .error_mask          (error_mask[link]),
      .error_replace       (error_replace[link]),
      .copy_request        (copy_request[link]),
      .copy_source_offset  (copy_source_offset[link]),
      .copy_source_mask    (copy_source_mask[link]),
      .capture_symbols     (capture_symbols[link]),
      .capture_length      (capture_length[link]),
      .capture_id          (capture_id[link]),
      .copy_enable         (copy_enable[link]),
      .copy_target_offset  (copy_target_offset[link]),
      .copy_target_mask    (copy_target_mask[link]),
      .foreign_symbols     (capture_symbols[(link + 3) % 4]),
      .foreign_length      (capture_length[(link + 3) % 4]),
      .foreign_id          (capture_id[(link + 3) % 4]),
      .foreign_requester   (foreign_requester[link]),
      .sent_strobe         (sent_strobe[link]),
      .sent_type           (sent_type[link]),
      .sent_session        (sent_session[link]),
      .sent_seq            (sent_seq[link]),
      .sent_lseq           (sent_lseq[link]),
      .sent_header         (sent_header[link]),
      .sent_cut            (sent_cut[link]),
      .frames_data         (frames_data[link]),
      .frames_other        (frames_other[link]),
      .frames_request      (frames_request[link]),
      .frames_answer       (frames_answer[link]),
      .dropped_data        (dropped_data[link]),
      .dropped_other       (dropped_other[link]),
      .errors_injected     (errors_injected[link]),
      .copies_sent         (copies_sent[link]),
      .protocol_misses     (link_misses[link])
    );
  end

  // Frames that the bench writes itself replace the fiber's symbols while
  // they are sent, so they go only on a link that carries nothing else
  logic [8:0]  crafted_queue [4][$];
  logic [8:0]  crafted_symbol [4];
  logic        crafted_active [4];

  for (genvar link = 0; link < 4; link++) begin : g_crafted
    initial begin
      crafted_symbol[link] = 9'h1BC;
      crafted_active[link] = 1'b0;
    end

    always @(posedge rx_clk[link]) begin
      if (crafted_queue[link].size() != 0) begin
        crafted_symbol[link] <= crafted_queue[link].pop_front();
        crafted_active[link] <= 1'b1;
      end else begin
        crafted_active[link] <= 1'b0;
      end
    end

    assign rx_data[link] = crafted_active[link] ? crafted_symbol[link][7:0] : fiber_rx_data[link];
    assign rx_k[link]    = crafted_active[link] ? crafted_symbol[link][8] : fiber_rx_k[link];
  end

  // Traffic
  int     packet_request;
  logic   use_list;
  int     min_bytes;
  int     max_bytes;
  int     valid_permille;
  logic   offer_in_reset;
  int     packets_done;
  int     beats_done;
  logic   list_loaded;
  int     ready_permille;
  logic   egress_stall;
  longint ingress_beats;
  longint egress_beats;
  longint egress_packets;
  longint flushed_beats;
  int     pending_beats;
  int     scoreboard_misses;
  int     ahb_misses;

  wexford_mte_axis_source u_source (
    .clk            (core_root),
    .rst_n          (core_rst_n),
    .tdata          (s_axis_tdata),
    .tkeep          (s_axis_tkeep),
    .tlast          (s_axis_tlast),
    .tvalid         (s_axis_tvalid),
    .tready         (s_axis_tready),
    .packet_request (packet_request),
    .use_list       (use_list),
    .min_bytes      (min_bytes),
    .max_bytes      (max_bytes),
    .valid_permille (valid_permille),
    .offer_in_reset (offer_in_reset),
    .packets_done   (packets_done),
    .beats_done     (beats_done),
    .list_loaded    (list_loaded)
  );

  wexford_mte_axis_sink u_sink (
    .clk            (core_root),
    .tready         (m_axis_tready),
    .ready_permille (ready_permille),
    .stall          (egress_stall)
  );

  wexford_mte_scoreboard u_scoreboard (
    .clk            (core_root),
    .rst_n          (core_rst_n),
    .s_tdata        (s_axis_tdata),
    .s_tkeep        (s_axis_tkeep),
    .s_tlast        (s_axis_tlast),
    .s_tvalid       (s_axis_tvalid),
    .s_tready       (s_axis_tready),
    .m_tdata        (m_axis_tdata),
    .m_tkeep        (m_axis_tkeep),
    .m_tlast        (m_axis_tlast),
    .m_tvalid       (m_axis_tvalid),
    .m_tready       (m_axis_tready),
    .ingress_beats  (ingress_beats),
    .egress_beats   (egress_beats),
    .egress_packets (egress_packets),
    .flushed_beats  (flushed_beats),
    .pending_beats  (pending_beats),
    .misses         (scoreboard_misses)
  );

  wexford_mte_ahb_master u_ahb (
    .hclk      (agent_hclk),
    .hresetn   (hresetn),
    .hsel      (hsel),
    .haddr     (haddr),
    .htrans    (htrans),
    .hwrite    (hwrite),
    .hsize     (hsize),
    .hburst    (hburst),
    .hprot     (hprot),
    .hwdata    (hwdata),
    .hreadyout (hreadyout),
    .hresp     (hresp),
    .hrdata    (hrdata),
    .misses    (ahb_misses)
  );

  // Bench state
  string  test_name;
  int     bench_misses;
  longint core_cycle;
  logic   resend_link_check;
  logic   trace_frames;
  int     resends_seen;
  int     first_sends;
  int     sent_link_of [int];
  logic [15:0] newest_seq;
  logic   newest_known;
  int     current_session;
  real    round_trip_ns;
  int     holdoff_setting;
  int     rto_min_setting;

  initial begin
    bench_misses = 0;
    core_cycle = 0;
    resend_link_check = 1'b0;
    trace_frames = $test$plusargs("trace_frames");
    resends_seen = 0;
    first_sends = 0;
    newest_seq = '0;
    newest_known = 1'b0;
    current_session = 0;
    round_trip_ns = 0.0;
    holdoff_setting = 12;
    rto_min_setting = 64;
    // Start with the resets high, so that asserting them is an edge
    core_rst_n = 1'b1;
    hresetn = 1'b1;
    packet_request = 0;
    use_list = 1'b1;
    min_bytes = 1;
    max_bytes = 1518;
    valid_permille = 1000;
    offer_in_reset = 1'b0;
    ready_permille = 1000;
    egress_stall = 1'b0;
    for (int link = 0; link < 4; link++) begin
      link_delay[link] = 250;
      link_unlock[link] = 1'b1;
      link_release_at_frame[link] = 1'b0;
      link_release_lead[link] = 0;
      link_tx_halt[link] = 1'b0;
      loss_data_permille[link] = 0;
      loss_other_permille[link] = 0;
      drop_data_request[link] = 0;
      drop_other_request[link] = 0;
      error_request[link] = 0;
      error_frame_kind[link] = 0;
      error_offset[link] = 0;
      error_mask[link] = '0;
      error_replace[link] = 1'b0;
      copy_request[link] = 0;
      copy_source_offset[link] = 0;
      copy_source_mask[link] = '0;
      copy_enable[link] = 1'b0;
      foreign_requester[link] = 6'd0;
      copy_target_offset[link] = -1;
      copy_target_mask[link] = '0;
    end
  end

  // Count core cycles, and check that no link offers a beat in core reset.
  // The first reset after power-up gets four edges, as in the scoreboard.
  int core_reset_cycles;
  int core_reset_grace;

  initial begin
    core_reset_cycles = 0;
    core_reset_grace = 4;
  end

  always @(posedge core_clk) begin
    core_cycle++;
    if (!core_rst_n) begin
      core_reset_cycles++;
      for (int link = 0; link < 4; link++) begin
        if (tx_valid[link] && core_reset_cycles > core_reset_grace) begin
          miss($sformatf("tx_valid%0d high during core reset", link));
        end
      end
    end else begin
      core_reset_cycles = 0;
      if (core_cycle > 64) begin
        core_reset_grace = 1;
      end
    end
  end

  // Watch every data frame for resends; a resend must take another link
  // while other links are usable
  for (genvar link = 0; link < 4; link++) begin : g_sent
    always @(posedge link_clk[link]) begin
      int key;
      if (sent_strobe[link] && trace_frames) begin
        $display("frame %0t link %0d: type %0d session %0d seq %04h lseq %02h cum %04h sack %04h+%0d mark %0d:%02h/%02h up %04b busy %0d echo %0d cut %0d",
                 $realtime, link, sent_type[link], sent_session[link], sent_seq[link], sent_lseq[link],
                 sent_header[link][47:32], sent_header[link][63:48], sent_header[link][71:64],
                 sent_header[link][73:72], sent_header[link][81:74], sent_header[link][89:82],
                 sent_header[link][93:90], sent_header[link][94], sent_header[link][95], sent_cut[link]);
      end
      if (sent_strobe[link] && !sent_cut[link] && sent_type[link] == 2'd0) begin
        key = {10'd0, sent_session[link], sent_seq[link]};
        if (sent_link_of.exists(key)) begin
          resends_seen++;
          if (resend_link_check && sent_link_of[key] == link) begin
            miss($sformatf("cell %04h resent on link %0d, the link it was lost on", sent_seq[link], link));
          end
        end else begin
          first_sends++;
          if (!newest_known || 16'(sent_seq[link] - newest_seq) < 16'h8000) begin
            newest_seq = sent_seq[link];
            newest_known = 1'b1;
          end
        end
        sent_link_of[key] = link;
      end
    end
  end

  // Check every timestamp echo against the data frames sent on its link. In
  // loopback a link receives its own frames, and a spliced copy brings the
  // frames of the link before it, so those count once copies have started.
  // A header cut by a reset or a transmitter halt is skipped, because the
  // serializer filled it with IDLE symbols and the receiver aborts it.
  bit [65535:0] data_ts_sent [4];
  logic         copies_started;

  // A core reset cuts frames, whose captured headers then hold IDLE symbols
  realtime      core_reset_seen_ns;

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      core_reset_seen_ns = $realtime;
    end
  end

  initial begin
    core_reset_seen_ns = 0.0;
    copies_started = 1'b0;
    for (int link = 0; link < 4; link++) begin
      data_ts_sent[link] = '0;
    end
  end

  always @(posedge core_clk) begin
    if (copy_enable[0] || copy_enable[1] || copy_enable[2] || copy_enable[3]) begin
      copies_started = 1'b1;
    end
  end

  for (genvar link = 0; link < 4; link++) begin : g_echo
    always @(posedge link_clk[link]) begin
      logic [15:0] stamp;
      if (sent_strobe[link] && !sent_cut[link]) begin
        stamp = sent_header[link][127:112];
        if (sent_header[link][95] && !data_ts_sent[link][stamp] && $realtime > core_reset_seen_ns + 1000.0) begin
          miss($sformatf("link %0d header echoes %04h, the send time of no data frame on that link", link, stamp));
        end
        if (sent_type[link] == 2'd0) begin
          stamp = sent_header[link][111:96];
          data_ts_sent[link][stamp] = 1'b1;
          if (copies_started) begin
            data_ts_sent[(link + 1) % 4][stamp] = 1'b1;
          end
        end
      end
    end
  end

  // Start the resend map afresh with every core reset, since sessions repeat
  always @(negedge core_rst_n) begin
    sent_link_of.delete();
    newest_known = 1'b0;
  end

  // Report a miss of the bench's own checks
  function automatic void miss(input string text);
    bench_misses++;
    if (bench_misses <= 40) begin
      $display("MISS %0t: %s", $realtime, text);
    end
  endfunction

  function automatic int total_misses();
    int total;
    total = bench_misses + scoreboard_misses + ahb_misses;
    for (int link = 0; link < 4; link++) begin
      total += link_misses[link];
    end
    return total;
  endfunction

  // End the run with its verdict
  task automatic finish_run();
    int total;
    total = total_misses();
    $display("bench: %0t ns, %0d core cycles, ingress %0d beats, egress %0d beats, %0d flushed by core resets",
             longint'($realtime), core_cycle, ingress_beats, egress_beats, flushed_beats);
    for (int link = 0; link < 4; link++) begin
      $display("bench: link %0d sent %0d data and %0d other frames; %0d and %0d dropped, %0d errors, %0d copies",
               link, frames_data[link], frames_other[link], dropped_data[link], dropped_other[link],
               errors_injected[link], copies_sent[link]);
    end
    $display("bench: %0d cells first sent, %0d resent on the wire", first_sends, resends_seen);
    report_cases();
    if (total == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("bench: %0d misses", total);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // Stop a run that hangs
  task automatic start_watchdog(input real limit_us);
    fork
      begin
        #(limit_us * 1000.0);
        miss($sformatf("watchdog: run still going after %0.0f us", limit_us));
        finish_run();
      end
    join_none
  endtask

  // End a run early once it has plainly failed
  always @(posedge core_clk) begin
    if (core_cycle % 1024 == 0 && total_misses() > 100) begin
      $display("bench: stopping after %0d misses", total_misses());
      finish_run();
    end
  end

  // Time helpers
  task automatic wait_core(input int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  task automatic wait_us(input real microseconds);
    #(microseconds * 1000.0);
  endtask

  // Register access
  task automatic ahb_access(input logic write, input logic [11:0] address, input logic [2:0] size,
                            input logic [31:0] write_data, output logic [31:0] read_data,
                            output logic response, output int waits);
    @(posedge agent_hclk);
    #1;
    u_ahb.transfer(write, address, size, write_data, AHB_WAIT_LIMIT, read_data, response, waits);
    if (waits < 0) begin
      miss($sformatf("AHB %s of %03h got no answer in %0d cycles", write ? "write" : "read", address,
                     AHB_WAIT_LIMIT));
    end
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] value);
    logic response;
    int   waits;
    ahb_access(1'b0, address, 3'd2, 32'd0, value, response, waits);
    if (response) begin
      miss($sformatf("read of %03h answered ERROR", address));
    end
  endtask

  task automatic reg_write(input logic [11:0] address, input logic [31:0] value);
    logic [31:0] unused;
    logic        response;
    int          waits;
    ahb_access(1'b1, address, 3'd2, value, unused, response, waits);
    if (response) begin
      miss($sformatf("write of %03h answered ERROR", address));
    end
    if (address == REG_HOLDOFF) begin
      holdoff_setting = int'(value);
    end
    if (address == REG_RTO_MIN) begin
      rto_min_setting = int'(value[15:0]);
    end
  endtask

  task automatic expect_reg(input logic [11:0] address, input logic [31:0] mask, input logic [31:0] wanted,
                            input string what);
    logic [31:0] value;
    reg_read(address, value);
    if ((value & mask) != (wanted & mask)) begin
      miss($sformatf("%s: register %03h reads %08h, expected %08h under mask %08h", what, address, value,
                     wanted, mask));
    end
  endtask

  // Poll STATUS until its masked bits match, or give up
  task automatic wait_status(input logic [31:0] mask, input logic [31:0] wanted, input real limit_us,
                             input string what);
    logic [31:0] value;
    realtime     give_up;
    give_up = $realtime + limit_us * 1000.0;
    forever begin
      reg_read(REG_STATUS, value);
      if ((value & mask) == (wanted & mask)) begin
        return;
      end
      if ($realtime > give_up) begin
        miss($sformatf("%s: STATUS %08h after %0.1f us", what, value, limit_us));
        return;
      end
      wait_us(0.5);
    end
  endtask

  // Pulse a reset for a number of edges of its own clock. Drives from the
  // bench's processes follow an edge by 1 ns, so that they never race it.
  task automatic pulse_core_reset(input int cycles);
    @(posedge core_clk);
    #1;
    core_rst_n = 1'b0;
    repeat (cycles) @(posedge core_clk);
    #1;
    core_rst_n = 1'b1;
  endtask

  // Hold hresetn for 4 hclk and 8 core_clk cycles, and return 1 ns after
  // the hclk edge that precedes the release
  task automatic pulse_hreset();
    @(posedge hclk);
    #1;
    hresetn = 1'b0;
    fork
      repeat (HCLK_RESET_HCLK_CYCLES) begin
        @(posedge hclk);
        if (!hreadyout || hresp || irq) begin
          miss($sformatf("in hresetn: hreadyout %0d, hresp %0d, irq %0d", hreadyout, hresp, irq));
        end
      end
      repeat (HCLK_RESET_CORE_CYCLES) @(posedge core_clk);
    join
    @(posedge hclk);
    #1;
    hresetn = 1'b1;
    holdoff_setting = 12;
    rto_min_setting = 64;
  endtask

  task automatic pulse_rx_reset(input int link, input int cycles);
    @(posedge rx_clk[link]);
    #1;
    link_unlock[link] = 1'b1;
    repeat (cycles) @(posedge rx_clk[link]);
    #1;
    link_unlock[link] = 1'b0;
  endtask

  // Set the fiber of every link, in nanoseconds one way
  task automatic set_fibers(input real delay0, input real delay1, input real delay2, input real delay3);
    real delays [4];
    real longest;
    real shortest;
    delays = '{delay0, delay1, delay2, delay3};
    longest = 0.0;
    shortest = 1.0e9;
    for (int link = 0; link < 4; link++) begin
      link_delay[link] = int'(delays[link] / SYMBOL_NS);
      if (delays[link] > longest) longest = delays[link];
      if (delays[link] < shortest) shortest = delays[link];
    end
    round_trip_ns = 2.0 * longest;
    $display("bench: fibers %0.0f, %0.0f, %0.0f and %0.0f ns one way", delay0, delay1, delay2, delay3);
  endtask

  // Bring the block up: resets at their minimum length, configuration in
  // core reset, links locked, then the core released and the session awaited
  task automatic bring_up(input int holdoff_units, input logic [31:0] control);
    logic [31:0] value;

    core_rst_n = 1'b0;
    hresetn = 1'b0;
    for (int link = 0; link < 4; link++) begin
      link_unlock[link] = 1'b1;
    end
    wait_core(CORE_RESET_CORE_CYCLES + 4);
    @(posedge hclk);
    #1;
    hresetn = 1'b1;
    repeat (2) @(posedge hclk);

    reg_read(REG_ID, value);
    if (value != ID_VALUE) begin
      miss($sformatf("ID reads %08h", value));
    end
    reg_write(REG_HOLDOFF, holdoff_units);
    reg_write(REG_CTRL, control);
    expect_reg(REG_STATUS, 32'h1, 32'h1, "core in reset");

    for (int link = 0; link < 4; link++) begin
      link_unlock[link] = 1'b0;
    end
    wait_us(0.2);
    @(posedge core_clk);
    #1;
    core_rst_n = 1'b1;
    $display("bench: %0t core out of reset, hold-off %0d x 1024 cycles", $realtime, holdoff_units);
    wait_session(holdoff_ns() / 1000.0 + 3.0 * round_trip_ns / 1000.0 + 30.0);
    check_new_session(1, "bring-up");
  endtask

  task automatic wait_session(input real limit_us);
    logic [31:0] value;
    wait_status(32'h4, 32'h4, limit_us, "session not established");
    reg_read(REG_STATUS, value);
    current_session = int'(value[21:16]);
    $display("bench: %0t session %0d established, links usable %04b", $realtime, current_session, value[7:4]);
  endtask

  // Session that the next core reset must start. hresetn clears the session
  // register, so the first session after it is 1, unless the core kept
  // running through hresetn: the register then follows the core's session.
  logic session_cleared;
  logic core_reset_in_hreset;

  initial begin
    session_cleared = 1'b1;
    core_reset_in_hreset = 1'b1;
  end

  always @(negedge hresetn) begin
    session_cleared = 1'b1;
    core_reset_in_hreset = !core_rst_n;
  end

  always @(negedge core_rst_n) begin
    if (!hresetn) begin
      core_reset_in_hreset = 1'b1;
    end
  end

  always @(posedge hresetn) begin
    if (!core_reset_in_hreset && current_session != 0) begin
      session_cleared = 1'b0;
    end
  end

  function automatic int next_session(input int session);
    return session_cleared ? 1 : session % 63 + 1;
  endfunction

  task automatic check_new_session(input int wanted, input string what);
    if (current_session != wanted) begin
      miss($sformatf("%s: session %0d, expected %0d", what, current_session, wanted));
    end
    session_cleared = 1'b0;
  endtask

  // Check that every restart request came back on its own link and was
  // answered there, repeats that arrive after the session is established
  // too. A stray answer is ignored by its receiver, so more answers than
  // requests are allowed.
  task automatic check_restart_answers();
    for (int link = 0; link < 4; link++) begin
      $display("bench: link %0d carried %0d restart requests and %0d answers", link, frames_request[link],
               frames_answer[link]);
      if (frames_request[link] == 0 || frames_answer[link] < frames_request[link]) begin
        miss($sformatf("link %0d carried %0d restart requests and %0d answers", link, frames_request[link],
                       frames_answer[link]));
      end
    end
  endtask

  // Hold-off and repeat window that the block keeps: HOLDOFF units of 1024
  // core cycles, never fewer than 12
  function automatic real holdoff_ns();
    return real'((holdoff_setting > 12) ? holdoff_setting : 12) * 1024.0 * core_period_ns;
  endfunction

  // Hold-off units for the fibers set: longer than the round trip plus skew
  function automatic int holdoff_for_fibers();
    real shortest;
    real longest;
    longest = 0.0;
    shortest = 1.0e9;
    for (int link = 0; link < 4; link++) begin
      if (link_delay[link] * SYMBOL_NS > longest) longest = link_delay[link] * SYMBOL_NS;
      if (link_delay[link] * SYMBOL_NS < shortest) shortest = link_delay[link] * SYMBOL_NS;
    end
    return int'((2.0 * longest + (longest - shortest) + 4000.0) / (1024.0 * core_period_ns)) + 1;
  endfunction

  // Offer more packets and wait until egress has given back every beat
  task automatic send_packets(input int count);
    packet_request = packets_done + count;
  endtask

  task automatic wait_delivered(input real limit_us, input string what);
    realtime give_up;
    give_up = $realtime + limit_us * 1000.0;
    while (packets_done < packet_request || pending_beats != 0 || s_axis_tvalid) begin
      if ($realtime > give_up) begin
        miss($sformatf("%s: %0d of %0d packets taken, %0d beats not delivered after %0.0f us", what,
                       packets_done, packet_request, pending_beats, limit_us));
        return;
      end
      wait_core(64);
    end
    $display("bench: %0t %s: %0d beats in, %0d out", $realtime, what, ingress_beats, egress_beats);
  endtask

  // Measure cycles per beat at ingress and egress between two beat counts
  task automatic measure_rate(input longint from_beat, input longint to_beat, output real ingress_rate,
                              output real egress_rate, output realtime from_ns, output realtime to_ns);
    longint ingress_start_cycle;
    longint ingress_end_cycle;
    longint egress_start_cycle;
    longint egress_end_cycle;
    logic   ingress_started;
    logic   egress_started;
    logic   ingress_ended;
    logic   egress_ended;
    ingress_started = 1'b0;
    egress_started = 1'b0;
    ingress_ended = 1'b0;
    egress_ended = 1'b0;
    ingress_start_cycle = 0;
    ingress_end_cycle = 0;
    egress_start_cycle = 0;
    egress_end_cycle = 0;
    from_ns = $realtime;
    to_ns = $realtime;
    while (!egress_ended) begin
      @(posedge core_clk);
      if (!ingress_started && ingress_beats >= from_beat) begin
        ingress_started = 1'b1;
        ingress_start_cycle = core_cycle;
        from_ns = $realtime;
      end
      if (!ingress_ended && ingress_beats >= to_beat) begin
        ingress_ended = 1'b1;
        ingress_end_cycle = core_cycle;
      end
      if (!egress_started && egress_beats >= from_beat) begin
        egress_started = 1'b1;
        egress_start_cycle = core_cycle;
      end
      if (!egress_ended && egress_beats >= to_beat) begin
        egress_ended = 1'b1;
        egress_end_cycle = core_cycle;
        to_ns = $realtime;
      end
    end
    ingress_rate = real'(ingress_end_cycle - ingress_start_cycle) / real'(to_beat - from_beat);
    egress_rate = real'(egress_end_cycle - egress_start_cycle) / real'(to_beat - from_beat);
  endtask

  // Read a link's counters
  task automatic read_link(input int link, output logic [31:0] estimate, output logic [31:0] frames,
                           output logic [31:0] errors);
    reg_read(REG_LINK_EST + 12'(16 * link), estimate);
    reg_read(REG_LINK_FRAMES + 12'(16 * link), frames);
    reg_read(REG_LINK_ERRORS + 12'(16 * link), errors);
  endtask

  // Check that no link marked a loss, timed out or resent
  task automatic expect_no_loss(input string what, input logic allow_damage = 1'b0);
    logic [31:0] estimate;
    logic [31:0] frames;
    logic [31:0] errors;
    for (int link = 0; link < 4; link++) begin
      read_link(link, estimate, frames, errors);
      $display("bench: link %0d round trip %0d, loss %0d, frames sent %0d, received %0d, errors %0d, loss marks %0d",
               link, estimate[15:0], estimate[23:16], frames[15:0], frames[31:16], errors[15:0], errors[31:16]);
      if (errors[31:16] != 0) begin
        miss($sformatf("%s: link %0d shows %0d loss marks", what, link, errors[31:16]));
      end
      if (errors[15:0] != 0 && !allow_damage) begin
        miss($sformatf("%s: link %0d shows %0d CRC errors and aborts", what, link, errors[15:0]));
      end
    end
    expect_reg(REG_TIMEOUTS, 32'hFFFFFFFF, 32'd0, {what, ": timeouts"});
    expect_reg(REG_RESENDS, 32'hFFFFFFFF, 32'd0, {what, ": resends"});
    if (resends_seen != 0) begin
      miss($sformatf("%s: %0d cells sent twice on the wire", what, resends_seen));
    end
  endtask

  // Compare the cell counters with the cells seen on the wire
  task automatic expect_cell_counts(input string what);
    logic [31:0] cells_in;
    logic [31:0] cells_out;
    logic [31:0] resends;
    reg_read(REG_CELLS_IN, cells_in);
    reg_read(REG_CELLS_OUT, cells_out);
    reg_read(REG_RESENDS, resends);
    $display("bench: cells in %0d, out %0d, resends %0d; on the wire %0d first sends, %0d resends",
             cells_in, cells_out, resends, first_sends, resends_seen);
    if (cells_in != cells_out) begin
      miss($sformatf("%s: CELLS_IN %0d and CELLS_OUT %0d differ after delivery", what, cells_in, cells_out));
    end
    if (cells_in != first_sends) begin
      miss($sformatf("%s: CELLS_IN %0d, but %0d cells were sent on the links", what, cells_in, first_sends));
    end
    if (resends < resends_seen) begin
      miss($sformatf("%s: RESENDS %0d, but %0d cells were seen again on the links", what, resends, resends_seen));
    end
  endtask

  // Runs
  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    $display("bench: run %s", test_name);
    #1;
    if (!list_loaded) begin
      miss("tests/cases/top_packets.memh did not load");
    end
    case (test_name)
      "workload":      run_workload();
      "idle":          run_idle();
      "short_packets": run_short_packets();
      "loss_resend":   run_loss_resend();
      "link_down":     run_link_down();
      "skew":          run_skew();
      "backpressure":  run_backpressure();
      "header_errors": run_header_errors();
      "ahb":           run_ahb();
      "resets":        run_resets();
      "crafted":       run_crafted();
      default: miss($sformatf("no run named %s", test_name));
    endcase
    finish_run();
  end

  localparam logic [31:0] CTRL_RUN = 32'h000001F1;

  // Watch that no tx_valid is high while the clock gate is meant to be closed
  logic   watch_idle_links;
  int     idle_link_beats;

  initial begin
    watch_idle_links = 1'b0;
    idle_link_beats = 0;
  end

  always @(posedge core_clk) begin
    if (watch_idle_links) begin
      for (int link = 0; link < 4; link++) begin
        if (tx_valid[link]) begin
          idle_link_beats++;
        end
      end
      if (s_axis_tready || m_axis_tvalid) begin
        idle_link_beats++;
      end
    end
  end

  // Sustained four-link traffic over 6 km links
  task automatic run_workload();
    real     ingress_rate;
    real     egress_rate;
    realtime from_ns;
    realtime to_ns;
    longint  total_beats;
    int      passes;

    start_watchdog(2000.0);
    set_fibers(WORKLOAD_FIBER_NS, WORKLOAD_FIBER_NS + 400.0, WORKLOAD_FIBER_NS - 400.0, WORKLOAD_FIBER_NS + 800.0);
    bring_up(holdoff_for_fibers(), CTRL_RUN);

    // Offer the packet list back to back at full rate
    passes = WORKLOAD_PASSES;
    use_list = 1'b1;
    valid_permille = 1000;
    ready_permille = 1000;
    total_beats = longint'(u_source.list_values[1]) * passes;
    send_packets(u_source.list_packets * passes);
    $display("bench: %0t offering %0d packets, %0d beats", $realtime, u_source.list_packets * passes, total_beats);

    // Measure once the retransmit queues have filled
    measure_rate(WORKLOAD_SETTLE_BEATS, total_beats - 500, ingress_rate, egress_rate, from_ns, to_ns);
    $display("FIGURE ingress_cycles_per_beat %0.3f", ingress_rate);
    $display("FIGURE egress_cycles_per_beat %0.3f", egress_rate);
    $display("FIGURE workload_from_ns %0d", longint'(from_ns));
    $display("FIGURE workload_to_ns %0d", longint'(to_ns));
    if (ingress_rate > 2.5) begin
      miss($sformatf("ingress takes %0.3f cycles per beat, more than 2.5", ingress_rate));
    end
    if (egress_rate > 2.5) begin
      miss($sformatf("egress gives %0.3f cycles per beat, more than 2.5", egress_rate));
    end

    wait_delivered(400.0, "workload delivered");
    check_restart_answers();
    wait_status(32'h2, 32'h2, 200.0, "clock gate closed after the workload");
    expect_no_loss("workload");
    expect_cell_counts("workload");
  endtask

  // Four links carrying IDLE, the root gate closed, then a burst after idle
  task automatic run_idle();
    logic [31:0] value;
    int          frames_before [4];
    logic [31:0] estimate;
    logic [31:0] frames;
    logic [31:0] errors;
    real         round_trip;
    int          requests_before [4];

    start_watchdog(1500.0);
    set_fibers(2000.0, 2100.0, 2200.0, 2300.0);
    bring_up(holdoff_for_fibers(), CTRL_RUN);
    wait_status(32'h00000FF4, 32'h00000FF4, 30.0, "links and session after bring-up");

    // Wait for the gate with no traffic at all
    wait_status(32'h2, 32'h2, 100.0, "clock gate closed with no traffic");

    wait_us(2.0 * round_trip_ns / 1000.0 + 20.0);
    check_restart_answers();
    for (int link = 0; link < 4; link++) begin
      requests_before[link] = frames_request[link];
    end
    for (int link = 0; link < 4; link++) begin
      frames_before[link] = frames_data[link] + frames_other[link];
    end
    $display("FIGURE idle_from_ns %0d", longint'($realtime));
    watch_idle_links = 1'b1;
    for (int step = 0; step < IDLE_CHECKS; step++) begin
      wait_us(5.0);
      reg_read(REG_STATUS, value);
      if (!value[1]) begin
        miss($sformatf("clock gate opened while idle: STATUS %08h", value));
      end
    end
    watch_idle_links = 1'b0;
    $display("FIGURE idle_to_ns %0d", longint'($realtime));
    if (idle_link_beats != 0) begin
      miss($sformatf("%0d cycles with tx_valid, s_axis_tready or m_axis_tvalid high while the gate was closed",
                     idle_link_beats));
    end
    for (int link = 0; link < 4; link++) begin
      if (frames_data[link] + frames_other[link] != frames_before[link]) begin
        miss($sformatf("link %0d sent %0d frames while idle", link,
                       frames_data[link] + frames_other[link] - frames_before[link]));
      end
    end

    // No data frame has crossed yet, so no round trip has been sampled:
    // only data frames have their timestamps echoed
    for (int link = 0; link < 4; link++) begin
      read_link(link, estimate, frames, errors);
      if (estimate[15:0] != 16'd0) begin
        miss($sformatf("link %0d round trip estimate %0d before any data frame", link, estimate[15:0]));
      end
    end

    // Send one short packet, which must leave as a partial cell
    use_list = 1'b0;
    min_bytes = 5;
    max_bytes = 5;
    send_packets(1);
    wait_delivered(50.0, "single packet after idle");
    for (int link = 0; link < 4; link++) begin
      read_link(link, estimate, frames, errors);
      round_trip = real'(estimate[15:0]) * 16.0 * core_period_ns;
      if (round_trip > 2.0 * link_delay[link] * SYMBOL_NS + 5000.0) begin
        miss($sformatf("link %0d round trip estimate %0.0f ns after the first data frame, fiber round trip %0.0f ns",
                       link, round_trip, 2.0 * link_delay[link] * SYMBOL_NS));
      end
    end
    wait_status(32'h2, 32'h2, 100.0, "clock gate closed after a single packet");

    // Send a burst and check that the round trip leaves the idle time out
    min_bytes = 64;
    max_bytes = 1518;
    send_packets(40);
    wait_delivered(300.0, "burst after idle");
    wait_status(32'h2, 32'h2, 100.0, "clock gate closed after the burst");
    for (int link = 0; link < 4; link++) begin
      read_link(link, estimate, frames, errors);
      round_trip = real'(estimate[15:0]) * 16.0 * core_period_ns;
      $display("bench: link %0d round trip estimate %0d units, %0.0f ns against a fiber round trip of %0.0f ns",
               link, estimate[15:0], round_trip, 2.0 * link_delay[link] * SYMBOL_NS);
      if (round_trip < 2.0 * link_delay[link] * SYMBOL_NS || round_trip > 2.0 * link_delay[link] * SYMBOL_NS + 5000.0) begin
        miss($sformatf("link %0d round trip estimate %0.0f ns after idle, fiber round trip %0.0f ns", link,
                       round_trip, 2.0 * link_delay[link] * SYMBOL_NS));
      end
    end

    // Lose the acknowledgement-only frame at the end of a burst: on two links
    // it is dropped and on two its CRC fails
    for (int link = 0; link < 4; link++) begin
      if (link < 2) begin
        drop_other_request[link] = drop_other_request[link] + 1;
      end else begin
        error_frame_kind[link] = 1;
        error_offset[link] = 6;
        error_mask[link] = 9'h010;
        error_request[link] = error_request[link] + 1;
      end
    end
    min_bytes = 200;
    max_bytes = 200;
    send_packets(1);
    wait_delivered(50.0, "packet with its acknowledgement lost");
    wait_status(32'h2, 32'h2, 800.0, "clock gate closed after a lost acknowledgement");
    for (int link = 0; link < 4; link++) begin
      if (frames_request[link] != requests_before[link]) begin
        miss($sformatf("link %0d carried a restart request in an established session", link));
      end
    end

    // Keep the gate open with GATE_IDLE at 0; hresetn gives the core 64 again
    reg_write(REG_GATE_IDLE, 32'h0);
    reg_read(REG_LINK_FRAMES, value);
    wait_us(20.0);
    reg_read(REG_STATUS, value);
    if (value[1]) begin
      miss("clock gate closed with GATE_IDLE at 0");
    end
    pulse_hreset();
    reg_write(REG_CTRL, CTRL_RUN);
    wait_status(32'h2, 32'h2, 40.0, "clock gate closed after hresetn returned GATE_IDLE to 64");
    for (int link = 0; link < 4; link++) begin
      if (dropped_other[link] + errors_injected[link] == 0) begin
        miss($sformatf("link %0d carried no status frame to lose", link));
      end
    end
  endtask

  // Short packets at full rate: 1-beat packets, then 64-byte packets
  task automatic run_short_packets();
    real     ingress_rate;
    real     egress_rate;
    realtime from_ns;
    realtime to_ns;
    longint  base;

    start_watchdog(1500.0);
    set_fibers(5000.0, 5100.0, 5200.0, 5300.0);
    bring_up(holdoff_for_fibers(), CTRL_RUN);
    use_list = 1'b0;
    valid_permille = 1000;
    ready_permille = 1000;

    min_bytes = 1;
    max_bytes = 8;
    base = ingress_beats;
    send_packets(SHORT_BEATS);
    measure_rate(base + 4500, base + SHORT_BEATS - 300, ingress_rate, egress_rate, from_ns, to_ns);
    $display("FIGURE single_beat_ingress_cycles_per_beat %0.3f", ingress_rate);
    $display("FIGURE single_beat_egress_cycles_per_beat %0.3f", egress_rate);
    if (ingress_rate > 2.5 || egress_rate > 2.5) begin
      miss($sformatf("1-beat packets: %0.3f cycles per beat in, %0.3f out, limit 2.5", ingress_rate, egress_rate));
    end
    wait_delivered(100.0, "1-beat packets delivered");

    min_bytes = 64;
    max_bytes = 64;
    base = ingress_beats;
    send_packets(SHORT_BEATS / 8);
    measure_rate(base + 4500, base + SHORT_BEATS - 300, ingress_rate, egress_rate, from_ns, to_ns);
    $display("FIGURE packet_64_ingress_cycles_per_beat %0.3f", ingress_rate);
    $display("FIGURE packet_64_egress_cycles_per_beat %0.3f", egress_rate);
    if (ingress_rate > 2.5 || egress_rate > 2.5) begin
      miss($sformatf("64-byte packets: %0.3f cycles per beat in, %0.3f out, limit 2.5", ingress_rate, egress_rate));
    end
    wait_delivered(100.0, "64-byte packets delivered");
    expect_no_loss("short packets");
  endtask

  // Lost frames and their resends
  task automatic run_loss_resend();
    logic [31:0] value;
    logic [31:0] estimate;
    logic [31:0] frames;
    logic [31:0] errors;
    int          dropped_total;
    int          marks_total;
    logic [31:0] timeouts;

    start_watchdog(2500.0);
    set_fibers(5000.0, 5300.0, 4800.0, 5500.0);
    bring_up(holdoff_for_fibers(), CTRL_RUN);
    reg_write(REG_IRQ_STATUS, 32'h1F);
    resend_link_check = 1'b1;

    // Lose data frames at random on two links, and a run of frames on a third
    loss_data_permille[1] = 80;
    loss_data_permille[2] = 40;
    loss_other_permille[3] = 100;
    use_list = 1'b1;
    valid_permille = 1000;
    send_packets(u_source.list_packets);
    wait_us(20.0);
    drop_data_request[0] = drop_data_request[0] + 3;
    wait_us(20.0);
    drop_data_request[3] = drop_data_request[3] + 6;
    wait_us(20.0);
    for (int link = 0; link < 4; link++) begin
      drop_data_request[link] = drop_data_request[link] + 2;
    end
    wait_delivered(1200.0, "lossy traffic delivered");
    for (int link = 0; link < 4; link++) begin
      loss_data_permille[link] = 0;
      loss_other_permille[link] = 0;
    end

    // Check the counters against the frames that were dropped
    dropped_total = 0;
    marks_total = 0;
    for (int link = 0; link < 4; link++) begin
      dropped_total += dropped_data[link];
      read_link(link, estimate, frames, errors);
      marks_total += int'(errors[31:16]);
      $display("bench: link %0d loss estimate %0d, loss marks %0d, %0d data frames dropped", link,
               estimate[23:16], errors[31:16], dropped_data[link]);
    end
    reg_read(REG_RESENDS, value);
    $display("bench: %0d data frames dropped, RESENDS %0d, %0d resends on the wire, %0d loss marks",
             dropped_total, value, resends_seen, marks_total);
    if (dropped_total == 0) begin
      miss("no data frame was dropped");
    end
    if (int'(value) < dropped_total) begin
      miss($sformatf("RESENDS %0d is below the %0d data frames dropped", value, dropped_total));
    end
    if (resends_seen < dropped_total) begin
      miss($sformatf("%0d resends on the wire for %0d dropped data frames", resends_seen, dropped_total));
    end
    if (int'(value) != resends_seen) begin
      miss($sformatf("RESENDS %0d, but %0d cells were seen again on the links", value, resends_seen));
    end
    if (marks_total == 0) begin
      miss("no link shows a loss mark");
    end
    reg_read(REG_TIMEOUTS, timeouts);
    reg_read(REG_IRQ_STATUS, value);
    if (!value[0]) begin
      miss($sformatf("IRQ_STATUS %08h without the loss bit", value));
    end
    if (timeouts != 0 && !value[3]) begin
      miss($sformatf("IRQ_STATUS %08h without the timeout bit after %0d timeouts", value, timeouts));
    end
    if (!irq) begin
      miss("irq low with the loss bit set and enabled");
    end
    reg_write(REG_IRQ_STATUS, 32'h1F);

    // Splice copies of link 2's frames over link 3. The copies carry link 2's
    // link sequences, so link 3 marks cells lost that were delivered, and
    // their resends meet their acknowledgements.
    resend_link_check = 1'b0;
    use_list = 1'b0;
    min_bytes = 64;
    max_bytes = 1518;
    send_packets(1000000);
    copy_enable[3] = 1'b1;
    for (int round = 0; round < FALSE_LOSS_ROUNDS; round++) begin
      copy_request[2] = copy_request[2] + 1;
      wait_us(2.5);
    end
    copy_enable[3] = 1'b0;
    packet_request = packets_done + 1;
    wait_delivered(800.0, "traffic with false loss marks delivered");
    $display("bench: %0d copies of link 2 frames spliced over link 3", copies_sent[3]);

    outstanding_past_64();

    wait_status(32'h2, 32'h2, 800.0, "clock gate closed after lossy traffic");
    expect_cell_counts("loss and resend");
  endtask

  // Lose nine data frames in a row on link 1 alone. The first of them lies
  // below the map of every later mark, so only its timeout releases it,
  // and RTO_MIN is set above the 82 us that 64 frame starts take. The lane
  // must then wait at the link sequence that maps to its outstanding bit
  // (PM-5).
  task automatic outstanding_past_64();
    int cases_before;
    int frames_before;
    realtime give_up;

    $display("bench: %0t nine frames lost in a row on link 1 alone", $realtime);
    cases_before = case_next_lseq_outstanding;
    use_links(4'b0010);
    reg_write(REG_RTO_MIN, OUTSTANDING_RTO_UNITS);
    min_bytes = 1024;
    max_bytes = 1024;
    send_packets(1000000);
    frames_before = frames_data[1];
    give_up = $realtime + 20000.0;
    while (frames_data[1] < frames_before + 4 && $realtime < give_up) begin
      wait_core(1);
    end
    drop_data_request[1] = dropped_data[1] + 9;
    give_up = $realtime + OUTSTANDING_WAIT_US * 1000.0;
    while (case_next_lseq_outstanding == cases_before && $realtime < give_up) begin
      wait_core(16);
    end
    $display("bench: %0t link 1 sent %0d data frames, next link sequence outstanding %0d times", $realtime,
             frames_data[1] - frames_before, case_next_lseq_outstanding - cases_before);
    if (case_next_lseq_outstanding == cases_before) begin
      miss("outstanding past 64: the next link sequence of link 1 never met an outstanding bit");
    end
    packet_request = packets_done + 1;
    wait_delivered(600.0, "traffic after nine lost frames");
    reg_write(REG_RTO_MIN, 32'h40);
    use_links(4'b1111);
  endtask

  // One link down in one direction, then both, then two links
  task automatic run_link_down();
    logic [31:0] value;
    longint      egress_before;

    start_watchdog(2000.0);
    set_fibers(5000.0, 5200.0, 5400.0, 5600.0);
    bring_up(holdoff_for_fibers(), CTRL_RUN);
    reg_write(REG_IRQ_STATUS, 32'h1F);
    use_list = 1'b0;
    min_bytes = 64;
    max_bytes = 1518;
    valid_permille = 1000;
    send_packets(1000000);
    wait_us(20.0);

    // Take down the fiber into link 2: its receiver unlocks
    $display("bench: %0t link 2 receiver down", $realtime);
    link_unlock[2] = 1'b1;
    wait_status(32'h00000440, 32'h0, 30.0, "link 2 still usable with its receiver down");
    egress_before = egress_beats;
    wait_us(LINK_DOWN_US);
    check_progress(egress_before, LINK_DOWN_US, "link 2 receiver down");
    reg_read(REG_IRQ_STATUS, value);
    if (!value[1]) begin
      miss($sformatf("IRQ_STATUS %08h without the link-down bit", value));
    end
    link_unlock[2] = 1'b0;
    wait_status(32'h00000FF0, 32'h00000FF0, 60.0, "link 2 not usable again after relock");
    reg_read(REG_IRQ_STATUS, value);
    if (!value[2]) begin
      miss($sformatf("IRQ_STATUS %08h without the link-up bit", value));
    end
    reg_write(REG_IRQ_STATUS, 32'h1F);

    // Take down both directions: the receiver unlocks and the transmitter stops
    $display("bench: %0t link 2 down in both directions", $realtime);
    link_unlock[2] = 1'b1;
    link_tx_halt[2] = 1'b1;
    wait_status(32'h00000440, 32'h0, 30.0, "link 2 still usable while down in both directions");
    egress_before = egress_beats;
    wait_us(LINK_DOWN_US);
    check_progress(egress_before, LINK_DOWN_US, "link 2 down in both directions");
    link_tx_halt[2] = 1'b0;
    link_unlock[2] = 1'b0;
    wait_status(32'h00000FF0, 32'h00000FF0, 60.0, "link 2 not usable again after both directions");

    // Take down the receivers of links 1 and 3 together
    $display("bench: %0t links 1 and 3 receivers down", $realtime);
    link_unlock[1] = 1'b1;
    link_unlock[3] = 1'b1;
    wait_status(32'h00000AA0, 32'h0, 30.0, "links 1 and 3 still usable with receivers down");
    egress_before = egress_beats;
    wait_us(LINK_DOWN_US);
    check_progress(egress_before, LINK_DOWN_US, "links 1 and 3 receivers down");
    link_unlock[1] = 1'b0;
    link_unlock[3] = 1'b0;
    wait_status(32'h00000FF0, 32'h00000FF0, 60.0, "links 1 and 3 not usable again");

    packet_request = packets_done + 1;
    wait_delivered(400.0, "traffic after link faults delivered");
  endtask

  // Check that egress kept moving, at an eighth of the full rate at least.
  // Cells outstanding on a link that goes down hold egress until they are
  // resent, so the window starts only once the links are reported down.
  task automatic check_progress(input longint egress_before, input real window_us, input string what);
    longint wanted;
    wanted = longint'(window_us * 1000.0 / core_period_ns / 2.5 / 8.0);
    $display("bench: %0t %s: %0d beats out in %0.0f us", $realtime, what, egress_beats - egress_before, window_us);
    if (egress_beats - egress_before < wanted) begin
      miss($sformatf("%s: only %0d egress beats in %0.0f us, expected %0d at least", what,
                     egress_beats - egress_before, window_us, wanted));
    end
  endtask

  // Skewed links without loss
  task automatic run_skew();
    start_watchdog(2500.0);
    set_fibers(SKEW_SHORT_NS, SKEW_SHORT_NS + SKEW_SPREAD_NS / 3.0, SKEW_SHORT_NS + 2.0 * SKEW_SPREAD_NS / 3.0,
               SKEW_SHORT_NS + SKEW_SPREAD_NS);
    bring_up(holdoff_for_fibers(), CTRL_RUN);
    use_list = 1'b1;
    valid_permille = 1000;
    send_packets(u_source.list_packets);
    wait_delivered(1200.0, "skewed traffic delivered");
    check_restart_answers();
    wait_status(32'h2, 32'h2, 400.0, "clock gate closed after skewed traffic");
    expect_no_loss("skew");
    expect_cell_counts("skew");
  endtask

  // Egress held off for a long time at full load
  task automatic run_backpressure();
    longint ingress_before;
    longint ingress_mid;

    start_watchdog(2000.0);
    set_fibers(2000.0, 2100.0, 2200.0, 2300.0);
    bring_up(holdoff_for_fibers(), CTRL_RUN);
    use_list = 1'b0;
    min_bytes = 1;
    max_bytes = 1518;
    valid_permille = 1000;
    send_packets(1000000);
    while (egress_beats <= 2000) begin
      wait_core(16);
    end

    // Stall egress; ingress must stop once the window is full
    $display("bench: %0t m_axis_tready held low for %0.0f us", $realtime, STALL_US);
    egress_stall = 1'b1;
    ingress_before = ingress_beats;
    wait_us(STALL_US / 2.0);
    ingress_mid = ingress_beats;
    wait_us(STALL_US / 2.0);
    $display("bench: %0t ingress took %0d beats during the stall, %0d in its second half", $realtime,
             ingress_beats - ingress_before, ingress_beats - ingress_mid);
    if (ingress_beats != ingress_mid) begin
      miss($sformatf("ingress still taking beats %0.0f us into an egress stall", STALL_US / 2.0));
    end
    if (!m_axis_tvalid) begin
      miss("m_axis_tvalid low during the stall with data waiting");
    end
    egress_stall = 1'b0;

    // Drain with random back-pressure, then at full rate
    ready_permille = 300;
    wait_us(40.0);
    ready_permille = 1000;
    wait_us(20.0);
    packet_request = packets_done + 1;
    wait_delivered(400.0, "traffic after the stall delivered");
  endtask

  // Bit errors in headers and overlapping copies
  task automatic run_header_errors();
    int          counted [4];
    int          done_before;
    int          link;
    logic [31:0] estimate;
    logic [31:0] frames;
    logic [31:0] errors;
    realtime     give_up;
    logic [31:0] drops;

    start_watchdog(2500.0);
    set_fibers(2000.0, 2100.0, 2200.0, 2300.0);
    bring_up(holdoff_for_fibers(), CTRL_RUN);
    use_list = 1'b0;
    min_bytes = 64;
    max_bytes = 1518;
    valid_permille = 1000;
    send_packets(1000000);
    wait_us(10.0);
    for (int index = 0; index < 4; index++) begin
      counted[index] = 0;
    end

    // Flip one bit in every header byte of data frames, then in the CRC,
    // the payload and the EOF
    for (int offset = 1; offset <= 24; offset++) begin
      inject_error((offset - 1) % 4, 0, offset, 9'(1 << ((offset * 3) % 8)), 1'b0, 1, counted);
    end
    inject_error(0, 0, 26, 9'h001, 1'b0, 1, counted);
    inject_error(1, 0, 152, 9'h080, 1'b0, 1, counted);
    inject_error(2, 0, 153, 9'h004, 1'b0, 1, counted);
    inject_error(3, 0, 156, 9'h040, 1'b0, 1, counted);

    // End a frame wrongly: EOF taken for data, IDLE or EOF inside. A SOF
    // inside aborts the frame and starts one that aborts too.
    inject_error(0, 0, 157, 9'h100, 1'b0, 1, counted);
    inject_error(1, 0, 100, 9'h1BC, 1'b1, 1, counted);
    inject_error(2, 0, 60, 9'h1FD, 1'b1, 1, counted);
    inject_error(3, 0, 12, 9'h1FD, 1'b1, 1, counted);
    inject_error(0, 0, 90, 9'h1FB, 1'b1, 2, counted);

    // Flip header bits of status frames while traffic is light
    valid_permille = 30;
    min_bytes = 8;
    max_bytes = 64;
    wait_us(10.0);
    for (int offset = 1; offset <= 24; offset += 3) begin
      inject_error(offset % 4, 1, offset, 9'(1 << (offset % 8)), 1'b0, 1, counted);
    end
    valid_permille = 1000;
    min_bytes = 64;
    max_bytes = 1518;

    // Read the receive error counters once every damaged frame has arrived
    wait_us(2.0 * link_delay[3] * SYMBOL_NS / 1000.0 + 5.0);
    for (int index = 0; index < 4; index++) begin
      read_link(index, estimate, frames, errors);
      $display("bench: link %0d: %0d CRC errors and aborts, %0d frames damaged", index, errors[15:0], counted[index]);
      if (int'(errors[15:0]) != counted[index]) begin
        miss($sformatf("link %0d counts %0d CRC errors and aborts for %0d damaged frames", index,
                       errors[15:0], counted[index]));
      end
    end

    // Splice a copy of one link's data frame over the next link, with
    // neither, the original or the copy corrupt
    for (int round = 0; round < 3 * COPY_ROUNDS; round++) begin
      link = round % 4;
      copy_enable[(link + 1) % 4] = 1'b1;
      copy_source_mask[link] = '0;
      copy_target_mask[(link + 1) % 4] = '0;
      case (round % 3)
        1: begin
          copy_source_offset[link] = 1 + (round * 5) % 24;
          copy_source_mask[link] = 9'(1 << (round % 8));
        end
        2: begin
          copy_target_offset[(link + 1) % 4] = 1 + (round * 7) % 24;
          copy_target_mask[(link + 1) % 4] = 9'(1 << ((round + 3) % 8));
        end
        default: ;
      endcase
      done_before = copies_sent[(link + 1) % 4];
      copy_request[link] = copy_request[link] + 1;
      give_up = $realtime + 50000.0;
      while (copies_sent[(link + 1) % 4] == done_before && $realtime < give_up) begin
        wait_core(16);
      end
      if (copies_sent[(link + 1) % 4] == done_before) begin
        miss($sformatf("no copy of a link %0d frame reached link %0d", link, (link + 1) % 4));
      end
      copy_enable[(link + 1) % 4] = 1'b0;
      wait_us(3.0);
    end

    packet_request = packets_done + 1;
    wait_delivered(800.0, "traffic with header errors delivered");

    // Every clean copy arrived twice, so one of the two was dropped
    reg_read(REG_DROPS, drops);
    $display("bench: DROPS %0d after %0d clean copies", drops, COPY_ROUNDS);
    if (int'(drops) < COPY_ROUNDS) begin
      miss($sformatf("DROPS %0d after %0d clean copies", drops, COPY_ROUNDS));
    end
  endtask

  // Arm one symbol error and wait for it to be applied
  task automatic inject_error(input int link, input int kind, input int offset, input logic [8:0] mask,
                              input logic replace, input int counts, inout int counted [4]);
    int      applied_before;
    realtime give_up;
    applied_before = errors_injected[link];
    error_frame_kind[link] = kind;
    error_offset[link] = offset;
    error_mask[link] = mask;
    error_replace[link] = replace;
    error_request[link] = error_request[link] + 1;
    give_up = $realtime + 30000.0;
    while (errors_injected[link] == applied_before && $realtime < give_up) begin
      wait_core(16);
    end
    if (errors_injected[link] == applied_before) begin
      miss($sformatf("no %s frame on link %0d to corrupt", kind == 0 ? "data" : "status", link));
      error_request[link] = error_request[link] - 1;
    end else begin
      counted[link] += counts;
    end
    wait_us(0.5);
  endtask

  // Register map, bus rules, gated and stopped core clock, interrupt
  task automatic run_ahb();
    logic [31:0] value;
    logic [31:0] last_frames;
    logic        response;
    int          waits;
    logic [11:0] config_address [6];
    logic [31:0] config_mask [6];
    logic [31:0] config_reset [6];
    logic [11:0] status_address [11];
    longint      ingress_before;
    int          data_before;

    // 27 session starts, each behind a hold-off
    start_watchdog(1500.0 + 28.0 * holdoff_ns() / 1000.0);
    set_fibers(2000.0, 2100.0, 2200.0, 2300.0);
    config_address = '{REG_CTRL, REG_IRQ_STATUS, REG_IDLE_GAP, REG_HOLDOFF, REG_RTO_MIN, REG_GATE_IDLE};
    config_mask = '{32'h000001F1, 32'h0000001F, 32'h00000FFF, 32'h0000FFFF, 32'h0000FFFF, 32'h000000FF};
    config_reset = '{32'h000000F1, 32'h0, 32'h00000020, 32'h0000000C, 32'h00000040, 32'h00000040};
    status_address = '{12'h040, 12'h044, 12'h048, 12'h050, 12'h054, 12'h058, 12'h060, 12'h064, 12'h068,
                       12'h080, 12'h090};

    // Check the bus while hresetn is asserted. The first edge is skipped:
    // a two-state start has no falling edge on the synchronized reset.
    core_rst_n = 1'b0;
    hresetn = 1'b0;
    @(posedge hclk);
    repeat (6) begin
      @(posedge hclk);
      if (!hreadyout || hresp || irq) begin
        miss($sformatf("in hresetn: hreadyout %0d, hresp %0d, irq %0d", hreadyout, hresp, irq));
      end
    end

    // Start a read in the first cycle after hresetn ends
    @(posedge hclk);
    #1;
    hresetn = 1'b1;
    u_ahb.transfer(1'b0, REG_ID, 3'd2, 32'd0, AHB_WAIT_LIMIT, value, response, waits);
    $display("bench: first read after hresetn: %08h after %0d wait states", value, waits);
    if (value != ID_VALUE || response || waits < 1) begin
      miss($sformatf("first read after hresetn: %08h, response %0d, %0d wait states", value, response, waits));
    end

    // Check reset values and the missing wait states of hclk registers
    check_register(REG_ID, ID_VALUE, "ID");
    check_register(REG_STATUS, 32'h00000001, "STATUS in core reset");
    for (int index = 0; index < 6; index++) begin
      check_register(config_address[index], config_reset[index], "reset value");
    end
    for (int index = 0; index < 11; index++) begin
      check_register(status_address[index], 32'h0, "core status in core reset after hresetn");
    end

    // Write every configuration bit, one at a time, then all
    for (int index = 0; index < 6; index++) begin
      if (config_address[index] == REG_IRQ_STATUS) begin
        continue;
      end
      for (int bit_index = 0; bit_index < 32; bit_index++) begin
        bus_write(config_address[index], 32'd1 << bit_index, 1'b0);
        check_register(config_address[index], (32'd1 << bit_index) & config_mask[index], "walking one");
      end
      bus_write(config_address[index], 32'hFFFFFFFF, 1'b0);
      check_register(config_address[index], config_mask[index], "all ones");
      bus_write(config_address[index], config_reset[index], 1'b0);
    end

    // Check that read-only and unmapped addresses ignore writes
    bus_write(REG_ID, 32'h0, 1'b0);
    check_register(REG_ID, ID_VALUE, "ID after a write");
    bus_write(REG_STATUS, 32'hFFFFFFFF, 1'b0);
    check_register(REG_STATUS, 32'h00000001, "STATUS after a write");
    bus_write(REG_IRQ_STATUS, 32'hFFFFFFFF, 1'b0);
    check_register(REG_IRQ_STATUS, 32'h0, "IRQ_STATUS after clearing");
    foreach (status_address[index]) begin
      bus_write(status_address[index], 32'hFFFFFFFF, 1'b0);
    end
    check_register(12'h020, 32'h0, "unmapped");
    check_register(12'h03C, 32'h0, "unmapped");
    check_register(12'h0A0, 32'h0, "unmapped");
    check_register(12'hFFC, 32'h0, "unmapped");
    bus_write(12'h024, 32'hFFFFFFFF, 1'b0);
    check_register(12'h024, 32'h0, "unmapped after a write");

    // Check ERROR for other sizes and unaligned addresses
    bus_error(1'b0, REG_ID, 3'd0);
    bus_error(1'b0, REG_ID, 3'd1);
    bus_error(1'b0, REG_ID, 3'd3);
    bus_error(1'b0, REG_ID + 12'd2, 3'd2);
    bus_error(1'b1, REG_IDLE_GAP, 3'd0);
    bus_error(1'b1, REG_IDLE_GAP + 12'd1, 3'd2);
    bus_error(1'b0, REG_CELLS_IN + 12'd3, 3'd2);
    check_register(REG_IDLE_GAP, 32'h20, "IDLE_GAP after refused writes");

    // Bring the core up
    reg_write(REG_HOLDOFF, holdoff_for_fibers());
    reg_write(REG_CTRL, CTRL_RUN);
    for (int link = 0; link < 4; link++) begin
      link_unlock[link] = 1'b0;
    end
    wait_us(0.2);
    @(posedge core_clk);
    #1;
    core_rst_n = 1'b1;
    wait_session(holdoff_ns() / 1000.0 + 40.0);
    check_new_session(1, "first session after hresetn");

    // Read core status with the core running; each read waits for a snapshot
    for (int index = 0; index < 11; index++) begin
      ahb_access(1'b0, status_address[index], 3'd2, 32'd0, value, response, waits);
      if (response || waits < 1 || waits > ERROR_TIMEOUT_HCLK) begin
        miss($sformatf("core status %03h: response %0d after %0d wait states", status_address[index], response,
                       waits));
      end
    end

    // Check the interrupt: session established is pending after bring-up.
    // Wait out the repeated restart requests still in flight first.
    wait_status(32'h00000FF0, 32'h00000FF0, 30.0, "links usable after bring-up");
    wait_us(2.0 * round_trip_ns / 1000.0 + 20.0);
    reg_read(REG_IRQ_STATUS, value);
    if (!value[4]) begin
      miss($sformatf("IRQ_STATUS %08h without session established", value));
    end
    @(posedge hclk);
    if (!irq) begin
      miss("irq low with an enabled IRQ_STATUS bit set");
    end
    reg_write(REG_CTRL, CTRL_RUN & ~32'h100);
    repeat (2) @(posedge hclk);
    if (irq) begin
      miss("irq high with CTRL[8] clear");
    end
    reg_write(REG_CTRL, CTRL_RUN);
    reg_write(REG_IRQ_STATUS, 32'h1F);
    reg_read(REG_IRQ_STATUS, value);
    repeat (2) @(posedge hclk);
    if (value != 0 || irq) begin
      miss($sformatf("IRQ_STATUS %08h and irq %0d after clearing", value, irq));
    end
    pulse_rx_reset(0, 40);
    wait_status(32'h00000FF0, 32'h00000FF0, 60.0, "link 0 back after a receive reset");
    reg_read(REG_IRQ_STATUS, value);
    if (value[2:1] != 2'b11) begin
      miss($sformatf("IRQ_STATUS %08h after link 0 went down and up", value));
    end
    reg_write(REG_IRQ_STATUS, 32'h1F);

    // Read core status with the clock gated: the read wakes it
    wait_status(32'h2, 32'h2, 100.0, "clock gate closed");
    ahb_access(1'b0, REG_LINK_FRAMES, 3'd2, 32'd0, last_frames, response, waits);
    $display("bench: core read with the gate closed: %0d wait states", waits);
    if (response || waits < 1) begin
      miss($sformatf("core read with the gate closed: response %0d after %0d wait states", response, waits));
    end
    wait_status(32'h2, 32'h2, 100.0, "clock gate closed again");
    ahb_access(1'b1, REG_GATE_IDLE, 3'd2, 32'h40, value, response, waits);
    if (response || waits != 0) begin
      miss($sformatf("configuration write with the gate closed: response %0d after %0d wait states", response,
                     waits));
    end

    // Stop the core clock: a core read ends with ERROR after 256 cycles
    wait_status(32'h2, 32'h2, 100.0, "clock gate closed before stopping the clock");
    @(posedge core_clk);
    core_clk_run = 1'b0;
    ahb_access(1'b0, REG_CELLS_IN, 3'd2, 32'd0, value, response, waits);
    $display("bench: core read with core_clk stopped: response %0d after %0d wait states", response, waits);
    if (!response || waits < ERROR_TIMEOUT_HCLK || waits > ERROR_TIMEOUT_HCLK + 4) begin
      miss($sformatf("core read with core_clk stopped: response %0d after %0d wait states, expected ERROR after %0d",
                     response, waits, ERROR_TIMEOUT_HCLK));
    end
    check_register(REG_ID, ID_VALUE, "ID with core_clk stopped");
    core_clk_run = 1'b1;
    wait_us(1.0);
    ahb_access(1'b0, REG_CELLS_IN, 3'd2, 32'd0, value, response, waits);
    if (response) begin
      miss("core read after core_clk restarted answered ERROR");
    end

    // Read core status in core reset: the last snapshot, at once
    reg_read(REG_LINK_FRAMES, last_frames);
    @(posedge core_clk);
    #1;
    core_rst_n = 1'b0;
    wait_us(0.2);
    check_register(REG_LINK_FRAMES, last_frames, "last snapshot in core reset");
    expect_reg(REG_STATUS, 32'h1, 32'h1, "STATUS[0] in core reset");
    ahb_access(1'b1, REG_IDLE_GAP, 3'd2, 32'h30, value, response, waits);
    if (response || waits != 0) begin
      miss("configuration write in core reset did not complete at once");
    end
    check_register(REG_IDLE_GAP, 32'h30, "IDLE_GAP written in core reset");
    @(posedge core_clk);
    #1;
    core_rst_n = 1'b1;
    wait_us(holdoff_for_fibers() * (1024.0 * core_period_ns) / 1000.0);
    wait_session(holdoff_ns() / 1000.0 + 40.0);
    check_new_session(2, "second core reset after hresetn");

    // Run traffic once more to see the configuration in effect
    use_list = 1'b0;
    min_bytes = 1;
    max_bytes = 300;
    send_packets(100);
    wait_delivered(200.0, "traffic after register tests");

    // Stop traffic with CTRL[0]: ingress must take nothing
    reg_write(REG_CTRL, CTRL_RUN & ~32'h1);
    repeat (64) @(posedge hclk);
    ingress_before = ingress_beats;
    send_packets(20);
    wait_us(20.0);
    if (ingress_beats != ingress_before) begin
      miss($sformatf("ingress took %0d beats with CTRL[0] clear", ingress_beats - ingress_before));
    end
    reg_write(REG_CTRL, CTRL_RUN);
    wait_delivered(100.0, "traffic after CTRL[0] set again");

    // Disable link 1 in CTRL: it must carry no new cell
    reg_write(REG_CTRL, CTRL_RUN & ~32'h20);
    wait_status(32'h00000020, 32'h0, 20.0, "link 1 still usable after its enable was cleared");
    wait_us(5.0);
    data_before = frames_data[1];
    send_packets(60);
    wait_delivered(200.0, "traffic with link 1 disabled");
    if (frames_data[1] != data_before) begin
      miss($sformatf("link 1 sent %0d data frames while disabled in CTRL", frames_data[1] - data_before));
    end
    reg_write(REG_CTRL, CTRL_RUN);
    wait_status(32'h00000FF0, 32'h00000FF0, 40.0, "link 1 not usable after its enable was set again");
    send_packets(20);
    wait_delivered(100.0, "traffic with every link enabled again");
    test_clock_lanes();
    core_reset_in_session_report();
  endtask

  // Note when each data frame's EOF reaches the pins and when egress offers
  realtime data_end_ns [4];
  realtime egress_rise_ns;
  logic    after_sof [4];
  logic    in_data_frame [4];

  initial begin
    egress_rise_ns = -1.0;
    for (int link = 0; link < 4; link++) begin
      data_end_ns[link] = -1.0;
      after_sof[link] = 1'b0;
      in_data_frame[link] = 1'b0;
    end
  end

  always @(posedge m_axis_tvalid) begin
    egress_rise_ns = $realtime;
  end

  for (genvar link = 0; link < 4; link++) begin : g_frame_end
    always @(rx_data[link] or rx_k[link]) begin
      if (rx_k[link] && rx_data[link] == 8'hFB) begin
        after_sof[link] = 1'b1;
      end else if (after_sof[link]) begin
        after_sof[link] = 1'b0;
        in_data_frame[link] = !rx_k[link] && rx_data[link][1:0] == 2'd0;
      end else if (rx_k[link] && rx_data[link] == 8'hFD) begin
        if (in_data_frame[link]) begin
          data_end_ns[link] = $realtime;
        end
        in_data_frame[link] = 1'b0;
      end
    end
  end

  // Stop a clock just after its rising edge, so that it stops low
  task automatic stop_hclk();
    @(posedge hclk);
    hclk_run = 1'b0;
  endtask

  task automatic stop_rx_clock(input int link);
    @(posedge rx_clk[link]);
    rx_clk_run[link] = 1'b0;
  endtask

  // Select test_clk at every root, with hclk and the receive clocks stopped,
  // and time one cell over each lane from its EOF at the pins to egress.
  // Every receive side then runs on the core's edges, so every lane must
  // take the same number of cycles. core_clk keeps running for the bench's
  // timers, and the block ignores it.
  task automatic test_clock_lanes();
    int latency [4];

    $display("bench: %0t every root on test_clk", $realtime);
    reg_write(REG_GATE_IDLE, 32'h0);
    fork
      stop_hclk();
      stop_rx_clock(0);
      stop_rx_clock(1);
      stop_rx_clock(2);
      stop_rx_clock(3);
    join
    @(negedge core_clk);
    #1;
    test_select = 1'b1;
    #1;
    test_clk_run = 1'b1;

    min_bytes = 5;
    max_bytes = 5;
    for (int lane = 0; lane < 4; lane++) begin
      use_links(4'(1 << lane));
      wait_us(10.0);
      data_end_ns[lane] = -1.0;
      egress_rise_ns = -1.0;
      send_packets(1);
      wait_delivered(200.0, $sformatf("one cell over lane %0d on test_clk", lane));
      if (data_end_ns[lane] < 0.0 || egress_rise_ns < data_end_ns[lane]) begin
        miss($sformatf("lane %0d on test_clk: no data frame ended at the pins ahead of egress", lane));
        latency[lane] = -1;
      end else begin
        latency[lane] = int'((egress_rise_ns - data_end_ns[lane]) / TEST_PERIOD_NS);
      end
      $display("bench: lane %0d: egress %0d test_clk cycles after the EOF at the pins", lane, latency[lane]);
      if (latency[lane] != latency[0]) begin
        miss($sformatf("lane %0d takes %0d test_clk cycles from EOF to egress, lane 0 takes %0d", lane, latency[lane],
                       latency[0]));
      end
    end
    $display("FIGURE test_clk_receive_cycles %0d", latency[0]);

    // Carry traffic over every lane, then return to the functional clocks
    reg_write(REG_CTRL, CTRL_RUN);
    wait_status(32'h000000F0, 32'h000000F0, 40.0, "every link usable on test_clk");
    min_bytes = 1;
    max_bytes = 1518;
    send_packets(20);
    wait_delivered(1500.0, "traffic on test_clk");
    @(posedge test_clk);
    test_clk_run = 1'b0;
    @(negedge test_clk);
    @(negedge core_clk);
    #1;
    test_select = 1'b0;
    hclk_run = 1'b1;
    rx_clk_run = '{1'b1, 1'b1, 1'b1, 1'b1};
    reg_write(REG_GATE_IDLE, 32'h40);
    send_packets(20);
    wait_delivered(100.0, "traffic after test_clk");
  endtask

  // Read a register with no wait state and compare it
  task automatic check_register(input logic [11:0] address, input logic [31:0] wanted, input string what);
    logic [31:0] value;
    logic        response;
    int          waits;
    ahb_access(1'b0, address, 3'd2, 32'd0, value, response, waits);
    if (value != wanted || response || waits != 0) begin
      miss($sformatf("%s: %03h reads %08h with response %0d after %0d wait states, expected %08h at once", what,
                     address, value, response, waits, wanted));
    end
  endtask

  task automatic bus_write(input logic [11:0] address, input logic [31:0] value, input logic allow_waits);
    logic [31:0] unused;
    logic        response;
    int          waits;
    ahb_access(1'b1, address, 3'd2, value, unused, response, waits);
    if (response || (!allow_waits && waits != 0)) begin
      miss($sformatf("write of %03h: response %0d after %0d wait states", address, response, waits));
    end
  endtask

  task automatic bus_error(input logic write, input logic [11:0] address, input logic [2:0] size);
    logic [31:0] value;
    logic        response;
    int          waits;
    ahb_access(write, address, size, 32'hFFFFFFFF, value, response, waits);
    if (!response || waits != 1) begin
      miss($sformatf("%s of %03h with hsize %0d: response %0d after %0d wait states, expected a 2-cycle ERROR",
                     write ? "write" : "read", address, size, response, waits));
    end
  endtask

  // Each reset alone, together, at minimum length, in mid-traffic
  task automatic run_resets();
    int          core_reset_waits;
    int          session_before;
    logic [31:0] value;
    logic        response;
    int          waits;
    int          rx_cycles;
    realtime     give_up;

    start_watchdog(3000.0);
    set_fibers(1000.0, 1050.0, 1100.0, 1150.0);
    bring_up(1, CTRL_RUN);
    use_list = 1'b0;
    min_bytes = 1;
    max_bytes = 600;
    valid_permille = 700;
    ready_permille = 800;
    send_packets(1000000);
    wait_us(10.0);

    // Receive resets alone at minimum length: 8 rx_clk and 8 core_clk cycles
    rx_cycles = int'($ceil(RX_RESET_CORE_CYCLES * core_period_ns / 7.9992));
    if (rx_cycles < RX_RESET_RX_CYCLES) rx_cycles = RX_RESET_RX_CYCLES;
    for (int link = 0; link < 4; link++) begin
      $display("bench: %0t rx_rst_n%0d for %0d cycles", $realtime, link, rx_cycles);
      pulse_rx_reset(link, rx_cycles);
      wait_status(32'h00000FF0, 32'h00000FF0, 60.0, "link back after a receive reset");
    end

    // Receive reset in each rx_clk cycle of a word, during a data frame
    for (int phase = 0; phase < 8; phase++) begin
      rx_reset_in_word(phase % 4, phase, rx_cycles);
      wait_status(32'h00000FF0, 32'h00000FF0, 60.0, "link back after a receive reset in a word");
    end

    // Release receive resets just ahead of a frame's SOF
    for (int lead = 0; lead < 4; lead++) begin
      link_release_at_frame[lead] = 1'b1;
      link_release_lead[lead] = lead;
      pulse_rx_reset(lead, rx_cycles);
      while (!rx_rst_n[lead]) begin
        wait_core(4);
      end
      link_release_at_frame[lead] = 1'b0;
      wait_status(32'h00000FF0, 32'h00000FF0, 60.0, "link back after a release at a frame");
    end
    wait_us(5.0);
    if (flushed_beats != 0) begin
      miss("beats lost with no core reset");
    end

    // hresetn alone in mid-traffic, then an access in its first cycle after
    $display("bench: %0t hresetn alone", $realtime);
    pulse_hreset();
    u_ahb.transfer(1'b0, REG_ID, 3'd2, 32'd0, AHB_WAIT_LIMIT, value, response, waits);
    if (value != ID_VALUE || response) begin
      miss($sformatf("first read after hresetn: %08h, response %0d", value, response));
    end
    check_register(REG_HOLDOFF, 32'h0000000C, "HOLDOFF after hresetn");
    reg_write(REG_HOLDOFF, 1);
    reg_write(REG_CTRL, CTRL_RUN);
    wait_us(10.0);
    ahb_access(1'b0, REG_CELLS_IN, 3'd2, 32'd0, value, response, waits);
    if (response || value == 0) begin
      miss($sformatf("core read after hresetn: %08h, response %0d", value, response));
    end
    if (flushed_beats != 0) begin
      miss("beats lost after hresetn alone");
    end

    // Let every link pass link sequence 64, and raise RTO_MIN, so that only
    // loss marks can resend a cell soon after the next core reset
    session_before = next_session(current_session);
    give_up = $realtime + 300000.0;
    while ((frames_data[0] < LSEQ_BEFORE_RESET || frames_data[1] < LSEQ_BEFORE_RESET ||
            frames_data[2] < LSEQ_BEFORE_RESET || frames_data[3] < LSEQ_BEFORE_RESET) && $realtime < give_up) begin
      wait_core(16);
    end
    reg_write(REG_RTO_MIN, LONG_RTO_UNITS);
    for (int link = 0; link < 4; link++) begin
      $display("bench: link %0d sent %0d data frames before the core reset", link, frames_data[link]);
      if (frames_data[link] < LSEQ_BEFORE_RESET) begin
        miss($sformatf("link %0d sent only %0d data frames before the core reset", link, frames_data[link]));
      end
    end

    // Core reset alone in mid-traffic, with an ingress beat and a core read
    // waiting for its first cycle after the release
    core_reset_with_access(CORE_RESET_CORE_CYCLES);
    check_new_session(session_before, "core reset after hresetn alone in an established session");
    loss_after_core_reset();
    reg_write(REG_RTO_MIN, 32'h40);

    // Core reset in each hclk cycle of a core status read
    ahb_access(1'b0, REG_CELLS_OUT, 3'd2, 32'd0, value, response, core_reset_waits);
    $display("bench: a core read takes %0d wait states", core_reset_waits);
    for (int delay = 0; delay <= core_reset_waits + 1 && delay < RESET_SWEEP_LIMIT; delay++) begin
      core_reset_in_read(delay);
    end

    // hresetn in each hclk cycle of a core status read
    for (int delay = 0; delay <= core_reset_waits + 1 && delay < RESET_SWEEP_LIMIT; delay++) begin
      hreset_in_read(delay);
    end

    // Restarts that meet cells of the session: a late repeat and a late
    // answer, then a new peer session over a held cell
    restart_over_skew();
    restart_over_held_cell();

    // Every reset together at its minimum length, at a random moment
    for (int round = 0; round < RANDOM_ROUNDS; round++) begin
      wait_us(real'($urandom_range(4000, 500)) / 1000.0);
      all_resets_at_random();
      check_new_session(1, "every reset together");
    end

    // Nothing may be lost after the last reset. Frames cut by the reset can
    // still arrive as aborts, so those counts are not judged.
    resends_seen = 0;
    wait_us(20.0);
    packet_request = packets_done + 1;
    wait_delivered(400.0, "traffic after resets delivered");
    expect_no_loss("traffic after the last reset", 1'b1);
  endtask

  // Restart with one long fiber. The request and the answer on link 3 then
  // arrive well after cells of the session have arrived on the other links,
  // as a repeat of the current peer session (PM-2) and as an answer that
  // its receiver no longer waits for (PM-3).
  task automatic restart_over_skew();
    int repeats_before;
    int answers_before;
    int session_before;
    repeats_before = case_repeat_request;
    answers_before = case_late_answer;
    session_before = next_session(current_session);
    $display("bench: %0t restart with link 3 at %0.0f ns", $realtime, SKEW_LONG_NS);
    set_fibers(1000.0, 1050.0, 1100.0, SKEW_LONG_NS);
    reg_write(REG_HOLDOFF, holdoff_for_fibers());
    pulse_core_reset(CORE_RESET_CORE_CYCLES);
    wait_us(real'(holdoff_for_fibers()) * (1024.0 * core_period_ns) / 1000.0);
    wait_session(holdoff_ns() / 1000.0 + 40.0);
    check_new_session(session_before, "core reset after hresetn in core reads");
    wait_us(4.0 * SKEW_LONG_NS / 1000.0);
    $display("bench: %0t %0d late repeats and %0d late answers", $realtime, case_repeat_request - repeats_before,
             case_late_answer - answers_before);

    // Go back to the fibers of the run, with a core reset
    set_fibers(1000.0, 1050.0, 1100.0, 1150.0);
    reg_write(REG_HOLDOFF, 1);
    pulse_core_reset(CORE_RESET_CORE_CYCLES);
    wait_us((1024.0 * core_period_ns) / 1000.0);
    wait_session(holdoff_ns() / 1000.0 + 40.0);
  endtask

  // Hold one cell at link 3's transmit port while later cells arrive on the
  // other links, then take a request of another session on link 3. The
  // later cells must leave with the old peer session (PM-1), and the answer
  // must start a new own session (PM-4). The loopback then comes back with
  // a core reset.
  task automatic restart_over_held_cell();
    logic [31:0] value;
    logic [5:0]  own;
    logic [5:0]  requester;
    longint      egress_before;
    int          cases_before;
    realtime     give_up;

    $display("bench: %0t request of another session over a held cell", $realtime);
    cases_before = case_restart_over_held_cell;
    reg_write(REG_RTO_MIN, LONG_RTO_UNITS);

    // Hold the cell while D's slot lies near the end of the 120 slots, so
    // that later cells fill slot 0, where the new session starts
    give_up = $realtime + 200000.0;
    while (!(cum_known && int'(16'(cum_sent - session_first)) % 120 inside {[HELD_SLOT_FIRST : HELD_SLOT_LAST]}) &&
           $realtime < give_up) begin
      @(posedge core_clk);
    end
    $display("bench: %0t D at %04h, slot %0d", $realtime, cum_sent, int'(16'(cum_sent - session_first)) % 120);
    link_tx_halt[3] = 1'b1;
    min_bytes = 300;
    max_bytes = 300;
    valid_permille = 1000;
    ready_permille = 1000;
    send_packets(HELD_CELL_PACKETS);
    // Cells that the spray gives link 3 then wait behind the frame held there
    give_up = $realtime + 40000.0;
    do begin
      @(posedge core_clk);
    end while (!(tx_valid[3] && !tx_ready[3]) && $realtime < give_up);
    if ($realtime >= give_up) begin
      miss("held cell: no frame waits at link 3");
    end
    while (packets_done < packet_request && $realtime < give_up) begin
      wait_core(16);
    end
    wait_us(5.0);

    // Send the request on the quiet link 3
    reg_read(REG_STATUS, value);
    own = value[21:16];
    requester = 6'((int'(own) + 17) % 63 + 1);
    foreign_requester[3] = requester;
    egress_before = egress_beats;
    send_crafted_frame(3, crafted_header(2'd2, requester, 16'h2000, 8'd0, {10'd0, requester}, 16'd0, 8'd0, 2'd0,
                                         8'd0, 8'd0));
    link_tx_halt[3] = 1'b0;
    give_up = $realtime + 20000.0;
    while (peer_session != int'(requester) && $realtime < give_up) begin
      wait_core(1);
    end
    if (peer_session != int'(requester)) begin
      miss("held cell: no answer to the request of another session");
    end
    u_scoreboard.drop_pending();
    wait_us(10.0);
    $display("bench: %0t %0d beats left egress after the new peer session", $realtime, egress_beats - egress_before);
    if (egress_beats != egress_before) begin
      rule_miss($sformatf("PM-1: %0d beats of the old peer session left egress after session %0d was taken",
                          egress_beats - egress_before, requester));
    end
    if (case_restart_over_held_cell == cases_before) begin
      miss("held cell: the request met no held later cell");
    end

    // Bring the loopback back with a core reset
    foreign_requester[3] = 6'd0;
    pulse_core_reset(CORE_RESET_CORE_CYCLES);
    wait_us((1024.0 * core_period_ns) / 1000.0);
    wait_session(holdoff_ns() / 1000.0 + 40.0);
    reg_write(REG_RTO_MIN, 32'h40);
    valid_permille = 700;
    ready_permille = 800;
    min_bytes = 1;
    max_bytes = 600;
    send_packets(1000000);
  endtask

  // Drop the third data frame that each link sends in the session after a
  // core reset in mid-traffic. Later frames carry the gap in their link
  // marks, so every dropped cell must be marked lost and resent long before
  // RTO_MIN expires. A lane's marks restart at its first good data frame and
  // say nothing about the frames before it, so that frame is never dropped.
  task automatic loss_after_core_reset();
    int          frames_before [4];
    logic        armed [4];
    logic [31:0] estimate;
    logic [31:0] frames;
    logic [31:0] errors;
    logic [31:0] value;
    realtime     give_up;
    logic        all_dropped;

    $display("bench: %0t one data frame dropped on every link after the core reset", $realtime);
    resends_seen = 0;
    resend_link_check = 1'b1;
    for (int link = 0; link < 4; link++) begin
      frames_before[link] = frames_data[link];
      armed[link] = 1'b0;
    end
    give_up = $realtime + 30000.0;
    do begin
      wait_core(4);
      all_dropped = 1'b1;
      for (int link = 0; link < 4; link++) begin
        if (!armed[link] && frames_data[link] >= frames_before[link] + 2) begin
          drop_data_request[link] = drop_data_request[link] + 1;
          armed[link] = 1'b1;
        end
        if (!armed[link] || dropped_data[link] < drop_data_request[link]) begin
          all_dropped = 1'b0;
        end
      end
    end while (!all_dropped && $realtime < give_up);
    if (!all_dropped) begin
      miss("not every link sent a data frame to drop after the core reset");
    end

    wait_us(EARLY_LOSS_US);
    for (int link = 0; link < 4; link++) begin
      read_link(link, estimate, frames, errors);
      $display("bench: link %0d after the early drop: %0d loss marks, %0d frames sent", link, errors[31:16],
               frames[15:0]);
      if (errors[31:16] == 0) begin
        miss($sformatf("link %0d shows no loss mark %0.0f us after a dropped frame", link, EARLY_LOSS_US));
      end
    end
    reg_read(REG_RESENDS, value);
    if (value < 4 || resends_seen < 4) begin
      miss($sformatf("%0d resends counted and %0d seen for 4 frames dropped after the core reset", value,
                     resends_seen));
    end
    expect_reg(REG_TIMEOUTS, 32'hFFFFFFFF, 32'd0, "timeouts with RTO_MIN raised");
    resend_link_check = 1'b0;
  endtask

  // Assert a receive reset at a chosen rx_clk cycle of a payload word
  task automatic rx_reset_in_word(input int link, input int phase, input int cycles);
    int position;
    // Find a data frame's SOF at the pins
    forever begin
      @(posedge rx_clk[link]);
      if (rx_k[link] && rx_data[link] == 8'hFB) begin
        @(posedge rx_clk[link]);
        if (!rx_k[link] && rx_data[link][1:0] == 2'd0) begin
          break;
        end
      end
    end
    position = 25 + 8 * 3 + phase;
    repeat (position - 2) @(posedge rx_clk[link]);
    $display("bench: %0t rx_rst_n%0d at symbol %0d of a frame", $realtime, link, position);
    #1;
    link_unlock[link] = 1'b1;
    repeat (cycles) @(posedge rx_clk[link]);
    #1;
    link_unlock[link] = 1'b0;
  endtask

  // Pulse the core reset with a beat offered and a core read started in the
  // first cycle after the release, then wait for the new session
  task automatic core_reset_with_access(input int cycles);
    logic [31:0] value;
    logic        response;
    int          waits;
    $display("bench: %0t core reset for %0d cycles", $realtime, cycles);
    offer_in_reset = 1'b1;
    pulse_core_reset(cycles);
    @(posedge hclk);
    #1;
    u_ahb.transfer(1'b0, REG_LINK_FRAMES, 3'd2, 32'd0, AHB_WAIT_LIMIT, value, response, waits);
    if (response || waits < 0) begin
      miss($sformatf("core read in the first cycle after core reset: response %0d, %0d wait states", response,
                     waits));
    end
    wait_us((1024.0 * core_period_ns) / 1000.0);
    wait_session(holdoff_ns() / 1000.0 + 40.0);
    offer_in_reset = 1'b0;
  endtask

  // Start a core status read and assert the core reset some hclk cycles later
  task automatic core_reset_in_read(input int delay);
    logic [31:0] value;
    logic        response;
    int          waits;
    int          session_before;
    session_before = next_session(current_session);
    @(posedge hclk);
    #1;
    fork
      u_ahb.transfer(1'b0, REG_CELLS_IN, 3'd2, 32'd0, AHB_WAIT_LIMIT, value, response, waits);
      begin
        repeat (delay) @(posedge hclk);
        pulse_core_reset(CORE_RESET_CORE_CYCLES);
      end
    join
    $display("bench: %0t core reset %0d cycles into a read: response %0d after %0d wait states", $realtime, delay,
             response, waits);
    if (response || waits < 0 || waits > ERROR_TIMEOUT_HCLK) begin
      miss($sformatf("core reset %0d cycles into a read: response %0d after %0d wait states", delay, response,
                     waits));
    end
    wait_us((1024.0 * core_period_ns) / 1000.0);
    wait_session(holdoff_ns() / 1000.0 + 40.0);
    check_new_session(session_before, $sformatf("core reset %0d cycles into a read", delay));
  endtask

  // Start a core status read and assert hresetn some hclk cycles later
  task automatic hreset_in_read(input int delay);
    logic [31:0] value;
    logic        response;
    int          waits;
    @(posedge hclk);
    #1;
    fork
      u_ahb.transfer(1'b0, REG_CELLS_IN, 3'd2, 32'd0, AHB_WAIT_LIMIT, value, response, waits);
      begin
        repeat (delay) @(posedge hclk);
        pulse_hreset();
      end
    join
    u_ahb.transfer(1'b0, REG_ID, 3'd2, 32'd0, AHB_WAIT_LIMIT, value, response, waits);
    if (value != ID_VALUE || response || waits < 0) begin
      miss($sformatf("first read after hresetn %0d cycles into a core read: %08h, response %0d", delay, value,
                     response));
    end
    ahb_access(1'b0, REG_CELLS_IN, 3'd2, 32'd0, value, response, waits);
    if (response || waits < 1 || value == 0) begin
      miss($sformatf("core read after hresetn %0d cycles into a core read: %08h, response %0d after %0d wait states",
                     delay, value, response, waits));
    end
    reg_write(REG_HOLDOFF, 1);
    reg_write(REG_CTRL, CTRL_RUN);
  endtask

  // Sweep a core reset over the cycles after hresetn alone in which the
  // register takes the running core's session back. The new session counts
  // on from 0 before the first copy has left hclk, from 1 after it, and from
  // the core's session once the register has it, so over the sweep the
  // outcome may only move forward through 1, 2 and the old session plus 1.
  task automatic core_reset_in_session_report();
    int          old_session;
    int          stage;
    int          last_stage;

    last_stage = 0;
    for (int step = 0; step <= REPORT_SWEEP_STEPS; step++) begin
      old_session = current_session;
      pulse_hreset();
      #(step * REPORT_SWEEP_NS);
      core_rst_n = 1'b0;
      wait_status(32'h1, 32'h1, 5.0, "core reset after hresetn alone not seen");
      reg_write(REG_HOLDOFF, holdoff_for_fibers());
      wait_core(CORE_RESET_CORE_CYCLES);
      @(posedge core_clk);
      #1;
      core_rst_n = 1'b1;
      wait_us(holdoff_for_fibers() * (1024.0 * core_period_ns) / 1000.0);
      wait_session(holdoff_ns() / 1000.0 + 40.0);
      session_cleared = 1'b0;

      // Place the outcome in its stage of the handshake
      if (current_session == 1) begin
        stage = 0;
      end else if (current_session == 2) begin
        stage = 1;
      end else if (current_session == old_session % 63 + 1) begin
        stage = 2;
      end else begin
        stage = -1;
        miss($sformatf("core reset %0.0f ns after hresetn alone in session %0d: new session %0d",
                       step * REPORT_SWEEP_NS, old_session, current_session));
      end
      $display("bench: core reset %0.0f ns after hresetn alone: session %0d after %0d", step * REPORT_SWEEP_NS,
               current_session, old_session);
      if (stage >= 0 && stage < last_stage) begin
        miss($sformatf("core reset %0.0f ns after hresetn alone: session %0d after %0d, %s",
                       step * REPORT_SWEEP_NS, current_session, old_session,
                       "where an earlier reset counted on from a later register value"));
      end
      if (stage > last_stage) begin
        last_stage = stage;
      end
    end
    if (last_stage != 2) begin
      miss($sformatf("no core reset within %0.0f ns after hresetn alone counted on from the core's session",
                     REPORT_SWEEP_STEPS * REPORT_SWEEP_NS));
    end
  endtask

  // Assert every reset at a random moment, each held for its minimum length,
  // and bring the block up again
  task automatic all_resets_at_random();
    int rx_cycles;
    $display("bench: %0t every reset together", $realtime);
    rx_cycles = int'($ceil(RX_RESET_CORE_CYCLES * core_period_ns / 7.9992));
    fork
      pulse_core_reset(CORE_RESET_CORE_CYCLES);
      pulse_hreset();
      pulse_rx_reset(0, rx_cycles);
      pulse_rx_reset(1, rx_cycles);
      pulse_rx_reset(2, rx_cycles);
      pulse_rx_reset(3, rx_cycles);
    join
    // hresetn returned HOLDOFF to 12 units, and the core took that value
    reg_write(REG_HOLDOFF, 1);
    reg_write(REG_CTRL, CTRL_RUN);
    wait_us(12.0 * (1024.0 * core_period_ns) / 1000.0);
    wait_session(holdoff_ns() / 1000.0 + 40.0);
  endtask

  // Build the header of a crafted frame with every receiver up
  function automatic logic [191:0] crafted_header(input logic [1:0] frame_type, input logic [5:0] session,
                                                  input logic [15:0] seq, input logic [7:0] lseq,
                                                  input logic [15:0] cum, input logic [15:0] sack_start,
                                                  input logic [7:0] sack_count, input logic [1:0] mark_link,
                                                  input logic [7:0] mark_high, input logic [7:0] mark_map);
    logic [191:0] header;
    header = '0;
    header[1:0]   = frame_type;
    header[7:2]   = session;
    header[23:8]  = seq;
    header[31:24] = lseq;
    header[47:32] = cum;
    header[63:48] = sack_start;
    header[71:64] = sack_count;
    header[73:72] = mark_link;
    header[81:74] = mark_high;
    header[89:82] = mark_map;
    header[93:90] = 4'hF;
    return header;
  endfunction

  // Send one frame on a link's receive side and return once its EOF is at
  // the pins. A data frame carries 16 pad words. The CRC comes from the
  // link model's own function.
  task automatic send_crafted_frame(input int link, input logic [191:0] header);
    logic [31:0] crc;
    logic [7:0]  value;
    int          body_bytes;
    body_bytes = (header[1:0] == 2'd0) ? 24 + 128 : 24;
    crc = '1;
    crafted_queue[link].push_back(9'h1BC);
    crafted_queue[link].push_back(9'h1BC);
    crafted_queue[link].push_back(9'h1FB);
    for (int index = 0; index < body_bytes; index++) begin
      value = (index < 24) ? header[8 * index +: 8] : 8'h00;
      crc = g_link[0].u_link.crc_step(crc, value);
      crafted_queue[link].push_back({1'b0, value});
    end
    crc = ~crc;
    for (int index = 0; index < 4; index++) begin
      crafted_queue[link].push_back({1'b0, crc[8 * index +: 8]});
    end
    crafted_queue[link].push_back(9'h1FD);
    while (crafted_queue[link].size() != 0) begin
      @(posedge rx_clk[link]);
    end
    @(posedge rx_clk[link]);
    crafted_queue[link].push_back(9'h1BC);
    crafted_queue[link].push_back(9'h1BC);
  endtask

  // Latest fields of the headers leaving the block
  logic [15:0] last_cum;
  logic [7:0]  last_mark_high [4];
  logic [15:0] last_data_seq [4];
  logic [7:0]  last_data_lseq [4];

  // Compare the mark of link 0 in every header while asked to
  logic        mark_watch;
  logic [7:0]  mark_wanted_high;
  logic [7:0]  mark_wanted_map;
  int          mark_headers;

  initial begin
    last_cum = '0;
    mark_watch = 1'b0;
    mark_wanted_high = 8'hFF;
    mark_wanted_map = 8'hFF;
    mark_headers = 0;
    for (int link = 0; link < 4; link++) begin
      last_mark_high[link] = 8'hFF;
      last_data_seq[link] = '0;
      last_data_lseq[link] = '0;
    end
  end

  for (genvar link = 0; link < 4; link++) begin : g_header_fields
    always @(posedge link_clk[link]) begin
      if (sent_strobe[link] && !sent_cut[link] && !sent_type[link][1]) begin
        last_cum = sent_header[link][47:32];
        last_mark_high[sent_header[link][73:72]] = sent_header[link][81:74];
        if (sent_type[link] == 2'd0) begin
          last_data_seq[link] = sent_seq[link];
          last_data_lseq[link] = sent_lseq[link];
        end
      end
      if (sent_strobe[link] && !sent_cut[link] && mark_watch && sent_header[link][73:72] == 2'd0) begin
        mark_headers++;
        if (sent_header[link][81:74] != mark_wanted_high || sent_header[link][89:82] != mark_wanted_map) begin
          miss($sformatf("link %0d header carries link 0's mark %02h/%02h, expected %02h/%02h", link,
                         sent_header[link][81:74], sent_header[link][89:82], mark_wanted_high, mark_wanted_map));
        end
      end
    end
  end

  // Restart and loss cases of the design review. The bench follows the
  // session rules and the link sequences of the specification from the
  // frames at the pins, counts how often each failing case of PM-1 to PM-6
  // is reached and checks the rule that its fix gives.
  localparam real ANSWER_SETTLE_NS = 1000.0;
  localparam real TIMEOUT_SLACK_NS = 2000.0;
  localparam real RACE_WINDOW_NS = 4.0 * 8.51;

  int          peer_session;
  realtime     peer_taken_ns;
  logic [5:0]  answer_session;
  logic [15:0] answer_seq;
  logic [5:0]  own_session;
  logic [5:0]  session_before_answer;
  realtime     new_session_answer_ns;
  logic        repeat_request [4];
  logic        answer_due;
  logic        established_before;
  realtime     own_holdoff_end_ns;
  bit [65535:0] cell_arrived;
  int          cells_arrived;
  logic        cum_known;
  logic [15:0] cum_sent;
  logic [15:0] link_cum_sent [4];
  logic [15:0] session_first;
  realtime     cum_checked_from_ns;
  logic        sender_cum_known;
  logic [15:0] sender_cum;
  bit [65535:0] cell_sacked;
  realtime     ack_arrived_ns [int];
  realtime     mark_arrived_ns [int];
  bit [65535:0] cell_sent;
  bit [65535:0] cell_resent;
  logic [63:0] cell_end_codes [int];
  int          resends_after_ack;
  realtime     lseq_sent_ns [4][256];
  logic        lseq_live [4][256];
  logic [15:0] lseq_cell [4][256];
  logic        lseq_marked [4][256];
  realtime     lseq_marked_ns [4][256];

  int          case_restart_over_held_cell;
  int          case_repeat_request;
  int          case_late_answer;
  int          case_answer_in_session;
  int          case_old_session_frame;
  int          case_next_lseq_outstanding;
  int          case_mark_meets_ack;
  int          rule_misses;

  initial begin
    peer_session = -1;
    peer_taken_ns = 0.0;
    answer_session = '0;
    answer_seq = '0;
    own_session = '0;
    session_before_answer = '0;
    new_session_answer_ns = -1.0;
    for (int link = 0; link < 4; link++) begin
      repeat_request[link] = 1'b0;
    end
    answer_due = 1'b0;
    established_before = 1'b0;
    own_holdoff_end_ns = 0.0;
    case_restart_over_held_cell = 0;
    case_repeat_request = 0;
    case_late_answer = 0;
    case_answer_in_session = 0;
    case_old_session_frame = 0;
    case_next_lseq_outstanding = 0;
    case_mark_meets_ack = 0;
    resends_after_ack = 0;
    rule_misses = 0;
    forget_session();
  end

  // Report a broken rule of a design-review fix
  function automatic void rule_miss(input string text);
    rule_misses++;
    miss(text);
  endfunction

  // Forget what the block received and sent in its peer session
  function automatic void forget_session();
    cell_arrived = '0;
    cells_arrived = 0;
    cum_known = 1'b0;
    sender_cum_known = 1'b0;
    cell_sacked = '0;
    cell_sent = '0;
    cell_resent = '0;
    cell_end_codes.delete();
    ack_arrived_ns.delete();
    mark_arrived_ns.delete();
    for (int link = 0; link < 4; link++) begin
      for (int lseq = 0; lseq < 256; lseq++) begin
        lseq_live[link][lseq] = 1'b0;
        lseq_marked[link][lseq] = 1'b0;
      end
    end
  endfunction

  function automatic logic seq_below(input logic [15:0] seq, input logic [15:0] limit);
    return 16'(limit - seq - 16'd1) < 16'h8000;
  endfunction

  // Check whether the block's sent cell is acknowledged by the frames that arrived
  function automatic logic cell_acknowledged(input logic [15:0] seq);
    return (sender_cum_known && seq_below(seq, sender_cum)) || cell_sacked[seq];
  endfunction

  // Note when an acknowledgement of a sent cell first arrived
  function automatic void note_ack(input logic [15:0] seq);
    if (cell_sent[seq] && !ack_arrived_ns.exists(int'(seq))) begin
      ack_arrived_ns[int'(seq)] = $realtime;
      if (mark_arrived_ns.exists(int'(seq)) && $realtime - mark_arrived_ns[int'(seq)] <= RACE_WINDOW_NS) begin
        case_mark_meets_ack++;
      end
    end
  endfunction

  // Take one frame that reached the receive pins with a good CRC
  function automatic void note_arrival(input int link, input logic [191:0] header);
    logic [1:0]  frame_type;
    logic [5:0]  session;
    logic [15:0] seq;
    logic [15:0] cum;
    int          held;
    frame_type = header[1:0];
    session = header[7:2];
    seq = header[23:8];
    cum = header[47:32];

    // Restart requests: a new peer session, or a repeat of the current one
    if (frame_type == 2'd2) begin
      if ($realtime < own_holdoff_end_ns) begin
        return;
      end
      repeat_request[link] = (int'(session) == peer_session) &&
                             ($realtime - peer_taken_ns < holdoff_ns());
      if (repeat_request[link]) begin
        if (cells_arrived != 0) begin
          case_repeat_request++;
        end
        return;
      end
      if (peer_session >= 0 && cum_known) begin
        held = 0;
        for (int offset = 1; offset < 120; offset++) begin
          held += int'(cell_arrived[16'(cum_sent + offset)]);
        end
        if (held != 0) begin
          case_restart_over_held_cell++;
          $display("bench: %0t case PM-1: request of session %0d on link %0d with %0d later cells held beyond D %04h",
                   $realtime, session, link, held, cum_sent);
        end
      end

      // Take the new peer session as the block does
      established_before = (peer_session >= 0);
      peer_session = int'(session);
      peer_taken_ns = $realtime;
      answer_due = 1'b1;
      forget_session();
      session_first = seq;
      cum_sent = seq;
      for (int each_link = 0; each_link < 4; each_link++) begin
        link_cum_sent[each_link] = seq;
      end
      cum_known = 1'b1;
      cum_checked_from_ns = $realtime + ANSWER_SETTLE_NS;
      return;
    end

    // Answers that name the block's session after it has one
    if (frame_type == 2'd3) begin
      if (cum[5:0] == own_session && peer_session >= 0 && cells_arrived != 0) begin
        case_late_answer++;
      end
      return;
    end

    // Frames of the block's session from before an answer that replaced it
    if (new_session_answer_ns >= 0.0 && session == session_before_answer && int'(session) != peer_session) begin
      case_old_session_frame++;
    end
    if (int'(session) != peer_session) begin
      return;
    end

    // Cells that the block takes, and acknowledgements of its own cells
    if (frame_type == 2'd0 && !cell_arrived[seq]) begin
      cell_arrived[seq] = 1'b1;
      cells_arrived++;
    end
    if (sender_cum_known && seq_below(sender_cum, cum)) begin
      for (int offset = 0; offset < int'(16'(cum - sender_cum)) && offset < 1024; offset++) begin
        note_ack(16'(sender_cum + offset));
      end
    end
    if (!sender_cum_known || seq_below(sender_cum, cum)) begin
      sender_cum = cum;
      sender_cum_known = 1'b1;
    end
    for (int offset = 0; offset < int'(header[71:64]); offset++) begin
      cell_sacked[16'(header[63:48] + offset)] = 1'b1;
      note_ack(16'(header[63:48] + offset));
    end

    // Loss marks: map bit k clear marks link sequence high-1-k lost
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      int          mark_link;
      logic [7:0]  lseq;
      logic [15:0] marked_cell;
      mark_link = int'(header[73:72]);
      lseq = 8'(header[81:74] - 8'd1 - 8'(bit_index));
      if (!header[82 + bit_index] && lseq_live[mark_link][lseq] && !lseq_marked[mark_link][lseq]) begin
        lseq_marked[mark_link][lseq] = 1'b1;
        lseq_marked_ns[mark_link][lseq] = $realtime;
        marked_cell = lseq_cell[mark_link][lseq];
        mark_arrived_ns[int'(marked_cell)] = $realtime;
        if (ack_arrived_ns.exists(int'(marked_cell)) &&
            $realtime - ack_arrived_ns[int'(marked_cell)] <= RACE_WINDOW_NS) begin
          case_mark_meets_ack++;
        end
      end
    end
  endfunction

  // Take one frame leaving the block
  function automatic void note_departure(input int link, input logic [191:0] header);
    logic [1:0]  frame_type;
    logic [5:0]  session;
    logic [15:0] seq;
    logic [7:0]  lseq;
    logic [7:0]  oldest;
    logic [15:0] cum;
    frame_type = header[1:0];
    session = header[7:2];
    seq = header[23:8];
    lseq = header[31:24];
    cum = header[47:32];

    // Answers: the first one for a new peer session, or the same one again
    if (frame_type == 2'd3) begin
      if (int'(cum[5:0]) != peer_session) begin
        return;
      end
      if (!answer_due) begin
        if (session != answer_session || seq != answer_seq) begin
          rule_miss($sformatf("PM-2: repeat of session %0d answered as session %0d at %04h, first answer %0d at %04h",
                              cum[5:0], session, seq, answer_session, answer_seq));
        end
        return;
      end
      if (established_before) begin
        case_answer_in_session++;
        if (session == own_session) begin
          rule_miss($sformatf("PM-4: answer to session %0d in an established session keeps session %0d", cum[5:0],
                              session));
        end
        session_before_answer = own_session;
        new_session_answer_ns = $realtime;
      end
      answer_due = 1'b0;
      answer_session = session;
      answer_seq = seq;
      own_session = session;
      return;
    end
    if (frame_type == 2'd2) begin
      own_session = session;
      return;
    end

    if (peer_session < 0) begin
      return;
    end

    // D never moves back in a peer session, and passes only cells that arrived. Each lane takes its
    // header at its own edge and sends it after its own delay, so D is compared per link.
    if (cum_known && $realtime > cum_checked_from_ns) begin
      if (seq_below(cum, link_cum_sent[link])) begin
        rule_miss($sformatf("PM-1 to PM-3: D moves back from %04h to %04h on link %0d in peer session %0d",
                            link_cum_sent[link], cum, link, peer_session));
      end else begin
        for (int offset = 0; offset < int'(16'(cum - link_cum_sent[link])); offset++) begin
          if (!cell_arrived[16'(link_cum_sent[link] + offset)]) begin
            rule_miss($sformatf("link %0d acknowledges cell %04h, which never arrived in peer session %0d", link,
                                16'(link_cum_sent[link] + offset), peer_session));
            break;
          end
        end
      end
    end
    if (cum_known && !seq_below(cum, link_cum_sent[link])) begin
      link_cum_sent[link] = cum;
    end
    if (cum_known && !seq_below(cum, cum_sent)) begin
      cum_sent = cum;
    end
    if (frame_type != 2'd0) begin
      return;
    end

    // Data frames: the link sequence 64 back must be released first, by an
    // acknowledgement, a loss mark, or a timeout, which never comes before RTO_MIN
    oldest = lseq - 8'd64;
    if (lseq_live[link][oldest] && !cell_acknowledged(lseq_cell[link][oldest]) &&
        !cell_resent[lseq_cell[link][oldest]] && !lseq_marked[link][oldest] &&
        $realtime - lseq_sent_ns[link][oldest] < rto_min_setting * 16.0 * core_period_ns - TIMEOUT_SLACK_NS) begin
      rule_miss($sformatf("PM-5: link %0d starts link sequence %02h while cell %04h at %02h is outstanding", link,
                          lseq, lseq_cell[link][oldest], oldest));
    end
    lseq_live[link][oldest] = 1'b0;
    lseq_live[link][lseq] = 1'b1;
    lseq_cell[link][lseq] = seq;
    lseq_marked[link][lseq] = 1'b0;
    oldest = lseq - 8'd63;
    if (lseq_live[link][oldest] && !cell_acknowledged(lseq_cell[link][oldest]) &&
        !cell_resent[lseq_cell[link][oldest]] && !lseq_marked[link][oldest]) begin
      case_next_lseq_outstanding++;
    end

    // A resend repeats its own cell's end codes, never those of an empty or reused slot
    if (cell_sent[seq]) begin
      if (header[191:128] != cell_end_codes[int'(seq)]) begin
        rule_miss($sformatf("PM-6: cell %04h resent on link %0d with end codes %016h, first sent with %016h", seq,
                            link, header[191:128], cell_end_codes[int'(seq)]));
      end
      if (ack_arrived_ns.exists(int'(seq))) begin
        resends_after_ack++;
      end
      cell_resent[seq] = 1'b1;
    end else begin
      cell_end_codes[int'(seq)] = header[191:128];
    end
    cell_sent[seq] = 1'b1;
    lseq_sent_ns[link][lseq] = $realtime;
  endfunction

  // Watch the frames at both sides of every link
  for (genvar link = 0; link < 4; link++) begin : g_cases
    logic       in_frame;
    logic [7:0] body [$];

    initial begin
      in_frame = 1'b0;
    end

    // Skip a header cut by a reset or a transmitter halt
    always @(posedge link_clk[link]) begin
      if (sent_strobe[link] && !sent_cut[link]) begin
        note_departure(link, sent_header[link]);
      end
    end

    always @(posedge link_clk[link]) begin
      logic [31:0]  crc;
      logic [31:0]  received_crc;
      logic [191:0] header;
      int           length;
      if (rx_k[link] && rx_data[link] == 8'hFB) begin
        in_frame = 1'b1;
        body.delete();
      end else if (in_frame && rx_k[link]) begin
        in_frame = 1'b0;
        length = body.size();
        if (rx_data[link] == 8'hFD && (length == 24 + 4 || length == 24 + 128 + 4)) begin
          crc = '1;
          for (int index = 0; index < length - 4; index++) begin
            crc = g_link[0].u_link.crc_step(crc, body[index]);
          end
          received_crc = {body[length - 1], body[length - 2], body[length - 3], body[length - 4]};
          if (~crc == received_crc) begin
            for (int index = 0; index < 24; index++) begin
              header[8 * index +: 8] = body[index];
            end
            note_arrival(link, header);
          end
        end
      end else if (in_frame) begin
        body.push_back(rx_data[link]);
      end
    end
  end

  // Start afresh at every core reset, and ignore requests in its hold-off
  always @(posedge core_rst_n) begin
    own_holdoff_end_ns = $realtime + holdoff_ns();
  end

  always @(negedge core_rst_n) begin
    peer_session = -1;
    answer_due = 1'b0;
    new_session_answer_ns = -1.0;
    for (int link = 0; link < 4; link++) begin
      repeat_request[link] = 1'b0;
    end
    forget_session();
  end

  // Report how often each case was reached and whether its rule held
  task automatic report_cases();
    $display("bench: case PM-1, new peer session over a held later cell: %0d", case_restart_over_held_cell);
    $display("bench: case PM-2, repeat request after cells arrived: %0d", case_repeat_request);
    $display("bench: case PM-3, answer after the session was taken: %0d", case_late_answer);
    $display("bench: case PM-4, answer in an established session: %0d, old-session frames after it: %0d",
             case_answer_in_session, case_old_session_frame);
    $display("bench: case PM-5, next link sequence still outstanding: %0d", case_next_lseq_outstanding);
    $display("bench: case PM-6, loss mark within %0.1f ns of the acknowledgement: %0d", RACE_WINDOW_NS,
             case_mark_meets_ack);
    $display("bench: %0d resends of cells whose acknowledgement had arrived", resends_after_ack);
    $display("bench: restart and loss rules broken: %0d", rule_misses);
  endtask

  // Frames that no peer of the loopback would send, each on a quiet link
  task automatic run_crafted();
    start_watchdog(2000.0);
    set_fibers(1000.0, 1000.0, 1000.0, 1000.0);
    bring_up(holdoff_for_fibers(), CTRL_RUN & ~32'h10);
    use_list = 1'b0;
    marks_after_core_reset();
    ack_meets_relink();
    for (int link = 0; link < 4; link++) begin
      hole_below_next(link);
    end
    request_while_established();
    use_links(4'b1111);
    for (int round = 0; round < OLD_MARK_ROUNDS; round++) begin
      old_marks_at_restart(round);
    end
  endtask

  // Enable a set of links in CTRL and wait until the core has taken it
  task automatic use_links(input logic [3:0] links);
    reg_write(REG_CTRL, 32'h00000101 | {24'd0, links, 4'd0});
    repeat (64) @(posedge agent_hclk);
    wait_status(32'h000000F0, {24'd0, links, 4'd0}, 20.0, $sformatf("links %04b alone usable", links));
  endtask

  // Link 0 stays disabled from the core reset on, so that a crafted data
  // frame of session 0 is the first good data frame that lane 0 receives.
  // Its link sequence must become the high mark with a full map, whatever
  // its session.
  task automatic marks_after_core_reset();
    $display("bench: %0t link 0 marks from the core reset", $realtime);
    min_bytes = 300;
    max_bytes = 300;
    expect_link0_marks(8'hFF, "before the crafted data frame");

    // Its link sequence lies behind the merged mark of link 0, so that the
    // loss detection keeps taking the marks of link 0's own frames later
    $display("bench: %0t data frame of session 0 at link sequence c0 on link 0", $realtime);
    data_ts_sent[0][16'd0] = 1'b1;
    send_crafted_frame(0, crafted_header(2'd0, 6'd0, 16'h1234, 8'hC0, 16'd0, 16'd0, 8'd0, 2'd0, 8'd0, 8'd0));
    wait_us(2.0);
    expect_link0_marks(8'hC0, "after the crafted data frame");
  endtask

  // Send packets on the other links and compare link 0's mark in their
  // headers, with a full map
  task automatic expect_link0_marks(input logic [7:0] high, input string what);
    mark_wanted_high = high;
    mark_wanted_map = 8'hFF;
    mark_headers = 0;
    mark_watch = 1'b1;
    send_packets(8);
    wait_delivered(100.0, {"packets ", what});
    mark_watch = 1'b0;
    $display("bench: %0d headers carried link 0's mark %s", mark_headers, what);
    if (mark_headers == 0) begin
      miss({"no header carried link 0's mark ", what});
    end
  endtask

  // An acknowledgement meets the frame start of a resent cell, once for
  // each offset between the two. Links 1 and 2 carry the traffic, while an
  // older cell waits unsent in lane 3, so that every acknowledged cell
  // stays inside the outstanding range.
  task automatic ack_meets_relink();
    int      frames_before [4];
    realtime give_up;
    $display("bench: %0t acknowledgements against resent frame starts", $realtime);
    use_links(4'b0110);

    // Take round-trip samples on both links
    min_bytes = 300;
    max_bytes = 300;
    send_packets(20);
    wait_delivered(100.0, "packets for round-trip samples");
    wait_us(10.0);

    // Hold one cell at link 3's transmit port, then take link 3 out of use
    link_tx_halt[3] = 1'b1;
    use_links(4'b1000);
    min_bytes = 64;
    max_bytes = 64;
    send_packets(1);
    give_up = $realtime + 20000.0;
    do begin
      @(posedge core_clk);
    end while (!(tx_valid[3] && tx_k[3] == 2'b01 && tx_data[3][7:0] == 8'hFB && tx_data[3][9:8] == 2'd0) &&
               $realtime < give_up);
    if ($realtime >= give_up) begin
      miss("relink: no cell waits at link 3");
    end
    use_links(4'b0110);

    for (int offset = 0; offset < RELINK_OFFSETS; offset++) begin
      ack_at_relink(offset);
    end
    use_links(4'b1110);
    link_tx_halt[3] = 1'b0;
    wait_delivered(100.0, "cells of the relink sweep");

    // A slot that was never released stops its link 64 link sequences
    // later, so both links must go on well past that
    use_links(4'b0110);
    for (int link = 0; link < 4; link++) begin
      frames_before[link] = frames_data[link];
    end
    min_bytes = 128;
    max_bytes = 128;
    send_packets(2 * RELINK_FRAMES_AFTER + 40);
    wait_delivered(300.0, "traffic after the relink sweep");
    for (int link = 1; link < 3; link++) begin
      $display("bench: link %0d sent %0d data frames after the sweep", link, frames_data[link] - frames_before[link]);
      if (frames_data[link] - frames_before[link] < RELINK_FRAMES_AFTER) begin
        miss($sformatf("link %0d sent only %0d data frames after the relink sweep", link,
                       frames_data[link] - frames_before[link]));
      end
    end
  endtask

  // Drop one cell's frame, hold its resend at the other link's transmit
  // port, acknowledge the cell in a crafted status frame and let the
  // resend's frame start go a set number of cycles after that frame's EOF
  task automatic ack_at_relink(input int offset);
    int          dropped_before [4];
    int          frames_before;
    int          lost_link;
    int          resend_link;
    logic [15:0] cell_seq;
    realtime     give_up;

    for (int link = 1; link < 3; link++) begin
      dropped_before[link] = dropped_data[link];
      drop_data_request[link] = dropped_data[link] + 1;
    end
    min_bytes = 64;
    max_bytes = 64;
    send_packets(1);
    give_up = $realtime + 20000.0;
    while (dropped_data[1] == dropped_before[1] && dropped_data[2] == dropped_before[2] && $realtime < give_up) begin
      wait_core(1);
    end
    if ($realtime >= give_up) begin
      miss("relink: no data frame to drop");
      return;
    end
    lost_link = (dropped_data[1] != dropped_before[1]) ? 1 : 2;
    resend_link = 3 - lost_link;
    drop_data_request[resend_link] = dropped_data[resend_link];
    link_tx_halt[resend_link] = 1'b1;

    // Wait for the resend's SOF at the held port
    give_up = $realtime + 60000.0;
    do begin
      @(posedge core_clk);
    end while (!(tx_valid[resend_link] && tx_k[resend_link] == 2'b01 && tx_data[resend_link][7:0] == 8'hFB &&
                 tx_data[resend_link][9:8] == 2'd0) && $realtime < give_up);
    if ($realtime >= give_up) begin
      miss($sformatf("relink: the cell lost on link %0d was not offered on link %0d", lost_link, resend_link));
      link_tx_halt[resend_link] = 1'b0;
      return;
    end

    cell_seq = last_data_seq[lost_link];
    send_crafted_frame(resend_link, crafted_header(2'd1, 6'(current_session), 16'd0, 8'd0, last_cum, cell_seq, 8'd1,
                                                   2'(resend_link), last_mark_high[resend_link], 8'hFF));
    wait_core(offset);
    #1;
    link_tx_halt[resend_link] = 1'b0;

    // Egress waits for the cell in lane 3, so wait for the resent frame on
    // the wire instead
    frames_before = frames_data[resend_link];
    give_up = $realtime + 20000.0;
    while (frames_data[resend_link] == frames_before && $realtime < give_up) begin
      wait_core(16);
    end
    if (frames_data[resend_link] == frames_before) begin
      miss($sformatf("relink: cell %04h was not resent on link %0d", cell_seq, resend_link));
    end
    wait_us(2.0);
    $display("bench: %0t cell %04h acknowledged %0d cycles ahead of its resend", $realtime, cell_seq, offset);
  endtask

  // Lose the frame of one link sequence at a fixed position of the 64-bit
  // outstanding map, with the link alone in use, so that only its own lane
  // reports the hole. The hole must be marked lost by a link mark, long
  // before RTO_MIN could time the cell out.
  task automatic hole_below_next(input int link);
    logic [31:0] estimate;
    logic [31:0] frames;
    logic [31:0] errors;
    logic [31:0] marks_before;
    logic [31:0] timeouts_before;
    realtime     give_up;

    $display("bench: %0t link %0d alone, its frame at position %0d lost", $realtime, link, HOLE_POSITION);
    use_links(4'(1 << link));
    reg_write(REG_RTO_MIN, LONG_RTO_UNITS);
    read_link(link, estimate, frames, errors);
    marks_before = errors[31:16];
    reg_read(REG_TIMEOUTS, timeouts_before);

    min_bytes = 1024;
    max_bytes = 1024;
    valid_permille = 100;
    send_packets(1000000);
    give_up = $realtime + 200000.0;
    while (last_data_lseq[link][5:0] != 6'(HOLE_POSITION - 1) && $realtime < give_up) begin
      wait_core(1);
    end
    if ($realtime >= give_up) begin
      miss($sformatf("link %0d never reached link sequence position %0d", link, HOLE_POSITION - 1));
    end
    drop_data_request[link] = dropped_data[link] + 1;
    wait_us(HOLE_MARK_US);
    packet_request = packets_done + 1;
    read_link(link, estimate, frames, errors);
    $display("bench: link %0d shows %0d loss marks, %0d before", link, errors[31:16], marks_before);
    if (errors[31:16] == marks_before) begin
      miss($sformatf("link %0d: no loss mark %0.0f us after its frame at position %0d was lost", link, HOLE_MARK_US,
                     HOLE_POSITION));
    end
    wait_delivered(200.0, $sformatf("link %0d traffic after a lost frame", link));
    valid_permille = 1000;
    expect_reg(REG_TIMEOUTS, 32'hFFFFFFFF, timeouts_before, "timeouts with RTO_MIN raised");
    reg_write(REG_RTO_MIN, 32'h40);
  endtask

  // A restart request of another session that arrives while the block's own
  // session is established is answered on its link with a new own session.
  // The session register follows, and the next core reset counts on from
  // it. Link 3 is held quiet while the request arrives.
  task automatic request_while_established();
    logic [31:0]  value;
    logic [5:0]   own_session;
    logic [5:0]   new_session;
    logic [5:0]   requester;
    logic [191:0] answer;
    realtime      give_up;

    reg_read(REG_STATUS, value);
    own_session = value[21:16];
    new_session = (own_session == 6'd63) ? 6'd1 : own_session + 6'd1;
    requester = 6'((int'(own_session) + 9) % 63 + 1);
    foreign_requester[3] = requester;
    reg_write(REG_IRQ_STATUS, 32'h1F);
    link_tx_halt[3] = 1'b1;
    wait_us(3.0);

    $display("bench: %0t restart request of session %0d on link 3 in session %0d", $realtime, requester, own_session);
    send_crafted_frame(3, crafted_header(2'd2, requester, 16'h4000, 8'd0, {10'd0, requester}, 16'd0, 8'd0, 2'd0,
                                         8'd0, 8'd0));
    link_tx_halt[3] = 1'b0;
    answer = '0;
    give_up = $realtime + 20000.0;
    while (answer[1:0] != 2'd3 && $realtime < give_up) begin
      @(posedge rx_clk[3]);
      if (sent_strobe[3] && sent_type[3] == 2'd3) begin
        answer = sent_header[3];
      end
    end
    if (answer[1:0] != 2'd3) begin
      miss("no restart answer on link 3 to a request of another session");
    end else if (answer[7:2] != new_session || answer[37:32] != requester) begin
      miss($sformatf("restart answer of session %0d for session %0d, expected %0d for %0d", answer[7:2],
                     answer[37:32], new_session, requester));
    end
    wait_us(2.0);
    expect_reg(REG_STATUS, 32'h003F0004, {10'd0, new_session, 16'h0004}, "own session after a new request");
    expect_reg(REG_IRQ_STATUS, 32'h10, 32'h10, "session established after a new request");

    // Bring the loopback back with a core reset
    foreign_requester[3] = 6'd0;
    current_session = int'(new_session);
    pulse_core_reset(CORE_RESET_CORE_CYCLES);
    wait_us(real'(holdoff_for_fibers()) * (1024.0 * core_period_ns) / 1000.0);
    wait_session(holdoff_ns() / 1000.0 + 40.0);
    check_new_session(next_session(int'(new_session)), "core reset after answering a new request");
  endtask

  // Restart while marks of the old session still arrive. A request of the
  // block's next own session and sequence comes in on link 3, so that the
  // loopback carries on in the new session, and status frames of the old
  // session end on links 0 to 2 a few symbols after it. Each names link 1
  // with a high mark far ahead of its link sequences. The lanes compare
  // with a copy of the peer session one cycle old, so such a mark can pass
  // them at the second edge after the session changes, and the top must
  // not take it. Had it been taken, the marks of link 1 would be ignored
  // until its link sequences passed the old high mark, and a frame lost
  // there would wait for RTO_MIN.
  task automatic old_marks_at_restart(input int round);
    logic [31:0]  value;
    logic [31:0]  estimate;
    logic [31:0]  frames;
    logic [31:0]  errors;
    logic [31:0]  marks_before;
    logic [31:0]  resends_before;
    logic [31:0]  timeouts_before;
    logic [5:0]   own_session;
    logic [5:0]   new_session;
    logic [15:0]  first_seq;
    logic [7:0]   far_high;
    logic [191:0] answer;
    int           data_before;
    int           dropped_before;
    realtime      give_up;

    $display("bench: %0t restart %0d with old marks arriving, old frames %0d to %0d symbols behind the request",
             $realtime, round, round, round + 2);
    reg_write(REG_GATE_IDLE, 32'h0);
    reg_write(REG_RTO_MIN, LONG_RTO_UNITS);

    // Send some traffic, so that every link has marks and a newest sequence
    min_bytes = 300;
    max_bytes = 300;
    valid_permille = 1000;
    send_packets(12);
    wait_delivered(100.0, "packets ahead of the restart");
    wait_us(3.0);
    reg_read(REG_STATUS, value);
    own_session = value[21:16];
    new_session = (own_session == 6'd63) ? 6'd1 : own_session + 6'd1;
    first_seq = newest_seq + 16'd1;
    far_high = last_mark_high[OLD_MARK_LINK] + 8'(OLD_MARK_AHEAD);

    // Quiet every receive side
    for (int link = 0; link < 4; link++) begin
      link_tx_halt[link] = 1'b1;
    end
    wait_us(3.0);

    // Put link 1's mark far ahead in the old session; the new session must
    // start from an empty mark
    send_crafted_frame(0, crafted_header(2'd1, own_session, 16'd0, 8'd0, last_cum, 16'd0, 8'd0, 2'(OLD_MARK_LINK),
                                         far_high, 8'hFF));
    wait_us(1.0);

    // Send the request with the old session's frames right behind it
    fork
      send_crafted_frame(3, crafted_header(2'd2, new_session, first_seq, 8'd0, {10'd0, new_session}, 16'd0, 8'd0,
                                           2'd0, 8'd0, 8'd0));
      begin
        repeat (round) crafted_queue[0].push_back(9'h1BC);
        send_crafted_frame(0, crafted_header(2'd1, own_session, 16'd0, 8'd0, last_cum, 16'd0, 8'd0,
                                             2'(OLD_MARK_LINK), far_high, 8'hFF));
      end
      begin
        repeat (round + 1) crafted_queue[1].push_back(9'h1BC);
        send_crafted_frame(1, crafted_header(2'd1, own_session, 16'd0, 8'd0, last_cum, 16'd0, 8'd0,
                                             2'(OLD_MARK_LINK), far_high, 8'hFF));
      end
      begin
        repeat (round + 2) crafted_queue[2].push_back(9'h1BC);
        send_crafted_frame(2, crafted_header(2'd1, own_session, 16'd0, 8'd0, last_cum, 16'd0, 8'd0,
                                             2'(OLD_MARK_LINK), far_high, 8'hFF));
      end
    join

    // Check the answer on link 3, then let every link send again
    answer = '0;
    link_tx_halt[3] = 1'b0;
    give_up = $realtime + 20000.0;
    while (answer[1:0] != 2'd3 && $realtime < give_up) begin
      @(posedge rx_clk[3]);
      if (sent_strobe[3] && sent_type[3] == 2'd3) begin
        answer = sent_header[3];
      end
    end
    for (int link = 0; link < 3; link++) begin
      link_tx_halt[link] = 1'b0;
    end
    if (answer[1:0] != 2'd3) begin
      miss($sformatf("restart %0d: no answer on link 3 to a request of session %0d", round, new_session));
    end else if (answer[7:2] != new_session || answer[23:8] != first_seq) begin
      miss($sformatf("restart %0d: answer of session %0d at sequence %04h, expected %0d at %04h", round,
                     answer[7:2], answer[23:8], new_session, first_seq));
    end
    wait_us(2.0);
    expect_reg(REG_STATUS, 32'h003F0004, {10'd0, new_session, 16'h0004}, "own session after the restart");
    current_session = int'(new_session);

    // Lose the third data frame of the new session on link 1: its later
    // marks must show the hole long before RTO_MIN
    read_link(OLD_MARK_LINK, estimate, frames, errors);
    marks_before = errors[31:16];
    reg_read(REG_RESENDS, resends_before);
    reg_read(REG_TIMEOUTS, timeouts_before);
    data_before = frames_data[OLD_MARK_LINK];
    dropped_before = dropped_data[OLD_MARK_LINK];
    send_packets(1000000);
    give_up = $realtime + 20000.0;
    while (frames_data[OLD_MARK_LINK] < data_before + 2 && $realtime < give_up) begin
      wait_core(1);
    end
    drop_data_request[OLD_MARK_LINK] = dropped_before + 1;
    while (dropped_data[OLD_MARK_LINK] == dropped_before && $realtime < give_up) begin
      wait_core(1);
    end
    if (dropped_data[OLD_MARK_LINK] == dropped_before) begin
      miss($sformatf("restart %0d: no data frame to drop on link %0d", round, OLD_MARK_LINK));
    end
    give_up = $realtime + HOLE_MARK_US * 1000.0;
    do begin
      wait_us(1.0);
      read_link(OLD_MARK_LINK, estimate, frames, errors);
    end while (errors[31:16] == marks_before && $realtime < give_up);
    packet_request = packets_done + 1;
    if (errors[31:16] == marks_before) begin
      miss($sformatf("restart %0d: no loss mark on link %0d %0.0f us after a frame of the new session was lost",
                     round, OLD_MARK_LINK, HOLE_MARK_US));
    end
    wait_delivered(200.0, $sformatf("traffic after restart %0d", round));
    reg_read(REG_RESENDS, value);
    if (value == resends_before) begin
      miss($sformatf("restart %0d: the cell lost on link %0d was not resent", round, OLD_MARK_LINK));
    end
    expect_reg(REG_TIMEOUTS, 32'hFFFFFFFF, timeouts_before, "timeouts with RTO_MIN raised");
    reg_write(REG_RTO_MIN, 32'h40);
    reg_write(REG_GATE_IDLE, 32'h40);
  endtask

endmodule
