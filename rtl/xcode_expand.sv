// Block expansion

module xcode_expand #(
  parameter int COMPACT_BLOCKS = 16
) (
  input  logic          core_clk,
  input  logic          core_rst_sync_n,
  input  logic          scan_en,
  input  logic          egress_stall,

  input  logic          egress_block_valid,
  input  logic [1026:0] egress_block_bits,
  output logic          egress_block_take,

  output logic          egress_slots_valid,
  output logic [1055:0] egress_slots,
  output logic          egress_slots_record,
  output logic          egress_slots_loss,
  output logic [1:0]    egress_slots_position,
  input  logic          egress_slots_take,
  input  logic          egress_slots_low_take,

  output logic          egress_abort,
  output logic          egress_align_loss,
  output logic [4:0]    egress_error_count,
  output logic          egress_record,
  output logic [7:0]    egress_lane_map,
  output logic [1:0]    egress_position,
  output logic          egress_aligned
);

  localparam bit ONE_PASS = COMPACT_BLOCKS == 16;

  logic         abort_q;
  logic         phase_q;
  logic         stage1_valid_q;
  logic         stage1_record_q;
  logic         stage1_loss_q;
  logic         stage1_half_q;
  logic [1:0]   stage1_position_q;
  logic         stage2_valid_q;
  logic         stage2_record_q;
  logic         stage2_loss_q;
  logic         stage2_half_q;
  logic [1:0]   stage2_position_q;
  logic         low_valid_q;
  logic         high_valid_q;
  logic         slots_record_q;
  logic         slots_loss_q;
  logic [1:0]   slots_position_q;

  logic         low_free;
  logic         high_free;
  logic         stage2_to_low;
  logic         stage2_to_high;
  logic         stage2_drain;
  logic         move;
  logic         block_record;
  logic         reserved_set;
  logic         entry_invalid;
  logic         entry_take;
  logic         last_entry;
  logic         block_lost;
  logic         half_lost;
  logic [4:0]   stage1_errors;
  logic [527:0] low_slots;
  logic [527:0] high_slots;

  // Read the record fields
  assign block_record = egress_block_bits[0];
  assign reserved_set = |egress_block_bits[1026:11];

  // Let the output banks go as the scrambler finishes them
  assign low_free = !low_valid_q || egress_slots_low_take;
  assign high_free = !high_valid_q || egress_slots_take;

  // Drain stage 2 into the bank it fills
  assign stage2_to_low = !stage2_record_q && (ONE_PASS || !stage2_half_q);
  assign stage2_to_high = ONE_PASS || !stage2_to_low;

  always_comb begin
    if (ONE_PASS) begin
      stage2_drain = high_free && (stage2_record_q || low_free);
    end else begin
      stage2_drain = stage2_to_low ? low_free : high_free;
    end
  end

  // Move the stages together
  assign move = !egress_stall && (!stage2_valid_q || stage2_drain);
  assign entry_take = move && egress_block_valid && !block_lost;
  assign last_entry = ONE_PASS || block_record || phase_q;

  // Drop the other half of an invalid block that is expanded in two passes, in the cycle after the invalid half
  // An invalid first half leaves its block in the gearbox, and an invalid second half leaves the first in stage 2.
  assign block_lost = !ONE_PASS && abort_q && phase_q;
  assign half_lost = !ONE_PASS && abort_q && stage2_valid_q && !stage2_record_q && !stage2_half_q;

  // Expand one or two halves per pass
  logic half_load;
  logic half_move;

  assign half_load = entry_take && !block_record;
  assign half_move = move && stage1_valid_q && !stage1_record_q;

  generate
    if (ONE_PASS) begin : g_two_halves
      logic       low_invalid;
      logic       high_invalid;
      logic [3:0] low_errors;
      logic [3:0] high_errors;

      xcode_expand_half u_half0 (
        .core_clk     (core_clk),
        .scan_en      (scan_en),
        .half_bits    (egress_block_bits[513:1]),
        .stage1_load  (half_load),
        .stage2_load  (half_move),
        .half_invalid (low_invalid),
        .half_errors  (low_errors),
        .half_slots   (low_slots)
      );

      xcode_expand_half u_half1 (
        .core_clk     (core_clk),
        .scan_en      (scan_en),
        .half_bits    (egress_block_bits[1026:514]),
        .stage1_load  (half_load),
        .stage2_load  (half_move),
        .half_invalid (high_invalid),
        .half_errors  (high_errors),
        .half_slots   (high_slots)
      );

      assign entry_invalid = block_record ? reserved_set : (low_invalid || high_invalid);
      assign stage1_errors = 5'(low_errors) + 5'(high_errors);
    end else begin : g_one_half
      logic       half_invalid;
      logic [3:0] half_errors;

      xcode_expand_half u_half (
        .core_clk     (core_clk),
        .scan_en      (scan_en),
        .half_bits    (phase_q ? egress_block_bits[1026:514] : egress_block_bits[513:1]),
        .stage1_load  (half_load),
        .stage2_load  (half_move),
        .half_invalid (half_invalid),
        .half_errors  (half_errors),
        .half_slots   (low_slots)
      );

      assign high_slots = low_slots;
      assign entry_invalid = block_record ? reserved_set : half_invalid;
      assign stage1_errors = 5'(half_errors);
    end
  endgenerate

  // Step the pipeline
  // An invalid block goes on as a loss entry behind the blocks ahead of it, so that the scrambler drops a record that
  // waits for a data block only when the loss reaches it.
  always_ff @(posedge core_clk or negedge core_rst_sync_n) begin
    if (!core_rst_sync_n) begin
      abort_q <= 1'b0;
      phase_q <= 1'b0;
      stage1_valid_q <= 1'b0;
      stage1_record_q <= 1'b0;
      stage1_loss_q <= 1'b0;
      stage1_half_q <= 1'b0;
      stage1_position_q <= '0;
      stage2_valid_q <= 1'b0;
      stage2_record_q <= 1'b0;
      stage2_loss_q <= 1'b0;
      stage2_half_q <= 1'b0;
      stage2_position_q <= '0;
      low_valid_q <= 1'b0;
      high_valid_q <= 1'b0;
      slots_record_q <= 1'b0;
      slots_loss_q <= 1'b0;
      slots_position_q <= '0;
    end else begin
      abort_q <= entry_take && entry_invalid;

      if (egress_slots_low_take) begin
        low_valid_q <= 1'b0;
      end
      if (egress_slots_take) begin
        high_valid_q <= 1'b0;
      end

      if (move) begin
        if (entry_take && !block_record) begin
          phase_q <= !last_entry;
        end
        stage1_valid_q <= entry_take;
        stage1_record_q <= block_record || entry_invalid;
        stage1_loss_q <= entry_invalid;
        stage1_half_q <= phase_q && !block_record;
        stage1_position_q <= egress_block_bits[10:9];

        stage2_valid_q <= stage1_valid_q;
        stage2_record_q <= stage1_record_q;
        stage2_loss_q <= stage1_loss_q;
        stage2_half_q <= stage1_half_q;
        stage2_position_q <= stage1_position_q;

        if (stage2_valid_q && stage2_to_low && !half_lost) begin
          low_valid_q <= 1'b1;
        end
        if (stage2_valid_q && stage2_to_high) begin
          high_valid_q <= 1'b1;
          slots_record_q <= stage2_record_q;
          slots_loss_q <= stage2_loss_q;
          slots_position_q <= stage2_position_q;
        end
      end else if (half_lost) begin
        stage2_valid_q <= 1'b0;
      end
      if (block_lost) begin
        phase_q <= 1'b0;
      end
    end
  end

  // Load the output banks
  logic low_load;
  logic high_load;
  logic low_clk;
  logic high_clk;
  logic [527:0] low_bank_q;
  logic [527:0] high_bank_q;

  assign low_load = move && stage2_valid_q && stage2_to_low;
  assign high_load = move && stage2_valid_q && stage2_to_high && !stage2_record_q;

  xcode_clock_gate u_low_gate (
    .clk         (core_clk),
    .enable      (low_load),
    .test_enable (scan_en),
    .gated_clk   (low_clk)
  );

  always_ff @(posedge low_clk) begin
    low_bank_q <= low_slots;
  end

  xcode_clock_gate u_high_gate (
    .clk         (core_clk),
    .enable      (high_load),
    .test_enable (scan_en),
    .gated_clk   (high_clk)
  );

  always_ff @(posedge high_clk) begin
    high_bank_q <= high_slots;
  end

  // Report records and alignment
  logic       record_q;
  logic       aligned_q;
  logic [7:0] lane_map_q;
  logic [1:0] position_q;
  logic       record_seen_q;
  logic       reserved_q;
  logic [9:0] record_fields_q;

  always_ff @(posedge core_clk or negedge core_rst_sync_n) begin
    if (!core_rst_sync_n) begin
      record_q <= 1'b0;
      aligned_q <= 1'b0;
      lane_map_q <= '0;
      position_q <= '0;
      record_seen_q <= 1'b0;
      reserved_q <= 1'b0;
      record_fields_q <= '0;
    end else begin
      // Report a record a cycle after it is taken, because the check of its reserved bits is a 1,016-input OR
      record_seen_q <= entry_take && block_record;
      reserved_q <= reserved_set;
      if (entry_take && block_record) begin
        record_fields_q <= egress_block_bits[10:1];
      end
      record_q <= record_seen_q && !reserved_q;
      if (abort_q) begin
        aligned_q <= 1'b0;
      end else if (entry_take && !entry_invalid) begin
        aligned_q <= 1'b1;
      end
      if (record_seen_q && !reserved_q) begin
        lane_map_q <= record_fields_q[7:0];
        position_q <= record_fields_q[9:8];
      end
    end
  end

  // Count the code-15 slots of each pass
  logic [4:0] error_count_q;

  generate
    if (ONE_PASS) begin : g_count_now
      always_ff @(posedge core_clk or negedge core_rst_sync_n) begin
        if (!core_rst_sync_n) begin
          error_count_q <= '0;
        end else begin
          error_count_q <= half_move ? stage1_errors : 5'd0;
        end
      end
    end else begin : g_count_late
      // Count a cycle late, so that the first half of an invalid block is left out
      logic [4:0] pass_errors_q;

      always_ff @(posedge core_clk or negedge core_rst_sync_n) begin
        if (!core_rst_sync_n) begin
          pass_errors_q <= '0;
          error_count_q <= '0;
        end else begin
          pass_errors_q <= half_move ? stage1_errors : 5'd0;
          error_count_q <= half_lost ? 5'd0 : pass_errors_q;
        end
      end
    end
  endgenerate

  assign egress_block_take = entry_take && last_entry || block_lost;
  assign egress_slots_valid = high_valid_q;
  assign egress_slots = {high_bank_q, low_bank_q};
  assign egress_slots_record = slots_record_q;
  assign egress_slots_loss = slots_loss_q;
  assign egress_slots_position = slots_position_q;
  assign egress_abort = abort_q;
  assign egress_align_loss = abort_q;
  assign egress_error_count = error_count_q;
  assign egress_record = record_q;
  assign egress_lane_map = lane_map_q;
  assign egress_position = position_q;
  assign egress_aligned = aligned_q;

endmodule
