// Wexford-MTE tunnel engine

module wexford_mte (
  // SerDes lane 0
  input  logic        rx_clk0,
  input  logic        rx_rst_n0,
  input  logic [7:0]  rx_data0,
  input  logic        rx_k0,
  output logic [15:0] tx_data0,
  output logic [1:0]  tx_k0,
  output logic        tx_valid0,
  input  logic        tx_ready0,

  // SerDes lane 1
  input  logic        rx_clk1,
  input  logic        rx_rst_n1,
  input  logic [7:0]  rx_data1,
  input  logic        rx_k1,
  output logic [15:0] tx_data1,
  output logic [1:0]  tx_k1,
  output logic        tx_valid1,
  input  logic        tx_ready1,

  // SerDes lane 2
  input  logic        rx_clk2,
  input  logic        rx_rst_n2,
  input  logic [7:0]  rx_data2,
  input  logic        rx_k2,
  output logic [15:0] tx_data2,
  output logic [1:0]  tx_k2,
  output logic        tx_valid2,
  input  logic        tx_ready2,

  // SerDes lane 3
  input  logic        rx_clk3,
  input  logic        rx_rst_n3,
  input  logic [7:0]  rx_data3,
  input  logic        rx_k3,
  output logic [15:0] tx_data3,
  output logic [1:0]  tx_k3,
  output logic        tx_valid3,
  input  logic        tx_ready3,

  // AXI4-Stream ingress
  input  logic [63:0] s_axis_tdata,
  input  logic [7:0]  s_axis_tkeep,
  input  logic        s_axis_tlast,
  input  logic        s_axis_tvalid,
  output logic        s_axis_tready,

  // AXI4-Stream egress
  output logic [63:0] m_axis_tdata,
  output logic [7:0]  m_axis_tkeep,
  output logic        m_axis_tlast,
  output logic        m_axis_tvalid,
  input  logic        m_axis_tready,

  // AHB-Lite
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        hsel,
  input  logic [11:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [2:0]  hburst,
  input  logic [3:0]  hprot,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic        hreadyout,
  output logic        hresp,
  output logic [31:0] hrdata,
  output logic        irq,

  // Core clock and reset
  input  logic        core_clk,
  input  logic        core_rst_n,

  // Scan
  input  logic        test_clk,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [19:0] scan_in,
  output logic [19:0] scan_out
);

  // Clocks and resets
  logic             core_root_clk;
  logic             core_gclk;
  logic             hclk_root;
  logic             always_on_rst_n;
  logic             core_reset_stage;
  logic             core_rst_int_n;
  logic             hrst_n;
  logic             sleep;
  logic             gated;
  logic             core_idle;
  logic [3:0]       status_waiting;
  logic [3:0]       status_repeat;
  logic [3:0]       status_answer;
  logic [3:0][5:0]  header_age;

  // Lane ports
  logic [3:0]       rx_busy;
  logic [3:0]       send_valid;
  logic [3:0]       send_ready;
  logic             send_first;
  logic [63:0]      send_data;
  logic [15:0]      send_seq;
  logic [3:0][5:0]  send_free;
  logic [3:0]       txstart_valid;
  logic [3:0][15:0] txstart_seq;
  logic [3:0][7:0]  txstart_lseq;
  logic [3:0]       txstart_data;
  logic [3:0]       lost_valid;
  logic [3:0][7:0]  lost_lseq;
  logic [3:0][1:0]  lost_kind;
  logic [3:0]       resend_valid;
  logic [3:0]       resend_ready;
  logic [3:0]       resend_first;
  logic [3:0][63:0] resend_data;
  logic [3:0][15:0] resend_seq;
  logic [3:0]       recv_valid;
  logic [3:0][1:0]  recv_kind;
  logic [3:0][63:0] recv_data;
  logic [3:0][1:0]  recv_type;
  logic [3:0][5:0]  recv_session;
  logic [3:0][15:0] recv_seq;
  logic [3:0][7:0]  recv_mark_high;
  logic [3:0][7:0]  recv_mark_map;
  logic [3:0]       recv_up;
  logic [3:0]       sack_valid;
  logic [3:0][1:0]  sack_type;
  logic [3:0][5:0]  sack_session;
  logic [3:0][15:0] sack_seq;
  logic [3:0][7:0]  sack_lseq;
  logic [3:0][1:0]  sack_link;
  logic [3:0][7:0]  sack_high;
  logic [3:0][7:0]  sack_map;
  logic [3:0][15:0] sack_cum;
  logic [3:0][15:0] sack_start;
  logic [3:0][7:0]  sack_count;
  logic [3:0]       sack_busy;
  logic [3:0][3:0]  sack_rx_up;
  logic [3:0]       sack_mark_valid;
  logic [3:0][63:0] sack_missing;
  logic [15:0]      ack_cum;
  logic [15:0]      ack_start;
  logic [7:0]       ack_count;
  logic [3:0][1:0]  ack_link;
  logic [3:0][7:0]  ack_high;
  logic [3:0][7:0]  ack_map;
  logic             ack_busy;
  logic [3:0]       ack_due;
  logic [3:0][1:0]  ack_restart;
  logic [3:0]       ack_taken;
  logic [3:0][15:0] est_rtt;
  logic [3:0][15:0] est_rttvar;
  logic [3:0][7:0]  est_loss;
  logic [3:0][15:0] est_rto;
  logic [3:0]       est_valid;
  logic [3:0]       stat_rx_frame;
  logic [3:0]       stat_rx_crc_error;
  logic [3:0]       stat_rx_abort;
  logic [3:0]       stat_tx_frame;
  logic [3:0]       stat_loss;

  // Lane outputs as registered in the top
  logic [3:0]       send_ready_q;
  logic [3:0][5:0]  send_free_q;
  logic [3:0]       txstart_valid_q;
  logic [3:0][15:0] txstart_seq_q;
  logic [3:0][7:0]  txstart_lseq_q;
  logic [3:0]       txstart_data_q;
  logic [3:0]       recv_valid_q;
  logic [3:0][1:0]  recv_kind_q;
  logic [3:0][63:0] recv_data_q;
  logic [3:0][1:0]  recv_type_q;
  logic [3:0][5:0]  recv_session_q;
  logic [3:0][15:0] recv_seq_q;
  logic [3:0][7:0]  recv_mark_high_q;
  logic [3:0][7:0]  recv_mark_map_q;
  logic [3:0]       recv_up_q;
  logic [3:0]       sack_valid_q;
  logic [3:0][1:0]  sack_type_q;
  logic [3:0][5:0]  sack_session_q;
  logic [3:0][15:0] sack_seq_q;
  logic [3:0][15:0] sack_cum_q;
  logic [3:0][15:0] sack_start_q;
  logic [3:0][7:0]  sack_count_q;
  logic [3:0]       sack_busy_q;
  logic [3:0][3:0]  sack_rx_up_q;
  logic [3:0]       ack_taken_q;
  logic [3:0][15:0] est_rtt_q;
  logic [3:0]       est_valid_q;
  logic [3:0][7:0]  est_loss_q;
  logic [3:0][15:0] est_rto_q;
  logic [3:0]       stat_rx_frame_q;
  logic [3:0]       stat_rx_crc_error_q;
  logic [3:0]       stat_rx_abort_q;
  logic [3:0]       stat_tx_frame_q;
  logic [3:0]       stat_loss_q;
  logic             readback_valid;
  logic             readback_first;
  logic [63:0]      readback_data;
  logic [15:0]      readback_seq;
  logic             readback_take;
  logic             readback_open;
  logic [1:0]       readback_source;
  logic             readback_idle;
  logic [1:0]       readback_select;
  logic [3:0]       readback_waiting;
  logic             head_valid;
  logic             head_first;
  logic [15:0]      head_seq;

  // Configuration
  logic             cfg_loaded;
  logic             cfg_enable;
  logic [3:0]       cfg_link_mask;
  logic [11:0]      cfg_idle_gap;
  logic [15:0]      cfg_holdoff;
  logic [15:0]      cfg_rto_min;
  logic [7:0]       cfg_gate_idle;
  logic [5:0]       cfg_session;
  logic             wake_request;

  // Session
  logic [5:0]       peer_session;
  logic             rx_enable;
  logic             established;
  logic             peer_busy;
  logic [3:0]       peer_rx_up;
  logic             drop_valid;
  logic [3:0][5:0]  ack_restart_session;
  logic [3:0][15:0] lane_ack_start;
  logic [3:0][7:0]  lane_ack_count;
  logic             flush_request;
  logic [15:0]      flush_seq;
  logic             flush_done;
  logic             restart_event;
  logic             session_busy;
  logic             restart_pending;
  logic [15:0]      answer_seq;
  logic             session_advance;

  // Sending side
  logic [3:0]       usable;
  logic [3:0]       usable_q;
  logic [3:0]       usable_up;
  logic [3:0]       ack_valid;
  logic             new_allowed;
  logic [15:0]      next_seq;
  logic [15:0]      answer_next_seq;
  logic [15:0]      una;
  logic             window_open;
  logic             outstanding_any;
  logic             cell_ready;
  logic             dispatch;
  logic             beat_valid;
  logic             beat_take;
  logic             beat_first;
  logic [63:0]      beat_data;
  logic [15:0]      beat_seq;
  logic             segmenter_empty;
  logic             cell_closed;
  logic             alloc_valid;
  logic [12:0]      alloc_seq;
  logic [1:0]       alloc_link;
  logic             readback_pending;
  logic [1:0]       readback_lane;
  logic             readback_oldest;
  logic             check_grant;
  logic             check_refuse;
  logic             verdict_pass;
  logic             verdict_drop;
  logic             stream_done;
  logic             spray_idle;
  logic             hold;
  logic             check_request;
  logic [15:0]      check_seq;
  logic             check_done;
  logic             check_ok;
  logic             pipe_empty;
  logic             resent;
  logic             resend_idle;
  logic             event_valid;
  logic [2:0]       event_kind;
  logic [1:0]       event_link;
  logic [7:0]       event_lseq;
  logic             table_idle;
  logic             loss_event;
  logic             timeout_event;
  logic             loss_idle;
  logic [3:0]       next_held;

  // Receiving side
  logic             word_valid;
  logic [63:0]      word_data;
  logic [3:0]       word_code;
  logic [2:0]       egress_free;
  logic             egress_stalled;
  logic             egress_empty;
  logic             drop_event;
  logic             cell_out;
  logic             reorder_empty;

  // Timestamps and quiet time
  logic [3:0]       tick;
  logic [14:0]      now;
  logic [6:0]       tx_quiet;
  logic             unused_inputs;

  assign unused_inputs = ^{hburst, hprot, scan_in[19:16], est_rttvar, sack_lseq, sack_type, sack_session,
                          sack_seq, sack_map, sack_cum, sack_start, sack_count, sack_busy, sack_rx_up};

  // Select the test clock at the roots in scan
  clock_mux u_core_clock_mux (
    .clk_functional (core_clk),
    .clk_test       (test_clk),
    .select_test    (test_mode),
    .clk_out        (core_root_clk)
  );

  clock_mux u_hclk_mux (
    .clk_functional (hclk),
    .clk_test       (test_clk),
    .select_test    (test_mode),
    .clk_out        (hclk_root)
  );

  // Synchronize the core reset and pass it through one stage to the top and the lanes
  reset_sync u_core_reset_sync (
    .clk       (core_root_clk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (always_on_rst_n)
  );

  always_ff @(posedge core_gclk or negedge always_on_rst_n) begin
    if (!always_on_rst_n) begin
      core_reset_stage <= 1'b0;
    end else begin
      core_reset_stage <= 1'b1;
    end
  end

  // Hold the stage's reset inactive in scan, because the stage shifts with its chain
  assign core_rst_int_n = core_reset_stage | test_mode;

  reset_sync u_hclk_reset_sync (
    .clk       (hclk_root),
    .rst_n_in  (hresetn),
    .test_mode (test_mode),
    .rst_n_out (hrst_n)
  );

  // Gate the core clock when idle
  mte_clock_control u_clock_control (
    .clk            (core_root_clk),
    .rst_n          (always_on_rst_n),
    .test_enable    (scan_en),
    .ingress_valid  (s_axis_tvalid),
    .wake_request   (wake_request),
    .rx_busy        (rx_busy),
    .rx_rst_n       ({rx_rst_n3, rx_rst_n2, rx_rst_n1, rx_rst_n0}),
    .core_idle      (core_idle),
    .gate_idle      (cfg_gate_idle),
    .status_waiting (status_waiting),
    .header_taken   (ack_taken_q),
    .status_repeat  (status_repeat),
    .gclk           (core_gclk),
    .sleep          (sleep),
    .gated          (gated)
  );

  // Count timestamps in units of 16 core cycles
  always_ff @(posedge core_gclk or negedge core_rst_int_n) begin
    if (!core_rst_int_n) begin
      tick     <= 4'd0;
      now      <= 15'd0;
      tx_quiet <= 7'd0;
    end else begin
      tick <= tick + 4'd1;
      if (tick == 4'hF) begin
        now <= now + 15'd1;
      end
      if (txstart_valid_q != 4'd0) begin
        tx_quiet <= 7'd0;
      end else if (tx_quiet != 7'h7F) begin
        tx_quiet <= tx_quiet + 7'd1;
      end
    end
  end

  // Register every lane output ahead of any logic, except the link marks of the loss loop. The lanes sit
  // up to 4 mm away along the strip, so each path to the top's logic starts at a flop near the lane.
  always_ff @(posedge core_gclk or negedge core_rst_int_n) begin
    if (!core_rst_int_n) begin
      send_ready_q        <= 4'd0;
      send_free_q         <= '0;
      txstart_valid_q     <= 4'd0;
      txstart_seq_q       <= '0;
      txstart_lseq_q      <= '0;
      txstart_data_q      <= 4'd0;
      recv_valid_q        <= 4'd0;
      recv_kind_q         <= '0;
      recv_type_q         <= '0;
      recv_session_q      <= '0;
      recv_seq_q          <= '0;
      recv_mark_high_q    <= {4{8'hFF}};
      recv_mark_map_q     <= {4{8'hFF}};
      recv_up_q           <= 4'd0;
      sack_valid_q        <= 4'd0;
      sack_type_q         <= '0;
      sack_session_q      <= '0;
      sack_seq_q          <= '0;
      sack_cum_q          <= '0;
      sack_start_q        <= '0;
      sack_count_q        <= '0;
      sack_busy_q         <= 4'd0;
      sack_rx_up_q        <= '0;
      ack_taken_q         <= 4'd0;
      est_rtt_q           <= '0;
      est_valid_q         <= 4'd0;
      est_loss_q          <= '0;
      est_rto_q           <= '0;
      stat_rx_frame_q     <= 4'd0;
      stat_rx_crc_error_q <= 4'd0;
      stat_rx_abort_q     <= 4'd0;
      stat_tx_frame_q     <= 4'd0;
      stat_loss_q         <= 4'd0;
    end else begin
      send_ready_q        <= send_ready;
      send_free_q         <= send_free;
      txstart_valid_q     <= txstart_valid;
      txstart_seq_q       <= txstart_seq;
      txstart_lseq_q      <= txstart_lseq;
      txstart_data_q      <= txstart_data;
      recv_valid_q        <= recv_valid;
      recv_kind_q         <= recv_kind;
      recv_type_q         <= recv_type;
      recv_session_q      <= recv_session;
      recv_seq_q          <= recv_seq;
      recv_mark_high_q    <= recv_mark_high;
      recv_mark_map_q     <= recv_mark_map;
      recv_up_q           <= recv_up;
      sack_valid_q        <= sack_valid;
      sack_type_q         <= sack_type;
      sack_session_q      <= sack_session;
      sack_seq_q          <= sack_seq;
      sack_cum_q          <= sack_cum;
      sack_start_q        <= sack_start;
      sack_count_q        <= sack_count;
      sack_busy_q         <= sack_busy;
      sack_rx_up_q        <= sack_rx_up;
      ack_taken_q         <= ack_taken;
      est_rtt_q           <= est_rtt;
      est_valid_q         <= est_valid;
      est_loss_q          <= est_loss;
      est_rto_q           <= est_rto;
      stat_rx_frame_q     <= stat_rx_frame;
      stat_rx_crc_error_q <= stat_rx_crc_error;
      stat_rx_abort_q     <= stat_rx_abort;
      stat_tx_frame_q     <= stat_tx_frame;
      stat_loss_q         <= stat_loss;
    end
  end

  // Capture received words without a reset, because recv_valid_q qualifies them
  always_ff @(posedge core_gclk) begin
    recv_data_q <= recv_data;
  end

  // Form the link state a cycle after the inputs that make it. The usable links change only with a
  // receiver reset, a peer status frame or the link mask, and no latency is stated for them.
  assign usable_up   = cfg_link_mask & recv_up_q & peer_rx_up;
  assign new_allowed = established & cfg_enable & ~peer_busy & window_open & ~restart_pending;

  // Answer with the sequence after this cycle's dispatch. The drop at the next edge takes that cell with
  // the other outstanding ones, so the answer must not name it as the peer's first sequence.
  assign answer_next_seq = dispatch ? next_seq + 16'd1 : next_seq;

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      ack_valid[lane] = sack_valid_q[lane] && rx_enable && !sack_type_q[lane][1] &&
                        (sack_session_q[lane] == peer_session);
    end
  end

  // Hold off the answer for 56 cycles, the shortest round trip. A copy of 30 symbols and an answer of
  // 30 symbols take 480 ns over a link of no length, and a frame that ends sooner was sent before the
  // peer could have seen the copy.
  localparam logic [5:0] SHORTEST_ROUND_TRIP = 6'd56;

  // Count cycles since each lane last took a header
  always_ff @(posedge core_gclk or negedge core_rst_int_n) begin
    if (!core_rst_int_n) begin
      header_age <= '0;
    end else begin
      for (int lane = 0; lane < 4; lane++) begin
        if (ack_taken_q[lane]) begin
          header_age[lane] <= 6'd1;
        end else if (header_age[lane] != SHORTEST_ROUND_TRIP) begin
          header_age[lane] <= header_age[lane] + 6'd1;
        end
      end
    end
  end

  // Take a good frame of the peer session as the answer to changed flags once a round trip has passed
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      status_answer[lane] = sack_valid_q[lane] && (sack_session_q[lane] == peer_session) &&
                            (header_age[lane] == SHORTEST_ROUND_TRIP);
    end
  end

  // Carry the first sequence of a request or the answered sequence in a restart frame's SACK start, with
  // an empty block
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      case (ack_restart[lane])
        2'd2:    lane_ack_start[lane] = next_seq;
        2'd3:    lane_ack_start[lane] = answer_seq;
        default: lane_ack_start[lane] = ack_start;
      endcase
      lane_ack_count[lane] = (ack_restart[lane] != 2'd0) ? 8'd0 : ack_count;
    end
  end

  always_ff @(posedge core_gclk or negedge core_rst_int_n) begin
    if (!core_rst_int_n) begin
      usable    <= 4'd0;
      usable_q  <= 4'd0;
      core_idle <= 1'b0;
    end else begin
      usable    <= usable_up;
      usable_q  <= usable;
      core_idle <= segmenter_empty && spray_idle && readback_idle && resend_idle && table_idle && !outstanding_any &&
                   loss_idle && reorder_empty && egress_empty && (recv_valid_q == 4'd0) && (ack_due == 4'd0) &&
                   !session_busy && (tx_quiet == 7'h7F);
    end
  end

  // Registers
  mte_ahb_regs u_ahb_regs (
    .hclk               (hclk_root),
    .hresetn            (hresetn),
    .hrst_n             (hrst_n),
    .hsel               (hsel),
    .haddr              (haddr),
    .htrans             (htrans),
    .hwrite             (hwrite),
    .hsize              (hsize),
    .hwdata             (hwdata),
    .hready             (hready),
    .hreadyout          (hreadyout),
    .hresp              (hresp),
    .hrdata             (hrdata),
    .irq                (irq),
    .wake_request       (wake_request),
    .core_clk           (core_gclk),
    .core_rst_n         (core_rst_int_n),
    .core_running_async (core_reset_stage),
    .core_gated         (gated),
    .established        (established),
    .usable             (usable),
    .rx_up              (recv_up_q),
    .event_loss         (loss_event),
    .event_link_down    (|(usable_q & ~usable)),
    .event_link_up      (|(~usable_q & usable)),
    .event_timeout      (timeout_event),
    .event_restart      (restart_event),
    .session_advance    (session_advance),
    .lane_tx_frame      (stat_tx_frame_q),
    .lane_rx_frame      (stat_rx_frame_q),
    .lane_rx_error      (stat_rx_crc_error_q | stat_rx_abort_q),
    .lane_loss          (stat_loss_q),
    .lane_rtt           (est_rtt_q),
    .lane_loss_estimate (est_loss_q),
    .count_cell_in      (cell_closed),
    .count_cell_out     (cell_out),
    .count_resend       (resent),
    .count_timeout      (timeout_event),
    .count_drop         (drop_event),
    .cfg_loaded         (cfg_loaded),
    .cfg_enable         (cfg_enable),
    .cfg_link_mask      (cfg_link_mask),
    .cfg_idle_gap       (cfg_idle_gap),
    .cfg_holdoff        (cfg_holdoff),
    .cfg_rto_min        (cfg_rto_min),
    .cfg_gate_idle      (cfg_gate_idle),
    .cfg_session        (cfg_session)
  );

  // Session
  mte_session u_session (
    .clk                 (core_gclk),
    .rst_n               (core_rst_int_n),
    .cfg_loaded          (cfg_loaded),
    .cfg_session         (cfg_session),
    .cfg_holdoff         (cfg_holdoff),
    .cfg_link_mask       (cfg_link_mask),
    .recv_up             (recv_up_q),
    .sack_valid          (sack_valid_q),
    .sack_type           (sack_type_q),
    .sack_session        (sack_session_q),
    .sack_seq            (sack_seq_q),
    .sack_cum            ({sack_cum_q[3][5:0], sack_cum_q[2][5:0], sack_cum_q[1][5:0], sack_cum_q[0][5:0]}),
    .sack_busy           (sack_busy_q),
    .sack_rx_up          (sack_rx_up_q),
    .ack_taken           (ack_taken_q),
    .txstart_data        (txstart_data_q),
    .next_seq            (answer_next_seq),
    .peer_session        (peer_session),
    .rx_enable           (rx_enable),
    .established         (established),
    .peer_busy           (peer_busy),
    .peer_rx_up          (peer_rx_up),
    .ack_restart         (ack_restart),
    .ack_restart_session (ack_restart_session),
    .answer_seq          (answer_seq),
    .session_advance     (session_advance),
    .drop_valid          (drop_valid),
    .flush_request       (flush_request),
    .flush_seq           (flush_seq),
    .flush_done          (flush_done),
    .restart_event       (restart_event),
    .restart_pending     (restart_pending),
    .busy                (session_busy)
  );

  // Ingress
  mte_segmenter u_segmenter (
    .clk           (core_gclk),
    .rst_n         (core_rst_int_n),
    .enable        (cfg_enable & cfg_loaded),
    .sleep         (sleep),
    .idle_gap      (cfg_idle_gap),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tkeep  (s_axis_tkeep),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .cell_ready    (cell_ready),
    .dispatch      (dispatch),
    .beat_valid    (beat_valid),
    .beat_take     (beat_take),
    .beat_first    (beat_first),
    .beat_data     (beat_data),
    .beat_seq      (beat_seq),
    .next_seq      (next_seq),
    .empty         (segmenter_empty),
    .cell_closed   (cell_closed)
  );

  // Link choice and dispatch
  mte_spray u_spray (
    .clk              (core_gclk),
    .rst_n            (core_rst_int_n),
    .send_free        (send_free_q),
    .est_rtt          (est_rtt_q),
    .est_valid        (est_valid_q),
    .started          (txstart_valid_q & txstart_data_q),
    .usable           (usable),
    .next_held        (next_held),
    .new_allowed      (new_allowed),
    .cell_ready       (cell_ready),
    .dispatch         (dispatch),
    .beat_valid       (beat_valid),
    .beat_take        (beat_take),
    .beat_first       (beat_first),
    .beat_data        (beat_data),
    .beat_seq         (beat_seq),
    .next_seq         (next_seq[12:0]),
    .alloc_valid      (alloc_valid),
    .alloc_seq        (alloc_seq),
    .alloc_link       (alloc_link),
    .readback_pending (readback_pending),
    .readback_lane    (readback_lane),
    .readback_oldest  (readback_oldest),
    .check_grant      (check_grant),
    .check_refuse     (check_refuse),
    .verdict_pass     (verdict_pass),
    .verdict_drop     (verdict_drop),
    .stream_done      (stream_done),
    .readback_valid   (readback_valid),
    .readback_first   (readback_first),
    .readback_data    (readback_data),
    .readback_seq     (readback_seq),
    .readback_take    (readback_take),
    .readback_open    (readback_open),
    .readback_source  (readback_source),
    .send_valid       (send_valid),
    .send_taken       (send_ready_q),
    .send_first       (send_first),
    .send_data        (send_data),
    .send_seq         (send_seq),
    .idle             (spray_idle)
  );

  // Outstanding sequences
  mte_seq_table u_seq_table (
    .clk             (core_gclk),
    .rst_n           (core_rst_int_n),
    .next_seq        (next_seq),
    .una             (una),
    .window_open     (window_open),
    .outstanding_any (outstanding_any),
    .drop_valid      (drop_valid),
    .alloc_valid     (alloc_valid),
    .alloc_seq       (alloc_seq),
    .alloc_link      (alloc_link),
    .ack_valid       (ack_valid),
    .ack_cum         (sack_cum_q),
    .ack_start       (sack_start_q),
    .ack_count       (sack_count_q),
    .txstart_valid   (txstart_valid_q),
    .txstart_seq     (txstart_seq_q),
    .txstart_lseq    (txstart_lseq_q),
    .txstart_data    (txstart_data_q),
    .now             (now),
    .rto             (est_rto_q),
    .usable          (usable),
    .hold            (hold),
    .check_request   (check_request),
    .check_seq       (check_seq),
    .check_link      (readback_lane),
    .check_done      (check_done),
    .check_ok        (check_ok),
    .pipe_empty      (pipe_empty),
    .event_valid     (event_valid),
    .event_kind      (event_kind),
    .event_link      (event_link),
    .event_lseq      (event_lseq),
    .idle            (table_idle)
  );

  // Loss detection
  mte_loss_detect u_loss_detect (
    .clk           (core_gclk),
    .rst_n         (core_rst_int_n),
    .sack_mark_valid (sack_mark_valid),
    .sack_link       (sack_link),
    .sack_high       (sack_high),
    .sack_missing    (sack_missing),
    .rx_enable     (rx_enable),
    .event_valid   (event_valid),
    .event_kind    (event_kind),
    .event_link    (event_link),
    .event_lseq    (event_lseq),
    .usable        (usable),
    .drop_valid    (drop_valid),
    .marks_clear   (restart_event),
    .lost_valid    (lost_valid),
    .lost_lseq     (lost_lseq),
    .lost_kind     (lost_kind),
    .next_held     (next_held),
    .loss_event    (loss_event),
    .timeout_event (timeout_event),
    .idle          (loss_idle)
  );

  // Cells read back by the lanes
  mte_readback_buffer u_readback_buffer (
    .clk          (core_gclk),
    .rst_n        (core_rst_int_n),
    .resend_valid (resend_valid),
    .resend_first (resend_first),
    .resend_data  (resend_data),
    .resend_seq   (resend_seq),
    .resend_ready (resend_ready),
    .select       (readback_select),
    .lane_waiting (readback_waiting),
    .head_valid   (head_valid),
    .head_first   (head_first),
    .head_seq     (head_seq),
    .open         (readback_open),
    .source       (readback_source),
    .out_valid    (readback_valid),
    .out_first    (readback_first),
    .out_data     (readback_data),
    .out_seq      (readback_seq),
    .out_take     (readback_take),
    .idle         (readback_idle)
  );

  // Resend
  mte_resend u_resend (
    .clk              (core_gclk),
    .rst_n            (core_rst_int_n),
    .head_select      (readback_select),
    .lane_waiting     (readback_waiting),
    .head_valid       (head_valid),
    .head_first       (head_first),
    .head_seq         (head_seq),
    .una              (una),
    .readback_pending (readback_pending),
    .readback_lane    (readback_lane),
    .readback_oldest  (readback_oldest),
    .check_grant      (check_grant),
    .check_refuse     (check_refuse),
    .verdict_pass     (verdict_pass),
    .verdict_drop     (verdict_drop),
    .stream_done      (stream_done),
    .hold             (hold),
    .check_request    (check_request),
    .check_seq        (check_seq),
    .check_done       (check_done),
    .check_ok         (check_ok),
    .pipe_empty       (pipe_empty),
    .resent           (resent),
    .idle             (resend_idle)
  );

  // Reorder buffer
  mte_reorder u_reorder (
    .clk            (core_gclk),
    .rst_n          (core_rst_int_n),
    .recv_valid     (recv_valid_q),
    .recv_kind      (recv_kind_q),
    .recv_data      (recv_data_q),
    .recv_type      (recv_type_q),
    .recv_session   (recv_session_q),
    .recv_seq       (recv_seq_q),
    .recv_mark_high (recv_mark_high_q),
    .recv_mark_map  (recv_mark_map_q),
    .recv_up        (recv_up_q),
    .answer_valid   (status_answer),
    .usable         (usable),
    .link_mask      (cfg_link_mask),
    .announce       (restart_event),
    .peer_session   (peer_session),
    .rx_enable      (rx_enable),
    .flush_request  (flush_request),
    .flush_seq      (flush_seq),
    .flush_done     (flush_done),
    .ack_taken      (ack_taken_q),
    .ack_cum        (ack_cum),
    .ack_start      (ack_start),
    .ack_count      (ack_count),
    .ack_link       (ack_link),
    .ack_high       (ack_high),
    .ack_map        (ack_map),
    .ack_busy       (ack_busy),
    .ack_due        (ack_due),
    .status_repeat  (status_repeat),
    .status_waiting (status_waiting),
    .word_valid     (word_valid),
    .word_data      (word_data),
    .word_code      (word_code),
    .egress_free    (egress_free),
    .egress_stalled (egress_stalled),
    .drop_event     (drop_event),
    .cell_out       (cell_out),
    .empty          (reorder_empty)
  );

  // Egress
  mte_egress u_egress (
    .clk           (core_gclk),
    .rst_n         (core_rst_int_n),
    .word_valid    (word_valid),
    .word_data     (word_data),
    .word_code     (word_code),
    .free          (egress_free),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tkeep  (m_axis_tkeep),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .stalled       (egress_stalled),
    .empty         (egress_empty)
  );

  // Lane 0
  mte_lane u_lane0 (
    .rx_clk              (rx_clk0),
    .rx_rst_n            (rx_rst_n0),
    .rx_data             (rx_data0),
    .rx_k                (rx_k0),
    .tx_data             (tx_data0),
    .tx_k                (tx_k0),
    .tx_valid            (tx_valid0),
    .tx_ready            (tx_ready0),
    .core_clk            (core_gclk),
    .core_rst_n          (core_rst_int_n),
    .test_clk            (test_clk),
    .test_mode           (test_mode),
    .scan_en             (scan_en),
    .scan_in             (scan_in[3:0]),
    .scan_out            (scan_out[3:0]),
    .send_valid          (send_valid[0]),
    .send_ready          (send_ready[0]),
    .send_first          (send_first),
    .send_data           (send_data),
    .send_seq            (send_seq),
    .send_free           (send_free[0]),
    .txstart_valid       (txstart_valid[0]),
    .txstart_seq         (txstart_seq[0]),
    .txstart_lseq        (txstart_lseq[0]),
    .txstart_data        (txstart_data[0]),
    .lost_valid          (lost_valid[0]),
    .lost_lseq           (lost_lseq[0]),
    .lost_kind           (lost_kind[0]),
    .resend_valid        (resend_valid[0]),
    .resend_ready        (resend_ready[0]),
    .resend_first        (resend_first[0]),
    .resend_data         (resend_data[0]),
    .resend_seq          (resend_seq[0]),
    .recv_valid          (recv_valid[0]),
    .recv_kind           (recv_kind[0]),
    .recv_data           (recv_data[0]),
    .recv_type           (recv_type[0]),
    .recv_session        (recv_session[0]),
    .recv_seq            (recv_seq[0]),
    .recv_mark_high      (recv_mark_high[0]),
    .recv_mark_map       (recv_mark_map[0]),
    .recv_up             (recv_up[0]),
    .sack_valid          (sack_valid[0]),
    .sack_type           (sack_type[0]),
    .sack_session        (sack_session[0]),
    .sack_seq            (sack_seq[0]),
    .sack_lseq           (sack_lseq[0]),
    .sack_link           (sack_link[0]),
    .sack_high           (sack_high[0]),
    .sack_map            (sack_map[0]),
    .sack_cum            (sack_cum[0]),
    .sack_start          (sack_start[0]),
    .sack_count          (sack_count[0]),
    .sack_busy           (sack_busy[0]),
    .sack_rx_up          (sack_rx_up[0]),
    .sack_peer_session   (peer_session),
    .sack_mark_valid     (sack_mark_valid[0]),
    .sack_missing        (sack_missing[0]),
    .ack_session         (cfg_session),
    .ack_cum             (ack_cum),
    .ack_start           (lane_ack_start[0]),
    .ack_count           (lane_ack_count[0]),
    .ack_link            (ack_link[0]),
    .ack_high            (ack_high[0]),
    .ack_map             (ack_map[0]),
    .ack_rx_up           (recv_up_q),
    .ack_busy            (ack_busy),
    .ack_due             (ack_due[0]),
    .ack_restart         (ack_restart[0]),
    .ack_restart_session (ack_restart_session[0]),
    .ack_taken           (ack_taken[0]),
    .est_rtt             (est_rtt[0]),
    .est_rttvar          (est_rttvar[0]),
    .est_loss            (est_loss[0]),
    .est_rto             (est_rto[0]),
    .est_valid           (est_valid[0]),
    .cfg_enable          (cfg_enable),
    .cfg_rto_min         (cfg_rto_min),
    .cfg_gain_shift      (3'd3),
    .stat_rx_frame       (stat_rx_frame[0]),
    .stat_rx_crc_error   (stat_rx_crc_error[0]),
    .stat_rx_abort       (stat_rx_abort[0]),
    .stat_tx_frame       (stat_tx_frame[0]),
    .stat_loss           (stat_loss[0]),
    .rx_busy             (rx_busy[0])
  );

  // Lane 1
  mte_lane u_lane1 (
    .rx_clk              (rx_clk1),
    .rx_rst_n            (rx_rst_n1),
    .rx_data             (rx_data1),
    .rx_k                (rx_k1),
    .tx_data             (tx_data1),
    .tx_k                (tx_k1),
    .tx_valid            (tx_valid1),
    .tx_ready            (tx_ready1),
    .core_clk            (core_gclk),
    .core_rst_n          (core_rst_int_n),
    .test_clk            (test_clk),
    .test_mode           (test_mode),
    .scan_en             (scan_en),
    .scan_in             (scan_in[7:4]),
    .scan_out            (scan_out[7:4]),
    .send_valid          (send_valid[1]),
    .send_ready          (send_ready[1]),
    .send_first          (send_first),
    .send_data           (send_data),
    .send_seq            (send_seq),
    .send_free           (send_free[1]),
    .txstart_valid       (txstart_valid[1]),
    .txstart_seq         (txstart_seq[1]),
    .txstart_lseq        (txstart_lseq[1]),
    .txstart_data        (txstart_data[1]),
    .lost_valid          (lost_valid[1]),
    .lost_lseq           (lost_lseq[1]),
    .lost_kind           (lost_kind[1]),
    .resend_valid        (resend_valid[1]),
    .resend_ready        (resend_ready[1]),
    .resend_first        (resend_first[1]),
    .resend_data         (resend_data[1]),
    .resend_seq          (resend_seq[1]),
    .recv_valid          (recv_valid[1]),
    .recv_kind           (recv_kind[1]),
    .recv_data           (recv_data[1]),
    .recv_type           (recv_type[1]),
    .recv_session        (recv_session[1]),
    .recv_seq            (recv_seq[1]),
    .recv_mark_high      (recv_mark_high[1]),
    .recv_mark_map       (recv_mark_map[1]),
    .recv_up             (recv_up[1]),
    .sack_valid          (sack_valid[1]),
    .sack_type           (sack_type[1]),
    .sack_session        (sack_session[1]),
    .sack_seq            (sack_seq[1]),
    .sack_lseq           (sack_lseq[1]),
    .sack_link           (sack_link[1]),
    .sack_high           (sack_high[1]),
    .sack_map            (sack_map[1]),
    .sack_cum            (sack_cum[1]),
    .sack_start          (sack_start[1]),
    .sack_count          (sack_count[1]),
    .sack_busy           (sack_busy[1]),
    .sack_rx_up          (sack_rx_up[1]),
    .sack_peer_session   (peer_session),
    .sack_mark_valid     (sack_mark_valid[1]),
    .sack_missing        (sack_missing[1]),
    .ack_session         (cfg_session),
    .ack_cum             (ack_cum),
    .ack_start           (lane_ack_start[1]),
    .ack_count           (lane_ack_count[1]),
    .ack_link            (ack_link[1]),
    .ack_high            (ack_high[1]),
    .ack_map             (ack_map[1]),
    .ack_rx_up           (recv_up_q),
    .ack_busy            (ack_busy),
    .ack_due             (ack_due[1]),
    .ack_restart         (ack_restart[1]),
    .ack_restart_session (ack_restart_session[1]),
    .ack_taken           (ack_taken[1]),
    .est_rtt             (est_rtt[1]),
    .est_rttvar          (est_rttvar[1]),
    .est_loss            (est_loss[1]),
    .est_rto             (est_rto[1]),
    .est_valid           (est_valid[1]),
    .cfg_enable          (cfg_enable),
    .cfg_rto_min         (cfg_rto_min),
    .cfg_gain_shift      (3'd3),
    .stat_rx_frame       (stat_rx_frame[1]),
    .stat_rx_crc_error   (stat_rx_crc_error[1]),
    .stat_rx_abort       (stat_rx_abort[1]),
    .stat_tx_frame       (stat_tx_frame[1]),
    .stat_loss           (stat_loss[1]),
    .rx_busy             (rx_busy[1])
  );

  // Lane 2
  mte_lane u_lane2 (
    .rx_clk              (rx_clk2),
    .rx_rst_n            (rx_rst_n2),
    .rx_data             (rx_data2),
    .rx_k                (rx_k2),
    .tx_data             (tx_data2),
    .tx_k                (tx_k2),
    .tx_valid            (tx_valid2),
    .tx_ready            (tx_ready2),
    .core_clk            (core_gclk),
    .core_rst_n          (core_rst_int_n),
    .test_clk            (test_clk),
    .test_mode           (test_mode),
    .scan_en             (scan_en),
    .scan_in             (scan_in[11:8]),
    .scan_out            (scan_out[11:8]),
    .send_valid          (send_valid[2]),
    .send_ready          (send_ready[2]),
    .send_first          (send_first),
    .send_data           (send_data),
    .send_seq            (send_seq),
    .send_free           (send_free[2]),
    .txstart_valid       (txstart_valid[2]),
    .txstart_seq         (txstart_seq[2]),
    .txstart_lseq        (txstart_lseq[2]),
    .txstart_data        (txstart_data[2]),
    .lost_valid          (lost_valid[2]),
    .lost_lseq           (lost_lseq[2]),
    .lost_kind           (lost_kind[2]),
    .resend_valid        (resend_valid[2]),
    .resend_ready        (resend_ready[2]),
    .resend_first        (resend_first[2]),
    .resend_data         (resend_data[2]),
    .resend_seq          (resend_seq[2]),
    .recv_valid          (recv_valid[2]),
    .recv_kind           (recv_kind[2]),
    .recv_data           (recv_data[2]),
    .recv_type           (recv_type[2]),
    .recv_session        (recv_session[2]),
    .recv_seq            (recv_seq[2]),
    .recv_mark_high      (recv_mark_high[2]),
    .recv_mark_map       (recv_mark_map[2]),
    .recv_up             (recv_up[2]),
    .sack_valid          (sack_valid[2]),
    .sack_type           (sack_type[2]),
    .sack_session        (sack_session[2]),
    .sack_seq            (sack_seq[2]),
    .sack_lseq           (sack_lseq[2]),
    .sack_link           (sack_link[2]),
    .sack_high           (sack_high[2]),
    .sack_map            (sack_map[2]),
    .sack_cum            (sack_cum[2]),
    .sack_start          (sack_start[2]),
    .sack_count          (sack_count[2]),
    .sack_busy           (sack_busy[2]),
    .sack_rx_up          (sack_rx_up[2]),
    .sack_peer_session   (peer_session),
    .sack_mark_valid     (sack_mark_valid[2]),
    .sack_missing        (sack_missing[2]),
    .ack_session         (cfg_session),
    .ack_cum             (ack_cum),
    .ack_start           (lane_ack_start[2]),
    .ack_count           (lane_ack_count[2]),
    .ack_link            (ack_link[2]),
    .ack_high            (ack_high[2]),
    .ack_map             (ack_map[2]),
    .ack_rx_up           (recv_up_q),
    .ack_busy            (ack_busy),
    .ack_due             (ack_due[2]),
    .ack_restart         (ack_restart[2]),
    .ack_restart_session (ack_restart_session[2]),
    .ack_taken           (ack_taken[2]),
    .est_rtt             (est_rtt[2]),
    .est_rttvar          (est_rttvar[2]),
    .est_loss            (est_loss[2]),
    .est_rto             (est_rto[2]),
    .est_valid           (est_valid[2]),
    .cfg_enable          (cfg_enable),
    .cfg_rto_min         (cfg_rto_min),
    .cfg_gain_shift      (3'd3),
    .stat_rx_frame       (stat_rx_frame[2]),
    .stat_rx_crc_error   (stat_rx_crc_error[2]),
    .stat_rx_abort       (stat_rx_abort[2]),
    .stat_tx_frame       (stat_tx_frame[2]),
    .stat_loss           (stat_loss[2]),
    .rx_busy             (rx_busy[2])
  );

  // Lane 3
  mte_lane u_lane3 (
    .rx_clk              (rx_clk3),
    .rx_rst_n            (rx_rst_n3),
    .rx_data             (rx_data3),
    .rx_k                (rx_k3),
    .tx_data             (tx_data3),
    .tx_k                (tx_k3),
    .tx_valid            (tx_valid3),
    .tx_ready            (tx_ready3),
    .core_clk            (core_gclk),
    .core_rst_n          (core_rst_int_n),
    .test_clk            (test_clk),
    .test_mode           (test_mode),
    .scan_en             (scan_en),
    .scan_in             (scan_in[15:12]),
    .scan_out            (scan_out[15:12]),
    .send_valid          (send_valid[3]),
    .send_ready          (send_ready[3]),
    .send_first          (send_first),
    .send_data           (send_data),
    .send_seq            (send_seq),
    .send_free           (send_free[3]),
    .txstart_valid       (txstart_valid[3]),
    .txstart_seq         (txstart_seq[3]),
    .txstart_lseq        (txstart_lseq[3]),
    .txstart_data        (txstart_data[3]),
    .lost_valid          (lost_valid[3]),
    .lost_lseq           (lost_lseq[3]),
    .lost_kind           (lost_kind[3]),
    .resend_valid        (resend_valid[3]),
    .resend_ready        (resend_ready[3]),
    .resend_first        (resend_first[3]),
    .resend_data         (resend_data[3]),
    .resend_seq          (resend_seq[3]),
    .recv_valid          (recv_valid[3]),
    .recv_kind           (recv_kind[3]),
    .recv_data           (recv_data[3]),
    .recv_type           (recv_type[3]),
    .recv_session        (recv_session[3]),
    .recv_seq            (recv_seq[3]),
    .recv_mark_high      (recv_mark_high[3]),
    .recv_mark_map       (recv_mark_map[3]),
    .recv_up             (recv_up[3]),
    .sack_valid          (sack_valid[3]),
    .sack_type           (sack_type[3]),
    .sack_session        (sack_session[3]),
    .sack_seq            (sack_seq[3]),
    .sack_lseq           (sack_lseq[3]),
    .sack_link           (sack_link[3]),
    .sack_high           (sack_high[3]),
    .sack_map            (sack_map[3]),
    .sack_cum            (sack_cum[3]),
    .sack_start          (sack_start[3]),
    .sack_count          (sack_count[3]),
    .sack_busy           (sack_busy[3]),
    .sack_rx_up          (sack_rx_up[3]),
    .sack_peer_session   (peer_session),
    .sack_mark_valid     (sack_mark_valid[3]),
    .sack_missing        (sack_missing[3]),
    .ack_session         (cfg_session),
    .ack_cum             (ack_cum),
    .ack_start           (lane_ack_start[3]),
    .ack_count           (lane_ack_count[3]),
    .ack_link            (ack_link[3]),
    .ack_high            (ack_high[3]),
    .ack_map             (ack_map[3]),
    .ack_rx_up           (recv_up_q),
    .ack_busy            (ack_busy),
    .ack_due             (ack_due[3]),
    .ack_restart         (ack_restart[3]),
    .ack_restart_session (ack_restart_session[3]),
    .ack_taken           (ack_taken[3]),
    .est_rtt             (est_rtt[3]),
    .est_rttvar          (est_rttvar[3]),
    .est_loss            (est_loss[3]),
    .est_rto             (est_rto[3]),
    .est_valid           (est_valid[3]),
    .cfg_enable          (cfg_enable),
    .cfg_rto_min         (cfg_rto_min),
    .cfg_gain_shift      (3'd3),
    .stat_rx_frame       (stat_rx_frame[3]),
    .stat_rx_crc_error   (stat_rx_crc_error[3]),
    .stat_rx_abort       (stat_rx_abort[3]),
    .stat_tx_frame       (stat_tx_frame[3]),
    .stat_loss           (stat_loss[3]),
    .rx_busy             (rx_busy[3])
  );

  // Leave the top's own chains to scan insertion
  assign scan_out[19:16] = 4'd0;

endmodule
