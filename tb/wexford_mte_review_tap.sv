// Receive-side frame tap
`timescale 1ns/1ps

module wexford_mte_review_tap (
  input  logic        clk,
  input  logic [7:0]  in_data,
  input  logic        in_k,
  output logic [7:0]  out_data,
  output logic        out_k,

  input  logic        clear_busy,
  input  int          kill_mode,
  input  logic [15:0] kill_seq,

  output int          target_passed,
  output int          target_killed,
  output int          frames_killed,
  output int          busy_cleared,
  output logic        pass_strobe,
  output logic [15:0] pass_seq
);

  localparam int KILL_NONE = 0;
  localparam int KILL_SEQ  = 1;
  localparam int KILL_FROM = 2;

  // Compute CRC-32 one byte at a time
  function automatic logic [31:0] crc_step(input logic [31:0] crc, input logic [7:0] value);
    logic [31:0] next;
    next = crc ^ {24'd0, value};
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      next = next[0] ? ((next >> 1) ^ 32'hEDB88320) : (next >> 1);
    end
    return next;
  endfunction

  logic        in_frame;
  int          position;
  int          crc_start;
  logic [1:0]  frame_type;
  logic [15:0] frame_seq;
  logic        kill;
  logic        kill_latched;
  logic [31:0] crc_in;
  logic [31:0] crc_out;

  initial begin
    out_data = 8'hBC;
    out_k = 1'b1;
    in_frame = 1'b0;
    position = 0;
    crc_start = 25;
    frame_type = '0;
    frame_seq = '0;
    kill = 1'b0;
    kill_latched = 1'b0;
    crc_in = '1;
    crc_out = '1;
    target_passed = 0;
    target_killed = 0;
    frames_killed = 0;
    busy_cleared = 0;
    pass_strobe = 1'b0;
    pass_seq = '0;
  end

  // Pass each symbol one rx_clk later. A header change is followed by a CRC
  // that differs from the computed one exactly as the received CRC did, so a
  // frame that arrived bad stays bad.
  always @(posedge clk) begin
    logic [7:0] value;
    int         crc_index;

    value = in_data;
    pass_strobe <= 1'b0;
    if (kill_mode != KILL_FROM) begin
      kill_latched = 1'b0;
    end

    if (in_k && in_data == 8'hFB) begin
      in_frame = 1'b1;
      position = 0;
      crc_in = '1;
      crc_out = '1;
      kill = kill_latched;
    end else if (in_frame) begin
      position++;
      if (in_k) begin
        in_frame = 1'b0;
      end else begin
        // Decode the type and sequence
        if (position == 1) begin
          frame_type = in_data[1:0];
          crc_start = (in_data[1:0] == 2'd0) ? 153 : 25;
        end
        if (position == 2) begin
          frame_seq[7:0] = in_data;
        end
        if (position == 3) begin
          frame_seq[15:8] = in_data;
          if (frame_type == 2'd0 && kill_mode != KILL_NONE && frame_seq == kill_seq) begin
            kill = 1'b1;
            if (kill_mode == KILL_FROM) begin
              kill_latched = 1'b1;
            end
          end
          if (frame_type == 2'd0 && frame_seq == kill_seq) begin
            if (kill) begin
              target_killed++;
            end else begin
              target_passed++;
            end
          end
          if (frame_type == 2'd0 && !kill) begin
            pass_strobe <= 1'b1;
            pass_seq <= frame_seq;
          end
        end

        // Clear the busy flag, header bit 94
        if (position == 12 && clear_busy && in_data[6]) begin
          value[6] = 1'b0;
          busy_cleared++;
        end

        // Carry the CRC over the change, and break it for a killed frame
        if (position < crc_start) begin
          crc_in = crc_step(crc_in, in_data);
          crc_out = crc_step(crc_out, value);
        end else if (position < crc_start + 4) begin
          crc_index = position - crc_start;
          value = in_data ^ crc_in[8 * crc_index +: 8] ^ crc_out[8 * crc_index +: 8];
          if (kill && crc_index == 0) begin
            value = value ^ 8'h5A;
            frames_killed++;
          end
        end
      end
    end

    out_data <= value;
    out_k <= in_k;
  end

endmodule
