// Transmit status and shadow

module xcode_tx_status (
  input  logic         tx_clk,
  input  logic         tx_rst_sync_n,
  input  logic         scan_en,

  input  logic         tx_underflow,
  input  logic         tx_running,
  output logic         tx_cfg_enable,

  input  logic         tx_update_request,
  output logic         tx_update_acknowledge,
  input  logic         tx_update_enable,

  input  logic         tx_snapshot_request,
  output logic         tx_snapshot_acknowledge,
  output logic [15:0]  tx_snapshot_underflows,
  output logic         tx_snapshot_running
);

  logic in_reset;

  // Open the counter gate during reset as well, because a simulation can start with the reset already low and the asynchronous reset then sees no edge
  assign in_reset = !tx_rst_sync_n;

  // Count underflows
  logic        underflow_clk;
  logic [15:0] underflows_q;

  xcode_clock_gate u_underflow_gate (
    .clk         (tx_clk),
    .enable      (tx_underflow || in_reset),
    .test_enable (scan_en),
    .gated_clk   (underflow_clk)
  );

  always_ff @(posedge underflow_clk or negedge tx_rst_sync_n) begin
    if (!tx_rst_sync_n) begin
      underflows_q <= '0;
    end else begin
      underflows_q <= underflows_q + 16'd1;
    end
  end

  // Load the shadow from the core
  logic update_take;
  logic cfg_enable_q;

  xcode_handshake_response u_update (
    .clk         (tx_clk),
    .rst_n       (tx_rst_sync_n),
    .request     (tx_update_request),
    .acknowledge (tx_update_acknowledge),
    .take        (update_take)
  );

  always_ff @(posedge tx_clk or negedge tx_rst_sync_n) begin
    if (!tx_rst_sync_n) begin
      cfg_enable_q <= 1'b1;
    end else if (update_take) begin
      cfg_enable_q <= tx_update_enable;
    end
  end

  assign tx_cfg_enable = cfg_enable_q;

  // Hold a snapshot for the core
  logic snapshot_take;
  logic snapshot_clk;

  xcode_handshake_response u_snapshot (
    .clk         (tx_clk),
    .rst_n       (tx_rst_sync_n),
    .request     (tx_snapshot_request),
    .acknowledge (tx_snapshot_acknowledge),
    .take        (snapshot_take)
  );

  xcode_clock_gate u_snapshot_gate (
    .clk         (tx_clk),
    .enable      (snapshot_take),
    .test_enable (scan_en),
    .gated_clk   (snapshot_clk)
  );

  always_ff @(posedge snapshot_clk) begin
    tx_snapshot_underflows <= underflows_q;
    tx_snapshot_running <= tx_running;
  end

endmodule
