// Reset synchronizer

module xcode_reset_sync (
  input  logic clk,
  input  logic async_rst_n,
  input  logic scan_mode,
  output logic sync_rst_n
);

  logic meta_q;
  logic sync_q;

  // Assert at once, release after two edges
  always_ff @(posedge clk or negedge async_rst_n) begin
    if (!async_rst_n) begin
      meta_q <= 1'b0;
      sync_q <= 1'b0;
    end else begin
      meta_q <= 1'b1;
      sync_q <= meta_q;
    end
  end

  // Let the reset port reach every register in test
  assign sync_rst_n = scan_mode ? async_rst_n : sync_q;

endmodule
