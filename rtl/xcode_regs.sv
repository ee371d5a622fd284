// Register map

module xcode_regs (
  input  logic         core_clk,
  input  logic         core_rst_sync_n,
  input  logic         scan_en,

  input  logic         select_load,
  input  logic [9:0]   select_address,
  input  logic         write_enable,
  input  logic [31:0]  write_data,
  output logic [31:0]  read_data,

  output logic [7:0]   deskew_max,
  output logic [14:0]  active_period,
  output logic         active_period_valid,

  input  logic         ingress_aligned,
  input  logic [7:0]   ingress_lane_map,
  input  logic         ingress_align_loss,
  input  logic         ingress_parity_error,
  input  logic         ingress_record,

  input  logic         egress_aligned,
  input  logic [7:0]   egress_lane_map,
  input  logic [1:0]   egress_position,
  input  logic         egress_align_loss,
  input  logic [4:0]   egress_error_count,
  input  logic         egress_record,

  input  logic         rx_in_reset_core,
  input  logic         tx_in_reset_core,

  output logic         rx_snapshot_request,
  input  logic         rx_snapshot_acknowledge,
  input  logic [63:0]  rx_snapshot_bip_errors,
  input  logic [63:0]  rx_snapshot_sync_errors,
  input  logic [31:0]  rx_snapshot_lock_losses,
  input  logic [3:0]   rx_snapshot_locked,
  input  logic [7:0]   rx_snapshot_lane_id,
  input  logic         rx_snapshot_enable,
  input  logic [14:0]  rx_snapshot_period,

  output logic         tx_snapshot_request,
  input  logic         tx_snapshot_acknowledge,
  input  logic [15:0]  tx_snapshot_underflows,
  input  logic         tx_snapshot_running,

  output logic         rx_update_request,
  input  logic         rx_update_acknowledge,
  output logic         rx_update_enable,
  output logic [14:0]  rx_update_period,

  output logic         tx_update_request,
  input  logic         tx_update_acknowledge,
  output logic         tx_update_enable
);

  localparam logic [23:0] BLOCK_ID = 24'h78_4301;
  localparam logic [7:0]  REVISION = 8'h01;

  localparam logic [14:0] PERIOD_MIN = 15'd1024;
  localparam logic [14:0] PERIOD_MAX = 15'd16384;
  localparam logic [7:0]  DESKEW_MIN = 8'd1;
  localparam logic [7:0]  DESKEW_LIMIT = 8'd192;

  // One-hot register selects
  localparam int SELECT_ID              = 0;
  localparam int SELECT_CONTROL         = 1;
  localparam int SELECT_MARKER_PERIOD   = 2;
  localparam int SELECT_DESKEW_MAX      = 3;
  localparam int SELECT_STATUS          = 4;
  localparam int SELECT_INGRESS_MAP     = 5;
  localparam int SELECT_EGRESS_MAP      = 6;
  localparam int SELECT_ACTIVE_CONFIG   = 7;
  localparam int SELECT_RX_ERRORS       = 8;
  localparam int SELECT_LOCK_LOSSES     = 12;
  localparam int SELECT_INGRESS_EVENTS  = 13;
  localparam int SELECT_INGRESS_RECORDS = 14;
  localparam int SELECT_EGRESS_EVENTS   = 15;
  localparam int SELECT_EGRESS_RECORDS  = 16;
  localparam int SELECT_UNDERFLOWS      = 17;
  localparam int SELECT_ALARMS          = 18;
  localparam int SELECT_COUNT           = 19;

  logic [SELECT_COUNT-1:0] select_next;
  logic [SELECT_COUNT-1:0] select_q;
  logic                    select_clk;

  // Decode the word address in the address phase
  always_comb begin
    select_next = '0;
    case (select_address)
      10'h000: select_next[SELECT_ID] = 1'b1;
      10'h001: select_next[SELECT_CONTROL] = 1'b1;
      10'h002: select_next[SELECT_MARKER_PERIOD] = 1'b1;
      10'h003: select_next[SELECT_DESKEW_MAX] = 1'b1;
      10'h004: select_next[SELECT_STATUS] = 1'b1;
      10'h005: select_next[SELECT_INGRESS_MAP] = 1'b1;
      10'h006: select_next[SELECT_EGRESS_MAP] = 1'b1;
      10'h007: select_next[SELECT_ACTIVE_CONFIG] = 1'b1;
      10'h008: select_next[SELECT_RX_ERRORS] = 1'b1;
      10'h009: select_next[SELECT_RX_ERRORS + 1] = 1'b1;
      10'h00A: select_next[SELECT_RX_ERRORS + 2] = 1'b1;
      10'h00B: select_next[SELECT_RX_ERRORS + 3] = 1'b1;
      10'h00C: select_next[SELECT_LOCK_LOSSES] = 1'b1;
      10'h010: select_next[SELECT_INGRESS_EVENTS] = 1'b1;
      10'h011: select_next[SELECT_INGRESS_RECORDS] = 1'b1;
      10'h012: select_next[SELECT_EGRESS_EVENTS] = 1'b1;
      10'h013: select_next[SELECT_EGRESS_RECORDS] = 1'b1;
      10'h014: select_next[SELECT_UNDERFLOWS] = 1'b1;
      10'h015: select_next[SELECT_ALARMS] = 1'b1;
      default: select_next = '0;
    endcase
  end

  // Register the decoded select so that the data phase read is a plain AND-OR. It needs no reset, because every data phase follows a load.
  xcode_clock_gate u_select_gate (
    .clk         (core_clk),
    .enable      (select_load),
    .test_enable (scan_en),
    .gated_clk   (select_clk)
  );

  always_ff @(posedge select_clk) begin
    select_q <= select_next;
  end

  // Configuration registers
  logic [1:0]  control_q;
  logic [14:0] marker_period_q;
  logic [7:0]  deskew_max_q;
  logic [14:0] period_written;
  logic [7:0]  deskew_written;
  logic        control_write;

  assign control_write = write_enable && select_q[SELECT_CONTROL];

  // Clamp written values to their ranges
  always_comb begin
    if (|write_data[31:15] || write_data[14:0] > PERIOD_MAX) begin
      period_written = PERIOD_MAX;
    end else if (write_data[14:0] < PERIOD_MIN) begin
      period_written = PERIOD_MIN;
    end else begin
      period_written = write_data[14:0];
    end
  end

  always_comb begin
    if (|write_data[31:8] || write_data[7:0] > DESKEW_LIMIT) begin
      deskew_written = DESKEW_LIMIT;
    end else if (write_data[7:0] < DESKEW_MIN) begin
      deskew_written = DESKEW_MIN;
    end else begin
      deskew_written = write_data[7:0];
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_sync_n) begin
    if (!core_rst_sync_n) begin
      control_q <= 2'b11;
    end else if (control_write) begin
      control_q <= write_data[1:0];
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_sync_n) begin
    if (!core_rst_sync_n) begin
      marker_period_q <= PERIOD_MAX;
    end else if (write_enable && select_q[SELECT_MARKER_PERIOD]) begin
      marker_period_q <= period_written;
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_sync_n) begin
    if (!core_rst_sync_n) begin
      deskew_max_q <= 8'd64;
    end else if (write_enable && select_q[SELECT_DESKEW_MAX]) begin
      deskew_max_q <= deskew_written;
    end
  end

  assign deskew_max = deskew_max_q;

  // Event counters
  // Their gates also open during reset, because a simulation can start with the reset already low and the asynchronous reset then sees no edge.
  logic in_reset;

  assign in_reset = !core_rst_sync_n;

  logic [15:0] ingress_align_losses_q;
  logic [15:0] ingress_parity_errors_q;
  logic [31:0] ingress_records_q;
  logic [15:0] egress_align_losses_q;
  logic [15:0] egress_error_blocks_q;
  logic [31:0] egress_records_q;
  logic        ingress_align_loss_clk;
  logic        ingress_parity_error_clk;
  logic        ingress_record_clk;
  logic        egress_align_loss_clk;
  logic        egress_error_block_clk;
  logic        egress_record_clk;
  logic        egress_error_block;

  xcode_clock_gate u_ingress_align_loss_gate (
    .clk         (core_clk),
    .enable      (ingress_align_loss || in_reset),
    .test_enable (scan_en),
    .gated_clk   (ingress_align_loss_clk)
  );

  always_ff @(posedge ingress_align_loss_clk or negedge core_rst_sync_n) begin
    if (!core_rst_sync_n) begin
      ingress_align_losses_q <= '0;
    end else begin
      ingress_align_losses_q <= ingress_align_losses_q + 16'd1;
    end
  end

  xcode_clock_gate u_ingress_parity_error_gate (
    .clk         (core_clk),
    .enable      (ingress_parity_error || in_reset),
    .test_enable (scan_en),
    .gated_clk   (ingress_parity_error_clk)
  );

  always_ff @(posedge ingress_parity_error_clk or negedge core_rst_sync_n) begin
    if (!core_rst_sync_n) begin
      ingress_parity_errors_q <= '0;
    end else begin
      ingress_parity_errors_q <= ingress_parity_errors_q + 16'd1;
    end
  end

  xcode_clock_gate u_ingress_record_gate (
    .clk         (core_clk),
    .enable      (ingress_record || in_reset),
    .test_enable (scan_en),
    .gated_clk   (ingress_record_clk)
  );

  always_ff @(posedge ingress_record_clk or negedge core_rst_sync_n) begin
    if (!core_rst_sync_n) begin
      ingress_records_q <= '0;
    end else begin
      ingress_records_q <= ingress_records_q + 32'd1;
    end
  end

  xcode_clock_gate u_egress_align_loss_gate (
    .clk         (core_clk),
    .enable      (egress_align_loss || in_reset),
    .test_enable (scan_en),
    .gated_clk   (egress_align_loss_clk)
  );

  always_ff @(posedge egress_align_loss_clk or negedge core_rst_sync_n) begin
    if (!core_rst_sync_n) begin
      egress_align_losses_q <= '0;
    end else begin
      egress_align_losses_q <= egress_align_losses_q + 16'd1;
    end
  end

  // Add the code-15 slots of each expansion pass, up to 16 in a cycle
  assign egress_error_block = egress_error_count != 5'd0;

  xcode_clock_gate u_egress_error_block_gate (
    .clk         (core_clk),
    .enable      (egress_error_block || in_reset),
    .test_enable (scan_en),
    .gated_clk   (egress_error_block_clk)
  );

  always_ff @(posedge egress_error_block_clk or negedge core_rst_sync_n) begin
    if (!core_rst_sync_n) begin
      egress_error_blocks_q <= '0;
    end else begin
      egress_error_blocks_q <= egress_error_blocks_q + 16'(egress_error_count);
    end
  end

  xcode_clock_gate u_egress_record_gate (
    .clk         (core_clk),
    .enable      (egress_record || in_reset),
    .test_enable (scan_en),
    .gated_clk   (egress_record_clk)
  );

  always_ff @(posedge egress_record_clk or negedge core_rst_sync_n) begin
    if (!core_rst_sync_n) begin
      egress_records_q <= '0;
    end else begin
      egress_records_q <= egress_records_q + 32'd1;
    end
  end

  // Receive snapshot
  logic        rx_snapshot_done;
  logic        rx_copy_clk;
  logic        rx_copy_valid_q;
  logic [8:0]  rx_age_q;
  logic [63:0] rx_copy_bip_errors_q;
  logic [63:0] rx_copy_sync_errors_q;
  logic [31:0] rx_copy_lock_losses_q;
  logic [3:0]  rx_copy_locked_q;
  logic [7:0]  rx_copy_lane_id_q;
  logic        rx_copy_enable_q;
  logic [14:0] rx_copy_period_q;

  xcode_handshake_request u_rx_snapshot (
    .clk         (core_clk),
    .rst_n       (core_rst_sync_n),
    .start       (1'b1),
    .acknowledge (rx_snapshot_acknowledge),
    .request     (rx_snapshot_request),
    .idle        (),
    .done        (rx_snapshot_done)
  );

  xcode_clock_gate u_rx_copy_gate (
    .clk         (core_clk),
    .enable      (rx_snapshot_done),
    .test_enable (scan_en),
    .gated_clk   (rx_copy_clk)
  );

  always_ff @(posedge rx_copy_clk) begin
    rx_copy_bip_errors_q <= rx_snapshot_bip_errors;
    rx_copy_sync_errors_q <= rx_snapshot_sync_errors;
    rx_copy_lock_losses_q <= rx_snapshot_lock_losses;
    rx_copy_locked_q <= rx_snapshot_locked;
    rx_copy_lane_id_q <= rx_snapshot_lane_id;
    rx_copy_enable_q <= rx_snapshot_enable;
    rx_copy_period_q <= rx_snapshot_period;
  end

  // Trust the copy only after a snapshot taken outside a receive reset
  always_ff @(posedge core_clk or negedge core_rst_sync_n) begin
    if (!core_rst_sync_n) begin
      rx_copy_valid_q <= 1'b0;
    end else if (rx_in_reset_core) begin
      rx_copy_valid_q <= 1'b0;
    end else if (rx_snapshot_done) begin
      rx_copy_valid_q <= 1'b1;
    end
  end

  // Count core cycles since the last snapshot
  always_ff @(posedge core_clk or negedge core_rst_sync_n) begin
    if (!core_rst_sync_n) begin
      rx_age_q <= 9'd256;
    end else if (rx_snapshot_done) begin
      rx_age_q <= '0;
    end else if (!rx_age_q[8]) begin
      rx_age_q <= rx_age_q + 9'd1;
    end
  end

  // Transmit snapshot
  logic        tx_snapshot_done;
  logic        tx_copy_clk;
  logic        tx_copy_valid_q;
  logic [8:0]  tx_age_q;
  logic [15:0] tx_copy_underflows_q;
  logic        tx_copy_running_q;

  xcode_handshake_request u_tx_snapshot (
    .clk         (core_clk),
    .rst_n       (core_rst_sync_n),
    .start       (1'b1),
    .acknowledge (tx_snapshot_acknowledge),
    .request     (tx_snapshot_request),
    .idle        (),
    .done        (tx_snapshot_done)
  );

  xcode_clock_gate u_tx_copy_gate (
    .clk         (core_clk),
    .enable      (tx_snapshot_done),
    .test_enable (scan_en),
    .gated_clk   (tx_copy_clk)
  );

  always_ff @(posedge tx_copy_clk) begin
    tx_copy_underflows_q <= tx_snapshot_underflows;
    tx_copy_running_q <= tx_snapshot_running;
  end

  always_ff @(posedge core_clk or negedge core_rst_sync_n) begin
    if (!core_rst_sync_n) begin
      tx_copy_valid_q <= 1'b0;
    end else if (tx_in_reset_core) begin
      tx_copy_valid_q <= 1'b0;
    end else if (tx_snapshot_done) begin
      tx_copy_valid_q <= 1'b1;
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_sync_n) begin
    if (!core_rst_sync_n) begin
      tx_age_q <= 9'd256;
    end else if (tx_snapshot_done) begin
      tx_age_q <= '0;
    end else if (!tx_age_q[8]) begin
      tx_age_q <= tx_age_q + 9'd1;
    end
  end

  // Show reset values until a valid copy exists
  logic [63:0] rx_bip_errors_view;
  logic [63:0] rx_sync_errors_view;
  logic [31:0] rx_lock_losses_view;
  logic [3:0]  rx_locked_view;
  logic [7:0]  rx_lane_id_view;
  logic [15:0] rx_active_config_view;
  logic [15:0] tx_underflows_view;
  logic        tx_running_view;

  assign rx_bip_errors_view = rx_copy_valid_q ? rx_copy_bip_errors_q : '0;
  assign rx_sync_errors_view = rx_copy_valid_q ? rx_copy_sync_errors_q : '0;
  assign rx_lock_losses_view = rx_copy_valid_q ? rx_copy_lock_losses_q : '0;
  assign rx_locked_view = rx_copy_valid_q ? rx_copy_locked_q : '0;
  assign rx_lane_id_view = rx_copy_valid_q ? rx_copy_lane_id_q : '0;
  assign rx_active_config_view = rx_copy_valid_q ? {rx_copy_enable_q, rx_copy_period_q} : {1'b1, PERIOD_MAX};
  assign tx_underflows_view = tx_copy_valid_q ? tx_copy_underflows_q : '0;
  assign tx_running_view = tx_copy_valid_q && tx_copy_running_q;

  assign active_period = rx_active_config_view[14:0];
  assign active_period_valid = rx_copy_valid_q;

  // Receive shadow update
  logic        rx_update_pending_q;
  logic        rx_update_idle;
  logic        rx_update_launch;
  logic        rx_update_clk;
  logic        rx_update_enable_q;
  logic [14:0] rx_update_period_q;

  xcode_handshake_request u_rx_update (
    .clk         (core_clk),
    .rst_n       (core_rst_sync_n),
    .start       (rx_update_pending_q),
    .acknowledge (rx_update_acknowledge),
    .request     (rx_update_request),
    .idle        (rx_update_idle),
    .done        ()
  );

  assign rx_update_launch = rx_update_pending_q && rx_update_idle;

  // Remember a write until its handshake starts
  always_ff @(posedge core_clk or negedge core_rst_sync_n) begin
    if (!core_rst_sync_n) begin
      rx_update_pending_q <= 1'b0;
    end else if (control_write) begin
      rx_update_pending_q <= 1'b1;
    end else if (rx_update_launch) begin
      rx_update_pending_q <= 1'b0;
    end
  end

  // Hold the latest values from launch to acknowledge
  xcode_clock_gate u_rx_update_gate (
    .clk         (core_clk),
    .enable      (rx_update_launch),
    .test_enable (scan_en),
    .gated_clk   (rx_update_clk)
  );

  always_ff @(posedge rx_update_clk) begin
    rx_update_enable_q <= control_q[0];
    rx_update_period_q <= marker_period_q;
  end

  assign rx_update_enable = rx_update_enable_q;
  assign rx_update_period = rx_update_period_q;

  // Transmit shadow update
  logic tx_update_pending_q;
  logic tx_update_idle;
  logic tx_update_launch;
  logic tx_update_enable_q;

  xcode_handshake_request u_tx_update (
    .clk         (core_clk),
    .rst_n       (core_rst_sync_n),
    .start       (tx_update_pending_q),
    .acknowledge (tx_update_acknowledge),
    .request     (tx_update_request),
    .idle        (tx_update_idle),
    .done        ()
  );

  assign tx_update_launch = tx_update_pending_q && tx_update_idle;

  always_ff @(posedge core_clk or negedge core_rst_sync_n) begin
    if (!core_rst_sync_n) begin
      tx_update_pending_q <= 1'b0;
    end else if (control_write) begin
      tx_update_pending_q <= 1'b1;
    end else if (tx_update_launch) begin
      tx_update_pending_q <= 1'b0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (tx_update_launch) begin
      tx_update_enable_q <= control_q[1];
    end
  end

  assign tx_update_enable = tx_update_enable_q;

  // Latched alarms, set by their counters' events and cleared by writing 1
  // An event in the cycle of a clearing write wins, so that no event goes unseen.
  logic [3:0] alarms_q;
  logic [3:0] alarm_events;
  logic [3:0] alarms_cleared;

  assign alarm_events = {egress_error_block, ingress_parity_error, egress_align_loss, ingress_align_loss};
  assign alarms_cleared = (write_enable && select_q[SELECT_ALARMS]) ? write_data[3:0] : 4'd0;

  always_ff @(posedge core_clk or negedge core_rst_sync_n) begin
    if (!core_rst_sync_n) begin
      alarms_q <= '0;
    end else begin
      alarms_q <= alarm_events | (alarms_q & ~alarms_cleared);
    end
  end

  // Assemble the status word
  logic [31:0] status_value;

  assign status_value = {
    19'd0,
    tx_update_pending_q || tx_update_request,
    rx_update_pending_q || rx_update_request,
    tx_age_q[8] || tx_in_reset_core,
    rx_age_q[8] || rx_in_reset_core,
    tx_in_reset_core,
    rx_in_reset_core,
    tx_running_view,
    egress_aligned,
    ingress_aligned,
    rx_locked_view
  };

  // Revision from kept tie cells
  logic [7:0] revision;

  for (genvar bit_index = 0; bit_index < 8; bit_index++) begin : g_revision
    xcode_tie #(
      .VALUE (REVISION[bit_index])
    ) u_tie (
      .value (revision[bit_index])
    );
  end

  // Read through the registered select
  always_comb begin
    read_data = '0;
    if (select_q[SELECT_ID]) read_data |= {BLOCK_ID, revision};
    if (select_q[SELECT_CONTROL]) read_data |= {30'd0, control_q};
    if (select_q[SELECT_MARKER_PERIOD]) read_data |= {17'd0, marker_period_q};
    if (select_q[SELECT_DESKEW_MAX]) read_data |= {24'd0, deskew_max_q};
    if (select_q[SELECT_STATUS]) read_data |= status_value;
    if (select_q[SELECT_INGRESS_MAP]) read_data |= {16'd0, rx_lane_id_view, ingress_lane_map};
    if (select_q[SELECT_EGRESS_MAP]) read_data |= {22'd0, egress_position, egress_lane_map};
    if (select_q[SELECT_ACTIVE_CONFIG]) read_data |= {16'd0, rx_active_config_view};
    for (int lane = 0; lane < 4; lane++) begin
      if (select_q[SELECT_RX_ERRORS + lane]) read_data |= {rx_sync_errors_view[16*lane +: 16], rx_bip_errors_view[16*lane +: 16]};
    end
    if (select_q[SELECT_LOCK_LOSSES]) read_data |= rx_lock_losses_view;
    if (select_q[SELECT_INGRESS_EVENTS]) read_data |= {ingress_parity_errors_q, ingress_align_losses_q};
    if (select_q[SELECT_INGRESS_RECORDS]) read_data |= ingress_records_q;
    if (select_q[SELECT_EGRESS_EVENTS]) read_data |= {egress_error_blocks_q, egress_align_losses_q};
    if (select_q[SELECT_EGRESS_RECORDS]) read_data |= egress_records_q;
    if (select_q[SELECT_UNDERFLOWS]) read_data |= {16'd0, tx_underflows_view};
    if (select_q[SELECT_ALARMS]) read_data |= {28'd0, alarms_q};
  end

endmodule
