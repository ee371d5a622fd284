// Marker check and removal

module xcode_marker_remove (
  input  logic         core_clk,
  input  logic         core_rst_sync_n,
  input  logic         ingress_aligned,
  input  logic [3:0]   rx_locked_core,
  input  logic         rx_in_reset_core,
  input  logic         logical_beat_valid,
  input  logic         logical_marker_predicted,
  input  logic [263:0] logical_blocks,
  input  logic [3:0]   logical_markers,
  input  logic         logical_record_valid,
  input  logic         logical_record_start,
  input  logic [1:0]   logical_record_position,
  output logic         ingress_abort,
  output logic         ingress_align_loss,
  output logic         scrambled_beat_valid,
  output logic [263:0] scrambled_beat_blocks,
  output logic         scrambled_record_valid,
  output logic         scrambled_record_start,
  output logic [1:0]   scrambled_record_position
);

  logic marker_fault;
  logic abort_q;

  // Compare marker flags with the prediction
  assign marker_fault = logical_beat_valid & (logical_marker_predicted ? ~&logical_markers : |logical_markers);

  // Abort on a marker fault, a lock loss or a receive reset
  // The abort pulse is held off for one cycle after itself, because the faulty beat and the old alignment flag are still visible while it acts.
  always_ff @(posedge core_clk or negedge core_rst_sync_n) begin
    if (!core_rst_sync_n) begin
      abort_q <= 1'b0;
    end else begin
      abort_q <= ingress_aligned & ~abort_q & (marker_fault | ~&rx_locked_core | rx_in_reset_core);
    end
  end

  assign ingress_abort      = abort_q;
  assign ingress_align_loss = abort_q;

  // Drop marker beats and faulty beats
  assign scrambled_beat_valid      = logical_beat_valid & ~logical_marker_predicted & ~marker_fault;
  assign scrambled_beat_blocks     = logical_blocks;
  assign scrambled_record_valid    = logical_record_valid;
  assign scrambled_record_start    = logical_record_start;
  assign scrambled_record_position = logical_record_position;

endmodule
