// Deskew read control

module xcode_deskew_read (
  input  logic        core_clk,
  input  logic        core_rst_sync_n,
  input  logic        ingress_hold,
  input  logic        ingress_abort,
  input  logic [7:0]  deskew_max,
  input  logic [14:0] active_period,
  input  logic        active_period_valid,
  input  logic [3:0]  rx_locked_core,
  input  logic [7:0]  rx_lane_id_core,
  input  logic [35:0] read_entries,
  input  logic [3:0]  read_gaps,
  input  logic [3:0]  capture_markers,
  input  logic [3:0]  capture_gaps,
  input  logic [3:0]  capture_side_ok,
  output logic [3:0]  read_request,
  output logic [3:0]  read_rewind,
  output logic [3:0]  read_drop,
  output logic        capture_beat,
  output logic        capture_marker_predicted,
  output logic        capture_record,
  output logic        capture_record_start,
  output logic [1:0]  capture_record_position,
  output logic        ingress_aligned,
  output logic [7:0]  ingress_lane_map
);

  logic        advance;
  logic [3:0]  available_q;
  logic [3:0]  overdue_q;
  logic [3:0]  overdue;
  logic [8:0]  entries [4];
  logic [9:0]  lead;
  logic        spread_ok;
  logic        spread_ok_q;
  logic        all_found_q;

  logic [3:0]  found_q;
  logic [3:0]  search_pending_q;
  logic [3:0]  search_captured_q;
  logic [3:0]  marker_back;
  logic [3:0]  search_read;
  logic [3:0]  drop;

  logic [3:0]  lane_present;
  logic [7:0]  lane_map;
  logic        align_now;

  logic        aligned_q;
  logic [7:0]  lane_map_q;
  logic [14:0] remaining_q;
  logic [1:0]  block_beat_q;
  logic        record_sent_q;
  logic        first_record_q;
  logic        first_marker_q;
  logic [1:0]  pause_q;
  logic        expect_marker;
  logic        record_due;
  logic        record_issue;
  logic        read_beat;
  logic        read_first_beat;

  logic        stage_beat_q;
  logic        stage_predicted_q;
  logic        stage_gap_check_q;
  logic        stage_record_q;
  logic        stage_start_q;
  logic [1:0]  stage_position_q;
  logic        capture_predicted_q;
  logic        capture_gap_check_q;

  // Freeze on hold, but let an abort act at once
  assign advance = ~ingress_hold & ~ingress_abort;

  // Look at each lane's buffer
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      entries[p] = rx_locked_core[p] ? read_entries[9*p +: 9] : '0;
    end
  end

  // Compare the age of each head with the other lanes
  // A head marker is dropped once another locked lane's oldest unread block, or its marker, arrived more than DESKEW_MAX blocks later. A plain entry count would include the backlog of a lane that is still reading through its buffer, and would drop markers that can still align.
  // Against a lane that holds its marker the ages are known to a block, since the pointer synchronizers run alike. Against a lane that still searches, up to three of its entries can be in flight, so four blocks of margin keep a skew of exactly DESKEW_MAX aligned.
  // The entry count gives a head's age only while the lane wrote every block behind it, so a head with a gap after it, or a stop still open, is dropped and never aligned on.
  always_comb begin
    spread_ok = 1'b1;
    for (int p = 0; p < 4; p++) begin
      // Drop a nearly full head as well, because lanes skewed beyond DESKEW_MAX would otherwise gain backlog every period until a buffer overflows
      overdue[p] = entries[p] >= 9'd250;
      if (found_q[p] && read_gaps[p]) begin
        overdue[p] = 1'b1;
        spread_ok  = 1'b0;
      end
      for (int q = 0; q < 4; q++) begin
        lead = {1'b0, entries[p]} - {1'b0, entries[q]};
        if (q != p && !lead[9] && found_q[p] && found_q[q] && lead[8:0] > {1'b0, deskew_max} + 9'd1) begin
          overdue[p] = 1'b1;
          spread_ok  = 1'b0;
        end
        if (q != p && !lead[9] && !found_q[q] && lead[8:0] > {1'b0, deskew_max} + 9'd4) begin
          overdue[p] = 1'b1;
        end
      end
    end
  end

  // Register the lane states that start a read
  // The read enables reach the SRAMs a clock-tree offset early, so they come from registers. A lane counts as ready with two entries, which leaves one to read in the next cycle whatever this one reads. A drop can leave fewer, so a lane that drops waits a cycle for its new count.
  always_ff @(posedge core_clk or negedge core_rst_sync_n) begin
    if (!core_rst_sync_n) begin
      overdue_q   <= '0;
      available_q <= '0;
      spread_ok_q <= 1'b0;
      all_found_q <= 1'b0;
    end else begin
      overdue_q   <= overdue;
      spread_ok_q <= spread_ok;
      all_found_q <= &found_q;
      for (int p = 0; p < 4; p++) begin
        available_q[p] <= (read_entries[9*p +: 9] >= 9'd2) & ~drop[p];
      end
    end
  end

  // Search each lane for a marker at its head
  // Reads run ahead of the returning flags, so a marker is seen two reads late and the read pointer is rewound to it. A marker flag whose side parity disagrees is passed over, and the search goes on to the lane's next marker.
  // A dropped head takes every block up to the lane's next marker with it at once, because reading them one a cycle leaves a backlog that drains only at the core clock's headroom.
  assign marker_back = search_captured_q & capture_markers & capture_side_ok;
  assign read_rewind = {4{advance & ~aligned_q}} & rx_locked_core & ~found_q & marker_back;
  assign drop        = {4{advance & ~aligned_q & ~align_now}} & rx_locked_core & found_q & overdue_q;
  assign search_read = {4{advance & ~aligned_q}} & rx_locked_core & available_q & ~found_q & ~marker_back;
  assign read_drop   = drop;

  always_ff @(posedge core_clk or negedge core_rst_sync_n) begin
    if (!core_rst_sync_n) begin
      found_q           <= '0;
      search_pending_q  <= '0;
      search_captured_q <= '0;
    end else if (ingress_abort || aligned_q) begin
      found_q           <= '0;
      search_pending_q  <= '0;
      search_captured_q <= '0;
    end else if (!ingress_hold) begin
      found_q           <= rx_locked_core & ((found_q & ~drop) | read_rewind);
      search_pending_q  <= rx_locked_core & search_read & ~found_q;
      search_captured_q <= rx_locked_core & search_pending_q & ~read_rewind;
    end
  end

  // Map logical lanes to physical lanes
  always_comb begin
    lane_present = '0;
    lane_map     = '0;
    for (int k = 0; k < 4; k++) begin
      for (int p = 0; p < 4; p++) begin
        if (rx_lane_id_core[2*p +: 2] == k[1:0]) begin
          lane_present[k]    = 1'b1;
          lane_map[2*k +: 2] = lane_map[2*k +: 2] | p[1:0];
        end
      end
    end
  end

  // Align when every lane holds a marker of its own logical lane
  // The spread is judged one cycle after the last lane finds its marker, so that it covers all four.
  assign align_now = advance & ~aligned_q & active_period_valid & (&found_q) & (&rx_locked_core) & (&lane_present) & all_found_q & spread_ok_q;

  // Predict the marker beat and the record
  assign expect_marker = remaining_q == '0;
  assign record_due    = (block_beat_q == 2'd0) & (remaining_q < 15'd4) & ~record_sent_q;
  assign record_issue  = advance & aligned_q & (pause_q == 2'd0) & record_due;

  // Read all four lanes in step
  // The latency test probes read_beat and read_first_beat by name.
  assign read_beat       = advance & aligned_q & (pause_q == 2'd0) & ~record_due & (&available_q);
  assign read_first_beat = read_beat & ~expect_marker & (block_beat_q == 2'd0);

  assign read_request = search_read | {4{read_beat}};

  // Count beats through the period
  always_ff @(posedge core_clk or negedge core_rst_sync_n) begin
    if (!core_rst_sync_n) begin
      aligned_q      <= 1'b0;
      lane_map_q     <= '0;
      remaining_q    <= '0;
      block_beat_q   <= '0;
      record_sent_q  <= 1'b0;
      first_record_q <= 1'b0;
      first_marker_q <= 1'b0;
      pause_q        <= '0;
    end else if (ingress_abort) begin
      aligned_q <= 1'b0;
      pause_q   <= '0;
    end else if (align_now) begin
      aligned_q      <= 1'b1;
      lane_map_q     <= lane_map;
      remaining_q    <= '0;
      block_beat_q   <= '0;
      record_sent_q  <= 1'b0;
      first_record_q <= 1'b1;
      first_marker_q <= 1'b1;
      pause_q        <= '0;
    end else if (record_issue) begin
      record_sent_q  <= 1'b1;
      first_record_q <= 1'b0;
      pause_q        <= 2'd3;
    end else if (read_beat) begin
      first_marker_q <= 1'b0;
      if (expect_marker) begin
        remaining_q <= active_period - 15'd1;
      end else begin
        remaining_q   <= remaining_q - 15'd1;
        block_beat_q  <= block_beat_q + 2'd1;
        record_sent_q <= 1'b0;
      end
    end else if (advance && pause_q != 2'd0) begin
      pause_q <= pause_q - 2'd1;
    end
  end

  // Carry tags beside the data to the capture registers
  always_ff @(posedge core_clk or negedge core_rst_sync_n) begin
    if (!core_rst_sync_n) begin
      stage_beat_q            <= 1'b0;
      stage_predicted_q       <= 1'b0;
      stage_gap_check_q       <= 1'b0;
      stage_record_q          <= 1'b0;
      stage_start_q           <= 1'b0;
      stage_position_q        <= '0;
      capture_beat            <= 1'b0;
      capture_predicted_q     <= 1'b0;
      capture_gap_check_q     <= 1'b0;
      capture_record          <= 1'b0;
      capture_record_start    <= 1'b0;
      capture_record_position <= '0;
    end else if (ingress_abort) begin
      stage_beat_q   <= 1'b0;
      stage_record_q <= 1'b0;
      capture_beat   <= 1'b0;
      capture_record <= 1'b0;
    end else if (!ingress_hold) begin
      stage_beat_q            <= read_beat;
      stage_predicted_q       <= expect_marker;
      stage_gap_check_q       <= expect_marker & ~first_marker_q;
      stage_record_q          <= record_issue;
      stage_start_q           <= first_record_q;
      stage_position_q        <= remaining_q[1:0];
      capture_beat            <= stage_beat_q;
      capture_predicted_q     <= stage_predicted_q;
      capture_gap_check_q     <= stage_gap_check_q;
      capture_record          <= stage_record_q;
      capture_record_start    <= stage_start_q;
      capture_record_position <= stage_position_q;
    end
  end

  // Take a marker after a gap in a lane's writes as a marker out of place
  // Only the marker that ingress aligned on may follow a gap, since the gap lies behind it. At any later predicted marker the lane lost blocks of its stream, and the marker beat then counts as a data beat, whose markers raise the abort. A gap flag whose side parity disagrees is ignored.
  assign capture_marker_predicted = capture_predicted_q & ~(capture_gap_check_q & |(capture_gaps & capture_side_ok));

  assign ingress_aligned  = aligned_q;
  assign ingress_lane_map = lane_map_q;

endmodule
