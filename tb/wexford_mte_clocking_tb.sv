// Wexford-MTE clocking testbench
`timescale 1ns/1ps

module wexford_mte_clocking_tb;

  // Register map
  localparam logic [11:0] REG_ID        = 12'h000;
  localparam logic [11:0] REG_CTRL      = 12'h004;
  localparam logic [11:0] REG_STATUS    = 12'h008;
  localparam logic [11:0] REG_HOLDOFF   = 12'h014;
  localparam logic [11:0] REG_GATE_IDLE = 12'h01C;
  localparam logic [31:0] ID_VALUE      = 32'h4D544531;
  localparam logic [31:0] CTRL_RUN      = 32'h000000F1;

  // Reset lengths and bench limits
  localparam int  CORE_RESET_CORE_CYCLES = 16;
  localparam int  AHB_WAIT_LIMIT         = 400;
  localparam real SYMBOL_NS              = 8.0;
  localparam int  GATE_IDLE_RESET        = 64;
  localparam int  GATE_TOLERANCE_CYCLES  = 4;
  localparam int  TEST_MODE_PACKETS      = 40;

  // Clocks
  real    core_period_ns;
  longint core_period_fs;
  logic   core_clk_run;
  logic   hclk_run;
  logic   rx_clk_run [4];
  logic   test_clk_run;
  logic   core_clk;
  logic   hclk;
  logic   test_clk;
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
    rx_period_fs = '{64'd7999200, 64'd7999700, 64'd8000300, 64'd8000800};
    rx_phase_fs = '{64'd1300000, 64'd3700000, 64'd5100000, 64'd6900000};
  end

  wexford_mte_clock u_core_clock (.period_fs(core_period_fs), .phase_fs(64'd0), .run(core_clk_run), .clk(core_clk));
  wexford_mte_clock u_hclk_clock (.period_fs(64'd20000000), .phase_fs(64'd2500000), .run(hclk_run), .clk(hclk));
  wexford_mte_clock u_test_clock (.period_fs(64'd40000000), .phase_fs(64'd0), .run(test_clk_run), .clk(test_clk));
  for (genvar link = 0; link < 4; link++) begin : g_rx_clock
    wexford_mte_clock u_clock (.period_fs(rx_period_fs[link]), .phase_fs(rx_phase_fs[link]), .run(rx_clk_run[link]),
                               .clk(rx_clk[link]));
  end

  // The bench follows the clock that each root of the block selects, and
  // test_mode holds the block's resets inactive, so the agents ignore them too
  logic test_mode;
  logic core_root;
  logic hclk_root;
  logic rx_root [4];
  logic core_rst_n;
  logic hresetn;
  logic agent_core_rst_n;
  logic agent_hresetn;

  assign core_root = test_mode ? test_clk : core_clk;
  assign hclk_root = test_mode ? test_clk : hclk;
  assign agent_core_rst_n = core_rst_n | test_mode;
  assign agent_hresetn = hresetn | test_mode;
  for (genvar link = 0; link < 4; link++) begin : g_rx_root
    assign rx_root[link] = test_mode ? test_clk : rx_clk[link];
  end

  // Design ports
  logic        link_rx_rst_n [4];
  logic        bench_rx_rst_n [4];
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

  for (genvar link = 0; link < 4; link++) begin : g_rx_reset
    assign rx_rst_n[link] = link_rx_rst_n[link] & bench_rx_rst_n[link];
  end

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
    .test_mode     (test_mode),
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
      .core_rst_n          (agent_core_rst_n),
      .link_clk            (rx_root[link]),
      .tx_data             (tx_data[link]),
      .tx_k                (tx_k[link]),
      .tx_valid            (tx_valid[link]),
      .tx_ready            (tx_ready[link]),
      .rx_rst_n            (link_rx_rst_n[link]),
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
  longint ingress_beats;
  longint egress_beats;
  longint egress_packets;
  longint flushed_beats;
  int     pending_beats;
  int     scoreboard_misses;
  int     ahb_misses;

  wexford_mte_axis_source u_source (
    .clk            (core_root),
    .rst_n          (agent_core_rst_n),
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
    .clk            (core_root),
    .tready         (m_axis_tready),
    .ready_permille (1000),
    .stall          (1'b0)
  );

  wexford_mte_scoreboard u_scoreboard (
    .clk            (core_root),
    .rst_n          (agent_core_rst_n),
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
    .hclk      (hclk_root),
    .hresetn   (agent_hresetn),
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
  longint  core_cycle;
  int      current_session;
  real     round_trip_ns;

  initial begin
    bench_misses = 0;
    core_cycle = 0;
    current_session = 0;
    round_trip_ns = 0.0;
    test_mode = 1'b0;
    core_rst_n = 1'b1;
    hresetn = 1'b1;
    packet_request = 0;
    min_bytes = 64;
    max_bytes = 1518;
    for (int link = 0; link < 4; link++) begin
      link_delay[link] = 125;
      link_unlock[link] = 1'b1;
      bench_rx_rst_n[link] = 1'b1;
    end
  end

  always @(posedge core_root) begin
    core_cycle++;
  end

  // Last activity at the link and stream ports
  realtime last_activity_ns;
  realtime tready_fall_ns;

  initial begin
    last_activity_ns = 0.0;
    tready_fall_ns = -1.0;
  end

  always @(posedge core_root) begin
    if (s_axis_tvalid || m_axis_tvalid || tx_valid[0] || tx_valid[1] || tx_valid[2] || tx_valid[3]) begin
      last_activity_ns = $realtime;
    end
  end

  always @(negedge s_axis_tready) begin
    tready_fall_ns = $realtime;
  end

  for (genvar link = 0; link < 4; link++) begin : g_pins
    always @(rx_data[link] or rx_k[link]) begin
      if (!(rx_k[link] && rx_data[link] == 8'hBC)) begin
        last_activity_ns = $realtime;
      end
    end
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
    $display("bench: %0t ns, %0d core root cycles, ingress %0d beats, egress %0d beats, %0d flushed",
             longint'($realtime), core_cycle, ingress_beats, egress_beats, flushed_beats);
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
    repeat (cycles) @(posedge core_root);
  endtask

  task automatic wait_us(input real microseconds);
    #(microseconds * 1000.0);
  endtask

  // Register access, 1 ns after an edge of the selected AHB clock
  task automatic ahb_access(input logic write, input logic [11:0] address, input logic [31:0] write_data,
                            output logic [31:0] read_data, output logic response, output int waits);
    @(posedge hclk_root);
    #1;
    u_ahb.transfer(write, address, 3'd2, write_data, AHB_WAIT_LIMIT, read_data, response, waits);
    if (waits < 0) begin
      miss($sformatf("AHB %s of %03h got no answer (%0d)", write ? "write" : "read", address, waits));
    end else if (response) begin
      miss($sformatf("AHB %s of %03h answered ERROR", write ? "write" : "read", address));
    end
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] value);
    logic response;
    int   waits;
    ahb_access(1'b0, address, 32'd0, value, response, waits);
  endtask

  task automatic reg_write(input logic [11:0] address, input logic [31:0] value);
    logic [31:0] unused;
    logic        response;
    int          waits;
    ahb_access(1'b1, address, value, unused, response, waits);
  endtask

  task automatic expect_reg(input logic [11:0] address, input logic [31:0] mask, input logic [31:0] wanted,
                            input string what);
    logic [31:0] value;
    reg_read(address, value);
    if ((value & mask) != (wanted & mask)) begin
      miss($sformatf("%s: register %03h reads %08h, expected %08h under mask %08h", what, address, value, wanted,
                     mask));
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

  // Set the fiber of every link, in symbols one way
  task automatic set_fibers(input real delay_ns);
    for (int link = 0; link < 4; link++) begin
      link_delay[link] = int'(delay_ns / SYMBOL_NS) + 10 * link;
    end
    round_trip_ns = 2.0 * (delay_ns + 30.0 * SYMBOL_NS);
    $display("bench: fibers of %0d to %0d symbols", link_delay[0], link_delay[3]);
  endtask

  // Bring the block up with its configuration written in core reset
  task automatic bring_up(input int holdoff_units);
    logic [31:0] value;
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
    reg_write(REG_HOLDOFF, holdoff_units);
    reg_write(REG_CTRL, CTRL_RUN);
    for (int link = 0; link < 4; link++) begin
      link_unlock[link] = 1'b0;
    end
    wait_us(0.2);
    @(posedge core_clk);
    #1;
    core_rst_n = 1'b1;
    // the block keeps a hold-off of HOLDOFF units, never fewer than 12
    wait_status(32'h4, 32'h4, ((holdoff_units > 12) ? holdoff_units : 12) * 1024.0 * core_period_ns / 1000.0 +
                3.0 * round_trip_ns / 1000.0 + 30.0,
                "session not established");
    reg_read(REG_STATUS, value);
    current_session = int'(value[21:16]);
    $display("bench: %0t session %0d established, links usable %04b", $realtime, current_session, value[7:4]);
  endtask

  // Offer packets and wait until egress has given back every beat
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

  // Runs
  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "test_mode";
    end
    $display("bench: run %s", test_name);
    #1;
    case (test_name)
      "test_mode": run_test_mode();
      "gate_idle": run_gate_idle();
      default: miss($sformatf("no run named %s", test_name));
    endcase
    finish_run();
  end

  // Stop every functional clock low and switch the roots, with every clock
  // low, so that no root sees a short pulse
  task automatic enter_test_mode();
    $display("bench: %0t entering test mode", $realtime);
    fork
      begin
        @(posedge core_clk);
        core_clk_run = 1'b0;
      end
      begin
        @(posedge hclk);
        hclk_run = 1'b0;
      end
      stop_rx_clock(0);
      stop_rx_clock(1);
      stop_rx_clock(2);
      stop_rx_clock(3);
    join
    wait_us(0.1);
    test_mode = 1'b1;
    wait_us(0.1);
    test_clk_run = 1'b1;
  endtask

  task automatic leave_test_mode();
    $display("bench: %0t leaving test mode", $realtime);
    @(posedge test_clk);
    test_clk_run = 1'b0;
    wait_us(0.1);
    test_mode = 1'b0;
    wait_us(0.1);
    core_clk_run = 1'b1;
    hclk_run = 1'b1;
    rx_clk_run = '{1'b1, 1'b1, 1'b1, 1'b1};
  endtask

  // Stop a clock just after its rising edge, so that it stops low
  task automatic stop_rx_clock(input int link);
    @(posedge rx_clk[link]);
    rx_clk_run[link] = 1'b0;
  endtask

  // Loop traffic through every lane with every root on test_clk at its own
  // 40 ns and the functional clocks stopped
  task automatic run_test_mode();
    logic [31:0] value;
    logic [31:0] status_before;
    logic        response;
    int          waits;

    start_watchdog(4000.0);
    set_fibers(1000.0);
    bring_up(1);
    min_bytes = 64;
    max_bytes = 1518;
    send_packets(10);
    wait_delivered(200.0, "packets before test mode");

    enter_test_mode();
    reg_read(REG_ID, value);
    if (value != ID_VALUE) begin
      miss($sformatf("ID reads %08h on test_clk", value));
    end
    reg_read(REG_STATUS, status_before);
    $display("bench: %0t STATUS %08h on test_clk", $realtime, status_before);
    if (status_before[7:4] != 4'hF || !status_before[2]) begin
      miss($sformatf("STATUS %08h on test_clk: session or links lost on entering test mode", status_before));
    end

    // Check the data over every lane
    send_packets(TEST_MODE_PACKETS);
    wait_delivered(3000.0, "packets in test mode");

    // Hold every reset in mid-traffic, which test_mode must keep from acting
    send_packets(TEST_MODE_PACKETS / 2);
    wait_us(20.0);
    reg_write(REG_GATE_IDLE, 32'h30);
    $display("bench: %0t every reset asserted in test mode", $realtime);
    core_rst_n = 1'b0;
    hresetn = 1'b0;
    for (int link = 0; link < 4; link++) begin
      bench_rx_rst_n[link] = 1'b0;
    end
    ahb_access(1'b0, REG_ID, 32'd0, value, response, waits);
    if (value != ID_VALUE) begin
      miss($sformatf("ID reads %08h with hresetn asserted in test mode", value));
    end
    wait_core(CORE_RESET_CORE_CYCLES);
    #1;
    core_rst_n = 1'b1;
    hresetn = 1'b1;
    for (int link = 0; link < 4; link++) begin
      bench_rx_rst_n[link] = 1'b1;
    end
    expect_reg(REG_GATE_IDLE, 32'hFF, 32'h30, "GATE_IDLE after hresetn in test mode");
    expect_reg(REG_STATUS, 32'h003F0FF5, status_before & 32'h003F0FF5, "STATUS after every reset in test mode");
    wait_delivered(2000.0, "packets across resets in test mode");
    if (flushed_beats != 0) begin
      miss($sformatf("%0d beats lost across resets in test mode", flushed_beats));
    end

    // Back to the functional clocks
    leave_test_mode();
    expect_reg(REG_STATUS, 32'h003F0FF5, status_before & 32'h003F0FF5, "STATUS after test mode");
    min_bytes = 64;
    max_bytes = 1518;
    send_packets(10);
    wait_delivered(200.0, "packets after test mode");
  endtask

  // Measure the quiet time at the ports before s_axis_tready falls
  task automatic quiet_cycles(input real limit_us, output int cycles);
    realtime give_up;
    give_up = $realtime + limit_us * 1000.0;
    while (!s_axis_tready && $realtime < give_up) begin
      wait_core(1);
    end
    tready_fall_ns = -1.0;
    while (tready_fall_ns < 0.0 && $realtime < give_up) begin
      wait_core(1);
    end
    if (tready_fall_ns < 0.0) begin
      cycles = -1;
    end else begin
      cycles = int'((tready_fall_ns - last_activity_ns) / core_period_ns);
    end
  endtask

  // Change GATE_IDLE in mid-traffic and time the gate at the ports
  task automatic run_gate_idle();
    int      settings [4];
    int      quiet [4];
    int      cycles;
    realtime quiet_from;

    start_watchdog(3000.0);
    set_fibers(3000.0);
    bring_up(1);
    settings = '{GATE_IDLE_RESET, 200, 8, 255};

    for (int index = 0; index < 4; index++) begin
      min_bytes = 64;
      max_bytes = 1518;
      send_packets(30);
      wait_us(20.0);
      if (index != 0) begin
        $display("bench: %0t GATE_IDLE set to %0d in mid-traffic", $realtime, settings[index]);
        reg_write(REG_GATE_IDLE, settings[index]);
      end
      wait_delivered(400.0, $sformatf("traffic with GATE_IDLE %0d", settings[index]));
      quiet_cycles(100.0, quiet[index]);
      $display("bench: GATE_IDLE %0d: s_axis_tready fell %0d cycles after the last port activity", settings[index],
               quiet[index]);
      if (quiet[index] < 0) begin
        miss($sformatf("GATE_IDLE %0d: the gate did not close", settings[index]));
      end
      wait_status(32'h2, 32'h2, 20.0, $sformatf("clock gate closed with GATE_IDLE %0d", settings[index]));
    end
    $display("FIGURE gate_quiet_overhead_cycles %0d", quiet[0] - settings[0]);
    for (int index = 1; index < 4; index++) begin
      if (quiet[index] >= 0 && quiet[0] >= 0 &&
          ((quiet[index] - settings[index]) - (quiet[0] - settings[0]) > GATE_TOLERANCE_CYCLES ||
           (quiet[0] - settings[0]) - (quiet[index] - settings[index]) > GATE_TOLERANCE_CYCLES)) begin
        miss($sformatf("GATE_IDLE %0d closes the gate %0d cycles after the ports fall quiet, GATE_IDLE %0d after %0d",
                       settings[index], quiet[index], settings[0], quiet[0]));
      end
    end

    // Keep the gate open with 0, set in mid-traffic
    send_packets(30);
    wait_us(20.0);
    reg_write(REG_GATE_IDLE, 32'h0);
    wait_delivered(400.0, "traffic with GATE_IDLE 0");
    quiet_from = $realtime;
    wait_core(4 * 255);
    if (!s_axis_tready || tready_fall_ns > quiet_from) begin
      miss("s_axis_tready fell with GATE_IDLE 0");
    end
    expect_reg(REG_STATUS, 32'h2, 32'h0, "clock gate with GATE_IDLE 0");

    // Setting it again while idle closes the gate
    reg_write(REG_GATE_IDLE, GATE_IDLE_RESET);
    wait_status(32'h2, 32'h2, 20.0, "clock gate closed after GATE_IDLE set again while idle");
    send_packets(5);
    wait_delivered(100.0, "packets after the gate tests");
  endtask

endmodule
