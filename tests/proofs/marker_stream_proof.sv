// Stream proof of the deskew read
//
// Every input of u_deskew_read is free from a reset onwards, on the core clock, and its ports must keep
// the stream rules in every step.

module marker_stream_proof (
  input logic        core_clk,
  input logic        core_rst_sync_n,
  input logic        ingress_hold,
  input logic        ingress_abort,
  input logic [7:0]  deskew_max,
  input logic [14:0] active_period,
  input logic        active_period_valid,
  input logic [3:0]  rx_locked_core,
  input logic [7:0]  rx_lane_id_core,
  input logic [35:0] read_entries,
  input logic [3:0]  capture_markers
);

  logic [3:0] read_request;
  logic [3:0] read_rewind;
  logic       capture_beat;
  logic       capture_marker_predicted;
  logic       capture_record;
  logic       capture_record_start;
  logic [1:0] capture_record_position;
  logic       ingress_aligned;
  logic [7:0] ingress_lane_map;

  xcode_deskew_read u_deskew_read (
    .core_clk, .core_rst_sync_n, .ingress_hold, .ingress_abort, .deskew_max, .active_period,
    .active_period_valid, .rx_locked_core, .rx_lane_id_core, .read_entries, .capture_markers,
    .read_request, .read_rewind, .capture_beat, .capture_marker_predicted, .capture_record,
    .capture_record_start, .capture_record_position, .ingress_aligned, .ingress_lane_map
  );

  marker_stream_rules u_rules (
    .core_clk, .core_rst_sync_n, .ingress_hold, .ingress_abort, .capture_beat, .capture_record,
    .capture_record_start, .ingress_aligned
  );

  // Start in reset
  logic first = 1'b1;
  always_ff @(posedge core_clk) first <= 1'b0;

  always_comb begin
    if (first) assume (!core_rst_sync_n);
  end

endmodule
