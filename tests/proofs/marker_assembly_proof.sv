// Assembly proof of survivor 23
//
// Two copies of u_assembly, the design's and the one behind the copy with the survivor, take inputs that keep the
// beat rules, which the descrambler proof shows at the same ports, from a reset onwards in the functional mode.
// The copies must agree in every step on slots_valid, slots_record and slots_start, on slots_lane_map and
// slots_position with a record, on slots with a data block and on the upper half of slots in the cycle after,
// which is where u_compact of either width reads them.

module marker_assembly_proof (
  input logic         core_clk,
  input logic         core_rst_sync_n,
  input logic         scan_en,
  input logic         ingress_hold,
  input logic         design_abort,
  input logic         fault_abort,
  input logic         design_beat_valid,
  input logic         fault_beat_valid,
  input logic [263:0] design_beat_blocks,
  input logic [263:0] fault_beat_blocks,
  input logic         design_record_valid,
  input logic         fault_record_valid,
  input logic         design_record_start,
  input logic         fault_record_start,
  input logic [7:0]   design_record_lane_map,
  input logic [7:0]   fault_record_lane_map,
  input logic [1:0]   design_record_position,
  input logic [1:0]   fault_record_position
);

  logic          design_valid, fault_valid;
  logic [1055:0] design_slots, fault_slots;
  logic          design_slots_record, fault_slots_record;
  logic          design_start, fault_start;
  logic [7:0]    design_lane_map, fault_lane_map;
  logic [1:0]    design_position, fault_position;

  xcode_assembly u_design (
    .core_clk, .core_rst_sync_n, .scan_en, .ingress_hold, .ingress_abort (design_abort),
    .beat_valid (design_beat_valid), .beat_blocks (design_beat_blocks), .record_valid (design_record_valid),
    .record_start (design_record_start), .record_lane_map (design_record_lane_map),
    .record_position (design_record_position),
    .slots_valid (design_valid), .slots (design_slots), .slots_record (design_slots_record),
    .slots_start (design_start), .slots_lane_map (design_lane_map), .slots_position (design_position)
  );

  xcode_assembly u_fault (
    .core_clk, .core_rst_sync_n, .scan_en, .ingress_hold, .ingress_abort (fault_abort),
    .beat_valid (fault_beat_valid), .beat_blocks (fault_beat_blocks), .record_valid (fault_record_valid),
    .record_start (fault_record_start), .record_lane_map (fault_record_lane_map),
    .record_position (fault_record_position),
    .slots_valid (fault_valid), .slots (fault_slots), .slots_record (fault_slots_record),
    .slots_start (fault_start), .slots_lane_map (fault_lane_map), .slots_position (fault_position)
  );

  // Take the beat rules as given
  marker_beat_rules u_beat_rules (
    .design_abort, .fault_abort, .design_beat_valid, .fault_beat_valid, .design_beat_blocks, .fault_beat_blocks,
    .design_record_valid, .fault_record_valid, .design_record_start, .fault_record_start, .design_record_lane_map,
    .fault_record_lane_map, .design_record_position, .fault_record_position
  );

  // Follow the upper half that u_compact reads a cycle late
  // With COMPACT_BLOCKS = 8, u_compact reads slots 8 to 15 in the cycle after the data block, as long as no abort
  // came between.
  logic late_half_q;

  always_ff @(posedge core_clk or negedge core_rst_sync_n) begin
    if (!core_rst_sync_n) begin
      late_half_q <= 1'b0;
    end else if (design_abort) begin
      late_half_q <= 1'b0;
    end else if (!ingress_hold) begin
      late_half_q <= design_valid && !design_slots_record;
    end
  end

  // Start in reset, in the functional mode
  logic first = 1'b1;
  always_ff @(posedge core_clk) first <= 1'b0;

  always_comb begin
    assume (!scan_en);
    if (first) assume (!core_rst_sync_n);
    if (!first) begin
      assert (design_valid == fault_valid);
      assert (design_slots_record == fault_slots_record);
      assert (design_start == fault_start);
      if (design_valid && design_slots_record) begin
        assert (design_lane_map == fault_lane_map);
        assert (design_position == fault_position);
      end
      if (design_valid && !design_slots_record) assert (design_slots == fault_slots);
      if (late_half_q) assert (design_slots[1055:528] == fault_slots[1055:528]);
    end
  end

endmodule
