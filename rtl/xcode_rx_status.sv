// Receive status and shadow

module xcode_rx_status (
  input  logic         rx_clk,
  input  logic         rx_rst_sync_n,
  input  logic         scan_en,

  input  logic [3:0]   rx_locked,
  input  logic [7:0]   rx_lane_id,
  input  logic [3:0]   rx_bip_error,
  input  logic [3:0]   rx_sync_error,
  input  logic [3:0]   rx_lock_loss,

  output logic         rx_cfg_enable,
  output logic [14:0]  rx_cfg_period,

  input  logic         rx_update_request,
  output logic         rx_update_acknowledge,
  input  logic         rx_update_enable,
  input  logic [14:0]  rx_update_period,

  input  logic         rx_snapshot_request,
  output logic         rx_snapshot_acknowledge,
  output logic [63:0]  rx_snapshot_bip_errors,
  output logic [63:0]  rx_snapshot_sync_errors,
  output logic [31:0]  rx_snapshot_lock_losses,
  output logic [3:0]   rx_snapshot_locked,
  output logic [7:0]   rx_snapshot_lane_id,
  output logic         rx_snapshot_enable,
  output logic [14:0]  rx_snapshot_period
);

  logic [63:0] bip_errors;
  logic [63:0] sync_errors;
  logic [31:0] lock_losses;
  logic        in_reset;

  // Open the gates of reset banks during reset as well, because a simulation can start with the reset already low and the asynchronous reset then sees no edge
  assign in_reset = !rx_rst_sync_n;

  // Count lane events
  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    logic        bip_clk;
    logic        sync_clk;
    logic [15:0] bip_errors_q;
    logic [15:0] sync_errors_q;
    logic [7:0]  lock_losses_q;

    xcode_clock_gate u_bip_gate (
      .clk         (rx_clk),
      .enable      (rx_bip_error[lane] || in_reset),
      .test_enable (scan_en),
      .gated_clk   (bip_clk)
    );

    always_ff @(posedge bip_clk or negedge rx_rst_sync_n) begin
      if (!rx_rst_sync_n) begin
        bip_errors_q <= '0;
      end else begin
        bip_errors_q <= bip_errors_q + 16'd1;
      end
    end

    xcode_clock_gate u_sync_gate (
      .clk         (rx_clk),
      .enable      (rx_sync_error[lane] || in_reset),
      .test_enable (scan_en),
      .gated_clk   (sync_clk)
    );

    always_ff @(posedge sync_clk or negedge rx_rst_sync_n) begin
      if (!rx_rst_sync_n) begin
        sync_errors_q <= '0;
      end else begin
        sync_errors_q <= sync_errors_q + 16'd1;
      end
    end

    always_ff @(posedge rx_clk or negedge rx_rst_sync_n) begin
      if (!rx_rst_sync_n) begin
        lock_losses_q <= '0;
      end else if (rx_lock_loss[lane]) begin
        lock_losses_q <= lock_losses_q + 8'd1;
      end
    end

    assign bip_errors[16*lane +: 16] = bip_errors_q;
    assign sync_errors[16*lane +: 16] = sync_errors_q;
    assign lock_losses[8*lane +: 8] = lock_losses_q;
  end

  // Load the shadow from the core
  logic        update_take;
  logic        shadow_clk;
  logic        cfg_enable_q;
  logic [14:0] cfg_period_q;

  xcode_handshake_response u_update (
    .clk         (rx_clk),
    .rst_n       (rx_rst_sync_n),
    .request     (rx_update_request),
    .acknowledge (rx_update_acknowledge),
    .take        (update_take)
  );

  xcode_clock_gate u_shadow_gate (
    .clk         (rx_clk),
    .enable      (update_take || in_reset),
    .test_enable (scan_en),
    .gated_clk   (shadow_clk)
  );

  always_ff @(posedge shadow_clk or negedge rx_rst_sync_n) begin
    if (!rx_rst_sync_n) begin
      cfg_enable_q <= 1'b1;
      cfg_period_q <= 15'd16384;
    end else begin
      cfg_enable_q <= rx_update_enable;
      cfg_period_q <= rx_update_period;
    end
  end

  assign rx_cfg_enable = cfg_enable_q;
  assign rx_cfg_period = cfg_period_q;

  // Hold a snapshot for the core
  logic snapshot_take;
  logic snapshot_clk;

  xcode_handshake_response u_snapshot (
    .clk         (rx_clk),
    .rst_n       (rx_rst_sync_n),
    .request     (rx_snapshot_request),
    .acknowledge (rx_snapshot_acknowledge),
    .take        (snapshot_take)
  );

  xcode_clock_gate u_snapshot_gate (
    .clk         (rx_clk),
    .enable      (snapshot_take),
    .test_enable (scan_en),
    .gated_clk   (snapshot_clk)
  );

  always_ff @(posedge snapshot_clk) begin
    rx_snapshot_bip_errors <= bip_errors;
    rx_snapshot_sync_errors <= sync_errors;
    rx_snapshot_lock_losses <= lock_losses;
    rx_snapshot_locked <= rx_locked;
    rx_snapshot_lane_id <= rx_lane_id;
    rx_snapshot_enable <= cfg_enable_q;
    rx_snapshot_period <= cfg_period_q;
  end

endmodule
