// Half block expansion

module xcode_expand_half (
  input  logic         core_clk,
  input  logic         scan_en,

  input  logic [512:0] half_bits,
  input  logic         stage1_load,
  input  logic         stage2_load,

  output logic         half_invalid,
  output logic [3:0]   half_errors,
  output logic [527:0] half_slots
);

  localparam logic [1:0]  SYNC_DATA = 2'b10;
  localparam logic [1:0]  SYNC_CONTROL = 2'b01;
  localparam logic [63:0] ERROR_PAYLOAD = {{8{7'h1E}}, 8'h1E};

  function automatic logic [7:0] block_type(input logic [3:0] code);
    case (code)
      4'd0:    block_type = 8'h1E;
      4'd1:    block_type = 8'h2D;
      4'd2:    block_type = 8'h33;
      4'd3:    block_type = 8'h66;
      4'd4:    block_type = 8'h55;
      4'd5:    block_type = 8'h78;
      4'd6:    block_type = 8'h4B;
      4'd7:    block_type = 8'h87;
      4'd8:    block_type = 8'h99;
      4'd9:    block_type = 8'hAA;
      4'd10:   block_type = 8'hB4;
      4'd11:   block_type = 8'hCC;
      4'd12:   block_type = 8'hD2;
      4'd13:   block_type = 8'hE1;
      default: block_type = 8'hFF;
    endcase
  endfunction

  // Read the control fields of every word
  logic        flag;
  logic [7:0]  last;
  logic [2:0]  slot [8];

  assign flag = half_bits[0];

  always_comb begin
    for (int w = 0; w < 8; w++) begin
      last[w] = half_bits[1 + 64 * w + 7];
      slot[w] = half_bits[1 + 64 * w + 4 +: 3];
    end
  end

  // Count the control words and mark their slots
  logic [3:0] control_count;
  logic [7:0] control_mask;
  logic       slots_rising;

  always_comb begin
    control_count = 4'd0;
    control_mask = 8'd0;
    slots_rising = 1'b1;
    for (int w = 7; w >= 0; w--) begin
      if (last[w]) begin
        control_count = 4'(w + 1);
      end
    end
    for (int w = 0; w < 8; w++) begin
      if (4'(w) < control_count) begin
        control_mask[slot[w]] = 1'b1;
      end
      if (w < 7 && 4'(w + 1) < control_count && slot[w] >= slot[w + 1]) begin
        slots_rising = 1'b0;
      end
    end
    if (!flag) begin
      control_count = 4'd0;
      control_mask = 8'd0;
    end
  end

  assign half_invalid = flag && (!(|last) || !slots_rising);

  // Hold the words with their layout
  logic [511:0] words_q;
  logic [3:0]   count_q;
  logic [7:0]   mask_q;
  logic         stage1_clk;

  xcode_clock_gate u_stage1_gate (
    .clk         (core_clk),
    .enable      (stage1_load),
    .test_enable (scan_en),
    .gated_clk   (stage1_clk)
  );

  always_ff @(posedge stage1_clk) begin
    words_q <= half_bits[512:1];
    count_q <= control_count;
    mask_q <= control_mask;
  end

  // Expand type codes and count error blocks
  logic [65:0] prepared [8];

  always_comb begin
    half_errors = 4'd0;
    for (int w = 0; w < 8; w++) begin
      if (4'(w) >= count_q) begin
        prepared[w] = {words_q[64 * w +: 64], SYNC_DATA};
      end else if (words_q[64 * w +: 4] == 4'd15) begin
        prepared[w] = {ERROR_PAYLOAD, SYNC_CONTROL};
        half_errors = half_errors + 4'd1;
      end else begin
        prepared[w] = {words_q[64 * w + 8 +: 56], block_type(words_q[64 * w +: 4]), SYNC_CONTROL};
      end
    end
  end

  // Find the word of every slot
  // Control words come first in slot order, then the data payloads in slot order.
  logic [2:0] word_index [8];

  always_comb begin
    for (int j = 0; j < 8; j++) begin
      logic [2:0] controls_below;
      controls_below = 3'd0;
      for (int k = 0; k < j; k++) begin
        controls_below = controls_below + 3'(mask_q[k]);
      end
      word_index[j] = mask_q[j] ? controls_below : 3'(count_q) + 3'(j) - controls_below;
    end
  end

  // Hold the prepared words and the slot map
  logic [65:0] prepared_q [8];
  logic [2:0]  index_q [8];
  logic        stage2_clk;

  xcode_clock_gate u_stage2_gate (
    .clk         (core_clk),
    .enable      (stage2_load),
    .test_enable (scan_en),
    .gated_clk   (stage2_clk)
  );

  always_ff @(posedge stage2_clk) begin
    prepared_q <= prepared;
    index_q <= word_index;
  end

  // Route every slot to its word
  always_comb begin
    for (int j = 0; j < 8; j++) begin
      half_slots[66 * j +: 66] = prepared_q[index_q[j]];
    end
  end

endmodule
