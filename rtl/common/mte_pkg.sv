// Tunnel frame definitions

package mte_pkg;

  // Link symbols, sent with the K flag set
  localparam logic [7:0] SYMBOL_IDLE = 8'hBC;
  localparam logic [7:0] SYMBOL_SOF  = 8'hFB;
  localparam logic [7:0] SYMBOL_EOF  = 8'hFD;

  // Frame and cell sizes
  localparam int HEADER_BYTES  = 24;
  localparam int PAYLOAD_BYTES = 128;
  localparam int PAYLOAD_WORDS = 16;
  localparam int CRC_BYTES     = 4;
  localparam int CELL_BEATS    = 17;
  localparam int LANE_SLOTS    = 56;

  // Frame types
  localparam logic [1:0] TYPE_DATA            = 2'd0;
  localparam logic [1:0] TYPE_STATUS          = 2'd1;
  localparam logic [1:0] TYPE_RESTART_REQUEST = 2'd2;
  localparam logic [1:0] TYPE_RESTART_ANSWER  = 2'd3;

  // Received word kinds on recv_kind
  localparam logic [1:0] RECV_HEADER   = 2'd0;
  localparam logic [1:0] RECV_PAYLOAD  = 2'd1;
  localparam logic [1:0] RECV_END_GOOD = 2'd2;
  localparam logic [1:0] RECV_END_BAD  = 2'd3;

  // Slot outcomes on lost_kind
  localparam logic [1:0] LOST_ACKNOWLEDGED = 2'd0;
  localparam logic [1:0] LOST_MOVE         = 2'd1;
  localparam logic [1:0] LOST_COUNTED      = 2'd2;

  // Restart requests on ack_restart
  localparam logic [1:0] RESTART_NONE    = 2'd0;
  localparam logic [1:0] RESTART_REQUEST = 2'd2;
  localparam logic [1:0] RESTART_ANSWER  = 2'd3;

  // Timestamp tick in core cycles
  localparam int TIMESTAMP_DIVIDE = 16;

  // Header layout, bit 0 first on the link, in three 64-bit words
  typedef struct packed {
    logic [15:0] sack_start;
    logic [15:0] cum_ack;
    logic [7:0]  link_seq;
    logic [15:0] seq;
    logic [5:0]  session;
    logic [1:0]  frame_type;
  } header_word0_t;

  typedef struct packed {
    logic [15:0] ts_echo;
    logic [15:0] ts_send;
    logic        echo_valid;
    logic        busy;
    logic [3:0]  rx_up;
    logic [7:0]  mark_map;
    logic [7:0]  mark_high;
    logic [1:0]  mark_link;
    logic [7:0]  sack_count;
  } header_word1_t;

  typedef struct packed {
    logic [63:0]   end_codes;
    header_word1_t word1;
    header_word0_t word0;
  } frame_header_t;

  // CRC-32 of IEEE 802.3, reflected
  localparam logic [31:0] CRC_POLY    = 32'hEDB88320;
  localparam logic [31:0] CRC_INIT    = 32'hFFFFFFFF;
  localparam logic [31:0] CRC_RESIDUE = 32'hDEBB20E3;

  // Advance the CRC register by one byte
  function automatic logic [31:0] crc32_byte(input logic [31:0] crc, input logic [7:0] data);
    logic [31:0] value;
    value = crc ^ {24'd0, data};
    for (int i = 0; i < 8; i++) begin
      value = (value >> 1) ^ (value[0] ? CRC_POLY : 32'd0);
    end
    return value;
  endfunction

  // Advance the CRC register by two bytes, low byte first
  function automatic logic [31:0] crc32_pair(input logic [31:0] crc, input logic [15:0] data);
    return crc32_byte(crc32_byte(crc, data[7:0]), data[15:8]);
  endfunction

endpackage
