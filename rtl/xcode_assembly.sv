// Slot assembly

module xcode_assembly (
  input  logic          core_clk,
  input  logic          core_rst_sync_n,
  input  logic          scan_en,
  input  logic          ingress_hold,
  input  logic          ingress_abort,
  input  logic          beat_valid,
  input  logic [263:0]  beat_blocks,
  input  logic          record_valid,
  input  logic          record_start,
  input  logic [7:0]    record_lane_map,
  input  logic [1:0]    record_position,
  output logic          slots_valid,
  output logic [1055:0] slots,
  output logic          slots_record,
  output logic          slots_start,
  output logic [7:0]    slots_lane_map,
  output logic [1:0]    slots_position
);

  logic       advance;
  logic [1:0] beat_count_q;
  logic       slots_valid_q;
  logic       slots_record_q;
  logic       slots_start_q;
  logic [7:0] lane_map_q;
  logic [1:0] position_q;

  assign advance = !ingress_hold;

  // Write each beat into its four slots
  // Slots are filled in place, and slots 0 to 3 change on the first beat after a data block goes out.
  for (genvar k = 0; k < 4; k++) begin : g_beat
    logic         beat_load;
    logic         beat_clk;
    logic [263:0] beat_q;

    assign beat_load = advance && beat_valid && beat_count_q == 2'(k);

    xcode_clock_gate u_beat_gate (
      .clk         (core_clk),
      .enable      (beat_load),
      .test_enable (scan_en),
      .gated_clk   (beat_clk)
    );

    // Hold the inputs of the beats that are not loaded at 0, since the blocks move in nearly every cycle
    always_ff @(posedge beat_clk) begin
      beat_q <= beat_blocks & {264{beat_load}};
    end

    assign slots[264*k +: 264] = beat_q;
  end

  // Count beats, restarting at each stream
  always_ff @(posedge core_clk or negedge core_rst_sync_n) begin
    if (!core_rst_sync_n) begin
      beat_count_q <= 2'd0;
    end else if (ingress_abort) begin
      beat_count_q <= 2'd0;
    end else if (advance) begin
      if (record_valid && record_start) begin
        beat_count_q <= 2'd0;
      end else if (beat_valid) begin
        beat_count_q <= beat_count_q + 2'd1;
      end
    end
  end

  // Offer full slots or a record
  always_ff @(posedge core_clk or negedge core_rst_sync_n) begin
    if (!core_rst_sync_n) begin
      slots_valid_q  <= 1'b0;
      slots_record_q <= 1'b0;
      slots_start_q  <= 1'b0;
    end else if (ingress_abort) begin
      slots_valid_q  <= 1'b0;
    end else if (advance) begin
      slots_valid_q  <= record_valid || (beat_valid && beat_count_q == 2'd3);
      slots_record_q <= record_valid;
      slots_start_q  <= record_valid && record_start;
    end
  end

  always_ff @(posedge core_clk) begin
    if (advance && record_valid) begin
      lane_map_q <= record_lane_map;
      position_q <= record_position;
    end
  end

  assign slots_valid    = slots_valid_q;
  assign slots_record   = slots_record_q;
  assign slots_start    = slots_start_q;
  assign slots_lane_map = lane_map_q;
  assign slots_position = position_q;

endmodule
