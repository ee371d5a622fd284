// Transport and lane crossbar

module xcode_lane_crossbar (
  input  logic         core_clk,
  input  logic         core_rst_sync_n,
  input  logic         scan_en,
  input  logic         ingress_hold,
  input  logic         ingress_abort,
  input  logic [7:0]   ingress_lane_map,
  input  logic         capture_beat,
  input  logic         capture_marker_predicted,
  input  logic         capture_record,
  input  logic         capture_record_start,
  input  logic [1:0]   capture_record_position,
  input  logic [263:0] capture_blocks,
  input  logic [3:0]   capture_markers,
  input  logic [35:0]  capture_parity,
  output logic         ingress_parity_error,
  output logic         logical_beat_valid,
  output logic         logical_marker_predicted,
  output logic [263:0] logical_blocks,
  output logic [3:0]   logical_markers,
  output logic         logical_record_valid,
  output logic         logical_record_start,
  output logic [1:0]   logical_record_position
);

  logic         transport_beat_q;
  logic         transport_predicted_q;
  logic         transport_record_q;
  logic         transport_start_q;
  logic [1:0]   transport_position_q;
  logic [263:0] transport_blocks_q;
  logic [3:0]   transport_markers_q;
  logic [35:0]  transport_parity_q;
  logic         transport_load;
  logic         transport_clk;

  logic [35:0]  parity_check;
  logic [3:0]   trusted_markers;
  logic [3:0]   lane_mismatch_q;
  logic         parity_checked_q;

  logic [263:0] crossed_blocks;
  logic [3:0]   crossed_markers;
  logic         logical_load;
  logic         logical_clk;

  // Register the transport stage
  always_ff @(posedge core_clk or negedge core_rst_sync_n) begin
    if (!core_rst_sync_n) begin
      transport_beat_q      <= 1'b0;
      transport_predicted_q <= 1'b0;
      transport_record_q    <= 1'b0;
      transport_start_q     <= 1'b0;
      transport_position_q  <= '0;
    end else if (ingress_abort) begin
      transport_beat_q   <= 1'b0;
      transport_record_q <= 1'b0;
    end else if (!ingress_hold) begin
      transport_beat_q      <= capture_beat;
      transport_predicted_q <= capture_marker_predicted;
      transport_record_q    <= capture_record;
      transport_start_q     <= capture_record_start;
      transport_position_q  <= capture_record_position;
    end
  end

  assign transport_load = ~ingress_hold & capture_beat;

  xcode_clock_gate u_transport_gate (
    .clk         (core_clk),
    .enable      (transport_load),
    .test_enable (scan_en),
    .gated_clk   (transport_clk)
  );

  always_ff @(posedge transport_clk) begin
    transport_blocks_q  <= capture_blocks;
    transport_markers_q <= capture_markers;
    transport_parity_q  <= capture_parity;
  end

  // Check the parity of every lane
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      for (int j = 0; j < 8; j++) begin
        parity_check[9*p+j] = ^transport_blocks_q[66*p+2+8*j +: 8];
      end
      parity_check[9*p+8] = ^{transport_markers_q[p], transport_blocks_q[66*p +: 2]};
    end
  end

  // Trust no marker flag whose side parity disagrees
  // Such a lane takes the predicted flag, so its word leaves as it was read, as a marker at a predicted marker beat and as data elsewhere.
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      trusted_markers[p] = parity_check[9*p+8] == transport_parity_q[9*p+8] ? transport_markers_q[p] : transport_predicted_q;
    end
  end

  // Compare each lane, then count a cycle later
  // The compare sits beside the SRAM block and the count beside the registers, so the flag is taken apart in two steps.
  always_ff @(posedge core_clk or negedge core_rst_sync_n) begin
    if (!core_rst_sync_n) begin
      lane_mismatch_q  <= '0;
      parity_checked_q <= 1'b0;
      ingress_parity_error <= 1'b0;
    end else begin
      for (int p = 0; p < 4; p++) begin
        lane_mismatch_q[p] <= parity_check[9*p +: 9] != transport_parity_q[9*p +: 9];
      end
      parity_checked_q     <= ~ingress_hold & ~ingress_abort & transport_beat_q;
      ingress_parity_error <= parity_checked_q & (|lane_mismatch_q);
    end
  end

  // Cross physical lanes into logical order
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      crossed_blocks[66*k +: 66] = transport_blocks_q[66*ingress_lane_map[2*k +: 2] +: 66];
      crossed_markers[k]         = trusted_markers[ingress_lane_map[2*k +: 2]];
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_sync_n) begin
    if (!core_rst_sync_n) begin
      logical_beat_valid       <= 1'b0;
      logical_marker_predicted <= 1'b0;
      logical_record_valid     <= 1'b0;
      logical_record_start     <= 1'b0;
      logical_record_position  <= '0;
    end else if (ingress_abort) begin
      logical_beat_valid   <= 1'b0;
      logical_record_valid <= 1'b0;
    end else if (!ingress_hold) begin
      logical_beat_valid       <= transport_beat_q;
      logical_marker_predicted <= transport_predicted_q;
      logical_record_valid     <= transport_record_q;
      logical_record_start     <= transport_start_q;
      logical_record_position  <= transport_position_q;
    end
  end

  assign logical_load = ~ingress_hold & transport_beat_q;

  xcode_clock_gate u_logical_gate (
    .clk         (core_clk),
    .enable      (logical_load),
    .test_enable (scan_en),
    .gated_clk   (logical_clk)
  );

  always_ff @(posedge logical_clk) begin
    logical_blocks  <= crossed_blocks;
    logical_markers <= crossed_markers;
  end

endmodule
