// AXI4-Stream sink with back-pressure
`timescale 1ns/1ps

module wexford_mte_axis_sink (
  input  logic clk,
  output logic tready,
  input  int   ready_permille,
  input  logic stall
);

  initial begin
    tready = 1'b0;
  end

  // Draw the ready pattern, or hold it low while stalled
  always @(posedge clk) begin
    if (stall) begin
      tready <= 1'b0;
    end else if (ready_permille >= 1000) begin
      tready <= 1'b1;
    end else begin
      tready <= ($urandom_range(999, 0) < ready_permille);
    end
  end

endmodule
