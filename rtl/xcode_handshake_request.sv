// Handshake requester

module xcode_handshake_request (
  input  logic clk,
  input  logic rst_n,
  input  logic start,
  input  logic acknowledge,
  output logic request,
  output logic idle,
  output logic done
);

  logic acknowledge_sync;
  logic request_q;

  // Start from a high acknowledge so that no request is raised until the far side reads low
  xcode_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b1)
  ) u_acknowledge_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (acknowledge),
    .sync_out (acknowledge_sync)
  );

  // Decode the four phases
  assign idle = !request_q && !acknowledge_sync;
  assign done = request_q && acknowledge_sync;

  // Raise on start, drop on acknowledge
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_q <= 1'b0;
    end else if (start && idle) begin
      request_q <= 1'b1;
    end else if (done) begin
      request_q <= 1'b0;
    end
  end

  assign request = request_q;

endmodule
