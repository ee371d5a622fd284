// Transmit lane checker

module xcode_tx_check
  import xcode_tb_pkg::*;
(
  input  logic             tx_clk,
  input  logic [3:0][65:0] blocks,
  input  logic [3:0]       valids
);

  timeunit 1ns;
  timeprecision 1ps;

  typedef enum int { IDLE, SEARCH, TRACK, LOST } state_t;

  typedef struct packed {
    logic  marker;
    beat_t blocks;
    beat_t mask;
  } seen_t;

  bit     check_enable = 0;
  bit     measure = 0;
  longint blocks_sent = 0;
  longint measured_blocks = 0;
  int     restarts = 0;
  int     markers = 0;
  int     bip_checked = 0;
  longint beats_matched = 0;
  int     mismatches = 0;
  bit     running = 0;

  state_t      state = IDLE;
  logic [57:0] descrambler = '0;
  int          unreliable_bits = 0;
  logic [7:0]  bip [4];
  bit          bip_known = 0;
  seen_t       collected [$];

  function automatic bit is_marker(beat_t beat);
    for (int lane = 0; lane < 4; lane++)
      if (!marker_matches(beat[lane], lane)) return 0;
    return 1;
  endfunction

  function automatic void check_marker(beat_t beat, bit check_bip);
    for (int lane = 0; lane < 4; lane++) begin
      if (!marker_matches(beat[lane], lane)) begin
        mismatches++;
        fail($sformatf("tx lane %0d: marker fields wrong: %h", lane, beat[lane]));
      end
      if (beat[lane][65:58] != ~beat[lane][33:26]) begin
        mismatches++;
        fail($sformatf("tx lane %0d: BIP7 %h is not the complement of BIP3 %h",
                       lane, beat[lane][65:58], beat[lane][33:26]));
      end
      if (check_bip) begin
        if (beat[lane][33:26] != bip[lane]) begin
          mismatches++;
          fail($sformatf("tx lane %0d: BIP3 %h, computed %h", lane, beat[lane][33:26], bip[lane]));
        end
        bip_checked++;
      end
      bip[lane] = bip_update(8'h00, beat[lane]);
    end
    markers++;
  endfunction

  function automatic bit beats_equal(seen_t seen, tx_entry_t entry);
    if (seen.marker != entry.marker) return 0;
    if (seen.marker) return 1;
    return ((seen.blocks ^ entry.blocks) & seen.mask) == 0;
  endfunction

  // Find where a restarted lane set stands in the expected beats
  function automatic void search();
    for (int index = 0; index + 3 < tx_expected.size(); index++) begin
      bit found;
      found = 1;
      for (int offset = 0; offset < 4 && found; offset++)
        found = beats_equal(collected[offset], tx_expected[index + offset]);
      if (found) begin
        for (int drop = 0; drop < index + 4; drop++) void'(tx_expected.pop_front());
        beats_matched += 4;
        state = TRACK;
        return;
      end
    end
    mismatches++;
    fail($sformatf("tx: restart %0d matches no expected marker and beats (%0d expected beats held)",
                   restarts, tx_expected.size()));
    state = LOST;
  endfunction

  function automatic void track(seen_t seen);
    tx_entry_t entry;
    if (tx_expected.size() == 0) begin
      mismatches++;
      fail("tx: beat sent that egress was never given");
      state = LOST;
      return;
    end
    entry = tx_expected.pop_front();
    if (!beats_equal(seen, entry)) begin
      mismatches++;
      if (mismatches <= 10)
        for (int lane = 0; lane < 4; lane++)
          $display("[%0t] tx lane %0d: marker %0b/%0b expected %h got %h", $time, lane,
                   entry.marker, seen.marker, entry.blocks[lane], seen.blocks[lane]);
      fail($sformatf("tx: beat %0d after restart %0d differs from the looped stream", beats_matched, restarts));
    end
    beats_matched++;
  endfunction

  always @(posedge tx_clk) begin
    seen_t seen;

    if (!check_enable) begin
      running = 0;
      state = IDLE;
    end else if (valids != 4'h0 && valids != 4'hF) begin
      fail($sformatf("tx: lane valids %b not in step", valids));
    end else if (valids == 4'h0) begin
      if (blocks != '0) fail("tx: blocks not 0 while the lanes are idle");
      running = 0;
      state = IDLE;
    end else begin
      blocks_sent += 4;
      if (measure) measured_blocks += 4;
      seen = '0;
      seen.marker = is_marker(blocks);

      // A restart begins with a marker beat
      if (!running) begin
        running = 1;
        restarts++;
        if (!seen.marker) begin
          mismatches++;
          fail($sformatf("tx: restart %0d does not begin with a marker beat", restarts));
        end
        check_marker(blocks, 0);
        bip_known = 1;
        unreliable_bits = 58;
        collected.delete();
        collected.push_back(seen);
        state = SEARCH;
      end else begin
        if (seen.marker) begin
          check_marker(blocks, bip_known);
        end else begin
          for (int lane = 0; lane < 4; lane++) begin
            int masked;
            bip[lane] = bip_update(bip[lane], blocks[lane]);
            seen.blocks[lane] = {descramble(blocks[lane][65:2], descrambler), blocks[lane][1:0]};
            seen.mask[lane] = '1;
            masked = unreliable_bits > 64 ? 64 : unreliable_bits;
            for (int i = 0; i < masked; i++) seen.mask[lane][2 + i] = 1'b0;
            unreliable_bits -= masked;
          end
        end

        case (state)
          SEARCH: begin
            collected.push_back(seen);
            if (collected.size() == 4) search();
          end
          TRACK: track(seen);
          default: ;
        endcase
      end
    end
  end

endmodule
