// Proof that the slot record flag of u_assembly needs no reset: two copies of the unit, the design's and one whose
// slots_record_q is loaded as the design loads it but is never reset, take the same inputs from a reset onwards.
// The flag is read only together with slots_valid, so the copies must agree on slots_valid in every cycle and on
// slots_record in every cycle where slots_valid is 1.

module assembly_record_proof (
  input logic          core_clk,
  input logic          core_rst_sync_n,
  input logic          scan_en,
  input logic          ingress_hold,
  input logic          ingress_abort,
  input logic          beat_valid,
  input logic [263:0]  beat_blocks,
  input logic          record_valid,
  input logic          record_start,
  input logic [7:0]    record_lane_map,
  input logic [1:0]    record_position
);

  logic          design_valid, unreset_valid;
  logic          design_record, unreset_record;
  logic          design_start, unreset_start;
  logic [1055:0] design_slots, unreset_slots;
  logic [7:0]    design_lane_map, unreset_lane_map;
  logic [1:0]    design_position, unreset_position;

  xcode_assembly u_design (
    .core_clk, .core_rst_sync_n, .scan_en, .ingress_hold, .ingress_abort, .beat_valid, .beat_blocks,
    .record_valid, .record_start, .record_lane_map, .record_position,
    .slots_valid (design_valid), .slots (design_slots), .slots_record (design_record), .slots_start (design_start),
    .slots_lane_map (design_lane_map), .slots_position (design_position)
  );

  xcode_assembly_unreset u_unreset (
    .core_clk, .core_rst_sync_n, .scan_en, .ingress_hold, .ingress_abort, .beat_valid, .beat_blocks,
    .record_valid, .record_start, .record_lane_map, .record_position,
    .slots_valid (unreset_valid), .slots (unreset_slots), .slots_record (unreset_record), .slots_start (unreset_start),
    .slots_lane_map (unreset_lane_map), .slots_position (unreset_position)
  );

  // Start in reset
  logic first = 1'b1;
  always_ff @(posedge core_clk) first <= 1'b0;

  always_comb begin
    if (first) assume (!core_rst_sync_n);
    if (!first) begin
      assert (design_valid == unreset_valid);
      if (design_valid) assert (design_record == unreset_record);
    end
  end

endmodule

// The clock gates feed only the slot words, which the proof does not compare: a plain wire stands in for them
module xcode_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);
  assign gated_clk = clk;
endmodule
