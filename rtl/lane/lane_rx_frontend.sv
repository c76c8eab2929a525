// Receive front end

module lane_rx_frontend
  import mte_pkg::*;
  import lane_pkg::*;
(
  input  logic        clk,
  input  logic        core_reset_n,
  input  logic        test_mode,

  input  logic        rx_rst_n,
  input  logic [7:0]  rx_data,
  input  logic        rx_k,

  output logic        receive_enabled,
  output logic        write_valid,
  output logic [2:0]  write_kind,
  output logic [63:0] write_data,
  input  logic        write_space,

  output logic        rx_busy
);

  localparam logic [7:0] DATA_BYTES       = 8'd156;
  localparam logic [7:0] DATA_WORD_END    = 8'd152;
  localparam logic [7:0] STATUS_BYTES     = 8'd28;
  localparam logic [7:0] STATUS_WORD_END  = 8'd24;

  logic        port_reset_n;
  logic        busy_reset_n;
  logic [7:0]  data_q;
  logic        k_q;
  logic        in_frame;
  logic        frame_is_data;
  logic        overflow;
  logic [7:0]  byte_count;
  logic [31:0] crc;
  logic [55:0] packer;

  logic        symbol_sof;
  logic        symbol_eof;
  logic        body_byte;
  logic        frame_full;
  logic        frame_end;
  logic        frame_break;
  logic        word_byte;
  logic        crc_good;
  logic        in_frame_next;
  logic [2:0]  word_kind;

  // Synchronize the receive reset, which clears rx_busy at once
  reset_sync u_port_reset (
    .clk       (clk),
    .rst_n_in  (rx_rst_n),
    .test_mode (test_mode),
    .rst_n_out (port_reset_n)
  );

  assign busy_reset_n = core_reset_n && port_reset_n;

  // Enable the front end through a synchronizer, so that it stops and starts only at clock edges
  sync_bit u_receive_enable (
    .clk   (clk),
    .rst_n (core_reset_n),
    .d     (rx_rst_n || test_mode),
    .q     (receive_enabled)
  );

  // Register the SerDes inputs
  always_ff @(posedge clk) begin
    data_q <= rx_data;
    k_q    <= rx_k;
  end

  // Decode the current symbol
  assign symbol_sof  = k_q && (data_q == SYMBOL_SOF);
  assign symbol_eof  = k_q && (data_q == SYMBOL_EOF);
  assign body_byte   = in_frame && !k_q;
  assign frame_full  = (byte_count == (frame_is_data ? DATA_BYTES : STATUS_BYTES));
  assign frame_end   = in_frame && symbol_eof && frame_full && !overflow;
  assign frame_break = in_frame && ((k_q && !frame_end) || (body_byte && frame_full));
  assign word_byte   = body_byte && (byte_count[2:0] == 3'd7)
                       && (byte_count < (frame_is_data ? DATA_WORD_END : STATUS_WORD_END));

  // Check the CRC register, which holds the residue after the CRC bytes of a good frame
  assign crc_good = (crc == CRC_RESIDUE);

  // Name each word by its place in the frame
  always_comb begin
    case (byte_count[7:3])
      5'd0:    word_kind = WORD_HEADER0;
      5'd1:    word_kind = WORD_HEADER1;
      5'd2:    word_kind = WORD_HEADER2;
      default: word_kind = WORD_PAYLOAD;
    endcase
  end

  // Write words and frame ends to the elastic buffer
  always_comb begin
    write_kind = word_kind;
    if (frame_break) begin
      write_kind = WORD_END_ABORT;
    end else if (frame_end) begin
      write_kind = crc_good ? WORD_END_GOOD : WORD_END_CRC;
    end
  end

  assign write_valid = receive_enabled && (word_byte || frame_end || frame_break);
  assign write_data  = {data_q, packer};

  // Track the frame
  always_comb begin
    in_frame_next = in_frame;
    if (!receive_enabled) begin
      in_frame_next = 1'b0;
    end else if (frame_break || !in_frame) begin
      in_frame_next = symbol_sof;
    end else if (frame_end) begin
      in_frame_next = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    in_frame <= in_frame_next;
  end

  // Count bytes and check the CRC
  always_ff @(posedge clk) begin
    if (symbol_sof) begin
      byte_count <= 8'd0;
      crc        <= CRC_INIT;
    end else if (body_byte && !frame_full) begin
      byte_count <= byte_count + 8'd1;
      crc        <= crc32_byte(crc, data_q);
    end
  end

  // Take the frame type from the first byte
  always_ff @(posedge clk) begin
    if (body_byte && (byte_count == 8'd0)) begin
      frame_is_data <= (data_q[1:0] == TYPE_DATA);
    end
  end

  // Mark a frame that lost a word to a full buffer
  always_ff @(posedge clk) begin
    if (symbol_sof) begin
      overflow <= 1'b0;
    end else if (write_valid && !write_space) begin
      overflow <= 1'b1;
    end
  end

  // Pack bytes 0 to 6 of each word
  for (genvar lane = 0; lane < 7; lane++) begin : g_packer
    always_ff @(posedge clk) begin
      if (body_byte && (byte_count[2:0] == 3'(lane))) begin
        packer[8*lane +: 8] <= data_q;
      end
    end
  end

  // Report a frame in progress
  always_ff @(posedge clk or negedge busy_reset_n) begin
    if (!busy_reset_n) begin
      rx_busy <= 1'b0;
    end else begin
      rx_busy <= in_frame_next;
    end
  end

endmodule
