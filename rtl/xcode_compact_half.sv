// Half compactor

module xcode_compact_half (
  input  logic         core_clk,
  input  logic         scan_en,
  input  logic         load,
  input  logic [527:0] half_slots,
  output logic [512:0] half_bits
);

  logic [7:0]  control;
  logic [3:0]  code [8];
  logic [7:0]  last;
  logic [7:0]  controls_before [8];
  logic [7:0]  data_after [8];
  logic [7:0]  target [8];
  logic [63:0] word [8];
  logic [63:0] selected [8];

  logic        stage_clk;
  logic [63:0] word_q [8];
  logic [7:0]  target_q [8];
  logic        flag_q;

  function automatic logic [3:0] type_code(input logic [7:0] block_type);
    unique case (block_type)
      8'h1E:   type_code = 4'd0;
      8'h2D:   type_code = 4'd1;
      8'h33:   type_code = 4'd2;
      8'h66:   type_code = 4'd3;
      8'h55:   type_code = 4'd4;
      8'h78:   type_code = 4'd5;
      8'h4B:   type_code = 4'd6;
      8'h87:   type_code = 4'd7;
      8'h99:   type_code = 4'd8;
      8'hAA:   type_code = 4'd9;
      8'hB4:   type_code = 4'd10;
      8'hCC:   type_code = 4'd11;
      8'hD2:   type_code = 4'd12;
      8'hE1:   type_code = 4'd13;
      8'hFF:   type_code = 4'd14;
      default: type_code = 4'd15;
    endcase
  endfunction

  // Classify each slot
  always_comb begin
    for (int j = 0; j < 8; j++) begin
      control[j] = half_slots[66*j +: 2] != 2'b10;
      code[j]    = half_slots[66*j +: 2] == 2'b01 ? type_code(half_slots[66*j+2 +: 8]) : 4'd15;
    end
  end

  // Count control blocks ahead and data blocks behind, one-hot
  always_comb begin
    controls_before[0] = 8'd1;
    for (int j = 1; j < 8; j++) begin
      controls_before[j] = control[j-1] ? controls_before[j-1] << 1 : controls_before[j-1];
    end
    data_after[7] = 8'd1;
    for (int j = 6; j >= 0; j--) begin
      data_after[j] = control[j+1] ? data_after[j+1] : data_after[j+1] << 1;
    end
  end

  // Pick the output word of each slot
  // A data slot goes to word 7 less the number of data blocks behind it.
  always_comb begin
    for (int j = 0; j < 8; j++) begin
      for (int w = 0; w < 8; w++) begin
        target[j][w] = control[j] ? controls_before[j][w] : data_after[j][7-w];
      end
    end
  end

  // Compress the type byte of control slots
  always_comb begin
    for (int j = 0; j < 8; j++) begin
      last[j] = control[j] && (control >> (j + 1)) == 8'd0;
      word[j] = half_slots[66*j+2 +: 64];
      if (control[j]) begin
        word[j][7:0] = {last[j], 3'(j), code[j]};
      end
    end
  end

  // Register the slot words and selects
  xcode_clock_gate u_stage_gate (
    .clk         (core_clk),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    word_q   <= word;
    target_q <= target;
    flag_q   <= |control;
  end

  // Gather each output word
  always_comb begin
    for (int w = 0; w < 8; w++) begin
      selected[w] = '0;
      for (int j = 0; j < 8; j++) begin
        selected[w] = selected[w] | (word_q[j] & {64{target_q[j][w]}});
      end
    end
  end

  always_comb begin
    half_bits[0] = flag_q;
    for (int w = 0; w < 8; w++) begin
      half_bits[1+64*w +: 64] = selected[w];
    end
  end

endmodule
