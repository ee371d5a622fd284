// Transmit start against a core reset

module tx_reset_probe;

`include "probe_bench.svh"

  // Sweep: each kind of start, a core reset 0 to delay_max cycles after the edge that takes the start's record, at
  // 16 points of the cycle and on the next rising edge of tx_clk
  // The record arrives at a nearly fixed phase of tx_clk, because rx_clk and tx_clk share their frequency, so the
  // points in the cycle are what spread the assertion over the tx_clk cycle. An assertion in the time step of a
  // tx_clk edge reaches the synchronizer only at the next edge, as a first stage that goes metastable and settles
  // to the old value would, and its cases are counted apart.
  localparam real ON_EDGE = -1.0;
  int delay_max = 70;
  real offsets [17];

  typedef enum int { AFTER_CORE_RESET, AFTER_TX_ENABLE } start_kind_t;

  // Beats on the transmit lanes from the reset on
  // Between the assertion of core_rst_n and the first start word that egress takes after the release, no beat can
  // be written into the lane FIFOs, so every beat that the lanes present in that window was written before the reset.
  bit     watching = 0;
  longint reset_ps = 0;
  int     tx_edges = 0;
  int     old_beats = 0;
  int     old_markers = 0;
  int     first_old_edge = 0;
  int     last_old_edge = 0;
  bit     run_began = 0;
  int     run_began_edge = 0;
  longint first_edge_ps = 0;
  string  pattern = "";
  bit     previous_valid = 0;
  longint run_start_ps = -1;

  function automatic bit marker_beat(logic [3:0][65:0] beat);
    for (int lane = 0; lane < 4; lane++)
      if (!marker_matches(beat[lane], lane)) return 0;
    return 1;
  endfunction

  always @(negedge tx_clk) begin
    longint edge_ps;
    bit     valid;
    edge_ps = now_ps() - longint'(tx_period_ns * 500.0);
    valid = tx_valids == 4'hF;
    if (tx_valids != 4'h0 && tx_valids != 4'hF) fail($sformatf("transmit valids %b not in step", tx_valids));
    if (valid && !previous_valid) run_start_ps = edge_ps;

    if (watching && edge_ps >= reset_ps) begin
      tx_edges++;
      if (tx_edges == 1) first_edge_ps = edge_ps;
      if (valid) begin
        old_beats++;
        if (marker_beat(tx_blocks)) old_markers++;
        if (first_old_edge == 0) first_old_edge = tx_edges;
        last_old_edge = tx_edges;
        if (!previous_valid) begin
          run_began = 1;
          run_began_edge = tx_edges;
        end
      end
      if (tx_edges <= 12) pattern = {pattern, valid ? (marker_beat(tx_blocks) ? "M" : "D") : "."};
    end
    previous_valid = valid;
  end

  // Results
  int cases = 0;
  int most_beats = -1;
  string most_input = "";
  int most_began = -1;
  string most_began_input = "";
  int beats_histogram [17];
  int began_cases = 0;
  int delay_most [int];
  int phase_cases [8];
  int phase_most [8] = '{default: -1};
  int latest_run_edge = 0;
  int records_at_release = 0;
  int edge_cases = 0;
  int edge_most = -1;
  string edge_most_input = "";

  task automatic wait_until(ref int counter, input int start_count, input int limit, input string what);
    int waited;
    waited = 0;
    while (counter == start_count && waited < limit) begin
      cycles(1);
      waited++;
    end
    if (counter == start_count) fail($sformatf("%s: nothing after %0d cycles", what, limit));
  endtask

  task automatic probe_case(start_kind_t kind, int delay, real offset_ns, int length);
    int     records_before;
    int     starts_before;
    longint trigger_ps;
    longint lead_ps;
    string  input_text;
    int     phase_bin;

    // Set up the start
    // A core reset returns MARKER_PERIOD to 16,384, and every write to CONTROL loads both shadows, so the period is
    // written again first.
    if (kind == AFTER_TX_ENABLE) begin
      wait_status(STATUS_TX_RUNNING, 1'b1, 4 * 1049, "transmit start after the last reset");
      write_register(REG_MARKER_PERIOD, period);
      write_register(REG_CONTROL, 32'h1);
      wait_status(STATUS_TX_CONFIG_PENDING, 1'b0, 400, "TX_ENABLE cleared");
      cycles(40);
      write_register(REG_CONTROL, 32'h3);
      wait_status(STATUS_TX_CONFIG_PENDING, 1'b0, 400, "TX_ENABLE set");
      records_before = line_in_records;
    end else begin
      records_before = records_at_release;
    end

    // Reset delay cycles after the edge that takes the next record on line_in
    wait_until(line_in_records, records_before, 4 * 1049, "record on line_in");
    trigger_ps = line_in_record_ps;
    while (now_ps() < trigger_ps) @(posedge core_clk);
    cycles(delay);
    if (offset_ns == ON_EDGE) @(posedge tx_clk);
    reset_ps = now_ps() + (offset_ns == ON_EDGE ? 0 : longint'(offset_ns * 1000.0));
    tx_edges = 0;
    old_beats = 0;
    old_markers = 0;
    first_old_edge = 0;
    last_old_edge = 0;
    run_began = 0;
    run_began_edge = 0;
    pattern = "";
    watching = 1;
    core_reset(length, offset_ns == ON_EDGE ? 0.0 : offset_ns);
    records_at_release = line_in_records;
    starts_before = line_in_starts;
    wait_until(line_in_starts, starts_before, 4 * 1049, "start word on line_in after the release");
    watching = 0;

    // The run that was presented last before the reset, or the one that began after it
    lead_ps = run_start_ps - reset_ps;
    input_text = $sformatf("start %s, reset %0d cycles long asserted %0d cycles and %s after the record edge, first beat of the run %.2f ns from the reset",
                           kind == AFTER_CORE_RESET ? "after a core reset" : "after TX_ENABLE", length, delay,
                           offset_ns == ON_EDGE ? "on the next tx_clk edge" : $sformatf("%.1f ns", offset_ns),
                           real'(lead_ps) / 1000.0);
    if (run_began)
      $display("[%0t] tx probe: case %0d: %s: lanes after the reset %s, %0d old beats (%0d markers) at tx edges %0d to %0d, run began at edge %0d",
               $time, cases, input_text, pattern, old_beats, old_markers, first_old_edge, last_old_edge, run_began_edge);

    cases++;
    if (offset_ns == ON_EDGE) begin
      edge_cases++;
      if (old_beats > edge_most) begin
        edge_most = old_beats;
        edge_most_input = $sformatf("%s, lanes %s", input_text, pattern);
      end
      return;
    end

    // Bin the time from the assertion to the next rising edge of tx_clk
    phase_bin = int'((first_edge_ps - reset_ps) * 8 / longint'(tx_period_ns * 1000.0));
    if (phase_bin > 7) phase_bin = 7;
    phase_cases[phase_bin]++;
    if (old_beats > phase_most[phase_bin]) phase_most[phase_bin] = old_beats;
    if (run_began && run_began_edge > latest_run_edge) latest_run_edge = run_began_edge;

    beats_histogram[old_beats > 16 ? 16 : old_beats]++;
    if (!delay_most.exists(100 * kind + delay) || old_beats > delay_most[100 * kind + delay])
      delay_most[100 * kind + delay] = old_beats;
    if (old_beats > most_beats) begin
      most_beats = old_beats;
      most_input = $sformatf("%s, lanes %s", input_text, pattern);
    end
    if (run_began) begin
      began_cases++;
      if (old_beats > most_began) begin
        most_began = old_beats;
        most_began_input = $sformatf("%s, lanes %s", input_text, pattern);
      end
    end
  endtask

  initial begin
    void'($value$plusargs("delay_max=%d", delay_max));
    foreach (offsets[index]) offsets[index] = index < 16 ? 0.2 + 0.4 * index : ON_EDGE;
    random_seed(21);

    $display("[%0t] tx probe: bring-up, MARKER_PERIOD %0d", $time, period);
    bring_up(1);
    u_loop.check_enable = 1;
    cycles(200);
    core_reset(8);
    records_at_release = line_in_records;

    foreach (offsets[offset_index]) begin
      for (int delay = 0; delay <= delay_max; delay++) begin
        probe_case(AFTER_CORE_RESET, delay, offsets[offset_index], offset_index % 2 == 0 ? 8 : 12);
        probe_case(AFTER_TX_ENABLE, delay, offsets[offset_index], offset_index % 2 == 0 ? 12 : 8);
      end
      $display("[%0t] tx probe: sweep %0d of %0d done, %0d cases", $time, offset_index + 1, $size(offsets), cases);
    end

    for (int count = 0; count <= 16; count++)
      if (beats_histogram[count] > 0) $display("[%0t] tx probe: %0d cases with %0d old beats after the reset", $time, beats_histogram[count], count);
    // Print where the count changes along each sweep
    foreach (delay_most[key])
      if (key % 100 == 0 || delay_most[key] != delay_most[key - 1])
        $display("[%0t] tx probe: start %s, reset from %0d cycles after the record edge: up to %0d old beats", $time,
                 key / 100 == AFTER_CORE_RESET ? "after a core reset" : "after TX_ENABLE", key % 100, delay_most[key]);

    for (int bin = 0; bin < 8; bin++)
      $display("[%0t] tx probe: next tx_clk edge %.1f to %.1f ns after the assertion: %0d cases, up to %0d old beats", $time,
               tx_period_ns * bin / 8.0, tx_period_ns * (bin + 1) / 8.0, phase_cases[bin], phase_most[bin]);

    $display("FIGURE tx_old_beats_after_core_reset %0d (beats written before the core reset and presented on pcs_tx after its assertion, the marker counted; %0d cases off the tx_clk edges; most: %s)",
             most_beats, cases - edge_cases, most_input);
    $display("FIGURE tx_old_beats_run_begun_after_reset %0d (runs whose first beat came after the assertion: %0d cases, the latest at tx_clk edge %0d after it; most: %s)",
             most_began, began_cases, latest_run_edge, most_began_input);

    $display("FIGURE tx_old_beats_core_reset_on_edge %0d (the same with the assertion in the time step of a tx_clk edge, which counts as after it; %0d cases; most: %s)",
             edge_most, edge_cases, edge_most_input);

    if (cases == 0 || most_beats < 0 || edge_most < 0) fail("no case ran");
    if (began_cases == 0) fail("no run began after a reset");
    foreach (phase_cases[bin]) if (phase_cases[bin] == 0) fail($sformatf("no case in tx_clk phase bin %0d", bin));
    if (error_count == 0) $display("TX-RESET-PROBE PASS");
    else $display("TX-RESET-PROBE FAIL");
    $finish;
  end

  initial begin
    #40ms;
    fail("watchdog");
    $display("TX-RESET-PROBE FAIL");
    $finish;
  end

endmodule
