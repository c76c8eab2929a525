// Elastic-buffer pointer check

module mte_lane_gray_check #(
  parameter int POINTER_BITS = 4,
  parameter int EB_DEPTH = 8
) (
  input logic                    write_clk,
  input logic                    write_reset_n,
  input logic                    write_step,
  input logic [POINTER_BITS-1:0] write_gray,
  input logic                    read_clk,
  input logic                    read_reset_n,
  input logic                    read_step,
  input logic [POINTER_BITS-1:0] read_gray
);

  localparam int CYCLE = 2 * EB_DEPTH;

  int                      write_steps;
  int                      read_steps;
  int                      bad_steps;
  logic                    write_pending;
  logic                    read_pending;
  logic [POINTER_BITS-1:0] write_history [$];
  logic [POINTER_BITS-1:0] read_history [$];

  initial begin
    write_steps = 0;
    read_steps = 0;
    bad_steps = 0;
    write_pending = 1'b0;
    read_pending = 1'b0;
  end

  // Check one step: one bit changes, and the pointer repeats only after a full cycle
  function automatic void check_step(input string side, input logic [POINTER_BITS-1:0] value,
                                     ref logic [POINTER_BITS-1:0] history [$]);
    if (history.size() != 0 && $countones(value ^ history[$]) != 1) begin
      bad_steps++;
      $error("%s Gray pointer steps from %b to %b at depth %0d", side, history[$], value, EB_DEPTH);
    end
    if (history.size() == CYCLE && value != history[0]) begin
      bad_steps++;
      $error("%s Gray pointer %b after %0d steps, %b expected at depth %0d", side, value, CYCLE, history[0],
             EB_DEPTH);
    end
    for (int index = (history.size() == CYCLE) ? 1 : 0; index < history.size(); index++) begin
      if (history[index] == value) begin
        bad_steps++;
        $error("%s Gray pointer %b repeats within %0d steps at depth %0d", side, value, CYCLE, EB_DEPTH);
      end
    end
    history.push_back(value);
    if (history.size() > CYCLE) begin
      void'(history.pop_front());
    end
  endfunction

  // Take the value after each write step, and start afresh after a reset
  always @(posedge write_clk) begin
    if (!write_reset_n) begin
      write_history.delete();
      write_pending = 1'b0;
    end else begin
      if (write_pending) begin
        write_steps++;
        check_step("write", write_gray, write_history);
      end else if (write_history.size() == 0 || write_gray != write_history[$]) begin
        write_history.delete();
        write_history.push_back(write_gray);
      end
      write_pending = write_step;
    end
  end

  // Take the value after each read step. While the receiver is down the
  // read pointer follows the write pointer, so the history starts afresh.
  always @(posedge read_clk) begin
    if (!read_reset_n) begin
      read_history.delete();
      read_pending = 1'b0;
    end else begin
      if (read_pending) begin
        read_steps++;
        check_step("read", read_gray, read_history);
      end else if (read_history.size() == 0 || read_gray != read_history[$]) begin
        read_history.delete();
        read_history.push_back(read_gray);
      end
      read_pending = read_step;
    end
  end

  final begin
    $display("bench: elastic buffer at depth %0d: %0d write and %0d read steps, %0d pointer wraps, %0d bad steps",
             EB_DEPTH, write_steps, read_steps, write_steps / CYCLE, bad_steps);
  end

endmodule

bind lane_elastic_buffer mte_lane_gray_check #(
  .POINTER_BITS (POINTER_BITS),
  .EB_DEPTH     (EB_DEPTH)
) u_gray_check (
  .write_clk     (write_clk),
  .write_reset_n (write_reset_n),
  .write_step    (write_enable),
  .write_gray    (write_gray),
  .read_clk      (read_clk),
  .read_reset_n  (read_reset_n),
  .read_step     (receive_up && read_valid),
  .read_gray     (read_gray)
);
