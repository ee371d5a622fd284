// Ingress gearbox

module xcode_ingress_gearbox (
  input  logic          core_clk,
  input  logic          core_rst_sync_n,
  input  logic          scan_en,
  input  logic          ingress_abort,
  input  logic          block_valid,
  input  logic [1026:0] block_bits,
  input  logic          block_start,
  output logic          ingress_hold,
  output logic [255:0]  line_out_data,
  output logic          line_out_valid,
  output logic          line_out_start,
  input  logic          line_out_ready
);

  logic          take;
  logic          full_word;
  logic          emit;
  logic          fresh;
  logic [1281:0] held;
  logic [1281:0] placed;
  logic [1281:0] store_next;
  logic [255:0]  word;
  logic          word_start;
  logic [10:0]   fill_next;
  logic          room_next;
  logic [1:0]    quiet_next;
  logic          hold_next;

  logic [10:0]   fill_q;
  logic [7:0]    offset_q [8];
  logic [1281:0] shifted [8];
  logic [1281:0] store_q;
  logic          start_pending_q;
  logic          room_q;
  logic [1:0]    quiet_q;
  logic          hold_q;

  logic          skid_empty;
  logic          out_load;
  logic          out_clk;
  logic [255:0]  out_data_q;
  logic          out_start_q;
  logic          out_valid_q;
  logic [255:0]  skid_data [2];
  logic [1:0]    skid_start_q;
  logic [1:0]    skid_count_q;
  logic          skid_read_q;
  logic          skid_write_q;
  logic          skid_in;
  logic          skid_out;

  // Decide what moves this cycle
  assign take      = block_valid && !hold_q && !ingress_abort;
  assign full_word = fill_q >= 11'd256;
  assign emit      = room_q && !ingress_abort && (full_word || take);
  assign fresh     = take && !full_word;

  // Clear a stale buffer after reset or abort
  assign held = fill_q == 11'd0 ? '0 : store_q;

  // Shift the block to its fill offset
  // Each eighth of the buffer takes its shift from a copy of the offset of its own, because one register cannot drive the selects of 1,282 muxes in time. The low bits of the fill level change only when a block is taken.
  always_comb begin
    for (int k = 0; k < 8; k++) begin
      shifted[k] = {255'd0, block_bits} << offset_q[k];
    end
    for (int i = 0; i < 1282; i++) begin
      placed[i] = shifted[i / 161][i];
    end
  end

  // Form the next word and the remainder
  // A block taken below one word of fill starts inside the word that leaves now, and its remainder moves down by a word.
  assign word       = held[255:0] | (fresh ? placed[255:0] : 256'd0);
  assign word_start = start_pending_q || (take && block_start);

  always_comb begin
    store_next = emit ? held >> 256 : held;
    if (take) begin
      store_next = store_next | (fresh && emit ? placed >> 256 : placed);
    end
  end

  always_comb begin
    fill_next = fill_q;
    if (emit) begin
      fill_next = fill_next - 11'd256;
    end
    if (take) begin
      fill_next = fill_next + 11'd1027;
    end
  end

  // Hold the upstream when the next block might not fit
  // Check only from the fourth moving cycle after a take, because blocks come at least four moving cycles apart.
  // Room ignores this cycle's pop to keep line_out_ready off the path.
  assign room_next  = 3'(out_valid_q) + 3'(skid_count_q) + 3'(emit) <= 3'd2;
  assign quiet_next = take ? 2'd0 : quiet_q + 2'(!hold_q && quiet_q != 2'd3);
  // A take clears the quiet count, so the fill compares need only the emit case, read straight from the fill register.
  assign hold_next  = quiet_next == 2'd3 && !(emit ? (fill_q < 11'd512 || (fill_q < 11'd768 && room_next))
                                                  : (fill_q < 11'd256 || (fill_q < 11'd512 && room_next)));

  // Clock each slice of the buffer only while it holds data or takes some
  // Bits above the fill level stay zero, so a slice above both the fill and a taken block keeps its value. After a
  // reset or an abort the buffer holds stale bits under a fill of zero, so the first take loads every slice.
  for (genvar slice = 0; slice < 6; slice++) begin : g_store_slice
    localparam int LOW = 256 * slice;
    localparam int HIGH = slice == 5 ? 1281 : 256 * slice + 255;

    logic slice_load;
    logic slice_clk;

    assign slice_load = (take || emit) && (fill_q == 11'd0 || fill_q > 11'(LOW) || (take && {1'b0, fill_q} + 12'd1027 > 12'(LOW)));

    xcode_clock_gate u_store_gate (
      .clk         (core_clk),
      .enable      (slice_load),
      .test_enable (scan_en),
      .gated_clk   (slice_clk)
    );

    always_ff @(posedge slice_clk) begin
      store_q[HIGH:LOW] <= store_next[HIGH:LOW];
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_sync_n) begin
    if (!core_rst_sync_n) begin
      offset_q        <= '{default: 8'd0};
      fill_q          <= 11'd0;
      start_pending_q <= 1'b0;
      room_q          <= 1'b1;
      quiet_q         <= 2'd3;
      hold_q          <= 1'b0;
    end else if (ingress_abort) begin
      offset_q        <= '{default: 8'd0};
      fill_q          <= 11'd0;
      start_pending_q <= 1'b0;
      room_q          <= room_next;
      quiet_q         <= 2'd3;
      hold_q          <= 1'b0;
    end else begin
      offset_q        <= '{default: fill_next[7:0]};
      fill_q          <= fill_next;
      start_pending_q <= word_start && !emit;
      room_q          <= room_next;
      quiet_q         <= quiet_next;
      hold_q          <= hold_next;
    end
  end

  // Queue words behind the output register
  assign skid_empty = skid_count_q == 2'd0;
  assign skid_in    = emit && !(skid_empty && out_load);
  assign skid_out   = out_load && !skid_empty;

  for (genvar e = 0; e < 2; e++) begin : g_skid
    logic         skid_write;
    logic         skid_clk;
    logic [255:0] skid_data_q;

    assign skid_write = skid_in && skid_write_q == 1'(e);

    xcode_clock_gate u_skid_gate (
      .clk         (core_clk),
      .enable      (skid_write),
      .test_enable (scan_en),
      .gated_clk   (skid_clk)
    );

    // Hold the inputs of an entry that is not written at 0, since the word moves in nearly every cycle
    always_ff @(posedge skid_clk) begin
      skid_data_q <= word & {256{skid_write}};
    end

    assign skid_data[e] = skid_data_q;
  end

  always_ff @(posedge core_clk) begin
    if (emit) begin
      skid_start_q[skid_write_q] <= word_start;
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_sync_n) begin
    if (!core_rst_sync_n) begin
      skid_count_q <= 2'd0;
      skid_read_q  <= 1'b0;
      skid_write_q <= 1'b0;
    end else begin
      skid_count_q <= skid_count_q + 2'(skid_in) - 2'(skid_out);
      skid_read_q  <= skid_read_q ^ skid_out;
      skid_write_q <= skid_write_q ^ skid_in;
    end
  end

  // Load the output register from the port side
  // Keep line_out_ready on this enable, the queue's write enables and the small counters only, because it arrives late
  // in the cycle.
  assign out_load = (!out_valid_q || line_out_ready) && (!skid_empty || emit);

  xcode_clock_gate u_out_gate (
    .clk         (core_clk),
    .enable      (out_load),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_data_q <= skid_empty ? word : skid_data[skid_read_q];
  end

  always_ff @(posedge core_clk or negedge core_rst_sync_n) begin
    if (!core_rst_sync_n) begin
      out_valid_q <= 1'b0;
      out_start_q <= 1'b0;
    end else begin
      out_valid_q <= out_load || (out_valid_q && !line_out_ready);
      if (out_load) begin
        out_start_q <= skid_empty ? word_start : skid_start_q[skid_read_q];
      end
    end
  end

  assign ingress_hold   = hold_q;
  assign line_out_data  = out_data_q;
  assign line_out_valid = out_valid_q;
  assign line_out_start = out_start_q;

endmodule
