// AHB-Lite registers

module mte_ahb_regs (
  // AHB-Lite
  input  logic             hclk,
  input  logic             hresetn,
  input  logic             hrst_n,
  input  logic             hsel,
  input  logic [11:0]      haddr,
  input  logic [1:0]       htrans,
  input  logic             hwrite,
  input  logic [2:0]       hsize,
  input  logic [31:0]      hwdata,
  input  logic             hready,
  output logic             hreadyout,
  output logic             hresp,
  output logic [31:0]      hrdata,
  output logic             irq,
  output logic             wake_request,

  // Core side
  input  logic             core_clk,
  input  logic             core_rst_n,
  input  logic             core_running_async,
  input  logic             core_gated,
  input  logic             established,
  input  logic [3:0]       usable,
  input  logic [3:0]       rx_up,
  input  logic             event_loss,
  input  logic             event_link_down,
  input  logic             event_link_up,
  input  logic             event_timeout,
  input  logic             event_restart,
  input  logic             session_advance,
  input  logic [3:0]       lane_tx_frame,
  input  logic [3:0]       lane_rx_frame,
  input  logic [3:0]       lane_rx_error,
  input  logic [3:0]       lane_loss,
  input  logic [3:0][15:0] lane_rtt,
  input  logic [3:0][7:0]  lane_loss_estimate,
  input  logic             count_cell_in,
  input  logic             count_cell_out,
  input  logic             count_resend,
  input  logic             count_timeout,
  input  logic             count_drop,

  // Configuration copied into the core
  output logic             cfg_loaded,
  output logic             cfg_enable,
  output logic [3:0]       cfg_link_mask,
  output logic [11:0]      cfg_idle_gap,
  output logic [15:0]      cfg_holdoff,
  output logic [15:0]      cfg_rto_min,
  output logic [7:0]       cfg_gate_idle,
  output logic [5:0]       cfg_session
);

  localparam logic [31:0] ID_VALUE = 32'h4D544531;
  localparam int          CFG_BITS = 63;

  localparam logic [1:0] PHASE_IDLE  = 2'd0;
  localparam logic [1:0] PHASE_WAIT  = 2'd1;
  localparam logic [1:0] PHASE_ERROR = 2'd2;

  // hclk registers
  logic                ctrl_enable;
  logic [3:0]          ctrl_link_mask;
  logic                ctrl_irq_enable;
  logic [11:0]         idle_gap;
  logic [15:0]         holdoff;
  logic [15:0]         rto_min;
  logic [7:0]          gate_idle;
  logic [5:0]          session;
  logic                session_new;
  logic [4:0]          irq_status;

  // Data phase
  logic                data_valid;
  logic                data_write;
  logic [9:0]          data_word;
  logic                data_core;
  logic                data_mapped;
  logic                ready;
  logic [1:0]          phase;
  logic [7:0]          wait_count;
  logic [31:0]         snapshot;

  // Crossing state
  logic                core_running;
  logic                core_running_seen;
  logic                core_in_reset;
  logic                gated_sync;
  logic                established_sync;
  logic [3:0]          usable_sync;
  logic [3:0]          rx_up_sync;
  logic [4:0]          event_toggle;
  logic [4:0]          event_sync;
  logic [4:0]          event_seen;
  logic [4:0]          event_hit;
  logic [2:0]          event_ready;
  logic                snap_request;
  logic                snap_ack_sync;
  logic [5:0]          snap_word;
  logic                cfg_request;
  logic                cfg_pending;
  logic                cfg_ack_sync;
  logic [CFG_BITS-1:0] cfg_transfer;
  logic                session_request_sync;
  logic                session_ack;

  // Core side state
  logic                core_snap_request;
  logic                core_snap_ack;
  logic [31:0]         core_snapshot;
  logic [31:0]         core_word;
  logic                core_cfg_request;
  logic                core_cfg_ack;
  logic                core_session_dirty;
  logic                core_session_request;
  logic                core_session_ack;
  logic [5:0]          core_snapshot_session;
  logic                copy_session_differs;
  logic                hreset_released;
  logic                hreset_seen_n;
  logic [5:0]          core_stopped;
  logic [5:0]          session_kept;
  logic [5:0]          session_resumed;
  logic [5:0]          session_advanced;
  logic [3:0][15:0]    tx_frames;
  logic [3:0][15:0]    rx_frames;
  logic [3:0][15:0]    rx_errors;
  logic [3:0][15:0]    loss_marks;
  logic [31:0]         cells_in;
  logic [31:0]         cells_out;
  logic [31:0]         resends;
  logic [31:0]         timeouts;
  logic [31:0]         drops;
  logic [4:0]          count_event;

  // Address phase decode
  logic                address_phase;
  logic [9:0]          address_word;
  logic                address_local;
  logic                address_core;
  logic                address_error;
  logic                local_write;
  logic [31:0]         local_data;
  logic                unused_bits;
  logic [5:0]          session_next;

  assign unused_bits = ^{htrans[0], hwdata[31:16], data_word[9:6]};

  assign address_phase = hsel & hready & htrans[1];
  assign address_word  = haddr[11:2];
  assign address_local = (address_word[9:3] == 7'd0);
  assign address_core  = ((address_word[9:4] == 6'd1) && (address_word[1:0] != 2'd3)) ||
                         ((address_word[9:3] == 7'd4) && (address_word[2:0] <= 3'd4));
  assign address_error = (hsize != 3'b010) || (haddr[1:0] != 2'b00);

  // Track the data phase
  always_ff @(posedge hclk or negedge hrst_n) begin
    if (!hrst_n) begin
      data_valid <= 1'b0;
      data_write <= 1'b0;
      data_word  <= 10'd0;
      data_core   <= 1'b0;
      data_mapped <= 1'b0;
      phase       <= PHASE_IDLE;
      ready       <= 1'b1;
      hresp      <= 1'b0;
      wait_count <= 8'd0;
    end else begin
      case (phase)
        PHASE_WAIT: begin
          wait_count <= wait_count + 8'd1;
          if (core_in_reset || (snap_request && snap_ack_sync)) begin
            phase <= PHASE_IDLE;
            ready <= 1'b1;
          end else if (wait_count == 8'hFF) begin
            phase <= PHASE_ERROR;
            hresp <= 1'b1;
          end
        end
        PHASE_ERROR: begin
          phase <= PHASE_IDLE;
          ready <= 1'b1;
        end
        default: begin
          hresp      <= 1'b0;
          data_valid <= address_phase;
          if (address_phase) begin
            data_write <= hwrite;
            data_word   <= address_word;
            data_core   <= address_core;
            data_mapped <= address_local || address_core;
            if (address_error) begin
              phase <= PHASE_ERROR;
              ready <= 1'b0;
              hresp <= 1'b1;
            end else if (address_core && !hwrite && !core_in_reset) begin
              phase      <= PHASE_WAIT;
              ready      <= 1'b0;
              wait_count <= 8'd0;
            end
          end
        end
      endcase
    end
  end

  assign local_write = data_valid && data_write && !data_core && data_mapped && (phase == PHASE_IDLE) && ready &&
                       !hresp;

  // Hold the bus while the released reset passes its synchronizer
  assign hreadyout = ready & (hrst_n | ~hresetn);

  // Read data
  always_comb begin
    case (data_word[2:0])
      3'd0:    local_data = ID_VALUE;
      3'd1:    local_data = {23'd0, ctrl_irq_enable, ctrl_link_mask, 3'd0, ctrl_enable};
      3'd2:    local_data = {10'd0, session, 4'd0, rx_up_sync, usable_sync, 1'b0, established_sync, gated_sync, core_in_reset};
      3'd3:    local_data = {27'd0, irq_status};
      3'd4:    local_data = {20'd0, idle_gap};
      3'd5:    local_data = {16'd0, holdoff};
      3'd6:    local_data = {16'd0, rto_min};
      default: local_data = {24'd0, gate_idle};
    endcase
  end

  always_comb begin
    if (!data_valid || data_write || hresp || !data_mapped) begin
      hrdata = 32'd0;
    end else if (data_core) begin
      hrdata = snapshot;
    end else begin
      hrdata = local_data;
    end
  end

  // Write the local registers
  always_ff @(posedge hclk or negedge hrst_n) begin
    if (!hrst_n) begin
      ctrl_enable     <= 1'b1;
      ctrl_link_mask  <= 4'hF;
      ctrl_irq_enable <= 1'b0;
      idle_gap        <= 12'd32;
      holdoff         <= 16'd12;
      rto_min         <= 16'd64;
      gate_idle       <= 8'd64;
    end else if (local_write) begin
      case (data_word[2:0])
        3'd1: begin
          ctrl_enable     <= hwdata[0];
          ctrl_link_mask  <= hwdata[7:4];
          ctrl_irq_enable <= hwdata[8];
        end
        3'd4:    idle_gap  <= hwdata[11:0];
        3'd5:    holdoff   <= hwdata[15:0];
        3'd6:    rto_min   <= hwdata[15:0];
        3'd7:    gate_idle <= hwdata[7:0];
        default: ;
      endcase
    end
  end

  // Synchronize core state into hclk
  sync_bit u_core_running_sync (
    .clk   (hclk),
    .rst_n (hrst_n),
    .d     (core_running_async),
    .q     (core_running)
  );

  sync_bit u_gated_sync (
    .clk   (hclk),
    .rst_n (hrst_n),
    .d     (core_gated),
    .q     (gated_sync)
  );

  sync_bit u_established_sync (
    .clk   (hclk),
    .rst_n (hrst_n),
    .d     (established),
    .q     (established_sync)
  );

  for (genvar link = 0; link < 4; link++) begin : g_link_sync
    sync_bit u_usable_sync (
      .clk   (hclk),
      .rst_n (hrst_n),
      .d     (usable[link]),
      .q     (usable_sync[link])
    );

    sync_bit u_rx_up_sync (
      .clk   (hclk),
      .rst_n (hrst_n),
      .d     (rx_up[link]),
      .q     (rx_up_sync[link])
    );
  end

  for (genvar bit_index = 0; bit_index < 5; bit_index++) begin : g_event_sync
    sync_bit u_event_sync (
      .clk   (hclk),
      .rst_n (hrst_n),
      .d     (event_toggle[bit_index]),
      .q     (event_sync[bit_index])
    );
  end

  sync_bit u_snap_ack_sync (
    .clk   (hclk),
    .rst_n (hrst_n),
    .d     (core_snap_ack),
    .q     (snap_ack_sync)
  );

  sync_bit #(.RESET_VALUE(1'b1)) u_cfg_ack_sync (
    .clk   (hclk),
    .rst_n (hrst_n),
    .d     (core_cfg_ack),
    .q     (cfg_ack_sync)
  );

  sync_bit u_session_request_sync (
    .clk   (hclk),
    .rst_n (hrst_n),
    .d     (core_session_request),
    .q     (session_request_sync)
  );

  assign core_in_reset = ~core_running;

  // Count nothing until event_seen holds the toggles as the release found them. hresetn alone leaves
  // the core's toggles as they were, so a count from 0 would report old events.
  always_ff @(posedge hclk or negedge hrst_n) begin
    if (!hrst_n) begin
      event_ready <= 3'd0;
    end else begin
      event_ready <= {event_ready[1:0], 1'b1};
    end
  end

  // Collect interrupt events, a new event beating a clear in the same cycle
  assign event_hit = (event_sync ^ event_seen) & {5{core_running & event_ready[2]}};

  always_ff @(posedge hclk or negedge hrst_n) begin
    if (!hrst_n) begin
      event_seen <= 5'd0;
      irq_status <= 5'd0;
      irq        <= 1'b0;
    end else begin
      event_seen <= event_sync;
      if (local_write && data_word[2:0] == 3'd3) begin
        irq_status <= (irq_status & ~hwdata[4:0]) | event_hit;
      end else begin
        irq_status <= irq_status | event_hit;
      end
      irq <= ctrl_irq_enable & (|irq_status);
    end
  end

  // Request status snapshots from the core
  always_ff @(posedge hclk or negedge hrst_n) begin
    if (!hrst_n) begin
      snap_request <= 1'b0;
      snap_word    <= 6'd0;
      snapshot     <= 32'd0;
    end else if (phase == PHASE_WAIT && !core_in_reset && wait_count != 8'hFF) begin
      if (!snap_request && !snap_ack_sync) begin
        snap_request <= 1'b1;
        snap_word    <= data_word[5:0];
      end else if (snap_request && snap_ack_sync) begin
        snap_request <= 1'b0;
        snapshot     <= core_snapshot;
      end
    end else begin
      snap_request <= 1'b0;
    end
  end

  // Count sessions from 1 to 63, skipping 0
  assign session_next = (session == 6'd63) ? 6'd1 : session + 6'd1;

  // Copy the configuration after every reset and every write
  always_ff @(posedge hclk or negedge hrst_n) begin
    if (!hrst_n) begin
      core_running_seen <= 1'b0;
      session           <= 6'd0;
      session_new       <= 1'b1;
      cfg_request       <= 1'b0;
      cfg_pending       <= 1'b1;
    end else begin
      core_running_seen <= core_running;
      if (core_in_reset) begin
        cfg_request <= 1'b0;
        cfg_pending <= 1'b1;
        if (core_running_seen) begin
          session_new <= 1'b1;
        end
      end else if (!cfg_request && !cfg_ack_sync && cfg_pending) begin
        cfg_request <= 1'b1;
        cfg_pending <= local_write;
        if (session_new) begin
          session     <= session_next;
          session_new <= 1'b0;
        end
      end else begin
        if (cfg_request && cfg_ack_sync) begin
          cfg_request <= 1'b0;
        end
        if (local_write) begin
          cfg_pending <= 1'b1;
        end
      end

      // Follow a session that the core has started on its own
      if (session_request_sync && !session_ack && !session_new && core_snapshot_session != 6'd0) begin
        session <= core_snapshot_session;
      end
    end
  end

  // Acknowledge the core's session reports
  always_ff @(posedge hclk or negedge hrst_n) begin
    if (!hrst_n) begin
      session_ack <= 1'b0;
    end else begin
      session_ack <= session_request_sync;
    end
  end

  // Hold the transfer word stable while a copy is requested
  always_ff @(posedge hclk) begin
    if (!core_in_reset && !cfg_request && !cfg_ack_sync && cfg_pending) begin
      cfg_transfer <= {session_new ? session_next : session, gate_idle, rto_min, holdoff, idle_gap,
                       ctrl_link_mask, ctrl_enable};
    end
  end

  // Register the wake request, so that only a flop feeds its synchronizer
  always_ff @(posedge hclk or negedge hrst_n) begin
    if (!hrst_n) begin
      wake_request <= 1'b0;
    end else begin
      wake_request <= cfg_request | cfg_pending | (phase == PHASE_WAIT);
    end
  end

  // Core side of the configuration handshake
  sync_bit u_cfg_request_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (cfg_request),
    .q     (core_cfg_request)
  );

  // Report a session that the core starts on its own to hclk, with the value held during the handshake
  sync_bit u_session_ack_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (session_ack),
    .q     (core_session_ack)
  );

  // Keep the session through a core reset alone
  // The kept session is cleared only where a core reset and hresetn overlap. hresetn reaches the core
  // as an hclk register, cleared with it and set at the first hclk edge after its release, through two
  // stages; the core reset counts from its sixth core_clk edge to the second after its release. A core
  // reset that starts one hclk cycle or more after the release of hresetn therefore keeps the session,
  // and at hclk's 20 ns period one that starts at the release does too.
  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      hreset_released <= 1'b0;
    end else begin
      hreset_released <= 1'b1;
    end
  end

  sync_bit u_hreset_sync (
    .clk   (core_clk),
    .rst_n (1'b1),
    .d     (hreset_released),
    .q     (hreset_seen_n)
  );

  assign session_resumed  = (session_kept == 6'd63) ? 6'd1 : session_kept + 6'd1;
  assign session_advanced = (cfg_session == 6'd63) ? 6'd1 : cfg_session + 6'd1;

  // Hold these registers without reset, because they must outlast both resets
  always_ff @(posedge core_clk) begin
    core_stopped <= {core_stopped[4:0], ~core_running_async};
    if (core_stopped[5] && core_stopped[1] && !hreset_seen_n) begin
      session_kept <= 6'd0;
    end else if (session_advance) begin
      session_kept <= session_advanced;
    end else if (core_cfg_request && !core_cfg_ack && !cfg_loaded) begin
      session_kept <= session_resumed;
    end
  end

  // Report the own session when a copy carries another one. The first copy after hresetn alone carries
  // the cleared hclk count, and the first after a core reset soon after it may too.
  assign copy_session_differs = core_cfg_request && !core_cfg_ack &&
                                (cfg_transfer[62:57] != (cfg_loaded ? cfg_session : session_resumed));

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      core_session_dirty    <= 1'b0;
      core_session_request  <= 1'b0;
      core_snapshot_session <= 6'd0;
    end else begin
      if (session_advance || copy_session_differs) begin
        core_session_dirty <= 1'b1;
      end else if (!core_session_request && !core_session_ack && core_session_dirty) begin
        core_session_dirty    <= 1'b0;
        core_session_request  <= 1'b1;
        core_snapshot_session <= cfg_session;
      end
      if (core_session_request && core_session_ack) begin
        core_session_request <= 1'b0;
      end
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      core_cfg_ack  <= 1'b0;
      cfg_loaded    <= 1'b0;
      cfg_enable    <= 1'b0;
      cfg_link_mask <= 4'hF;
      cfg_idle_gap  <= 12'd32;
      cfg_holdoff   <= 16'd12;
      cfg_rto_min   <= 16'd64;
      cfg_gate_idle <= 8'd64;
      cfg_session   <= 6'd0;
    end else begin
      if (core_cfg_request && !core_cfg_ack) begin
        core_cfg_ack  <= 1'b1;
        cfg_loaded    <= 1'b1;
        cfg_enable    <= cfg_transfer[0];
        cfg_link_mask <= cfg_transfer[4:1];
        cfg_idle_gap  <= cfg_transfer[16:5];
        cfg_holdoff   <= cfg_transfer[32:17];
        cfg_rto_min   <= cfg_transfer[48:33];
        cfg_gate_idle <= cfg_transfer[56:49];
        if (!cfg_loaded) begin
          cfg_session <= session_resumed;
        end
      end else if (!core_cfg_request && core_cfg_ack) begin
        core_cfg_ack <= 1'b0;
      end

      // Start a new session of its own when answering a new peer while established
      if (session_advance) begin
        cfg_session <= session_advanced;
      end
    end
  end

  // Core side of the snapshot handshake
  sync_bit u_snap_request_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (snap_request),
    .q     (core_snap_request)
  );

  always_comb begin
    case (snap_word)
      6'h10:   core_word = {8'd0, lane_loss_estimate[0], lane_rtt[0]};
      6'h11:   core_word = {rx_frames[0], tx_frames[0]};
      6'h12:   core_word = {loss_marks[0], rx_errors[0]};
      6'h14:   core_word = {8'd0, lane_loss_estimate[1], lane_rtt[1]};
      6'h15:   core_word = {rx_frames[1], tx_frames[1]};
      6'h16:   core_word = {loss_marks[1], rx_errors[1]};
      6'h18:   core_word = {8'd0, lane_loss_estimate[2], lane_rtt[2]};
      6'h19:   core_word = {rx_frames[2], tx_frames[2]};
      6'h1A:   core_word = {loss_marks[2], rx_errors[2]};
      6'h1C:   core_word = {8'd0, lane_loss_estimate[3], lane_rtt[3]};
      6'h1D:   core_word = {rx_frames[3], tx_frames[3]};
      6'h1E:   core_word = {loss_marks[3], rx_errors[3]};
      6'h20:   core_word = cells_in;
      6'h21:   core_word = cells_out;
      6'h22:   core_word = resends;
      6'h23:   core_word = timeouts;
      default: core_word = drops;
    endcase
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      core_snap_ack <= 1'b0;
      core_snapshot <= 32'd0;
    end else if (core_snap_request && !core_snap_ack) begin
      core_snap_ack <= 1'b1;
      core_snapshot <= core_word;
    end else if (!core_snap_request && core_snap_ack) begin
      core_snap_ack <= 1'b0;
    end
  end

  // Toggle one bit per interrupt event
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      event_toggle <= 5'd0;
    end else begin
      event_toggle <= event_toggle ^ {event_restart, event_timeout, event_link_up, event_link_down, event_loss};
    end
  end

  // Register the block counters' events, since they come from units across the die and each
  // counter's carry chain takes half the period
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      count_event <= 5'd0;
    end else begin
      count_event <= {count_drop, count_timeout, count_resend, count_cell_out, count_cell_in};
    end
  end

  // Count status events
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      tx_frames  <= '0;
      rx_frames  <= '0;
      rx_errors  <= '0;
      loss_marks <= '0;
      cells_in   <= 32'd0;
      cells_out  <= 32'd0;
      resends    <= 32'd0;
      timeouts   <= 32'd0;
      drops      <= 32'd0;
    end else begin
      for (int lane = 0; lane < 4; lane++) begin
        tx_frames[lane]  <= tx_frames[lane] + {15'd0, lane_tx_frame[lane]};
        rx_frames[lane]  <= rx_frames[lane] + {15'd0, lane_rx_frame[lane]};
        rx_errors[lane]  <= rx_errors[lane] + {15'd0, lane_rx_error[lane]};
        loss_marks[lane] <= loss_marks[lane] + {15'd0, lane_loss[lane]};
      end
      cells_in  <= cells_in + {31'd0, count_event[0]};
      cells_out <= cells_out + {31'd0, count_event[1]};
      resends   <= resends + {31'd0, count_event[2]};
      timeouts  <= timeouts + {31'd0, count_event[3]};
      drops     <= drops + {31'd0, count_event[4]};
    end
  end

endmodule
