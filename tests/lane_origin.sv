// Line out lane origin monitor

module xcode_lane_origin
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

  // Periods searched either side of a lane's expected beats
  localparam int REACH = 3;

  bit     check_enable = 0;
  int     streams = 0;
  string  findings [$];
  longint stream_markers [4] = '{-1, -1, -1, -1};

  bit            stream_open = 0;
  bit            located = 0;
  int            stream_blocks = 0;
  longint        next_beat [4];
  bit            lane_lost [4];
  int            lost_blocks [4];
  int            lost_block [4];
  longint        lost_beat [4];
  logic [2047:0] buffer = '0;
  int            buffered_bits = 0;

  function automatic void note(string text);
    $display("[%0t] lane origin: %s", $time, text);
    findings.push_back(text);
  endfunction

  // Beats of the data block that follows a given beat, past any marker beat
  function automatic void walk(input longint start, output longint beats [4], output longint after);
    longint beat;
    beat = start;
    for (int index = 0; index < 4; index++) begin
      if (is_marker_beat(beat)) beat++;
      beats[index] = beat;
      beat++;
    end
    after = beat;
  endfunction

  // Compare the block class and payload bits 63:58 of one lane's four slots
  // The descrambler makes these bits from the block's own payload, so they hold whatever lane or period came before.
  function automatic bit lane_matches(decoded_t decoded, int lane, longint beats [4]);
    for (int index = 0; index < 4; index++) begin
      block_t expected;
      block_t actual;
      if (beats[index] < 0 || beats[index] > history_newest || beats[index] <= history_newest - HISTORY) return 0;
      expected = history[beats[index] % HISTORY][lane];
      actual = decoded.slots[4 * index + lane];
      if ((expected[1:0] == 2'b10) != (actual[1:0] == 2'b10)) return 0;
      if (expected[65:60] != actual[65:60]) return 0;
    end
    return 1;
  endfunction

  // Find the marker whose next data block matches one lane of the stream's first data block
  function automatic longint locate_lane(decoded_t decoded, int lane);
    longint marker;
    longint beats [4];
    longint after;
    marker = history_newest - (history_newest % period);
    while (marker > history_newest - HISTORY + period) begin
      walk(marker, beats, after);
      if (lane_matches(decoded, lane, beats)) return marker;
      marker -= period;
    end
    return -1;
  endfunction

  function automatic void take_data(decoded_t decoded);
    longint beats [4];
    longint after;

    // Locate each lane on its own at the head of a stream
    if (!located) begin
      string text;
      bit    mixed;
      located = 1;
      mixed = 0;
      for (int lane = 0; lane < 4; lane++) begin
        stream_markers[lane] = locate_lane(decoded, lane);
        lane_lost[lane] = stream_markers[lane] < 0;
        lost_blocks[lane] = 4;
        lost_block[lane] = stream_blocks;
        lost_beat[lane] = -1;
        if (lane_lost[lane]) begin
          note($sformatf("stream %0d: logical lane %0d follows no client marker", streams, lane));
        end
        next_beat[lane] = lane_lost[lane] ? stream_markers[0] : stream_markers[lane];
        if (stream_markers[lane] != stream_markers[0]) mixed = 1;
      end
      text = $sformatf("stream %0d starts from the markers of beats %0d, %0d, %0d and %0d on logical lanes 0 to 3",
                       streams, stream_markers[0], stream_markers[1], stream_markers[2], stream_markers[3]);
      if (mixed) begin
        note($sformatf("%s, which are not one marker", text));
      end else begin
        $display("[%0t] lane origin: %s", $time, text);
      end
    end

    // Follow each lane, and find the period that a lane jumped to
    // A lane that jumps inside a data block matches no period there, so the search goes on in the next blocks.
    for (int lane = 0; lane < 4; lane++) begin
      walk(next_beat[lane], beats, after);
      if (!lane_lost[lane] && lane_matches(decoded, lane, beats)) begin
        next_beat[lane] = after;
        continue;
      end
      if (!lane_lost[lane]) begin
        lane_lost[lane] = 1;
        lost_blocks[lane] = 0;
        lost_beat[lane] = beats[0];
        lost_block[lane] = stream_blocks;
      end
      for (int shift = -REACH; shift <= REACH && lane_lost[lane]; shift++) begin
        longint moved [4];
        longint moved_after;
        walk(next_beat[lane] + shift * period, moved, moved_after);
        if (lane_matches(decoded, lane, moved)) begin
          lane_lost[lane] = 0;
          next_beat[lane] = moved_after;
          if (shift != 0) begin
            note($sformatf("stream %0d from block %0d: logical lane %0d carries its beats %0d period%s %s, from about beat %0d on",
                           streams, lost_block[lane], lane, shift < 0 ? -shift : shift, shift == 1 || shift == -1 ? "" : "s",
                           shift > 0 ? "ahead" : "behind", lost_beat[lane]));
          end
        end
      end
      if (lane_lost[lane]) begin
        next_beat[lane] = after;
        lost_blocks[lane]++;
        if (lost_blocks[lane] == 4) begin
          note($sformatf("stream %0d from block %0d: logical lane %0d left the client's beats at beat %0d", streams,
                         lost_block[lane], lane, lost_beat[lane]));
        end
      end
    end
  endfunction

  function automatic void take_block(logic [1026:0] bits);
    decoded_t decoded;
    decoded = decode_block(bits);
    if (!decoded.invalid && !decoded.record && stream_blocks > 0) begin
      take_data(decoded);
    end
    stream_blocks++;
  endfunction

  always @(posedge core_clk) begin
    if (check_enable && line_out_valid && line_out_ready) begin
      if (line_out_start) begin
        stream_open = 1;
        located = 0;
        stream_blocks = 0;
        buffered_bits = 0;
        streams++;
      end
      if (stream_open) begin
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
