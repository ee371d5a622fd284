// Stream rules of the deskew read
//
// A stream runs from a reset or an abort to the next abort. At the ports of u_deskew_read:
//   1. a beat stands at the capture registers only while ingress_aligned is 1;
//   2. ingress_aligned falls only after a cycle with ingress_abort, or in a reset;
//   3. no beat stands at the capture registers before the crossbar has taken a record with
//      capture_record_start from them in the same stream, that is in a cycle with capture_record,
//      capture_record_start, no ingress_hold and no ingress_abort.
// The stream proof asserts the rules; the descrambler proof reads the same module with its
// assertions turned into assumptions.

module marker_stream_rules (
  input logic core_clk,
  input logic core_rst_sync_n,
  input logic ingress_hold,
  input logic ingress_abort,
  input logic capture_beat,
  input logic capture_record,
  input logic capture_record_start,
  input logic ingress_aligned
);

  logic opened_q;
  logic kept_q;

  // Follow the stream
  always_ff @(posedge core_clk or negedge core_rst_sync_n) begin
    if (!core_rst_sync_n) begin
      opened_q <= 1'b0;
      kept_q   <= 1'b0;
    end else begin
      opened_q <= ~ingress_abort & (opened_q | (~ingress_hold & capture_record & capture_record_start));
      kept_q   <= ~ingress_abort & ingress_aligned;
    end
  end

  always_comb begin
    assert (!capture_beat || ingress_aligned);
    assert (!kept_q || ingress_aligned);
    assert (!capture_beat || opened_q);
  end

endmodule
