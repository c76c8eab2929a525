// Root clock gate control

module mte_clock_control (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       test_enable,
  input  logic       ingress_valid,
  input  logic       wake_request,
  input  logic [3:0] rx_busy,
  input  logic [3:0] rx_rst_n,
  input  logic       core_idle,
  input  logic [7:0] gate_idle,
  input  logic [3:0] status_waiting,
  input  logic [3:0] header_taken,
  output logic [3:0] status_repeat,
  output logic       gclk,
  output logic       sleep,
  output logic       gated
);

  localparam logic [1:0] AWAKE  = 2'd0;
  localparam logic [1:0] DRAIN  = 2'd1;
  localparam logic [1:0] CLOSED = 2'd2;

  logic       wake_sync;
  logic [3:0] busy_sync;
  logic       ingress_seen;
  logic [7:0] idle_count;
  logic [1:0] state;
  logic       drain_count;
  logic       gate_on;
  logic       idle_now;
  logic [3:0][11:0] repeat_count;
  logic       repeat_expired;
  logic [3:0] receive_sync;
  logic [3:0] receive_seen;
  logic [4:0] receive_hold;

  // Synchronize the wake sources
  sync_bit u_wake_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (wake_request),
    .q     (wake_sync)
  );

  for (genvar lane = 0; lane < 4; lane++) begin : g_busy_sync
    sync_bit u_busy_sync (
      .clk   (clk),
      .rst_n (rst_n),
      .d     (rx_busy[lane]),
      .q     (busy_sync[lane])
    );
  end

  for (genvar lane = 0; lane < 4; lane++) begin : g_receive_sync
    sync_bit u_receive_sync (
      .clk   (clk),
      .rst_n (rst_n),
      .d     (rx_rst_n[lane]),
      .q     (receive_sync[lane])
    );
  end

  // Hold the gate open for 32 cycles after a receive reset changes. The lanes see the change only on the
  // gated clock, through their own synchronizers, and need about 8 cycles to raise the status frame.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      receive_seen <= 4'd0;
      receive_hold <= 5'd0;
    end else begin
      receive_seen <= receive_sync;
      if (receive_sync != receive_seen) begin
        receive_hold <= 5'h1F;
      end else if (receive_hold != 5'd0) begin
        receive_hold <= receive_hold - 5'd1;
      end
    end
  end

  // Sample ingress on the always-on branch
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ingress_seen <= 1'b0;
    end else begin
      ingress_seen <= ingress_valid;
    end
  end

  // Time status repeats on the always-on branch. A repeat that falls due on one link falls due on
  // every waiting link, so that one wake serves them all, and it holds until the lane takes a header.
  // Only the first cycle of an expiry raises the others, so a lane that cannot send keeps no other
  // lane repeating.
  always_comb begin
    repeat_expired = 1'b0;
    for (int lane = 0; lane < 4; lane++) begin
      if (status_waiting[lane] && !header_taken[lane] && !status_repeat[lane] &&
          repeat_count[lane] == 12'hFFF) begin
        repeat_expired = 1'b1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      repeat_count  <= '0;
      status_repeat <= 4'd0;
    end else begin
      for (int lane = 0; lane < 4; lane++) begin
        if (!status_waiting[lane] || header_taken[lane]) begin
          repeat_count[lane]  <= 12'd0;
          status_repeat[lane] <= 1'b0;
        end else begin
          if (repeat_count[lane] != 12'hFFF) begin
            repeat_count[lane] <= repeat_count[lane] + 12'd1;
          end
          if (repeat_expired) begin
            status_repeat[lane] <= 1'b1;
          end
        end
      end
    end
  end

  assign idle_now = core_idle & ~ingress_seen & ~wake_sync & ~(|busy_sync) & ~(|status_repeat) &
                    (receive_sync == receive_seen) & (receive_hold == 5'd0);

  // Count idle cycles
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      idle_count <= 8'd0;
    end else if (!idle_now) begin
      idle_count <= 8'd0;
    end else if (idle_count != 8'hFF) begin
      idle_count <= idle_count + 8'd1;
    end
  end

  // Drop the port handshakes for two cycles before the gate closes, so that no
  // transfer is offered to a stopped clock
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state       <= AWAKE;
      gate_on     <= 1'b1;
      sleep       <= 1'b0;
      drain_count <= 1'b0;
    end else begin
      case (state)
        AWAKE: begin
          if (idle_now && gate_idle != 8'd0 && idle_count >= gate_idle) begin
            state       <= DRAIN;
            sleep       <= 1'b1;
            drain_count <= 1'b0;
          end
        end
        DRAIN: begin
          if (!idle_now) begin
            state <= AWAKE;
            sleep <= 1'b0;
          end else if (drain_count) begin
            state   <= CLOSED;
            gate_on <= 1'b0;
          end else begin
            drain_count <= 1'b1;
          end
        end
        default: begin
          if (!idle_now) begin
            state   <= AWAKE;
            gate_on <= 1'b1;
            sleep   <= 1'b0;
          end
        end
      endcase
    end
  end

  assign gated = ~gate_on;

  // Gate the root of the core tree
  clock_gate u_root_gate (
    .clk         (clk),
    .enable      (gate_on),
    .test_enable (test_enable),
    .gclk        (gclk)
  );

endmodule
