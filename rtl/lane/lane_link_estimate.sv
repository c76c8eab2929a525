// Link round-trip and loss estimate

module lane_link_estimate
  import mte_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // Configuration
  input  logic [15:0] cfg_rto_min,
  input  logic [2:0]  cfg_gain_shift,

  // Samples
  input  logic        sample_valid,
  input  logic [15:0] sample_echo,
  input  logic        outcome_valid,
  input  logic        outcome_lost,

  // Time base
  output logic [15:0] timestamp,

  // Estimates
  output logic [15:0] est_rtt,
  output logic [15:0] est_rttvar,
  output logic [7:0]  est_loss,
  output logic [15:0] est_rto,
  output logic        est_valid
);

  localparam logic [15:0] RTO_BEFORE_SAMPLE = 16'd4096;

  logic [15:0] rto_min_q;
  logic [2:0]  gain_shift_q;
  logic [3:0]  prescale;

  logic        measure_valid;
  logic [15:0] measure;
  logic        error_valid;
  logic signed [16:0] error;
  logic [15:0] error_magnitude;

  logic [15:0]        rtt_change;
  logic signed [17:0] variation_difference;
  logic [15:0]        variation_change;
  logic [18:0] timeout_sum;
  logic [15:0] timeout_bounded;
  logic [8:0]  loss_target;
  logic signed [8:0]  loss_difference;
  logic [7:0]         loss_change;

  // Register the configuration
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rto_min_q    <= '0;
      gain_shift_q <= 3'd3;
    end else begin
      rto_min_q    <= cfg_rto_min;
      gain_shift_q <= cfg_gain_shift;
    end
  end

  // Count timestamps of 16 core cycles
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prescale  <= '0;
      timestamp <= '0;
    end else begin
      prescale <= prescale + 4'd1;
      if (prescale == 4'(TIMESTAMP_DIVIDE - 1)) begin
        timestamp <= timestamp + 16'd1;
      end
    end
  end

  // Measure the round trip of an echoed timestamp
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      measure_valid <= 1'b0;
    end else begin
      measure_valid <= sample_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (sample_valid) begin
      measure <= timestamp - sample_echo;
    end
  end

  // Compare the sample with the smoothed round trip
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      error_valid <= 1'b0;
    end else begin
      error_valid <= measure_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (measure_valid) begin
      error           <= 17'({1'b0, measure} - {1'b0, est_rtt});
      error_magnitude <= (measure >= est_rtt) ? measure - est_rtt : est_rtt - measure;
    end
  end

  // Smooth the round trip and its variation with arithmetic shifts
  assign rtt_change           = 16'(error >>> gain_shift_q);
  assign variation_difference = 18'({2'b00, error_magnitude} - {2'b00, est_rttvar});
  assign variation_change     = 16'(variation_difference >>> 2);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      est_rtt    <= '0;
      est_rttvar <= '0;
      est_valid  <= 1'b0;
    end else if (error_valid) begin
      est_rtt    <= est_rtt + rtt_change;
      est_rttvar <= est_rttvar + variation_change;
      est_valid  <= 1'b1;
    end
  end

  // Derive the retransmit timeout, held at 4096 units until the first sample and at its maximum on overflow
  assign timeout_sum     = {3'd0, est_rtt} + {1'b0, est_rttvar, 2'b00};
  assign timeout_bounded = (timeout_sum[18:16] != 3'd0) ? 16'hFFFF : timeout_sum[15:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      est_rto <= RTO_BEFORE_SAMPLE;
    end else if (est_valid) begin
      est_rto <= (timeout_bounded > rto_min_q) ? timeout_bounded : rto_min_q;
    end
  end

  // Smooth the loss rate over every slot outcome
  assign loss_target     = outcome_lost ? 9'd255 : 9'd0;
  assign loss_difference = 9'(loss_target - {1'b0, est_loss});
  assign loss_change     = 8'(loss_difference >>> 4);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      est_loss <= '0;
    end else if (outcome_valid) begin
      est_loss <= est_loss + loss_change;
    end
  end

endmodule
