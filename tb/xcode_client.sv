// 40GBASE-R client source

module xcode_client
  import xcode_tb_pkg::*;
(
  input  logic             rx_clk,
  output logic [3:0][65:0] blocks,
  output logic [3:0]       valids
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam int RING = 256;

  bit     running = 0;
  bit     random_inputs = 0;
  int     lane_start [4] = '{0, 0, 0, 0};
  int     corrupt_markers [4] = '{0, 0, 0, 0};
  int     bip_errors [4] = '{0, 0, 0, 0};
  int     sync_errors [4] = '{0, 0, 0, 0};
  int     type_errors = 0;
  int     sync_errors_sent [4] = '{0, 0, 0, 0};
  int     type_errors_sent = 0;
  int     zero_beats = 0;
  int     decoy_until = 0;
  int     decoy_distance = 3;
  int     decoy_headers_bad [4] = '{0, 0, 0, 0};
  int     headers_bad_driven [4] = '{0, 0, 0, 0};
  longint header_bad_time_ps [4] = '{0, 0, 0, 0};
  int     marker_moves [4] = '{0, 0, 0, 0};
  int     markers_moved = 0;
  longint moved_marker = -1;
  int     moved_bip_errors [4] = '{0, 0, 0, 0};

  longint     beat = 0;
  bit         idle_run = 1;
  logic [7:0] bip [4] = '{8'h00, 8'h00, 8'h00, 8'h00};
  logic [57:0] scrambler = '0;
  block_t     sent [4][RING];
  longint     move_marker [4] = '{-1, -1, -1, -1};
  int         move_step [4] = '{0, 0, 0, 0};

  function automatic block_t random_block();
    logic [63:0] payload;
    payload = random64();
    if (random_percent(idle_run ? 85 : 10))
      return {payload[63:8], BLOCK_TYPES[random_range(0, 14)], 2'b01};
    return {payload, 2'b10};
  endfunction

  function automatic block_t filler_block();
    return {random64(), 2'b10};
  endfunction

  // Marker pattern of a lane without a control header
  // Descramble the pattern first, so that the scrambler puts it on the wire unchanged. Decoys
  // alternate between a data header and an invalid one.
  function automatic block_t decoy_block(int lane);
    block_t      pattern;
    logic [57:0] state;
    longint      decoy_index;
    pattern = marker_block(lane, random32());
    state = scrambler;
    decoy_index = (beat + decoy_distance) / period;
    if (decoy_index % 2 == 1) return {descramble(pattern[65:2], state), 2'b10};
    decoy_headers_bad[lane]++;
    return {descramble(pattern[65:2], state), lane % 2 == 1 ? 2'b11 : 2'b00};
  endfunction

  // Filler, then markers of other logical lanes, ahead of lane_start
  function automatic block_t early_marker_block(int lane, longint delayed);
    longint index;
    index = delayed / period;
    if (index % 4 == 0) return filler_block();
    return marker_block(int'((lane + index) % 4), random32());
  endfunction

  // Note what a marker sent in place of a data block changes downstream
  // The descrambler takes the marker as that block's payload, which changes the block and, through
  // the taps at 39 and 58 bits, the first 58 payload bits of the next block in stream order. A marker
  // sent early leaves the displaced block in the receiver's next BIP3 period in place of the marker.
  function automatic void note_moved_marker(int lane, longint marker, longint place);
    logic [63:0] delta;
    longint      next_beat;
    int          next_lane;

    delta = sent[lane][marker % RING][65:2] ^ sent[lane][place % RING][65:2];
    slot_changes[4 * place + lane] = '{1'b1, delta ^ (delta << 39) ^ (delta << 58)};

    // Find the next block in stream order, past the marker beat
    next_beat = place;
    next_lane = lane + 1;
    if (next_lane == 4) begin
      next_lane = 0;
      next_beat++;
      if (is_marker_beat(next_beat)) next_beat++;
    end
    slot_changes[4 * next_beat + next_lane] = '{1'b0, (delta >> 25) ^ (delta >> 6)};

    if (place < marker && bip_update(8'h00, sent[lane][marker % RING]) != bip_update(8'h00, sent[lane][place % RING]))
      moved_bip_errors[lane]++;
    moved_marker = marker;
    markers_moved++;
  endfunction

  // Build one beat of the four logical lanes
  task automatic build_beat();
    block_t raw [4];
    block_t lane_block;
    beat_t  history_beat;

    if (random_percent(3)) idle_run = !idle_run;

    if (is_marker_beat(beat)) begin
      for (int lane = 0; lane < 4; lane++) begin
        logic [7:0] bip3;
        bip3 = bip[lane];
        if (bip_errors[lane] > 0) begin
          bip3 ^= 8'h01;
          bip_errors[lane]--;
        end
        lane_block = marker_block(lane, bip3);
        if (corrupt_markers[lane] > 0) begin
          lane_block[2] ^= 1'b1;
          corrupt_markers[lane]--;
        end
        bip[lane] = bip_update(8'h00, lane_block);
        sent[lane][beat % RING] = lane_block;
      end
      return;
    end

    for (int lane = 0; lane < 4; lane++) begin
      raw[lane] = random_block();
      if (zero_beats > 0) raw[lane] = {64'h0, 2'b10};

      // Inject decoys, header and type errors on request
      if (beat < decoy_until && beat % period == period - decoy_distance) begin
        raw[lane] = decoy_block(lane);
      end else if (sync_errors[lane] > 0) begin
        raw[lane][1:0] = sync_errors_sent[lane][0] ? 2'b11 : 2'b00;
        sync_errors[lane]--;
        sync_errors_sent[lane]++;
      end else if (type_errors > 0 && raw[lane][1:0] == 2'b01) begin
        raw[lane][9:2] = 8'h00;
        type_errors--;
        type_errors_sent++;
      end

      history_beat[lane] = raw[lane];
      lane_block = {scramble(raw[lane][65:2], scrambler), raw[lane][1:0]};
      bip[lane] = bip_update(bip[lane], lane_block);
      sent[lane][beat % RING] = lane_block;
    end
    history[beat % HISTORY] = history_beat;
    history_newest = beat;
    if (zero_beats > 0) zero_beats--;
  endtask

  // Drive the physical lanes
  always @(posedge rx_clk) begin
    logic [3:0][65:0] next_blocks;
    logic [3:0]       next_valids;

    if (random_inputs) begin
      for (int lane = 0; lane < 4; lane++) begin
        logic [31:0] noise;
        noise = random32();
        next_blocks[lane] = {random64(), noise[1:0]};
        next_valids[lane] = noise[2];
      end
    end else if (!running) begin
      next_blocks = '0;
      next_valids = '0;
    end else begin
      build_beat();
      for (int physical = 0; physical < 4; physical++) begin
        int     lane;
        longint delayed;
        lane = lane_of_physical[physical];
        delayed = beat - skew_of_physical[physical];
        if (delayed < 0) begin
          next_blocks[physical] = filler_block();
        end else begin
          longint source;
          source = delayed;

          // Swap the next marker with the block after it (late) or before it (early)
          // The block after the current one is read from the ring, which holds it only on a lane skewed by one block or more.
          if (marker_moves[lane] != 0 && move_marker[lane] < 0 && is_marker_beat(delayed + 2)) begin
            move_marker[lane] = delayed + 2;
            move_step[lane] = marker_moves[lane] > 0 ? 1 : -1;
            marker_moves[lane] = 0;
          end
          if (move_marker[lane] >= 0) begin
            if (delayed == move_marker[lane]) source = delayed + move_step[lane];
            else if (delayed == move_marker[lane] + move_step[lane]) source = move_marker[lane];
            if (delayed == move_marker[lane] + (move_step[lane] > 0 ? 1 : 0)) begin
              note_moved_marker(lane, move_marker[lane], move_marker[lane] + move_step[lane]);
              move_marker[lane] = -1;
            end
          end

          next_blocks[physical] = sent[lane][source % RING];
          if (is_marker_beat(delayed) && delayed < lane_start[physical])
            next_blocks[physical] = early_marker_block(lane, delayed);
        end
      end
      next_valids = 4'hF;
      beat++;

      // Note when an invalid sync header reaches each physical lane
      for (int physical = 0; physical < 4; physical++) begin
        if (next_blocks[physical][1:0] == 2'b00 || next_blocks[physical][1:0] == 2'b11) begin
          headers_bad_driven[physical]++;
          header_bad_time_ps[physical] = longint'($realtime * 1000.0) + 1000;
        end
      end
    end

    // Assign whole vectors, because Verilator takes the index of a delayed target when the value lands
    blocks <= #1ns next_blocks;
    valids <= #1ns next_valids;
  end

endmodule
