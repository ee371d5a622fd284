// Marker insertion

module xcode_marker_insert (
  input  logic         core_clk,
  input  logic         core_rst_sync_n,
  input  logic         scan_en,
  input  logic         egress_stall,

  input  logic         egress_beat_valid,
  input  logic [263:0] egress_beat_blocks,
  input  logic         egress_beat_marker,
  output logic         egress_beat_hold,

  output logic         lane_write,
  output logic [263:0] lane_blocks,
  output logic         lane_marker
);

  localparam logic [23:0] MARKER_FIELDS [4] = '{
    24'h47_76_90,
    24'hE6_C4_F0,
    24'h9B_65_C5,
    24'h3D_79_A2
  };

  function automatic logic [7:0] block_bip(input logic [65:0] block);
    block_bip = '0;
    for (int i = 0; i < 64; i++) begin
      block_bip[i % 8] = block_bip[i % 8] ^ block[2 + i];
    end
    block_bip[3] = block_bip[3] ^ block[0];
    block_bip[4] = block_bip[4] ^ block[1];
  endfunction

  logic         marker_sent_q;
  logic         lane_write_q;
  logic         lane_marker_q;
  logic [263:0] lane_blocks_q;
  logic [7:0]   bip_q [4];

  logic         marker_now;
  logic         write;

  // Put the marker beat ahead of its data beat
  // The data beat waits one cycle in the scrambler while the marker beat is written.
  assign marker_now = egress_beat_valid && egress_beat_marker && !marker_sent_q;
  assign write = egress_beat_valid && !egress_stall;
  assign egress_beat_hold = marker_now;

  // Build the markers from the running BIP3
  logic [263:0] marker_blocks;
  logic [263:0] beat_next;

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      marker_blocks[66 * lane +: 66] = {
        ~bip_q[lane], ~MARKER_FIELDS[lane], bip_q[lane], MARKER_FIELDS[lane], 2'b01
      };
    end
  end

  assign beat_next = marker_now ? marker_blocks : egress_beat_blocks;

  // Sequence the marker and the write
  always_ff @(posedge core_clk or negedge core_rst_sync_n) begin
    if (!core_rst_sync_n) begin
      marker_sent_q <= 1'b0;
      lane_write_q <= 1'b0;
      lane_marker_q <= 1'b0;
    end else begin
      lane_write_q <= write;
      if (write) begin
        marker_sent_q <= marker_now;
        lane_marker_q <= marker_now;
      end
    end
  end

  // Load the lane blocks
  logic blocks_clk;

  xcode_clock_gate u_blocks_gate (
    .clk         (core_clk),
    .enable      (write),
    .test_enable (scan_en),
    .gated_clk   (blocks_clk)
  );

  always_ff @(posedge blocks_clk) begin
    lane_blocks_q <= beat_next;
  end

  // Accumulate BIP3 per lane from the last marker on
  // A marker starts the next period and counts in it, because BIP3 covers the previous marker.
  logic bip_clk;

  xcode_clock_gate u_bip_gate (
    .clk         (core_clk),
    .enable      (write),
    .test_enable (scan_en),
    .gated_clk   (bip_clk)
  );

  always_ff @(posedge bip_clk or negedge core_rst_sync_n) begin
    if (!core_rst_sync_n) begin
      for (int lane = 0; lane < 4; lane++) begin
        bip_q[lane] <= '0;
      end
    end else begin
      for (int lane = 0; lane < 4; lane++) begin
        bip_q[lane] <= (marker_now ? 8'd0 : bip_q[lane]) ^ block_bip(beat_next[66 * lane +: 66]);
      end
    end
  end

  assign lane_write = lane_write_q;
  assign lane_blocks = lane_blocks_q;
  assign lane_marker = lane_marker_q;

endmodule
