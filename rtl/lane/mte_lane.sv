// Lane partition

module mte_lane #(
  parameter int EB_DEPTH = 8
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

  // Link marks prepared for the loss loop
  input  logic [5:0]  sack_peer_session,
  output logic        sack_mark_valid,
  output logic [63:0] sack_missing,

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

  logic                            rx_clock;
  logic                            rx_core_reset_n;

  logic                            receive_enabled;
  logic                            write_valid;
  logic [2:0]                      write_kind;
  logic [63:0]                     write_data;
  logic                            write_space;
  logic                            receive_up;
  logic                            entry_valid;
  logic [lane_pkg::ENTRY_BITS-1:0] entry;

  logic                            echo_pending;
  logic [15:0]                     echo_time;
  logic                            echo_taken;
  logic                            sample_valid;
  logic [15:0]                     sample_echo;
  logic [15:0]                     timestamp;

  logic                            cell_valid;
  logic [15:0]                     cell_seq;
  logic                            cell_take;
  logic [7:0]                      lseq_index;
  logic                            lseq_free;
  logic                            word_request;
  logic [4:0]                      word_index;
  logic                            word_grant;
  logic                            word_return_valid;
  logic [63:0]                     word_return_data;
  logic                            outcome_valid;
  logic                            outcome_lost;

  logic [4:0]                      unused_inputs;

  // Select the test clock for the receive side in scan
  clock_mux u_rx_clock_mux (
    .clk_functional (rx_clk),
    .clk_test       (test_clk),
    .select_test    (test_mode),
    .clk_out        (rx_clock)
  );

  // Bring the core reset into the receive clock
  reset_sync u_rx_core_reset (
    .clk       (rx_clock),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (rx_core_reset_n)
  );

  // Receive path
  lane_rx_frontend u_rx_frontend (
    .clk             (rx_clock),
    .core_reset_n    (rx_core_reset_n),
    .test_mode       (test_mode),
    .rx_rst_n        (rx_rst_n),
    .rx_data         (rx_data),
    .rx_k            (rx_k),
    .receive_enabled (receive_enabled),
    .write_valid     (write_valid),
    .write_kind      (write_kind),
    .write_data      (write_data),
    .write_space     (write_space),
    .rx_busy         (rx_busy)
  );

  lane_elastic_buffer #(
    .EB_DEPTH (EB_DEPTH)
  ) u_elastic_buffer (
    .write_clk       (rx_clock),
    .write_reset_n   (rx_core_reset_n),
    .receive_enabled (receive_enabled),
    .write_valid     (write_valid),
    .write_entry     ({write_kind, write_data}),
    .write_space     (write_space),
    .read_clk        (core_clk),
    .read_reset_n    (core_rst_n),
    .receive_up      (receive_up),
    .read_valid      (entry_valid),
    .read_entry      (entry)
  );

  lane_rx_core u_rx_core (
    .clk               (core_clk),
    .rst_n             (core_rst_n),
    .receive_up        (receive_up),
    .entry_valid       (entry_valid),
    .entry             (entry),
    .recv_valid        (recv_valid),
    .recv_kind         (recv_kind),
    .recv_data         (recv_data),
    .recv_type         (recv_type),
    .recv_session      (recv_session),
    .recv_seq          (recv_seq),
    .recv_mark_high    (recv_mark_high),
    .recv_mark_map     (recv_mark_map),
    .recv_up           (recv_up),
    .sack_valid        (sack_valid),
    .sack_type         (sack_type),
    .sack_session      (sack_session),
    .sack_seq          (sack_seq),
    .sack_lseq         (sack_lseq),
    .sack_link         (sack_link),
    .sack_high         (sack_high),
    .sack_map          (sack_map),
    .sack_cum          (sack_cum),
    .sack_start        (sack_start),
    .sack_count        (sack_count),
    .sack_busy         (sack_busy),
    .sack_rx_up        (sack_rx_up),
    .sack_peer_session (sack_peer_session),
    .sack_mark_valid   (sack_mark_valid),
    .sack_missing      (sack_missing),
    .stat_rx_frame     (stat_rx_frame),
    .stat_rx_crc_error (stat_rx_crc_error),
    .stat_rx_abort     (stat_rx_abort),
    .echo_pending      (echo_pending),
    .echo_time         (echo_time),
    .echo_taken        (echo_taken),
    .sample_valid      (sample_valid),
    .sample_echo       (sample_echo)
  );

  // Transmit path
  lane_tx_queue u_tx_queue (
    .clk               (core_clk),
    .rst_n             (core_rst_n),
    .send_valid        (send_valid),
    .send_ready        (send_ready),
    .send_first        (send_first),
    .send_data         (send_data),
    .send_seq          (send_seq),
    .send_free         (send_free),
    .cell_valid        (cell_valid),
    .cell_seq          (cell_seq),
    .cell_take         (cell_take),
    .cell_lseq         (lseq_index),
    .lseq_free         (lseq_free),
    .word_request      (word_request),
    .word_index        (word_index),
    .word_grant        (word_grant),
    .word_return_valid (word_return_valid),
    .word_return_data  (word_return_data),
    .lost_valid        (lost_valid),
    .lost_lseq         (lost_lseq),
    .lost_kind         (lost_kind),
    .outcome_valid     (outcome_valid),
    .outcome_lost      (outcome_lost),
    .stat_loss         (stat_loss),
    .resend_valid      (resend_valid),
    .resend_ready      (resend_ready),
    .resend_first      (resend_first),
    .resend_data       (resend_data),
    .resend_seq        (resend_seq)
  );

  lane_tx_framer u_tx_framer (
    .clk                 (core_clk),
    .rst_n               (core_rst_n),
    .tx_data             (tx_data),
    .tx_k                (tx_k),
    .tx_valid            (tx_valid),
    .tx_ready            (tx_ready),
    .cell_valid          (cell_valid),
    .cell_seq            (cell_seq),
    .cell_take           (cell_take),
    .lseq_index          (lseq_index),
    .lseq_free           (lseq_free),
    .word_request        (word_request),
    .word_index          (word_index),
    .word_grant          (word_grant),
    .word_return_valid   (word_return_valid),
    .word_return_data    (word_return_data),
    .ack_session         (ack_session),
    .ack_cum             (ack_cum),
    .ack_start           (ack_start),
    .ack_count           (ack_count),
    .ack_link            (ack_link),
    .ack_high            (ack_high),
    .ack_map             (ack_map),
    .ack_rx_up           (ack_rx_up),
    .ack_busy            (ack_busy),
    .ack_due             (ack_due),
    .ack_restart         (ack_restart),
    .ack_restart_session (ack_restart_session),
    .ack_taken           (ack_taken),
    .cfg_enable          (cfg_enable),
    .echo_pending        (echo_pending),
    .echo_time           (echo_time),
    .echo_taken          (echo_taken),
    .timestamp           (timestamp),
    .txstart_valid       (txstart_valid),
    .txstart_seq         (txstart_seq),
    .txstart_lseq        (txstart_lseq),
    .txstart_data        (txstart_data),
    .stat_tx_frame       (stat_tx_frame)
  );

  lane_link_estimate u_link_estimate (
    .clk            (core_clk),
    .rst_n          (core_rst_n),
    .cfg_rto_min    (cfg_rto_min),
    .cfg_gain_shift (cfg_gain_shift),
    .sample_valid   (sample_valid),
    .sample_echo    (sample_echo),
    .outcome_valid  (outcome_valid),
    .outcome_lost   (outcome_lost),
    .timestamp      (timestamp),
    .est_rtt        (est_rtt),
    .est_rttvar     (est_rttvar),
    .est_loss       (est_loss),
    .est_rto        (est_rto),
    .est_valid      (est_valid)
  );

  // Leave the scan chains to the flow, which stitches them after synthesis
  assign scan_out = '0;

  // Leave scan inputs to the flow
  assign unused_inputs = {scan_en, scan_in};

endmodule
