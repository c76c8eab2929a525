// Lane-internal word kinds

package lane_pkg;

  // Kind of each elastic-buffer entry
  localparam logic [2:0] WORD_HEADER0   = 3'd0;
  localparam logic [2:0] WORD_HEADER1   = 3'd1;
  localparam logic [2:0] WORD_HEADER2   = 3'd2;
  localparam logic [2:0] WORD_PAYLOAD   = 3'd3;
  localparam logic [2:0] WORD_END_GOOD  = 3'd4;
  localparam logic [2:0] WORD_END_CRC   = 3'd5;
  localparam logic [2:0] WORD_END_ABORT = 3'd6;

  // Elastic-buffer entry: kind above the 64-bit word
  localparam int ENTRY_BITS = 67;

endpackage
