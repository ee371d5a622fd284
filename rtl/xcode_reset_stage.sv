// Local reset stage

module xcode_reset_stage (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,
  output logic stage_rst_n
);

  logic stage_q;

  // Assert at once, release one edge later
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_q <= 1'b0;
    end else begin
      stage_q <= 1'b1;
    end
  end

  // Let the reset port reach every register in test
  assign stage_rst_n = scan_mode ? rst_n : stage_q;

endmodule
