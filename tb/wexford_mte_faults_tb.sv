// Wexford-MTE port-fault testbench
`timescale 1ns/1ps

module wexford_mte_faults_tb;

  // Register map
  localparam logic [11:0] REG_ID         = 12'h000;
  localparam logic [11:0] REG_CTRL       = 12'h004;
  localparam logic [11:0] REG_STATUS     = 12'h008;
  localparam logic [11:0] REG_IRQ_STATUS = 12'h00C;
  localparam logic [11:0] REG_IDLE_GAP   = 12'h010;
  localparam logic [11:0] REG_HOLDOFF    = 12'h014;
  localparam logic [11:0] REG_GATE_IDLE  = 12'h01C;
  localparam logic [31:0] ID_VALUE       = 32'h4D544531;
  localparam logic [31:0] CTRL_RUN       = 32'h000000F1;
  localparam logic [31:0] CTRL_RUN_IRQ   = 32'h000001F1;
  localparam logic [31:0] IRQ_ALL        = 32'h0000001F;

  // Frame types and symbols
  localparam int         TYPE_DATA    = 0;
  localparam int         TYPE_STATUS  = 1;
  localparam int         TYPE_REQUEST = 2;
  localparam int         TYPE_ANSWER  = 3;
  localparam logic [8:0] SYMBOL_IDLE  = 9'h1BC;
  localparam logic [8:0] SYMBOL_SOF   = 9'h1FB;
  localparam logic [8:0] SYMBOL_EOF   = 9'h1FD;

  // Protocol constants and run sizes
  localparam int  CORE_RESET_CORE_CYCLES = 16;
  localparam real CORE_RESET_NS          = 136.2;
  localparam int  HRESET_HCLK_CYCLES     = 4;
  localparam int  HOLDOFF_UNITS          = 1;
  localparam int  AHB_WAIT_LIMIT         = 400;
  localparam real SYMBOL_NS              = 8.0;
  localparam int  CELL_WORDS             = 16;
  localparam int  WINDOW_CELLS           = 120;
  localparam int  ANSWER_DELAY_NS        = 1000;
  localparam int  STATUS_REPLY_NS        = 1500;

  // A hold-off of 12 x 1024 cycles, the reset value, and a request repeat
  localparam real HOLDOFF_LIMIT_US       = 150.0;
  localparam int  END_A                  = 0;
  localparam int  END_B                  = 1;

  // Clocks. End B, the second block, runs only in the run that needs two
  // blocks, so its core and bus clocks stay stopped otherwise.
  string  test_name;
  logic   pair_mode;
  real    core_period_ns [2];
  longint core_period_fs [2];
  logic   core_clk [2];
  logic   hclk [2];
  logic   rx_clk [2][4];
  longint rx_period_fs [2][4];
  longint rx_phase_fs [2][4];

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "flush_copy";
    end
    pair_mode = (test_name == "holdoff_skew");
    core_period_ns[END_A] = 8.51;
    if ($value$plusargs("period_ns=%f", core_period_ns[END_A])) begin
      $display("bench: core_clk period %0.3f ns", core_period_ns[END_A]);
    end
    core_period_ns[END_B] = core_period_ns[END_A] * 1.00005;
    for (int side = 0; side < 2; side++) begin
      core_period_fs[side] = longint'(core_period_ns[side] * 1.0e6);
    end
    rx_period_fs[END_A] = '{64'd7999200, 64'd7999700, 64'd8000300, 64'd8000800};
    rx_period_fs[END_B] = '{64'd8000500, 64'd7999400, 64'd8000100, 64'd7999900};
    rx_phase_fs[END_A] = '{64'd1300000, 64'd3700000, 64'd5100000, 64'd6900000};
    rx_phase_fs[END_B] = '{64'd600000, 64'd2900000, 64'd4400000, 64'd7300000};
  end

  for (genvar side = 0; side < 2; side++) begin : g_clock
    wexford_mte_clock u_core_clock (.period_fs(core_period_fs[side]), .phase_fs(64'd1700000 * side),
                                    .run(side == END_A || pair_mode), .clk(core_clk[side]));
    wexford_mte_clock u_hclk_clock (.period_fs(64'd20000000), .phase_fs(64'd2500000 + 64'd9000000 * side),
                                    .run(side == END_A || pair_mode), .clk(hclk[side]));
    for (genvar link = 0; link < 4; link++) begin : g_rx
      wexford_mte_clock u_clock (.period_fs(rx_period_fs[side][link]), .phase_fs(rx_phase_fs[side][link]),
                                 .run(1'b1), .clk(rx_clk[side][link]));
    end
  end

  // Ports of both ends
  logic        core_rst_n [2];
  logic        hresetn [2];
  logic        rx_rst_n [2][4];
  logic [7:0]  rx_data [2][4];
  logic        rx_k [2][4];
  logic [15:0] tx_data [2][4];
  logic [1:0]  tx_k [2][4];
  logic        tx_valid [2][4];
  logic        tx_ready [2][4];
  logic [63:0] s_axis_tdata [2];
  logic [7:0]  s_axis_tkeep [2];
  logic        s_axis_tlast [2];
  logic        s_axis_tvalid [2];
  logic        s_axis_tready [2];
  logic [63:0] m_axis_tdata [2];
  logic [7:0]  m_axis_tkeep [2];
  logic        m_axis_tlast [2];
  logic        m_axis_tvalid [2];
  logic        m_axis_tready [2];
  logic        hsel [2];
  logic [11:0] haddr [2];
  logic [1:0]  htrans [2];
  logic        hwrite [2];
  logic [2:0]  hsize [2];
  logic [2:0]  hburst [2];
  logic [3:0]  hprot [2];
  logic [31:0] hwdata [2];
  logic        hreadyout [2];
  logic        hresp [2];
  logic [31:0] hrdata [2];
  logic        irq [2];
  logic [19:0] scan_out [2];

  for (genvar side = 0; side < 2; side++) begin : g_end
    wexford_mte u_block (
      .rx_clk0       (rx_clk[side][0]),
      .rx_rst_n0     (rx_rst_n[side][0]),
      .rx_data0      (rx_data[side][0]),
      .rx_k0         (rx_k[side][0]),
      .tx_data0      (tx_data[side][0]),
      .tx_k0         (tx_k[side][0]),
      .tx_valid0     (tx_valid[side][0]),
      .tx_ready0     (tx_ready[side][0]),
      .rx_clk1       (rx_clk[side][1]),
      .rx_rst_n1     (rx_rst_n[side][1]),
      .rx_data1      (rx_data[side][1]),
      .rx_k1         (rx_k[side][1]),
      .tx_data1      (tx_data[side][1]),
      .tx_k1         (tx_k[side][1]),
      .tx_valid1     (tx_valid[side][1]),
      .tx_ready1     (tx_ready[side][1]),
      .rx_clk2       (rx_clk[side][2]),
      .rx_rst_n2     (rx_rst_n[side][2]),
      .rx_data2      (rx_data[side][2]),
      .rx_k2         (rx_k[side][2]),
      .tx_data2      (tx_data[side][2]),
      .tx_k2         (tx_k[side][2]),
      .tx_valid2     (tx_valid[side][2]),
      .tx_ready2     (tx_ready[side][2]),
      .rx_clk3       (rx_clk[side][3]),
      .rx_rst_n3     (rx_rst_n[side][3]),
      .rx_data3      (rx_data[side][3]),
      .rx_k3         (rx_k[side][3]),
      .tx_data3      (tx_data[side][3]),
      .tx_k3         (tx_k[side][3]),
      .tx_valid3     (tx_valid[side][3]),
      .tx_ready3     (tx_ready[side][3]),
      .s_axis_tdata  (s_axis_tdata[side]),
      .s_axis_tkeep  (s_axis_tkeep[side]),
      .s_axis_tlast  (s_axis_tlast[side]),
      .s_axis_tvalid (s_axis_tvalid[side]),
      .s_axis_tready (s_axis_tready[side]),
      .m_axis_tdata  (m_axis_tdata[side]),
      .m_axis_tkeep  (m_axis_tkeep[side]),
      .m_axis_tlast  (m_axis_tlast[side]),
      .m_axis_tvalid (m_axis_tvalid[side]),
      .m_axis_tready (m_axis_tready[side]),
      .hclk          (hclk[side]),
      .hresetn       (hresetn[side]),
      .hsel          (hsel[side]),
      .haddr         (haddr[side]),
      .htrans        (htrans[side]),
      .hwrite        (hwrite[side]),
      .hsize         (hsize[side]),
      .hburst        (hburst[side]),
      .hprot         (hprot[side]),
      .hwdata        (hwdata[side]),
      .hready        (hreadyout[side]),
      .hreadyout     (hreadyout[side]),
      .hresp         (hresp[side]),
      .hrdata        (hrdata[side]),
      .irq           (irq[side]),
      .core_clk      (core_clk[side]),
      .core_rst_n    (core_rst_n[side]),
      .test_clk      (1'b0),
      .test_mode     (1'b0),
      .scan_en       (1'b0),
      .scan_in       (20'd0),
      .scan_out      (scan_out[side])
    );
  end

  // Fibers from lane i of one end to lane i of the other, each run by the
  // receiver's recovered clock. Without end B the fibers into A carry
  // nothing, and the scripted peer below drives A's receivers instead.
  int          link_delay [4];
  logic        link_unlock [2][4];
  logic        fiber_rst_n [2][4];
  logic [7:0]  fiber_data [2][4];
  logic        fiber_k [2][4];
  logic [5:0]  foreign_requester [2];
  logic [8:0]  capture_symbols [2][4][160];
  int          capture_length [2][4];
  int          capture_id [2][4];
  logic        sent_strobe [2][4];
  logic [1:0]  sent_type [2][4];
  logic [5:0]  sent_session [2][4];
  logic [15:0] sent_seq [2][4];
  logic [7:0]  sent_lseq [2][4];
  logic [191:0] sent_header [2][4];
  logic        sent_cut [2][4];
  int          frames_data [2][4];
  int          frames_other [2][4];
  int          frames_request [2][4];
  int          frames_answer [2][4];
  int          dropped_data [2][4];
  int          dropped_other [2][4];
  int          errors_injected [2][4];
  int          copies_sent [2][4];
  int          link_misses [2][4];

  for (genvar side = 0; side < 2; side++) begin : g_fiber
    for (genvar link = 0; link < 4; link++) begin : g_link
      wexford_mte_link u_link (
        .core_clk            (core_clk[side]),
        .core_rst_n          (core_rst_n[side]),
        .link_clk            (rx_clk[1 - side][link]),
        .tx_data             (tx_data[side][link]),
        .tx_k                (tx_k[side][link]),
        .tx_valid            (tx_valid[side][link]),
        .tx_ready            (tx_ready[side][link]),
        .rx_rst_n            (fiber_rst_n[1 - side][link]),
        .rx_data             (fiber_data[1 - side][link]),
        .rx_k                (fiber_k[1 - side][link]),
        .link_index          (4 * side + link),
        .delay_symbols       (link_delay[link]),
        .unlock              (link_unlock[1 - side][link]),
        .release_at_frame    (1'b0),
        .release_lead        (0),
        .tx_halt             (1'b0),
        .loss_data_permille  (0),
        .loss_other_permille (0),
        .drop_data_request   (0),
        .drop_other_request  (0),
        .error_request       (0),
        .error_frame_kind    (0),
        .error_offset        (0),
        .error_mask          (9'd0),
        .error_replace       (1'b0),
        .copy_request        (0),
        .copy_source_offset  (0),
        .copy_source_mask    (9'd0),
        .capture_symbols     (capture_symbols[side][link]),
        .capture_length      (capture_length[side][link]),
        .capture_id          (capture_id[side][link]),
        .copy_enable         (1'b0),
        .copy_target_offset  (-1),
        .copy_target_mask    (9'd0),
        .foreign_symbols     (capture_symbols[side][link]),
        .foreign_length      (capture_length[side][link]),
        .foreign_id          (capture_id[side][link]),
        .foreign_requester   (foreign_requester[side]),
        .sent_strobe         (sent_strobe[side][link]),
        .sent_type           (sent_type[side][link]),
        .sent_session        (sent_session[side][link]),
        .sent_seq            (sent_seq[side][link]),
        .sent_lseq           (sent_lseq[side][link]),
        .sent_header         (sent_header[side][link]),
        .sent_cut            (sent_cut[side][link]),
        .frames_data         (frames_data[side][link]),
        .frames_other        (frames_other[side][link]),
        .frames_request      (frames_request[side][link]),
        .frames_answer       (frames_answer[side][link]),
        .dropped_data        (dropped_data[side][link]),
        .dropped_other       (dropped_other[side][link]),
        .errors_injected     (errors_injected[side][link]),
        .copies_sent         (copies_sent[side][link]),
        .protocol_misses     (link_misses[side][link])
      );
    end
  end

  // Scripted peer: one queue of symbols per receive link of end A. An entry
  // with a frame index marks the EOF of that frame, so that its arrival at
  // the pins is recorded.
  typedef struct packed {
    logic [8:0] symbol;
    int         frame;
  } peer_symbol_t;

  peer_symbol_t peer_queue [4][$];
  logic         peer_rx_rst_n [4];
  int           peer_frame_kind [$];
  int           peer_frame_seq [$];
  int           peer_frame_link [$];
  realtime      peer_frame_end_ns [$];
  realtime      arrival_ns [int];

  for (genvar link = 0; link < 4; link++) begin : g_peer
    logic [8:0] peer_symbol;

    initial begin
      peer_symbol = SYMBOL_IDLE;
      peer_rx_rst_n[link] = 1'b1;
    end

    always @(posedge rx_clk[END_A][link]) begin
      peer_symbol_t entry;
      if (peer_queue[link].size() != 0) begin
        entry = peer_queue[link].pop_front();
        peer_symbol <= entry.symbol;
        if (entry.frame >= 0) begin
          peer_frame_end_ns[entry.frame] = $realtime;
          if (peer_frame_kind[entry.frame] == TYPE_DATA) begin
            arrival_ns[peer_frame_seq[entry.frame]] = $realtime;
          end
        end
      end else begin
        peer_symbol <= SYMBOL_IDLE;
      end
    end

    assign rx_data[END_A][link]  = pair_mode ? fiber_data[END_A][link] : peer_symbol[7:0];
    assign rx_k[END_A][link]     = pair_mode ? fiber_k[END_A][link] : peer_symbol[8];
    assign rx_rst_n[END_A][link] = fiber_rst_n[END_A][link] && peer_rx_rst_n[link];
    assign rx_data[END_B][link]  = fiber_data[END_B][link];
    assign rx_k[END_B][link]     = fiber_k[END_B][link];
    assign rx_rst_n[END_B][link] = fiber_rst_n[END_B][link];
  end

  // User traffic between the two blocks, stream 0 from A to B and stream 1
  // from B to A
  int     packet_request [2];
  longint loss_below [2];
  int     packets_taken [2];
  longint beats_taken [2];
  longint next_expected [2];
  longint beats_delivered [2];
  longint beats_lost [2];
  int     stream_misses [2];
  int     ahb_misses [2];
  logic [63:0] stream_tdata [2];
  logic [7:0]  stream_tkeep [2];
  logic        stream_tlast [2];
  logic        stream_tvalid [2];
  logic        stream_tready [2];

  for (genvar side = 0; side < 2; side++) begin : g_traffic
    wexford_mte_stream u_stream (
      .source_clk      (core_clk[side]),
      .source_rst_n    (core_rst_n[side]),
      .s_tdata         (stream_tdata[side]),
      .s_tkeep         (stream_tkeep[side]),
      .s_tlast         (stream_tlast[side]),
      .s_tvalid        (stream_tvalid[side]),
      .s_tready        (s_axis_tready[side]),
      .sink_clk        (core_clk[1 - side]),
      .m_tdata         (m_axis_tdata[1 - side]),
      .m_tkeep         (m_axis_tkeep[1 - side]),
      .m_tlast         (m_axis_tlast[1 - side]),
      .m_tvalid        (m_axis_tvalid[1 - side] && pair_mode),
      .m_tready        (stream_tready[1 - side]),
      .stream_id       (side),
      .packet_request  (packet_request[side]),
      .max_beats       (40),
      .loss_below      (loss_below[side]),
      .packets_taken   (packets_taken[side]),
      .beats_taken     (beats_taken[side]),
      .next_expected   (next_expected[side]),
      .beats_delivered (beats_delivered[side]),
      .beats_lost      (beats_lost[side]),
      .misses          (stream_misses[side])
    );

    wexford_mte_ahb_master u_ahb (
      .hclk      (hclk[side]),
      .hresetn   (hresetn[side]),
      .hsel      (hsel[side]),
      .haddr     (haddr[side]),
      .htrans    (htrans[side]),
      .hwrite    (hwrite[side]),
      .hsize     (hsize[side]),
      .hburst    (hburst[side]),
      .hprot     (hprot[side]),
      .hwdata    (hwdata[side]),
      .hreadyout (hreadyout[side]),
      .hresp     (hresp[side]),
      .hrdata    (hrdata[side]),
      .misses    (ahb_misses[side])
    );

    assign s_axis_tdata[side]  = stream_tdata[side];
    assign s_axis_tkeep[side]  = stream_tkeep[side];
    assign s_axis_tlast[side]  = stream_tlast[side];
    assign s_axis_tvalid[side] = stream_tvalid[side] && pair_mode;
  end

  // Egress of end A towards the scripted peer's cells
  logic egress_stall;
  logic sink_tready;

  wexford_mte_axis_sink u_sink (
    .clk            (core_clk[END_A]),
    .tready         (sink_tready),
    .ready_permille (1000),
    .stall          (egress_stall)
  );

  assign m_axis_tready[END_A] = pair_mode ? stream_tready[END_A] : sink_tready;
  assign m_axis_tready[END_B] = stream_tready[END_B];

  // Bench state
  int      bench_misses;
  logic    trace_frames;
  longint  core_cycle;
  realtime irq_rise_ns;

  // Scripted peer state. An epoch is one session of the peer, and the cells
  // of each epoch start at their own base, so that no two epochs share a
  // sequence.
  int          peer_session;
  int          peer_epoch;
  logic [15:0] peer_next_seq;
  logic [7:0]  peer_lseq [4];
  logic        first_sequence [int];
  logic        sacked [int];
  int          cum_point [int];
  logic        auto_answer;
  logic        auto_status;
  int          answered_block_session;
  realtime     answered_block_ns;
  int          block_session;
  logic [15:0] block_next_seq;
  logic [7:0]  block_next_lseq [4];

  // Frames of end A, taken at its transmit port
  logic         ack_check;
  int           headers_checked;
  int           block_frames [4][4];
  realtime      block_frame_ns;
  logic [191:0] block_last_header;
  realtime      block_last_header_ns;
  int           block_last_link;
  realtime      answer_ns [4];
  logic [5:0]   answer_for [4];
  logic [5:0]   answer_session [4];
  realtime      request_ns;
  int           request_session;
  realtime      rx_up_clear_ns [4];

  // Cells of the scripted peer, in sequence order within each epoch, and
  // the egress beats that they must give
  typedef struct packed {
    logic [63:0] data;
    logic [7:0]  keep;
    logic        last;
    logic        cell_first;
    logic        epoch_first;
    logic [7:0]  epoch;
    logic [15:0] seq;
    logic [3:0]  word;
  } expected_beat_t;

  expected_beat_t expected_beats [$];
  int             expected_index [logic [31:0]];
  logic [15:0]    skipped_word [logic [31:0]];
  logic [1023:0]  cell_payload [int];
  logic [63:0]    cell_codes [int];
  logic           epoch_has_cell [int];
  int             expected_pointer;
  longint         egress_beats;
  longint         egress_dropped;
  longint         egress_lost;
  int             stall_after_beats;

  initial begin
    bench_misses = 0;
    trace_frames = $test$plusargs("trace_frames");
    core_cycle = 0;
    irq_rise_ns = -1.0;
    peer_session = 20;
    peer_epoch = 0;
    peer_next_seq = 16'h0100;
    auto_answer = 1'b0;
    auto_status = 1'b0;
    answered_block_session = -1;
    answered_block_ns = -1.0;
    block_session = 0;
    block_next_seq = '0;
    ack_check = 1'b0;
    headers_checked = 0;
    block_frame_ns = 0.0;
    block_last_header = '0;
    block_last_header_ns = -1.0;
    block_last_link = -1;
    request_ns = -1.0;
    request_session = 0;
    expected_pointer = 0;
    egress_beats = 0;
    egress_dropped = 0;
    egress_lost = 0;
    stall_after_beats = -1;
    egress_stall = 1'b0;
    for (int side = 0; side < 2; side++) begin
      core_rst_n[side] = 1'b0;
      hresetn[side] = 1'b0;
      packet_request[side] = 0;
      loss_below[side] = 0;
      foreign_requester[side] = '0;
      for (int link = 0; link < 4; link++) begin
        link_unlock[side][link] = 1'b0;
      end
    end
    for (int link = 0; link < 4; link++) begin
      peer_lseq[link] = 8'h40;
      block_next_lseq[link] = '0;
      answer_ns[link] = -1.0;
      answer_for[link] = '0;
      answer_session[link] = '0;
      rx_up_clear_ns[link] = -1.0;
      link_delay[link] = 250;
      for (int kind = 0; kind < 4; kind++) begin
        block_frames[link][kind] = 0;
      end
    end
  end

  always @(posedge core_clk[END_A]) begin
    core_cycle++;
  end

  always @(posedge irq[END_A]) begin
    irq_rise_ns = $realtime;
  end

  // Decode the frames that end A sends, at its transmit port
  for (genvar link = 0; link < 4; link++) begin : g_monitor
    logic         in_header;
    int           header_bytes;
    logic [191:0] header;
    realtime      start_ns;

    initial begin
      in_header = 1'b0;
      header_bytes = 0;
      header = '0;
      start_ns = 0.0;
    end

    always @(posedge core_clk[END_A]) begin
      logic [8:0] symbol;
      if (!core_rst_n[END_A]) begin
        in_header = 1'b0;
      end else if (tx_valid[END_A][link] && tx_ready[END_A][link]) begin
        for (int half = 0; half < 2; half++) begin
          symbol = {tx_k[END_A][link][half], tx_data[END_A][link][8 * half +: 8]};
          if (symbol == SYMBOL_SOF) begin
            in_header = 1'b1;
            header_bytes = 0;
            start_ns = $realtime;
          end else if (in_header) begin
            if (symbol[8]) begin
              in_header = 1'b0;
            end else begin
              header[8 * header_bytes +: 8] = symbol[7:0];
              header_bytes++;
              if (header_bytes == 24) begin
                in_header = 1'b0;
                block_header(link, header, start_ns);
              end
            end
          end
        end
      end
    end
  end

  // Track end B's restart requests, so that the fiber monitors accept A's
  // answers to them
  for (genvar link = 0; link < 4; link++) begin : g_peer_requests
    always @(posedge rx_clk[END_A][link]) begin
      if (sent_strobe[END_B][link] && sent_type[END_B][link] == 2'd2) begin
        foreign_requester[END_A] = sent_session[END_B][link];
      end
    end

    always @(posedge rx_clk[END_B][link]) begin
      if (sent_strobe[END_A][link] && sent_type[END_A][link] == 2'd2 && pair_mode) begin
        foreign_requester[END_B] = sent_session[END_A][link];
      end
    end
  end

  // Act on one header of end A: log it, answer a request, reply with a
  // status frame, and check that it acknowledges only cells that arrived
  task automatic block_header(input int link, input logic [191:0] header, input realtime start_ns);
    int          kind;
    logic [15:0] cum;
    logic [15:0] sack_start;
    int          sack_count;
    logic [15:0] cell_seq;
    kind = int'(header[1:0]);
    block_frames[link][kind]++;
    block_frame_ns = start_ns;
    block_next_lseq[link] = (kind == TYPE_DATA) ? header[31:24] + 8'd1 : header[31:24];
    cum = header[47:32];
    sack_start = header[63:48];
    sack_count = int'(header[71:64]);
    if (trace_frames) begin
      $display("frame %0t A link %0d: type %0d session %0d seq %04h cum %04h sack %04h+%0d up %04b busy %0d", start_ns,
               link, kind, header[7:2], header[23:8], cum, sack_start, sack_count, header[93:90], header[94]);
    end
    if (!header[92] && rx_up_clear_ns[link] < 0.0) begin
      rx_up_clear_ns[link] = start_ns;
    end
    if (kind == TYPE_DATA || kind == TYPE_STATUS) begin
      record_acknowledgement(cum, sack_start, sack_count);
      block_last_header = header;
      block_last_header_ns = start_ns;
      block_last_link = link;
    end

    // Restart frames
    if (kind == TYPE_REQUEST) begin
      request_ns = start_ns;
      request_session = int'(header[7:2]);
      // Answer one copy of each burst of requests, since A sends its request
      // on every link at once
      if (auto_answer && !pair_mode &&
          (request_session != answered_block_session || start_ns - answered_block_ns > 5000.0)) begin
        answered_block_session = request_session;
        answered_block_ns = start_ns;
        block_session = request_session;
        block_next_seq = header[23:8];
        fork
          answer_request(link, request_session);
        join_none
      end
    end
    if (kind == TYPE_ANSWER) begin
      answer_ns[link] = start_ns;
      answer_for[link] = header[37:32];
      answer_session[link] = header[7:2];
      if (!pair_mode && int'(header[37:32]) == peer_session) begin
        block_session = int'(header[7:2]);
        block_next_seq = header[23:8];
      end
    end

    // Acknowledgements: every cell in the SACK block, and the cell below
    // cum_ack, must have ended at the pins before the frame started
    if (ack_check && !pair_mode && (kind == TYPE_DATA || kind == TYPE_STATUS)) begin
      headers_checked++;
      for (int offset = 0; offset < sack_count; offset++) begin
        cell_seq = sack_start + 16'(offset);
        if (!arrival_ns.exists(int'(cell_seq)) || arrival_ns[int'(cell_seq)] > start_ns) begin
          miss($sformatf("link %0d header at %0t acknowledges cell %04h in SACK block %04h+%0d before it arrived",
                         link, start_ns, cell_seq, sack_start, sack_count));
          break;
        end
      end
      cell_seq = cum - 16'd1;
      if (!first_sequence.exists(int'(cum)) &&
          (!arrival_ns.exists(int'(cell_seq)) || arrival_ns[int'(cell_seq)] > start_ns)) begin
        miss($sformatf("link %0d header at %0t carries cum_ack %04h before cell %04h arrived", link, start_ns, cum,
                       cell_seq));
      end
    end

    if (auto_status && !pair_mode) begin
      fork
        reply_status(link);
      join_none
    end
  endtask

  // Record what end A acknowledges, by epoch, so that the peer resends the rest
  function automatic int epoch_of(input logic [15:0] seq);
    return (int'(seq) - 32'h0100) / 32'h0400;
  endfunction

  function automatic void record_acknowledgement(input logic [15:0] cum, input logic [15:0] sack_start,
                                                 input int sack_count);
    int epoch;
    for (int offset = 0; offset < sack_count; offset++) begin
      sacked[int'(sack_start + 16'(offset))] = 1'b1;
    end
    epoch = epoch_of(cum);
    if (!cum_point.exists(epoch) || cum_point[epoch] < int'(cum)) begin
      cum_point[epoch] = int'(cum);
    end
  endfunction

  function automatic logic acknowledged(input logic [15:0] seq);
    int epoch;
    epoch = epoch_of(seq);
    return sacked.exists(int'(seq)) || (cum_point.exists(epoch) && int'(seq) < cum_point[epoch]);
  endfunction

  // Report a miss of the bench's own checks
  function automatic void miss(input string text);
    bench_misses++;
    if (bench_misses <= 40) begin
      $display("MISS %0t: %s", $realtime, text);
    end
  endfunction

  function automatic int total_misses();
    int total;
    total = bench_misses;
    for (int side = 0; side < 2; side++) begin
      total += ahb_misses[side];
      if (pair_mode) begin
        total += stream_misses[side];
      end
      for (int link = 0; link < 4; link++) begin
        total += link_misses[side][link];
      end
    end
    return total;
  endfunction

  // End the run with its verdict
  task automatic finish_run();
    int total;
    total = total_misses();
    $display("bench: %0t ns, %0d core cycles, %0d egress beats from the scripted peer, %0d dropped at a new session",
             longint'($realtime), core_cycle, egress_beats, egress_dropped);
    for (int link = 0; link < 4; link++) begin
      $display("bench: link %0d: end A sent %0d data, %0d status, %0d request and %0d answer frames", link,
               block_frames[link][0], block_frames[link][1], block_frames[link][2], block_frames[link][3]);
    end
    if (total == 0) begin
      $display("PASS %s", test_name);
      $display("BENCH PASS");
    end else begin
      $display("FAIL %s: %0d misses", test_name, total);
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

  // Time helpers
  task automatic wait_core(input int cycles);
    repeat (cycles) @(posedge core_clk[END_A]);
  endtask

  task automatic wait_us(input real microseconds);
    #(microseconds * 1000.0);
  endtask

  // Register access on one end, 1 ns after an edge of its hclk
  task automatic ahb_access(input int side, input logic write, input logic [11:0] address,
                            input logic [31:0] write_data, output logic [31:0] read_data);
    logic response;
    int   waits;
    @(posedge hclk[side]);
    #1;
    if (side == END_A) begin
      g_traffic[0].u_ahb.transfer(write, address, 3'd2, write_data, AHB_WAIT_LIMIT, read_data, response, waits);
    end else begin
      g_traffic[1].u_ahb.transfer(write, address, 3'd2, write_data, AHB_WAIT_LIMIT, read_data, response, waits);
    end
    if (waits < 0 || response) begin
      miss($sformatf("end %s: AHB %s of %03h: response %0d, %0d wait states", side ? "B" : "A",
                     write ? "write" : "read", address, response, waits));
    end
  endtask

  task automatic reg_read(input int side, input logic [11:0] address, output logic [31:0] value);
    ahb_access(side, 1'b0, address, 32'd0, value);
  endtask

  task automatic reg_write(input int side, input logic [11:0] address, input logic [31:0] value);
    logic [31:0] unused;
    ahb_access(side, 1'b1, address, value, unused);
  endtask

  // Poll end A's STATUS until its masked bits match, and return the time
  // of the match or -1. STATUS lives on hclk, so polling never wakes the core.
  task automatic wait_status(input logic [31:0] mask, input logic [31:0] wanted, input real limit_us,
                             output realtime found_ns, output logic [31:0] value);
    realtime give_up;
    give_up = $realtime + limit_us * 1000.0;
    found_ns = -1.0;
    do begin
      reg_read(END_A, REG_STATUS, value);
      if ((value & mask) == wanted) begin
        found_ns = $realtime;
      end
    end while (found_ns < 0.0 && $realtime < give_up);
  endtask

  // Wait until end A has sent no frame for a while, or give up
  task automatic wait_block_quiet(input real quiet_us, input real limit_us, output logic quiet);
    realtime give_up;
    give_up = $realtime + limit_us * 1000.0;
    while ($realtime - block_frame_ns < quiet_us * 1000.0 && $realtime < give_up) begin
      wait_us(0.5);
    end
    quiet = ($realtime - block_frame_ns >= quiet_us * 1000.0);
  endtask

  // Peer frames
  function automatic logic [31:0] crc_step(input logic [31:0] crc, input logic [7:0] value);
    return g_fiber[0].g_link[0].u_link.crc_step(crc, value);
  endfunction

  function automatic int next_session(input int value);
    return value % 63 + 1;
  endfunction

  function automatic logic [191:0] peer_header(input int kind, input int session, input logic [15:0] seq,
                                               input int link, input logic [15:0] cum, input logic [63:0] codes);
    logic [191:0] header;
    header = '0;
    header[1:0] = 2'(kind);
    header[7:2] = 6'(session);
    header[23:8] = seq;
    header[31:24] = peer_lseq[link];
    header[47:32] = cum;
    header[73:72] = 2'(link);
    header[81:74] = block_next_lseq[link] - 8'd1;
    header[89:82] = 8'hFF;
    header[93:90] = 4'hF;
    header[111:96] = 16'(core_cycle >> 4);
    header[191:128] = codes;
    return header;
  endfunction

  // Queue one frame on a link after a gap of IDLE symbols, and return its
  // index
  function automatic int push_frame(input int link, input int gap, input logic [191:0] header,
                                    input logic [1023:0] payload);
    logic [31:0] crc;
    int          kind;
    int          frame;
    kind = int'(header[1:0]);
    frame = peer_frame_kind.size();
    peer_frame_kind.push_back(kind);
    peer_frame_seq.push_back(int'(header[23:8]));
    peer_frame_link.push_back(link);
    peer_frame_end_ns.push_back(-1.0);
    for (int index = 0; index < gap; index++) begin
      peer_queue[link].push_back('{symbol: SYMBOL_IDLE, frame: -1});
    end
    peer_queue[link].push_back('{symbol: SYMBOL_SOF, frame: -1});
    crc = '1;
    for (int index = 0; index < 24; index++) begin
      crc = crc_step(crc, header[8 * index +: 8]);
      peer_queue[link].push_back('{symbol: {1'b0, header[8 * index +: 8]}, frame: -1});
    end
    if (kind == TYPE_DATA) begin
      for (int index = 0; index < 8 * CELL_WORDS; index++) begin
        crc = crc_step(crc, payload[8 * index +: 8]);
        peer_queue[link].push_back('{symbol: {1'b0, payload[8 * index +: 8]}, frame: -1});
      end
      peer_lseq[link]++;
    end
    crc = ~crc;
    for (int index = 0; index < 4; index++) begin
      peer_queue[link].push_back('{symbol: {1'b0, crc[8 * index +: 8]}, frame: -1});
    end
    peer_queue[link].push_back('{symbol: SYMBOL_EOF, frame: frame});
    peer_queue[link].push_back('{symbol: SYMBOL_IDLE, frame: -1});
    peer_queue[link].push_back('{symbol: SYMBOL_IDLE, frame: -1});
    return frame;
  endfunction

  // Start a new epoch of the peer with its own session and first sequence
  function automatic void new_epoch();
    peer_epoch++;
    peer_session = next_session(peer_session);
    peer_next_seq = 16'h0100 + 16'(peer_epoch) * 16'h0400;
    first_sequence[int'(peer_next_seq)] = 1'b1;
    foreign_requester[END_A] = 6'(peer_session);
  endfunction

  // Word w of a cell: sequence in bytes 0 and 1, word in byte 2, epoch in
  // byte 3, so that every egress beat names its cell
  function automatic logic [63:0] cell_word(input logic [15:0] seq, input int word);
    return {8'(peer_epoch), 8'(word) ^ 8'h5A, seq ^ 16'hC33C, 8'(peer_epoch), 8'(word), seq};
  endfunction

  // Codes of a full cell: two packets of eight words, the second ending
  // with four bytes
  function automatic logic [63:0] full_cell_codes();
    logic [63:0] codes;
    for (int word = 0; word < CELL_WORDS; word++) begin
      codes[4 * word +: 4] = 4'h1;
    end
    codes[4 * 7 +: 4] = 4'hF;
    codes[4 * 15 +: 4] = 4'hB;
    return codes;
  endfunction

  // Define the next cell of the current epoch and the egress beats that it
  // must give. Cells are defined in sequence order and may be sent in any.
  function automatic logic [15:0] define_cell(input logic [63:0] codes);
    logic [15:0]    seq;
    logic [1023:0]  payload;
    logic [3:0]     code;
    logic [63:0]    word_data;
    logic           first;
    expected_beat_t beat;
    seq = peer_next_seq;
    peer_next_seq++;
    first = 1'b1;
    for (int word = 0; word < CELL_WORDS; word++) begin
      code = codes[4 * word +: 4];
      word_data = (code == 4'h0) ? 64'd0 : cell_word(seq, word);
      payload[64 * word +: 64] = word_data;
      if (code == 4'h1 || code[3]) begin
        beat.data = word_data;
        beat.keep = code[3] ? 8'((16'd1 << (int'(code[2:0]) + 1)) - 1) : 8'hFF;
        beat.last = code[3];
        beat.cell_first = first;
        beat.epoch_first = first && !epoch_has_cell.exists(peer_epoch);
        beat.epoch = 8'(peer_epoch);
        beat.seq = seq;
        beat.word = 4'(word);
        expected_index[word_data[31:0]] = expected_beats.size();
        expected_beats.push_back(beat);
        epoch_has_cell[peer_epoch] = 1'b1;
        first = 1'b0;
      end else if (code != 4'h0) begin
        skipped_word[word_data[31:0]] = {12'(code), 4'(word)};
      end
    end
    cell_payload[int'(seq)] = payload;
    cell_codes[int'(seq)] = codes;
    return seq;
  endfunction

  function automatic void send_cell(input int link, input int gap, input logic [15:0] seq);
    logic [191:0] header;
    header = peer_header(TYPE_DATA, peer_session, seq, link, block_next_seq, cell_codes[int'(seq)]);
    void'(push_frame(link, gap, header, cell_payload[int'(seq)]));
  endfunction

  function automatic void send_status(input int link, input int gap);
    void'(push_frame(link, gap, peer_header(TYPE_STATUS, peer_session, 16'd0, link, block_next_seq, 64'd0), '0));
  endfunction

  // Send a restart request of a new epoch on a link after a gap
  function automatic void send_request(input int link, input int gap);
    void'(push_frame(link, gap, peer_header(TYPE_REQUEST, peer_session, peer_next_seq, link,
                                            16'(peer_session), 64'd0), '0));
  endfunction

  // Answer end A's request with a new epoch, as a peer that was established
  task automatic answer_request(input int link, input int session);
    #(ANSWER_DELAY_NS);
    new_epoch();
    void'(push_frame(link, 0, peer_header(TYPE_ANSWER, peer_session, peer_next_seq, link, 16'(session), 64'd0),
                     '0));
    $display("bench: %0t peer answers A's request of session %0d on link %0d with session %0d, first cell %04h",
             $realtime, session, link, peer_session, peer_next_seq);
  endtask

  // Answer a header of end A with a status frame, so that no status frame
  // of A waits for its answer
  task automatic reply_status(input int link);
    #(STATUS_REPLY_NS);
    if (peer_queue[link].size() == 0) begin
      send_status(link, 0);
    end
  endtask

  // Check every egress beat of end A against the cells of the scripted peer.
  // Cells of an old epoch may be dropped from a cell boundary up to the
  // first cell of a later epoch, and nothing else may be skipped.
  always @(posedge core_clk[END_A]) begin
    logic [31:0]    tag;
    int             index;
    expected_beat_t wanted;
    if (!pair_mode && m_axis_tvalid[END_A] && m_axis_tready[END_A]) begin
      egress_beats++;
      tag = m_axis_tdata[END_A][31:0];
      if (stall_after_beats >= 0 && egress_beats >= stall_after_beats) begin
        egress_stall <= 1'b1;
        stall_after_beats = -1;
        $display("bench: %0t egress stalled after beat %0d (cell %04h word %0d)", $realtime, egress_beats, tag[15:0],
                 tag[23:16]);
      end
      if (expected_index.exists(tag)) begin
        index = expected_index[tag];
        wanted = expected_beats[index];
        if (index < expected_pointer) begin
          miss($sformatf("egress beat of cell %04h word %0d given again or out of order", wanted.seq, wanted.word));
        end else begin
          if (index > expected_pointer) begin
            if (expected_beats[expected_pointer].cell_first && wanted.epoch_first &&
                expected_beats[expected_pointer].epoch < wanted.epoch) begin
              egress_dropped += index - expected_pointer;
              $display("bench: %0t cells %04h (epoch %0d) to %04h (epoch %0d) dropped at a new session", $realtime,
                       expected_beats[expected_pointer].seq, expected_beats[expected_pointer].epoch,
                       expected_beats[index - 1].seq, expected_beats[index - 1].epoch);
            end else begin
              egress_lost += index - expected_pointer;
              miss($sformatf("egress lost %0d beats from cell %04h word %0d to cell %04h word %0d", index -
                             expected_pointer, expected_beats[expected_pointer].seq,
                             expected_beats[expected_pointer].word, expected_beats[index - 1].seq,
                             expected_beats[index - 1].word));
            end
          end
          if (m_axis_tkeep[END_A] != wanted.keep || m_axis_tlast[END_A] != wanted.last ||
              (m_axis_tdata[END_A] & kept_mask(wanted.keep)) != (wanted.data & kept_mask(wanted.keep))) begin
            miss($sformatf("egress beat of cell %04h word %0d: data %016h keep %02h last %0d, sent %016h keep %02h last %0d",
                           wanted.seq, wanted.word, m_axis_tdata[END_A], m_axis_tkeep[END_A], m_axis_tlast[END_A],
                           wanted.data, wanted.keep, wanted.last));
          end
          expected_pointer = index + 1;
        end
      end else if (skipped_word.exists(tag)) begin
        miss($sformatf("egress gave word %0d of cell %04h, which carries reserved end code %0h, as a beat with keep %02h last %0d",
                       skipped_word[tag][3:0], tag[15:0], skipped_word[tag][15:4], m_axis_tkeep[END_A],
                       m_axis_tlast[END_A]));
      end else begin
        miss($sformatf("egress beat %016h keep %02h matches no word that the peer sent", m_axis_tdata[END_A],
                       m_axis_tkeep[END_A]));
      end
    end
  end

  function automatic logic [63:0] kept_mask(input logic [7:0] keep);
    logic [63:0] mask;
    for (int byte_index = 0; byte_index < 8; byte_index++) begin
      mask[8 * byte_index +: 8] = {8{keep[byte_index]}};
    end
    return mask;
  endfunction

  // Resend the cells of a range that end A has not acknowledged, as a
  // sender does after its timeout, until all are acknowledged
  task automatic resend_unacknowledged(input logic [15:0] first, input int count, input int rounds);
    int resent;
    int link;
    link = 0;
    for (int round = 0; round < rounds; round++) begin
      resent = 0;
      for (int offset = 0; offset < count; offset++) begin
        if (!acknowledged(first + 16'(offset))) begin
          send_cell(link, 0, first + 16'(offset));
          link = (link + 1) % 4;
          resent++;
        end
      end
      if (resent == 0) begin
        return;
      end
      $display("bench: %0t peer resends %0d unacknowledged cells of %04h to %04h", $realtime, resent, first,
               first + 16'(count - 1));
      wait_us(10.0);
    end
  endtask

  // Wait until every defined beat has left egress, or report the first
  // missing one
  task automatic wait_delivered(input real limit_us, input string what);
    realtime give_up;
    give_up = $realtime + limit_us * 1000.0;
    while (expected_pointer < expected_beats.size() && $realtime < give_up) begin
      wait_us(0.5);
    end
    if (expected_pointer < expected_beats.size()) begin
      miss($sformatf("%s: %0d beats never left egress, from cell %04h word %0d (epoch %0d) to cell %04h (epoch %0d)",
                     what, expected_beats.size() - expected_pointer, expected_beats[expected_pointer].seq,
                     expected_beats[expected_pointer].word, expected_beats[expected_pointer].epoch,
                     expected_beats[expected_beats.size() - 1].seq, expected_beats[expected_beats.size() - 1].epoch));
    end else begin
      $display("bench: %0t %s: every cell sent so far has left egress, %0d beats in all, %0d lost, %0d dropped at a new session",
               $realtime, what, egress_beats, egress_lost, egress_dropped);
    end
  endtask

  // Bring end A up with its configuration written in core reset, and let
  // the scripted peer answer its request
  task automatic bring_up(input logic [31:0] control, input int gate_idle);
    logic [31:0] value;
    core_rst_n[END_A] = 1'b0;
    hresetn[END_A] = 1'b0;
    wait_core(CORE_RESET_CORE_CYCLES + 4);
    @(posedge hclk[END_A]);
    #1;
    hresetn[END_A] = 1'b1;
    repeat (2) @(posedge hclk[END_A]);
    reg_read(END_A, REG_ID, value);
    if (value != ID_VALUE) begin
      miss($sformatf("ID reads %08h", value));
    end
    reg_write(END_A, REG_HOLDOFF, HOLDOFF_UNITS);
    reg_write(END_A, REG_IDLE_GAP, 32);
    reg_write(END_A, REG_GATE_IDLE, gate_idle);
    reg_write(END_A, REG_CTRL, control);
    auto_answer = 1'b1;
    wait_us(0.2);
    @(posedge core_clk[END_A]);
    #1;
    core_rst_n[END_A] = 1'b1;
    $display("bench: %0t core out of reset, HOLDOFF %0d, GATE_IDLE %0d", $realtime, HOLDOFF_UNITS, gate_idle);
    wait_established(HOLDOFF_LIMIT_US, "bring-up");
    wait_us(1.0);
    ack_check = 1'b1;
  endtask

  task automatic wait_established(input real limit_us, input string what);
    logic [31:0] value;
    realtime     found_ns;
    wait_status(32'h000000F4, 32'h000000F4, limit_us, found_ns, value);
    if (found_ns < 0.0) begin
      miss($sformatf("%s: no session with every link usable after %0.0f us, STATUS %08h", what, limit_us, value));
    end else begin
      $display("bench: %0t %s: session %0d established with peer session %0d, STATUS %08h", $realtime, what,
               value[21:16], peer_session, value);
    end
  endtask

  // Runs
  initial begin
    $display("bench: run %s", test_name);
    #1;
    case (test_name)
      "flush_copy":            run_flush_copy();
      "flush_stall":           run_flush_stall();
      "restart_status":        run_restart_status();
      "holdoff_skew":          run_holdoff_skew();
      "gated_rx_down":         run_gated_rx_down();
      "sack_growth":           run_sack_growth();
      "reserved_end":          run_reserved_end();
      "irq_after_hresetn":     run_irq_after_hresetn();
      "session_after_hresetn": run_session_after_hresetn();
      default: miss($sformatf("no run named %s", test_name));
    endcase
    finish_run();
  end

  // Send a restart request of a new epoch on one link and a copy of it on
  // another, and return once end A has answered on the first link
  task automatic peer_restart(input int link, input int copy_link, input int copy_gap, output realtime answered_ns);
    realtime give_up;
    new_epoch();
    answer_ns[link] = -1.0;
    send_request(link, 0);
    if (copy_link >= 0) begin
      send_request(copy_link, copy_gap);
    end
    give_up = $realtime + 20000.0;
    while (!(answer_ns[link] >= 0.0 && int'(answer_for[link]) == peer_session) && $realtime < give_up) begin
      wait_core(1);
    end
    answered_ns = (answer_ns[link] >= 0.0 && int'(answer_for[link]) == peer_session) ? answer_ns[link] : -1.0;
  endtask

  // Item 1, input A: a new session of the peer with a copy of its request on
  // a second link, then one cell on each link. The copy's offset is swept,
  // because which cycle its header beat meets the flush depends on the
  // phases of the receive clocks.
  task automatic run_flush_copy();
    realtime     answered_ns;
    logic [15:0] first;
    logic [15:0] cell_seq;
    int          misses_before;
    int          failed_offsets;

    start_watchdog(2000.0);
    bring_up(CTRL_RUN, 0);
    failed_offsets = 0;
    for (int offset = 0; offset <= 12; offset++) begin
      misses_before = total_misses();
      peer_restart(3, 0, offset, answered_ns);
      if (answered_ns < 0.0) begin
        miss($sformatf("copy offset %0d symbols: end A did not answer the request on link 3", offset));
      end
      wait_us(4.0);
      first = define_cell(full_cell_codes());
      for (int index = 1; index < 4; index++) begin
        cell_seq = define_cell(full_cell_codes());
      end
      send_cell(1, 0, first);
      send_cell(0, 0, first + 16'd1);
      send_cell(3, 0, first + 16'd2);
      send_cell(2, 0, first + 16'd3);
      wait_us(10.0);
      resend_unacknowledged(first, 4, 3);
      wait_delivered(20.0, $sformatf("copy offset %0d", offset));
      wait_us(2.0);
      if (total_misses() != misses_before) begin
        failed_offsets++;
      end
      $display("bench: %0t copy offset %0d symbols (%0.0f ns): session %0d, cells %04h to %04h, %0d misses", $realtime,
               offset, offset * SYMBOL_NS, peer_session, first, first + 16'd3, total_misses() - misses_before);
    end
    $display("FIGURE flush_copy_failed_offsets %0d", failed_offsets);
    $display("FIGURE flush_copy_headers_checked %0d", headers_checked);
  endtask

  // Item 1, input B: egress stalls in the middle of a cell, the peer
  // restarts and streams the new session's cells on every link, then egress
  // resumes. The flush follows the release by the rest of the stalled cell,
  // so the release is swept over one spacing of the streams' headers.
  task automatic run_flush_stall();
    realtime     answered_ns;
    realtime     queued_ns;
    logic [15:0] first;
    logic [15:0] cell_seq;
    logic        quiet;
    int          misses_before;
    int          failed_steps;

    start_watchdog(4000.0);
    bring_up(CTRL_RUN, 0);
    failed_steps = 0;
    for (int step = 0; step < 40; step++) begin
      misses_before = total_misses();

      // Cells of the old session, egress stalled in the second
      first = define_cell(full_cell_codes());
      for (int index = 1; index < 4; index++) begin
        cell_seq = define_cell(full_cell_codes());
      end
      stall_after_beats = egress_beats + CELL_WORDS + 5;
      for (int index = 0; index < 4; index++) begin
        send_cell(index, 0, first + 16'(index));
      end
      wait_us(3.0);
      if (!egress_stall) begin
        miss($sformatf("step %0d: egress never reached the stall point in the second cell", step));
      end

      // New session while egress is stalled, and its cells streamed on
      // every link, a quarter of a frame apart
      peer_restart(step % 4, -1, 0, answered_ns);
      if (answered_ns < 0.0) begin
        miss($sformatf("step %0d: end A did not answer the new session's request on link %0d", step, step % 4));
      end
      wait_us(1.0);
      first = define_cell(full_cell_codes());
      for (int index = 1; index < 16; index++) begin
        cell_seq = define_cell(full_cell_codes());
      end
      queued_ns = $realtime;
      for (int index = 0; index < 16; index++) begin
        send_cell(index % 4, (index < 4) ? 40 * index : 0, first + 16'(index));
      end

      // Release egress in the middle of the streams
      #(2500.0 + step * core_period_ns[END_A] - ($realtime - queued_ns));
      egress_stall = 1'b0;
      wait_us(10.0);
      resend_unacknowledged(first, 16, 3);
      wait_delivered(30.0, $sformatf("release step %0d", step));
      wait_block_quiet(2.0, 20.0, quiet);
      if (total_misses() != misses_before) begin
        failed_steps++;
      end
      $display("bench: %0t release step %0d (%0.0f ns): session %0d, cells %04h to %04h, %0d misses", $realtime, step,
               step * core_period_ns[END_A], peer_session, first, first + 16'd15, total_misses() - misses_before);
    end
    $display("FIGURE flush_stall_failed_steps %0d of 40", failed_steps);
    $display("FIGURE flush_stall_dropped_beats %0d", egress_dropped);
    $display("FIGURE flush_stall_headers_checked %0d", headers_checked);
  endtask

  // Item 2: three cells on links 0 to 2 and a new request on link 3, whose
  // end reaches the pins at 17 offsets around the cells' ends
  task automatic run_restart_status();
    realtime     answered_ns;
    realtime     give_up;
    logic [15:0] first;
    logic [15:0] cell_seq;
    logic [31:0] session_before;
    logic [31:0] session_after;
    int          unanswered;
    int          request_frame;
    int          data_frame;
    int          gap;

    start_watchdog(3000.0);
    bring_up(CTRL_RUN, 0);
    unanswered = 0;
    for (int offset = -6; offset <= 10; offset++) begin
      reg_read(END_A, REG_STATUS, session_before);
      first = define_cell(full_cell_codes());
      for (int index = 1; index < 3; index++) begin
        cell_seq = define_cell(full_cell_codes());
      end
      for (int link = 0; link < 3; link++) begin
        send_cell(link, 0, first + 16'(link));
      end
      data_frame = peer_frame_kind.size() - 1;

      // A data frame is 158 symbols and a request 30, so a gap of 128 ends both together
      new_epoch();
      answer_ns[3] = -1.0;
      gap = 128 + offset;
      request_frame = peer_frame_kind.size();
      send_request(3, gap);
      give_up = $realtime + 5000.0;
      while (!(answer_ns[3] >= 0.0 && int'(answer_for[3]) == peer_session) && $realtime < give_up) begin
        wait_core(1);
      end
      wait_us(1.0);
      reg_read(END_A, REG_STATUS, session_after);
      if (answer_ns[3] >= 0.0 && int'(answer_for[3]) == peer_session) begin
        $display("bench: %0t offset %0d: request ended %0.1f ns after the cells, answered on link 3 %0.0f ns later with session %0d, own session %0d to %0d",
                 $realtime, offset, peer_frame_end_ns[request_frame] - peer_frame_end_ns[data_frame],
                 answer_ns[3] - peer_frame_end_ns[request_frame], answer_session[3], session_before[21:16], session_after[21:16]);
      end else begin
        unanswered++;
        miss($sformatf("offset %0d: request of session %0d ended %0.1f ns after the cells and got no answer on link 3 in 5 us, own session %0d to %0d",
                       offset, peer_session, peer_frame_end_ns[request_frame] - peer_frame_end_ns[data_frame],
                       session_before[21:16], session_after[21:16]));
      end
      if (session_after[21:16] == session_before[21:16]) begin
        miss($sformatf("offset %0d: own session stayed %0d, so the request was not taken", offset, session_after[21:16]));
      end
      wait_us(4.0);
    end

    // Cells of the last session, so that egress shows it running
    first = define_cell(full_cell_codes());
    for (int link = 1; link < 3; link++) begin
      cell_seq = define_cell(full_cell_codes());
    end
    for (int link = 0; link < 3; link++) begin
      send_cell(link, 0, first + 16'(link));
    end
    wait_delivered(20.0, "last session");
    $display("FIGURE restart_status_unanswered %0d of 17", unanswered);
  endtask

  // Item 3: two blocks at HOLDOFF 1 over fibers of 2 us on links 0 to 2 and
  // 35 us on link 3, with traffic both ways
  task automatic run_holdoff_skew();
    logic [31:0] value [2];
    logic        done [2];
    longint      delivered_before [2];
    realtime     give_up;
    realtime     release_ns;

    start_watchdog(3000.0);
    for (int link = 0; link < 3; link++) begin
      link_delay[link] = 250;
    end
    link_delay[3] = 4375;
    $display("bench: fibers %0.0f, %0.0f, %0.0f and %0.0f ns", link_delay[0] * SYMBOL_NS, link_delay[1] * SYMBOL_NS,
             link_delay[2] * SYMBOL_NS, link_delay[3] * SYMBOL_NS);

    // Configure both ends in reset
    fork
      pair_configure(END_A);
      pair_configure(END_B);
    join
    wait_us(0.2);
    fork
      begin
        @(posedge core_clk[END_A]);
        #1;
        core_rst_n[END_A] = 1'b1;
      end
      begin
        @(posedge core_clk[END_B]);
        #1;
        core_rst_n[END_B] = 1'b1;
      end
    join
    release_ns = $realtime;
    packet_request[END_A] = 1000000;
    packet_request[END_B] = 1000000;
    $display("bench: %0t both ends out of core reset, HOLDOFF %0d", $realtime, HOLDOFF_UNITS);

    // Both ends must establish with every link usable
    done = '{1'b0, 1'b0};
    give_up = $realtime + 400000.0;
    while (!(done[0] && done[1]) && $realtime < give_up) begin
      for (int side = 0; side < 2; side++) begin
        if (!done[side]) begin
          reg_read(side, REG_STATUS, value[side]);
          if (value[side][2] && value[side][7:4] == 4'hF) begin
            done[side] = 1'b1;
            $display("bench: %0t end %s in session %0d, %0.1f us after the release", $realtime, side ? "B" : "A",
                     value[side][21:16], ($realtime - release_ns) / 1000.0);
          end
        end
      end
      wait_us(1.0);
    end
    for (int side = 0; side < 2; side++) begin
      if (!done[side]) begin
        miss($sformatf("end %s: no session with every link usable 400 us after the release", side ? "B" : "A"));
      end
    end

    // Traffic must keep flowing well past the arrival of the link 3 copies
    for (int window = 0; window < 4; window++) begin
      for (int side = 0; side < 2; side++) begin
        delivered_before[side] = beats_delivered[side];
      end
      wait_us(50.0);
      for (int side = 0; side < 2; side++) begin
        reg_read(side, REG_STATUS, value[side]);
        $display("bench: %0t %0d beats from %s in 50 us, STATUS %08h", $realtime,
                 beats_delivered[side] - delivered_before[side], side ? "B to A" : "A to B", value[side]);
        if (beats_delivered[side] == delivered_before[side]) begin
          miss($sformatf("no beat from %s in the 50 us up to %0.0f us after the release", side ? "B to A" : "A to B",
                         ($realtime - release_ns) / 1000.0));
        end
      end
    end

    // Drain: every beat taken must arrive
    for (int side = 0; side < 2; side++) begin
      packet_request[side] = packets_taken[side];
    end
    give_up = $realtime + 400000.0;
    while ((next_expected[0] != beats_taken[0] || next_expected[1] != beats_taken[1]) && $realtime < give_up) begin
      wait_us(1.0);
    end
    for (int side = 0; side < 2; side++) begin
      $display("bench: %0t %0d of %0d beats from %s delivered, %0d lost", $realtime, next_expected[side],
               beats_taken[side], side ? "B to A" : "A to B", beats_lost[side]);
      if (next_expected[side] != beats_taken[side]) begin
        miss($sformatf("beats %0d to %0d from %s never delivered", next_expected[side], beats_taken[side] - 1,
                       side ? "B to A" : "A to B"));
      end
    end
    $display("FIGURE holdoff_skew_undelivered_beats %0d", (beats_taken[0] - next_expected[0]) +
             (beats_taken[1] - next_expected[1]));
  endtask

  task automatic pair_configure(input int side);
    logic [31:0] value;
    core_rst_n[side] = 1'b0;
    hresetn[side] = 1'b0;
    repeat (CORE_RESET_CORE_CYCLES + 4) @(posedge core_clk[side]);
    @(posedge hclk[side]);
    #1;
    hresetn[side] = 1'b1;
    repeat (2) @(posedge hclk[side]);
    reg_read(side, REG_ID, value);
    if (value != ID_VALUE) begin
      miss($sformatf("end %s: ID reads %08h", side ? "B" : "A", value));
    end
    reg_write(side, REG_HOLDOFF, HOLDOFF_UNITS);
    reg_write(side, REG_CTRL, CTRL_RUN);
  endtask

  // Measure how long a receive reset of link 2 takes to show at the ports:
  // STATUS[10], IRQ_STATUS[1] through irq, and a header with rx_up[2] clear
  // on every link
  task automatic measure_rx_down(input real limit_us, output real status_ns, output real irq_ns,
                                 output real frames_ns);
    logic [31:0] value;
    realtime     start_ns;
    realtime     found_ns;
    realtime     give_up;
    for (int link = 0; link < 4; link++) begin
      rx_up_clear_ns[link] = -1.0;
    end
    irq_rise_ns = -1.0;
    @(posedge rx_clk[END_A][2]);
    #1;
    peer_rx_rst_n[2] = 1'b0;
    start_ns = $realtime;
    wait_status(32'h00000400, 32'h00000000, limit_us, found_ns, value);
    status_ns = (found_ns < 0.0) ? -1.0 : found_ns - start_ns;
    give_up = start_ns + limit_us * 1000.0;
    while ((irq_rise_ns < 0.0 || rx_up_clear_ns[0] < 0.0 || rx_up_clear_ns[1] < 0.0 || rx_up_clear_ns[2] < 0.0 ||
            rx_up_clear_ns[3] < 0.0) && $realtime < give_up) begin
      wait_us(0.1);
    end
    irq_ns = (irq_rise_ns < 0.0) ? -1.0 : irq_rise_ns - start_ns;
    frames_ns = 0.0;
    for (int link = 0; link < 4; link++) begin
      if (rx_up_clear_ns[link] < 0.0) begin
        frames_ns = -1.0;
      end else if (frames_ns >= 0.0 && rx_up_clear_ns[link] - start_ns > frames_ns) begin
        frames_ns = rx_up_clear_ns[link] - start_ns;
      end
    end
    reg_read(END_A, REG_IRQ_STATUS, value);
    $display("bench: %0t link 2 down: STATUS[10] clear after %0.0f ns, irq after %0.0f ns, rx_up[2] clear on every link after %0.0f ns, IRQ_STATUS %02h (-1: not within %0.1f us)",
             $realtime, status_ns, irq_ns, frames_ns, value, limit_us);
  endtask

  // Item 4: a receiver goes down while the root gate is closed. The same
  // is measured first with the gate held open.
  task automatic run_gated_rx_down();
    logic [31:0] value;
    realtime     found_ns;
    logic        quiet;
    real         open_status_ns;
    real         open_irq_ns;
    real         open_frames_ns;
    real         gated_status_ns;
    real         gated_irq_ns;
    real         gated_frames_ns;
    real         limit_ns;

    start_watchdog(2000.0);
    bring_up(CTRL_RUN_IRQ, 0);
    auto_status = 1'b1;

    // Gate held open
    wait_block_quiet(5.0, 50.0, quiet);
    reg_write(END_A, REG_IRQ_STATUS, IRQ_ALL);
    measure_rx_down(20.0, open_status_ns, open_irq_ns, open_frames_ns);
    if (open_status_ns < 0.0 || open_irq_ns < 0.0 || open_frames_ns < 0.0) begin
      miss("with the gate open, link 2 going down did not show at every port");
    end
    peer_rx_rst_n[2] = 1'b1;
    wait_established(50.0, "link 2 back");

    // Gate closed, and no status frame waiting for its answer. Registers are
    // only read from here on, since a write wakes the core.
    reg_write(END_A, REG_IRQ_STATUS, IRQ_ALL);
    reg_write(END_A, REG_GATE_IDLE, 64);
    wait_status(32'h00000002, 32'h00000002, 100.0, found_ns, value);
    if (found_ns < 0.0) begin
      miss($sformatf("the root gate did not close in 100 us, STATUS %08h", value));
    end
    wait_block_quiet(40.0, 300.0, quiet);
    reg_read(END_A, REG_STATUS, value);
    $display("bench: %0t idle: STATUS %08h, no frame from end A for %0.1f us", $realtime, value,
             ($realtime - block_frame_ns) / 1000.0);
    if (!quiet || !value[1]) begin
      miss($sformatf("end A did not settle with its gate closed and no status repeat: STATUS %08h", value));
    end
    reg_read(END_A, REG_IRQ_STATUS, value);
    if (value != 0 || irq[END_A]) begin
      miss($sformatf("IRQ_STATUS %08h and irq %0d before link 2 goes down", value, irq[END_A]));
    end
    reg_read(END_A, REG_STATUS, value);
    if (!value[1]) begin
      miss($sformatf("the root gate opened before link 2 went down, STATUS %08h", value));
    end

    // Link 2 down with the gate closed
    limit_ns = 500.0;
    measure_rx_down(17.0, gated_status_ns, gated_irq_ns, gated_frames_ns);
    if (gated_status_ns < 0.0 || gated_status_ns > open_status_ns + limit_ns) begin
      miss($sformatf("gate closed: STATUS[10] clear after %0.0f ns, with the gate open %0.0f ns", gated_status_ns,
                     open_status_ns));
    end
    if (gated_irq_ns < 0.0 || gated_irq_ns > open_irq_ns + limit_ns) begin
      miss($sformatf("gate closed: irq after %0.0f ns, with the gate open %0.0f ns", gated_irq_ns, open_irq_ns));
    end
    if (gated_frames_ns < 0.0 || gated_frames_ns > open_frames_ns + limit_ns) begin
      miss($sformatf("gate closed: rx_up[2] clear on every link after %0.0f ns, with the gate open %0.0f ns",
                     gated_frames_ns, open_frames_ns));
    end
    $display("FIGURE gated_rx_down_status_ns %0.0f open %0.0f", gated_status_ns, open_status_ns);
    $display("FIGURE gated_rx_down_irq_ns %0.0f open %0.0f", gated_irq_ns, open_irq_ns);
    $display("FIGURE gated_rx_down_frames_ns %0.0f open %0.0f", gated_frames_ns, open_frames_ns);
    peer_rx_rst_n[2] = 1'b1;
  endtask

  // Item 5: cell D held back, D+1 to D+119 but D+k sent over links 1 to 3
  // in random order, then D+k once the block is quiet
  task automatic run_sack_growth();
    logic [15:0] base;
    logic [15:0] cell_seq;
    int          order [$];
    int          held;
    int          swap;
    int          index;
    int          partial;
    logic        quiet;
    realtime     held_ns;
    logic [191:0] header;
    int          ks [3];

    start_watchdog(3000.0);
    bring_up(CTRL_RUN, 0);
    ks = '{18, 60, 117};
    partial = 0;
    foreach (ks[round]) begin
      held = ks[round];
      base = define_cell(full_cell_codes());
      for (int offset = 1; offset < WINDOW_CELLS; offset++) begin
        cell_seq = define_cell(full_cell_codes());
      end

      // Shuffle D+1 to D+119 without D+k
      order.delete();
      for (int offset = 1; offset < WINDOW_CELLS; offset++) begin
        if (offset != held) begin
          order.push_back(offset);
        end
      end
      for (int position = order.size() - 1; position > 0; position--) begin
        index = $urandom_range(position, 0);
        swap = order[position];
        order[position] = order[index];
        order[index] = swap;
      end
      foreach (order[position]) begin
        send_cell(1 + position % 3, 0, base + 16'(order[position]));
      end
      $display("bench: %0t D %04h held back, %0d cells queued on links 1 to 3 without D+%0d", $realtime, base,
               order.size(), held);
      while (peer_queue[1].size() != 0 || peer_queue[2].size() != 0 || peer_queue[3].size() != 0) begin
        wait_us(1.0);
      end
      wait_block_quiet(5.0, 50.0, quiet);

      // D+k completes the run D+1 to D+119
      send_cell(1, 0, base + 16'(held));
      while (!arrival_ns.exists(int'(base) + held)) begin
        wait_us(0.1);
      end
      held_ns = arrival_ns[int'(base) + held];
      wait_us(3.0);
      wait_block_quiet(5.0, 50.0, quiet);
      header = block_last_header;
      $display("bench: %0t D+%0d arrived; last header (link %0d, %0.0f ns after it): cum_ack %04h, SACK %04h+%0d",
               $realtime, held, block_last_link, block_last_header_ns - held_ns, header[47:32], header[63:48],
               header[71:64]);
      if (block_last_header_ns < held_ns) begin
        partial++;
        miss($sformatf("D+%0d: no header followed its arrival", held));
      end else if (header[47:32] != base || header[63:48] != base + 16'd1 || header[71:64] != 8'(WINDOW_CELLS - 1)) begin
        partial++;
        miss($sformatf("D+%0d: last header carries cum_ack %04h and SACK %04h+%0d, expected %04h and %04h+%0d", held,
                       header[47:32], header[63:48], header[71:64], base, base + 16'd1, WINDOW_CELLS - 1));
      end

      // D lets the whole window out
      send_cell(2, 0, base);
      wait_delivered(50.0, $sformatf("window of D+%0d", held));
    end
    $display("FIGURE sack_growth_partial_blocks %0d of 3", partial);
  endtask

  // Item 6: cells with a good CRC in which one word carries each reserved
  // end code, and one cell with pad words
  task automatic run_reserved_end();
    logic [63:0] codes;
    logic [15:0] cell_seq;

    start_watchdog(1000.0);
    bring_up(CTRL_RUN, 0);
    for (int code = 2; code <= 7; code++) begin
      codes = full_cell_codes();
      codes[4 * (code - 1) +: 4] = 4'(code);
      cell_seq = define_cell(codes);
      send_cell(code % 4, 0, cell_seq);
    end
    codes = full_cell_codes();
    codes[4 * 3 +: 4] = 4'h0;
    codes[4 * 12 +: 4] = 4'h0;
    cell_seq = define_cell(codes);
    send_cell(0, 0, cell_seq);
    wait_delivered(20.0, "reserved end codes");
    $display("FIGURE reserved_end_beats %0d expected %0d", egress_beats, expected_beats.size());
  endtask

  // Assert hresetn alone for its minimum length: 4 hclk and 8 core cycles
  task automatic pulse_hresetn(output realtime release_ns);
    @(posedge hclk[END_A]);
    #1;
    hresetn[END_A] = 1'b0;
    repeat (HRESET_HCLK_CYCLES) @(posedge hclk[END_A]);
    #1;
    hresetn[END_A] = 1'b1;
    release_ns = $realtime;
  endtask

  // hresetn alone, then IRQ_STATUS at 20 and 120 hclk cycles after the
  // release, with irq enabled at once
  task automatic check_irq_after_hresetn(input string what, output logic [31:0] early, output logic [31:0] late);
    realtime release_ns;
    logic    irq_seen;
    reg_write(END_A, REG_IRQ_STATUS, IRQ_ALL);
    reg_read(END_A, REG_IRQ_STATUS, early);
    if (early != 0) begin
      miss($sformatf("%s: IRQ_STATUS reads %02h after it was cleared", what, early));
    end
    pulse_hresetn(release_ns);
    irq_seen = 1'b0;
    fork
      begin
        reg_write(END_A, REG_CTRL, CTRL_RUN_IRQ);
        reg_write(END_A, REG_HOLDOFF, HOLDOFF_UNITS);
        repeat (18) @(posedge hclk[END_A]);
        reg_read(END_A, REG_IRQ_STATUS, early);
        repeat (100) @(posedge hclk[END_A]);
        reg_read(END_A, REG_IRQ_STATUS, late);
      end
      begin
        while ($realtime < release_ns + 130.0 * 20.0) begin
          @(posedge hclk[END_A]);
          irq_seen |= irq[END_A];
        end
      end
    join
    $display("bench: %0t %s: IRQ_STATUS %02h 20 cycles after the release of hresetn, %02h 120 cycles after, irq %0s",
             $realtime, what, early, late, irq_seen ? "rose" : "low");
    if (early != 0 || late != 0 || irq_seen) begin
      miss($sformatf("%s: IRQ_STATUS %02h then %02h after hresetn alone with no event, irq %0s", what, early, late,
                     irq_seen ? "rose" : "low"));
    end
  endtask

  // Item 7: IRQ_STATUS after hresetn alone, then a real event
  task automatic run_irq_after_hresetn();
    logic [31:0] early;
    logic [31:0] late;
    logic [31:0] value;
    realtime     found_ns;
    logic        quiet;

    start_watchdog(1000.0);
    bring_up(CTRL_RUN, 0);
    wait_block_quiet(3.0, 50.0, quiet);
    check_irq_after_hresetn("quiet links", early, late);
    $display("FIGURE irq_after_hresetn_quiet %02h %02h", early, late);

    // Link 2 down and up before the reset
    peer_rx_rst_n[2] = 1'b0;
    wait_status(32'h00000040, 32'h00000000, 20.0, found_ns, value);
    peer_rx_rst_n[2] = 1'b1;
    wait_established(50.0, "link 2 back");
    wait_block_quiet(3.0, 50.0, quiet);
    reg_write(END_A, REG_CTRL, CTRL_RUN);
    check_irq_after_hresetn("after link 2 went down and up", early, late);
    $display("FIGURE irq_after_hresetn_link_cycled %02h %02h", early, late);

    // A real event still sets its bit and irq
    irq_rise_ns = -1.0;
    peer_rx_rst_n[2] = 1'b0;
    wait_us(5.0);
    reg_read(END_A, REG_IRQ_STATUS, value);
    $display("bench: %0t link 2 down: IRQ_STATUS %02h, irq %0d", $realtime, value, irq[END_A]);
    if (!value[1] || !irq[END_A]) begin
      miss($sformatf("link 2 down after hresetn: IRQ_STATUS %02h, irq %0d, expected bit 1 and irq", value,
                     irq[END_A]));
    end
    peer_rx_rst_n[2] = 1'b1;
  endtask

  // Item 8: hresetn alone, then a core reset that starts 0 to 400 ns after
  // its release. hresetn returns HOLDOFF to 12, so each step waits out the
  // full hold-off for the new session's request, which brings the block back
  // into a session for the next step.
  task automatic run_session_after_hresetn();
    logic [31:0] value;
    realtime     release_ns;
    realtime     reset_ns;
    realtime     give_up;
    int          session_before;
    int          session_after;
    int          kept;

    start_watchdog(6000.0);
    bring_up(CTRL_RUN, 0);
    ack_check = 1'b0;
    kept = 0;
    for (int delay = 0; delay <= 400; delay += 10) begin
      reg_read(END_A, REG_STATUS, value);
      session_before = int'(value[21:16]);
      if (!value[2]) begin
        miss($sformatf("delay %0d ns: no session before hresetn, STATUS %08h", delay, value));
      end

      // hresetn alone, then the core reset at its minimum length
      pulse_hresetn(release_ns);
      #(real'(delay));
      core_rst_n[END_A] = 1'b0;
      #(CORE_RESET_NS);
      core_rst_n[END_A] = 1'b1;
      reset_ns = $realtime;
      wait_us(3.0);
      reg_read(END_A, REG_STATUS, value);
      session_after = int'(value[21:16]);

      // The new session's request follows the hold-off
      give_up = $realtime + HOLDOFF_LIMIT_US * 1000.0;
      while (request_ns < reset_ns && $realtime < give_up) begin
        wait_us(1.0);
      end
      $display("bench: %0t core reset %0d ns after hresetn: session %0d, then %0d in STATUS and %0d in the requests",
               $realtime, delay, session_before, session_after, (request_ns < reset_ns) ? -1 : request_session);
      if (session_after != next_session(session_before) || request_ns < reset_ns ||
          request_session != next_session(session_before)) begin
        kept++;
        miss($sformatf("core reset %0d ns after hresetn: session %0d, then %0d in STATUS and %0d in the requests, expected %0d",
                       delay, session_before, session_after, (request_ns < reset_ns) ? -1 : request_session,
                       next_session(session_before)));
      end
      wait_established(10.0, $sformatf("step %0d ns", delay));
    end
    $display("FIGURE session_after_hresetn_wrong %0d of 41", kept);
  endtask

endmodule
