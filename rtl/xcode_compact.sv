// Block compaction

module xcode_compact #(
  parameter int COMPACT_BLOCKS = 16
) (
  input  logic          core_clk,
  input  logic          core_rst_sync_n,
  input  logic          scan_en,
  input  logic          ingress_hold,
  input  logic          ingress_abort,
  input  logic          slots_valid,
  input  logic [1055:0] slots,
  input  logic          slots_record,
  input  logic          slots_start,
  input  logic [7:0]    slots_lane_map,
  input  logic [1:0]    slots_position,
  output logic          block_valid,
  output logic [1026:0] block_bits,
  output logic          block_start
);

  logic       advance;
  logic       data_in;
  logic       record_in;
  logic [2:0] wait_valid_q;
  logic [2:0] wait_start_q;
  logic [7:0] wait_lane_map_q [3];
  logic [1:0] wait_position_q [3];
  logic       first_valid_q;
  logic       first_record_q;
  logic       first_start_q;
  logic [7:0] first_lane_map_q;
  logic [1:0] first_position_q;
  logic       block_valid_q;
  logic       block_start_q;

  assign advance = !ingress_hold;

  // Delay records by three cycles
  // A record can follow a data block by one cycle, and the gearbox needs four cycles between blocks.
  // The read pause puts the next data block at least seven cycles behind the record, which leaves four after the delay.
  always_ff @(posedge core_clk or negedge core_rst_sync_n) begin
    if (!core_rst_sync_n) begin
      wait_valid_q <= 3'd0;
      wait_start_q <= 3'd0;
    end else if (ingress_abort) begin
      wait_valid_q <= 3'd0;
    end else if (advance) begin
      wait_valid_q <= {wait_valid_q[1:0], slots_valid && slots_record};
      wait_start_q <= {wait_start_q[1:0], slots_start};
    end
  end

  always_ff @(posedge core_clk) begin
    if (advance) begin
      wait_lane_map_q[0] <= slots_lane_map;
      wait_position_q[0] <= slots_position;
      for (int i = 1; i < 3; i++) begin
        wait_lane_map_q[i] <= wait_lane_map_q[i-1];
        wait_position_q[i] <= wait_position_q[i-1];
      end
    end
  end

  assign data_in   = slots_valid && !slots_record;
  assign record_in = wait_valid_q[2];

  // Track the item in the first stage
  always_ff @(posedge core_clk or negedge core_rst_sync_n) begin
    if (!core_rst_sync_n) begin
      first_valid_q  <= 1'b0;
      first_record_q <= 1'b0;
      first_start_q  <= 1'b0;
    end else if (ingress_abort) begin
      first_valid_q  <= 1'b0;
    end else if (advance) begin
      first_valid_q  <= data_in || record_in;
      first_record_q <= record_in;
      first_start_q  <= wait_start_q[2];
    end
  end

  always_ff @(posedge core_clk) begin
    if (advance && record_in) begin
      first_lane_map_q <= wait_lane_map_q[2];
      first_position_q <= wait_position_q[2];
    end
  end

  if (COMPACT_BLOCKS == 16) begin : g_both_halves
    logic           half_load;
    logic           block_load;
    logic           block_clk;
    logic [1026:0]  block_q;
    logic [512:0]   half_bits [2];

    // Compact both halves in one pass
    assign half_load = advance && data_in;

    for (genvar h = 0; h < 2; h++) begin : g_half
      xcode_compact_half u_half (
        .core_clk   (core_clk),
        .scan_en    (scan_en),
        .load       (half_load),
        .half_slots (slots[528*h +: 528]),
        .half_bits  (half_bits[h])
      );
    end

    // Load a data block or a record
    assign block_load = advance && first_valid_q;

    xcode_clock_gate u_block_gate (
      .clk         (core_clk),
      .enable      (block_load),
      .test_enable (scan_en),
      .gated_clk   (block_clk)
    );

    always_ff @(posedge block_clk) begin
      if (first_record_q) begin
        block_q <= {1016'd0, first_position_q, first_lane_map_q, 1'b1};
      end else begin
        block_q <= {half_bits[1], half_bits[0], 1'b0};
      end
    end

    always_ff @(posedge core_clk or negedge core_rst_sync_n) begin
      if (!core_rst_sync_n) begin
        block_valid_q <= 1'b0;
        block_start_q <= 1'b0;
      end else if (ingress_abort) begin
        block_valid_q <= 1'b0;
      end else if (advance) begin
        block_valid_q <= first_valid_q;
        block_start_q <= first_valid_q && first_record_q && first_start_q;
      end
    end

    assign block_bits = block_q;
  end else begin : g_one_half
    logic           second_valid_q;
    logic           second_record_q;
    logic           second_start_q;
    logic [7:0]     second_lane_map_q;
    logic [1:0]     second_position_q;
    logic           upper_pass;
    logic           half_load;
    logic [527:0]   half_slots;
    logic [512:0]   half_bits;
    logic           low_load;
    logic           high_load;
    logic           low_clk;
    logic           high_clk;
    logic [513:0]   low_q;
    logic [512:0]   high_q;

    // Track the item in the second stage
    always_ff @(posedge core_clk or negedge core_rst_sync_n) begin
      if (!core_rst_sync_n) begin
        second_valid_q  <= 1'b0;
        second_record_q <= 1'b0;
        second_start_q  <= 1'b0;
      end else if (ingress_abort) begin
        second_valid_q  <= 1'b0;
      end else if (advance) begin
        second_valid_q  <= first_valid_q;
        second_record_q <= first_record_q;
        second_start_q  <= first_start_q;
      end
    end

    always_ff @(posedge core_clk) begin
      if (advance && first_valid_q && first_record_q) begin
        second_lane_map_q <= first_lane_map_q;
        second_position_q <= first_position_q;
      end
    end

    // Feed half 0 on arrival and half 1 one cycle later
    // Half 1 is read from the slot register a cycle late. It is still stable because the next data block needs four more beats.
    assign upper_pass = first_valid_q && !first_record_q;
    assign half_load  = advance && (upper_pass || data_in);
    assign half_slots = upper_pass ? slots[1055:528] : slots[527:0];

    xcode_compact_half u_half (
      .core_clk   (core_clk),
      .scan_en    (scan_en),
      .load       (half_load),
      .half_slots (half_slots),
      .half_bits  (half_bits)
    );

    // Load the lower part from half 0 or a record
    assign low_load = advance && (upper_pass || (second_valid_q && second_record_q));

    xcode_clock_gate u_low_gate (
      .clk         (core_clk),
      .enable      (low_load),
      .test_enable (scan_en),
      .gated_clk   (low_clk)
    );

    always_ff @(posedge low_clk) begin
      if (upper_pass) begin
        low_q <= {half_bits, 1'b0};
      end else begin
        low_q <= {503'd0, second_position_q, second_lane_map_q, 1'b1};
      end
    end

    // Load the upper part from half 1
    assign high_load = advance && second_valid_q;

    xcode_clock_gate u_high_gate (
      .clk         (core_clk),
      .enable      (high_load),
      .test_enable (scan_en),
      .gated_clk   (high_clk)
    );

    always_ff @(posedge high_clk) begin
      high_q <= second_record_q ? 513'd0 : half_bits;
    end

    always_ff @(posedge core_clk or negedge core_rst_sync_n) begin
      if (!core_rst_sync_n) begin
        block_valid_q <= 1'b0;
        block_start_q <= 1'b0;
      end else if (ingress_abort) begin
        block_valid_q <= 1'b0;
      end else if (advance) begin
        block_valid_q <= second_valid_q;
        block_start_q <= second_valid_q && second_record_q && second_start_q;
      end
    end

    assign block_bits = {high_q, low_q};
  end

  assign block_valid = block_valid_q;
  assign block_start = block_start_q;

endmodule
