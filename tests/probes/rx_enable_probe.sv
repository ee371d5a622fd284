// RX_ENABLE cleared under traffic

module rx_enable_probe;

`include "probe_bench.svh"

  // Sweep: lane orders and skews, how long RX_ENABLE stays clear and where in the period the clear is written
  // The phase is the client beat within the period as the clearing write starts, so it is the position of the
  // least skewed lane, and the others trail it by their skew.
  localparam int SETUPS = 4;
  localparam int HOLDS = 5;
  localparam int PHASES = 5;
  int lane_orders [SETUPS][4] = '{'{0, 1, 2, 3}, '{0, 2, 1, 3}, '{3, 1, 0, 2}, '{1, 0, 3, 2}};
  int lane_skews [SETUPS][4] = '{'{0, 0, 0, 0}, '{4, 0, 2, 9}, '{0, 17, 5, 40}, '{64, 0, 31, 12}};
  int hold_cycles [HOLDS] = '{0, 150, 700, 2600, 5300};
  int clear_phases [PHASES] = '{4, 24, 52, 520, 1012};
  int setup = 0;

  // Receive resets of each setup, for the normal start
  localparam int RESTARTS = 6;

  // Sampling edge of each client beat on pcs_rx, by client beat
  // A block stands on the port from 1 ns after one rising edge of rx_clk, and the next rising edge samples it.
  // Logical beat b of the lane on physical lane p is client beat b + skew of p.
  longint client_sample_ps [longint];

  always @(negedge rx_clk) begin
    longint beat;
    if (u_client.running && rx_valids == 4'hF) begin
      beat = u_client.beat - 1;
      client_sample_ps[beat] = now_ps() + longint'(rx_period_ns * 500.0);
      if (client_sample_ps.exists(beat - 32768)) client_sample_ps.delete(beat - 32768);
    end
  end

  // Take of every start word on line_out, by stream number as the stream check counts them
  // Each word is taken at the rising edge after the falling edge that sees line_out_valid and line_out_ready high.
  longint start_ps [int];
  int     starts_seen = 0;

  always @(negedge core_clk) begin
    if (line_out_valid && line_out_ready && line_out_start) begin
      starts_seen++;
      start_ps[starts_seen] = now_ps() + longint'(core_period_ns * 500.0);
    end
  end

  function automatic real in_cycles(longint time_ps);
    return real'(time_ps) / (core_period_ns * 1000.0);
  endfunction

  // Sampling edges of a logical marker beat on the four physical lanes
  function automatic bit marker_edges(longint marker, output longint earliest_ps, output longint latest_ps);
    earliest_ps = -1;
    latest_ps = -1;
    for (int physical = 0; physical < 4; physical++) begin
      longint beat;
      beat = marker + skew_of_physical[physical];
      if (!client_sample_ps.exists(beat)) begin
        fail($sformatf("no sampling edge of client beat %0d", beat));
        return 0;
      end
      if (earliest_ps < 0 || client_sample_ps[beat] < earliest_ps) earliest_ps = client_sample_ps[beat];
      if (client_sample_ps[beat] > latest_ps) latest_ps = client_sample_ps[beat];
    end
    return 1;
  endfunction

  // Wait for the first stream from number `stream` on that is located in the client history
  // A stream that ends before the stream check traces a data block of it to a client marker is counted in `empty`
  // and passed over. The check reports a first data block that follows no client marker as a mismatch.
  task automatic wait_stream(inout int stream, input int limit, input string what, output longint marker,
                             output bit found, output int empty);
    int waited;
    waited = 0;
    found = 0;
    empty = 0;
    while (waited < limit) begin
      @(negedge core_clk);
      waited++;
      while (u_ingress.streams > stream) begin
        stream++;
        empty++;
      end
      if (u_ingress.streams == stream && u_ingress.synced) begin
        marker = u_ingress.stream_marker;
        found = 1;
        return;
      end
    end
    fail($sformatf("%s: no stream from %0d on after %0d cycles", what, stream, limit));
  endtask

  // Results
  int     cases = 0;
  int     lock_losses_total = 0;
  int     lock_loss_cases = 0;
  int     align_loss_histogram [3];
  int     begin_before_clear = 0;
  int     begin_while_clear = 0;
  int     begin_after_set = 0;
  int     streams_while_clear = 0;
  int     empty_streams = 0;
  int     empty_cases = 0;
  longint earliest_margin_ps = -1;
  string  earliest_margin_input = "";
  real    periods_shortest = -1.0;
  real    periods_longest = -1.0;
  longint normal_start_shortest = -1;
  longint normal_start_longest = -1;
  string  normal_start_longest_input = "";
  int     normal_starts = 0;
  longint toggle_start_shortest = -1;
  longint toggle_start_longest = -1;
  string  toggle_start_longest_input = "";
  string  toggle_start_shortest_input = "";

  // Note the first stream after a reset of the receive side
  task automatic normal_start(int stream);
    longint marker;
    bit     found;
    longint earliest_ps;
    longint latest_ps;
    longint latency_ps;
    int     empty;

    wait_stream(stream, 6 * 1049, "start after a receive reset", marker, found, empty);
    if (!found || !marker_edges(marker, earliest_ps, latest_ps)) return;
    if (empty > 0) fail($sformatf("setup %0d: %0d streams without data after a receive reset", setup, empty));
    latency_ps = start_ps[stream] - latest_ps;
    normal_starts++;
    if (normal_start_shortest < 0 || latency_ps < normal_start_shortest) normal_start_shortest = latency_ps;
    if (latency_ps > normal_start_longest) begin
      normal_start_longest = latency_ps;
      normal_start_longest_input = $sformatf("setup %0d", setup);
    end
    $display("[%0t] rx enable probe: setup %0d: stream %0d from marker beat %0d, start word %.2f core_clk cycles after the marker on the latest lane",
             $time, setup, stream, marker, in_cycles(latency_ps));
  endtask

  task automatic toggle_case(int hold, int phase);
    logic [31:0] lock_losses_before;
    logic [31:0] lock_losses_after;
    logic [31:0] events_before;
    logic [31:0] events_after;
    int          lock_losses;
    int          align_losses;
    int          streams_at_clear;
    int          streams_at_set;
    int          stream;
    int          empty;
    longint      clear_ps;
    longint      set_ps;
    longint      set_beat;
    longint      marker;
    bit          found;
    longint      earliest_ps;
    longint      latest_ps;
    longint      latency_ps;
    longint      margin_ps;
    real         periods;
    string       input_text;
    string       begins;

    input_text = $sformatf("setup %0d, clear for %0d cycles (%.2f marker periods) from client beat %0d of the period",
                           setup, hold, hold / (period * rx_period_ns / core_period_ns), phase);

    // Read the counters with a running stream
    read_register(REG_RX_LOCK_LOSSES, lock_losses_before);
    read_register(REG_INGRESS_EVENTS, events_before);

    // Clear RX_ENABLE at the phase, keep it clear for hold cycles, then set it again
    while (u_client.beat % period != phase) @(posedge core_clk);
    streams_at_clear = u_ingress.streams;
    write_register(REG_CONTROL, 32'h2);
    clear_ps = now_ps();
    cycles(hold);
    write_register(REG_CONTROL, 32'h3);
    set_ps = now_ps();
    set_beat = u_client.beat;
    streams_at_set = u_ingress.streams;
    streams_while_clear += streams_at_set - streams_at_clear;

    // Locate the first stream after the set, and let it run for a period
    stream = streams_at_set + 1;
    wait_stream(stream, 8 * 1049, input_text, marker, found, empty);
    if (!found || !marker_edges(marker, earliest_ps, latest_ps)) return;
    cycles(1100);
    if (u_ingress.streams != stream) fail($sformatf("%s: the first stream with data after the set ended", input_text));
    wait_status(STATUS_INGRESS_ALIGNED, 1'b1, 100, input_text);
    read_register(REG_RX_LOCK_LOSSES, lock_losses_after);
    read_register(REG_INGRESS_EVENTS, events_after);

    // Count the events of the toggle
    lock_losses = 0;
    for (int physical = 0; physical < 4; physical++)
      lock_losses += int'(8'(lock_losses_after[8 * physical +: 8] - lock_losses_before[8 * physical +: 8]));
    align_losses = int'(16'(events_after[15:0] - events_before[15:0]));
    lock_losses_total += lock_losses;
    empty_streams += empty;
    if (empty > 0) empty_cases++;
    if (lock_losses > 0) lock_loss_cases++;
    align_loss_histogram[align_losses > 2 ? 2 : align_losses]++;

    // Place the earliest block of the stream against the two writes
    if (earliest_ps <= clear_ps) begin
      begin_before_clear++;
      begins = "before the clear";
    end else if (earliest_ps <= set_ps) begin
      begin_while_clear++;
      begins = "while clear";
    end else begin
      begin_after_set++;
      begins = "after the set";
    end
    margin_ps = earliest_ps - set_ps;
    if (earliest_margin_ps < 0 || margin_ps < earliest_margin_ps) begin
      earliest_margin_ps = margin_ps;
      earliest_margin_input = input_text;
    end
    periods = real'(marker - set_beat) / real'(period);
    if (periods_shortest < 0.0 || periods < periods_shortest) periods_shortest = periods;
    if (periods > periods_longest) periods_longest = periods;

    latency_ps = start_ps[stream] - latest_ps;
    if (toggle_start_shortest < 0 || latency_ps < toggle_start_shortest) begin
      toggle_start_shortest = latency_ps;
      toggle_start_shortest_input = input_text;
    end
    if (latency_ps > toggle_start_longest) begin
      toggle_start_longest = latency_ps;
      toggle_start_longest_input = input_text;
    end

    cases++;
    $display("[%0t] rx enable probe: case %0d: %s: %0d lock losses, %0d alignment losses, %0d streams while clear, %0d without data after the set; stream from marker beat %0d (%.2f periods after the set), earliest block %s, %.1f cycles after the set; start word %.2f cycles after the marker on the latest lane",
             $time, cases, input_text, lock_losses, align_losses, streams_at_set - streams_at_clear, empty, marker, periods,
             begins, in_cycles(margin_ps), in_cycles(latency_ps));
  endtask

  initial begin
    int streams;

    random_seed(57);
    u_ingress.check_enable = 1;

    for (setup = 0; setup < SETUPS; setup++) begin
      for (int restart = 0; restart < RESTARTS; restart++) begin
        streams = u_ingress.streams;
        if (setup == 0 && restart == 0) begin
          $display("[%0t] rx enable probe: bring-up, MARKER_PERIOD %0d", $time, period);
          lane_of_physical = lane_orders[setup];
          skew_of_physical = lane_skews[setup];
          bring_up(0);
        end else begin
          // Restart the receive side with the client stopped, and change the lanes only once the stream has ended
          rx_rst_n = 1'b0;
          cycles(16);
          u_client.running = 0;
          lane_of_physical = lane_orders[setup];
          skew_of_physical = lane_skews[setup];
          rx_rst_n = 1'b1;
          cycles(4 + 37 * restart);
          configure();
          u_client.running = 1;
          streams = u_ingress.streams;
          wait_status(STATUS_INGRESS_ALIGNED, 1'b1, 6 * 1049, "ingress alignment");
        end
        normal_start(streams + 1);
        cycles(1100);
      end

      foreach (hold_cycles[hold_index])
        foreach (clear_phases[phase_index])
          toggle_case(hold_cycles[hold_index], clear_phases[phase_index]);
      $display("[%0t] rx enable probe: setup %0d, lanes %p, skews %p: %0d cases so far", $time, setup,
               lane_orders[setup], lane_skews[setup], cases);
    end

    $display("FIGURE rx_enable_lock_losses %0d (RX_LOCK_LOSSES counts over all lanes and %0d cases; %0d cases counted any)",
             lock_losses_total, cases, lock_loss_cases);
    $display("FIGURE rx_enable_alignment_losses %0d/%0d/%0d (cases with 0, 1 and 2 or more counts in INGRESS_EVENTS[15:0])",
             align_loss_histogram[0], align_loss_histogram[1], align_loss_histogram[2]);
    $display("FIGURE rx_enable_streams_without_data %0d (streams after the set that ended before a data block of theirs was traced to the client; in %0d cases)",
             empty_streams, empty_cases);
    $display("FIGURE rx_enable_stream_begins %0d/%0d/%0d (first streams with data after the set whose earliest block was sampled on pcs_rx before the clearing write ended, while clear, after the setting write ended; %0d streams opened while clear)",
             begin_before_clear, begin_while_clear, begin_after_set, streams_while_clear);
    $display("FIGURE rx_enable_stream_earliest_block %.1f core_clk cycles after the set (least margin between the end of the setting write and the sampling edge of the earliest block of the first stream; at %s)",
             in_cycles(earliest_margin_ps), earliest_margin_input);
    $display("FIGURE rx_enable_stream_marker %.2f to %.2f marker periods (client beats from the set to the marker beat that the first stream aligned on)",
             periods_shortest, periods_longest);
    $display("FIGURE line_out_start_normal %.2f to %.2f core_clk cycles (from the sampling edge of the stream's marker on the latest lane to the take of the start word, first stream after a receive reset; %0d starts; longest at %s)",
             in_cycles(normal_start_shortest), in_cycles(normal_start_longest), normal_starts, normal_start_longest_input);
    $display("FIGURE line_out_start_after_rx_enable %.2f to %.2f core_clk cycles (the same for the first stream with data after RX_ENABLE is set again; %0d starts; shortest at %s; longest at %s)",
             in_cycles(toggle_start_shortest), in_cycles(toggle_start_longest), cases, toggle_start_shortest_input,
             toggle_start_longest_input);

    if (starts_seen != u_ingress.streams) fail($sformatf("%0d start words against %0d streams", starts_seen, u_ingress.streams));
    if (u_ingress.mismatches > 0) fail($sformatf("%0d stream mismatches on line_out", u_ingress.mismatches));
    if (cases != SETUPS * HOLDS * PHASES) fail($sformatf("%0d of %0d cases measured", cases, SETUPS * HOLDS * PHASES));
    if (normal_starts != SETUPS * RESTARTS) fail($sformatf("%0d of %0d normal starts measured", normal_starts, SETUPS * RESTARTS));
    if (error_count == 0) $display("RX-ENABLE-PROBE PASS");
    else $display("RX-ENABLE-PROBE FAIL");
    $finish;
  end

  initial begin
    #30ms;
    fail("watchdog");
    $display("RX-ENABLE-PROBE FAIL");
    $finish;
  end

endmodule
