// Wexford-MTE link estimate testbench
`timescale 1ns/1ps

module wexford_mte_estimate_tb;

  // Register map
  localparam logic [11:0] REG_ID          = 12'h000;
  localparam logic [11:0] REG_CTRL        = 12'h004;
  localparam logic [11:0] REG_STATUS      = 12'h008;
  localparam logic [11:0] REG_IDLE_GAP    = 12'h010;
  localparam logic [11:0] REG_HOLDOFF     = 12'h014;
  localparam logic [11:0] REG_GATE_IDLE   = 12'h01C;
  localparam logic [11:0] REG_LINK_EST    = 12'h040;
  localparam logic [11:0] REG_LINK_ERRORS = 12'h048;
  localparam logic [11:0] REG_TIMEOUTS    = 12'h08C;
  localparam logic [31:0] ID_VALUE        = 32'h4D544531;
  localparam logic [31:0] CTRL_RUN        = 32'h000000F1;

  // Protocol constants
  localparam int  CORE_RESET_CORE_CYCLES = 16;
  localparam int  HOLDOFF_UNITS          = 1;
  localparam int  HOLDOFF_FLOOR_UNITS    = 12;
  localparam int  AHB_WAIT_LIMIT         = 400;
  localparam int  TIMESTAMP_CYCLES       = 16;
  localparam int  GAIN_SHIFT             = 3;
  localparam real SYMBOL_NS              = 8.0;
  localparam real RX_PERIOD_NS           = 7.999;
  localparam int  LOOKAHEAD_SYMBOLS      = 26;
  localparam int  DATA_FRAME_SYMBOLS     = 158;
  localparam int  OTHER_FRAME_SYMBOLS    = 30;
  localparam logic [8:0] SYMBOL_SOF      = 9'h1FB;
  localparam logic [8:0] SYMBOL_EOF      = 9'h1FD;

  // Core edges at which a lane can take a sample, counted from the frame's
  // EOF in its input register. The earliest follows the tail word's rx_clk
  // edge and two synchronizer stages. The latest follows the elastic
  // buffer's limit of two rx_clk and five core_clk periods, plus four edges
  // for the lane to register the sample.
  localparam int  SAMPLE_FIRST_EDGES     = 2;
  localparam int  SAMPLE_LAST_EDGES      = 4;

  // Cycles by which ts_send can lead the first offer of the SOF beat
  localparam int  TIMESTAMP_LEAD_MIN     = 0;
  localparam int  TIMESTAMP_LEAD_MAX     = 3;

  // Run sizes
  localparam int  BURST_PACKETS          = 48;
  localparam int  SINGLE_CELLS           = 36;
  localparam int  SINGLE_CELL_BYTES      = 96;
  localparam real SINGLE_CELL_GAP_US     = 1.5;
  localparam real QUIET_NS               = 8000.0;
  localparam int  LINK0_MIN_SAMPLES      = 24;
  localparam int  MODEL_WIDTH_LIMIT      = 2;

  // Clocks
  real    core_period_ns;
  longint core_period_fs;
  logic   core_clk;
  logic   hclk;
  logic   rx_clk [4];
  longint rx_phase_fs [4];

  initial begin
    core_period_ns = 8.51;
    if ($value$plusargs("period_ns=%f", core_period_ns)) begin
      $display("bench: core_clk period %0.3f ns", core_period_ns);
    end
    core_period_fs = longint'(core_period_ns * 1.0e6);
    rx_phase_fs = '{64'd1300000, 64'd3700000, 64'd5100000, 64'd6900000};
  end

  wexford_mte_clock u_core_clock (.period_fs(core_period_fs), .phase_fs(64'd0), .run(1'b1), .clk(core_clk));
  wexford_mte_clock u_hclk_clock (.period_fs(64'd20000000), .phase_fs(64'd2500000), .run(1'b1), .clk(hclk));
  for (genvar link = 0; link < 4; link++) begin : g_rx_clock
    wexford_mte_clock u_clock (.period_fs(64'd7999000), .phase_fs(rx_phase_fs[link]), .run(1'b1),
                               .clk(rx_clk[link]));
  end

  // Design ports
  logic        core_rst_n;
  logic        hresetn;
  logic        rx_rst_n [4];
  logic [7:0]  rx_data [4];
  logic        rx_k [4];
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
    .test_clk      (1'b0),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (20'd0),
    .scan_out      (scan_out)
  );

  // Links, looped back
  int          link_delay [4];
  logic        link_unlock [4];
  logic [8:0]  capture_symbols [4][160];
  int          capture_length [4];
  int          capture_id [4];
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
      .core_clk            (core_clk),
      .core_rst_n          (core_rst_n),
      .link_clk            (rx_clk[link]),
      .tx_data             (tx_data[link]),
      .tx_k                (tx_k[link]),
      .tx_valid            (tx_valid[link]),
      .tx_ready            (tx_ready[link]),
      .rx_rst_n            (rx_rst_n[link]),
      .rx_data             (rx_data[link]),
      .rx_k                (rx_k[link]),
      .link_index          (link),
      .delay_symbols       (link_delay[link]),
      .unlock              (link_unlock[link]),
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
      .capture_symbols     (capture_symbols[link]),
      .capture_length      (capture_length[link]),
      .capture_id          (capture_id[link]),
      .copy_enable         (1'b0),
      .copy_target_offset  (-1),
      .copy_target_mask    (9'd0),
      .foreign_symbols     (capture_symbols[(link + 3) % 4]),
      .foreign_length      (capture_length[(link + 3) % 4]),
      .foreign_id          (capture_id[(link + 3) % 4]),
      .foreign_requester   (6'd0),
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

  // Traffic
  int     packet_request;
  int     min_bytes;
  int     max_bytes;
  int     packets_done;
  int     beats_done;
  logic   list_loaded;
  logic   egress_stall;
  longint ingress_beats;
  longint egress_beats;
  longint egress_packets;
  longint flushed_beats;
  int     pending_beats;
  int     scoreboard_misses;
  int     ahb_misses;

  wexford_mte_axis_source u_source (
    .clk            (core_clk),
    .rst_n          (core_rst_n),
    .tdata          (s_axis_tdata),
    .tkeep          (s_axis_tkeep),
    .tlast          (s_axis_tlast),
    .tvalid         (s_axis_tvalid),
    .tready         (s_axis_tready),
    .packet_request (packet_request),
    .use_list       (1'b0),
    .min_bytes      (min_bytes),
    .max_bytes      (max_bytes),
    .valid_permille (1000),
    .offer_in_reset (1'b0),
    .packets_done   (packets_done),
    .beats_done     (beats_done),
    .list_loaded    (list_loaded)
  );

  wexford_mte_axis_sink u_sink (
    .clk            (core_clk),
    .tready         (m_axis_tready),
    .ready_permille (1000),
    .stall          (egress_stall)
  );

  wexford_mte_scoreboard u_scoreboard (
    .clk            (core_clk),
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
    .hclk      (hclk),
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
  string   test_name;
  int      bench_misses;
  int      own_session;
  logic    session_known;
  longint  release_edge;
  realtime last_frame_ns;

  initial begin
    bench_misses = 0;
    own_session = 0;
    session_known = 1'b0;
    release_edge = -1;
    last_frame_ns = 0;
    core_rst_n = 1'b1;
    hresetn = 1'b1;
    packet_request = 0;
    min_bytes = 64;
    max_bytes = 64;
    egress_stall = 1'b0;
    for (int link = 0; link < 4; link++) begin
      link_delay[link] = 1;
      link_unlock[link] = 1'b1;
    end
  end

  // Report a miss of the bench's own checks
  function automatic void miss(input string text);
    bench_misses++;
    if (bench_misses <= 40) begin
      $display("MISS %0t: %s", $realtime, text);
    end
  endfunction

  // Index of the last core_clk rising edge at or before a time. The core
  // clock rises at every multiple of its period from time 0.
  function automatic longint edge_at(input realtime when_ns);
    return longint'($floor((when_ns + 0.0005) / core_period_ns));
  endfunction

  // Compute CRC-32 one byte at a time
  function automatic logic [31:0] crc_step(input logic [31:0] crc, input logic [7:0] value);
    logic [31:0] next;
    next = crc ^ {24'd0, value};
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      next = next[0] ? ((next >> 1) ^ 32'hEDB88320) : (next >> 1);
    end
    return next;
  endfunction

  // Timestamp phase. A frame whose SOF beat is first offered at edge c
  // carries ts_send = floor((c - m) / 16), with m the counter's origin plus
  // its lead, so c - 16 ts_send over many headers spans exactly [m, m + 15].
  longint phase_low;
  longint phase_high;
  int     phase_frames;
  logic   tx_offered [4];
  int     tx_position [4];
  longint tx_offer_edge [4];
  logic [15:0] tx_stamp [4];

  initial begin
    phase_low = 64'h7FFFFFFFFFFFFFFF;
    phase_high = -64'h7FFFFFFFFFFFFFFF;
    phase_frames = 0;
    for (int link = 0; link < 4; link++) begin
      tx_offered[link] = 1'b0;
      tx_position[link] = -1;
      tx_offer_edge[link] = 0;
      tx_stamp[link] = '0;
    end
  end

  always @(posedge core_clk) begin
    longint     edge_now;
    logic [8:0] symbol;
    longint     offset;
    edge_now = edge_at($realtime);
    for (int link = 0; link < 4; link++) begin
      // Note the first edge at which a SOF beat is offered
      if (tx_valid[link] && tx_k[link][0] && tx_data[link][7:0] == 8'hFB && !tx_offered[link]) begin
        tx_offered[link] = 1'b1;
        tx_offer_edge[link] = edge_now;
      end

      // Decode ts_send from header bytes 12 and 13 (symbols 13 and 14)
      if (tx_valid[link] && tx_ready[link]) begin
        for (int half = 0; half < 2; half++) begin
          symbol = {tx_k[link][half], tx_data[link][8 * half +: 8]};
          if (half == 0 && symbol == SYMBOL_SOF) begin
            tx_offered[link] = 1'b0;
            tx_position[link] = 0;
          end else if (tx_position[link] >= 0) begin
            tx_position[link]++;
            if (tx_position[link] == 13) begin
              tx_stamp[link][7:0] = symbol[7:0];
            end else if (tx_position[link] == 14) begin
              tx_stamp[link][15:8] = symbol[7:0];
              tx_position[link] = -1;
              if (core_rst_n && release_edge >= 0) begin
                offset = tx_offer_edge[link] - longint'(TIMESTAMP_CYCLES) * longint'(tx_stamp[link]);
                phase_frames++;
                if (offset < phase_low) begin
                  phase_low = offset;
                end
                if (offset > phase_high) begin
                  phase_high = offset;
                end
              end
            end
          end
        end
      end
    end
  end

  // Round-trip samples seen at the receive pins
  longint      sample_first [4][$];
  longint      sample_last [4][$];
  logic [15:0] sample_echo [4][$];
  logic [15:0] data_stamps [4][$];
  int          foreign_echoes [4];
  int          bad_frames [4];
  logic        rx_in_frame [4];
  int          rx_count [4];
  logic [7:0]  rx_bytes [4][160];

  initial begin
    for (int link = 0; link < 4; link++) begin
      foreign_echoes[link] = 0;
      bad_frames[link] = 0;
      rx_in_frame[link] = 1'b0;
      rx_count[link] = 0;
    end
  end

  // Take one frame that ended at the input register
  function automatic void take_frame(input int link, input realtime end_ns);
    logic [191:0] header;
    logic [31:0]  crc;
    logic [31:0]  crc_sent;
    int           length;
    logic [1:0]   frame_type;
    logic [15:0]  echo;
    int           found;

    length = rx_count[link];
    if (length != 28 && length != 156) begin
      bad_frames[link]++;
      return;
    end
    crc = '1;
    for (int index = 0; index < length - 4; index++) begin
      crc = crc_step(crc, rx_bytes[link][index]);
    end
    for (int index = 0; index < 4; index++) begin
      crc_sent[8 * index +: 8] = rx_bytes[link][length - 4 + index];
    end
    if (~crc != crc_sent) begin
      bad_frames[link]++;
      return;
    end
    for (int index = 0; index < 24; index++) begin
      header[8 * index +: 8] = rx_bytes[link][index];
    end
    frame_type = header[1:0];
    last_frame_ns = end_ns;

    if (frame_type == 2'd0 && length == 156) begin
      data_stamps[link].push_back(header[111:96]);
    end
    if (frame_type > 2'd1 || !header[95]) begin
      return;
    end
    if (!session_known || int'(header[7:2]) != own_session) begin
      foreign_echoes[link]++;
      return;
    end

    // Check the echo against the data frames that came in on this link
    echo = header[127:112];
    found = -1;
    foreach (data_stamps[link][index]) begin
      if (data_stamps[link][index] == echo) begin
        found = index;
      end
    end
    if (found < 0) begin
      miss($sformatf("link %0d: frame of type %0d echoes %04h, the ts_send of no data frame received since its last echo",
                     link, frame_type, echo));
      return;
    end
    for (int index = 0; index <= found; index++) begin
      void'(data_stamps[link].pop_front());
    end

    sample_first[link].push_back(edge_at(end_ns + SYMBOL_NS) + SAMPLE_FIRST_EDGES);
    sample_last[link].push_back(edge_at(end_ns + 2.0 * SYMBOL_NS + 5.0 * core_period_ns) + SAMPLE_LAST_EDGES);
    sample_echo[link].push_back(echo);
  endfunction

  // Decode frames at the receive pins
  for (genvar link = 0; link < 4; link++) begin : g_receive
    always @(posedge rx_clk[link]) begin
      logic [8:0] symbol;
      symbol = {rx_k[link], rx_data[link]};
      if (!core_rst_n) begin
        rx_in_frame[link] = 1'b0;
      end else if (symbol == SYMBOL_SOF) begin
        rx_in_frame[link] = 1'b1;
        rx_count[link] = 0;
      end else if (rx_in_frame[link]) begin
        if (symbol == SYMBOL_EOF) begin
          rx_in_frame[link] = 1'b0;
          take_frame(link, $realtime);
        end else if (symbol[8] || rx_count[link] >= 160) begin
          rx_in_frame[link] = 1'b0;
          bad_frames[link]++;
        end else begin
          rx_bytes[link][rx_count[link]] = symbol[7:0];
          rx_count[link]++;
        end
      end
    end
  end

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
    $display("bench: %0t ns, ingress %0d beats, egress %0d beats", longint'($realtime), ingress_beats, egress_beats);
    for (int link = 0; link < 4; link++) begin
      $display("bench: link %0d sent %0d data and %0d other frames", link, frames_data[link], frames_other[link]);
    end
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

  // Time helpers
  task automatic wait_core(input int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  task automatic wait_us(input real microseconds);
    #(microseconds * 1000.0);
  endtask

  // Register access
  task automatic reg_read(input logic [11:0] address, output logic [31:0] value);
    logic response;
    int   waits;
    @(posedge hclk);
    #1;
    u_ahb.transfer(1'b0, address, 3'd2, 32'd0, AHB_WAIT_LIMIT, value, response, waits);
    if (waits < 0) begin
      miss($sformatf("AHB read of %03h got no answer in %0d cycles", address, AHB_WAIT_LIMIT));
    end else if (response) begin
      miss($sformatf("read of %03h answered ERROR", address));
    end
  endtask

  task automatic reg_write(input logic [11:0] address, input logic [31:0] value);
    logic [31:0] unused;
    logic        response;
    int          waits;
    @(posedge hclk);
    #1;
    u_ahb.transfer(1'b1, address, 3'd2, value, AHB_WAIT_LIMIT, unused, response, waits);
    if (waits < 0 || response) begin
      miss($sformatf("write of %03h: response %0d after %0d wait states", address, response, waits));
    end
  endtask

  // Bring the block up. GATE_IDLE is 0 to keep the root gate open, so that
  // the timestamps count every core_clk cycle.
  task automatic bring_up();
    logic [31:0] value;
    realtime     give_up;
    core_rst_n = 1'b0;
    hresetn = 1'b0;
    wait_core(CORE_RESET_CORE_CYCLES + 4);
    @(posedge hclk);
    #1;
    hresetn = 1'b1;
    repeat (2) @(posedge hclk);

    reg_read(REG_ID, value);
    if (value != ID_VALUE) begin
      miss($sformatf("ID reads %08h", value));
    end
    reg_write(REG_HOLDOFF, HOLDOFF_UNITS);
    reg_write(REG_IDLE_GAP, 32);
    reg_write(REG_GATE_IDLE, 0);
    reg_write(REG_CTRL, CTRL_RUN);

    for (int link = 0; link < 4; link++) begin
      link_unlock[link] = 1'b0;
    end
    wait_us(0.2);
    @(posedge core_clk);
    #1;
    core_rst_n = 1'b1;
    release_edge = edge_at($realtime);
    $display("bench: %0t core out of reset at edge %0d, fibers %0d, %0d, %0d and %0d symbols one way", $realtime,
             release_edge, link_delay[0], link_delay[1], link_delay[2], link_delay[3]);

    // Wait for the hold-off of at least 12 units of 1024 cycles, then 100 us for the handshake
    give_up = $realtime + real'(((HOLDOFF_UNITS < HOLDOFF_FLOOR_UNITS) ? HOLDOFF_FLOOR_UNITS : HOLDOFF_UNITS) * 1024)
              * core_period_ns + 100000.0;
    do begin
      wait_us(0.5);
      reg_read(REG_STATUS, value);
    end while (!value[2] && $realtime < give_up);
    if (!value[2]) begin
      miss($sformatf("no session 100 us after the hold-off: STATUS %08h", value));
    end else begin
      own_session = int'(value[21:16]);
      session_known = 1'b1;
      $display("bench: %0t session %0d established, links usable %04b", $realtime, own_session, value[7:4]);
    end
  endtask

  // Send packets and wait until every beat has left egress
  task automatic send_and_drain(input int packets, input real limit_us);
    realtime give_up;
    packet_request = packets_done + packets;
    give_up = $realtime + limit_us * 1000.0;
    while ((packets_done < packet_request || pending_beats != 0 || s_axis_tvalid) && $realtime < give_up) begin
      wait_core(32);
    end
    if (packets_done < packet_request || pending_beats != 0) begin
      miss($sformatf("%0d of %0d packets taken, %0d beats not delivered after %0.0f us", packets_done,
                     packet_request, pending_beats, limit_us));
    end
  endtask

  // Wait until no frame has entered the block for a while
  task automatic wait_quiet();
    realtime give_up;
    give_up = $realtime + 200000.0;
    while ($realtime - last_frame_ns < QUIET_NS && $realtime < give_up) begin
      wait_us(1.0);
    end
  endtask

  // Apply the smoothing rule to a link's samples twice, with the earliest
  // and with the latest timestamp that each could have read. The update is
  // monotone in both the sample and the estimate, so est_rtt lies between
  // the two results, and they differ by at most one unit.
  task automatic model_link(input int link, output longint rtt_low, output longint rtt_high,
                            output longint sample_low, output longint sample_high);
    longint origin_low;
    longint origin_high;
    longint stamp_low;
    longint stamp_high;
    longint low;
    longint high;
    rtt_low = 0;
    rtt_high = 0;
    sample_low = 64'h7FFFFFFFFFFFFFFF;
    sample_high = 0;
    origin_low = (phase_high - (TIMESTAMP_CYCLES - 1)) - TIMESTAMP_LEAD_MAX;
    origin_high = phase_low - TIMESTAMP_LEAD_MIN;
    foreach (sample_echo[link][index]) begin
      stamp_low = (sample_first[link][index] - origin_high) / TIMESTAMP_CYCLES;
      stamp_high = (sample_last[link][index] - origin_low) / TIMESTAMP_CYCLES;
      low = (stamp_low - longint'(sample_echo[link][index])) & 64'hFFFF;
      high = low + (stamp_high - stamp_low);
      if (low < sample_low) begin
        sample_low = low;
      end
      if (high > sample_high) begin
        sample_high = high;
      end
      rtt_low = rtt_low + ((low - rtt_low) >>> GAIN_SHIFT);
      rtt_high = rtt_high + ((high - rtt_high) >>> GAIN_SHIFT);
    end
  endtask

  // Shortest sample that a link's fiber allows
  function automatic longint fiber_round_trip(input int link);
    real symbols;
    symbols = real'(2 * (LOOKAHEAD_SYMBOLS + link_delay[link]) + DATA_FRAME_SYMBOLS + OTHER_FRAME_SYMBOLS - 4);
    return longint'($floor(symbols * RX_PERIOD_NS / core_period_ns / real'(TIMESTAMP_CYCLES)));
  endfunction

  // Compare every link's est_rtt with the rule applied to its own samples
  task automatic check_estimates(input int link0_min_samples);
    logic [31:0] estimate;
    logic [31:0] errors;
    logic [31:0] timeouts;
    longint      rtt_low;
    longint      rtt_high;
    longint      sample_low;
    longint      sample_high;
    int          width;
    longint      fiber_units;

    $display("bench: timestamp phase from %0d headers: c - 16 ts_send spans %0d to %0d, %0d edges after the release",
             phase_frames, phase_low, phase_high, phase_low - release_edge);
    $display("FIGURE estimate_phase_span_cycles %0d", phase_high - phase_low);
    if (phase_high - phase_low > TIMESTAMP_CYCLES - 1) begin
      miss($sformatf("ts_send of the headers follows no single timestamp counter: c - 16 ts_send spans %0d cycles",
                     phase_high - phase_low));
    end

    width = 0;
    for (int link = 0; link < 4; link++) begin
      model_link(link, rtt_low, rtt_high, sample_low, sample_high);
      fiber_units = fiber_round_trip(link);
      reg_read(REG_LINK_EST + 12'(16 * link), estimate);
      reg_read(REG_LINK_ERRORS + 12'(16 * link), errors);
      $display("bench: link %0d, fiber %0d symbols (%0d units there and back): %0d samples of %0d to %0d units, est_rtt %0d, rule gives %0d to %0d",
               link, link_delay[link], fiber_units, sample_echo[link].size(), sample_low, sample_high,
               estimate[15:0], rtt_low, rtt_high);
      $display("FIGURE estimate_rtt_link%0d %0d", link, estimate[15:0]);
      $display("FIGURE estimate_samples_link%0d %0d", link, sample_echo[link].size());

      // Check the rule, the fiber's bound and the loss estimate
      if (sample_echo[link].size() != 0 && sample_low < fiber_units) begin
        miss($sformatf("link %0d took a sample of %0d units, shorter than the %0d that its fiber and frames take",
                       link, sample_low, fiber_units));
      end
      if (rtt_high - rtt_low > width) begin
        width = int'(rtt_high - rtt_low);
      end
      if (sample_echo[link].size() == 0) begin
        miss($sformatf("link %0d gave no round-trip sample", link));
      end else if (longint'(estimate[15:0]) < rtt_low || longint'(estimate[15:0]) > rtt_high) begin
        miss($sformatf("link %0d est_rtt reads %0d, the rule over its %0d samples gives %0d to %0d", link,
                       estimate[15:0], sample_echo[link].size(), rtt_low, rtt_high));
      end
      if (foreign_echoes[link] != 0 || bad_frames[link] != 0) begin
        miss($sformatf("link %0d: %0d echoes of another session and %0d bad frames on a clean fiber", link,
                       foreign_echoes[link], bad_frames[link]));
      end
      if (errors != 0) begin
        miss($sformatf("link %0d shows %0d CRC errors and %0d loss marks", link, errors[15:0], errors[31:16]));
      end
      if (estimate[23:16] != 0) begin
        miss($sformatf("link %0d loss estimate reads %0d with no cell lost", link, estimate[23:16]));
      end
    end
    $display("FIGURE estimate_model_width_units %0d", width);
    if (width > MODEL_WIDTH_LIMIT) begin
      miss($sformatf("the samples leave est_rtt open over %0d units, too loose to check the rule", width));
    end
    if (sample_echo[0].size() < link0_min_samples) begin
      miss($sformatf("link 0 gave %0d samples, fewer than the %0d that the run needs", sample_echo[0].size(),
                     link0_min_samples));
    end
    reg_read(REG_TIMEOUTS, timeouts);
    if (timeouts != 0) begin
      miss($sformatf("TIMEOUTS reads %0d on clean fibers", timeouts));
    end
  endtask

  // Bursts spread cells over every link, and single cells then take the
  // shortest fiber, link 0, one round trip at a time
  task automatic run_round_trip(input int fibers [4]);
    start_watchdog(1500.0);
    for (int link = 0; link < 4; link++) begin
      link_delay[link] = fibers[link];
    end
    bring_up();

    // Send bursts over all links
    min_bytes = 64;
    max_bytes = 1518;
    send_and_drain(BURST_PACKETS, 300.0);
    $display("bench: %0t bursts delivered, samples per link %0d %0d %0d %0d", $realtime, sample_echo[0].size(),
             sample_echo[1].size(), sample_echo[2].size(), sample_echo[3].size());

    // Send single cells
    min_bytes = SINGLE_CELL_BYTES;
    max_bytes = SINGLE_CELL_BYTES;
    for (int count = 0; count < SINGLE_CELLS; count++) begin
      send_and_drain(1, 100.0);
      wait_us(SINGLE_CELL_GAP_US);
    end
    $display("bench: %0t single cells delivered, samples per link %0d %0d %0d %0d", $realtime,
             sample_echo[0].size(), sample_echo[1].size(), sample_echo[2].size(), sample_echo[3].size());

    wait_quiet();
    $display("bench: %0t links quiet, checking the estimates", $realtime);
    check_estimates(LINK0_MIN_SAMPLES);
  endtask

  // Runs
  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "round_trip";
    end
    $display("bench: run %s", test_name);
    #1;
    case (test_name)
      "round_trip":      run_round_trip('{200, 380, 560, 740});
      "round_trip_skew": run_round_trip('{251, 600, 1000, 1500});
      default: miss($sformatf("no run named %s", test_name));
    endcase
    finish_run();
  end

endmodule
