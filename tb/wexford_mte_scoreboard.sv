// Ingress and egress scoreboard
`timescale 1ns/1ps

module wexford_mte_scoreboard (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [63:0] s_tdata,
  input  logic [7:0]  s_tkeep,
  input  logic        s_tlast,
  input  logic        s_tvalid,
  input  logic        s_tready,

  input  logic [63:0] m_tdata,
  input  logic [7:0]  m_tkeep,
  input  logic        m_tlast,
  input  logic        m_tvalid,
  input  logic        m_tready,

  output longint      ingress_beats,
  output longint      egress_beats,
  output longint      egress_packets,
  output longint      flushed_beats,
  output int          pending_beats,
  output int          misses
);

  typedef struct packed {
    logic [63:0] data;
    logic [7:0]  keep;
    logic        last;
  } beat_t;

  beat_t       expected [$];
  logic        held_valid;
  beat_t       held_beat;
  int          reset_cycles;
  int          reset_grace;
  logic        reset_seen;

  initial begin
    ingress_beats = 0;
    egress_beats = 0;
    egress_packets = 0;
    flushed_beats = 0;
    pending_beats = 0;
    misses = 0;
    held_valid = 1'b0;
    held_beat = '0;
    reset_cycles = 0;
    reset_grace = 4;
    reset_seen = 1'b0;
  end

  // Report a miss, quietly after the first twenty
  function automatic void miss(input string text);
    misses++;
    if (misses <= 20) begin
      $display("MISS %0t scoreboard: %s", $realtime, text);
    end
  endfunction

  // Keep only the bytes that tkeep marks
  function automatic logic [63:0] kept_bytes(input logic [63:0] data, input logic [7:0] keep);
    logic [63:0] result;
    for (int byte_index = 0; byte_index < 8; byte_index++) begin
      result[8 * byte_index +: 8] = keep[byte_index] ? data[8 * byte_index +: 8] : 8'd0;
    end
    return result;
  endfunction

  // Drop what ingress took before a core reset; it is lost with the session
  always @(negedge rst_n) begin
    flushed_beats += longint'(expected.size());
    expected.delete();
    pending_beats = 0;
    held_valid = 1'b0;
  end

  // Drop what ingress took in a peer session that the block gave up
  function automatic void drop_pending();
    flushed_beats += longint'(expected.size());
    expected.delete();
    pending_beats = 0;
  endfunction

  always @(posedge clk) begin
    beat_t seen;
    beat_t wanted;

    // Judge nothing before the first core reset has acted. At power-up a
    // reset net can start low in simulation, and the flops behind it then
    // reset only at their first clock edge, so the first reset gets four
    // edges and every later one a single edge for the reset stage.
    if (!rst_n) begin
      reset_seen = 1'b1;
    end

    if (!reset_seen) begin
      held_valid = 1'b0;
    end else if (!rst_n) begin
      // Check that no port takes or gives a beat in reset
      reset_cycles++;
      if (s_tready && reset_cycles > reset_grace) begin
        miss("s_axis_tready high during core reset");
      end
      if (m_tvalid && reset_cycles > reset_grace) begin
        miss("m_axis_tvalid high during core reset");
      end
      held_valid = 1'b0;
    end else begin
      reset_cycles = 0;
      reset_grace = 1;

      // Record ingress beats
      if (s_tvalid && s_tready) begin
        expected.push_back('{data: kept_bytes(s_tdata, s_tkeep), keep: s_tkeep, last: s_tlast});
        ingress_beats++;
      end

      // Check the egress handshake rules
      seen = '{data: m_tdata, keep: m_tkeep, last: m_tlast};
      if (held_valid) begin
        if (!m_tvalid) begin
          miss("m_axis_tvalid dropped before the beat was taken");
        end else if (seen != held_beat) begin
          miss("egress beat changed while m_axis_tready was low");
        end
      end
      if (m_tvalid) begin
        if (m_tkeep == 8'd0 || ((m_tkeep + 8'd1) & m_tkeep) != 8'd0) begin
          miss($sformatf("egress tkeep %02h not contiguous from bit 0", m_tkeep));
        end
        if (!m_tlast && m_tkeep != 8'hFF) begin
          miss($sformatf("egress tkeep %02h on a beat that is not last", m_tkeep));
        end
      end
      held_valid = m_tvalid && !m_tready;
      held_beat = seen;

      // Compare egress with ingress beat by beat
      if (m_tvalid && m_tready) begin
        egress_beats++;
        if (m_tlast) begin
          egress_packets++;
        end
        if (expected.size() == 0) begin
          miss($sformatf("egress beat %0d with no ingress beat left: data %016h keep %02h last %0d",
                         egress_beats, m_tdata, m_tkeep, m_tlast));
        end else begin
          wanted = expected.pop_front();
          if (kept_bytes(m_tdata, m_tkeep) != wanted.data || m_tkeep != wanted.keep || m_tlast != wanted.last) begin
            miss($sformatf("egress beat %0d: data %016h keep %02h last %0d, expected %016h keep %02h last %0d",
                           egress_beats, kept_bytes(m_tdata, m_tkeep), m_tkeep, m_tlast,
                           wanted.data, wanted.keep, wanted.last));
          end
        end
      end
      pending_beats = expected.size();
    end
  end

endmodule
