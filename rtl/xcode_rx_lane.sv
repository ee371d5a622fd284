// Receive lane front end

module xcode_rx_lane (
  input  logic        rx_clk,
  input  logic        rx_rst_sync_n,
  input  logic        scan_en,
  input  logic [65:0] pcs_rx_block,
  input  logic        pcs_rx_valid,
  input  logic        rx_cfg_enable,
  input  logic [14:0] rx_cfg_period,
  output logic        rx_write_valid,
  output logic [65:0] rx_write_block,
  output logic        rx_write_marker,
  output logic        rx_locked,
  output logic [1:0]  rx_lane_id,
  output logic        rx_bip_error,
  output logic        rx_sync_error,
  output logic        rx_lock_loss
);

  logic        input_valid_q;
  logic [65:0] input_block_q;
  logic        input_clk;
  logic        input_load;

  logic [1:0]  sync_header;
  logic [63:0] payload;
  logic        control_block;
  logic        complement_match;
  logic [3:0]  lane_match;
  logic        marker_seen;
  logic [1:0]  marker_id;
  logic        marker_of_lane;
  logic [7:0]  block_parity;

  logic        candidate_q;
  logic        locked_q;
  logic [1:0]  lane_id_q;
  logic [14:0] remaining_q;
  logic [1:0]  mismatch_q;
  logic        bip_armed_q;
  logic [7:0]  bip_q;

  logic        candidate_d;
  logic        locked_d;
  logic [1:0]  lane_id_d;
  logic [14:0] remaining_d;
  logic [1:0]  mismatch_d;
  logic        bip_armed_d;
  logic        write_d;
  logic        bip_error_d;
  logic        lock_loss_d;

  logic [14:0] period_last;
  logic        at_period;

  logic        write_clk;

  // Register the lane input
  assign input_load = pcs_rx_valid & rx_cfg_enable;

  always_ff @(posedge rx_clk or negedge rx_rst_sync_n) begin
    if (!rx_rst_sync_n) begin
      input_valid_q <= 1'b0;
    end else begin
      input_valid_q <= input_load;
    end
  end

  xcode_clock_gate u_input_gate (
    .clk         (rx_clk),
    .enable      (input_load),
    .test_enable (scan_en),
    .gated_clk   (input_clk)
  );

  always_ff @(posedge input_clk) begin
    input_block_q <= pcs_rx_block;
  end

  // Split the block
  assign sync_header = input_block_q[1:0];
  assign payload     = input_block_q[65:2];

  // Match the fixed marker fields
  assign control_block    = sync_header == 2'b01;
  assign complement_match = payload[55:32] == ~payload[23:0];
  assign lane_match[0]    = payload[23:0] == 24'h477690;
  assign lane_match[1]    = payload[23:0] == 24'hE6C4F0;
  assign lane_match[2]    = payload[23:0] == 24'h9B65C5;
  assign lane_match[3]    = payload[23:0] == 24'h3D79A2;
  assign marker_seen      = control_block & complement_match & (|lane_match);
  assign marker_id        = {lane_match[3] | lane_match[2], lane_match[3] | lane_match[1]};
  assign marker_of_lane   = control_block & complement_match & lane_match[lane_id_q];

  // Fold the block into BIP3 bits
  always_comb begin
    block_parity = '0;
    for (int i = 0; i < 64; i++) begin
      block_parity[i % 8] = block_parity[i % 8] ^ payload[i];
    end
    block_parity[3] = block_parity[3] ^ sync_header[0];
    block_parity[4] = block_parity[4] ^ sync_header[1];
  end

  // Find the period position
  assign period_last = rx_cfg_period - 15'd1;
  assign at_period   = remaining_q == '0;

  // Step the lock state
  always_comb begin
    candidate_d = candidate_q;
    locked_d    = locked_q;
    lane_id_d   = lane_id_q;
    remaining_d = remaining_q;
    mismatch_d  = mismatch_q;
    bip_armed_d = bip_armed_q;
    write_d     = 1'b0;
    bip_error_d = 1'b0;
    lock_loss_d = 1'b0;

    if (!rx_cfg_enable) begin
      candidate_d = 1'b0;
      locked_d    = 1'b0;
    end else if (input_valid_q) begin
      remaining_d = at_period ? period_last : remaining_q - 15'd1;

      if (locked_q) begin
        write_d = 1'b1;
        if (at_period) begin
          if (marker_of_lane) begin
            mismatch_d  = '0;
            bip_armed_d = 1'b1;
            bip_error_d = bip_armed_q & (bip_q != payload[31:24]);
          end else if (mismatch_q == 2'd3) begin
            locked_d    = 1'b0;
            write_d     = 1'b0;
            lock_loss_d = 1'b1;
          end else begin
            mismatch_d = mismatch_q + 2'd1;
          end
        end
      end else if (candidate_q) begin
        if (at_period) begin
          if (marker_of_lane) begin
            candidate_d = 1'b0;
            locked_d    = 1'b1;
            write_d     = 1'b1;
            mismatch_d  = '0;
            bip_armed_d = 1'b1;
          end else if (marker_seen) begin
            lane_id_d = marker_id;
          end else begin
            candidate_d = 1'b0;
          end
        end
      end else if (marker_seen) begin
        candidate_d = 1'b1;
        lane_id_d   = marker_id;
        remaining_d = period_last;
      end
    end
  end

  always_ff @(posedge rx_clk or negedge rx_rst_sync_n) begin
    if (!rx_rst_sync_n) begin
      candidate_q <= 1'b0;
      locked_q    <= 1'b0;
      lane_id_q   <= '0;
      remaining_q <= '0;
      mismatch_q  <= '0;
      bip_armed_q <= 1'b0;
    end else begin
      candidate_q <= candidate_d;
      locked_q    <= locked_d;
      lane_id_q   <= lane_id_d;
      remaining_q <= remaining_d;
      mismatch_q  <= mismatch_d;
      bip_armed_q <= bip_armed_d;
    end
  end

  // Accumulate BIP3 from each marker position
  // Outside lock every block restarts the sum, so it runs from the candidate marker on.
  always_ff @(posedge rx_clk or negedge rx_rst_sync_n) begin
    if (!rx_rst_sync_n) begin
      bip_q <= '0;
    end else if (input_valid_q) begin
      if (at_period || !(candidate_q || locked_q)) begin
        bip_q <= block_parity;
      end else begin
        bip_q <= bip_q ^ block_parity;
      end
    end
  end

  // Register writes and events
  always_ff @(posedge rx_clk or negedge rx_rst_sync_n) begin
    if (!rx_rst_sync_n) begin
      rx_write_valid  <= 1'b0;
      rx_write_marker <= 1'b0;
      rx_bip_error    <= 1'b0;
      rx_sync_error   <= 1'b0;
      rx_lock_loss    <= 1'b0;
    end else begin
      rx_write_valid  <= write_d;
      rx_write_marker <= at_period;
      rx_bip_error    <= bip_error_d;
      rx_sync_error   <= input_valid_q & (sync_header[0] == sync_header[1]);
      rx_lock_loss    <= lock_loss_d;
    end
  end

  xcode_clock_gate u_write_gate (
    .clk         (rx_clk),
    .enable      (input_valid_q),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    rx_write_block <= input_block_q;
  end

  assign rx_locked  = locked_q;
  assign rx_lane_id = lane_id_q;

endmodule
