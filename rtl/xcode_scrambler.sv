// Egress scrambler

module xcode_scrambler (
  input  logic          core_clk,
  input  logic          core_rst_sync_n,
  input  logic          scan_en,
  input  logic          egress_stall,

  input  logic          egress_slots_valid,
  input  logic [1055:0] egress_slots,
  input  logic          egress_slots_record,
  input  logic          egress_slots_loss,
  input  logic [1:0]    egress_slots_position,
  output logic          egress_slots_take,
  output logic          egress_slots_low_take,

  output logic          egress_beat_valid,
  output logic [263:0]  egress_beat_blocks,
  output logic          egress_beat_marker,
  input  logic          egress_beat_hold
);

  logic         beat_valid_q;
  logic         beat_marker_q;
  logic [263:0] beat_blocks_q;
  logic [1:0]   beat_index_q;
  logic         marker_due_q;
  logic [1:0]   marker_position_q;
  logic [57:0]  state_q;

  logic         advance;
  logic         record_take;
  logic         beat_load;

  // Serialize a data block, take a record at once
  assign advance = !egress_stall && !(beat_valid_q && egress_beat_hold);
  assign record_take = advance && egress_slots_valid && egress_slots_record;
  assign beat_load = advance && egress_slots_valid && !egress_slots_record;

  // Select the beat
  logic [263:0] beat_plain;

  assign beat_plain = egress_slots[264 * beat_index_q +: 264];

  // Scramble lane 0 to 3, payload bit 0 first
  // state_q[0] is the newest scrambled bit, so taps x^39 and x^58 are bits 38 and 57.
  logic [263:0] beat_scrambled;
  logic [57:0]  state_next;

  always_comb begin
    state_next = state_q;
    beat_scrambled = beat_plain;
    for (int lane = 0; lane < 4; lane++) begin
      for (int i = 0; i < 64; i++) begin
        beat_scrambled[66 * lane + 2 + i] = beat_plain[66 * lane + 2 + i] ^ state_next[38] ^ state_next[57];
        state_next = {state_next[56:0], beat_scrambled[66 * lane + 2 + i]};
      end
    end
  end

  // Follow the beat count and the marker of the next data block
  // A loss entry in place of a record drops the record that waits for its data block.
  always_ff @(posedge core_clk or negedge core_rst_sync_n) begin
    if (!core_rst_sync_n) begin
      beat_valid_q <= 1'b0;
      beat_marker_q <= 1'b0;
      beat_index_q <= '0;
      marker_due_q <= 1'b0;
      marker_position_q <= '0;
    end else if (advance) begin
      beat_valid_q <= beat_load;
      if (record_take) begin
        marker_due_q <= !egress_slots_loss;
        marker_position_q <= egress_slots_position;
      end
      if (beat_load) begin
        beat_marker_q <= marker_due_q && beat_index_q == marker_position_q;
        beat_index_q <= beat_index_q + 2'd1;
        if (beat_index_q == 2'd3) begin
          marker_due_q <= 1'b0;
        end
      end
    end
  end

  // Load the scrambled beat
  logic beat_clk;

  xcode_clock_gate u_beat_gate (
    .clk         (core_clk),
    .enable      (beat_load),
    .test_enable (scan_en),
    .gated_clk   (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat_blocks_q <= beat_scrambled;
  end

  // Advance the scrambler state
  // The state has a reset because the interface fixes an all-zero start after the core reset.
  logic state_clk;

  xcode_clock_gate u_state_gate (
    .clk         (core_clk),
    .enable      (beat_load),
    .test_enable (scan_en),
    .gated_clk   (state_clk)
  );

  always_ff @(posedge state_clk or negedge core_rst_sync_n) begin
    if (!core_rst_sync_n) begin
      state_q <= '0;
    end else begin
      state_q <= state_next;
    end
  end

  assign egress_slots_take = record_take || beat_load && beat_index_q == 2'd3;
  assign egress_slots_low_take = beat_load && beat_index_q == 2'd1;
  assign egress_beat_valid = beat_valid_q;
  assign egress_beat_blocks = beat_blocks_q;
  assign egress_beat_marker = beat_marker_q;

endmodule
