// Egress latency from line_in to pcs_tx

module egress_latency_probe;

`include "probe_bench.svh"

  // Sweep: transmit restarts, each with tx_clk moved on by a share of its period while the lanes are idle
  int segments = 64;
  int measure_cycles = 1200;

  // Transmit lanes against the beats that egress took
  // Each beat is taken at the falling edge after the rising edge of tx_clk that presents it. The descrambler needs
  // 58 payload bits after a start, which are left out of the comparison.
  typedef enum int { IDLE, COLLECT, TRACK, LOST } track_state_t;

  typedef struct {
    bit     marker;
    beat_t  blocks;
    beat_t  mask;
    longint present_ps;
  } seen_beat_t;

  track_state_t state = IDLE;
  seen_beat_t   collected [$];
  logic [57:0]  descrambler = '0;
  int           unreliable_bits = 0;
  bit           measuring = 0;
  int           segment = 0;
  int           runs = 0;
  int           run_ends = 0;
  int           mismatches = 0;

  // Results
  longint beats = 0;
  longint longest_ps = -1;
  longint shortest_ps = -1;
  longint shortest_long_ps = -1;
  longint longest_short_ps = -1;
  string  longest_input = "";
  string  shortest_input = "";
  int     segment_beats [int];
  longint segment_longest [int];
  longint segment_shortest [int];
  int     phase_beats [8];

  function automatic bit marker_beat(logic [3:0][65:0] beat);
    for (int lane = 0; lane < 4; lane++)
      if (!marker_matches(beat[lane], lane)) return 0;
    return 1;
  endfunction

  function automatic bit beats_equal(seen_beat_t seen, egress_beat_t entry);
    if (seen.marker != entry.marker) return 0;
    if (seen.marker) return 1;
    return ((seen.blocks ^ entry.blocks) & seen.mask) == 0;
  endfunction

  function automatic void measure(seen_beat_t seen, egress_beat_t entry);
    longint long_ps;
    longint short_ps;
    int     phase_ps;
    string  input_text;

    if (!measuring || entry.marker) return;
    long_ps = seen.present_ps - entry.earliest_ps;
    short_ps = seen.present_ps - entry.latest_ps;
    phase_ps = int'((seen.present_ps - longint'(core_period_ns * 500.0)) % longint'(core_period_ns * 1000.0));
    input_text = $sformatf("segment %0d, beat %0d of a block starting at bit %0d of its word, tx_clk edge %.2f ns after a core_clk edge",
                           segment, entry.beat_index, entry.block_offset, real'(phase_ps) / 1000.0);
    beats++;
    phase_beats[phase_ps * 8 / int'(core_period_ns * 1000.0)]++;
    if (long_ps > longest_ps) begin
      longest_ps = long_ps;
      longest_input = input_text;
    end
    if (shortest_ps < 0 || short_ps < shortest_ps) begin
      shortest_ps = short_ps;
      shortest_input = input_text;
    end
    if (shortest_long_ps < 0 || long_ps < shortest_long_ps) shortest_long_ps = long_ps;
    if (short_ps > longest_short_ps) longest_short_ps = short_ps;
    segment_beats[segment]++;
    if (!segment_longest.exists(segment) || long_ps > segment_longest[segment]) segment_longest[segment] = long_ps;
    if (!segment_shortest.exists(segment) || short_ps < segment_shortest[segment]) segment_shortest[segment] = short_ps;
  endfunction

  // Find a new run in the beats that egress took
  function automatic void search();
    for (int index = 0; index + 3 < egress_beats.size(); index++) begin
      bit found;
      found = 1;
      for (int offset = 0; offset < 4 && found; offset++)
        found = beats_equal(collected[offset], egress_beats[index + offset]);
      if (found) begin
        for (int drop = 0; drop < index; drop++) void'(egress_beats.pop_front());
        for (int offset = 0; offset < 4; offset++) measure(collected[offset], egress_beats.pop_front());
        state = TRACK;
        return;
      end
    end
    mismatches++;
    fail($sformatf("run %0d matches no beats that egress took (%0d held)", runs, egress_beats.size()));
    state = LOST;
  endfunction

  always @(negedge tx_clk) begin
    seen_beat_t seen;
    if (tx_valids != 4'hF) begin
      if (state == TRACK) run_ends++;
      state = IDLE;
    end else begin
      seen = '{marker_beat(tx_blocks), '0, '0, now_ps() - longint'(tx_period_ns * 500.0)};
      if (state == IDLE) begin
        runs++;
        unreliable_bits = 58;
        collected.delete();
        state = COLLECT;
      end
      if (!seen.marker) begin
        for (int lane = 0; lane < 4; lane++) begin
          int masked;
          seen.blocks[lane] = {descramble(tx_blocks[lane][65:2], descrambler), tx_blocks[lane][1:0]};
          seen.mask[lane] = '1;
          masked = unreliable_bits > 64 ? 64 : unreliable_bits;
          for (int i = 0; i < masked; i++) seen.mask[lane][2 + i] = 1'b0;
          unreliable_bits -= masked;
        end
      end
      case (state)
        COLLECT: begin
          collected.push_back(seen);
          if (collected.size() == 4) search();
        end
        TRACK: begin
          if (egress_beats.size() == 0) begin
            mismatches++;
            fail("beat on pcs_tx that egress never took");
            state = LOST;
          end else if (!beats_equal(seen, egress_beats[0])) begin
            mismatches++;
            fail($sformatf("beat on pcs_tx differs from the next beat that egress took (run %0d)", runs));
            state = LOST;
          end else begin
            measure(seen, egress_beats.pop_front());
          end
        end
        default: ;
      endcase
    end
  end

  function automatic string cycles_text(longint time_ps);
    return $sformatf("%.2f ns, %.2f core_clk cycles, %.2f tx_clk cycles", real'(time_ps) / 1000.0,
                     real'(time_ps) / (core_period_ns * 1000.0), real'(time_ps) / (tx_period_ns * 1000.0));
  endfunction

  initial begin
    int waited;
    void'($value$plusargs("segments=%d", segments));
    void'($value$plusargs("measure_cycles=%d", measure_cycles));
    random_seed(33);

    $display("[%0t] egress probe: bring-up, MARKER_PERIOD %0d", $time, period);
    bring_up(1);
    u_loop.check_enable = 1;

    for (segment = 0; segment < segments; segment++) begin
      // Restart the lanes with tx_clk moved on
      if (segment > 0) begin
        write_register(REG_CONTROL, 32'h1);
        wait_status(STATUS_TX_CONFIG_PENDING, 1'b0, 400, "TX_ENABLE cleared");
        cycles(20);
        tx_shift_ns = tx_period_ns / segments;
        cycles(20 + segment);
        write_register(REG_CONTROL, 32'h3);
        wait_status(STATUS_TX_CONFIG_PENDING, 1'b0, 400, "TX_ENABLE set");
      end

      // Measure once the lanes track the beats that egress took
      waited = 0;
      while (state != TRACK && waited < 3 * 1049) begin
        cycles(1);
        waited++;
      end
      if (state != TRACK) fail($sformatf("segment %0d: the lanes did not start", segment));
      measuring = 1;
      cycles(measure_cycles);
      measuring = 0;
      $display("[%0t] egress probe: segment %0d, tx_clk at %.2f ns: %0d beats, %.2f to %.2f ns", $time, segment,
               tx_phase_ns + segment * tx_period_ns / segments, segment_beats[segment],
               real'(segment_shortest[segment]) / 1000.0, real'(segment_longest[segment]) / 1000.0);
    end

    for (int bin = 0; bin < 8; bin++)
      $display("[%0t] egress probe: tx_clk edge %.2f to %.2f ns after a core_clk edge: %0d beats", $time,
               core_period_ns * bin / 8.0, core_period_ns * (bin + 1) / 8.0, phase_beats[bin]);
    $display("[%0t] egress probe: %0d runs, %0d ended, %0d mismatches, %0d invalid blocks on line_in", $time, runs, run_ends,
             mismatches, line_in_invalid);
    $display("[%0t] egress probe: earliest bit of a beat %s to %s", $time, cycles_text(shortest_long_ps), cycles_text(longest_ps));
    $display("[%0t] egress probe: latest bit of a beat %s to %s", $time, cycles_text(shortest_ps), cycles_text(longest_short_ps));

    $display("FIGURE egress_latency_shortest %s (latest bit of a beat; %0d beats in %0d segments; at %s)",
             cycles_text(shortest_ps), beats, segments, shortest_input);
    $display("FIGURE egress_latency_longest %s (earliest bit of a beat; at %s)", cycles_text(longest_ps), longest_input);

    if (beats == 0) fail("no beat measured");
    if (run_ends != segments - 1) fail($sformatf("%0d runs ended, %0d restarts were asked for", run_ends, segments - 1));
    foreach (phase_beats[bin]) if (phase_beats[bin] == 0) fail($sformatf("no beat in phase bin %0d", bin));
    if (error_count == 0) $display("EGRESS-LATENCY-PROBE PASS");
    else $display("EGRESS-LATENCY-PROBE FAIL");
    $finish;
  end

  initial begin
    #10ms;
    fail("watchdog");
    $display("EGRESS-LATENCY-PROBE FAIL");
    $finish;
  end

endmodule
