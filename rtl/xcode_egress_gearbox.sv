// Egress gearbox

module xcode_egress_gearbox (
  input  logic          core_clk,
  input  logic          core_rst_sync_n,
  input  logic          scan_en,
  input  logic          egress_stall,
  input  logic          egress_abort,

  input  logic          egress_word_valid,
  input  logic [255:0]  egress_word_data,
  input  logic          egress_word_start,
  input  logic          egress_start_pending,
  output logic          egress_word_take,
  output logic          line_in_resync,

  output logic          egress_block_valid,
  output logic [1026:0] egress_block_bits,
  input  logic          egress_block_take
);

  localparam int BLOCK_BITS = 1027;
  localparam int MERGE_BITS = BLOCK_BITS + 255;

  logic          resync_q;
  logic          request_q;
  logic          restart_kept_q;
  logic [10:0]   fill_q;
  logic          shift_valid_q;
  logic          shift_restart_q;
  logic          shift_emit_q;
  logic [2:0]    shift_slot_q;
  logic [255:0]  shift_word_q;
  logic [7:0]    shift_offset_q [4];
  logic [510:0]  shifted [4];
  logic [510:0]  shift_data;
  logic [1026:0] acc_q;
  logic          block_valid_q;
  logic [1026:0] block_q;

  logic          drop;
  logic          discard;
  logic          advance;
  logic          take;
  logic          keep;
  logic [10:0]   fill_start;
  logic          emit;
  logic [10:0]   fill_next;

  // Drop the stream on an abort, unless a start word has been kept since the invalid block was handed over
  // The abort comes a cycle after the expansion takes the block, and the gearbox may hold the new stream by then.
  assign drop = egress_abort && !restart_kept_q;
  assign discard = resync_q || drop;

  // Hold only when a completed block finds the block register full
  // The take of the expansion is left out here to keep it off the long path into the line input.
  assign advance = !egress_stall && !(shift_valid_q && shift_emit_q && block_valid_q);
  assign take = advance && egress_word_valid;
  assign keep = take && (!discard || egress_word_start);

  // Place the word in the block count
  assign fill_start = egress_word_start ? 11'd0 : fill_q;
  assign emit = fill_start >= 11'(BLOCK_BITS - 256);
  assign fill_next = emit ? fill_start - 11'(BLOCK_BITS - 256) : fill_start + 11'd256;

  // Follow alignment and the word position
  // A drop discards up to the next start word, but asks the demapper for one only if none has arrived yet.
  always_ff @(posedge core_clk or negedge core_rst_sync_n) begin
    if (!core_rst_sync_n) begin
      resync_q <= 1'b1;
      request_q <= 1'b1;
      fill_q <= '0;
      shift_valid_q <= 1'b0;
      shift_restart_q <= 1'b0;
      shift_emit_q <= 1'b0;
      shift_slot_q <= '0;
      block_valid_q <= 1'b0;
    end else begin
      if (egress_block_take) begin
        block_valid_q <= 1'b0;
      end
      if (drop) begin
        resync_q <= 1'b1;
        request_q <= !egress_start_pending;
        shift_valid_q <= 1'b0;
      end
      if (advance) begin
        if (take && egress_word_start) begin
          resync_q <= 1'b0;
          request_q <= 1'b0;
        end
        if (keep) begin
          fill_q <= fill_next;
          shift_restart_q <= egress_word_start;
          shift_emit_q <= emit;
          shift_slot_q <= fill_start[10:8];
        end
        shift_valid_q <= keep;
        if (shift_valid_q && shift_emit_q && !drop) begin
          block_valid_q <= 1'b1;
        end
      end
    end
  end

  // Keep the word with its bit offset
  logic shift_clk;

  xcode_clock_gate u_shift_gate (
    .clk         (core_clk),
    .enable      (keep),
    .test_enable (scan_en),
    .gated_clk   (shift_clk)
  );

  always_ff @(posedge shift_clk) begin
    shift_word_q   <= egress_word_data;
    shift_offset_q <= '{default: fill_start[7:0]};
  end

  // Shift the word to its bit offset
  // Each quarter of the shift takes its own copy of the offset, since one register cannot drive 511 muxes in time.
  // The word is kept unshifted, so that 256 registers rather than 511 take each word.
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      shifted[k] = {255'd0, shift_word_q} << shift_offset_q[k];
    end
    for (int i = 0; i < 511; i++) begin
      shift_data[i] = shifted[i / 128][i];
    end
  end

  // Merge the shifted word at its word slot
  logic [MERGE_BITS-1:0] placed;
  logic [MERGE_BITS-1:0] merged;

  always_comb begin
    placed = '0;
    for (int slot = 0; slot < 5; slot++) begin
      for (int bit_index = 0; bit_index < 511; bit_index++) begin
        if (256 * slot + bit_index < MERGE_BITS) begin
          placed[256 * slot + bit_index] = placed[256 * slot + bit_index]
            | ((shift_slot_q == 3'(slot)) & shift_data[bit_index]);
        end
      end
    end
  end

  // Start from an empty buffer on a start word
  // The buffer holds zeros above its fill level, so the merge is a plain OR.
  assign merged = {255'd0, shift_restart_q ? 1027'd0 : acc_q} | placed;

  // Keep the unfinished block
  logic          acc_load;
  logic [1026:0] acc_next;

  assign acc_load = advance && shift_valid_q;
  assign acc_next = shift_emit_q ? {772'd0, merged[MERGE_BITS-1:BLOCK_BITS]} : merged[BLOCK_BITS-1:0];

  // Clock only the slices that the word changes
  // A word lands in the slice of its slot and the next one. A restart or a completed block rewrites every slice.
  for (genvar slice = 0; slice < 5; slice++) begin : g_acc_slice
    localparam int LOW = 256 * slice;
    localparam int HIGH = slice == 4 ? BLOCK_BITS - 1 : 256 * slice + 255;

    logic slice_load;
    logic slice_clk;

    assign slice_load = acc_load && (shift_restart_q || shift_emit_q || shift_slot_q == 3'(slice) || shift_slot_q == 3'(slice - 1));

    xcode_clock_gate u_acc_gate (
      .clk         (core_clk),
      .enable      (slice_load),
      .test_enable (scan_en),
      .gated_clk   (slice_clk)
    );

    always_ff @(posedge slice_clk) begin
      acc_q[HIGH:LOW] <= acc_next[HIGH:LOW];
    end
  end

  // Hand over a completed block
  logic block_load;
  logic block_clk;

  assign block_load = acc_load && shift_emit_q;

  xcode_clock_gate u_block_gate (
    .clk         (core_clk),
    .enable      (block_load),
    .test_enable (scan_en),
    .gated_clk   (block_clk)
  );

  // Hold the inputs at 0 between blocks, since the merge moves with every word
  always_ff @(posedge block_clk) begin
    block_q <= merged[BLOCK_BITS-1:0] & {BLOCK_BITS{block_load}};
  end

  // Note a start word kept after the last word of the handed-over block
  always_ff @(posedge core_clk or negedge core_rst_sync_n) begin
    if (!core_rst_sync_n) begin
      restart_kept_q <= 1'b0;
    end else if (block_load) begin
      restart_kept_q <= keep && egress_word_start;
    end else if (keep && egress_word_start) begin
      restart_kept_q <= 1'b1;
    end
  end

  assign egress_word_take = take;
  assign line_in_resync = request_q;
  assign egress_block_valid = block_valid_q;
  assign egress_block_bits = block_q;

endmodule
