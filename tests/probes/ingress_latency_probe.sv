// Ingress latency from pcs_rx to line_out

module ingress_latency_probe;

`include "probe_bench.svh"

  // Sweep: lane orders and skews, each after a receive reset, over several marker periods
  localparam int SETUPS = 8;
  int lane_orders [SETUPS][4] = '{'{0, 1, 2, 3}, '{0, 2, 1, 3}, '{3, 1, 0, 2}, '{1, 0, 3, 2},
                                  '{2, 3, 0, 1}, '{3, 2, 1, 0}, '{0, 3, 2, 1}, '{2, 0, 1, 3}};
  int lane_skews [SETUPS][4] = '{'{0, 0, 0, 0}, '{4, 0, 2, 9}, '{0, 17, 5, 40}, '{63, 0, 31, 12},
                                 '{0, 0, 0, 64}, '{64, 0, 0, 0}, '{1, 2, 3, 4}, '{30, 10, 50, 0}};
  real measure_periods = 9.0;
  int setup = 0;
  bit measuring = 0;

  // Sampling edge of every block on pcs_rx, by 4 * client beat + physical lane
  // A block stands on the port from 1 ns after one rising edge of rx_clk, and the next rising edge samples it.
  longint rx_sample_ps [longint];

  always @(negedge rx_clk) begin
    longint beat;
    for (int physical = 0; physical < 4; physical++) begin
      if (u_client.running && rx_valids[physical]) begin
        beat = u_client.beat - 1 - skew_of_physical[physical];
        if (beat >= 0) rx_sample_ps[4 * beat + physical] = now_ps() + longint'(rx_period_ns * 500.0);
        if (rx_sample_ps.exists(4 * (beat - 4096) + physical)) rx_sample_ps.delete(4 * (beat - 4096) + physical);
      end
    end
  end

  // Take of the last bit of each block on line_out
  // Each word is taken at the rising edge after the falling edge that sees line_out_valid and line_out_ready high.
  longint stream_bits = 0;
  longint blocks_ended = 0;
  longint block_end_ps = -1;
  int     timing_disagreements = 0;

  // Results, by the number of data blocks since the last record (0 for the block right behind it), with every
  // distance from away_blocks on taken as away from the records, and by the position of the record ahead
  // The first settle_blocks data blocks of a stream count apart, at distances from STREAM_START on, because a stream
  // can open with a backlog in the deskew buffers that line_out works off at about 0.1 cycle per block.
  localparam int STREAM_START = 1000;
  int     away_blocks = 128;
  int     settle_blocks = 1024;
  int     blocks_since_record = 0;
  int     stream_blocks = 0;
  int     last_stream = -1;
  int     distance_blocks [int];
  longint distance_shortest [int];
  longint distance_longest [int];
  string  distance_shortest_input [int];
  string  distance_longest_input [int];
  int     position_blocks [4];
  longint position_shortest [4];
  longint position_longest [4];
  int     offset_seen [256];
  int     phase_blocks [8];
  int     measured = 0;

  function automatic void measure(block_event_t block, longint last_beat, int distance);
    longint latest_ps;
    int     latest_lane;
    longint latency_ps;
    int     phase_ps;
    string  input_text;

    latest_ps = -1;
    latest_lane = -1;
    for (int physical = 0; physical < 4; physical++) begin
      if (!rx_sample_ps.exists(4 * last_beat + physical)) begin
        fail($sformatf("no sampling edge of beat %0d on physical lane %0d", last_beat, physical));
        return;
      end
      if (rx_sample_ps[4 * last_beat + physical] > latest_ps) begin
        latest_ps = rx_sample_ps[4 * last_beat + physical];
        latest_lane = physical;
      end
    end

    latency_ps = block.time_ps - latest_ps;
    phase_ps = int'((latest_ps - longint'(core_period_ns * 500.0)) % longint'(core_period_ns * 1000.0));
    input_text = $sformatf("setup %0d, latest physical lane %0d, block from bit %0d of its word, rx_clk edge %.2f ns after a core_clk edge",
                           setup, latest_lane, block.offset, real'(phase_ps) / 1000.0);
    measured++;
    offset_seen[block.offset]++;
    phase_blocks[phase_ps * 8 / int'(core_period_ns * 1000.0)]++;
    if (!distance_blocks.exists(distance)) begin
      distance_blocks[distance] = 0;
      distance_shortest[distance] = latency_ps;
      distance_longest[distance] = latency_ps;
      distance_shortest_input[distance] = input_text;
      distance_longest_input[distance] = input_text;
    end
    distance_blocks[distance]++;
    if (latency_ps < distance_shortest[distance]) begin
      distance_shortest[distance] = latency_ps;
      distance_shortest_input[distance] = input_text;
    end
    if (latency_ps > distance_longest[distance]) begin
      distance_longest[distance] = latency_ps;
      distance_longest_input[distance] = input_text;
    end
    if (block.has_marker && distance == 0) begin
      position_blocks[block.position]++;
      if (position_blocks[block.position] == 1 || latency_ps < position_shortest[block.position])
        position_shortest[block.position] = latency_ps;
      if (position_blocks[block.position] == 1 || latency_ps > position_longest[block.position])
        position_longest[block.position] = latency_ps;
    end
  endfunction

  // Pair each data block that the stream check located with its last client beat
  // The check takes at most one block from a word, and its next beat then follows the block's last data beat.
  always @(negedge core_clk) begin
    block_event_t block;
    int           distance;
    if (u_ingress.block_events.size() > 1) fail("two blocks ended in one word");
    while (u_ingress.block_events.size() > 0) begin
      block = u_ingress.block_events.pop_front();
      if (block.time_ps != block_end_ps) timing_disagreements++;
      blocks_since_record = block.has_marker ? 0 : blocks_since_record + 1;
      stream_blocks = block.stream == last_stream ? stream_blocks + 1 : 0;
      last_stream = block.stream;
      distance = blocks_since_record < away_blocks ? blocks_since_record : away_blocks;
      if (stream_blocks < settle_blocks) distance += STREAM_START;
      if (measuring) measure(block, u_ingress.next_beat - 1, distance);
    end

    if (line_out_valid && line_out_ready) begin
      if (line_out_start) begin
        stream_bits = 0;
        blocks_ended = 0;
      end
      stream_bits += 256;
      if (stream_bits >= 1027 * (blocks_ended + 1)) begin
        blocks_ended++;
        block_end_ps = now_ps() + longint'(core_period_ns * 500.0);
      end
    end
  end

  function automatic string cycles_text(longint time_ps);
    return $sformatf("%.2f ns, %.2f core_clk cycles", real'(time_ps) / 1000.0, real'(time_ps) / (core_period_ns * 1000.0));
  endfunction

  initial begin
    int     streams;
    int     offsets_covered;
    longint shortest_near;
    longint longest_near;
    longint shortest_start;
    longint longest_start;

    void'($value$plusargs("measure_periods=%f", measure_periods));
    void'($value$plusargs("away_blocks=%d", away_blocks));
    void'($value$plusargs("settle_blocks=%d", settle_blocks));
    random_seed(44);
    u_ingress.check_enable = 1;
    u_ingress.log_blocks = 1;

    for (setup = 0; setup < SETUPS; setup++) begin
      if (setup == 0) begin
        lane_of_physical = lane_orders[setup];
        skew_of_physical = lane_skews[setup];
        $display("[%0t] ingress probe: bring-up, MARKER_PERIOD %0d", $time, period);
        bring_up(0);
      end else begin
        // Restart the receive side with the client stopped, and change the lanes only once the stream has ended
        rx_rst_n = 1'b0;
        cycles(16);
        u_client.running = 0;
        lane_of_physical = lane_orders[setup];
        skew_of_physical = lane_skews[setup];
        rx_rst_n = 1'b1;
        cycles(4);
        configure();
        u_client.running = 1;
        wait_status(STATUS_INGRESS_ALIGNED, 1'b1, 6 * 1049, "ingress alignment");
      end
      streams = u_ingress.streams;
      measuring = 1;
      cycles(int'(measure_periods * 1049));
      measuring = 0;
      $display("[%0t] ingress probe: setup %0d, lanes %p, skews %p: %0d blocks so far, %0d streams", $time, setup,
               lane_orders[setup], lane_skews[setup], measured, u_ingress.streams - streams);
    end

    for (int bin = 0; bin < 8; bin++)
      $display("[%0t] ingress probe: rx_clk edge %.2f to %.2f ns after a core_clk edge: %0d blocks", $time,
               core_period_ns * bin / 8.0, core_period_ns * (bin + 1) / 8.0, phase_blocks[bin]);
    offsets_covered = 0;
    foreach (offset_seen[offset]) if (offset_seen[offset] > 0) offsets_covered++;
    $display("[%0t] ingress probe: blocks begin at %0d of the 256 bit positions of a word", $time, offsets_covered);
    foreach (distance_blocks[distance])
      $display("[%0t] ingress probe: %s%0d data blocks behind %s record: %0d blocks, %s to %s", $time,
               distance % STREAM_START == away_blocks ? "at least " : "", distance % STREAM_START,
               distance >= STREAM_START ? "a record in the first blocks of a stream" : "a later", distance_blocks[distance],
               cycles_text(distance_shortest[distance]), cycles_text(distance_longest[distance]));
    for (int position = 0; position < 4; position++)
      $display("[%0t] ingress probe: right behind a later record of position %0d: %0d blocks, %s to %s", $time, position,
               position_blocks[position], cycles_text(position_shortest[position]), cycles_text(position_longest[position]));

    // Take the widest range over the blocks behind later records, and apart over those behind the first
    shortest_near = distance_shortest[0];
    longest_near = distance_longest[0];
    shortest_start = distance_shortest[STREAM_START];
    longest_start = distance_longest[STREAM_START];
    foreach (distance_blocks[distance]) begin
      if (distance < away_blocks) begin
        if (distance_shortest[distance] < shortest_near) shortest_near = distance_shortest[distance];
        if (distance_longest[distance] > longest_near) longest_near = distance_longest[distance];
      end else if (distance >= STREAM_START) begin
        if (distance_shortest[distance] < shortest_start) shortest_start = distance_shortest[distance];
        if (distance_longest[distance] > longest_start) longest_start = distance_longest[distance];
      end
    end

    $display("FIGURE ingress_latency_away %s to %s (data blocks %0d or more behind the last record; %0d blocks in %0d setups; shortest at %s; longest at %s)",
             cycles_text(distance_shortest[away_blocks]), cycles_text(distance_longest[away_blocks]), away_blocks,
             distance_blocks[away_blocks], SETUPS, distance_shortest_input[away_blocks], distance_longest_input[away_blocks]);
    $display("FIGURE ingress_latency_at_record %s to %s (the data block right behind a later record of a stream; %0d blocks; longest at %s)",
             cycles_text(distance_shortest[0]), cycles_text(distance_longest[0]), distance_blocks[0], distance_longest_input[0]);
    $display("FIGURE ingress_latency_near_record %s to %s (data blocks 0 to %0d behind a later record)",
             cycles_text(shortest_near), cycles_text(longest_near), away_blocks - 1);
    $display("FIGURE ingress_latency_stream_start %s to %s (the first %0d data blocks of a stream; %0d records there; longest right behind a record at %s)",
             cycles_text(shortest_start), cycles_text(longest_start), settle_blocks, distance_blocks[STREAM_START],
             distance_longest_input[STREAM_START]);
    $display("[%0t] ingress probe: %0d blocks measured in all", $time, measured);

    if (timing_disagreements > 0) fail($sformatf("%0d blocks ended at another edge than the stream check saw", timing_disagreements));
    if (u_ingress.mismatches > 0) fail($sformatf("%0d stream mismatches on line_out", u_ingress.mismatches));
    foreach (position_blocks[position]) if (position_blocks[position] == 0) fail($sformatf("no record of position %0d", position));
    if (!distance_blocks.exists(away_blocks)) fail("no block away from the records");
    if (!distance_blocks.exists(0) || !distance_blocks.exists(STREAM_START)) fail("no block behind a later record or a stream's first");
    foreach (phase_blocks[bin]) if (phase_blocks[bin] == 0) fail($sformatf("no block in phase bin %0d", bin));
    if (error_count == 0) $display("INGRESS-LATENCY-PROBE PASS");
    else $display("INGRESS-LATENCY-PROBE FAIL");
    $finish;
  end

  initial begin
    #10ms;
    fail("watchdog");
    $display("INGRESS-LATENCY-PROBE FAIL");
    $finish;
  end

endmodule
