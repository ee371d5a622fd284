// Ingress descrambler

module xcode_descrambler (
  input  logic         core_clk,
  input  logic         core_rst_sync_n,
  input  logic         scan_en,
  input  logic         ingress_hold,
  input  logic         ingress_abort,
  input  logic [7:0]   ingress_lane_map,
  input  logic         scrambled_beat_valid,
  input  logic [263:0] scrambled_beat_blocks,
  input  logic         scrambled_record_valid,
  input  logic         scrambled_record_start,
  input  logic [1:0]   scrambled_record_position,
  output logic         beat_valid,
  output logic [263:0] beat_blocks,
  output logic         record_valid,
  output logic         record_start,
  output logic [7:0]   record_lane_map,
  output logic [1:0]   record_position,
  output logic         ingress_record
);

  logic [255:0] stream;
  logic [313:0] extended;
  logic [255:0] clear;
  logic [263:0] descrambled_blocks;
  logic [57:0]  history_q;
  logic         history_load;
  logic         history_clk;
  logic         beat_load;
  logic         beat_clk;
  logic         record_take;

  // Gather the scrambled payload in stream order
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      stream[64*k +: 64] = scrambled_beat_blocks[66*k+2 +: 64];
    end
  end

  // Descramble against the previous 58 scrambled bits
  assign extended = {stream, history_q};

  always_comb begin
    for (int n = 0; n < 256; n++) begin
      clear[n] = extended[n+58] ^ extended[n+19] ^ extended[n];
    end
  end

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      descrambled_blocks[66*k +: 66] = {clear[64*k +: 64], scrambled_beat_blocks[66*k +: 2]};
    end
  end

  // Keep the history, cleared by the first record of a stream
  assign history_load = ~ingress_hold & (scrambled_beat_valid | (scrambled_record_valid & scrambled_record_start));

  xcode_clock_gate u_history_gate (
    .clk         (core_clk),
    .enable      (history_load),
    .test_enable (scan_en),
    .gated_clk   (history_clk)
  );

  always_ff @(posedge history_clk) begin
    history_q <= scrambled_beat_valid ? stream[255:198] : '0;
  end

  // Register the beat
  assign beat_load = ~ingress_hold & scrambled_beat_valid;

  xcode_clock_gate u_beat_gate (
    .clk         (core_clk),
    .enable      (beat_load),
    .test_enable (scan_en),
    .gated_clk   (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat_blocks <= descrambled_blocks;
  end

  // Register the record
  assign record_take = ~ingress_hold & ~ingress_abort & scrambled_record_valid;

  always_ff @(posedge core_clk) begin
    if (record_take) begin
      record_start    <= scrambled_record_start;
      record_position <= scrambled_record_position;
      record_lane_map <= ingress_lane_map;
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_sync_n) begin
    if (!core_rst_sync_n) begin
      beat_valid     <= 1'b0;
      record_valid   <= 1'b0;
      ingress_record <= 1'b0;
    end else if (ingress_abort) begin
      beat_valid     <= 1'b0;
      record_valid   <= 1'b0;
      ingress_record <= 1'b0;
    end else begin
      if (!ingress_hold) begin
        beat_valid   <= scrambled_beat_valid;
        record_valid <= scrambled_record_valid;
      end
      ingress_record <= record_take;
    end
  end

endmodule
