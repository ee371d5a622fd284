// Handshake responder

module xcode_handshake_response (
  input  logic clk,
  input  logic rst_n,
  input  logic request,
  output logic acknowledge,
  output logic take
);

  logic request_sync;
  logic acknowledge_q;

  xcode_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_request_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (request),
    .sync_out (request_sync)
  );

  // Take once per request
  assign take = request_sync && !acknowledge_q;

  // Follow the request level
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acknowledge_q <= 1'b0;
    end else begin
      acknowledge_q <= request_sync;
    end
  end

  assign acknowledge = acknowledge_q;

endmodule
