// Ingress cell segmenter

module mte_segmenter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        enable,
  input  logic        sleep,
  input  logic [11:0] idle_gap,

  // AXI4-Stream ingress
  input  logic [63:0] s_axis_tdata,
  input  logic [7:0]  s_axis_tkeep,
  input  logic        s_axis_tlast,
  input  logic        s_axis_tvalid,
  output logic        s_axis_tready,

  // Closed cell towards the lanes
  output logic        cell_ready,
  input  logic        dispatch,
  output logic        beat_valid,
  input  logic        beat_take,
  output logic        beat_first,
  output logic [63:0] beat_data,
  output logic [15:0] beat_seq,

  // Sequence numbering
  output logic [15:0] next_seq,

  output logic        empty,
  output logic        cell_closed
);

  logic            in_valid;
  logic [63:0]     in_data;
  logic [7:0]      in_keep;
  logic            in_last;
  logic [3:0]      in_code;

  logic [15:0][63:0] words;
  logic [15:0][3:0]  codes;
  logic [4:0]      fill;
  logic            closed;
  logic            streaming;
  logic [4:0]      taken;
  logic [63:0]     send_codes;
  logic [15:0]     cell_seq;
  logic [11:0]     idle_count;

  logic            capture;
  logic            write_now;
  logic [4:0]      sent_words;
  logic [4:0]      avail;
  logic            full_close;
  logic            idle_close;
  logic            close;
  logic            last_take;
  logic            in_valid_next;
  logic            closed_next;
  logic [4:0]      fill_next;
  logic [4:0]      taken_next;
  logic [4:0]      sent_next;
  logic [4:0]      avail_next;
  logic            unused_keep;
  logic [3:0]      beat_word;
  logic            beat_pad;

  // Form the end code of the held beat
  always_comb begin
    if (!in_last) begin
      in_code = 4'h1;
    end else if (in_keep[7]) begin
      in_code = 4'hF;
    end else if (in_keep[6]) begin
      in_code = 4'hE;
    end else if (in_keep[5]) begin
      in_code = 4'hD;
    end else if (in_keep[4]) begin
      in_code = 4'hC;
    end else if (in_keep[3]) begin
      in_code = 4'hB;
    end else if (in_keep[2]) begin
      in_code = 4'hA;
    end else if (in_keep[1]) begin
      in_code = 4'h9;
    end else begin
      in_code = 4'h8;
    end
  end

  assign unused_keep = in_keep[0];

  // Let the fill follow the words already sent from the closed cell
  assign sent_words = (taken == 5'd0) ? 5'd0 : taken - 5'd1;
  assign avail      = closed ? sent_words - fill : 5'd16 - fill;
  assign capture    = s_axis_tvalid & s_axis_tready;
  assign write_now  = in_valid & (avail != 5'd0);
  assign full_close = !closed && (fill == 5'd16);
  assign idle_close = !closed && (fill != 5'd0) && !in_valid && (idle_count >= idle_gap);
  assign close      = full_close | idle_close;
  assign last_take  = beat_take && (taken == 5'd16);

  assign in_valid_next = capture | (in_valid & ~write_now);
  assign closed_next   = close | (closed & ~last_take);
  assign fill_next     = close ? 5'd0 : fill + {4'd0, write_now};
  assign taken_next    = (dispatch || last_take) ? 5'd0 : taken + {4'd0, beat_take};
  assign sent_next     = (taken_next == 5'd0) ? 5'd0 : taken_next - 5'd1;
  assign avail_next    = closed_next ? sent_next - fill_next : 5'd16 - fill_next;

  // Hold the ingress port registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid      <= 1'b0;
      s_axis_tready <= 1'b0;
    end else begin
      in_valid      <= in_valid_next;
      s_axis_tready <= enable && !sleep && (!in_valid_next || avail_next != 5'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (capture) begin
      in_data <= s_axis_tdata;
      in_keep <= s_axis_tkeep;
      in_last <= s_axis_tlast;
    end
  end

  // Store words of the filling cell
  always_ff @(posedge clk) begin
    if (write_now) begin
      words[fill[3:0]] <= in_data;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      codes      <= '0;
      fill       <= 5'd0;
      idle_count <= 12'd0;
    end else begin
      fill <= fill_next;
      if (close) begin
        codes <= '0;
      end else if (write_now) begin
        codes[fill[3:0]] <= in_code;
      end
      if (capture) begin
        idle_count <= 12'd0;
      end else if (idle_count != 12'hFFF) begin
        idle_count <= idle_count + 12'd1;
      end
    end
  end

  // Close and stream cells
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      closed     <= 1'b0;
      streaming  <= 1'b0;
      taken      <= 5'd0;
      send_codes <= 64'd0;
      cell_seq   <= 16'd0;
      next_seq   <= 16'd0;
    end else begin
      closed <= closed_next;
      taken  <= taken_next;
      if (close) begin
        send_codes <= codes;
      end
      if (dispatch) begin
        streaming <= 1'b1;
        cell_seq  <= next_seq;
      end else if (last_take) begin
        streaming <= 1'b0;
      end
      if (dispatch) begin
        next_seq <= next_seq + 16'd1;
      end
    end
  end

  assign cell_ready  = closed & ~streaming;
  assign beat_valid  = streaming;
  assign beat_first  = (taken == 5'd0);
  assign beat_seq    = cell_seq;
  assign empty       = !in_valid && (fill == 5'd0) && !closed;
  assign cell_closed = close;

  // Send pad words as zeros
  assign beat_word = taken[3:0] - 4'd1;
  assign beat_pad  = (send_codes[4 * beat_word +: 4] == 4'h0);
  assign beat_data = (taken == 5'd0) ? send_codes : (words[beat_word] & {64{!beat_pad}});

endmodule
