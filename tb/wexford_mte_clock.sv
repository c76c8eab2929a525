// Bench clock source
`timescale 1ns/1ps

module wexford_mte_clock (
  input  longint period_fs,
  input  longint phase_fs,
  input  logic   run,
  output logic   clk
);

  // Place every edge at the nearest picosecond of its exact time, so that
  // periods finer than the time precision hold on average
  initial begin
    longint edge_fs;
    longint now_ps;
    longint target_ps;
    clk = 1'b0;
    now_ps = 0;
    edge_fs = phase_fs;
    forever begin
      if (!run) begin
        clk = 1'b0;
        wait (run);
        now_ps = longint'($realtime * 1000.0);
        edge_fs = now_ps * 1000 + period_fs / 2;
      end
      target_ps = (edge_fs + 500) / 1000;
      if (target_ps > now_ps) begin
        #(real'(target_ps - now_ps) / 1000.0);
        now_ps = target_ps;
      end
      clk = ~clk;
      edge_fs += period_fs / 2;
    end
  end

endmodule
