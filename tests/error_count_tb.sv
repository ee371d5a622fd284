// xcode egress code 15 count test

module xcode_error_count_tb #(
  parameter int COMPACT_BLOCKS = 16
);

  timeunit 1ns;
  timeprecision 1ps;

  import xcode_tb_pkg::*;

  localparam int SETTLE = 60;
  // A block's count may follow the write of its own beats by up to its sixteen slots
  localparam int WRITE_MARGIN = 16;

  xcode_egress_bench #(
    .COMPACT_BLOCKS (COMPACT_BLOCKS)
  ) u_bench ();

  logic [15:0] count_base;
  longint      errors_base_queued;
  longint      errors_base_written;
  longint      expected_count;
  bit          watching = 0;
  int          watch_reads = 0;
  longint      largest_lag = 0;

  task automatic read_count(output logic [15:0] count);
    logic [31:0] events;
    u_bench.read_register(REG_EGRESS_EVENTS, events);
    count = events[31:16];
  endtask

  // Count from here on
  task automatic open_count();
    read_count(count_base);
    errors_base_queued = u_bench.errors_queued;
    errors_base_written = u_bench.errors_written;
    expected_count = 0;
  endtask

  task automatic expect_count(string what);
    logic [15:0] count;
    read_count(count);
    $display("[%0t] error count: %s: EGRESS_EVENTS[31:16] advanced by %0d, %0d blocks of code 15 sent", $time, what,
             16'(count - count_base), expected_count);
    if (16'(count - count_base) !== 16'(expected_count))
      fail($sformatf("%s: EGRESS_EVENTS[31:16] advanced by %0d, expected %0d blocks of type code 15",
                     what, 16'(count - count_base), expected_count));
  endtask

  // Read the count all through a burst and hold it between the blocks of code 15 written into the lane FIFOs and
  // those sent on line_in
  string lag_first = "";
  string excess_first = "";

  initial begin
    forever begin
      wait (watching);
      while (watching) begin
        logic [15:0] count;
        longint      written_before;
        longint      lag;
        written_before = u_bench.errors_written - errors_base_written;
        read_count(count);
        watch_reads++;
        lag = written_before - longint'(16'(count - count_base));
        if (lag > largest_lag) largest_lag = lag;
        if (lag > WRITE_MARGIN && lag_first == "")
          lag_first = $sformatf("advanced by %0d while %0d blocks of type code 15 were already written into the lane FIFOs",
                                16'(count - count_base), written_before);
        if (longint'(16'(count - count_base)) > u_bench.errors_queued - errors_base_queued && excess_first == "")
          excess_first = $sformatf("advanced by %0d while %0d blocks of type code 15 were sent",
                                   16'(count - count_base), u_bench.errors_queued - errors_base_queued);
        u_bench.cycles(random_range(0, 7));
      end
    end
  end

  task automatic expect_in_step(string what);
    if (lag_first != "") fail($sformatf("%s: EGRESS_EVENTS[31:16] trails the decoded blocks, it %s", what, lag_first));
    if (excess_first != "") fail($sformatf("%s: EGRESS_EVENTS[31:16] runs ahead of line_in, it %s", what, excess_first));
    lag_first = "";
    excess_first = "";
  endtask

  // Send blocks back to back in one stream and watch the count
  task automatic burst(string what, int blocks, bit all_errors);
    $display("[%0t] error count: %s", $time, what);
    open_count();
    watching = 1;
    u_bench.begin_stream();
    for (int block = 0; block < blocks; block++) begin
      logic [15:0] controls;
      logic [15:0] errors;
      if (all_errors) begin
        controls = 16'hFFFF;
        errors = 16'hFFFF;
      end else begin
        errors = {u_bench.random_slots(random_range(0, 8)), u_bench.random_slots(random_range(0, 8))};
        controls = errors | {u_bench.random_slots(random_range(0, 8)), u_bench.random_slots(random_range(0, 8))};
      end
      expected_count += $countones(errors);
      u_bench.send_block(u_bench.data_block(controls, errors), $sformatf("block %0d of the burst", block));
    end
    u_bench.finish_stream();
    u_bench.cycles(SETTLE);
    watching = 0;
    u_bench.cycles(20);
    expect_count(what);
    expect_in_step(what);
    u_bench.expect_written(what);
  endtask

  // Send one block with a number of code 15 slots in a stream of its own, and check the count and ALARMS[3]
  task automatic single_block(int errors_low, int errors_high, int others);
    string       what;
    logic [15:0] errors;
    logic [15:0] controls;
    logic [31:0] alarms;
    errors = {u_bench.random_slots(errors_high), u_bench.random_slots(errors_low)};
    controls = errors;
    while ($countones(controls) < $countones(errors) + others) controls[random_range(0, 15)] = 1'b1;
    what = $sformatf("one block with %0d slots of code 15 and %0d other control words", $countones(errors), others);
    u_bench.write_register(REG_ALARMS, 32'hF);
    open_count();
    expected_count = $countones(errors);
    u_bench.begin_stream();
    u_bench.send_block(u_bench.data_block(controls, errors), what);
    u_bench.finish_stream();
    u_bench.cycles(SETTLE);
    u_bench.expect_written(what);
    expect_count(what);
    u_bench.read_register(REG_ALARMS, alarms);
    if (alarms[ALARM_ERROR_BLOCK] !== (expected_count != 0))
      fail($sformatf("%s: ALARMS[3] %b", what, alarms[ALARM_ERROR_BLOCK]));
  endtask

  initial begin
    random_seed(53 + COMPACT_BLOCKS);
    $display("[%0t] error count: COMPACT_BLOCKS %0d, resets", $time, COMPACT_BLOCKS);
    u_bench.reset();

    // Isolated blocks with 0 to 16 slots of code 15, in either half
    $display("[%0t] error count: isolated blocks", $time);
    for (int count = 0; count <= 16; count++) begin
      int low;
      low = random_range(count > 8 ? count - 8 : 0, count < 8 ? count : 8);
      single_block(low, count - low, random_range(0, 16 - count));
    end

    // Bursts of blocks back to back
    burst("100 blocks whose sixteen slots are all of code 15", 100, 1);
    burst("300 blocks with 0 to 16 slots of code 15 in each", 300, 0);
    burst("1000 blocks whose sixteen slots are all of code 15", 1000, 1);

    // ALARMS[3] after a burst
    single_block(3, 5, 2);
    single_block(0, 0, 4);

    $display("[%0t] error count: %0d reads during the bursts, the count at most %0d behind the blocks of code 15 written",
             $time, watch_reads, largest_lag);
    if (error_count == 0) $display("ERROR-COUNT PASS");
    else $display("ERROR-COUNT FAIL");
    if (error_count != 0) $error("error count: %0d checks failed", error_count);
    $finish;
  end

  initial begin
    #400us;
    fail("watchdog");
    $display("ERROR-COUNT FAIL");
    $error("error count: watchdog");
    $finish;
  end

endmodule

// The same test at COMPACT_BLOCKS 8
module xcode_error_count_8_tb;

  xcode_error_count_tb #(
    .COMPACT_BLOCKS (8)
  ) u_test ();

endmodule
