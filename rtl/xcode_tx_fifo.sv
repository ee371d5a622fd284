// Transmit lane FIFO

module xcode_tx_fifo (
  input  logic        core_clk,
  input  logic        scan_en,
  input  logic        lane_write,
  input  logic [65:0] lane_block,
  input  logic        lane_marker,
  input  logic [3:0]  fifo_write_ptr,

  input  logic        tx_clk,
  input  logic        tx_rst_sync_n,
  input  logic [3:0]  fifo_read_ptr,
  input  logic        fifo_read_send,
  output logic        fifo_head_marker,
  output logic [65:0] pcs_tx_lane_block,
  output logic        pcs_tx_lane_valid
);

  logic [66:0] entries [16];

  // Write one entry per beat
  generate
    for (genvar index = 0; index < 16; index++) begin : g_entry
      logic        entry_write;
      logic        entry_clk;
      logic [66:0] entry_q;

      assign entry_write = lane_write && fifo_write_ptr == 4'(index);

      xcode_clock_gate u_entry_gate (
        .clk         (core_clk),
        .enable      (entry_write),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      // Hold the inputs of the entries that are not written at 0
      // The block moves every cycle, and each of its edges would otherwise reach the master latch of all 16 entries.
      always_ff @(posedge entry_clk) begin
        entry_q <= {lane_marker, lane_block} & {67{entry_write}};
      end

      assign entries[index] = entry_q;
    end
  endgenerate

  // Read the head entry
  // The entry is stable here because the control reads it only once the synchronized write pointer has passed it.
  logic [66:0] head;

  assign head = entries[fifo_read_ptr];
  assign fifo_head_marker = head[66];

  // Drive the lane, and zeros while it does not send
  logic        valid_q;
  logic [65:0] block_q;
  logic        block_clk;

  xcode_clock_gate u_block_gate (
    .clk         (tx_clk),
    .enable      (fifo_read_send || valid_q),
    .test_enable (scan_en),
    .gated_clk   (block_clk)
  );

  always_ff @(posedge block_clk or negedge tx_rst_sync_n) begin
    if (!tx_rst_sync_n) begin
      block_q <= '0;
    end else begin
      block_q <= fifo_read_send ? head[65:0] : 66'd0;
    end
  end

  always_ff @(posedge tx_clk or negedge tx_rst_sync_n) begin
    if (!tx_rst_sync_n) begin
      valid_q <= 1'b0;
    end else begin
      valid_q <= fifo_read_send;
    end
  end

  assign pcs_tx_lane_block = block_q;
  assign pcs_tx_lane_valid = valid_q;

endmodule
