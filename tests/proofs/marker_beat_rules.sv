// Beat rules between two descrambler copies
//
// At the ports from u_descrambler and u_marker_remove to u_assembly, between the design's copy and the copy with
// the survivor:
//   1. the aborts are equal;
//   2. a beat of the design's copy is a beat of the other copy, with the same bits;
//   3. a beat of the other copy alone stands only beside an abort;
//   4. both copies give a record in the same steps, with the same start flag, lane map and position.
// The descrambler proof asserts the rules; the assembly proof reads the same module with its assertions turned
// into assumptions.

module marker_beat_rules (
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

  always_comb begin
    assert (design_abort == fault_abort);
    assert (!design_beat_valid || fault_beat_valid);
    assert (design_beat_valid || !fault_beat_valid || design_abort);
    assert (!design_beat_valid || design_beat_blocks == fault_beat_blocks);
    assert (design_record_valid == fault_record_valid);
    if (design_record_valid) begin
      assert (design_record_start == fault_record_start);
      assert (design_record_lane_map == fault_record_lane_map);
      assert (design_record_position == fault_record_position);
    end
  end

endmodule
