// Descrambler proof of survivor 23
//
// Two copies of u_crossbar, u_marker_remove and u_descrambler, wired as in xcode.sv, the design's and one whose
// u_marker_remove passes a beat with a marker fault to u_descrambler, take the same inputs from a reset onwards
// in the functional mode. The inputs from u_deskew_read keep the stream rules, which the stream proof shows at its
// ports. The copies must agree in every step on every output of the three units that leaves the group for a unit
// other than u_assembly, and keep the beat rules at the ports to u_assembly.

module marker_descrambler_proof (
  input logic         core_clk,
  input logic         core_rst_sync_n,
  input logic         scan_mode,
  input logic         scan_en,
  input logic         ingress_hold,
  input logic         ingress_aligned,
  input logic [7:0]   ingress_lane_map,
  input logic         capture_beat,
  input logic         capture_marker_predicted,
  input logic         capture_record,
  input logic         capture_record_start,
  input logic [1:0]   capture_record_position,
  input logic [263:0] capture_blocks,
  input logic [3:0]   capture_markers,
  input logic [35:0]  capture_parity,
  input logic [3:0]   rx_locked_core,
  input logic         rx_in_reset_core
);

  // Reset stages of the units
  logic reset_n_deskew_read;
  logic reset_n_crossbar;
  logic reset_n_marker_remove;
  logic reset_n_descrambler;

  xcode_reset_stage u_reset_deskew_read (
    .clk (core_clk), .rst_n (core_rst_sync_n), .scan_mode, .stage_rst_n (reset_n_deskew_read)
  );

  xcode_reset_stage u_reset_crossbar (
    .clk (core_clk), .rst_n (core_rst_sync_n), .scan_mode, .stage_rst_n (reset_n_crossbar)
  );

  xcode_reset_stage u_reset_marker_remove (
    .clk (core_clk), .rst_n (core_rst_sync_n), .scan_mode, .stage_rst_n (reset_n_marker_remove)
  );

  xcode_reset_stage u_reset_descrambler (
    .clk (core_clk), .rst_n (core_rst_sync_n), .scan_mode, .stage_rst_n (reset_n_descrambler)
  );

  // Both copies of the group
  logic         design_abort, fault_abort;
  logic         design_align_loss, fault_align_loss;
  logic         design_parity_error, fault_parity_error;
  logic         design_record, fault_record;
  logic         design_beat_valid, fault_beat_valid;
  logic [263:0] design_beat_blocks, fault_beat_blocks;
  logic         design_record_valid, fault_record_valid;
  logic         design_record_start, fault_record_start;
  logic [7:0]   design_record_lane_map, fault_record_lane_map;
  logic [1:0]   design_record_position, fault_record_position;

  marker_descrambler_group #(.FAULT (1'b0)) u_design (
    .core_clk, .reset_n_crossbar, .reset_n_marker_remove, .reset_n_descrambler, .scan_en, .ingress_hold,
    .ingress_aligned, .ingress_lane_map, .capture_beat, .capture_marker_predicted, .capture_record,
    .capture_record_start, .capture_record_position, .capture_blocks, .capture_markers, .capture_parity,
    .rx_locked_core, .rx_in_reset_core,
    .ingress_abort (design_abort), .ingress_align_loss (design_align_loss),
    .ingress_parity_error (design_parity_error), .ingress_record (design_record),
    .beat_valid (design_beat_valid), .beat_blocks (design_beat_blocks), .record_valid (design_record_valid),
    .record_start (design_record_start), .record_lane_map (design_record_lane_map),
    .record_position (design_record_position)
  );

  marker_descrambler_group #(.FAULT (1'b1)) u_fault (
    .core_clk, .reset_n_crossbar, .reset_n_marker_remove, .reset_n_descrambler, .scan_en, .ingress_hold,
    .ingress_aligned, .ingress_lane_map, .capture_beat, .capture_marker_predicted, .capture_record,
    .capture_record_start, .capture_record_position, .capture_blocks, .capture_markers, .capture_parity,
    .rx_locked_core, .rx_in_reset_core,
    .ingress_abort (fault_abort), .ingress_align_loss (fault_align_loss),
    .ingress_parity_error (fault_parity_error), .ingress_record (fault_record),
    .beat_valid (fault_beat_valid), .beat_blocks (fault_beat_blocks), .record_valid (fault_record_valid),
    .record_start (fault_record_start), .record_lane_map (fault_record_lane_map),
    .record_position (fault_record_position)
  );

  // Take the stream rules as given
  // The rules see the design copy's abort. The beat rules hold the two aborts equal, so up to the first step
  // where they differ the other copy's u_deskew_read would have seen the same inputs.
  marker_stream_rules u_stream_rules (
    .core_clk, .core_rst_sync_n (reset_n_deskew_read), .ingress_hold, .ingress_abort (design_abort), .capture_beat,
    .capture_record, .capture_record_start, .ingress_aligned
  );

  // Check the beat rules
  marker_beat_rules u_beat_rules (
    .design_abort, .fault_abort, .design_beat_valid, .fault_beat_valid, .design_beat_blocks, .fault_beat_blocks,
    .design_record_valid, .fault_record_valid, .design_record_start, .fault_record_start, .design_record_lane_map,
    .fault_record_lane_map, .design_record_position, .fault_record_position
  );

  // Start in reset, in the functional mode
  logic first = 1'b1;
  always_ff @(posedge core_clk) first <= 1'b0;

  always_comb begin
    assume (!scan_en && !scan_mode);
    if (first) assume (!core_rst_sync_n);
    if (!first) begin
      assert (design_align_loss == fault_align_loss);
      assert (design_parity_error == fault_parity_error);
      assert (design_record == fault_record);
    end
  end

endmodule

// One copy of the group, wired as in xcode.sv
module marker_descrambler_group #(
  parameter bit FAULT = 1'b0
) (
  input  logic         core_clk,
  input  logic         reset_n_crossbar,
  input  logic         reset_n_marker_remove,
  input  logic         reset_n_descrambler,
  input  logic         scan_en,
  input  logic         ingress_hold,
  input  logic         ingress_aligned,
  input  logic [7:0]   ingress_lane_map,
  input  logic         capture_beat,
  input  logic         capture_marker_predicted,
  input  logic         capture_record,
  input  logic         capture_record_start,
  input  logic [1:0]   capture_record_position,
  input  logic [263:0] capture_blocks,
  input  logic [3:0]   capture_markers,
  input  logic [35:0]  capture_parity,
  input  logic [3:0]   rx_locked_core,
  input  logic         rx_in_reset_core,
  output logic         ingress_abort,
  output logic         ingress_align_loss,
  output logic         ingress_parity_error,
  output logic         ingress_record,
  output logic         beat_valid,
  output logic [263:0] beat_blocks,
  output logic         record_valid,
  output logic         record_start,
  output logic [7:0]   record_lane_map,
  output logic [1:0]   record_position
);

  logic         logical_beat_valid;
  logic         logical_marker_predicted;
  logic [263:0] logical_blocks;
  logic [3:0]   logical_markers;
  logic         logical_record_valid;
  logic         logical_record_start;
  logic [1:0]   logical_record_position;
  logic         scrambled_beat_valid;
  logic [263:0] scrambled_beat_blocks;
  logic         scrambled_record_valid;
  logic         scrambled_record_start;
  logic [1:0]   scrambled_record_position;

  xcode_lane_crossbar u_crossbar (
    .core_clk                 (core_clk),
    .core_rst_sync_n          (reset_n_crossbar),
    .scan_en                  (scan_en),
    .ingress_hold             (ingress_hold),
    .ingress_abort            (ingress_abort),
    .ingress_lane_map         (ingress_lane_map),
    .capture_beat             (capture_beat),
    .capture_marker_predicted (capture_marker_predicted),
    .capture_record           (capture_record),
    .capture_record_start     (capture_record_start),
    .capture_record_position  (capture_record_position),
    .capture_blocks           (capture_blocks),
    .capture_markers          (capture_markers),
    .capture_parity           (capture_parity),
    .ingress_parity_error     (ingress_parity_error),
    .logical_beat_valid       (logical_beat_valid),
    .logical_marker_predicted (logical_marker_predicted),
    .logical_blocks           (logical_blocks),
    .logical_markers          (logical_markers),
    .logical_record_valid     (logical_record_valid),
    .logical_record_start     (logical_record_start),
    .logical_record_position  (logical_record_position)
  );

  if (FAULT) begin : g_fault
    xcode_marker_remove_fault u_marker_remove (
      .core_clk                  (core_clk),
      .core_rst_sync_n           (reset_n_marker_remove),
      .ingress_aligned           (ingress_aligned),
      .rx_locked_core            (rx_locked_core),
      .rx_in_reset_core          (rx_in_reset_core),
      .logical_beat_valid        (logical_beat_valid),
      .logical_marker_predicted  (logical_marker_predicted),
      .logical_blocks            (logical_blocks),
      .logical_markers           (logical_markers),
      .logical_record_valid      (logical_record_valid),
      .logical_record_start      (logical_record_start),
      .logical_record_position   (logical_record_position),
      .ingress_abort             (ingress_abort),
      .ingress_align_loss        (ingress_align_loss),
      .scrambled_beat_valid      (scrambled_beat_valid),
      .scrambled_beat_blocks     (scrambled_beat_blocks),
      .scrambled_record_valid    (scrambled_record_valid),
      .scrambled_record_start    (scrambled_record_start),
      .scrambled_record_position (scrambled_record_position)
    );
  end else begin : g_design
    xcode_marker_remove u_marker_remove (
      .core_clk                  (core_clk),
      .core_rst_sync_n           (reset_n_marker_remove),
      .ingress_aligned           (ingress_aligned),
      .rx_locked_core            (rx_locked_core),
      .rx_in_reset_core          (rx_in_reset_core),
      .logical_beat_valid        (logical_beat_valid),
      .logical_marker_predicted  (logical_marker_predicted),
      .logical_blocks            (logical_blocks),
      .logical_markers           (logical_markers),
      .logical_record_valid      (logical_record_valid),
      .logical_record_start      (logical_record_start),
      .logical_record_position   (logical_record_position),
      .ingress_abort             (ingress_abort),
      .ingress_align_loss        (ingress_align_loss),
      .scrambled_beat_valid      (scrambled_beat_valid),
      .scrambled_beat_blocks     (scrambled_beat_blocks),
      .scrambled_record_valid    (scrambled_record_valid),
      .scrambled_record_start    (scrambled_record_start),
      .scrambled_record_position (scrambled_record_position)
    );
  end

  xcode_descrambler u_descrambler (
    .core_clk                  (core_clk),
    .core_rst_sync_n           (reset_n_descrambler),
    .scan_en                   (scan_en),
    .ingress_hold              (ingress_hold),
    .ingress_abort             (ingress_abort),
    .ingress_lane_map          (ingress_lane_map),
    .scrambled_beat_valid      (scrambled_beat_valid),
    .scrambled_beat_blocks     (scrambled_beat_blocks),
    .scrambled_record_valid    (scrambled_record_valid),
    .scrambled_record_start    (scrambled_record_start),
    .scrambled_record_position (scrambled_record_position),
    .beat_valid                (beat_valid),
    .beat_blocks               (beat_blocks),
    .record_valid              (record_valid),
    .record_start              (record_start),
    .record_lane_map           (record_lane_map),
    .record_position           (record_position),
    .ingress_record            (ingress_record)
  );

endmodule
