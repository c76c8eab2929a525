// Lane partition testbench

module mte_lane_tb;

  import mte_lane_tb_pkg::*;

  // Limits from the specification
  localparam real LATENCY_LIMIT_NS = 58.55;
  localparam real RX_INPUT_DELAY_NS = 3.2;
  localparam int CORE_RESET_CYCLES = 16;
  localparam int RX_RESET_CYCLES = 8;
  localparam int FREE_RISE_CYCLES = 4;
  localparam int ACK_SAMPLE_SPACING = 15;
  localparam int LSEQ_WINDOW = 64;
  localparam logic [15:0] RTO_BEFORE_SAMPLE = 16'd4096;

  // Bench margins
  localparam int RX_SURE_EDGES = 8;
  localparam int CUT_CLOSE_CYCLES = 8;
  localparam real CUT_WINDOW_NS = 120.0;
  localparam int MISS_LIMIT = 100;
  localparam real WATCHDOG_NS = 8.0e6;

  // Run settings
  string test_name;
  real core_period_ns;
  real rx_period_ns;
  real rx_phase_ns;
  int unsigned seed;
  int miss_limit;
  bit run_done;

  // Lane ports
  logic        rx_clk;
  logic        rx_rst_n;
  logic [7:0]  rx_data;
  logic        rx_k;
  logic [15:0] tx_data;
  logic [1:0]  tx_k;
  logic        tx_valid;
  logic        tx_ready;
  logic        core_clk;
  logic        core_rst_n;
  logic        test_clk;
  logic        test_mode;
  logic        scan_en;
  logic [3:0]  scan_in;
  logic [3:0]  scan_out;
  logic        send_valid;
  logic        send_ready;
  logic        send_first;
  logic [63:0] send_data;
  logic [15:0] send_seq;
  logic [5:0]  send_free;
  logic        txstart_valid;
  logic [15:0] txstart_seq;
  logic [7:0]  txstart_lseq;
  logic        txstart_data;
  logic        lost_valid;
  logic [7:0]  lost_lseq;
  logic [1:0]  lost_kind;
  logic        resend_valid;
  logic        resend_ready;
  logic        resend_first;
  logic [63:0] resend_data;
  logic [15:0] resend_seq;
  logic        recv_valid;
  logic [1:0]  recv_kind;
  logic [63:0] recv_data;
  logic [1:0]  recv_type;
  logic [5:0]  recv_session;
  logic [15:0] recv_seq;
  logic [7:0]  recv_mark_high;
  logic [7:0]  recv_mark_map;
  logic        recv_up;
  logic        sack_valid;
  logic [1:0]  sack_type;
  logic [5:0]  sack_session;
  logic [15:0] sack_seq;
  logic [7:0]  sack_lseq;
  logic [1:0]  sack_link;
  logic [7:0]  sack_high;
  logic [7:0]  sack_map;
  logic [15:0] sack_cum;
  logic [15:0] sack_start;
  logic [7:0]  sack_count;
  logic        sack_busy;
  logic [3:0]  sack_rx_up;
  logic [5:0]  sack_peer_session;
  logic        sack_mark_valid;
  logic [63:0] sack_missing;
  logic [5:0]  ack_session;
  logic [15:0] ack_cum;
  logic [15:0] ack_start;
  logic [7:0]  ack_count;
  logic [1:0]  ack_link;
  logic [7:0]  ack_high;
  logic [7:0]  ack_map;
  logic [3:0]  ack_rx_up;
  logic        ack_busy;
  logic        ack_due;
  logic [1:0]  ack_restart;
  logic [5:0]  ack_restart_session;
  logic        ack_taken;
  logic [15:0] est_rtt;
  logic [15:0] est_rttvar;
  logic [7:0]  est_loss;
  logic [15:0] est_rto;
  logic        est_valid;
  logic        cfg_enable;
  logic [15:0] cfg_rto_min;
  logic [2:0]  cfg_gain_shift;
  logic        stat_rx_frame;
  logic        stat_rx_crc_error;
  logic        stat_rx_abort;
  logic        stat_tx_frame;
  logic        stat_loss;
  logic        rx_busy;

  mte_lane dut (
    .rx_clk              (rx_clk),
    .rx_rst_n            (rx_rst_n),
    .rx_data             (rx_data),
    .rx_k                (rx_k),
    .tx_data             (tx_data),
    .tx_k                (tx_k),
    .tx_valid            (tx_valid),
    .tx_ready            (tx_ready),
    .core_clk            (core_clk),
    .core_rst_n          (core_rst_n),
    .test_clk            (test_clk),
    .test_mode           (test_mode),
    .scan_en             (scan_en),
    .scan_in             (scan_in),
    .scan_out            (scan_out),
    .send_valid          (send_valid),
    .send_ready          (send_ready),
    .send_first          (send_first),
    .send_data           (send_data),
    .send_seq            (send_seq),
    .send_free           (send_free),
    .txstart_valid       (txstart_valid),
    .txstart_seq         (txstart_seq),
    .txstart_lseq        (txstart_lseq),
    .txstart_data        (txstart_data),
    .lost_valid          (lost_valid),
    .lost_lseq           (lost_lseq),
    .lost_kind           (lost_kind),
    .resend_valid        (resend_valid),
    .resend_ready        (resend_ready),
    .resend_first        (resend_first),
    .resend_data         (resend_data),
    .resend_seq          (resend_seq),
    .recv_valid          (recv_valid),
    .recv_kind           (recv_kind),
    .recv_data           (recv_data),
    .recv_type           (recv_type),
    .recv_session        (recv_session),
    .recv_seq            (recv_seq),
    .recv_mark_high      (recv_mark_high),
    .recv_mark_map       (recv_mark_map),
    .recv_up             (recv_up),
    .sack_valid          (sack_valid),
    .sack_type           (sack_type),
    .sack_session        (sack_session),
    .sack_seq            (sack_seq),
    .sack_lseq           (sack_lseq),
    .sack_link           (sack_link),
    .sack_high           (sack_high),
    .sack_map            (sack_map),
    .sack_cum            (sack_cum),
    .sack_start          (sack_start),
    .sack_count          (sack_count),
    .sack_busy           (sack_busy),
    .sack_rx_up          (sack_rx_up),
    .sack_peer_session   (sack_peer_session),
    .sack_mark_valid     (sack_mark_valid),
    .sack_missing        (sack_missing),
    .ack_session         (ack_session),
    .ack_cum             (ack_cum),
    .ack_start           (ack_start),
    .ack_count           (ack_count),
    .ack_link            (ack_link),
    .ack_high            (ack_high),
    .ack_map             (ack_map),
    .ack_rx_up           (ack_rx_up),
    .ack_busy            (ack_busy),
    .ack_due             (ack_due),
    .ack_restart         (ack_restart),
    .ack_restart_session (ack_restart_session),
    .ack_taken           (ack_taken),
    .est_rtt             (est_rtt),
    .est_rttvar          (est_rttvar),
    .est_loss            (est_loss),
    .est_rto             (est_rto),
    .est_valid           (est_valid),
    .cfg_enable          (cfg_enable),
    .cfg_rto_min         (cfg_rto_min),
    .cfg_gain_shift      (cfg_gain_shift),
    .stat_rx_frame       (stat_rx_frame),
    .stat_rx_crc_error   (stat_rx_crc_error),
    .stat_rx_abort       (stat_rx_abort),
    .stat_tx_frame       (stat_tx_frame),
    .stat_loss           (stat_loss),
    .rx_busy             (rx_busy)
  );

  // Reporting

  function automatic void note(input string text);
    bench_log::note(text);
  endfunction

  function automatic void finish_run();
    run_done = 1'b1;
    bench_log::finish();
  endfunction

  function automatic void miss(input string text);
    bench_log::miss(text);
  endfunction

  // Report a check that repeats every cycle once per episode
  longint quiet_until [string];

  function automatic void miss_episode(input string key, input string text);
    if (quiet_until.exists(key) && core_cycle < quiet_until[key]) begin
      quiet_until[key] = core_cycle + 64;
      return;
    end
    quiet_until[key] = core_cycle + 64;
    miss(text);
  endfunction

  // Clocks

  realtime core_edge_time;
  longint core_cycle;
  longint rx_edge_count;

  task automatic core_clock_loop();
    real next_edge;
    next_edge = 0.0;
    forever begin
      next_edge = next_edge + core_period_ns / 2.0;
      #(next_edge - $realtime);
      core_clk = ~core_clk;
    end
  endtask

  task automatic rx_clock_loop();
    real next_edge;
    next_edge = rx_phase_ns;
    forever begin
      #(next_edge - $realtime);
      rx_clk = ~rx_clk;
      next_edge = next_edge + rx_period_ns / 2.0;
    end
  endtask

  always @(posedge core_clk) begin
    core_edge_time = $realtime;
    core_cycle = core_cycle + 1;
  end

  // Receive side: symbol source, loopback line and reference receiver

  typedef struct {
    int          frame;
    logic [1:0]  kind;
    logic [63:0] data;
    logic [1:0]  frame_type;
    logic [5:0]  session;
    logic [15:0] seq;
    realtime     last_byte;
    bit          overdue_reported;
  } beat_t;

  logic [8:0] rx_queue [$];
  logic [8:0] rx_pin;
  bit loopback_on;
  int loop_delay_symbols;
  logic [8:0] line_fifo [$];
  logic [8:0] line_delay [$];

  // Reference receiver
  bit ref_in_frame;
  logic [7:0] ref_bytes [$];
  int ref_expected_bytes;
  int ref_frame;
  int ref_next_frame;
  header_t ref_header;
  bit ref_have_header;
  longint ref_sof_edge;
  longint ref_end_edge;
  longint rx_release_edge;
  bit rx_released_once;
  int first_sof_taken;
  bit core_cut_active;

  beat_t expect_beats [$];
  header_t frame_header [int];
  bit frame_cut [int];
  bit frame_optional [int];
  int frame_release_offset [int];
  bit frame_has_header [int];
  int frame_outcome [int];
  realtime frame_end_time [int];
  int ref_good;
  int ref_crc_errors;
  int ref_aborts;
  int cut_frames;

  function automatic logic [8:0] next_rx_symbol();
    logic [8:0] symbol;
    if (loopback_on) begin
      symbol = (line_fifo.size() > 0) ? line_fifo.pop_front() : SYM_IDLE;
      line_delay.push_back(symbol);
      if (line_delay.size() > loop_delay_symbols) begin
        return line_delay.pop_front();
      end
      return SYM_IDLE;
    end
    if (rx_queue.size() > 0) begin
      return rx_queue.pop_front();
    end
    return SYM_IDLE;
  endfunction

  function automatic void ref_push_beat(input logic [1:0] kind, input logic [63:0] data, input realtime last_byte);
    beat_t beat;
    beat.frame = ref_frame;
    beat.kind = kind;
    beat.data = data;
    beat.frame_type = ref_header.frame_type;
    beat.session = ref_header.session;
    beat.seq = ref_header.seq;
    beat.last_byte = last_byte;
    beat.overdue_reported = 1'b0;
    expect_beats.push_back(beat);
  endfunction

  function automatic void ref_start(input realtime when);
    ref_in_frame = 1'b1;
    ref_bytes.delete();
    ref_expected_bytes = 0;
    ref_have_header = 1'b0;
    ref_header = '0;
    ref_frame = ref_next_frame;
    ref_next_frame++;
    ref_sof_edge = rx_edge_count;
    frame_cut[ref_frame] = core_cut_active;
    frame_optional[ref_frame] = (rx_edge_count - rx_release_edge) < RX_SURE_EDGES;
    frame_release_offset[ref_frame] = int'(rx_edge_count - rx_release_edge);
    frame_has_header[ref_frame] = 1'b0;
    frame_outcome[ref_frame] = 0;
    frame_end_time[ref_frame] = when;
  endfunction

  function automatic void ref_end(input int outcome, input realtime when);
    ref_in_frame = 1'b0;
    ref_end_edge = rx_edge_count;
    frame_outcome[ref_frame] = outcome;
    frame_end_time[ref_frame] = when;
  endfunction

  function automatic void ref_abort(input realtime when);
    if (ref_have_header) begin
      ref_push_beat(RECV_END_BAD, 64'd0, when);
    end
    ref_aborts++;
    ref_end(3, when);
  endfunction

  function automatic void ref_finish(input realtime when);
    logic [31:0] crc;
    logic [31:0] sent;
    int body;
    if (ref_expected_bytes == 0 || ref_bytes.size() != ref_expected_bytes) begin
      ref_abort(when);
      return;
    end
    body = ref_bytes.size() - CRC_BYTES;
    crc = 32'hFFFFFFFF;
    /*verilator unroll_disable*/
    for (int index = 0; index < body; index++) begin
      crc = crc32_byte(crc, ref_bytes[index]);
    end
    crc = ~crc;
    sent = {ref_bytes[body + 3], ref_bytes[body + 2], ref_bytes[body + 1], ref_bytes[body]};
    if (crc != sent) begin
      ref_push_beat(RECV_END_BAD, 64'd0, when);
      ref_crc_errors++;
      ref_end(2, when);
      return;
    end
    ref_push_beat(RECV_END_GOOD, 64'd0, when);
    ref_good++;
    ref_end(1, when);
  endfunction

  function automatic void ref_data_byte(input logic [7:0] value, input realtime when);
    int count;
    int payload_count;
    logic [63:0] word;
    logic [191:0] header_bits;
    if (ref_expected_bytes != 0 && ref_bytes.size() == ref_expected_bytes) begin
      ref_abort(when);
      return;
    end
    ref_bytes.push_back(value);
    count = ref_bytes.size();
    if (count == 1) begin
      ref_expected_bytes = frame_bytes_of_type(value[1:0]);
    end
    if (count == HEADER_BYTES) begin
      /*verilator unroll_disable*/
      for (int index = 0; index < HEADER_BYTES; index++) begin
        header_bits[8 * index +: 8] = ref_bytes[index];
      end
      ref_header = header_t'(header_bits);
      ref_have_header = 1'b1;
      frame_header[ref_frame] = ref_header;
      frame_has_header[ref_frame] = 1'b1;
      ref_push_beat(RECV_HEADER, ref_header.end_codes, when);
    end
    payload_count = count - HEADER_BYTES;
    if (ref_have_header && ref_header.frame_type == TYPE_DATA && payload_count > 0
        && payload_count <= PAYLOAD_BYTES && payload_count % 8 == 0) begin
      /*verilator unroll_disable*/
      for (int index = 0; index < 8; index++) begin
        word[8 * index +: 8] = ref_bytes[count - 8 + index];
      end
      ref_push_beat(RECV_WORD, word, when);
    end
  endfunction

  function automatic void ref_symbol(input logic [8:0] symbol, input realtime when);
    if (symbol[8]) begin
      if (symbol == SYM_SOF) begin
        if (ref_in_frame) begin
          ref_abort(when);
        end
        ref_start(when);
      end else if (symbol == SYM_EOF) begin
        if (ref_in_frame) begin
          ref_finish(when);
        end
      end else if (ref_in_frame) begin
        ref_abort(when);
      end
    end else if (ref_in_frame) begin
      ref_data_byte(symbol[7:0], when);
    end
  endfunction

  // Mark a frame that a reset may cut
  function automatic void cut_frame(input int frame);
    if (!frame_cut.exists(frame) || frame_cut[frame]) begin
      return;
    end
    frame_cut[frame] = 1'b1;
    cut_frames++;
  endfunction

  // Mark a frame that a receive reset may cut, which must then close soon
  function automatic void cut_by_rx_reset(input int frame);
    cut_frame(frame);
    if (!frame_close_by.exists(frame)) begin
      frame_close_by[frame] = core_cycle + CUT_CLOSE_CYCLES;
    end
  endfunction

  // Mark every frame still on its way to the core side
  function automatic void cut_recent_frames(input realtime when, input bit by_rx_reset);
    /*verilator unroll_disable*/
    for (int index = 0; index < expect_beats.size(); index++) begin
      if (frame_end_time[expect_beats[index].frame] > when - CUT_WINDOW_NS
          || frame_outcome[expect_beats[index].frame] == 0) begin
        if (by_rx_reset) begin
          cut_by_rx_reset(expect_beats[index].frame);
        end else begin
          cut_frame(expect_beats[index].frame);
        end
      end
    end
    if (ref_in_frame) begin
      if (by_rx_reset) begin
        cut_by_rx_reset(ref_frame);
      end else begin
        cut_frame(ref_frame);
      end
    end
  endfunction

  // Drive and take the symbol at each rx_clk edge
  task automatic rx_source_loop();
    forever begin
      @(posedge rx_clk);
      rx_edge_count++;
      if (!rx_rst_n) begin
        if (ref_in_frame) begin
          cut_by_rx_reset(ref_frame);
          ref_in_frame = 1'b0;
          ref_end_edge = rx_edge_count;
          frame_outcome[ref_frame] = 3;
        end
        rx_release_edge = rx_edge_count + 1;
      end else begin
        ref_symbol(rx_pin, $realtime);
      end
      #(RX_INPUT_DELAY_NS);
      rx_pin = next_rx_symbol();
      rx_k = rx_pin[8];
      rx_data = rx_pin[7:0];
    end
  endtask

  // Check rx_busy between rx_clk edges
  task automatic rx_busy_loop();
    longint edge_now;
    forever begin
      @(negedge rx_clk);
      edge_now = rx_edge_count;
      if (run_done) begin
        return;
      end
      if (!rx_released_once) begin
        continue;
      end
      if (!rx_rst_n && (edge_now - rx_release_edge) < 0) begin
        if (rx_busy) begin
          miss_episode("rx_busy_reset", "rx_busy high while the receive reset is asserted");
        end
        continue;
      end
      if (core_cut_active || (ref_frame >= 0 && (frame_optional[ref_frame] || frame_cut[ref_frame])
                              && (ref_in_frame || edge_now <= ref_end_edge + 4))) begin
        continue;
      end
      if (ref_in_frame && edge_now >= ref_sof_edge + 1 && ref_sof_edge > ref_end_edge) begin
        if (!rx_busy) begin
          miss_episode("rx_busy_inside", $sformatf("rx_busy low inside a frame (SOF at rx edge %0d, now %0d)",
                                                   ref_sof_edge, edge_now));
        end
      end else if (!ref_in_frame && edge_now <= ref_end_edge && edge_now >= ref_sof_edge + 1) begin
        if (!rx_busy) begin
          miss_episode("rx_busy_end", "rx_busy low before the frame's end symbol");
        end
      end else if (!ref_in_frame && edge_now > ref_end_edge + 4) begin
        if (rx_busy) begin
          miss_episode("rx_busy_after", $sformatf("rx_busy high %0d rx edges after a frame's end",
                                                  edge_now - ref_end_edge));
        end
      end
    end
  endtask

  // Vector files

  logic [9:0]  vector_symbols [0:8191];
  logic [90:0] vector_beats [0:2047];
  logic [111:0] vector_sacks [0:511];
  int vector_beat_count;
  int vector_sack_count;
  int vector_beat_index;
  int vector_sack_index;
  bit vectors_on;

  function automatic bit file_readable(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0) begin
      return 1'b0;
    end
    $fclose(handle);
    return 1'b1;
  endfunction

  task automatic load_vectors(output int symbol_count);
    symbol_count = 0;
    vector_beat_count = 0;
    vector_sack_count = 0;
    foreach (vector_symbols[index]) vector_symbols[index] = 10'h3FF;
    foreach (vector_beats[index]) vector_beats[index] = {1'b1, 90'd0};
    foreach (vector_sacks[index]) vector_sacks[index] = {1'b1, 111'd0};
    if (!file_readable("tests/cases/lane_rx_symbols.memh") || !file_readable("tests/cases/lane_rx_expect.memh")
        || !file_readable("tests/cases/lane_rx_sack.memh")) begin
      miss("a vector file in tests/cases cannot be read");
      return;
    end
    $readmemh("tests/cases/lane_rx_symbols.memh", vector_symbols);
    $readmemh("tests/cases/lane_rx_expect.memh", vector_beats);
    $readmemh("tests/cases/lane_rx_sack.memh", vector_sacks);
    while (symbol_count <= 8191 && !vector_symbols[symbol_count][9]) symbol_count++;
    while (vector_beat_count <= 2047 && !vector_beats[vector_beat_count][90]) vector_beat_count++;
    while (vector_sack_count <= 511 && !vector_sacks[vector_sack_count][111]) vector_sack_count++;
    if (symbol_count == 0 || vector_beat_count == 0 || vector_sack_count == 0) begin
      miss("a vector file in tests/cases is empty");
    end
    note($sformatf("vectors: %0d symbols, %0d beats, %0d good frames", symbol_count, vector_beat_count,
                   vector_sack_count));
  endtask

  // Core side models

  // Transmit model
  cell_t cells_waiting [$];
  longint cells_waiting_done [$];
  cell_t slot_cell [256];
  bit slot_held [256];
  bit slot_reading [256];
  int slots_used;
  logic [7:0] next_lseq;
  int frames_sent;
  int data_frames_sent;
  int stat_tx_expected;

  // Acknowledgement snapshots
  typedef struct {
    longint      cycle;
    logic [5:0]  session;
    logic [15:0] cum;
    logic [15:0] start;
    logic [7:0]  count;
    logic [1:0]  link;
    logic [7:0]  high;
    logic [7:0]  map;
    logic [3:0]  rx_up;
    logic        busy;
    logic        due;
    logic [1:0]  restart;
    logic [5:0]  restart_session;
    int          cells_ready;
    bit          window_blocked;
  } snapshot_t;

  snapshot_t snapshots [$];
  longint slot_freed_cycle [256];
  longint cfg_low_since;
  longint last_sample_cycle;
  bit ack_fields_random;
  int status_requests;
  int restart_requests;
  logic [1:0] restart_kind;

  // Echo model
  logic [15:0] echo_values [$];
  longint echo_cycles [$];

  // Transmit parser
  int tx_state;
  logic [7:0] tx_bytes [$];
  longint tx_sof_cycle;
  bit tx_prev_stalled;
  logic [17:0] tx_prev_beat;
  int tx_ready_mode;
  int tx_stall_left;
  bit tx_sof_last_step;
  snapshot_t tx_snapshot;
  logic [7:0] tx_frame_lseq;
  bit tx_frame_data;
  cell_t tx_frame_cell;
  bit tx_have_snapshot;
  typedef struct {
    logic [15:0] seq;
    logic [7:0]  lseq;
    logic        data;
  } txstart_t;
  txstart_t txstart_seen [$];

  // Send port
  cell_t send_pending [$];
  int send_beat;
  bit send_active;
  int send_bubble_percent;

  // Lost port
  typedef struct {
    logic [7:0] lseq;
    logic [1:0] kind;
  } outcome_t;
  outcome_t lost_pending [$];
  bit outcome_at_start;
  longint free_deadlines [$];
  longint last_outcome_cycle;
  int stat_loss_expected;

  // Resend port
  logic [7:0] resend_expected [$];
  int resend_beat;
  bit resend_prev_stalled;
  logic [81:0] resend_prev_beat;
  int resend_stall_percent;
  int resend_stall_left;
  int resends_done;

  // Receive checker
  int open_frame;
  longint frame_close_by [int];
  realtime max_latency;
  int beats_checked;
  int good_ends_seen;
  logic [15:0] marks_expected;
  logic [15:0] marks_shown;
  bit marks_fresh;
  logic [5:0] marks_session;
  int stat_rx_frame_count;
  int stat_rx_crc_count;
  int stat_rx_abort_count;
  int stat_tx_count;
  int stat_loss_count;

  // Estimate model
  longint ts_zero_cycle;
  int model_rtt;
  int model_rttvar;
  int model_loss;
  bit model_valid;
  int samples_taken;
  int echoes_refused;
  longint last_sample_event;
  logic [15:0] est_rtt_shown;
  logic [15:0] est_rttvar_shown;
  logic [7:0] est_loss_shown;
  logic [15:0] est_rto_shown;
  logic est_valid_shown;

  // Peer session model. The lane qualifies a good end against its copy of
  // sack_peer_session, which the bench tracks as the value two steps back.
  logic [5:0] peer_copy;
  logic [5:0] peer_copy_next;
  logic [5:0] peer_copy_before;
  int peer_seed;
  int peer_hold;
  bit peer_pinned;
  logic [5:0] peer_pinned_session;
  int marks_taken;
  int marks_refused;
  int marks_near_change;

  // Reset requests
  realtime rx_change_time;
  longint recv_up_quiet_until;
  real sample_sum;
  int recent_samples [$];
  int line_idles_with_cell;
  int core_reset_left;
  bit core_in_reset;
  bit core_reset_first;
  longint core_release_cycle;
  bit offer_after_reset;

  function automatic logic [15:0] ts_now();
    return 16'((core_cycle - ts_zero_cycle) >> 4);
  endfunction

  function automatic int oldest_held_lseq_distance(input bit with_recent);
    logic [7:0] lseq;
    /*verilator unroll_disable*/
    for (int back = LSEQ_WINDOW + 8; back >= 1; back--) begin
      lseq = 8'(next_lseq - 8'(back));
      if (slot_held[lseq] || (with_recent && core_cycle - slot_freed_cycle[lseq] < 8)) begin
        return back;
      end
    end
    return -1;
  endfunction

  function automatic void clear_core_models();
    cells_waiting.delete();
    cells_waiting_done.delete();
    foreach (slot_held[index]) begin
      slot_held[index] = 1'b0;
      slot_reading[index] = 1'b0;
      slot_freed_cycle[index] = -100;
    end
    slots_used = 0;
    next_lseq = 8'd0;
    snapshots.delete();
    last_sample_cycle = -100;
    echo_values.delete();
    echo_cycles.delete();
    tx_state = 0;
    tx_bytes.delete();
    tx_prev_stalled = 1'b0;
    tx_sof_last_step = 1'b0;
    tx_have_snapshot = 1'b0;
    txstart_seen.delete();
    send_beat = 0;
    send_active = 1'b0;
    lost_pending.delete();
    free_deadlines.delete();
    resend_expected.delete();
    resend_beat = 0;
    resend_prev_stalled = 1'b0;
    expect_beats.delete();
    open_frame = -1;
    marks_expected = 16'hFFFF;
    marks_shown = 16'hFFFF;
    marks_fresh = 1'b1;
    marks_session = 6'd0;
    model_rtt = 0;
    model_rttvar = 0;
    model_loss = 0;
    model_valid = 1'b0;
    status_requests = 0;
    restart_requests = 0;
    stat_tx_expected = 0;
    stat_loss_expected = 0;
    stat_rx_frame_count = 0;
    stat_rx_crc_count = 0;
    stat_rx_abort_count = 0;
    stat_tx_count = 0;
    stat_loss_count = 0;
    ref_good = 0;
    ref_crc_errors = 0;
    ref_aborts = 0;
  endfunction

  // Receive checks

  function automatic string beat_text(input logic [1:0] kind, input logic [63:0] data, input logic [1:0] frame_type,
                                      input logic [5:0] session, input logic [15:0] seq);
    if (kind == RECV_HEADER) begin
      return $sformatf("header type %0d session %0d seq %04h codes %016h", frame_type, session, seq, data);
    end
    if (kind == RECV_WORD) begin
      return $sformatf("word %016h", data);
    end
    return (kind == RECV_END_GOOD) ? "end good" : "end bad";
  endfunction

  function automatic bit beat_matches(input beat_t expected, input logic [1:0] kind, input logic [63:0] data,
                                      input logic [1:0] frame_type, input logic [5:0] session,
                                      input logic [15:0] seq);
    if (kind != expected.kind) begin
      return 1'b0;
    end
    if (kind == RECV_HEADER) begin
      return data == expected.data && frame_type == expected.frame_type && session == expected.session
             && seq == expected.seq;
    end
    if (kind == RECV_WORD) begin
      return data == expected.data;
    end
    return 1'b1;
  endfunction

  function automatic void drop_frame_beats(input int frame);
    while (expect_beats.size() > 0 && expect_beats[0].frame == frame) begin
      void'(expect_beats.pop_front());
    end
  endfunction

  function automatic void take_latency(input beat_t expected, input realtime shown);
    realtime latency;
    latency = shown - expected.last_byte;
    if (latency <= 0.0) begin
      miss($sformatf("recv beat shown %.3f ns before its last byte reached the pin", -latency));
    end else if (latency > LATENCY_LIMIT_NS) begin
      miss($sformatf("elastic-buffer latency %.3f ns over %.2f ns (%s)", latency, LATENCY_LIMIT_NS,
                     beat_text(expected.kind, expected.data, expected.frame_type, expected.session, expected.seq)));
    end
    if (latency > max_latency) begin
      max_latency = latency;
    end

    // Keep the latency figure ready, so that a run stopped early still prints it
    if (test_name == "latency") begin
      bench_log::figure = $sformatf("FIGURE eb_latency_ns %.3f", max_latency);
    end
  endfunction

  function automatic void check_vector_beat(input logic [1:0] kind, input logic [63:0] data,
                                            input logic [1:0] frame_type, input logic [5:0] session,
                                            input logic [15:0] seq);
    logic [89:0] expected;
    bit same;
    if (!vectors_on) begin
      return;
    end
    if (vector_beat_index >= vector_beat_count) begin
      return;
    end
    expected = vector_beats[vector_beat_index][89:0];
    same = kind == expected[89:88];
    if (kind == RECV_HEADER) begin
      same = same && frame_type == expected[87:86] && session == expected[85:80] && seq == expected[79:64]
             && data == expected[63:0];
    end else if (kind == RECV_WORD) begin
      same = same && data == expected[63:0];
    end
    if (!same) begin
      miss($sformatf("recv beat %0d of lane_rx_expect.memh: saw %s, file has %s", vector_beat_index,
                     beat_text(kind, data, frame_type, session, seq),
                     beat_text(expected[89:88], expected[63:0], expected[87:86], expected[85:80], expected[79:64])));
    end
    vector_beat_index++;
  endfunction

  function automatic void check_vector_sack();
    logic [110:0] expected;
    logic [110:0] seen;
    if (!vectors_on || vector_sack_index >= vector_sack_count) begin
      return;
    end
    expected = vector_sacks[vector_sack_index][110:0];
    seen = {recv_mark_high, recv_mark_map, sack_type, sack_session, sack_seq, sack_lseq, sack_link, sack_high,
            sack_map, sack_cum, sack_start, sack_count, sack_busy, sack_rx_up};
    if (seen != expected) begin
      miss($sformatf("good frame %0d of lane_rx_sack.memh: saw %028h, file has %028h", vector_sack_index, seen,
                     expected));
    end
    vector_sack_index++;
  endfunction

  // Check one sack_* load against the frame's header
  function automatic void check_sack(input header_t header);
    if (sack_type != header.frame_type || sack_session != header.session || sack_seq != header.seq
        || sack_lseq != header.link_seq || sack_link != header.mark_link || sack_high != header.mark_high
        || sack_map != header.mark_map || sack_cum != header.cum_ack || sack_start != header.sack_start
        || sack_count != header.sack_count || sack_busy != header.busy || sack_rx_up != header.rx_up) begin
      miss({"sack_* fields differ from the frame's header (seen/expected):",
            $sformatf(" type %0d/%0d session %0d/%0d seq %04h/%04h lseq %0d/%0d", sack_type, header.frame_type,
                      sack_session, header.session, sack_seq, header.seq, sack_lseq, header.link_seq),
            $sformatf(" link %0d/%0d high %02h/%02h map %02h/%02h cum %04h/%04h", sack_link, header.mark_link,
                      sack_high, header.mark_high, sack_map, header.mark_map, sack_cum, header.cum_ack),
            $sformatf(" start %04h/%04h count %0d/%0d busy %0d/%0d rx_up %h/%h", sack_start, header.sack_start,
                      sack_count, header.sack_count, sack_busy, header.busy, sack_rx_up, header.rx_up)});
    end
  endfunction

  // Check the loss loop's qualifier and bitmap positions for one good end
  function automatic void check_loss_mark(input header_t header);
    logic        wanted;
    logic [63:0] positions;
    wanted = (header.frame_type == TYPE_DATA || header.frame_type == TYPE_STATUS) && header.session == peer_copy;
    positions = missing_positions(header.mark_high, header.mark_map);
    if (sack_mark_valid != wanted) begin
      miss($sformatf("sack_mark_valid %0d for a frame of type %0d and session %0d, expected %0d with peer session %0d",
                     sack_mark_valid, header.frame_type, header.session, wanted, peer_copy));
    end
    if (sack_missing != positions) begin
      miss($sformatf("sack_missing %016h for mark %02h/%02h, expected %016h", sack_missing, header.mark_high,
                     header.mark_map, positions));
    end
    if (wanted) begin
      marks_taken++;
    end else begin
      marks_refused++;
    end
    if (!header.frame_type[1] && (peer_copy != peer_copy_next || peer_copy != peer_copy_before)
        && ((header.session == peer_copy) || (header.session == peer_copy_next)
            || (header.session == peer_copy_before))) begin
      marks_near_change++;
    end
  endfunction

  // Take one good end: sack, marks, echo and round-trip sample
  function automatic void good_end(input int frame);
    header_t header;
    int sample;
    int error;
    header = frame_header[frame];
    good_ends_seen++;
    if (!sack_valid) begin
      miss("end good beat without sack_valid in the same cycle");
    end else begin
      check_sack(header);
      check_vector_sack();
      check_loss_mark(header);
    end
    if (header.frame_type == TYPE_DATA) begin
      if (marks_fresh || header.session != marks_session) begin
        marks_expected = {header.link_seq, 8'hFF};
      end else begin
        marks_expected = marks_receive(marks_expected, header.link_seq);
      end
      marks_fresh = 1'b0;
      marks_session = header.session;
      echo_values.push_back(header.ts_send);
      echo_cycles.push_back(core_cycle);
    end
    if ({recv_mark_high, recv_mark_map} != marks_expected) begin
      miss($sformatf("recv_mark_high/map %02h/%02h at a good end, expected %02h/%02h", recv_mark_high,
                     recv_mark_map, marks_expected[15:8], marks_expected[7:0]));
      marks_expected = {recv_mark_high, recv_mark_map};
    end
    marks_shown = {recv_mark_high, recv_mark_map};

    // Sample only from a frame that also qualifies for the loss marks
    if (header.echo_valid && !header.frame_type[1] && header.session == peer_copy) begin
      sample = int'(16'(ts_now() - header.ts_echo));
      error = sample - model_rtt;
      model_rtt = model_rtt + (error >>> 3);
      model_rttvar = model_rttvar + (((error < 0) ? -error : error) - model_rttvar >>> 2);
      model_valid = 1'b1;
      samples_taken++;
      sample_sum = sample_sum + real'(sample);
      recent_samples.push_back(sample);
      if (recent_samples.size() > 24) begin
        void'(recent_samples.pop_front());
      end
      last_sample_event = core_cycle;
    end else if (header.echo_valid) begin
      echoes_refused++;
    end
  endfunction

  function automatic void recv_beat(input logic [1:0] kind, input logic [63:0] data, input logic [1:0] frame_type,
                                    input logic [5:0] session, input logic [15:0] seq);
    beat_t expected;
    beats_checked++;
    check_vector_beat(kind, data, frame_type, session, seq);
    if (open_frame >= 0 && frame_cut[open_frame] && kind == RECV_END_BAD) begin
      drop_frame_beats(open_frame);
      open_frame = -1;
      return;
    end
    forever begin
      if (expect_beats.size() == 0) begin
        miss($sformatf("recv beat with none expected: %s", beat_text(kind, data, frame_type, session, seq)));
        return;
      end
      expected = expect_beats[0];
      if (open_frame != expected.frame) begin
        // A frame starts with its header beat
        if (open_frame >= 0) begin
          miss($sformatf("frame %0d left without an end beat, next beat: %s", open_frame,
                         beat_text(kind, data, frame_type, session, seq)));
          open_frame = -1;
        end
        if (beat_matches(expected, kind, data, frame_type, session, seq) && kind == RECV_HEADER) begin
          open_frame = expected.frame;
          if (frame_optional[expected.frame] && frame_release_offset[expected.frame] < first_sof_taken) begin
            first_sof_taken = frame_release_offset[expected.frame];
          end
          if (!frame_cut[expected.frame]) begin
            take_latency(expected, core_edge_time);
          end
          void'(expect_beats.pop_front());
          return;
        end
        if (frame_cut[expected.frame] || frame_optional[expected.frame]) begin
          drop_frame_beats(expected.frame);
          continue;
        end
        miss($sformatf("recv beat %s, expected %s of frame %0d", beat_text(kind, data, frame_type, session, seq),
                       beat_text(expected.kind, expected.data, expected.frame_type, expected.session, expected.seq),
                       expected.frame));
        void'(expect_beats.pop_front());
        if (expected.kind == RECV_END_GOOD || expected.kind == RECV_END_BAD) begin
          open_frame = -1;
        end
        return;
      end

      // Inside the open frame
      if (!beat_matches(expected, kind, data, frame_type, session, seq)) begin
        miss($sformatf("recv beat %s, expected %s of frame %0d%s", beat_text(kind, data, frame_type, session, seq),
                       beat_text(expected.kind, expected.data, expected.frame_type, expected.session, expected.seq),
                       expected.frame, frame_cut[open_frame] ? " (cut by a reset)" : ""));
      end else if (!frame_cut[open_frame]) begin
        take_latency(expected, core_edge_time);
      end
      void'(expect_beats.pop_front());
      if (kind == RECV_END_GOOD && expected.kind == RECV_END_GOOD) begin
        good_end(open_frame);
      end
      if (kind == RECV_END_GOOD || kind == RECV_END_BAD || expected.kind == RECV_END_GOOD
          || expected.kind == RECV_END_BAD) begin
        open_frame = -1;
      end
      return;
    end
  endfunction

  // Report beats that have not arrived in time
  function automatic void check_overdue();
    /*verilator unroll_disable*/
    for (int index = 0; index < expect_beats.size(); index++) begin
      if (frame_cut[expect_beats[index].frame] || frame_optional[expect_beats[index].frame]) begin
        continue;
      end
      if (!expect_beats[index].overdue_reported
          && core_edge_time - expect_beats[index].last_byte > LATENCY_LIMIT_NS + core_period_ns) begin
        expect_beats[index].overdue_reported = 1'b1;
        miss($sformatf("recv beat %s of frame %0d not shown %.2f ns after its last byte",
                       beat_text(expect_beats[index].kind, expect_beats[index].data, expect_beats[index].frame_type,
                                 expect_beats[index].session, expect_beats[index].seq),
                       expect_beats[index].frame, core_edge_time - expect_beats[index].last_byte));
      end
      return;
    end
  endfunction

  // Transmit checker

  function automatic void tx_frame_done();
    header_t header;
    logic [191:0] bits;
    logic [31:0] crc;
    logic [31:0] sent;
    int expected_bytes;
    int body;
    cell_t entry;
    logic [63:0] word;
    snapshot_t snap;
    logic [15:0] ts_low;
    logic [15:0] ts_high;

    frames_sent++;
    stat_tx_expected++;
    /*verilator unroll_disable*/
    for (int index = 0; index < HEADER_BYTES; index++) begin
      bits[8 * index +: 8] = (index < tx_bytes.size()) ? tx_bytes[index] : 8'h00;
    end
    header = header_t'(bits);
    expected_bytes = frame_bytes_of_type(header.frame_type);
    if (tx_bytes.size() != expected_bytes) begin
      miss($sformatf("transmitted frame of type %0d has %0d bytes between SOF and EOF, expected %0d",
                     header.frame_type, tx_bytes.size(), expected_bytes));
      return;
    end
    body = expected_bytes - CRC_BYTES;
    crc = 32'hFFFFFFFF;
    /*verilator unroll_disable*/
    for (int index = 0; index < body; index++) begin
      crc = crc32_byte(crc, tx_bytes[index]);
    end
    crc = ~crc;
    sent = {tx_bytes[body + 3], tx_bytes[body + 2], tx_bytes[body + 1], tx_bytes[body]};
    if (crc != sent) begin
      miss($sformatf("transmitted frame CRC %08h, expected %08h", sent, crc));
    end
    if (!tx_have_snapshot) begin
      return;
    end
    snap = tx_snapshot;
    tx_have_snapshot = 1'b0;

    // Frame choice
    if (snap.restart == 2'd2 || snap.restart == 2'd3) begin
      if (header.frame_type != snap.restart) begin
        miss($sformatf("frame of type %0d sent while ack_restart was %0d", header.frame_type, snap.restart));
      end
    end else if (header.frame_type == TYPE_STATUS) begin
      if (!snap.due) begin
        miss("status frame sent while ack_due was low");
      end
      if (snap.cells_ready > 0 && !snap.window_blocked) begin
        miss("status frame sent while a cell was waiting");
      end
    end else if (header.frame_type != TYPE_DATA) begin
      miss($sformatf("restart frame of type %0d sent while ack_restart was 0", header.frame_type));
    end

    // Header fields from ack_*
    if (header.session != snap.session || header.sack_start != snap.start || header.sack_count != snap.count
        || header.mark_link != snap.link || header.mark_high != snap.high || header.mark_map != snap.map
        || header.rx_up != snap.rx_up || header.busy != snap.busy) begin
      miss({"header fields differ from ack_* at the sample edge (seen/expected):",
            $sformatf(" session %0d/%0d start %04h/%04h count %0d/%0d", header.session, snap.session,
                      header.sack_start, snap.start, header.sack_count, snap.count),
            $sformatf(" link %0d/%0d high %02h/%02h map %02h/%02h rx_up %h/%h busy %0d/%0d", header.mark_link,
                      snap.link, header.mark_high, snap.high, header.mark_map, snap.map, header.rx_up, snap.rx_up,
                      header.busy, snap.busy)});
    end
    if (header.frame_type == TYPE_RESTART_REQUEST || header.frame_type == TYPE_RESTART_ANSWER) begin
      if (header.cum_ack != {10'd0, snap.restart_session} || header.seq != snap.start) begin
        miss($sformatf("restart frame cum_ack %04h seq %04h, expected %04h %04h", header.cum_ack, header.seq,
                       {10'd0, snap.restart_session}, snap.start));
      end
    end else if (header.cum_ack != snap.cum) begin
      miss($sformatf("header cum_ack %04h, expected ack_cum %04h", header.cum_ack, snap.cum));
    end
    if (header.frame_type != TYPE_DATA && header.end_codes != 64'd0) begin
      miss("end codes not zero in a frame without payload");
    end
    if (header.frame_type == TYPE_STATUS && header.seq != 16'd0) begin
      miss($sformatf("status frame seq %04h, expected 0", header.seq));
    end

    // Echo of the latest good data frame, once
    check_echo(header, snap.cycle);

    // Timestamp at the frame's start
    ts_low = 16'((snap.cycle - ts_zero_cycle) >> 4) - 16'd1;
    ts_high = 16'((tx_sof_cycle - ts_zero_cycle) >> 4) + 16'd1;
    if (16'(header.ts_send - ts_low) > 16'(ts_high - ts_low)) begin
      miss($sformatf("ts_send %04h outside %04h..%04h", header.ts_send, ts_low, ts_high));
    end

    // Link sequence
    if (header.link_seq != tx_frame_lseq) begin
      miss($sformatf("frame of type %0d carries link_seq %0d, expected %0d", header.frame_type, header.link_seq,
                     tx_frame_lseq));
    end

    // Data frame: the cell bound at the frame's start, even if its slot has been freed since
    if (header.frame_type != TYPE_DATA || !tx_frame_data) begin
      return;
    end
    entry = tx_frame_cell;
    if (header.seq != entry.seq || header.end_codes != entry.beats[0]) begin
      miss($sformatf("data frame seq %04h codes %016h, expected cell %04h codes %016h", header.seq,
                     header.end_codes, entry.seq, entry.beats[0]));
    end
    /*verilator unroll_disable*/
    for (int word_index = 0; word_index < PAYLOAD_WORDS; word_index++) begin
      /*verilator unroll_disable*/
      for (int index = 0; index < 8; index++) begin
        word[8 * index +: 8] = tx_bytes[HEADER_BYTES + 8 * word_index + index];
      end
      if (word != entry.beats[word_index + 1]) begin
        miss($sformatf("data frame seq %04h payload word %0d %016h, expected %016h%s", entry.seq, word_index, word,
                       entry.beats[word_index + 1], word_owner(word)));
        break;
      end
    end
  endfunction

  // Compare a header's echo with the good data frames received before its sample edge
  function automatic void check_echo(input header_t header, input longint sample_cycle);
    int must;
    int may;
    must = -1;
    may = -1;
    foreach (echo_cycles[index]) begin
      if (echo_cycles[index] <= sample_cycle - 3) begin
        must = index;
      end
      if (echo_cycles[index] <= sample_cycle) begin
        may = index;
      end
    end
    if (header.echo_valid) begin
      if (may < 0) begin
        miss($sformatf("header echoes ts %04h with no fresh data frame received", header.ts_echo));
        return;
      end
      /*verilator unroll_disable*/
      for (int index = may; index >= 0 && index >= must; index--) begin
        if (echo_values[index] == header.ts_echo) begin
          repeat (index + 1) begin
            void'(echo_values.pop_front());
            void'(echo_cycles.pop_front());
          end
          return;
        end
      end
      miss($sformatf("header echoes ts %04h, the latest good data frame sent %04h", header.ts_echo,
                     echo_values[(must >= 0) ? must : may]));
      repeat (may + 1) begin
        void'(echo_values.pop_front());
        void'(echo_cycles.pop_front());
      end
    end else if (must >= 0) begin
      miss($sformatf("header has no echo, the good data frame with ts_send %04h was received %0d cycles before",
                     echo_values[must], sample_cycle - echo_cycles[must]));
      repeat (must + 1) begin
        void'(echo_values.pop_front());
        void'(echo_cycles.pop_front());
      end
    end
  endfunction

  // Count the cells that have been complete for a few cycles
  function automatic int cells_ready_now();
    int count;
    count = 0;
    foreach (cells_waiting_done[index]) begin
      if (cells_waiting_done[index] <= core_cycle - 4) begin
        count++;
      end
    end
    return count;
  endfunction

  // Name the cell that a stray word belongs to
  function automatic string word_owner(input logic [63:0] word);
    foreach (cells_waiting[index]) begin
      /*verilator unroll_disable*/
      for (int beat = 0; beat <= PAYLOAD_WORDS; beat++) begin
        if (cells_waiting[index].beats[beat] == word) begin
          return $sformatf(" (beat %0d of waiting cell %04h)", beat, cells_waiting[index].seq);
        end
      end
    end
    /*verilator unroll_disable*/
    for (int lseq = 0; lseq < 256; lseq++) begin
      /*verilator unroll_disable*/
      for (int beat = 0; beat <= PAYLOAD_WORDS; beat++) begin
        if (slot_held[lseq] && slot_cell[lseq].beats[beat] == word) begin
          return $sformatf(" (beat %0d of cell %04h, link sequence %0d)", beat, slot_cell[lseq].seq, lseq);
        end
      end
    end
    return "";
  endfunction

  // Bind a data frame's cell to its link sequence as the frame starts
  function automatic void tx_frame_start(input logic [8:0] first_byte);
    tx_frame_lseq = next_lseq;
    tx_frame_data = !first_byte[8] && first_byte[1:0] == TYPE_DATA;
    if (!tx_frame_data) begin
      return;
    end
    data_frames_sent++;
    if (cells_waiting.size() == 0) begin
      miss("data frame started with no cell waiting");
      tx_frame_data = 1'b0;
      return;
    end
    if (oldest_held_lseq_distance(1'b0) >= LSEQ_WINDOW) begin
      miss($sformatf("data frame link_seq %0d started %0d ahead of the oldest held link sequence", next_lseq,
                     oldest_held_lseq_distance(1'b0)));
    end
    tx_frame_cell = cells_waiting.pop_front();
    void'(cells_waiting_done.pop_front());
    slot_cell[next_lseq] = tx_frame_cell;
    slot_held[next_lseq] = 1'b1;
    next_lseq = next_lseq + 8'd1;
  endfunction

  // Take the two symbols of one transferred beat
  function automatic void tx_symbols(input logic [8:0] first, input logic [8:0] second);
    logic [8:0] symbols [2];
    symbols[0] = first;
    symbols[1] = second;
    if (tx_state == 2) begin
      if (first != SYM_IDLE || second != SYM_IDLE) begin
        miss($sformatf("beat after EOF is %03h %03h, expected two IDLE", first, second));
      end
      tx_state = 0;
      return;
    end
    /*verilator unroll_disable*/
    for (int index = 0; index < 2; index++) begin
      if (tx_state == 0) begin
        if (symbols[index] == SYM_SOF && index == 0) begin
          if (snapshots.size() == 0) begin
            miss("frame started without an ack_taken pulse before it");
            tx_have_snapshot = 1'b0;
          end else begin
            tx_snapshot = snapshots.pop_front();
            tx_have_snapshot = 1'b1;
          end
          tx_state = 1;
          tx_bytes.delete();
          tx_sof_last_step = 1'b1;
          tx_sof_cycle = core_cycle;
          tx_frame_start(symbols[1]);
        end else if (symbols[index] != SYM_IDLE) begin
          miss($sformatf("symbol %03h outside a frame (symbol %0d of the beat)", symbols[index], index));
        end
      end else if (tx_state == 1) begin
        if (!symbols[index][8]) begin
          tx_bytes.push_back(symbols[index][7:0]);
          if (tx_bytes.size() == HEADER_BYTES) begin
            tx_header_seen();
          end
        end else if (symbols[index] == SYM_EOF) begin
          if (index != 1) begin
            miss("EOF in the first symbol of a beat");
          end
          tx_frame_done();
          tx_state = 2;
        end else begin
          miss($sformatf("K symbol %03h inside a transmitted frame after %0d bytes", symbols[index],
                         tx_bytes.size()));
          tx_state = 0;
        end
      end
    end
  endfunction

  // Compare txstart_* with the header once it is complete
  function automatic void tx_header_seen();
    header_t header;
    logic [191:0] bits;
    txstart_t start;
    /*verilator unroll_disable*/
    for (int index = 0; index < HEADER_BYTES; index++) begin
      bits[8 * index +: 8] = tx_bytes[index];
    end
    header = header_t'(bits);
    if (txstart_seen.size() == 0) begin
      miss("frame header sent without a txstart_valid pulse");
      return;
    end
    start = txstart_seen.pop_front();
    if (start.data != (header.frame_type == TYPE_DATA)) begin
      miss($sformatf("txstart_data %0d for a frame of type %0d", start.data, header.frame_type));
    end else if (start.data && (start.seq != header.seq || start.lseq != header.link_seq)) begin
      miss($sformatf("txstart seq %04h lseq %0d, frame carries %04h %0d", start.seq, start.lseq, header.seq,
                     header.link_seq));
    end
  endfunction

  // Core-side step, once per core_clk cycle at the falling edge

  int send_free_low;
  int send_free_high;

  task automatic core_step();
    snapshot_t snap;
    bit transfer;
    logic [8:0] first;
    logic [8:0] second;
    outcome_t outcome;
    cell_t entry;
    logic [63:0] expected_data;
    int pending_frees;

    lane_frames::ts_now_value = ts_now();

    // Apply reset requests
    core_reset_first = 1'b0;
    if (core_reset_left > 0) begin
      if (!core_in_reset) begin
        core_reset_first = 1'b1;
        core_in_reset = 1'b1;
        core_rst_n = 1'b0;
        core_cut_active = 1'b1;
        cut_recent_frames($realtime, 1'b0);
        clear_core_models();
        note("core_rst_n asserted");
      end
      core_reset_left--;
      if (core_reset_left == 0) begin
        core_rst_n = 1'b1;
        core_in_reset = 1'b0;
        core_release_cycle = core_cycle + 1;
        ts_zero_cycle = core_cycle;
        note("core_rst_n released");
      end
    end

    // Check the outputs that a core reset silences
    if (core_in_reset && core_cycle > core_release_cycle + 1 && (core_reset_left < CORE_RESET_CYCLES - 1)) begin
      if (tx_valid || send_ready || recv_valid || sack_valid || txstart_valid || resend_valid || ack_taken
          || stat_rx_frame || stat_rx_crc_error || stat_rx_abort || stat_tx_frame || stat_loss || est_valid) begin
        miss_episode("reset_outputs", {"core output active during core reset:",
                                       $sformatf(" tx_valid %0d send_ready %0d recv_valid %0d sack_valid %0d",
                                                 tx_valid, send_ready, recv_valid, sack_valid),
                                       $sformatf(" txstart_valid %0d resend_valid %0d ack_taken %0d est_valid %0d",
                                                 txstart_valid, resend_valid, ack_taken, est_valid)});
      end
      if (recv_mark_high != 8'hFF || recv_mark_map != 8'hFF) begin
        miss_episode("reset_marks", "recv_mark_high/map not 0xFF during core reset");
      end
      if (sack_mark_valid || sack_missing != 64'd0) begin
        miss_episode("reset_loss_mark", $sformatf("sack_mark_valid %0d, sack_missing %016h during core reset",
                                                  sack_mark_valid, sack_missing));
      end
      if (est_rto != RTO_BEFORE_SAMPLE || est_rtt != 16'd0 || est_rttvar != 16'd0 || est_loss != 8'd0) begin
        miss_episode("reset_est", $sformatf("est_* not cleared during core reset: rtt %0d rttvar %0d loss %0d rto %0d",
                                            est_rtt, est_rttvar, est_loss, est_rto));
      end
    end

    // Receive side outputs
    if (!core_in_reset) begin
      check_overdue();
      if (recv_valid) begin
        recv_beat(recv_kind, recv_data, recv_type, recv_session, recv_seq);
      end else if (sack_valid) begin
        miss("sack_valid without an end good beat");
      end
      if (recv_valid && recv_kind != RECV_END_GOOD && sack_valid) begin
        miss("sack_valid without an end good beat");
      end
      if (sack_mark_valid && !sack_valid) begin
        miss("sack_mark_valid without sack_valid");
      end
      if ({recv_mark_high, recv_mark_map} != marks_shown && !(recv_valid && recv_kind == RECV_END_GOOD)) begin
        miss($sformatf("recv_mark_high/map changed to %02h/%02h outside a good end", recv_mark_high,
                       recv_mark_map));
      end
      marks_shown = {recv_mark_high, recv_mark_map};
      if (open_frame >= 0 && frame_close_by.exists(open_frame) && core_cycle > frame_close_by[open_frame]) begin
        miss($sformatf("frame %0d cut by a receive reset has no end beat %0d cycles after the reset", open_frame,
                       CUT_CLOSE_CYCLES));
        frame_close_by.delete(open_frame);
      end
      stat_rx_frame_count += int'(stat_rx_frame);
      stat_rx_crc_count += int'(stat_rx_crc_error);
      stat_rx_abort_count += int'(stat_rx_abort);
      stat_tx_count += int'(stat_tx_frame);
      stat_loss_count += int'(stat_loss);
    end

    // Estimate outputs hold between events
    if (!core_in_reset && core_cycle > core_release_cycle + 2) begin
      if ({est_rtt, est_rttvar, est_loss, est_rto, est_valid} != {est_rtt_shown, est_rttvar_shown, est_loss_shown,
                                                                 est_rto_shown, est_valid_shown}
          && core_cycle - last_sample_event > 8 && core_cycle - last_outcome_cycle > 8) begin
        miss_episode("est_hold", $sformatf("est_* changed with no sample or outcome: rtt %0d rttvar %0d loss %0d%s",
                                           est_rtt, est_rttvar, est_loss,
                                           $sformatf(" rto %0d valid %0d", est_rto, est_valid)));
      end
    end
    est_rtt_shown = est_rtt;
    est_rttvar_shown = est_rttvar;
    est_loss_shown = est_loss;
    est_rto_shown = est_rto;
    est_valid_shown = est_valid;

    // txstart follows the SOF beat by one cycle
    if (!core_in_reset) begin
      if (tx_sof_last_step && !txstart_valid) begin
        miss_episode("txstart_late", "no txstart_valid in the cycle after the SOF beat");
      end else if (!tx_sof_last_step && txstart_valid) begin
        miss_episode("txstart_early", "txstart_valid without a SOF beat in the cycle before");
      end
      if (txstart_valid) begin
        txstart_seen.push_back('{seq: txstart_seq, lseq: txstart_lseq, data: txstart_data});
        if (outcome_at_start && tx_frame_data) begin
          outcome_request(tx_frame_lseq, 2'($urandom_range(0, 2)));
        end
      end
    end
    tx_sof_last_step = 1'b0;

    // Acknowledgement fields and the ack_taken sample
    if (!core_in_reset && ack_taken) begin
      if (core_cycle - last_sample_cycle < ACK_SAMPLE_SPACING) begin
        miss($sformatf("ack_* sampled %0d cycles after the previous sample", core_cycle - last_sample_cycle));
      end
      if (!cfg_enable && core_cycle - cfg_low_since > 2) begin
        miss("header sampled while cfg_enable was low");
      end
      last_sample_cycle = core_cycle;
      snap.cycle = core_cycle;
      snap.session = ack_session;
      snap.cum = ack_cum;
      snap.start = ack_start;
      snap.count = ack_count;
      snap.link = ack_link;
      snap.high = ack_high;
      snap.map = ack_map;
      snap.rx_up = ack_rx_up;
      snap.busy = ack_busy;
      snap.due = ack_due;
      snap.restart = ack_restart;
      snap.restart_session = ack_restart_session;
      snap.cells_ready = 0;
      foreach (cells_waiting_done[index]) begin
        if (cells_waiting_done[index] <= core_cycle - 4) begin
          snap.cells_ready++;
        end
      end
      snap.window_blocked = oldest_held_lseq_distance(1'b1) >= LSEQ_WINDOW - 1;
      snapshots.push_back(snap);
      if (ack_due && status_requests > 0) begin
        status_requests = 0;
      end
      if (ack_restart != 2'd0) begin
        restart_requests = 0;
      end
    end

    // Drive the acknowledgement inputs
    ack_due = (status_requests > 0);
    ack_restart = (restart_requests > 0) ? restart_kind : 2'd0;
    if (ack_fields_random && $urandom_range(0, 5) == 0) begin
      ack_session = 6'($urandom_range(1, 63));
      ack_cum = 16'($urandom);
      ack_start = 16'($urandom);
      ack_count = (restart_requests > 0) ? 8'd0 : 8'($urandom);
      ack_link = 2'($urandom);
      ack_high = 8'($urandom);
      ack_map = 8'($urandom);
      ack_rx_up = 4'($urandom);
      ack_busy = 1'($urandom);
      ack_restart_session = 6'($urandom_range(1, 63));
    end

    // Transmit port: hold rule, SerDes pacing and parsing
    if (tx_prev_stalled && !core_in_reset) begin
      if (!tx_valid) begin
        miss("tx_valid dropped while tx_ready was low");
      end else if ({tx_k, tx_data} != tx_prev_beat) begin
        miss("transmit beat changed while tx_ready was low");
      end
    end
    if (!core_in_reset && tx_state != 0 && !tx_valid) begin
      miss("tx_valid low inside a frame");
      tx_state = 0;
    end
    case (tx_ready_mode)
      0: tx_ready = 1'b1;
      1: begin
        if (tx_stall_left > 0) begin
          tx_stall_left--;
          tx_ready = 1'b0;
        end else begin
          if ($urandom_range(0, 99) < 3) begin
            tx_stall_left = $urandom_range(5, 60);
          end
          tx_ready = ($urandom_range(0, 99) < 60);
        end
      end
      default: tx_ready = (line_fifo.size() < 3);
    endcase
    transfer = tx_valid && tx_ready;
    first = {tx_k[0], tx_data[7:0]};
    second = {tx_k[1], tx_data[15:8]};
    if (tx_ready && loopback_on) begin
      if (transfer) begin
        line_fifo.push_back(first);
        line_fifo.push_back(second);
      end else begin
        line_fifo.push_back(SYM_IDLE);
        line_fifo.push_back(SYM_IDLE);
        if (tx_state == 0 && cfg_enable && cells_ready_now() > 0 && oldest_held_lseq_distance(1'b1) < LSEQ_WINDOW - 1
            && restart_requests == 0) begin
          line_idles_with_cell += 2;
        end
      end
    end
    if (!core_in_reset) begin
      if (transfer) begin
        if (!cfg_enable && tx_state == 0 && first == SYM_SOF) begin
          miss("frame started while cfg_enable was low");
        end
        tx_symbols(first, second);
      end
      tx_prev_stalled = tx_valid && !tx_ready;
      tx_prev_beat = {tx_k, tx_data};
    end

    // Check send_free against the slots in use
    if (!core_in_reset && core_cycle > core_release_cycle + 2) begin
      while (free_deadlines.size() > 0 && free_deadlines[0] <= core_cycle) begin
        void'(free_deadlines.pop_front());
      end
      pending_frees = free_deadlines.size();
      send_free_high = LANE_SLOTS - slots_used;
      send_free_low = send_free_high - pending_frees;
      if (int'(send_free) < send_free_low || int'(send_free) > send_free_high) begin
        miss_episode("send_free", $sformatf("send_free %0d, expected %0d..%0d", send_free, send_free_low,
                                            send_free_high));
      end
    end

    // Send port
    if (send_active && send_beat == 0 && send_bubble_percent > 0
        && $urandom_range(0, 99) < send_bubble_percent / 4) begin
      send_valid = 1'b0;
    end else if (send_active && send_beat > 0 && $urandom_range(0, 99) < send_bubble_percent) begin
      send_valid = 1'b0;
    end else if (send_active || send_pending.size() > 0) begin
      if (!send_active) begin
        send_active = 1'b1;
        send_beat = 0;
      end
      entry = send_pending[0];
      send_valid = 1'b1;
      send_first = (send_beat == 0);
      send_data = entry.beats[send_beat];
      send_seq = (send_beat == 0) ? entry.seq : 16'($urandom);
    end else begin
      send_valid = 1'b0;
      send_first = 1'($urandom);
      send_data = {$urandom, $urandom};
      send_seq = 16'($urandom);
    end
    if (send_valid && send_ready && core_in_reset && !core_reset_first) begin
      miss("send_* beat taken during core reset");
    end
    if (send_valid && send_ready && !core_in_reset && send_active) begin
      if (send_beat == 0) begin
        if (send_free == 6'd0) begin
          miss("beat 0 of a cell taken while send_free was 0");
        end
        slots_used++;
        cells_waiting.push_back(send_pending[0]);
        cells_waiting_done.push_back(core_cycle + 1000000);
      end
      send_beat++;
      if (send_beat == PAYLOAD_WORDS + 1) begin
        void'(send_pending.pop_front());
        cells_waiting_done[cells_waiting_done.size() - 1] = core_cycle + 1;
        send_active = 1'b0;
        send_beat = 0;
      end
    end else if (send_valid && !send_ready && send_active && send_beat > 0 && !core_in_reset) begin
      miss_episode("send_ready_beat", $sformatf("send_ready low for beat %0d of a cell", send_beat));
    end

    // Lost port
    lost_valid = 1'b0;
    lost_lseq = 8'($urandom);
    lost_kind = 2'($urandom_range(0, 2));
    if (lost_pending.size() > 0 && !core_in_reset) begin
      outcome = lost_pending.pop_front();
      lost_valid = 1'b1;
      lost_lseq = outcome.lseq;
      lost_kind = outcome.kind;
      if (slot_held[outcome.lseq] && !slot_reading[outcome.lseq]) begin
        last_outcome_cycle = core_cycle;
        if (outcome.kind == LOST_MOVE) begin
          slot_reading[outcome.lseq] = 1'b1;
          resend_expected.push_back(outcome.lseq);
        end else begin
          slot_held[outcome.lseq] = 1'b0;
          slot_freed_cycle[outcome.lseq] = core_cycle;
          slots_used--;
          free_deadlines.push_back(core_cycle + FREE_RISE_CYCLES + 1);
        end
        if (outcome.kind != LOST_ACKED) begin
          stat_loss_expected++;
          model_loss = model_loss + ((255 - model_loss) >>> 4);
        end else begin
          model_loss = model_loss + ((0 - model_loss) >>> 4);
        end
      end
    end else if (core_in_reset && offer_after_reset) begin
      lost_valid = 1'($urandom);
    end

    // Check recv_up against the receive reset
    if (!core_in_reset && core_cycle > core_release_cycle + 16 && core_cycle > recv_up_quiet_until) begin
      if (!rx_rst_n && $realtime - rx_change_time > 4.0 * core_period_ns + rx_period_ns && recv_up) begin
        miss("recv_up high while the receive reset is asserted");
        recv_up_quiet_until = core_cycle + 200;
      end
      if (rx_rst_n && $realtime - rx_change_time > RX_SURE_EDGES * rx_period_ns + 4.0 * core_period_ns
          && !recv_up) begin
        miss("recv_up low with the receive reset released");
        recv_up_quiet_until = core_cycle + 200;
      end
    end

    // Resend port
    if (resend_prev_stalled && !core_in_reset) begin
      if (!resend_valid) begin
        miss("resend_valid dropped while resend_ready was low");
      end else if ({resend_first, resend_seq, resend_data} != resend_prev_beat) begin
        miss("resend beat changed while resend_ready was low");
      end
    end
    if (resend_stall_left > 0) begin
      resend_stall_left--;
      resend_ready = 1'b0;
    end else begin
      if (resend_stall_percent > 0 && $urandom_range(0, 199) == 0) begin
        resend_stall_left = $urandom_range(20, 120);
      end
      resend_ready = ($urandom_range(0, 99) >= resend_stall_percent);
    end
    if (resend_valid && resend_ready && !core_in_reset) begin
      if (resend_expected.size() == 0) begin
        miss("resend beat with no read-back requested");
      end else begin
        entry = slot_cell[resend_expected[0]];
        expected_data = entry.beats[resend_beat];
        if (resend_first != (resend_beat == 0) || resend_data != expected_data
            || (resend_beat == 0 && resend_seq != entry.seq)) begin
          miss($sformatf("resend beat %0d first %0d seq %04h data %016h, expected cell %04h (lseq %0d) data %016h",
                         resend_beat, resend_first, resend_seq, resend_data, entry.seq, resend_expected[0],
                         expected_data));
        end
        resend_beat++;
        if (resend_beat == PAYLOAD_WORDS + 1) begin
          resend_beat = 0;
          slot_held[resend_expected[0]] = 1'b0;
          slot_reading[resend_expected[0]] = 1'b0;
          slot_freed_cycle[resend_expected[0]] = core_cycle;
          void'(resend_expected.pop_front());
          slots_used--;
          resends_done++;
          free_deadlines.push_back(core_cycle + FREE_RISE_CYCLES + 1);
        end
      end
    end
    resend_prev_stalled = resend_valid && !resend_ready && !core_in_reset;
    resend_prev_beat = {resend_first, resend_seq, resend_data};

    // Change the peer session every few cycles, between the frames' own session and others
    peer_copy_before = peer_copy;
    peer_copy = peer_copy_next;
    if (peer_pinned) begin
      sack_peer_session = peer_pinned_session;
    end else if (peer_hold > 0) begin
      peer_hold--;
    end else begin
      peer_hold = $unsigned($random(peer_seed)) % 13;
      case ($unsigned($random(peer_seed)) % 4)
        0: sack_peer_session = 6'($unsigned($random(peer_seed)) % 64);
        1: sack_peer_session = lane_frames::session_now + 6'd1;
        default: sack_peer_session = lane_frames::session_now;
      endcase
    end
    peer_copy_next = core_rst_n ? sack_peer_session : 6'd0;
  endtask

  task automatic core_step_loop();
    forever begin
      @(negedge core_clk);
      if (run_done) begin
        return;
      end
      core_step();
    end
  endtask

  // Test helpers

  task automatic wait_cycles(input int cycles);
    repeat (cycles) @(negedge core_clk);
  endtask

  // Hold the peer session fixed
  task automatic pin_peer_session(input logic [5:0] session);
    peer_pinned_session = session;
    peer_pinned = 1'b1;
    wait_cycles(3);
  endtask

  // Resume random peer session changes
  function automatic void free_peer_session();
    peer_pinned = 1'b0;
    peer_hold = 0;
  endfunction

  // Hold the core reset for a number of core_clk cycles
  task automatic core_reset(input int cycles);
    core_reset_left = cycles;
    wait (core_reset_left == 0);
    @(negedge core_clk);
  endtask

  // Let frames that start 8 rx_clk cycles after the core reset count again
  task automatic end_core_cut();
    repeat (RX_SURE_EDGES + 1) @(posedge rx_clk);
    core_cut_active = 1'b0;
  endtask

  // Assert the receive reset at a set time for a set length
  task automatic rx_reset_at(input realtime when, input real length_ns);
    if (when > $realtime) begin
      #(when - $realtime);
    end
    rx_rst_n = 1'b0;
    rx_change_time = $realtime;
    cut_recent_frames($realtime, 1'b1);
    #(length_ns);
    rx_rst_n = 1'b1;
    rx_change_time = $realtime;
  endtask

  function automatic real rx_reset_length_ns();
    real by_rx;
    real by_core;
    by_rx = RX_RESET_CYCLES * rx_period_ns;
    by_core = RX_RESET_CYCLES * core_period_ns;
    return ((by_rx > by_core) ? by_rx : by_core) + 0.01;
  endfunction

  function automatic real core_reset_length_ns();
    real by_rx;
    real by_core;
    by_rx = RX_RESET_CYCLES * rx_period_ns;
    by_core = CORE_RESET_CYCLES * core_period_ns;
    return (by_rx > by_core) ? by_rx : by_core;
  endfunction

  // Wait until every queued symbol has gone out and every expected beat has arrived
  task automatic drain_rx(input string what);
    longint start;
    start = core_cycle;
    while ((rx_queue.size() > 0 || ref_in_frame) && core_cycle - start < 100000) begin
      wait_cycles(16);
    end
    if (loopback_on) begin
      wait_cycles(int'((loop_delay_symbols + line_fifo.size()) * rx_period_ns / core_period_ns) + 8);
      while (ref_in_frame && core_cycle - start < 100000) begin
        wait_cycles(16);
      end
    end
    wait_cycles(16);
    start = core_cycle;
    while ((expect_beats.size() > 0 || (open_frame >= 0 && frame_cut[open_frame])) && core_cycle - start < 200) begin
      wait_cycles(1);
    end
    foreach (expect_beats[index]) begin
      if (!frame_cut[expect_beats[index].frame] && !frame_optional[expect_beats[index].frame]) begin
        miss($sformatf("%s: %0d recv beats never arrived, first of frame %0d", what, expect_beats.size(),
                       expect_beats[index].frame));
        break;
      end
    end
    expect_beats.delete();
    if (open_frame >= 0) begin
      miss($sformatf("%s: frame %0d has no end beat", what, open_frame));
    end
    open_frame = -1;
  endtask

  // Compare the receive event counters
  task automatic check_rx_counts(input string what);
    wait_cycles(16);
    if (stat_rx_frame_count != ref_good || stat_rx_crc_count != ref_crc_errors
        || stat_rx_abort_count != ref_aborts) begin
      miss($sformatf("%s: stat pulses frame/crc/abort %0d/%0d/%0d, expected %0d/%0d/%0d", what, stat_rx_frame_count,
                     stat_rx_crc_count, stat_rx_abort_count, ref_good, ref_crc_errors, ref_aborts));
    end
    if (good_ends_seen == 0 && ref_good > 0) begin
      miss($sformatf("%s: no good end seen", what));
    end
  endtask

  // Wait until every cell has gone out and every outcome has been answered
  task automatic drain_tx(input string what);
    longint start;
    start = core_cycle;
    while ((send_pending.size() > 0 || send_active || cells_waiting.size() > 0 || tx_state != 0
            || lost_pending.size() > 0 || resend_expected.size() > 0 || status_requests > 0 || restart_requests > 0
            || snapshots.size() > 0) && core_cycle - start < 40000) begin
      wait_cycles(8);
    end
    if (core_cycle - start >= 40000) begin
      miss($sformatf("%s: transmit side did not drain: %0d pending, %0d waiting, %0d read-backs, status %0d",
                     what, send_pending.size(), cells_waiting.size(), resend_expected.size(), status_requests));
    end
    wait_cycles(FREE_RISE_CYCLES + 8);
    if (tx_valid && tx_state == 0) begin
      miss($sformatf("%s: tx_valid high with nothing to send", what));
    end
    if (int'(send_free) != LANE_SLOTS - slots_used) begin
      miss($sformatf("%s: send_free %0d, expected %0d", what, send_free, LANE_SLOTS - slots_used));
    end
    if (stat_tx_count != stat_tx_expected) begin
      miss($sformatf("%s: %0d stat_tx_frame pulses for %0d frames", what, stat_tx_count, stat_tx_expected));
    end
    if (stat_loss_count != stat_loss_expected) begin
      miss($sformatf("%s: %0d stat_loss pulses, expected %0d", what, stat_loss_count, stat_loss_expected));
    end
    if (snapshots.size() > 0) begin
      miss($sformatf("%s: %0d ack_taken pulses with no frame following", what, snapshots.size()));
      snapshots.delete();
    end
  endtask

  // Compare est_* with the model of the stated rules
  task automatic check_estimate(input string what, input int tolerance);
    int rto_expected;
    wait_cycles(12);
    if (est_valid != model_valid) begin
      miss($sformatf("%s: est_valid %0d, expected %0d", what, est_valid, model_valid));
    end
    if (est_loss != 8'(model_loss)) begin
      miss($sformatf("%s: est_loss %0d, expected %0d", what, est_loss, model_loss));
      model_loss = int'(est_loss);
    end
    if (int'(est_rtt) > model_rtt + tolerance || int'(est_rtt) < model_rtt - tolerance
        || int'(est_rttvar) > model_rttvar + tolerance || int'(est_rttvar) < model_rttvar - tolerance) begin
      miss($sformatf("%s: est_rtt %0d est_rttvar %0d, expected %0d %0d within %0d", what, est_rtt, est_rttvar,
                     model_rtt, model_rttvar, tolerance));
      model_rtt = int'(est_rtt);
      model_rttvar = int'(est_rttvar);
    end
    if (model_valid) begin
      rto_expected = int'(est_rtt) + 4 * int'(est_rttvar);
      if (rto_expected < int'(cfg_rto_min)) begin
        rto_expected = int'(cfg_rto_min);
      end
      if (rto_expected > 65535) begin
        rto_expected = 65535;
      end
    end else begin
      rto_expected = int'(RTO_BEFORE_SAMPLE);
    end
    if (int'(est_rto) != rto_expected) begin
      miss($sformatf("%s: est_rto %0d, expected %0d from est_rtt %0d and est_rttvar %0d", what, est_rto,
                     rto_expected, est_rtt, est_rttvar));
    end
    note($sformatf("%s: est_rtt %0d est_rttvar %0d est_rto %0d est_loss %0d after %0d samples", what, est_rtt,
                   est_rttvar, est_rto, est_loss, samples_taken));
  endtask

  // Queue cells for the send port
  task automatic send_cells(input int count, inout logic [15:0] seq);
    /*verilator unroll_disable*/
    for (int index = 0; index < count; index++) begin
      send_pending.push_back(lane_frames::random_cell(seq));
      seq = seq + 16'd1;
    end
  endtask

  function automatic void outcome_request(input logic [7:0] lseq, input logic [1:0] kind);
    lost_pending.push_back('{lseq: lseq, kind: kind});
  endfunction

  // Release every transmitted slot with random outcomes
  task automatic release_all(input int kinds);
    /*verilator unroll_disable*/
    for (int index = 0; index < 256; index++) begin
      if (slot_held[index] && !slot_reading[index]) begin
        outcome_request(8'(index), 2'($urandom_range(0, kinds)));
      end
    end
    wait (lost_pending.size() == 0);
  endtask

  // Free transmitted slots until every offered cell has been taken and sent
  task automatic release_until_sent(input int kinds);
    longint start;
    start = core_cycle;
    while ((send_pending.size() > 0 || send_active || cells_waiting.size() > 0) && core_cycle - start < 40000) begin
      wait_cycles(300);
      release_all(kinds);
    end
  endtask

  // Runs

  // Drive the reference model's symbol stream and compare with its beats and sack loads
  task automatic drive_vectors();
    int symbol_count;
    load_vectors(symbol_count);
    if (symbol_count == 0) begin
      return;
    end
    vectors_on = 1'b1;
    vector_beat_index = 0;
    vector_sack_index = 0;
    note("drive lane_rx_symbols.memh");
    /*verilator unroll_disable*/
    for (int index = 0; index < symbol_count; index++) begin
      rx_queue.push_back(vector_symbols[index][8:0]);
    end
    drain_rx("vector stream");
    if (vector_beat_index != vector_beat_count) begin
      miss($sformatf("%0d of %0d beats of lane_rx_expect.memh seen", vector_beat_index, vector_beat_count));
    end
    if (vector_sack_index != vector_sack_count) begin
      miss($sformatf("%0d of %0d good frames of lane_rx_sack.memh seen", vector_sack_index, vector_sack_count));
    end
    check_rx_counts("vector stream");
    vectors_on = 1'b0;
    note($sformatf("vector stream done, %0d beats, largest latency %.3f ns", beats_checked, max_latency));
  endtask

  task automatic run_latency();
    drive_vectors();

    // Keep the elastic buffer busy with back-to-back frames
    note("drive 120 back-to-back frames with two idles");
    /*verilator unroll_disable*/
    for (int index = 0; index < 120; index++) begin
      lane_frames::queue_random_frame(rx_queue, (index % 8 == 7) ? lane_frames::random_type() : TYPE_DATA, 2);
    end
    drain_rx("back-to-back frames");
    check_rx_counts("back-to-back frames");
    note($sformatf("%0d beats checked, largest latency %.3f ns", beats_checked, max_latency));
  endtask

  task automatic run_crc_framing();
    int values [0:4095];
    int position;
    int cases;
    int length;
    logic [31:0] crc;
    logic [7:0] bytes [$];
    header_t header;
    logic [63:0] payload [PAYLOAD_WORDS];
    logic [8:0] frame [$];
    int cut;
    int k_codes [5];

    drive_vectors();

    // Check the bench's CRC against crc_check.memh and send its cases as frames
    if (!file_readable("tests/cases/crc_check.memh")) begin
      miss("tests/cases/crc_check.memh cannot be read");
    end else begin
      foreach (values[index]) values[index] = -1;
      $readmemh("tests/cases/crc_check.memh", values);
      cases = values[0];
      position = 1;
      note($sformatf("crc_check.memh: %0d cases", cases));
      /*verilator unroll_disable*/
      for (int index = 0; index < cases; index++) begin
        length = values[position];
        bytes.delete();
        crc = 32'hFFFFFFFF;
        /*verilator unroll_disable*/
        for (int byte_index = 0; byte_index < length; byte_index++) begin
          bytes.push_back(8'(values[position + 1 + byte_index]));
          crc = crc32_byte(crc, 8'(values[position + 1 + byte_index]));
        end
        crc = ~crc;
        if (crc != 32'(values[position + 1 + length])) begin
          miss($sformatf("bench CRC %08h for case %0d, file has %08h", crc, index, values[position + 1 + length]));
        end
        position = position + length + 2;
        lane_frames::push_symbols_of_bytes(rx_queue, bytes, 1'b1, 1'b1);
        repeat (3) rx_queue.push_back(SYM_IDLE);
      end
      drain_rx("crc_check.memh frames");
      check_rx_counts("crc_check.memh frames");
    end

    // Bad CRC in the header, the payload and the CRC itself
    note("bad CRC frames");
    /*verilator unroll_disable*/
    for (int index = 0; index < 24; index++) begin
      header = lane_frames::random_header(lane_frames::random_type());
      lane_frames::random_payload(payload);
      lane_frames::frame_bytes(header, payload, bytes);
      frame.delete();
      lane_frames::push_symbols_of_bytes(frame, bytes, 1'b1, 1'b1);
      cut = $urandom_range(1, frame.size() - 2);
      if (index < 8) begin
        cut = $urandom_range(2, HEADER_BYTES);
      end
      frame[cut] = frame[cut] ^ (9'd1 << $urandom_range(0, 7));
      foreach (frame[position_index]) rx_queue.push_back(frame[position_index]);
      repeat ($urandom_range(2, 6)) rx_queue.push_back(SYM_IDLE);
      lane_frames::queue_random_frame(rx_queue, lane_frames::random_type(), 2);
    end
    drain_rx("bad CRC frames");
    check_rx_counts("bad CRC frames");

    // Stray K symbols, idles and SOF inside frames
    note("stray K symbols and SOF inside frames");
    k_codes[0] = SYM_K28_0;
    k_codes[1] = SYM_IDLE;
    k_codes[2] = 9'h1F7;
    k_codes[3] = SYM_SOF;
    k_codes[4] = 9'h13C;
    /*verilator unroll_disable*/
    for (int index = 0; index < 40; index++) begin
      header = lane_frames::random_header(lane_frames::random_type());
      lane_frames::random_payload(payload);
      lane_frames::frame_bytes(header, payload, bytes);
      frame.delete();
      lane_frames::push_symbols_of_bytes(frame, bytes, 1'b1, 1'b1);
      case (index % 5)
        0: cut = $urandom_range(1, HEADER_BYTES);
        1: cut = HEADER_BYTES + 1;
        2: cut = frame.size() - 1;
        3: cut = frame.size() - 2;
        default: cut = $urandom_range(1, frame.size() - 1);
      endcase
      frame[cut] = 9'(k_codes[index % 5]);
      foreach (frame[position_index]) rx_queue.push_back(frame[position_index]);
      if (frame[cut] != SYM_SOF) begin
        repeat ($urandom_range(0, 3)) rx_queue.push_back(SYM_IDLE);
      end
      lane_frames::queue_random_frame(rx_queue, lane_frames::random_type(), 2);
    end
    drain_rx("stray K frames");
    check_rx_counts("stray K frames");

    // Short and long frames
    note("short and long frames");
    /*verilator unroll_disable*/
    for (int index = 0; index < 40; index++) begin
      header = lane_frames::random_header((index < 20) ? TYPE_DATA : lane_frames::random_type());
      lane_frames::random_payload(payload);
      lane_frames::frame_bytes(header, payload, bytes);
      frame.delete();
      lane_frames::push_symbols_of_bytes(frame, bytes, 1'b1, 1'b0);
      if (index % 2 == 0) begin
        length = (index % 8 == 0) ? $urandom_range(0, HEADER_BYTES) : $urandom_range(1, frame.size() - 1);
        while (frame.size() > length + 1) void'(frame.pop_back());
      end else begin
        repeat ($urandom_range(1, 9)) frame.push_back({1'b0, 8'($urandom)});
      end
      frame.push_back(SYM_EOF);
      foreach (frame[position_index]) rx_queue.push_back(frame[position_index]);
      repeat ($urandom_range(1, 4)) rx_queue.push_back(SYM_IDLE);
      lane_frames::queue_random_frame(rx_queue, lane_frames::random_type(), 2);
    end
    drain_rx("short and long frames");
    check_rx_counts("short and long frames");

    // Symbols outside frames
    note("symbols outside frames, frames with no idle between them");
    /*verilator unroll_disable*/
    for (int index = 0; index < 16; index++) begin
      repeat ($urandom_range(1, 6)) rx_queue.push_back({1'($urandom_range(0, 1)), 8'($urandom)});
      rx_queue.push_back(SYM_EOF);
      rx_queue.push_back(SYM_IDLE);
      lane_frames::queue_random_frame(rx_queue, lane_frames::random_type(), 0);
      lane_frames::queue_random_frame(rx_queue, lane_frames::random_type(), (index % 2 == 0) ? 0 : 1);
    end
    /*verilator unroll_disable*/
    for (int index = 0; index < 32; index++) begin
      lane_frames::queue_random_frame(rx_queue, lane_frames::random_type(), 2);
    end
    drain_rx("back-to-back frames");
    check_rx_counts("back-to-back frames");

    // Nothing takes effect from a bad frame: marks, echo and samples
    note("good and bad frames against marks, echo and estimate");
    pin_peer_session(lane_frames::session_now);
    status_requests = 0;
    /*verilator unroll_disable*/
    for (int index = 0; index < 24; index++) begin
      header = lane_frames::random_header(TYPE_DATA);
      header.session = lane_frames::session_now;
      header.echo_valid = 1'b1;
      header.ts_echo = ts_now() - 16'($urandom_range(1, 200));
      header.link_seq = marks_expected[15:8] + 8'($urandom_range(0, 12)) - 8'd6;

      // Give a stale echo, as after a reset of one end, on a frame that must give no sample
      if (index % 6 == 4) begin
        header.ts_echo = ts_now() - 16'($urandom_range(20000, 30000));
        if (index % 12 == 4) begin
          header.session = lane_frames::session_now + 6'($urandom_range(1, 63));
        end else begin
          header.frame_type = (index % 24 == 10) ? TYPE_RESTART_REQUEST : TYPE_RESTART_ANSWER;
          header.end_codes = 64'd0;
        end
      end
      lane_frames::random_payload(payload);
      lane_frames::frame_bytes(header, payload, bytes);
      frame.delete();
      lane_frames::push_symbols_of_bytes(frame, bytes, 1'b1, 1'b1);
      if (index % 2 == 1) begin
        cut = $urandom_range(1, frame.size() - 2);
        frame[cut] = frame[cut] ^ 9'h004;
      end
      foreach (frame[position_index]) rx_queue.push_back(frame[position_index]);
      repeat (4) rx_queue.push_back(SYM_IDLE);
      drain_rx("marks and echo frame");
      status_requests = 1;
      drain_tx("status frame after a good or bad frame");
      if (index % 6 == 4) begin
        check_estimate($sformatf("after a stale echo in a frame of type %0d and session %0d, peer session %0d",
                                 header.frame_type, header.session, peer_pinned_session), 2);
      end
    end
    check_rx_counts("good and bad frames");
    check_estimate("after good and bad frames", 2);
    free_peer_session();
  endtask

  task automatic run_tx();
    logic [15:0] seq;
    int held_back;
    int frames_before;
    int count;
    seq = 16'h1000;
    tx_ready_mode = 1;
    ack_fields_random = 1'b1;
    send_bubble_percent = 20;
    resend_stall_percent = 30;

    // Send cells under tx_ready stalls with every outcome kind
    note("cells under tx_ready stalls");
    send_cells(40, seq);
    wait (send_pending.size() == 0 && !send_active);
    /*verilator unroll_disable*/
    for (int round = 0; round < 6; round++) begin
      wait_cycles($urandom_range(50, 400));
      /*verilator unroll_disable*/
      for (int index = 0; index < 256; index++) begin
        if (slot_held[index] && !slot_reading[index] && $urandom_range(0, 2) == 0) begin
          outcome_request(8'(index), 2'($urandom_range(0, 2)));
        end
      end
      send_cells($urandom_range(2, 8), seq);
    end
    release_until_sent(2);
    drain_tx("cells under stalls");
    release_all(2);
    drain_tx("first release");
    check_estimate("after outcomes", 2);

    // Raise ack_due and ack_restart alone and together with cells
    note("status and restart frames");
    /*verilator unroll_disable*/
    for (int index = 0; index < 12; index++) begin
      case (index % 4)
        0: status_requests = 1;
        1: begin
          restart_kind = 2'd2;
          restart_requests = 1;
        end
        2: begin
          restart_kind = 2'd3;
          restart_requests = 1;
          status_requests = 1;
          send_cells(1, seq);
        end
        default: begin
          status_requests = 1;
          send_cells(2, seq);
        end
      endcase
      drain_tx("status and restart frames");
    end
    release_all(0);
    drain_tx("after status frames");

    // Fill every slot with the link stalled, then check that beat 0 waits for a free slot
    note("fill all 56 slots with tx_ready low");
    tx_stall_left = 100000;
    send_bubble_percent = 0;
    send_cells(LANE_SLOTS + 2, seq);
    wait_cycles(1500);
    if (send_free != 6'd0) begin
      miss($sformatf("send_free %0d after offering 58 cells to a stalled lane", send_free));
    end
    if (send_pending.size() != 2) begin
      miss($sformatf("%0d cells still offered, expected 2 held back for lack of slots", send_pending.size()));
    end
    tx_stall_left = 0;
    release_until_sent(1);
    drain_tx("full queue");
    release_all(1);
    drain_tx("full queue release");

    // Hold the oldest slot until the link sequence window closes
    note("link sequence window");
    send_bubble_percent = 10;
    send_cells(1, seq);
    drain_tx("window start");
    held_back = next_lseq - 8'd1;
    while (8'(next_lseq - 8'(held_back)) < 8'(LSEQ_WINDOW)) begin
      count = LSEQ_WINDOW - int'(8'(next_lseq - 8'(held_back)));
      send_cells((count > 6) ? 6 : count, seq);
      drain_tx("window round");
      /*verilator unroll_disable*/
      for (int index = 0; index < 256; index++) begin
        if (slot_held[index] && !slot_reading[index] && index != held_back) begin
          outcome_request(8'(index), 2'($urandom_range(0, 1)));
        end
      end
      drain_tx("window round release");
    end
    send_cells(3, seq);
    status_requests = 1;
    wait_cycles(1500);
    if (cells_waiting.size() != 3) begin
      miss($sformatf("%0d cells waiting at the link sequence window, expected 3", cells_waiting.size()));
    end
    if (status_requests != 0) begin
      miss("no status frame while data frames wait at the link sequence window");
    end
    note($sformatf("window: next link sequence %0d, oldest held %0d, %0d cells waiting", next_lseq, held_back,
                   cells_waiting.size()));
    outcome_request(8'(held_back), LOST_ACKED);
    drain_tx("window released");
    release_all(2);
    drain_tx("window end");

    // Send an outcome for every data frame as it starts, while its payload is still being sent
    note("outcomes as frames start");
    outcome_at_start = 1'b1;
    send_bubble_percent = 0;
    send_cells(40, seq);
    wait (send_pending.size() == 0 && !send_active);
    drain_tx("outcomes as frames start");
    outcome_at_start = 1'b0;
    release_all(2);
    drain_tx("after outcomes as frames start");

    // Send a second outcome for a slot whose read-back is still pending
    note("outcomes for slots being read back");
    resend_stall_percent = 70;
    /*verilator unroll_disable*/
    for (int round = 0; round < 8; round++) begin
      send_cells(2, seq);
      drain_tx("before a second outcome");
      held_back = next_lseq - 8'd1;
      outcome_request(8'(held_back), LOST_MOVE);
      outcome_request(8'(held_back), 2'($urandom_range(0, 2)));
      wait_cycles($urandom_range(2, 12));
      outcome_request(8'(held_back), 2'($urandom_range(0, 2)));
      drain_tx("second outcome during a read-back");
      release_all(2);
      drain_tx("after a second outcome");
    end
    resend_stall_percent = 30;

    // Send outcomes for link sequences that hold no slot
    note("outcomes for link sequences that hold no slot");
    /*verilator unroll_disable*/
    for (int index = 0; index < 10; index++) begin
      outcome_request(next_lseq + 8'(index) + 8'd20, 2'($urandom_range(0, 2)));
    end
    send_cells(2, seq);
    drain_tx("ignored outcomes");
    release_all(2);
    drain_tx("after ignored outcomes");

    // Start nothing while cfg_enable is low
    note("cfg_enable low");
    cfg_enable = 1'b0;
    cfg_low_since = core_cycle;
    frames_before = frames_sent;
    send_cells(3, seq);
    status_requests = 1;
    wait_cycles(600);
    if (frames_sent != frames_before || cells_waiting.size() != 3) begin
      miss($sformatf("%0d frames sent and %0d cells waiting with cfg_enable low", frames_sent - frames_before,
                     cells_waiting.size()));
    end
    cfg_enable = 1'b1;
    drain_tx("cfg_enable high again");
    release_all(2);
    drain_tx("tx end");
    check_estimate("tx end", 2);
    note($sformatf("%0d frames sent, %0d data frames, %0d read-backs", frames_sent, data_frames_sent, resends_done));
  endtask

  int loop_delay_list [3] = '{40, 900, 2600};
  logic [15:0] rto_min_list [3] = '{16'd64, 16'd300, 16'd20};

  task automatic run_estimate();
    logic [15:0] seq;
    longint start;
    int low;
    int high;
    seq = 16'h2000;
    loopback_on = 1'b1;
    tx_ready_mode = 2;
    ack_fields_random = 1'b0;
    resend_stall_percent = 10;
    send_bubble_percent = 0;

    // Take the looped frames' session as the peer's
    pin_peer_session(ack_session);
    /*verilator unroll_disable*/
    for (int delay_index = 0; delay_index < 3; delay_index++) begin
      loop_delay_symbols = loop_delay_list[delay_index];
      cfg_rto_min = rto_min_list[delay_index];
      last_sample_event = core_cycle;
      note($sformatf("loop delay %0d symbols, %.1f timestamp units each way", loop_delay_symbols,
                     loop_delay_symbols * rx_period_ns / (16.0 * core_period_ns)));

      // Keep cells flowing round the loop until 48 samples have been taken
      samples_taken = 0;
      sample_sum = 0.0;
      recent_samples.delete();
      start = core_cycle;
      while (samples_taken < 48 && core_cycle - start < 60000) begin
        if (cells_waiting.size() + send_pending.size() < 2) begin
          send_cells(1, seq);
        end
        if ($urandom_range(0, 9) == 0) begin
          status_requests = 1;
        end
        /*verilator unroll_disable*/
        for (int index = 0; index < 256; index++) begin
          if (slot_held[index] && !slot_reading[index] && $urandom_range(0, 3) == 0) begin
            outcome_request(8'(index), ($urandom_range(0, 3) == 0) ? 2'($urandom_range(1, 2)) : LOST_ACKED);
          end
        end
        wait_cycles(20);
      end
      if (samples_taken < 48) begin
        miss($sformatf("only %0d round-trip samples in %0d cycles", samples_taken, core_cycle - start));
      end
      drain_tx("loopback round");
      drain_rx("loopback round");
      check_estimate($sformatf("loop delay %0d symbols", loop_delay_symbols), 2);

      // Hold est_rtt to the range that the smoothing rule allows after the recent samples
      low = 65535;
      high = 0;
      foreach (recent_samples[index]) begin
        low = (recent_samples[index] < low) ? recent_samples[index] : low;
        high = (recent_samples[index] > high) ? recent_samples[index] : high;
      end
      note($sformatf("last %0d samples %0d..%0d units, mean of all %.1f, est_rtt %0d", recent_samples.size(), low,
                     high, sample_sum / samples_taken, est_rtt));
      if (int'(est_rtt) < low - 8 || int'(est_rtt) > high) begin
        miss($sformatf("est_rtt %0d outside %0d..%0d, the range of the last %0d samples less the smoothing step",
                       est_rtt, low - 8, high, recent_samples.size()));
      end
    end
    release_all(0);
    drain_tx("estimate end");
    free_peer_session();
    note($sformatf("%0d data frames; the SerDes sent %0d idle symbols while a cell was waiting", data_frames_sent,
                   line_idles_with_cell));
    if (line_idles_with_cell > 0) begin
      miss($sformatf("the link carried %0d idle symbols beyond the two after each frame while a cell was waiting",
                     line_idles_with_cell));
    end
  endtask

  task automatic run_rx_reset();
    realtime when;
    header_t header;
    logic [63:0] payload [PAYLOAD_WORDS];
    real phase;

    // Assert the receive reset in every rx_clk cycle of the first words, at three points of the cycle
    note("receive reset in each cycle of the first four words");
    /*verilator unroll_disable*/
    for (int position = 0; position < 36; position++) begin
      /*verilator unroll_disable*/
      for (int phase_index = 0; phase_index < 3; phase_index++) begin
        phase = (phase_index == 0) ? 0.1 : ((phase_index == 1) ? rx_period_ns / 2.0 : rx_period_ns - 0.1);
        lane_frames::queue_random_frame(rx_queue, TYPE_DATA, 2);
        @(posedge rx_clk);
        when = $realtime + real'(position + 1 + rx_queue.size() - 160) * rx_period_ns + phase;
        rx_reset_at(when, rx_reset_length_ns());
        if (phase_index != 0) begin
          rx_queue.delete();
        end
        repeat (position % 11) rx_queue.push_back(SYM_IDLE);
        header = lane_frames::random_header(TYPE_DATA);
        lane_frames::random_payload(payload);
        lane_frames::queue_frame(rx_queue, header, payload, 2);
        lane_frames::queue_random_frame(rx_queue, lane_frames::random_type(), 2);
        drain_rx($sformatf("receive reset at symbol %0d", position));
      end
    end
    note($sformatf("%0d frames cut so far", cut_frames));

    // Assert it around the end of a frame and its tail write
    note("receive reset around the end of a frame");
    /*verilator unroll_disable*/
    for (int position = 148; position < 166; position++) begin
      lane_frames::queue_random_frame(rx_queue, TYPE_DATA, 2);
      @(posedge rx_clk);
      when = $realtime + real'(position + 1 + rx_queue.size() - 160) * rx_period_ns + 0.3 + (position % 3) * 2.5;
      rx_reset_at(when, rx_reset_length_ns());
      lane_frames::queue_random_frame(rx_queue, TYPE_DATA, 2);
      lane_frames::queue_random_frame(rx_queue, lane_frames::random_type(), 2);
      drain_rx($sformatf("receive reset near the frame end, symbol %0d", position));
    end

    // Assert the core reset alone while the front end writes
    note("core reset alone while the front end writes");
    /*verilator unroll_disable*/
    for (int round = 0; round < 12; round++) begin
      lane_frames::queue_random_frame(rx_queue, TYPE_DATA, 2);
      lane_frames::queue_random_frame(rx_queue, TYPE_DATA, 2);
      wait_cycles(5 + round * 13);
      core_reset(CORE_RESET_CYCLES);
      end_core_cut();
      lane_frames::queue_random_frame(rx_queue, TYPE_DATA, 2);
      lane_frames::queue_random_frame(rx_queue, lane_frames::random_type(), 2);
      drain_rx($sformatf("core reset while writing, round %0d", round));
    end
    note($sformatf("%0d frames cut in all", cut_frames));
    if (first_sof_taken < RX_SURE_EDGES) begin
      note($sformatf("earliest SOF taken: sampled %0d rx_clk edges after the receive reset's release",
                     first_sof_taken));
    end
  endtask

  task automatic run_reset();
    logic [15:0] seq;
    int kind;
    header_t header;
    logic [63:0] payload [PAYLOAD_WORDS];
    seq = 16'h3000;
    tx_ready_mode = 1;
    ack_fields_random = 1'b1;
    send_bubble_percent = 10;
    resend_stall_percent = 20;
    /*verilator unroll_disable*/
    for (int round = 0; round < 9; round++) begin
      kind = round % 3;
      note($sformatf("round %0d: %s", round, (kind == 0) ? "core reset alone"
                                            : ((kind == 1) ? "receive reset alone" : "both resets")));

      // Build a random start state
      /*verilator unroll_disable*/
      for (int index = 0; index < 6; index++) begin
        lane_frames::queue_random_frame(rx_queue, lane_frames::random_type(), $urandom_range(2, 8));
      end
      send_cells($urandom_range(3, 12), seq);
      status_requests = $urandom_range(0, 1);
      wait_cycles($urandom_range(100, 1200));
      /*verilator unroll_disable*/
      for (int index = 0; index < 256; index++) begin
        if (slot_held[index] && !slot_reading[index] && $urandom_range(0, 2) == 0) begin
          outcome_request(8'(index), 2'($urandom_range(0, 2)));
        end
      end
      wait_cycles($urandom_range(0, 40));

      // Apply the reset at its minimum length, with accesses waiting at the release
      if (kind != 1) begin
        pin_peer_session(lane_frames::session_now);
      end
      if (kind == 1) begin
        rx_reset_at($realtime + real'($urandom_range(1, 7999)) / 1000.0, rx_reset_length_ns());
        lane_frames::queue_random_frame(rx_queue, TYPE_DATA, 2);
      end else begin
        if (kind == 2) begin
          fork
            rx_reset_at($realtime + real'($urandom_range(1, 7999)) / 1000.0, core_reset_length_ns());
          join_none
        end
        offer_after_reset = 1'b1;
        core_reset_left = CORE_RESET_CYCLES;
        wait (core_in_reset);
        send_pending.delete();
        send_cells(2, seq);
        status_requests = 1;
        lane_frames::queue_random_frame(rx_queue, TYPE_DATA, 2);
        wait (core_reset_left == 0);
        @(negedge core_clk);
        offer_after_reset = 1'b0;
        end_core_cut();
      end

      // Check that the next frames and cells go through, the first with an echo
      header = lane_frames::random_header(TYPE_DATA);
      header.session = lane_frames::session_now;
      header.echo_valid = 1'b1;
      header.ts_echo = ts_now() - 16'($urandom_range(1, 200));
      lane_frames::random_payload(payload);
      lane_frames::queue_frame(rx_queue, header, payload, 2);
      lane_frames::queue_random_frame(rx_queue, lane_frames::random_type(), 2);
      drain_rx("after reset");
      drain_tx("after reset");
      release_all(2);
      drain_tx("after reset release");
      if (kind != 1) begin
        check_estimate("after core reset", 2);
        free_peer_session();
      end
    end

    // Assert the core reset in each beat of a cell on send_*
    note("core reset in each beat of a cell");
    send_bubble_percent = 0;
    /*verilator unroll_disable*/
    for (int beat = 1; beat <= PAYLOAD_WORDS; beat++) begin
      send_cells(1, seq);
      wait (send_active && send_beat == beat);
      core_reset_left = CORE_RESET_CYCLES;
      wait (core_in_reset);
      send_pending.delete();
      send_cells(2, seq);
      wait (core_reset_left == 0);
      @(negedge core_clk);
      end_core_cut();
      drain_tx("after a reset inside a cell");
      release_all(2);
      drain_tx("after a reset inside a cell, released");
    end

  endtask

  // Start

  initial begin
    core_clk = 1'b0;
    rx_clk = 1'b0;
    test_clk = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = 4'd0;
    core_rst_n = 1'b0;
    rx_rst_n = 1'b0;
    rx_data = SYM_IDLE[7:0];
    rx_k = 1'b1;
    rx_pin = SYM_IDLE;
    tx_ready = 1'b0;
    send_valid = 1'b0;
    send_first = 1'b0;
    send_data = 64'd0;
    send_seq = 16'd0;
    lost_valid = 1'b0;
    lost_lseq = 8'd0;
    lost_kind = 2'd0;
    resend_ready = 1'b0;
    ack_session = 6'd1;
    sack_peer_session = 6'd0;
    peer_copy = 6'd0;
    peer_copy_next = 6'd0;
    peer_copy_before = 6'd0;
    peer_hold = 0;
    peer_pinned = 1'b0;
    peer_pinned_session = 6'd0;
    marks_taken = 0;
    marks_refused = 0;
    marks_near_change = 0;
    ack_cum = 16'd0;
    ack_start = 16'd0;
    ack_count = 8'd0;
    ack_link = 2'd0;
    ack_high = 8'hFF;
    ack_map = 8'hFF;
    ack_rx_up = 4'hF;
    ack_busy = 1'b0;
    ack_due = 1'b0;
    ack_restart = 2'd0;
    ack_restart_session = 6'd1;
    cfg_enable = 1'b1;
    cfg_rto_min = 16'd64;
    cfg_gain_shift = 3'd3;
    run_done = 1'b0;
    core_edge_time = 0.0;
    core_cycle = 0;
    rx_edge_count = 0;
    loopback_on = 1'b0;
    loop_delay_symbols = 0;
    ref_in_frame = 1'b0;
    ref_next_frame = 0;
    ref_frame = -1;
    ref_sof_edge = -100;
    ref_end_edge = -100;
    rx_release_edge = -1000;
    rx_change_time = 0.0;
    recv_up_quiet_until = 0;
    sample_sum = 0.0;
    cfg_low_since = 0;
    line_idles_with_cell = 0;
    rx_released_once = 1'b0;
    first_sof_taken = 1000;
    core_cut_active = 1'b0;
    cut_frames = 0;
    vectors_on = 1'b0;
    vector_beat_index = 0;
    vector_sack_index = 0;
    frames_sent = 0;
    data_frames_sent = 0;
    ack_fields_random = 1'b0;
    restart_kind = 2'd2;
    tx_ready_mode = 0;
    tx_stall_left = 0;
    send_bubble_percent = 0;
    last_outcome_cycle = -100;
    outcome_at_start = 1'b0;
    resend_stall_percent = 0;
    resend_stall_left = 0;
    resends_done = 0;
    max_latency = 0.0;
    beats_checked = 0;
    good_ends_seen = 0;
    marks_shown = 16'hFFFF;
    ts_zero_cycle = 0;
    samples_taken = 0;
    echoes_refused = 0;
    last_sample_event = -100;
    core_reset_left = 0;
    core_in_reset = 1'b1;
    core_reset_first = 1'b0;
    core_release_cycle = 1000000;
    offer_after_reset = 1'b0;
    clear_core_models();

    // Read the run settings
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "latency";
    end
    bench_log::test_name = test_name;
    bench_log::miss_limit = MISS_LIMIT;
    if ($value$plusargs("miss_limit=%d", miss_limit)) begin
      bench_log::miss_limit = miss_limit;
    end
    if (!$value$plusargs("period_ns=%f", core_period_ns)) begin
      core_period_ns = 8.51;
    end
    if (!$value$plusargs("rx_period_ns=%f", rx_period_ns)) begin
      rx_period_ns = 7.999;
    end
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    peer_seed = int'(seed) + 17;
    rx_phase_ns = real'($urandom_range(0, 7999)) / 1000.0;
    note($sformatf("core_clk %.4f ns, rx_clk %.4f ns, rx phase %.3f ns", core_period_ns, rx_period_ns, rx_phase_ns));

    fork
      core_clock_loop();
      rx_clock_loop();
      rx_source_loop();
      rx_busy_loop();
      core_step_loop();
    join_none

    // Reset both domains at their minimum lengths, receive side first
    #(core_reset_length_ns() / 2.0);
    rx_rst_n = 1'b1;
    rx_change_time = $realtime;
    @(posedge rx_clk);
    rx_released_once = 1'b1;
    core_reset(CORE_RESET_CYCLES);
    end_core_cut();
    wait_cycles(4);
    est_rtt_shown = est_rtt;
    est_rttvar_shown = est_rttvar;
    est_loss_shown = est_loss;
    est_rto_shown = est_rto;
    est_valid_shown = est_valid;
    check_estimate("after reset", 2);
    if (!recv_up) begin
      miss("recv_up low after both resets");
    end
    if (send_free != 6'(LANE_SLOTS)) begin
      miss($sformatf("send_free %0d after reset, expected %0d", send_free, LANE_SLOTS));
    end

    case (test_name)
      "latency": run_latency();
      "crc_framing": run_crc_framing();
      "tx": run_tx();
      "estimate": run_estimate();
      "rx_reset": run_rx_reset();
      "reset": run_reset();
      default: miss({"unknown test ", test_name});
    endcase
    wait_cycles(20);
    note($sformatf("loss marks: %0d good ends qualified, %0d refused, %0d within a cycle of a peer session change",
                   marks_taken, marks_refused, marks_near_change));
    note($sformatf("%0d echoes refused by type or session", echoes_refused));
    finish_run();
  end

  // Stop a run that hangs
  initial begin
    #(WATCHDOG_NS);
    miss($sformatf("watchdog: run not finished after %.0f ns", WATCHDOG_NS));
    finish_run();
  end

endmodule
