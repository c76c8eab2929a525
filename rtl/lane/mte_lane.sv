// Lane partition

module mte_lane #(
  parameter int EB_DEPTH = 16
) (
  // SerDes receive
  input  logic        rx_clk,
  input  logic        rx_rst_n,
  input  logic [7:0]  rx_data,
  input  logic        rx_k,

  // SerDes transmit
  output logic [15:0] tx_data,
  output logic [1:0]  tx_k,
  output logic        tx_valid,
  input  logic        tx_ready,

  // Core clock and reset from the top
  input  logic        core_clk,
  input  logic        core_rst_n,

  // Scan
  input  logic        test_clk,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out,

  // Cells to transmit
  input  logic        send_valid,
  output logic        send_ready,
  input  logic        send_first,
  input  logic [63:0] send_data,
  input  logic [15:0] send_seq,
  output logic [5:0]  send_free,

  // Frame starts
  output logic        txstart_valid,
  output logic [15:0] txstart_seq,
  output logic [7:0]  txstart_lseq,
  output logic        txstart_data,

  // Slot outcomes from the top
  input  logic        lost_valid,
  input  logic [7:0]  lost_lseq,
  input  logic [1:0]  lost_kind,

  // Cells read back for resending
  output logic        resend_valid,
  input  logic        resend_ready,
  output logic        resend_first,
  output logic [63:0] resend_data,
  output logic [15:0] resend_seq,

  // Received frames
  output logic        recv_valid,
  output logic [1:0]  recv_kind,
  output logic [63:0] recv_data,
  output logic [1:0]  recv_type,
  output logic [5:0]  recv_session,
  output logic [15:0] recv_seq,
  output logic [7:0]  recv_mark_high,
  output logic [7:0]  recv_mark_map,
  output logic        recv_up,

  // Link marks and acknowledgements of a good frame
  output logic        sack_valid,
  output logic [1:0]  sack_type,
  output logic [5:0]  sack_session,
  output logic [15:0] sack_seq,
  output logic [7:0]  sack_lseq,
  output logic [1:0]  sack_link,
  output logic [7:0]  sack_high,
  output logic [7:0]  sack_map,
  output logic [15:0] sack_cum,
  output logic [15:0] sack_start,
  output logic [7:0]  sack_count,
  output logic        sack_busy,
  output logic [3:0]  sack_rx_up,

  // Header fields for outgoing frames
  input  logic [5:0]  ack_session,
  input  logic [15:0] ack_cum,
  input  logic [15:0] ack_start,
  input  logic [7:0]  ack_count,
  input  logic [1:0]  ack_link,
  input  logic [7:0]  ack_high,
  input  logic [7:0]  ack_map,
  input  logic [3:0]  ack_rx_up,
  input  logic        ack_busy,
  input  logic        ack_due,
  input  logic [1:0]  ack_restart,
  input  logic [5:0]  ack_restart_session,
  output logic        ack_taken,

  // Link estimate
  output logic [15:0] est_rtt,
  output logic [15:0] est_rttvar,
  output logic [7:0]  est_loss,
  output logic [15:0] est_rto,
  output logic        est_valid,

  // Configuration
  input  logic        cfg_enable,
  input  logic [15:0] cfg_rto_min,
  input  logic [2:0]  cfg_gain_shift,

  // Event pulses
  output logic        stat_rx_frame,
  output logic        stat_rx_crc_error,
  output logic        stat_rx_abort,
  output logic        stat_tx_frame,
  output logic        stat_loss,

  // Receiver inside a frame
  output logic        rx_busy
);

endmodule
