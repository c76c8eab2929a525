// Numbered AXI4-Stream traffic between two ends
`timescale 1ns/1ps

module wexford_mte_stream (
  input  logic        source_clk,
  input  logic        source_rst_n,
  output logic [63:0] s_tdata,
  output logic [7:0]  s_tkeep,
  output logic        s_tlast,
  output logic        s_tvalid,
  input  logic        s_tready,

  input  logic        sink_clk,
  input  logic [63:0] m_tdata,
  input  logic [7:0]  m_tkeep,
  input  logic        m_tlast,
  input  logic        m_tvalid,
  output logic        m_tready,

  input  int          stream_id,
  input  int          packet_request,
  input  int          max_beats,
  input  longint      loss_below,
  output int          packets_taken,
  output longint      beats_taken,
  output longint      next_expected,
  output longint      beats_delivered,
  output longint      beats_lost,
  output int          misses
);

  typedef struct packed {
    logic [63:0] data;
    logic [7:0]  keep;
    logic        last;
  } beat_t;

  // Bytes 0 to 3 of every beat hold its number in the stream, so that a beat
  // can be told apart even when it is the last of its packet
  beat_t       sent [$];
  int          packet_beats;
  int          beat_in_packet;
  int          last_bytes;
  logic        packet_open;

  initial begin
    packets_taken = 0;
    beats_taken = 0;
    next_expected = 0;
    beats_delivered = 0;
    beats_lost = 0;
    misses = 0;
    packet_beats = 0;
    beat_in_packet = 0;
    last_bytes = 8;
    packet_open = 1'b0;
    s_tdata = '0;
    s_tkeep = '0;
    s_tlast = 1'b0;
    s_tvalid = 1'b0;
    m_tready = 1'b0;
  end

  // Report a miss, quietly after the first twenty
  function automatic void miss(input string text);
    misses++;
    if (misses <= 20) begin
      $display("MISS %0t stream %0d: %s", $realtime, stream_id, text);
    end
  endfunction

  function automatic logic [63:0] kept_bytes(input logic [63:0] data, input logic [7:0] keep);
    logic [63:0] result;
    for (int byte_index = 0; byte_index < 8; byte_index++) begin
      result[8 * byte_index +: 8] = keep[byte_index] ? data[8 * byte_index +: 8] : 8'd0;
    end
    return result;
  endfunction

  // Form the beat that takes the next number
  task automatic offer();
    logic [63:0] data;
    logic [7:0]  keep;
    logic        last;
    if (!packet_open) begin
      packet_beats = 1 + int'($urandom_range(max_beats - 1, 0));
      last_bytes = 4 + int'($urandom_range(4, 0));
      beat_in_packet = 0;
      packet_open = 1'b1;
    end
    last = (beat_in_packet == packet_beats - 1);
    keep = last ? 8'((32'd1 << last_bytes) - 1) : 8'hFF;
    data = {8'(stream_id), 8'(beat_in_packet), 16'(packets_taken), 32'(beats_taken)};
    s_tdata <= kept_bytes(data, keep);
    s_tkeep <= keep;
    s_tlast <= last;
    s_tvalid <= 1'b1;
  endtask

  // Offer packets while asked to. A packet cut by the sender's core reset is
  // dropped with the core's state.
  always @(posedge source_clk or negedge source_rst_n) begin
    if (!source_rst_n) begin
      packet_open = 1'b0;
      s_tvalid <= 1'b0;
    end else begin
      if (s_tvalid && s_tready) begin
        sent.push_back('{data: s_tdata, keep: s_tkeep, last: s_tlast});
        beats_taken++;
        beat_in_packet++;
        if (s_tlast) begin
          packets_taken++;
          packet_open = 1'b0;
        end
      end
      if (!s_tvalid || s_tready) begin
        if (packet_open || packets_taken < packet_request) begin
          offer();
        end else begin
          s_tvalid <= 1'b0;
        end
      end
    end
  end

  // Check every egress beat against the beat of its number. A number may be
  // skipped only below loss_below, and never repeated or taken out of order.
  always @(posedge sink_clk) begin
    longint number;
    beat_t  wanted;
    m_tready <= 1'b1;
    if (m_tvalid && m_tready) begin
      number = longint'(m_tdata[31:0]);
      beats_delivered++;
      if (m_tkeep == 8'd0 || ((m_tkeep + 8'd1) & m_tkeep) != 8'd0) begin
        miss($sformatf("egress tkeep %02h not contiguous from bit 0", m_tkeep));
      end
      if (number >= beats_taken) begin
        miss($sformatf("egress beat %016h carries number %0d, but only %0d beats were taken", m_tdata, number,
                       beats_taken));
      end else if (number < next_expected) begin
        miss($sformatf("beat %0d delivered again or out of order, after beat %0d", number, next_expected - 1));
      end else begin
        wanted = sent[number];
        if (kept_bytes(m_tdata, m_tkeep) != wanted.data || m_tkeep != wanted.keep || m_tlast != wanted.last) begin
          miss($sformatf("beat %0d: data %016h keep %02h last %0d, sent %016h keep %02h last %0d", number,
                         kept_bytes(m_tdata, m_tkeep), m_tkeep, m_tlast, wanted.data, wanted.keep, wanted.last));
        end
        if (number != next_expected) begin
          beats_lost += number - next_expected;
          $display("stream %0d: %0t beats %0d to %0d lost", stream_id, $realtime, next_expected, number - 1);
          if (number - 1 >= loss_below) begin
            miss($sformatf("beats %0d to %0d lost, and only beats below %0d may be", next_expected, number - 1,
                           loss_below));
          end
        end
        next_expected = number + 1;
      end
    end
  end

endmodule
