// xcode top-level testbench

module xcode_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import xcode_tb_pkg::*;

  typedef struct packed {
    logic [3:0][31:0] rx_errors;
    logic [31:0]      lock_losses;
    logic [31:0]      ingress_events;
    logic [31:0]      ingress_records;
    logic [31:0]      egress_events;
    logic [31:0]      egress_records;
    logic [31:0]      tx_underflows;
    logic [31:0]      bench_records;
    logic [31:0]      bench_egress_records;
    logic [31:0]      bench_error_slots;
    logic [31:0]      bench_align_losses;
  } counters_t;

  typedef struct packed {
    logic [31:0] ingress_events;
    logic [31:0] egress_events;
    logic [3:0]  alarms;
  } alarm_view_t;

  // Clocks
  real core_period_ns = 6.25;
  real rx_period_ns = 6.4;
  real tx_period_ns = 6.4;
  bit  rx_clock_running = 1;

  logic core_clk = 1'b0;
  logic rx_clk = 1'b0;
  logic tx_clk = 1'b0;

  initial forever #(core_period_ns / 2.0) core_clk = ~core_clk;

  initial begin
    #0.7ns;
    forever begin
      #(rx_period_ns / 2.0);
      if (rx_clock_running || rx_clk) rx_clk = ~rx_clk;
    end
  end

  // Frequency-locked to rx_clk with its own phase
  initial begin
    #2.3ns;
    forever #(tx_period_ns / 2.0) tx_clk = ~tx_clk;
  end

  // Resets and scan
  logic core_rst_n = 1'b1;
  logic rx_rst_n = 1'b1;
  logic tx_rst_n = 1'b1;
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  // Ports
  logic [3:0][65:0] client_blocks;
  logic [3:0]       client_valids;
  logic [3:0][65:0] case_blocks = '0;
  logic [3:0]       case_valids = '0;
  bit               use_case = 0;
  logic [3:0][65:0] rx_blocks;
  logic [3:0]       rx_valids;
  logic [3:0][65:0] tx_blocks;
  logic [3:0]       tx_valids;

  logic [255:0] line_out_data;
  logic         line_out_valid;
  logic         line_out_start;
  logic         line_out_ready;
  logic [255:0] line_in_data;
  logic         line_in_valid;
  logic         line_in_start;
  logic         line_in_ready;
  logic         line_in_resync;

  logic        ahb_hsel;
  logic [11:0] ahb_haddr;
  logic [1:0]  ahb_htrans;
  logic        ahb_hwrite;
  logic [2:0]  ahb_hsize;
  logic [31:0] ahb_hwdata;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic [31:0] ahb_hrdata;

  assign rx_blocks = use_case ? case_blocks : client_blocks;
  assign rx_valids = use_case ? case_valids : client_valids;

  xcode dut (
    .core_clk           (core_clk),
    .rx_clk             (rx_clk),
    .tx_clk             (tx_clk),
    .core_rst_n         (core_rst_n),
    .rx_rst_n           (rx_rst_n),
    .tx_rst_n           (tx_rst_n),
    .pcs_rx_lane0_block (rx_blocks[0]),
    .pcs_rx_lane1_block (rx_blocks[1]),
    .pcs_rx_lane2_block (rx_blocks[2]),
    .pcs_rx_lane3_block (rx_blocks[3]),
    .pcs_rx_lane0_valid (rx_valids[0]),
    .pcs_rx_lane1_valid (rx_valids[1]),
    .pcs_rx_lane2_valid (rx_valids[2]),
    .pcs_rx_lane3_valid (rx_valids[3]),
    .pcs_tx_lane0_block (tx_blocks[0]),
    .pcs_tx_lane1_block (tx_blocks[1]),
    .pcs_tx_lane2_block (tx_blocks[2]),
    .pcs_tx_lane3_block (tx_blocks[3]),
    .pcs_tx_lane0_valid (tx_valids[0]),
    .pcs_tx_lane1_valid (tx_valids[1]),
    .pcs_tx_lane2_valid (tx_valids[2]),
    .pcs_tx_lane3_valid (tx_valids[3]),
    .line_out_data      (line_out_data),
    .line_out_valid     (line_out_valid),
    .line_out_start     (line_out_start),
    .line_out_ready     (line_out_ready),
    .line_in_data       (line_in_data),
    .line_in_valid      (line_in_valid),
    .line_in_start      (line_in_start),
    .line_in_ready      (line_in_ready),
    .line_in_resync     (line_in_resync),
    .ahb_hsel           (ahb_hsel),
    .ahb_haddr          (ahb_haddr),
    .ahb_htrans         (ahb_htrans),
    .ahb_hwrite         (ahb_hwrite),
    .ahb_hsize          (ahb_hsize),
    .ahb_hwdata         (ahb_hwdata),
    .ahb_hready         (ahb_hreadyout),
    .ahb_hreadyout      (ahb_hreadyout),
    .ahb_hresp          (ahb_hresp),
    .ahb_hrdata         (ahb_hrdata),
    .scan_en            (scan_en),
    .scan_mode          (scan_mode),
    .scan_in            (scan_in),
    .scan_out           (scan_out)
  );

  xcode_client u_client (
    .rx_clk (rx_clk),
    .blocks (client_blocks),
    .valids (client_valids)
  );

  xcode_line_loop u_loop (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .line_out_data  (line_out_data),
    .line_out_valid (line_out_valid),
    .line_out_start (line_out_start),
    .line_out_ready (line_out_ready),
    .line_in_data   (line_in_data),
    .line_in_valid  (line_in_valid),
    .line_in_start  (line_in_start),
    .line_in_ready  (line_in_ready),
    .line_in_resync (line_in_resync)
  );

  xcode_ingress_check u_ingress (
    .core_clk       (core_clk),
    .line_out_data  (line_out_data),
    .line_out_valid (line_out_valid),
    .line_out_start (line_out_start),
    .line_out_ready (line_out_ready)
  );

  xcode_tx_check u_tx (
    .tx_clk (tx_clk),
    .blocks (tx_blocks),
    .valids (tx_valids)
  );

  xcode_ahb_master u_ahb (
    .core_clk  (core_clk),
    .hsel      (ahb_hsel),
    .haddr     (ahb_haddr),
    .htrans    (ahb_htrans),
    .hwrite    (ahb_hwrite),
    .hsize     (ahb_hsize),
    .hwdata    (ahb_hwdata),
    .hreadyout (ahb_hreadyout),
    .hresp     (ahb_hresp),
    .hrdata    (ahb_hrdata)
  );

  // Run bookkeeping
  string  test_name = "workload";
  longint core_cycle = 0;
  longint watchdog_cycles = 200000;
  int     line_in_stuck = 0;
  int     line_in_stuck_worst = 0;
  bit     resync_seen = 0;

  always @(posedge core_clk) begin
    core_cycle++;
    if (line_in_valid && !line_in_ready && core_rst_n) line_in_stuck++;
    else line_in_stuck = 0;
    if (line_in_stuck > line_in_stuck_worst) line_in_stuck_worst = line_in_stuck;
    if (line_in_resync) resync_seen = 1;
    if (core_cycle > watchdog_cycles) begin
      fail($sformatf("watchdog: run %s passed %0d core cycles", test_name, watchdog_cycles));
      finish_run();
    end
  end

  // Progress and verdict

  function automatic void phase(string text);
    $display("[%0t] %s: %s", $time, test_name, text);
  endfunction

  function automatic void finish_run();
    if (use_case)
      $display("[%0t] %s: %0d words and %0d transmit beats compared with the model",
               $time, test_name, case_words_seen, case_tx_seen);
    else
      $display("[%0t] %s: %0d data blocks and %0d records checked on line_out, %0d transmit beats checked, %0d restarts",
               $time, test_name, u_ingress.data_blocks, u_ingress.records, u_tx.beats_matched, u_tx.restarts);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%s: %0d errors", test_name, error_count);
      $display("BENCH FAIL");
    end
    $finish;
  endfunction

  // Small steps

  task automatic cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic periods(real count);
    cycles(int'(count * period * 1.024));
  endtask

  task automatic read_register(logic [11:0] address, output logic [31:0] data);
    u_ahb.read(address, data);
  endtask

  task automatic write_register(logic [11:0] address, logic [31:0] data);
    u_ahb.write(address, data);
  endtask

  task automatic expect_register(logic [11:0] address, logic [31:0] expected, logic [31:0] mask = '1);
    u_ahb.expect_read(address, expected, mask);
  endtask

  task automatic wait_status(int bit_index, logic value, int limit, string what);
    logic [31:0] status;
    int          waited;
    waited = 0;
    forever begin
      read_register(REG_STATUS, status);
      if (status[bit_index] == value) return;
      if (waited > limit) begin
        fail($sformatf("%s: STATUS bit %0d still %0b after %0d cycles (STATUS %h)",
                       what, bit_index, status[bit_index], limit, status));
        return;
      end
      cycles(16);
      waited += 18;
    end
  endtask

  task automatic wait_locked(int limit);
    logic [31:0] status;
    int          waited;
    waited = 0;
    forever begin
      read_register(REG_STATUS, status);
      if (status[3:0] == 4'hF) return;
      if (waited > limit) begin
        fail($sformatf("lanes not locked after %0d cycles (STATUS %h)", limit, status));
        return;
      end
      cycles(16);
      waited += 18;
    end
  endtask

  // Load the shortened period and wait for both shadows
  task automatic configure(logic [31:0] control = 32'h3);
    write_register(REG_MARKER_PERIOD, period);
    write_register(REG_CONTROL, control);
    wait_status(STATUS_RX_CONFIG_PENDING, 1'b0, 400, "receive shadow load");
    wait_status(STATUS_TX_CONFIG_PENDING, 1'b0, 400, "transmit shadow load");
  endtask

  task automatic read_counters(output counters_t counters);
    for (int lane = 0; lane < 4; lane++)
      read_register(REG_RX_ERRORS_LANE0 + 12'(4 * lane), counters.rx_errors[lane]);
    read_register(REG_RX_LOCK_LOSSES, counters.lock_losses);
    read_register(REG_INGRESS_EVENTS, counters.ingress_events);
    read_register(REG_INGRESS_RECORDS, counters.ingress_records);
    read_register(REG_EGRESS_EVENTS, counters.egress_events);
    read_register(REG_EGRESS_RECORDS, counters.egress_records);
    read_register(REG_TX_UNDERFLOWS, counters.tx_underflows);
    counters.bench_records = u_ingress.records;
    counters.bench_egress_records = u_loop.expected_records;
    counters.bench_error_slots = u_loop.expected_error_slots;
    counters.bench_align_losses = u_loop.expected_align_losses;
  endtask

  function automatic int field_delta(logic [31:0] current, logic [31:0] baseline, int low, int width);
    logic [31:0] difference;
    difference = ((current >> low) - (baseline >> low)) & ((32'h1 << width) - 1);
    return int'(difference);
  endfunction

  function automatic void expect_delta(string what, int seen, int expected);
    if (seen != expected) fail($sformatf("%s: counted %0d, expected %0d", what, seen, expected));
  endfunction

  function automatic int physical_of_lane(int lane);
    for (int physical = 0; physical < 4; physical++)
      if (lane_of_physical[physical] == lane) return physical;
    return -1;
  endfunction

  // Receive counters with no injected errors
  function automatic void expect_clean_receive(counters_t baseline, counters_t current);
    for (int lane = 0; lane < 4; lane++) begin
      expect_delta($sformatf("BIP errors of physical lane %0d", lane),
                   field_delta(current.rx_errors[lane], baseline.rx_errors[lane], 0, 16), 0);
      expect_delta($sformatf("sync header errors of physical lane %0d", lane),
                   field_delta(current.rx_errors[lane], baseline.rx_errors[lane], 16, 16), 0);
      expect_delta($sformatf("lock losses of physical lane %0d", lane),
                   field_delta(current.lock_losses, baseline.lock_losses, 8 * lane, 8), 0);
    end
  endfunction

  // Resets

  task automatic reset_all();
    phase("resets");
    u_loop.egress_reset();
    u_ingress.reset_seen();
    core_rst_n <= #1ns 1'b0;
    rx_rst_n = 1'b0;
    tx_rst_n = 1'b0;
    cycles(12);
    rx_rst_n = 1'b1;
    tx_rst_n = 1'b1;
    cycles(4);
    core_rst_n <= #1ns 1'b1;
    cycles(4);
  endtask

  // Let the checkers drop their streams only in the third cycle of the reset, because the line
  // ports follow the core copy of the reset, which lags the port by two cycles.
  task automatic core_reset(int length);
    @(posedge core_clk);
    core_rst_n <= #1ns 1'b0;
    cycles(3);
    u_loop.egress_reset();
    u_ingress.reset_seen();
    cycles(length - 3);
    core_rst_n <= #1ns 1'b1;
  endtask

  task automatic rx_reset(int length);
    #(random_range(0, 6399) * 1ps);
    rx_rst_n = 1'b0;
    repeat (length) @(posedge rx_clk);
    #(random_range(0, 6399) * 1ps);
    u_client.running = 0;
    rx_rst_n = 1'b1;
    @(posedge core_clk);
  endtask

  task automatic tx_reset(int length);
    #(random_range(0, 6399) * 1ps);
    tx_rst_n = 1'b0;
    repeat (length) @(posedge tx_clk);
    #(random_range(0, 6399) * 1ps);
    tx_rst_n = 1'b1;
    @(posedge core_clk);
  endtask

  // The lanes stay quiet from the release of a receive reset until the receive shadow holds the
  // shortened period again. A lane that starts its hunt under the reset period of 16,384 keeps
  // that period until it locks.
  task automatic reconfigure_receive();
    configure();
    u_client.running = 1;
  endtask

  task automatic enable_checks(bit enable);
    u_loop.check_enable = enable;
    u_ingress.check_enable = enable;
    u_tx.check_enable = enable;
  endtask

  // Receive reset with the client stopped, for new skews
  task automatic restart_receive();
    rx_rst_n = 1'b0;
    cycles(16);
    u_client.running = 0;
    rx_rst_n = 1'b1;
    cycles(4);
    reconfigure_receive();
  endtask

  // Bring up traffic and wait for alignment everywhere
  task automatic bring_up();
    reset_all();
    configure();
    enable_checks(1);
    u_client.running = 1;
    phase("client running, waiting for alignment");
    wait_up(6);
  endtask

  task automatic wait_up(real limit_periods);
    int limit;
    limit = int'(limit_periods * period * 1.024);
    wait_status(STATUS_INGRESS_ALIGNED, 1'b1, limit, "ingress alignment");
    wait_status(STATUS_EGRESS_ALIGNED, 1'b1, 2000, "egress alignment");
    wait_status(STATUS_TX_RUNNING, 1'b1, 3000, "transmit start");
    phase($sformatf("up with %0d streams on line_out and %0d transmit restarts so far", u_ingress.streams, u_tx.restarts));
  endtask

  // Wait for a transmit restart after a given count
  task automatic wait_tx_restart(int restarts_before, int limit, string what);
    int waited;
    waited = 0;
    while (u_tx.restarts == restarts_before && waited < limit) begin
      cycles(1);
      waited++;
    end
    if (u_tx.restarts == restarts_before)
      fail($sformatf("%s: transmit lanes did not restart within %0d cycles", what, limit));
    else
      phase($sformatf("%s: transmit lanes restarted after %0d cycles", what, waited));
  endtask

  // Half a period past the next marker on the transmit lanes
  task automatic wait_mid_period();
    int markers;
    int waited;
    markers = u_tx.markers;
    waited = 0;
    while (u_tx.markers == markers && waited < 2 * period) begin
      cycles(1);
      waited++;
    end
    if (u_tx.markers == markers) fail("no marker on the transmit lanes");
    periods(0.5);
  endtask

  function automatic logic [7:0] expected_lane_map();
    logic [7:0] by_logical;
    for (int physical = 0; physical < 4; physical++)
      by_logical[2 * lane_of_physical[physical] +: 2] = physical[1:0];
    return by_logical;
  endfunction

  // Wait for a beat at a given offset into the client's marker period
  task automatic wait_client_beat(int offset);
    int waited;
    waited = 0;
    while (int'(u_client.beat % period) != offset && waited < 2 * period) begin
      cycles(1);
      waited++;
    end
    if (int'(u_client.beat % period) != offset) fail($sformatf("client never reached beat %0d of a period", offset));
  endtask

  task automatic check_ingress_map();
    logic [7:0]  by_logical;
    logic [7:0]  by_physical;
    for (int physical = 0; physical < 4; physical++) begin
      by_logical[2 * lane_of_physical[physical] +: 2] = physical[1:0];
      by_physical[2 * physical +: 2] = lane_of_physical[physical][1:0];
    end
    expect_register(REG_INGRESS_LANE_MAP, {16'h0, by_physical, by_logical});
    expect_register(REG_EGRESS_LANE_MAP, {24'h0, by_logical}, 32'hFFFF_FCFF);
  endtask

  // Compare the core's counts with the bench's after traffic has stopped
  task automatic freeze_and_count(counters_t baseline, output counters_t current);
    int counted;
    int carried;
    u_loop.hold_line_in = 1;
    u_loop.ready_percent = 0;
    cycles(64);
    read_counters(current);

    // A record may be counted while it still waits in the stopped pipeline
    counted = field_delta(current.ingress_records, baseline.ingress_records, 0, 32);
    carried = int'(current.bench_records - baseline.bench_records);
    if (counted < carried || counted > carried + 1)
      fail($sformatf("INGRESS_RECORDS counted %0d, line_out carried %0d", counted, carried));
    expect_delta("EGRESS_RECORDS", field_delta(current.egress_records, baseline.egress_records, 0, 32),
                 int'(current.bench_egress_records - baseline.bench_egress_records));
    expect_delta("blocks of type code 15 at egress", field_delta(current.egress_events, baseline.egress_events, 16, 16),
                 int'(current.bench_error_slots - baseline.bench_error_slots));
    expect_delta("losses of egress alignment", field_delta(current.egress_events, baseline.egress_events, 0, 16),
                 int'(current.bench_align_losses - baseline.bench_align_losses));
  endtask

  // Alarms

  // Read ALARMS between two reads of both event counters, again until no event falls between them
  task automatic read_alarm_view(output alarm_view_t view);
    logic [11:0] addresses [5] = '{REG_INGRESS_EVENTS, REG_EGRESS_EVENTS, REG_ALARMS, REG_INGRESS_EVENTS, REG_EGRESS_EVENTS};
    logic [31:0] values [5];
    for (int attempt = 0; attempt < 8; attempt++) begin
      for (int index = 0; index < 5; index++) read_register(addresses[index], values[index]);
      view.ingress_events = values[0];
      view.egress_events = values[1];
      view.alarms = values[2][3:0];
      if (values[2][31:4] != 0) fail($sformatf("ALARMS read %h, with bits above 3 set", values[2]));
      if (values[3] == values[0] && values[4] == values[1]) return;
    end
    fail("the event counters moved around every read of ALARMS");
  endtask

  // Alarm bits whose counters advanced from one view to the next
  function automatic logic [3:0] alarms_advanced(alarm_view_t first, alarm_view_t last);
    logic [3:0] advanced;
    advanced[ALARM_INGRESS_ALIGNMENT] = first.ingress_events[15:0] != last.ingress_events[15:0];
    advanced[ALARM_EGRESS_ALIGNMENT] = first.egress_events[15:0] != last.egress_events[15:0];
    advanced[ALARM_DESKEW_PARITY] = first.ingress_events[31:16] != last.ingress_events[31:16];
    advanced[ALARM_ERROR_BLOCK] = first.egress_events[31:16] != last.egress_events[31:16];
    return advanced;
  endfunction

  // With no clearing write between two views, a bit holds and is set exactly when its counter advanced
  task automatic expect_alarms_follow(alarm_view_t first, output alarm_view_t last, input string what);
    logic [3:0] expected;
    read_alarm_view(last);
    expected = first.alarms | alarms_advanced(first, last);
    if (last.alarms != expected)
      fail($sformatf("%s: ALARMS %b, expected %b from %b and the counters (INGRESS_EVENTS %h to %h, EGRESS_EVENTS %h to %h)",
                     what, last.alarms, expected, first.alarms, first.ingress_events, last.ingress_events,
                     first.egress_events, last.egress_events));
    else
      phase($sformatf("%s: ALARMS %b", what, last.alarms));
  endtask

  // Fail unless the given alarms were raised between two views
  function automatic void expect_alarms_raised(alarm_view_t first, alarm_view_t last, logic [3:0] raised, string what);
    if ((alarms_advanced(first, last) & last.alarms & raised) != raised)
      fail($sformatf("%s: ALARMS %b and counters advanced %b, both must hold %b",
                     what, last.alarms, alarms_advanced(first, last), raised));
  endfunction

  // Write ALARMS and read it in the data phase right after the write
  // A bit whose counter advanced around the write may read either way there, but must be set later.
  task automatic clear_alarms(logic [31:0] data, output alarm_view_t last, input string what);
    alarm_view_t first;
    logic [31:0] read_data;
    logic [3:0]  advanced;
    logic [3:0]  left;
    int          waits;
    read_alarm_view(first);
    u_ahb.write_read(REG_ALARMS, data, read_data, waits);
    read_alarm_view(last);
    advanced = alarms_advanced(first, last);
    left = first.alarms & ~data[3:0];
    for (int alarm = 0; alarm < 4; alarm++) begin
      if (advanced[alarm]) begin
        if (!last.alarms[alarm]) fail($sformatf("%s: ALARMS[%0d] clear although its counter advanced", what, alarm));
      end else begin
        if (read_data[alarm] != left[alarm])
          fail($sformatf("%s: ALARMS read %h in the data phase after writing %h over %b, expected %b in bit %0d",
                         what, read_data, data, first.alarms, left[alarm], alarm));
        if (last.alarms[alarm] != left[alarm])
          fail($sformatf("%s: ALARMS %b later after writing %h over %b, expected %b in bit %0d",
                         what, last.alarms, data, first.alarms, left[alarm], alarm));
      end
    end
    if (read_data[31:4] != 0) fail($sformatf("%s: ALARMS read %h right after the write", what, read_data));
    phase($sformatf("%s: wrote %h over ALARMS %b, read %b right after and %b later",
                    what, data, first.alarms, read_data[3:0], last.alarms));
  endtask

  // Invalid block on line_in and invalid block types from the client
  task automatic raise_egress_alarms(string what);
    alarm_view_t first;
    alarm_view_t last;
    int          waited;
    read_alarm_view(first);
    u_loop.inject_kind = 0;
    u_loop.inject_invalid = 1;
    u_client.type_errors = 2;
    waited = 0;
    while ((u_loop.inject_invalid != 0 || u_client.type_errors != 0) && waited < 2 * period) begin
      cycles(16);
      waited += 16;
    end
    if (u_loop.inject_invalid != 0 || u_client.type_errors != 0) fail($sformatf("%s: errors not sent", what));
    cycles(600);
    wait_status(STATUS_EGRESS_ALIGNED, 1'b1, 2000, {what, ": egress realignment"});
    expect_alarms_follow(first, last, what);
    expect_alarms_raised(first, last, 4'b1010, what);
  endtask

  // Write 0 to ALARMS and read it back in the first cycle after a reset ends
  task automatic alarms_after_reset(string what, alarm_view_t first, logic [3:0] raised, int wait_limit,
                                    output alarm_view_t last);
    logic [31:0] data;
    logic [3:0]  expected;
    int          waits;
    u_ahb.write_read(REG_ALARMS, 32'h0, data, waits);
    if (waits > wait_limit) fail($sformatf("%s: ALARMS write held for %0d wait states", what, waits));
    read_alarm_view(last);
    expected = first.alarms | raised | alarms_advanced(first, last);
    if (data != {28'h0, expected})
      fail($sformatf("%s: ALARMS read %h in the first cycles after release, expected %b", what, data, expected));
    if (last.alarms != expected)
      fail($sformatf("%s: ALARMS %b after release, expected %b", what, last.alarms, expected));
    phase($sformatf("%s: ALARMS written with 0 in the first cycle after release, read %b after %0d wait states",
                    what, data[3:0], waits));
  endtask

  // Send a changed block on line_in and wait until egress takes its last word
  // Return the whole cycles since that edge, 0 or 1 as the loop and this process run in either order.
  task automatic send_changed_block(int kind, output int since, output bit sent);
    int taken;
    int waited;
    taken = u_loop.injected_taken;
    if (kind == 3) begin
      u_loop.inject_error_block = 1;
    end else begin
      u_loop.inject_kind = kind;
      u_loop.inject_invalid = 1;
    end
    waited = 0;
    while (u_loop.injected_taken == taken && waited < 2 * period) begin
      cycles(1);
      waited++;
    end
    sent = u_loop.injected_taken != taken;
    since = int'(real'(longint'($realtime * 1000.0) - u_loop.injected_taken_ps) / (core_period_ns * 1000.0));
    if (!sent) fail($sformatf("no block of kind %0d reached line_in", kind));
  endtask

  // Land a clearing write on the cycle of an event from line_in, an invalid block (kind 0) or a code 15 block (kind 3)
  // Egress takes the same number of cycles from a block's last word to its event for every such block, so one block
  // timed by reading the counter in every cycle places the writes for the three that follow.
  task automatic race_clear(int alarm, int kind);
    alarm_view_t first;
    alarm_view_t last;
    logic [31:0] old_events;
    logic [31:0] data;
    longint      seen_ps;
    int          since;
    int          event_cycle;
    int          waited;
    int          waits;
    int          low;
    bit          sent;
    bit          right_after;
    bit          later;
    bit          expected_right_after;
    bit          expected_later;

    phase($sformatf("timing ALARMS[%0d] against a block of kind %0d on line_in", alarm, kind));
    low = alarm == ALARM_ERROR_BLOCK ? 16 : 0;
    clear_alarms(32'h1 << alarm, first, "ALARMS cleared ahead of the timing");
    read_register(REG_EGRESS_EVENTS, old_events);
    send_changed_block(kind, since, sent);
    if (!sent) return;
    u_ahb.watch(REG_EGRESS_EVENTS, old_events, 64, data, waited, seen_ps);
    event_cycle = int'(real'(seen_ps - u_loop.injected_taken_ps) / (core_period_ns * 1000.0)) - 1;
    if (field_delta(data, old_events, low, 16) != 1) begin
      fail($sformatf("EGRESS_EVENTS %h, then %h after a block of kind %0d", old_events, data, kind));
      return;
    end
    if (waited == 0 || event_cycle < 4) begin
      fail($sformatf("the counter advanced %0d cycles after the last word was taken, too soon to land a write on it",
                     event_cycle));
      return;
    end
    phase($sformatf("the counter advanced on the edge %0d cycles after egress took the block's last word", event_cycle));

    for (int offset = -1; offset <= 1; offset++) begin
      if (kind != 3) begin
        wait_status(STATUS_EGRESS_ALIGNED, 1'b1, 2000, "egress realignment");
        cycles(200);
      end else begin
        cycles(100);
      end
      clear_alarms(32'h1 << alarm, first, "ALARMS cleared ahead of the shot");

      // Put the write's data phase on the event's cycle, shifted by the offset
      send_changed_block(kind, since, sent);
      if (!sent) return;
      cycles(event_cycle + offset - 2 - since);
      u_ahb.write_read(REG_ALARMS, 32'h1 << alarm, data, waits);
      cycles(40);
      read_alarm_view(last);
      right_after = data[alarm];
      later = last.alarms[alarm];
      expected_right_after = offset == 0;
      expected_later = offset <= 0;
      phase($sformatf("write of 1 to ALARMS[%0d] %0d cycles off the event: read %0b right after, %0b later",
                      alarm, offset, right_after, later));
      if (field_delta(last.egress_events, first.egress_events, low, 16) != 1)
        fail($sformatf("the counter of ALARMS[%0d] advanced %0d times in one shot", alarm,
                       field_delta(last.egress_events, first.egress_events, low, 16)));
      else if (right_after != expected_right_after || later != expected_later)
        fail($sformatf("a write of 1 to ALARMS[%0d] %0d cycles off its event left %0b right after and %0b later, expected %0b and %0b",
                       alarm, offset, right_after, later, expected_right_after, expected_later));
    end
    clear_alarms(32'h1 << alarm, last, "ALARMS cleared after the shots");
  endtask

  // Runs

  task automatic run_workload();
    counters_t   baseline;
    counters_t   current;
    alarm_view_t alarm_start;
    alarm_view_t alarm_view;
    longint      ingress_rate;
    longint      egress_rate;

    watchdog_cycles = 60000;
    lane_of_physical = '{1, 3, 0, 2};
    skew_of_physical = '{3, 0, 11, 6};
    bring_up();
    read_counters(baseline);
    clear_alarms(32'hF, alarm_start, "ALARMS cleared in traffic");
    cycles(1024);

    phase("measuring 32768 core cycles");
    u_ingress.measure = 1;
    u_tx.measure = 1;
    cycles(32768);
    u_ingress.measure = 0;
    u_tx.measure = 0;

    ingress_rate = u_ingress.measured_blocks * 1000 / u_ingress.measured_cycles;
    egress_rate = u_tx.measured_blocks * 1000 / u_ingress.measured_cycles;
    $display("FIGURE ingress_blocks_per_kcycle %0d", ingress_rate);
    $display("FIGURE egress_blocks_per_kcycle %0d", egress_rate);
    if (ingress_rate < 3900) fail($sformatf("ingress carried %0d blocks per 1000 cycles", ingress_rate));
    if (egress_rate < 3900) fail($sformatf("egress carried %0d blocks per 1000 cycles", egress_rate));

    read_counters(current);
    expect_clean_receive(baseline, current);
    expect_delta("losses of ingress alignment", field_delta(current.ingress_events, baseline.ingress_events, 0, 16), 0);
    expect_delta("deskew parity errors", field_delta(current.ingress_events, baseline.ingress_events, 16, 16), 0);
    expect_delta("transmit underflows", field_delta(current.tx_underflows, 32'h0, 0, 16), 0);
    if (u_tx.restarts != 1) fail($sformatf("transmit lanes restarted %0d times", u_tx.restarts));
    if (u_ingress.streams != 1) fail($sformatf("line_out carried %0d streams", u_ingress.streams));
    check_ingress_map();
    expect_alarms_follow(alarm_start, alarm_view, "after the measurement");
    freeze_and_count('0, current);
  endtask

  task automatic run_skew();
    counters_t baseline;
    counters_t current;
    int        streams_before;

    watchdog_cycles = 90000;
    lane_of_physical = '{2, 0, 3, 1};
    skew_of_physical = '{0, 64, 23, 41};
    bring_up();
    read_counters(baseline);
    periods(2);
    check_ingress_map();
    read_counters(current);
    expect_clean_receive(baseline, current);
    expect_delta("losses of ingress alignment", field_delta(current.ingress_events, baseline.ingress_events, 0, 16), 0);

    // Put each ordered pair of physical lanes 67 blocks apart, three past DESKEW_MAX, with the
    // other two lanes between them, so that only that pair is out of range
    streams_before = u_ingress.streams;
    for (int early = 0; early < 4; early++) begin
      for (int late = 0; late < 4; late++) begin
        int middle;
        if (early == late) continue;
        middle = 0;
        for (int physical = 0; physical < 4; physical++) begin
          if (physical == early) skew_of_physical[physical] = 0;
          else if (physical == late) skew_of_physical[physical] = 67;
          else begin
            skew_of_physical[physical] = 33 + middle;
            middle++;
          end
        end
        phase($sformatf("physical lane %0d 67 blocks behind lane %0d, skews %0d %0d %0d %0d", late, early,
                        skew_of_physical[0], skew_of_physical[1], skew_of_physical[2], skew_of_physical[3]));
        restart_receive();
        wait_locked(int'(3 * period * 1.024));
        for (int check = 0; check < 12; check++) begin
          periods(0.25);
          expect_register(REG_STATUS, 32'h0, 32'h1 << STATUS_INGRESS_ALIGNED);
        end
        if (u_ingress.streams != streams_before)
          fail($sformatf("line_out started a stream with physical lanes %0d and %0d 67 blocks apart", early, late));
        streams_before = u_ingress.streams;
      end
    end

    phase("DESKEW_MAX raised to 72");
    write_register(REG_DESKEW_MAX, 72);
    wait_status(STATUS_INGRESS_ALIGNED, 1'b1, int'(2.5 * period * 1.024), "alignment after raising DESKEW_MAX");
    wait_status(STATUS_TX_RUNNING, 1'b1, 3000, "transmit start");
    periods(1.5);
    check_ingress_map();
    if (u_ingress.streams != streams_before + 1)
      fail($sformatf("%0d streams after raising DESKEW_MAX", u_ingress.streams - streams_before));
  endtask

  task automatic run_lanes_apart();
    counters_t baseline;
    counters_t current;

    watchdog_cycles = 30000;
    lane_of_physical = '{1, 3, 0, 2};
    skew_of_physical = '{5, 0, 9, 2};
    u_client.lane_start = '{2 * period, period, 3 * period, 2 * period};
    u_client.decoy_until = 4 * period;
    reset_all();
    read_counters(baseline);
    configure();
    enable_checks(1);
    u_client.running = 1;
    phase("lanes first meet decoys and markers of other lanes, and lock one to three periods late");
    wait_up(6.5);
    if (u_ingress.streams != 1) fail($sformatf("%0d streams before the first alignment", u_ingress.streams));
    if (u_ingress.first_marker != 4 * period)
      fail($sformatf("ingress aligned on the marker of beat %0d, the first that all four lanes hold is beat %0d",
                     u_ingress.first_marker, 4 * period));
    periods(1);
    read_counters(current);
    phase($sformatf("decoys with a bad sync header sent on logical lanes 0 to 3: %0d, %0d, %0d, %0d",
                    u_client.decoy_headers_bad[0], u_client.decoy_headers_bad[1],
                    u_client.decoy_headers_bad[2], u_client.decoy_headers_bad[3]));

    // Decoys with a bad sync header count as header errors and nothing else
    for (int physical = 0; physical < 4; physical++) begin
      int lane;
      lane = lane_of_physical[physical];
      expect_delta($sformatf("BIP errors of physical lane %0d", physical),
                   field_delta(current.rx_errors[physical], baseline.rx_errors[physical], 0, 16), 0);
      expect_delta($sformatf("sync header errors of physical lane %0d", physical),
                   field_delta(current.rx_errors[physical], baseline.rx_errors[physical], 16, 16),
                   u_client.decoy_headers_bad[lane]);
      expect_delta($sformatf("lock losses of physical lane %0d", physical),
                   field_delta(current.lock_losses, baseline.lock_losses, 8 * physical, 8), 0);
    end
    if (u_client.decoy_headers_bad[0] == 0) fail("no decoy with a bad sync header was sent");
    expect_delta("losses of ingress alignment", field_delta(current.ingress_events, baseline.ingress_events, 0, 16), 0);
    check_ingress_map();
  endtask

  task automatic run_back_pressure();
    counters_t   baseline;
    counters_t   stall_baseline;
    counters_t   current;
    alarm_view_t alarm_start;
    alarm_view_t alarm_view;
    logic [31:0] status;
    longint      marker;
    int          streams;
    int          waited;
    bit          lost;

    watchdog_cycles = 40000;
    lane_of_physical = '{3, 2, 1, 0};
    skew_of_physical = '{7, 1, 0, 12};
    bring_up();
    read_counters(baseline);
    clear_alarms(32'hF, alarm_start, "ALARMS cleared in traffic");

    phase("random line_out_ready, half the cycles");
    for (int episode = 0; episode < 3; episode++) begin
      u_loop.ready_percent = 50;
      cycles(64);
      u_loop.ready_percent = 100;
      cycles(1600);
    end

    phase("random line_out_ready, seven cycles in eight");
    u_loop.ready_percent = 88;
    cycles(256);
    u_loop.ready_percent = 100;
    cycles(1500);

    phase("random gaps on line_in_valid");
    u_loop.gap_percent = 30;
    cycles(400);
    u_loop.gap_percent = 0;
    cycles(1200);

    phase("both together");
    u_loop.ready_percent = 90;
    u_loop.gap_percent = 20;
    cycles(300);
    u_loop.ready_percent = 100;
    u_loop.gap_percent = 0;
    cycles(1800);

    read_counters(current);
    expect_clean_receive(baseline, current);
    expect_delta("losses of ingress alignment", field_delta(current.ingress_events, baseline.ingress_events, 0, 16), 0);
    phase($sformatf("%0d transmit underflows under back-pressure", current.tx_underflows[15:0]));
    if (u_ingress.streams != 1) fail($sformatf("line_out carried %0d streams", u_ingress.streams));
    expect_alarms_follow(alarm_start, alarm_start, "after the random back-pressure");

    // Overflow the deskew buffers
    // An empty buffer of 256 blocks fills in 262 core cycles, so a stall of 400 cycles fills every
    // lane's buffer. It starts an eighth of a period past a marker and ends long before the next one
    // reaches any lane, so that all four lanes write again from the same marker.
    phase("line_out_ready low for 400 cycles");
    read_counters(stall_baseline);
    streams = u_ingress.streams;
    wait_client_beat(period / 8);
    marker = u_client.beat - period / 8;
    u_loop.ready_percent = 0;
    cycles(400);
    u_loop.ready_percent = 100;

    // Watch the alignment fall and return while the lanes stay locked
    lost = 0;
    waited = 0;
    forever begin
      read_register(REG_STATUS, status);
      if (status[3:0] != 4'hF) begin
        fail($sformatf("lane lock lost after the deskew buffers overflowed (STATUS %h)", status));
        break;
      end
      if (!status[STATUS_INGRESS_ALIGNED] && !lost) begin
        lost = 1;
        phase($sformatf("ingress alignment lost %0d cycles after line_out_ready rose", waited));
      end
      if (status[STATUS_INGRESS_ALIGNED] && lost) break;
      if (waited > 3 * period) begin
        if (lost) fail("ingress did not align again within three marker periods");
        else fail("ingress kept its alignment after the deskew buffers overflowed");
        break;
      end
      cycles(2);
      waited += 4;
    end
    wait_up(2.5);

    // One new stream from a marker after the overflow
    waited = 0;
    while (u_ingress.stream_marker <= marker && waited < 2 * period) begin
      cycles(1);
      waited++;
    end
    if (u_ingress.streams != streams + 1)
      fail($sformatf("%0d new streams on line_out after the overflow", u_ingress.streams - streams));
    else if (u_ingress.stream_marker < marker + period)
      fail($sformatf("the new stream follows the marker of beat %0d, the stall began after beat %0d",
                     u_ingress.stream_marker, marker));
    else
      phase($sformatf("new stream on line_out from the marker of beat %0d, the stall began after beat %0d",
                      u_ingress.stream_marker, marker));
    periods(1);
    read_counters(current);
    expect_clean_receive(stall_baseline, current);
    expect_delta("losses of ingress alignment after the overflow",
                 field_delta(current.ingress_events, stall_baseline.ingress_events, 0, 16), 1);
    expect_delta("deskew parity errors after the overflow",
                 field_delta(current.ingress_events, stall_baseline.ingress_events, 16, 16), 0);
    if (u_ingress.streams != streams + 1) fail($sformatf("line_out carried %0d streams", u_ingress.streams));
    check_ingress_map();

    // The overflow sets ALARMS[0] with its count, and the bit holds until it is cleared alone
    expect_alarms_follow(alarm_start, alarm_view, "after the overflow");
    expect_alarms_raised(alarm_start, alarm_view, 4'b0001, "ingress alignment loss on the overflow");
    cycles(300);
    expect_alarms_follow(alarm_view, alarm_view, "300 cycles later");
    clear_alarms(32'h1 << ALARM_INGRESS_ALIGNMENT, alarm_view, "ALARMS[0] written with 1");
    freeze_and_count(baseline, current);
  endtask

  // An AHB write and read in the first cycle after a reset ends
  task automatic access_after_reset(string what, int wait_limit);
    logic [31:0] data;
    int          waits;
    u_ahb.write_read(REG_DESKEW_MAX, 32'd64, data, waits);
    if (data != 32'd64) fail($sformatf("%s: DESKEW_MAX read %h right after its write", what, data));
    if (waits > wait_limit) fail($sformatf("%s: write held for %0d wait states", what, waits));
    phase($sformatf("%s: access in the first cycle after release took %0d wait states", what, waits));
  endtask

  task automatic run_resets();
    counters_t   baseline;
    counters_t   current;
    alarm_view_t alarm_start;
    alarm_view_t alarm_view;
    int          restarts;
    int          streams;

    watchdog_cycles = 40000;
    lane_of_physical = '{0, 2, 1, 3};
    skew_of_physical = '{4, 0, 2, 9};
    u_client.sync_errors = '{0, 3, 0, 0};
    bring_up();
    periods(1);
    raise_egress_alarms("alarms raised ahead of the core reset");
    read_counters(baseline);

    // Core reset alone
    phase("core reset in traffic");
    restarts = u_tx.restarts;
    streams = u_ingress.streams;
    resync_seen = 0;
    core_reset(10);
    access_after_reset("core reset", 4);
    expect_register(REG_ALARMS, 32'h0);
    if (!resync_seen) fail("line_in_resync not asserted after the core reset");
    cycles(200);
    expect_register(REG_MARKER_PERIOD, 32'h4000);
    expect_register(REG_CONTROL, 32'h3);
    expect_register(REG_RX_ACTIVE_CONFIG, 32'h8000 | period);
    expect_register(REG_INGRESS_EVENTS, 32'h0);
    expect_register(REG_EGRESS_EVENTS, 32'h0, 32'h0000_FFFF);
    expect_alarms_follow('0, alarm_view, "200 cycles after the core reset");
    read_counters(current);
    for (int lane = 0; lane < 4; lane++)
      expect_delta($sformatf("receive errors of physical lane %0d kept over the core reset", lane),
                   current.rx_errors[lane], baseline.rx_errors[lane]);
    wait_up(2.5);
    wait_tx_restart(restarts, 3000, "core reset");
    if (u_ingress.streams != streams + 1) fail($sformatf("%0d streams after the core reset", u_ingress.streams - streams));
    periods(1);

    // Receive reset alone
    raise_egress_alarms("alarms raised ahead of the receive reset");
    phase("receive reset in traffic");
    streams = u_ingress.streams;
    read_alarm_view(alarm_start);
    rx_reset(12);
    access_after_reset("receive reset", 0);
    cycles(200);
    expect_register(REG_RX_ACTIVE_CONFIG, 32'hC000);
    for (int lane = 0; lane < 4; lane++) expect_register(REG_RX_ERRORS_LANE0 + 12'(4 * lane), 32'h0);
    expect_register(REG_RX_LOCK_LOSSES, 32'h0);
    expect_register(REG_INGRESS_EVENTS, 32'h1, 32'h0000_FFFF);
    expect_alarms_follow(alarm_start, alarm_view, "after the receive reset");
    expect_alarms_raised(alarm_start, alarm_view, 4'b0001, "ingress alignment loss on the receive reset");

    // A receive reset while ingress is not aligned counts nothing and keeps every bit
    phase("receive reset again before ingress aligns");
    rx_reset(12);
    cycles(200);
    expect_alarms_follow(alarm_view, alarm_start, "after the second receive reset");
    expect_delta("losses of ingress alignment on the second receive reset",
                 field_delta(alarm_start.ingress_events, alarm_view.ingress_events, 0, 16), 0);

    phase("each bit cleared alone");
    clear_alarms(32'h0, alarm_view, "ALARMS written with 0");
    clear_alarms(32'h1 << ALARM_DESKEW_PARITY, alarm_view, "ALARMS[2] written with 1");
    clear_alarms(32'h1 << ALARM_ERROR_BLOCK, alarm_view, "ALARMS[3] written with 1");
    clear_alarms(32'h1 << ALARM_EGRESS_ALIGNMENT, alarm_view, "ALARMS[1] written with 1");
    clear_alarms(32'h1 << ALARM_INGRESS_ALIGNMENT, alarm_view, "ALARMS[0] written with 1");
    if (alarm_view.alarms != 4'b0000) fail($sformatf("ALARMS %b after its bits were cleared one by one", alarm_view.alarms));
    reconfigure_receive();
    wait_up(4);
    if (u_ingress.streams != streams + 1) fail($sformatf("%0d streams after the receive reset", u_ingress.streams - streams));
    periods(1);

    // Transmit reset alone
    raise_egress_alarms("alarms raised ahead of the transmit reset");
    phase("transmit reset in traffic");
    read_counters(baseline);
    read_alarm_view(alarm_start);
    restarts = u_tx.restarts;
    streams = u_ingress.streams;
    tx_reset(12);
    access_after_reset("transmit reset", 0);
    wait_tx_restart(restarts, int'(1.3 * period * 1.024), "transmit reset");
    expect_register(REG_STATUS, 32'h1 << STATUS_EGRESS_ALIGNED, 32'h1 << STATUS_EGRESS_ALIGNED);
    cycles(200);
    expect_register(REG_TX_UNDERFLOWS, 32'h0);
    read_counters(current);
    expect_delta("losses of egress alignment over the transmit reset",
                 field_delta(current.egress_events, baseline.egress_events, 0, 16), 0);
    expect_alarms_follow(alarm_start, alarm_view, "after the transmit reset");
    if (u_ingress.streams != streams) fail("line_out restarted on a transmit reset");
    periods(1);
    if (line_in_stuck_worst > 400) fail($sformatf("line_in_ready held low for %0d cycles", line_in_stuck_worst));
  endtask

  task automatic run_min_resets();
    alarm_view_t alarm_start;
    alarm_view_t alarm_view;
    int          settle;

    watchdog_cycles = 60000;
    lane_of_physical = '{2, 3, 0, 1};
    skew_of_physical = '{0, 6, 3, 1};

    // Random inputs, no reset yet
    settle = random_range(30, 200);
    phase($sformatf("random inputs for %0d cycles without reset", settle));
    u_client.random_inputs = 1;
    u_loop.random_inputs = 1;
    u_ahb.random_inputs = 1;
    cycles(settle);

    phase("all resets together at their minimum length");
    @(posedge core_clk);
    core_rst_n <= #1ns 1'b0;
    rx_rst_n = 1'b0;
    tx_rst_n = 1'b0;
    fork
      begin cycles(8); core_rst_n <= #1ns 1'b1; end
      begin repeat (8) @(posedge rx_clk); rx_rst_n = 1'b1; end
      begin repeat (8) @(posedge tx_clk); tx_rst_n = 1'b1; end
    join
    u_client.random_inputs = 0;
    u_loop.random_inputs = 0;
    u_ahb.random_inputs = 0;
    @(posedge core_clk);
    u_ahb.idle_phase();
    u_loop.flush();
    u_ingress.reset_seen();
    cycles(4);
    configure();
    enable_checks(1);
    u_client.running = 1;
    wait_up(6);
    periods(0.5);
    expect_alarms_follow('0, alarm_view, "after all resets");

    // Access ALARMS in the first cycle after each reset alone
    raise_egress_alarms("alarms raised ahead of the core reset");
    phase("core reset alone at 8 cycles");
    core_reset(8);
    alarms_after_reset("core reset", '0, 4'b0000, 4, alarm_view);
    wait_up(2.5);
    periods(0.3);

    raise_egress_alarms("alarms raised ahead of the receive reset");
    phase("receive reset alone at 8 cycles");
    read_alarm_view(alarm_start);
    rx_reset(8);
    alarms_after_reset("receive reset", alarm_start, 4'b0001, 0, alarm_view);
    expect_delta("losses of ingress alignment on the receive reset",
                 field_delta(alarm_view.ingress_events, alarm_start.ingress_events, 0, 16), 1);
    reconfigure_receive();
    wait_up(4);

    phase("transmit reset alone at 8 cycles");
    read_alarm_view(alarm_start);
    tx_reset(8);
    alarms_after_reset("transmit reset", alarm_start, 4'b0000, 0, alarm_view);
    if ((alarm_view.alarms & 4'b1011) != 4'b1011)
      fail($sformatf("ALARMS %b after the transmit reset, bits 0, 1 and 3 were set before it", alarm_view.alarms));
    cycles(int'(1.3 * period * 1.024));
    wait_status(STATUS_TX_RUNNING, 1'b1, 2000, "transmit restart");

    // Sweep each reset over the cycles of a shadow load and the snapshots
    for (int which = 0; which < 3; which++) begin
      string reset_name;
      if (which == 0) reset_name = "core";
      else if (which == 1) reset_name = "receive";
      else reset_name = "transmit";
      phase({"sweeping the ", reset_name, " reset over 24 cycles of a CONTROL load"});
      for (int offset = 0; offset < 24; offset++) begin
        fork
          write_register(REG_CONTROL, 32'h3);
          begin
            cycles(offset);
            case (which)
              0: core_reset(8);
              1: rx_reset(8);
              default: tx_reset(8);
            endcase
          end
        join
        cycles(4);
        write_register(REG_MARKER_PERIOD, period);
        write_register(REG_CONTROL, 32'h3);
        wait_status(STATUS_RX_CONFIG_PENDING, 1'b0, 200, $sformatf("receive shadow after reset offset %0d", offset));
        wait_status(STATUS_TX_CONFIG_PENDING, 1'b0, 200, $sformatf("transmit shadow after reset offset %0d", offset));
        cycles(64);
        expect_register(REG_RX_ACTIVE_CONFIG, 32'h8000 | period);
        expect_register(REG_MARKER_PERIOD, period);
      end
    end

    phase("recovery after the sweep");
    rx_reset(8);
    reconfigure_receive();
    wait_up(6);
    periods(1);
  endtask

  task automatic run_marker_positions();
    counters_t   baseline;
    counters_t   current;
    logic [31:0] egress_map;
    logic [3:0]  egress_positions;

    watchdog_cycles = 30000;
    lane_of_physical = '{3, 1, 0, 2};
    skew_of_physical = '{2, 8, 0, 5};
    bring_up();
    read_counters(baseline);
    egress_positions = '0;
    for (int sample = 0; sample < 40; sample++) begin
      periods(0.125);
      read_register(REG_EGRESS_LANE_MAP, egress_map);
      egress_positions[egress_map[9:8]] = 1'b1;
    end
    phase($sformatf("positions seen on line_out %b, in EGRESS_LANE_MAP %b", u_ingress.positions_seen, egress_positions));
    if (u_ingress.positions_seen != 4'hF) fail($sformatf("record positions seen %b", u_ingress.positions_seen));
    if (egress_positions != 4'hF) fail($sformatf("EGRESS_LANE_MAP positions seen %b", egress_positions));
    check_ingress_map();

    // Zero payloads give data blocks that are all 0, which differ from a record with clear reserved bits only in bit 0
    phase("EGRESS_LANE_MAP in mid-period after data blocks of zero payload");
    for (int period_index = 0; period_index < 4; period_index++) begin
      wait_client_beat(period / 4);
      u_client.zero_beats = 12;
      periods(0.3);
      read_register(REG_EGRESS_LANE_MAP, egress_map);
      phase($sformatf("EGRESS_LANE_MAP %h after zero payloads, last record position %0d", egress_map, u_ingress.record_position));
      if (egress_map != {22'h0, 2'(u_ingress.record_position), expected_lane_map()})
        fail($sformatf("EGRESS_LANE_MAP %h in mid-period, the last record sent had lane map %h and position %0d",
                       egress_map, expected_lane_map(), u_ingress.record_position));
    end
    freeze_and_count(baseline, current);
  endtask

  // Send one marker of a logical lane a block late (step 1) or early (step -1)
  // Every lane must keep its lock and ingress its alignment until the lane's next marker has passed.
  task automatic move_marker(int lane, int step);
    logic [31:0] status;
    int          moved;
    int          waited;
    string       side;

    // Name the side without a conditional operator, which Verilator pads to the longer string
    if (step > 0) side = "late";
    else side = "early";
    if (skew_of_physical[physical_of_lane(lane)] < 1) fail($sformatf("logical lane %0d needs a skew of one block or more", lane));
    moved = u_client.markers_moved;
    u_client.marker_moves[lane] = step;
    waited = 0;
    while (u_client.markers_moved == moved && waited < 2 * period) begin
      cycles(1);
      waited++;
    end
    if (u_client.markers_moved == moved) begin
      fail($sformatf("the marker of logical lane %0d was not moved", lane));
      return;
    end
    phase($sformatf("marker of beat %0d sent one block %s on logical lane %0d", u_client.moved_marker, side, lane));

    waited = 0;
    while (waited < int'(1.25 * period * 1.024)) begin
      read_register(REG_STATUS, status);
      if (status[3:0] != 4'hF) begin
        fail($sformatf("lane lock lost after a marker one block %s (STATUS %h)", side, status));
        return;
      end
      if (!status[STATUS_INGRESS_ALIGNED]) begin
        fail($sformatf("ingress lost its alignment after a marker one block %s (STATUS %h)", side, status));
        return;
      end
      cycles(8);
      waited += 10;
    end
  endtask

  task automatic run_lock_loss();
    counters_t   baseline;
    counters_t   moved_baseline;
    counters_t   current;
    alarm_view_t alarm_start;
    alarm_view_t alarm_view;
    int          streams;
    int          changed;
    int          differing;
    int          bip_lanes [4];
    int          sync_lanes [4];

    watchdog_cycles = 40000;
    lane_of_physical = '{1, 2, 3, 0};
    skew_of_physical = '{0, 5, 10, 3};
    bring_up();
    read_counters(baseline);
    streams = u_ingress.streams;

    // The first marker after the one that locked must already be checked
    phase("one corrupted marker on logical lane 1, BIP errors on lanes 0, 2 and 3, header errors on lane 2");
    if (u_client.beat >= 2 * period) fail("bring-up passed the first marker after lock");
    u_client.corrupt_markers[1] = 1;
    u_client.bip_errors[0] = 2;
    u_client.bip_errors[2] = 2;
    u_client.bip_errors[3] = 1;
    u_client.sync_errors[2] = 5;
    u_client.type_errors = 4;
    clear_alarms(32'hF, alarm_start, "ALARMS cleared in traffic");
    periods(2.3);
    wait_status(STATUS_INGRESS_ALIGNED, 1'b1, 0, "alignment after one corrupted marker");
    wait_locked(0);

    phase("three corrupted markers in a row on logical lane 2, BIP errors on lanes 0 and 1");
    if (u_client.bip_errors[2] != 0) fail("BIP errors of logical lane 2 still waiting for a marker");
    u_client.corrupt_markers[2] = 3;
    u_client.bip_errors[0] = 1;
    u_client.bip_errors[1] = 3;
    periods(3.6);
    for (int lane = 0; lane < 4; lane++)
      if (u_client.bip_errors[lane] != 0) fail($sformatf("BIP errors of logical lane %0d still waiting for a marker", lane));
    wait_status(STATUS_INGRESS_ALIGNED, 1'b1, 0, "alignment after three corrupted markers");
    wait_locked(0);
    if (u_ingress.streams != streams) fail("line_out restarted with fewer than four corrupted markers");
    cycles(200);
    read_counters(current);
    for (int lane = 0; lane < 4; lane++) begin
      bip_lanes[lane] = 0;
      sync_lanes[lane] = 0;
    end
    bip_lanes[physical_of_lane(0)] = 3;
    bip_lanes[physical_of_lane(1)] = 3;
    bip_lanes[physical_of_lane(2)] = 2;
    bip_lanes[physical_of_lane(3)] = 1;
    sync_lanes[physical_of_lane(2)] = 5;
    for (int lane = 0; lane < 4; lane++) begin
      expect_delta($sformatf("BIP errors of physical lane %0d", lane),
                   field_delta(current.rx_errors[lane], baseline.rx_errors[lane], 0, 16), bip_lanes[lane]);
      expect_delta($sformatf("sync header errors of physical lane %0d", lane),
                   field_delta(current.rx_errors[lane], baseline.rx_errors[lane], 16, 16), sync_lanes[lane]);
    end
    expect_delta("lock losses", field_delta(current.lock_losses, baseline.lock_losses, 0, 32), 0);
    expect_delta("losses of ingress alignment", field_delta(current.ingress_events, baseline.ingress_events, 0, 16), 0);
    expect_alarms_follow(alarm_start, alarm_view, "after the corrupted markers and type errors");
    expect_alarms_raised(alarm_start, alarm_view, 4'b1000, "code 15 blocks from the client");
    clear_alarms(32'h1 << ALARM_ERROR_BLOCK, alarm_start, "ALARMS[3] written with 1");

    // A locked lane takes the block at the marker place as the marker and passes the moved marker on as data
    phase("one marker of logical lane 0 one block late, then one of logical lane 3 one block early");
    read_counters(moved_baseline);
    changed = u_ingress.changed_slots;
    differing = u_ingress.changed_slots_differing;
    move_marker(0, 1);
    move_marker(3, -1);
    cycles(200);
    read_counters(current);
    for (int physical = 0; physical < 4; physical++) begin
      expect_delta($sformatf("BIP errors of physical lane %0d after the moved markers", physical),
                   field_delta(current.rx_errors[physical], moved_baseline.rx_errors[physical], 0, 16),
                   u_client.moved_bip_errors[lane_of_physical[physical]]);
      expect_delta($sformatf("sync header errors of physical lane %0d after the moved markers", physical),
                   field_delta(current.rx_errors[physical], moved_baseline.rx_errors[physical], 16, 16), 0);
    end
    expect_delta("lock losses after the moved markers", field_delta(current.lock_losses, moved_baseline.lock_losses, 0, 32), 0);
    expect_delta("losses of ingress alignment after the moved markers",
                 field_delta(current.ingress_events, moved_baseline.ingress_events, 0, 16), 0);
    expect_delta("deskew parity errors after the moved markers",
                 field_delta(current.ingress_events, moved_baseline.ingress_events, 16, 16), 0);
    if (u_ingress.streams != streams) fail("line_out restarted after a moved marker");
    expect_alarms_follow(alarm_start, alarm_start, "after the moved markers");

    // Each moved marker changes its own slot and the start of the next slot in stream order
    expect_delta("line_out slots changed by the moved markers", u_ingress.changed_slots - changed, 4);
    expect_delta("line_out slots that differ from the client at the moved markers",
                 u_ingress.changed_slots_differing - differing, 4);
    phase($sformatf("%0d line_out slots carry the moved markers, %0d differ from the client, BIP errors expected on logical lane 3: %0d",
                    u_ingress.changed_slots - changed, u_ingress.changed_slots_differing - differing,
                    u_client.moved_bip_errors[3]));

    phase("four corrupted markers in a row on logical lane 3");
    u_client.corrupt_markers[3] = 4;
    periods(4.3);
    wait_up(3.5);
    cycles(200);
    read_counters(current);
    for (int lane = 0; lane < 4; lane++)
      expect_delta($sformatf("lock losses of physical lane %0d", lane),
                   field_delta(current.lock_losses, baseline.lock_losses, 8 * lane, 8),
                   lane == physical_of_lane(3) ? 1 : 0);
    expect_delta("losses of ingress alignment", field_delta(current.ingress_events, baseline.ingress_events, 0, 16), 1);
    if (u_ingress.streams != streams + 1) fail($sformatf("%0d new streams after the lock loss", u_ingress.streams - streams));
    expect_alarms_follow(alarm_start, alarm_view, "after the lock loss");
    expect_alarms_raised(alarm_start, alarm_view, 4'b0001, "ingress alignment loss on the lock loss");
    periods(0.5);
    expect_alarms_follow(alarm_view, alarm_view, "half a period later");
    clear_alarms(32'h1 << ALARM_INGRESS_ALIGNMENT, alarm_view, "ALARMS[0] written with 1");
    freeze_and_count(baseline, current);
  endtask

  task automatic run_registers();
    logic [31:0] data;
    int          waits;
    int          worst_waits;
    logic [11:0] unmapped [9] = '{12'h034, 12'h038, 12'h03C, 12'h058, 12'h05C, 12'h080, 12'h100, 12'h7FC, 12'hFFC};
    logic [11:0] read_only [15] = '{REG_ID, REG_STATUS, REG_INGRESS_LANE_MAP, REG_EGRESS_LANE_MAP,
                                    REG_RX_ACTIVE_CONFIG, 12'h020, 12'h024, 12'h028, 12'h02C, REG_RX_LOCK_LOSSES,
                                    REG_INGRESS_EVENTS, REG_INGRESS_RECORDS, REG_EGRESS_EVENTS, REG_EGRESS_RECORDS,
                                    REG_TX_UNDERFLOWS};
    logic [31:0] read_only_values [15];
    alarm_view_t alarm_start;
    alarm_view_t alarm_view;

    watchdog_cycles = 30000;
    lane_of_physical = '{0, 3, 2, 1};
    skew_of_physical = '{1, 0, 4, 2};
    reset_all();
    cycles(300);

    phase("reset values");
    expect_register(REG_ID, ID_VALUE);
    expect_register(REG_ALARMS, 32'h0);
    expect_register(REG_CONTROL, 32'h3);
    expect_register(REG_MARKER_PERIOD, 32'h4000);
    expect_register(REG_DESKEW_MAX, 32'h40);
    expect_register(REG_STATUS, 32'h0, 32'hFFFF_F87F);
    expect_register(REG_STATUS, 32'h0, 32'h1 << STATUS_RX_SNAPSHOT_STALE | 32'h1 << STATUS_TX_SNAPSHOT_STALE);
    for (int index = 2; index < 15; index++)
      expect_register(read_only[index], index == 4 ? 32'hC000 : 32'h0);

    phase("read and write, clamping");
    write_register(REG_MARKER_PERIOD, 32'd0);       expect_register(REG_MARKER_PERIOD, 32'd1024);
    write_register(REG_MARKER_PERIOD, 32'd1023);    expect_register(REG_MARKER_PERIOD, 32'd1024);
    write_register(REG_MARKER_PERIOD, 32'd16385);   expect_register(REG_MARKER_PERIOD, 32'd16384);
    write_register(REG_MARKER_PERIOD, 32'h7FFF);    expect_register(REG_MARKER_PERIOD, 32'd16384);
    write_register(REG_MARKER_PERIOD, 32'd3000);    expect_register(REG_MARKER_PERIOD, 32'd3000);
    write_register(REG_DESKEW_MAX, 32'd0);          expect_register(REG_DESKEW_MAX, 32'd1);
    write_register(REG_DESKEW_MAX, 32'd193);        expect_register(REG_DESKEW_MAX, 32'd192);
    write_register(REG_DESKEW_MAX, 32'd255);        expect_register(REG_DESKEW_MAX, 32'd192);
    write_register(REG_DESKEW_MAX, 32'd1);          expect_register(REG_DESKEW_MAX, 32'd1);
    write_register(REG_DESKEW_MAX, 32'd192);        expect_register(REG_DESKEW_MAX, 32'd192);
    write_register(REG_CONTROL, 32'hFFFF_FFFC);     expect_register(REG_CONTROL, 32'h0);
    write_register(REG_CONTROL, 32'hFFFF_FFFF);     expect_register(REG_CONTROL, 32'h3);
    u_ahb.write_read(REG_DESKEW_MAX, 32'd77, data, waits);
    if (data != 32'd77) fail($sformatf("DESKEW_MAX read %0d in the data phase after its write", data));
    u_ahb.write_read(REG_MARKER_PERIOD, 32'd2048, data, waits);
    if (data != 32'd2048) fail($sformatf("MARKER_PERIOD read %0d in the data phase after its write", data));
    u_ahb.write_read(REG_CONTROL, 32'd2, data, waits);
    if (data != 32'd2) fail($sformatf("CONTROL read %0d in the data phase after its write", data));

    phase("shadow loads");
    wait_status(STATUS_RX_CONFIG_PENDING, 1'b0, 400, "receive shadow load");
    cycles(200);
    expect_register(REG_RX_ACTIVE_CONFIG, 32'h0000_0800);
    write_register(REG_MARKER_PERIOD, period);
    write_register(REG_CONTROL, 32'h3);
    wait_status(STATUS_RX_CONFIG_PENDING, 1'b0, 400, "receive shadow load");
    cycles(200);
    expect_register(REG_RX_ACTIVE_CONFIG, 32'h8000 | period);
    write_register(REG_DESKEW_MAX, 32'h40);

    phase("read-only and unmapped addresses");
    for (int index = 0; index < 15; index++) read_register(read_only[index], read_only_values[index]);
    for (int index = 0; index < 15; index++) write_register(read_only[index], 32'hFFFF_FFFF);
    for (int index = 0; index < 15; index++)
      if (index != 1) expect_register(read_only[index], read_only_values[index]);
    for (int index = 0; index < 9; index++) begin
      write_register(unmapped[index], 32'hFFFF_FFFF);
      expect_register(unmapped[index], 32'h0);
    end
    expect_register(12'h001, ID_VALUE);
    expect_register(12'h003, ID_VALUE);
    write_register(12'h00E, 32'd50);
    expect_register(REG_DESKEW_MAX, 32'd50);
    write_register(REG_DESKEW_MAX, 32'h40);
    expect_register(REG_MARKER_PERIOD, period);

    phase("ALARMS written with ones while no bit is set");
    write_register(REG_ALARMS, 32'hFFFF_FFFF);
    expect_register(REG_ALARMS, 32'h0);
    u_ahb.write_read(REG_ALARMS, 32'hFFFF_FFFF, data, waits);
    if (data != 32'h0) fail($sformatf("ALARMS read %h in the data phase after a write of ones", data));
    expect_register(12'h057, 32'h0);

    phase("traffic");
    enable_checks(1);
    u_client.running = 1;
    u_client.sync_errors = '{2, 0, 0, 1};
    wait_up(6);
    cycles(200);
    check_ingress_map();
    expect_register(REG_RX_ERRORS_LANE0 + 12'(4 * physical_of_lane(0)), 32'h0002_0000);
    expect_register(REG_RX_ERRORS_LANE0 + 12'(4 * physical_of_lane(3)), 32'h0001_0000);
    expect_register(REG_INGRESS_RECORDS, u_ingress.records, 32'h0);

    phase("single header errors timed through the receive snapshot");
    check_snapshot_timing(96);

    phase("receive reset held for 600 cycles");
    read_alarm_view(alarm_start);
    rx_rst_n = 1'b0;
    cycles(20);
    worst_waits = 0;
    for (int access = 0; access < 20; access++) begin
      read_register(REG_RX_ERRORS_LANE0, data);
      if (u_ahb.last_wait_states > worst_waits) worst_waits = u_ahb.last_wait_states;
      read_register(REG_STATUS, data);
      if (u_ahb.last_wait_states > worst_waits) worst_waits = u_ahb.last_wait_states;
      if (!data[STATUS_RX_IN_RESET]) fail($sformatf("STATUS %h during the receive reset", data));
      cycles(25);
    end
    if (worst_waits > 0) fail($sformatf("accesses waited %0d cycles during the receive reset", worst_waits));
    u_client.running = 0;
    rx_rst_n = 1'b1;
    cycles(200);
    expect_register(REG_RX_ERRORS_LANE0, 32'h0);
    expect_register(REG_STATUS, 32'h0, 32'h1 << STATUS_RX_IN_RESET);
    expect_alarms_follow(alarm_start, alarm_view, "after the receive reset");
    expect_alarms_raised(alarm_start, alarm_view, 4'b0001, "ingress alignment loss on the receive reset");

    phase("writes of ones to the neighbours of ALARMS");
    write_register(REG_TX_UNDERFLOWS, 32'hFFFF_FFFF);
    write_register(12'h058, 32'hFFFF_FFFF);
    write_register(12'h05C, 32'hFFFF_FFFF);
    expect_register(12'h058, 32'h0);
    expect_alarms_follow(alarm_view, alarm_view, "after the writes to 0x050, 0x058 and 0x05C");
    reconfigure_receive();

    phase("rx_clk stopped for 800 cycles");
    rx_clock_running = 0;
    cycles(20);
    write_register(REG_CONTROL, 32'h3);
    worst_waits = 0;
    for (int access = 0; access < 20; access++) begin
      read_register(REG_RX_ERRORS_LANE0 + 12'h4, data);
      if (u_ahb.last_wait_states > worst_waits) worst_waits = u_ahb.last_wait_states;
      read_register(REG_RX_ACTIVE_CONFIG, data);
      if (u_ahb.last_wait_states > worst_waits) worst_waits = u_ahb.last_wait_states;
      cycles(35);
    end
    if (worst_waits > 0) fail($sformatf("accesses waited %0d cycles while rx_clk was stopped", worst_waits));
    expect_register(REG_STATUS, 32'h1 << STATUS_RX_SNAPSHOT_STALE | 32'h1 << STATUS_RX_CONFIG_PENDING,
                    32'h1 << STATUS_RX_SNAPSHOT_STALE | 32'h1 << STATUS_RX_CONFIG_PENDING |
                    32'h1 << STATUS_TX_SNAPSHOT_STALE | 32'h1 << STATUS_TX_CONFIG_PENDING);
    rx_clock_running = 1;
    wait_status(STATUS_RX_CONFIG_PENDING, 1'b0, 400, "receive shadow load after rx_clk restarts");
    wait_status(STATUS_RX_SNAPSHOT_STALE, 1'b0, 400, "receive snapshots after rx_clk restarts");

    phase("transmit reset held for 600 cycles");
    tx_rst_n = 1'b0;
    cycles(20);
    worst_waits = 0;
    for (int access = 0; access < 20; access++) begin
      read_register(REG_TX_UNDERFLOWS, data);
      if (u_ahb.last_wait_states > worst_waits) worst_waits = u_ahb.last_wait_states;
      read_register(REG_STATUS, data);
      if (!data[STATUS_TX_IN_RESET]) fail($sformatf("STATUS %h during the transmit reset", data));
      cycles(25);
    end
    if (worst_waits > 0) fail($sformatf("accesses waited %0d cycles during the transmit reset", worst_waits));
    tx_rst_n = 1'b1;
    wait_up(6);
    cycles(200);
    expect_register(REG_TX_UNDERFLOWS, 32'h0, 32'h0000_FFFF);
    periods(0.5);
    expect_alarms_follow(alarm_view, alarm_view, "after rx_clk stopped and the transmit reset");
    if (!alarm_view.alarms[ALARM_INGRESS_ALIGNMENT]) fail("ALARMS[0] lost before any clear");

    // Clear through an address whose bits 1:0 are set
    u_ahb.write_read(12'h057, 32'hF, data, waits);
    read_alarm_view(alarm_start);
    if (data != {28'h0, alarms_advanced(alarm_view, alarm_start)})
      fail($sformatf("ALARMS read %h at 0x057 right after a write of 0xF there, from %b", data, alarm_view.alarms));
    phase($sformatf("ALARMS written with 0xF at 0x057: read %b right after and %b later", data[3:0], alarm_start.alarms));

    run_test_mode_resets();
  endtask

  // Time single header errors from the port to RX_ERRORS
  // Fail a count that shows sooner than three cycles of each clock after its block reaches the
  // port. The lane registers the block, flags the error and counts it on three rx_clk edges, and
  // the core copies a snapshot only after its acknowledge has passed two synchronizer stages, so
  // a sooner count comes from a snapshot retaken after the request was answered.
  task automatic check_snapshot_timing(int events);
    logic [31:0] counts [4];
    logic [31:0] data;
    longint      earliest_ps;
    longint      latest_ps;
    longint      latency_ps;
    longint      seen_ps;
    longint      shortest_ps;
    longint      longest_ps;
    int          driven;
    int          waited;
    int          physical;

    earliest_ps = longint'((3.0 * rx_period_ns + 3.0 * core_period_ns) * 1000.0);
    latest_ps = longint'(40.0 * core_period_ns * 1000.0);
    shortest_ps = -1;
    longest_ps = -1;
    for (int lane = 0; lane < 4; lane++)
      read_register(REG_RX_ERRORS_LANE0 + 12'(4 * lane), counts[lane]);

    for (int event_index = 0; event_index < events; event_index++) begin
      physical = event_index % 4;

      // Send one header error at a random phase of the snapshots
      cycles(random_range(0, 40));
      driven = u_client.headers_bad_driven[physical];
      u_client.sync_errors[lane_of_physical[physical]] = 1;
      waited = 0;
      while (u_client.headers_bad_driven[physical] == driven && waited < 64) begin
        cycles(1);
        waited++;
      end
      if (u_client.headers_bad_driven[physical] == driven) begin
        fail($sformatf("no header error reached physical lane %0d", physical));
        return;
      end

      // Read the count in every cycle until it moves
      u_ahb.watch(REG_RX_ERRORS_LANE0 + 12'(4 * physical), counts[physical], 400, data, waited, seen_ps);
      latency_ps = seen_ps - u_client.header_bad_time_ps[physical];
      counts[physical][31:16]++;
      if (data != counts[physical])
        fail($sformatf("RX_ERRORS_LANE%0d read %h after one header error, expected %h",
                       physical, data, counts[physical]));
      if (latency_ps < earliest_ps)
        fail($sformatf("RX_ERRORS_LANE%0d counted a header error %0d ps after it reached the port, sooner than the snapshot handshake allows (%0d ps)",
                       physical, latency_ps, earliest_ps));
      if (latency_ps > latest_ps)
        fail($sformatf("RX_ERRORS_LANE%0d counted a header error only %0d ps after it reached the port",
                       physical, latency_ps));
      if (shortest_ps < 0 || latency_ps < shortest_ps) shortest_ps = latency_ps;
      if (latency_ps > longest_ps) longest_ps = latency_ps;
    end
    phase($sformatf("%0d header errors reached RX_ERRORS %0d to %0d ps after the port, allowed %0d to %0d ps",
                    events, shortest_ps, longest_ps, earliest_ps, latest_ps));
  endtask

  // In test mode every reset port reaches its registers without the synchronizers
  task automatic run_test_mode_resets();
    logic [31:0] kept_underflows;
    alarm_view_t alarm_view;

    phase("header errors on every lane, then the client stops");
    u_client.sync_errors = '{1, 1, 1, 1};
    cycles(100);
    u_client.running = 0;
    enable_checks(0);
    cycles(400);
    for (int physical = 0; physical < 4; physical++)
      expect_register(REG_RX_ERRORS_LANE0 + 12'(4 * physical), 32'h0001_0000);
    read_register(REG_TX_UNDERFLOWS, kept_underflows);
    if (kept_underflows[15:0] == 16'h0) fail("no transmit underflow after the client stopped");

    phase("test mode, registers written");
    scan_mode = 1'b1;
    cycles(8);
    write_register(REG_DESKEW_MAX, 32'd50);
    write_register(REG_MARKER_PERIOD, 32'd2048);
    write_register(REG_CONTROL, 32'h1);
    wait_status(STATUS_RX_CONFIG_PENDING, 1'b0, 400, "receive shadow load in test mode");
    cycles(200);
    expect_register(REG_DESKEW_MAX, 32'd50);
    expect_register(REG_MARKER_PERIOD, 32'd2048);
    expect_register(REG_CONTROL, 32'h1);
    expect_register(REG_RX_ACTIVE_CONFIG, 32'h0000_8800);

    read_alarm_view(alarm_view);
    if (alarm_view.alarms == 4'b0000) fail("no alarm set ahead of the core reset in test mode");

    phase("test mode, core reset pulse");
    core_reset(8);
    if (line_out_valid || line_in_ready)
      fail($sformatf("line_out_valid %0b line_in_ready %0b at the end of the core reset in test mode",
                     line_out_valid, line_in_ready));
    resync_seen = 0;
    cycles(200);
    if (!resync_seen) fail("line_in_resync not asserted after the core reset in test mode");
    expect_register(REG_CONTROL, 32'h3);
    expect_register(REG_MARKER_PERIOD, 32'h4000);
    expect_register(REG_DESKEW_MAX, 32'h40);
    expect_register(REG_INGRESS_LANE_MAP, 32'h0, 32'h0000_00FF);
    expect_register(REG_EGRESS_LANE_MAP, 32'h0);
    expect_register(REG_INGRESS_EVENTS, 32'h0);
    expect_register(REG_INGRESS_RECORDS, 32'h0);
    expect_register(REG_EGRESS_EVENTS, 32'h0, 32'h0000_FFFF);
    expect_register(REG_EGRESS_RECORDS, 32'h0);
    expect_register(REG_ALARMS, 32'h0);
    expect_register(REG_RX_ACTIVE_CONFIG, 32'h0000_8800);
    for (int physical = 0; physical < 4; physical++)
      expect_register(REG_RX_ERRORS_LANE0 + 12'(4 * physical), 32'h0001_0000);
    expect_register(REG_TX_UNDERFLOWS, kept_underflows);

    phase("test mode, receive reset pulse");
    rx_reset(8);
    cycles(200);
    for (int physical = 0; physical < 4; physical++)
      expect_register(REG_RX_ERRORS_LANE0 + 12'(4 * physical), 32'h0);
    expect_register(REG_RX_LOCK_LOSSES, 32'h0);
    expect_register(REG_RX_ACTIVE_CONFIG, 32'h0000_C000);
    expect_register(REG_TX_UNDERFLOWS, kept_underflows);
    expect_register(REG_INGRESS_EVENTS, 32'h0);
    expect_register(REG_ALARMS, 32'h0);

    phase("test mode, transmit reset pulse");
    #(random_range(0, 6399) * 1ps);
    tx_rst_n = 1'b0;
    repeat (8) @(posedge tx_clk);
    #1ns;
    if (tx_valids != 4'h0 || tx_blocks != '0) fail("transmit lanes not idle at the end of the transmit reset in test mode");
    tx_rst_n = 1'b1;
    cycles(200);
    expect_register(REG_TX_UNDERFLOWS, 32'h0, 32'h0000_FFFF);
    expect_register(REG_ALARMS, 32'h0);

    phase("functional mode, all resets");
    scan_mode = 1'b0;
    cycles(8);
    reset_all();
    cycles(300);
    expect_register(REG_CONTROL, 32'h3);
    expect_register(REG_MARKER_PERIOD, 32'h4000);
    expect_register(REG_DESKEW_MAX, 32'h40);
    expect_register(REG_RX_ACTIVE_CONFIG, 32'h0000_C000);
    expect_register(REG_STATUS, 32'h0, 32'hFFFF_F87F);
  endtask

  task automatic run_tx_restart();
    counters_t baseline;
    counters_t current;
    int        restarts;

    watchdog_cycles = 40000;
    lane_of_physical = '{2, 1, 0, 3};
    skew_of_physical = '{0, 3, 6, 9};
    bring_up();
    read_counters(baseline);

    phase("transmit underflow in mid-period");
    wait_mid_period();
    restarts = u_tx.restarts;
    u_loop.hold_line_in = 1;
    cycles(40);
    u_loop.hold_line_in = 0;
    wait_tx_restart(restarts, int'(1.3 * period * 1.024), "underflow");
    cycles(200);
    expect_register(REG_TX_UNDERFLOWS, 32'h1, 32'h0000_FFFF);
    periods(0.7);

    phase("transmit reset in mid-period");
    wait_mid_period();
    restarts = u_tx.restarts;
    tx_reset(10);
    wait_tx_restart(restarts, int'(1.3 * period * 1.024), "transmit reset");
    cycles(200);
    expect_register(REG_TX_UNDERFLOWS, 32'h0, 32'h0000_FFFF);
    periods(0.6);

    phase("TX_ENABLE cleared and set again");
    wait_mid_period();
    write_register(REG_CONTROL, 32'h1);
    wait_status(STATUS_TX_RUNNING, 1'b0, 400, "transmit stop");
    if (u_tx.running) fail("transmit lanes still valid with TX_ENABLE cleared");
    cycles(300);
    restarts = u_tx.restarts;
    write_register(REG_CONTROL, 32'h3);
    wait_tx_restart(restarts, int'(1.3 * period * 1.024), "TX_ENABLE");
    periods(1);

    line_in_stuck_worst = 0;
    periods(0.5);
    if (line_in_stuck_worst > 100) fail($sformatf("line_in_ready held low for %0d cycles after the restarts", line_in_stuck_worst));
    read_counters(current);
    expect_delta("losses of ingress alignment", field_delta(current.ingress_events, baseline.ingress_events, 0, 16), 0);
    freeze_and_count(baseline, current);
  endtask

  task automatic run_egress_errors();
    counters_t   baseline;
    counters_t   current;
    alarm_view_t alarm_start;
    alarm_view_t alarm_view;
    int          answers;

    watchdog_cycles = 45000;
    lane_of_physical = '{0, 1, 3, 2};
    skew_of_physical = '{2, 2, 0, 7};
    bring_up();
    periods(0.5);
    read_counters(baseline);
    clear_alarms(32'hF, alarm_start, "ALARMS cleared in traffic");

    // Each kind sets ALARMS[1] with its count, and a write of 0, of the other bits and of the bit alone follows
    for (int kind = 0; kind < 3; kind++) begin
      phase($sformatf("invalid block of kind %0d injected on line_in", kind));
      answers = u_loop.resync_answers;
      u_loop.inject_kind = kind;
      u_loop.inject_invalid = 1;
      cycles(600);
      if (u_loop.inject_invalid != 0) fail($sformatf("no block to make invalid of kind %0d", kind));
      if (u_loop.resync_answers != answers + 1)
        fail($sformatf("line_in_resync answered %0d times after one invalid block", u_loop.resync_answers - answers));
      wait_status(STATUS_EGRESS_ALIGNED, 1'b1, 400, "egress realignment");
      expect_alarms_follow(alarm_start, alarm_view, $sformatf("after the invalid block of kind %0d", kind));
      expect_alarms_raised(alarm_start, alarm_view, 4'b0010, "egress alignment loss");
      expect_delta("losses of egress alignment counted", field_delta(alarm_view.egress_events, alarm_start.egress_events, 0, 16), 1);
      cycles(400);
      expect_alarms_follow(alarm_view, alarm_view, "400 cycles later");
      if (kind == 0) clear_alarms(32'h0, alarm_start, "ALARMS written with 0");
      if (kind == 1) clear_alarms(~(32'h1 << ALARM_EGRESS_ALIGNMENT), alarm_start, "ALARMS written with 1 in every other bit");
      clear_alarms(32'h1 << ALARM_EGRESS_ALIGNMENT, alarm_start, "ALARMS[1] written with 1");
    end
    expect_delta("invalid blocks injected", u_loop.invalid_injected, 3);

    // Clearing writes landed on egress events
    race_clear(ALARM_EGRESS_ALIGNMENT, 0);
    wait_status(STATUS_EGRESS_ALIGNED, 1'b1, 2000, "egress realignment");
    race_clear(ALARM_ERROR_BLOCK, 3);
    expect_delta("code 15 blocks injected", u_loop.error_blocks_injected, 4);

    phase("invalid block types and sync headers from the client, with an invalid block on line_in");
    clear_alarms(32'hF, alarm_start, "ALARMS cleared");
    u_client.type_errors = 6;
    u_client.sync_errors = '{0, 0, 2, 0};
    u_loop.inject_kind = 0;
    u_loop.inject_invalid = 1;
    periods(1.2);
    wait_status(STATUS_TX_RUNNING, 1'b1, 2000, "transmit lanes after the egress errors");
    if (u_loop.expected_error_slots < 8) fail($sformatf("only %0d code 15 blocks reached egress", u_loop.expected_error_slots));
    expect_delta("invalid blocks injected", u_loop.invalid_injected, 8);

    // Clear each raised bit alone
    expect_alarms_follow(alarm_start, alarm_view, "after the client's errors");
    expect_alarms_raised(alarm_start, alarm_view, 4'b1010, "code 15 blocks and egress alignment loss");
    clear_alarms(32'h1 << ALARM_DESKEW_PARITY, alarm_view, "ALARMS[2] written with 1");
    clear_alarms(32'h1 << ALARM_ERROR_BLOCK, alarm_view, "ALARMS[3] written with 1");
    clear_alarms(32'h1 << ALARM_EGRESS_ALIGNMENT, alarm_view, "ALARMS[1] written with 1");
    if (alarm_view.alarms != 4'b0000) fail($sformatf("ALARMS %b after its bits were cleared one by one", alarm_view.alarms));
    freeze_and_count(baseline, current);
    expect_delta("losses of ingress alignment", field_delta(current.ingress_events, baseline.ingress_events, 0, 16), 0);
  endtask

  // Reference model case

  localparam string CASE_DIRECTORY = "tests/cases/basic/";
  localparam int    CASE_DEPTH = 8192;

  logic [31:0]  case_params [18];
  logic [267:0] case_rx [CASE_DEPTH];
  logic [255:0] case_words [CASE_DEPTH];
  logic [263:0] case_tx [CASE_DEPTH];
  int           case_rx_cycles = 0;
  int           case_word_count = 0;
  int           case_tx_count = 0;
  bit           case_playing = 0;
  int           case_rx_line = 0;
  int           case_words_seen = 0;
  int           case_tx_seen = 0;
  int           case_word_errors = 0;
  int           case_tx_errors = 0;
  bit           case_tx_started = 0;
  bit           case_tx_ended = 0;

  // Play the receive lanes line by line
  always @(posedge rx_clk) begin
    logic [3:0][65:0] next_blocks;
    logic [3:0]       next_valids;
    next_blocks = '0;
    next_valids = '0;
    if (case_playing && case_rx_line < case_rx_cycles) begin
      for (int physical = 0; physical < 4; physical++) begin
        next_valids[physical] = case_rx[case_rx_line][67 * physical + 66];
        next_blocks[physical] = case_rx[case_rx_line][67 * physical +: 66];
      end
      case_rx_line++;
    end
    case_valids <= #1ns next_valids;
    case_blocks <= #1ns next_blocks;
  end

  // Compare line_out words from the first start word
  always @(posedge core_clk) begin
    if (use_case && line_out_valid && line_out_ready && case_words_seen < case_word_count) begin
      if (case_words_seen > 0 || line_out_start) begin
        if (line_out_start != (case_words_seen == 0) || line_out_data != case_words[case_words_seen]) begin
          case_word_errors++;
          if (case_word_errors <= 5)
            $display("[%0t] model case: word %0d start %0b, expected %h got %h", $time, case_words_seen,
                     line_out_start, case_words[case_words_seen], line_out_data);
        end
        case_words_seen++;
      end
    end
  end

  // Compare transmit beats from the first marker
  always @(posedge tx_clk) begin
    if (use_case && !case_tx_ended && case_tx_seen < case_tx_count) begin
      if (tx_valids == 4'hF) begin
        case_tx_started = 1;
        if (tx_blocks != case_tx[case_tx_seen]) begin
          case_tx_errors++;
          if (case_tx_errors <= 5)
            $display("[%0t] model case: transmit beat %0d expected %h got %h", $time, case_tx_seen,
                     case_tx[case_tx_seen], tx_blocks);
        end
        case_tx_seen++;
      end else if (case_tx_started) begin
        case_tx_ended = 1;
      end
    end
  end

  task automatic run_model_case();
    logic [31:0] data;
    alarm_view_t alarm_view;

    watchdog_cycles = 20000;
    phase({"reading ", CASE_DIRECTORY});
    for (int line = 0; line < CASE_DEPTH; line++) case_rx[line] = 'x;
    $readmemh({CASE_DIRECTORY, "params.hex"}, case_params);
    $readmemh({CASE_DIRECTORY, "rx_lanes.hex"}, case_rx);
    $readmemh({CASE_DIRECTORY, "expected_words.hex"}, case_words);
    $readmemh({CASE_DIRECTORY, "expected_tx.hex"}, case_tx);
    case_rx_cycles = int'(case_params[2]);
    case_word_count = int'(case_params[3]);
    case_tx_count = int'(case_params[5]);
    if (case_params[0] !== 32'd1024 || case_rx_cycles <= 0 || case_rx_cycles > CASE_DEPTH ||
        case_word_count <= 0 || case_word_count > CASE_DEPTH || case_tx_count <= 0 || case_tx_count > CASE_DEPTH ||
        $isunknown(case_rx[case_rx_cycles - 1])) begin
      fail("model case: the case files are missing or do not fit");
      return;
    end
    phase($sformatf("%0d receive cycles, %0d words and %0d transmit beats expected",
                    case_rx_cycles, case_word_count, case_tx_count));

    use_case = 1;
    reset_all();
    write_register(REG_DESKEW_MAX, case_params[1]);
    period = int'(case_params[0]);
    configure();
    u_loop.check_enable = 1;
    case_playing = 1;
    phase("playing the receive lanes");

    while (case_rx_line < case_rx_cycles) cycles(64);
    cycles(600);
    phase($sformatf("%0d words and %0d transmit beats compared", case_words_seen, case_tx_seen));
    if (case_words_seen != case_word_count)
      fail($sformatf("model case: line_out carried %0d of %0d words", case_words_seen, case_word_count));
    if (case_tx_seen != case_tx_count)
      fail($sformatf("model case: transmit lanes carried %0d of %0d beats", case_tx_seen, case_tx_count));
    if (case_word_errors > 0) fail($sformatf("model case: %0d words differ", case_word_errors));
    if (case_tx_errors > 0) fail($sformatf("model case: %0d transmit beats differ", case_tx_errors));

    expect_register(REG_INGRESS_LANE_MAP, case_params[6], 32'h0000_FFFF);
    expect_register(REG_INGRESS_RECORDS, case_params[7]);
    read_register(REG_EGRESS_EVENTS, data);
    expect_delta("blocks of type code 15 at egress", int'(data[31:16]), int'(case_params[8]));
    for (int lane = 0; lane < 4; lane++) begin
      read_register(REG_RX_ERRORS_LANE0 + 12'(4 * lane), data);
      expect_delta($sformatf("sync header errors of physical lane %0d", lane), int'(data[31:16]),
                   int'(case_params[10 + lane]));
      expect_delta($sformatf("BIP errors of physical lane %0d", lane), int'(data[15:0]), int'(case_params[14 + lane]));
    end
    expect_alarms_follow('0, alarm_view, "after the case");
  endtask

  initial begin
    int unsigned seed;
    real         plus_period;

    if ($value$plusargs("period_ns=%f", plus_period)) core_period_ns = plus_period;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = $urandom;
    random_seed(seed);
    $display("[%0t] %s: seed %0d, core_clk %0.3f ns, rx_clk and tx_clk %0.3f ns",
             $time, test_name, seed, core_period_ns, rx_period_ns);

    case (test_name)
      "workload":         run_workload();
      "model_case":       run_model_case();
      "skew":             run_skew();
      "lanes_apart":      run_lanes_apart();
      "back_pressure":    run_back_pressure();
      "resets":           run_resets();
      "min_resets":       run_min_resets();
      "marker_positions": run_marker_positions();
      "lock_loss":        run_lock_loss();
      "registers":        run_registers();
      "tx_restart":       run_tx_restart();
      "egress_errors":    run_egress_errors();
      default:            fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
