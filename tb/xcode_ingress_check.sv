// Line out stream checker

module xcode_ingress_check
  import xcode_tb_pkg::*;
(
  input  logic         core_clk,
  input  logic [255:0] line_out_data,
  input  logic         line_out_valid,
  input  logic         line_out_start,
  input  logic         line_out_ready
);

  timeunit 1ns;
  timeprecision 1ps;

  bit     check_enable = 0;
  bit     measure = 0;
  bit     log_blocks = 0;
  longint measured_blocks = 0;
  longint measured_cycles = 0;
  longint blocks_66b = 0;
  int     data_blocks = 0;
  int     records = 0;
  int     streams = 0;
  int     mismatches = 0;
  logic [3:0] positions_seen = '0;
  longint first_marker = -1;
  longint stream_marker = -1;
  int     changed_slots = 0;
  int     changed_slots_differing = 0;
  block_event_t block_events [$];

  bit            stream_open = 0;
  bit            synced = 0;
  bit            record_seen = 0;
  int            record_position = 0;
  int            stream_blocks = 0;
  longint        next_beat = 0;
  logic [2047:0] buffer = '0;
  int            buffered_bits = 0;

  // A core reset ends the stream
  function automatic void reset_seen();
    stream_open = 0;
    buffered_bits = 0;
  endfunction

  function automatic void walk(input longint start, output longint beats [4],
                               output bit has_marker, output int position, output longint after);
    longint beat;
    beat = start;
    has_marker = 0;
    position = 0;
    for (int index = 0; index < 4; index++) begin
      if (is_marker_beat(beat)) begin
        has_marker = 1;
        position = index;
        beat++;
      end
      beats[index] = beat;
      beat++;
    end
    after = beat;
  endfunction

  function automatic bit beat_available(longint beat);
    return beat >= 0 && beat <= history_newest && beat > history_newest - HISTORY;
  endfunction

  // Compare one data block with client beats, slot 0 partly at a stream start
  function automatic int compare_block(decoded_t decoded, longint beats [4], bit stream_head, bit report);
    int differences = 0;
    for (int slot = 0; slot < 16; slot++) begin
      logic [66:0] expected;
      logic [66:0] actual;
      logic [66:0] mask;
      longint beat;
      beat = beats[slot / 4];
      if (!beat_available(beat)) begin
        if (report) fail($sformatf("line_out: beat %0d is not in the client history", beat));
        return 16;
      end
      expected = transcode(received_block(beat, slot % 4));
      if (report && slot_changes.exists(4 * beat + slot % 4)) begin
        changed_slots++;
        if (expected != transcode(history[beat % HISTORY][slot % 4])) changed_slots_differing++;
      end
      actual = {decoded.error_slot[slot], decoded.slots[slot]};
      mask = '1;
      if (stream_head && slot == 0) begin
        mask = {1'b1, 6'h3F, 58'h0, 2'b11};
        if (expected[1:0] != 2'b10) begin
          mask[66] = 1'b0;
          mask[1:0] = 2'b00;
          if (actual[1:0] != 2'b01) differences++;
        end
      end
      if (((expected ^ actual) & mask) != 0) begin
        differences++;
        if (report && mismatches < 10)
          $display("[%0t] line_out: stream %0d block %0d slot %0d beat %0d lane %0d expected %0b_%h got %0b_%h",
                   $time, streams, stream_blocks, slot, beat, slot % 4,
                   expected[66], expected[65:0], actual[66], actual[65:0]);
      end
    end
    return differences;
  endfunction

  function automatic void check_record(decoded_t decoded);
    logic [7:0] expected_map;
    for (int physical = 0; physical < 4; physical++)
      expected_map[2*lane_of_physical[physical] +: 2] = physical[1:0];
    if (decoded.lane_map != expected_map) begin
      mismatches++;
      fail($sformatf("line_out: record lane map %h, expected %h", decoded.lane_map, expected_map));
    end
  endfunction

  // Locate the first data block of a stream in the client history
  function automatic bit locate(decoded_t decoded);
    longint marker;
    longint beats [4];
    bit     has_marker;
    int     position;
    longint after;

    marker = history_newest - (history_newest % period);
    while (marker > history_newest - HISTORY + period) begin
      walk(marker, beats, has_marker, position, after);
      if (beat_available(beats[3]) && compare_block(decoded, beats, 1, 0) == 0) begin
        next_beat = marker;
        stream_marker = marker;
        if (first_marker < 0) first_marker = marker;
        return 1;
      end
      marker -= period;
    end
    return 0;
  endfunction

  function automatic void check_data(decoded_t decoded);
    longint beats [4];
    bit     has_marker;
    int     position;
    longint after;
    bit     stream_head;
    int     differences;

    stream_head = !synced;
    if (!synced) begin
      if (!locate(decoded)) begin
        mismatches++;
        fail($sformatf("line_out: first data block of stream %0d follows no client marker", streams));
        return;
      end
      synced = 1;
    end

    walk(next_beat, beats, has_marker, position, after);
    next_beat = after;
    if (has_marker && !record_seen) begin
      mismatches++;
      fail($sformatf("line_out: no record ahead of the data block holding marker beat (position %0d)", position));
    end else if (!has_marker && record_seen) begin
      mismatches++;
      fail("line_out: record ahead of a data block without a marker beat");
    end else if (has_marker && record_position != position) begin
      mismatches++;
      fail($sformatf("line_out: record position %0d, marker beat at %0d", record_position, position));
    end
    record_seen = 0;

    differences = compare_block(decoded, beats, stream_head, 1);
    if (differences > 0) begin
      mismatches++;
      fail($sformatf("line_out: %0d slots differ from the client in stream %0d block %0d",
                     differences, streams, stream_blocks));
    end
    if (log_blocks)
      block_events.push_back('{longint'($realtime * 1000.0), (1027 * stream_blocks) % 256, has_marker, position, streams});
  endfunction

  function automatic void take_block(logic [1026:0] bits);
    decoded_t decoded;
    decoded = decode_block(bits);

    if (decoded.invalid) begin
      mismatches++;
      fail($sformatf("line_out: invalid block %0d in stream %0d", stream_blocks, streams));
    end else if (decoded.record) begin
      records++;
      blocks_66b += 4;
      if (measure) measured_blocks += 4;
      positions_seen[decoded.position] = 1'b1;
      check_record(decoded);
      if (stream_blocks == 0 && decoded.position != 0) begin
        mismatches++;
        fail($sformatf("line_out: stream %0d starts with a record of position %0d", streams, decoded.position));
      end
      if (record_seen) begin
        mismatches++;
        fail("line_out: two records in a row");
      end
      record_seen = 1;
      record_position = int'(decoded.position);
    end else begin
      data_blocks++;
      blocks_66b += 16;
      if (measure) measured_blocks += 16;
      if (stream_blocks == 0) begin
        mismatches++;
        fail($sformatf("line_out: stream %0d starts with a data block", streams));
      end else begin
        check_data(decoded);
      end
    end
    stream_blocks++;
  endfunction

  always @(posedge core_clk) begin
    if (measure) measured_cycles++;
    if (check_enable && line_out_valid && line_out_ready) begin

      // Open a stream on a start word
      if (line_out_start) begin
        stream_open = 1;
        synced = 0;
        record_seen = 0;
        stream_blocks = 0;
        buffered_bits = 0;
        streams++;
      end

      if (!stream_open) begin
        fail("line_out: word without line_out_start ahead of the first start word");
      end else begin
        buffer[buffered_bits +: 256] = line_out_data;
        buffered_bits += 256;
        while (buffered_bits >= 1027) begin
          logic [1026:0] bits;
          bits = buffer[1026:0];
          buffer = buffer >> 1027;
          buffered_bits -= 1027;
          take_block(bits);
        end
      end
    end
  end

endmodule
