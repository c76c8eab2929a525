// Lane testbench frame helpers

package mte_lane_tb_pkg;

  // Link symbols as {k, data}
  localparam logic [8:0] SYM_IDLE = 9'h1BC;
  localparam logic [8:0] SYM_SOF = 9'h1FB;
  localparam logic [8:0] SYM_EOF = 9'h1FD;
  localparam logic [8:0] SYM_K28_0 = 9'h11C;

  // Frame sizes in bytes
  localparam int HEADER_BYTES = 24;
  localparam int PAYLOAD_WORDS = 16;
  localparam int PAYLOAD_BYTES = 8 * PAYLOAD_WORDS;
  localparam int CRC_BYTES = 4;

  // Frame types
  localparam logic [1:0] TYPE_DATA = 2'd0;
  localparam logic [1:0] TYPE_STATUS = 2'd1;
  localparam logic [1:0] TYPE_RESTART_REQUEST = 2'd2;
  localparam logic [1:0] TYPE_RESTART_ANSWER = 2'd3;

  // Beat kinds on recv_*
  localparam logic [1:0] RECV_HEADER = 2'd0;
  localparam logic [1:0] RECV_WORD = 2'd1;
  localparam logic [1:0] RECV_END_GOOD = 2'd2;
  localparam logic [1:0] RECV_END_BAD = 2'd3;

  // Slot outcomes on lost_*
  localparam logic [1:0] LOST_ACKED = 2'd0;
  localparam logic [1:0] LOST_MOVE = 2'd1;

  localparam int LANE_SLOTS = 56;

  // Header, bit 0 first on the wire
  typedef struct packed {
    logic [63:0] end_codes;
    logic [15:0] ts_echo;
    logic [15:0] ts_send;
    logic        echo_valid;
    logic        busy;
    logic [3:0]  rx_up;
    logic [7:0]  mark_map;
    logic [7:0]  mark_high;
    logic [1:0]  mark_link;
    logic [7:0]  sack_count;
    logic [15:0] sack_start;
    logic [15:0] cum_ack;
    logic [7:0]  link_seq;
    logic [15:0] seq;
    logic [5:0]  session;
    logic [1:0]  frame_type;
  } header_t;

  // Cell as offered on send_*: beat 0 holds the end codes
  typedef struct {
    logic [15:0] seq;
    logic [63:0] beats [PAYLOAD_WORDS + 1];
  } cell_t;

  // Update the reflected CRC-32 by one byte
  function automatic logic [31:0] crc32_byte(input logic [31:0] state, input logic [7:0] value);
    logic [31:0] next;
    next = state;
    /*verilator unroll_disable*/
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      if ((next[0] ^ value[bit_index]) == 1'b1) begin
        next = (next >> 1) ^ 32'hEDB88320;
      end else begin
        next = next >> 1;
      end
    end
    return next;
  endfunction

  function automatic int frame_bytes_of_type(input logic [1:0] frame_type);
    return (frame_type == TYPE_DATA) ? HEADER_BYTES + PAYLOAD_BYTES + CRC_BYTES : HEADER_BYTES + CRC_BYTES;
  endfunction

  // Step link marks as a receiver does for one good data frame
  function automatic logic [15:0] marks_receive(input logic [15:0] marks, input logic [7:0] lseq);
    logic [7:0] high;
    logic [7:0] map;
    logic [7:0] ahead;
    logic [7:0] behind;
    high = marks[15:8];
    map = marks[7:0];
    ahead = lseq - high;
    if (ahead == 8'd0) begin
      return marks;
    end
    if (ahead < 8'd128) begin
      map = 8'((16'(map) << ahead) | (16'd1 << (ahead - 8'd1)));
      return {lseq, map};
    end
    behind = high - 8'd1 - lseq;
    if (behind < 8'd8) begin
      map = map | (8'd1 << behind);
    end
    return {high, map};
  endfunction

  // Bitmap positions of a link mark's clear map bits, modulo 64
  function automatic logic [63:0] missing_positions(input logic [7:0] high, input logic [7:0] map);
    logic [63:0] positions;
    positions = '0;
    /*verilator unroll_disable*/
    for (int position = 0; position < 64; position++) begin
      /*verilator unroll_disable*/
      for (int k = 0; k < 8; k++) begin
        if (!map[k] && 6'(high - 8'd1 - 8'(k)) == 6'(position)) begin
          positions[position] = 1'b1;
        end
      end
    end
    return positions;
  endfunction

  // Run log: progress lines, misses and the verdict
  class bench_log;
    static string test_name = "lane";
    static int miss_count = 0;
    static int miss_limit = 30;
    static bit done = 1'b0;
    static string figure = "";

    static function void note(input string text);
      $display("[%11.3f ns] %s: %s", $realtime, test_name, text);
    endfunction

    static function void finish();
      if (done) begin
        return;
      end
      done = 1'b1;
      if (figure != "") begin
        $display("%s", figure);
      end
      $display("[%11.3f ns] %s: %0d misses", $realtime, test_name, miss_count);
      if (miss_count == 0) begin
        $display("BENCH PASS");
      end else begin
        $display("BENCH FAIL");
      end
      $finish;
    endfunction

    static function void miss(input string text);
      miss_count++;
      $display("[%11.3f ns] %s: MISS %s", $realtime, test_name, text);
      if (miss_count >= miss_limit) begin
        note("too many misses, stopping");
        finish();
      end
    endfunction
  endclass

  // Frame and cell builders
  class lane_frames;
    // Random echoes stay within a realistic round trip of the bench's timestamp
    static bit echo_on = 1'b1;
    static logic [15:0] ts_now_value = 16'd0;

    // Most frames continue one session and its link sequence, so that the marks move as on a real link
    static logic [5:0] session_now = 6'd5;
    static logic [7:0] lseq_next = 8'd0;

    // Append SOF, the bytes, their CRC and EOF as symbols
    static function void push_symbols_of_bytes(ref logic [8:0] symbols [$], input logic [7:0] bytes [$],
                                               input bit with_crc, input bit with_eof);
      logic [31:0] crc;
      crc = 32'hFFFFFFFF;
      symbols.push_back(SYM_SOF);
      foreach (bytes[index]) begin
        symbols.push_back({1'b0, bytes[index]});
        crc = crc32_byte(crc, bytes[index]);
      end
      crc = ~crc;
      if (with_crc) begin
        /*verilator unroll_disable*/
        for (int index = 0; index < 4; index++) begin
          symbols.push_back({1'b0, crc[8 * index +: 8]});
        end
      end
      if (with_eof) begin
        symbols.push_back(SYM_EOF);
      end
    endfunction

    // Lay out a header and payload in wire order
    static function void frame_bytes(input header_t header, input logic [63:0] payload [PAYLOAD_WORDS],
                                     output logic [7:0] bytes [$]);
      logic [191:0] bits;
      bits = header;
      bytes.delete();
      /*verilator unroll_disable*/
      for (int index = 0; index < HEADER_BYTES; index++) begin
        bytes.push_back(bits[8 * index +: 8]);
      end
      if (header.frame_type == TYPE_DATA) begin
        /*verilator unroll_disable*/
        for (int word = 0; word < PAYLOAD_WORDS; word++) begin
          /*verilator unroll_disable*/
          for (int index = 0; index < 8; index++) begin
            bytes.push_back(payload[word][8 * index +: 8]);
          end
        end
      end
    endfunction

    static function header_t random_header(input logic [1:0] frame_type);
      header_t header;
      header.frame_type = frame_type;
      header.session = ($urandom_range(0, 19) == 0) ? 6'($urandom_range(1, 63)) : session_now;
      header.seq = 16'($urandom);
      case ($urandom_range(0, 9))
        0: header.link_seq = 8'($urandom);
        1: header.link_seq = lseq_next - 8'($urandom_range(1, 10));
        default: begin
          lseq_next = lseq_next + 8'($urandom_range(0, 2));
          header.link_seq = lseq_next;
          lseq_next = lseq_next + 8'd1;
        end
      endcase
      header.cum_ack = 16'($urandom);
      header.sack_start = 16'($urandom);
      header.sack_count = 8'($urandom);
      header.mark_link = 2'($urandom);
      header.mark_high = 8'($urandom);
      header.mark_map = 8'($urandom);
      header.rx_up = 4'($urandom);
      header.busy = 1'($urandom);
      header.echo_valid = echo_on && $urandom_range(0, 1) == 1;
      header.ts_send = 16'($urandom);
      header.ts_echo = header.echo_valid ? ts_now_value - 16'($urandom_range(0, 255)) : 16'($urandom);
      header.end_codes = (frame_type == TYPE_DATA) ? {$urandom, $urandom} : 64'd0;
      return header;
    endfunction

    static function void random_payload(output logic [63:0] payload [PAYLOAD_WORDS]);
      /*verilator unroll_disable*/
      for (int word = 0; word < PAYLOAD_WORDS; word++) begin
        payload[word] = {$urandom, $urandom};
      end
    endfunction

    // Pick data frames more often than the other types
    static function logic [1:0] random_type();
      int pick;
      pick = $urandom_range(0, 9);
      if (pick < 6) begin
        return TYPE_DATA;
      end
      return 2'(pick - 5);
    endfunction

    static function cell_t random_cell(input logic [15:0] seq);
      cell_t entry;
      entry.seq = seq;
      /*verilator unroll_disable*/
      for (int index = 0; index < PAYLOAD_WORDS + 1; index++) begin
        entry.beats[index] = {$urandom, $urandom};
      end
      return entry;
    endfunction

    // Queue one good frame and its trailing idles
    static function void queue_frame(ref logic [8:0] symbols [$], input header_t header,
                                     input logic [63:0] payload [PAYLOAD_WORDS], input int idles);
      logic [7:0] bytes [$];
      frame_bytes(header, payload, bytes);
      push_symbols_of_bytes(symbols, bytes, 1'b1, 1'b1);
      repeat (idles) symbols.push_back(SYM_IDLE);
    endfunction

    static function void queue_random_frame(ref logic [8:0] symbols [$], input logic [1:0] frame_type,
                                            input int idles);
      header_t header;
      logic [63:0] payload [PAYLOAD_WORDS];
      header = random_header(frame_type);
      random_payload(payload);
      queue_frame(symbols, header, payload, idles);
    endfunction
  endclass

endpackage
