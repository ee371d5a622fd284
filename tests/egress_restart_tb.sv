// xcode egress restart test

module xcode_egress_restart_tb #(
  parameter int COMPACT_BLOCKS = 16
);

  timeunit 1ns;
  timeprecision 1ps;

  import xcode_tb_pkg::*;

  localparam int SETTLE = 80;
  localparam int KINDS = 5;
  // Cycles from the transfer of a start word to line_in_resync low: the input buffer, the gearbox and the register,
  // with margin for a stall
  localparam int RESYNC_FALL = 8;

  xcode_egress_bench #(
    .COMPACT_BLOCKS (COMPACT_BLOCKS)
  ) u_bench ();

  int scenarios = 0;

  function automatic int kind_of(int index);
    return index < 4 ? index / 2 : u_bench.KIND_RESERVED;
  endfunction

  function automatic int half_of(int index);
    return index % 2;
  endfunction

  // Align on a stream of a record and two data blocks, whose last bits are padded out
  task automatic align(string name);
    u_bench.begin_stream();
    u_bench.send_block(u_bench.record_block(8'hE4, 2'(random_range(0, 3))), $sformatf("the record of %s", name));
    u_bench.send_block(u_bench.traffic_block(), $sformatf("data block 0 of %s", name));
    u_bench.send_block(u_bench.traffic_block(), $sformatf("data block 1 of %s", name));
    u_bench.finish_stream();
  endtask

  // Send an invalid block, then some words of the broken stream and idle cycles, then a start word and its stream
  task automatic restart_case(int kind_index, int blocks_ahead, int words_between, int idle_cycles);
    string       what;
    logic [31:0] events_before;
    logic [31:0] events;
    logic [31:0] status;
    logic [31:0] alarms;
    longint      start;

    what = $sformatf("%s behind %0d data blocks, then %0d words and %0d idle cycles before the start word",
                     u_bench.kind_name(kind_of(kind_index), half_of(kind_index)), blocks_ahead, words_between, idle_cycles);
    $display("[%0t] egress restart: %s", $time, what);
    scenarios++;
    u_bench.read_register(REG_EGRESS_EVENTS, events_before);
    u_bench.write_register(REG_ALARMS, 32'hF);

    // The invalid block opens its stream or follows data blocks, and the word that completes it is padded
    u_bench.begin_stream();
    for (int block = 0; block < blocks_ahead; block++)
      u_bench.send_block(u_bench.traffic_block(), $sformatf("data block %0d ahead of the invalid block", block));
    u_bench.send_block(u_bench.invalid_block(kind_of(kind_index), half_of(kind_index)), "the invalid block");
    u_bench.finish_stream();
    for (int word = 0; word < words_between; word++)
      u_bench.send_word({random64(), random64(), random64(), random64()}, 1'b0);
    u_bench.cycles(idle_cycles);

    // The stream from the start word on
    u_bench.begin_stream();
    u_bench.send_block(u_bench.record_block(8'h1B, 2'(random_range(0, 3))), "the record at the start word");
    start = u_bench.start_cycle;
    for (int block = 0; block < 3; block++)
      u_bench.send_block(u_bench.traffic_block(), $sformatf("data block %0d after the start word", block));
    u_bench.finish_stream();
    u_bench.cycles(SETTLE);

    // Check line_in_resync, the loss, the status and the writes of the new stream
    if (u_bench.resync_last_rise > start)
      fail($sformatf("%s: line_in_resync rose %0d cycles after egress took the start word that follows the invalid block",
                     what, u_bench.resync_last_rise - start));
    if (u_bench.resync_last_high > start + RESYNC_FALL)
      fail($sformatf("%s: line_in_resync still high %0d cycles after egress took the start word that follows the invalid block",
                     what, u_bench.resync_last_high - start));
    u_bench.read_register(REG_EGRESS_EVENTS, events);
    u_bench.read_register(REG_STATUS, status);
    u_bench.read_register(REG_ALARMS, alarms);
    $display("[%0t] egress restart: EGRESS_EVENTS %h, STATUS %h, ALARMS %h, line_in_resync %b", $time, events, status, alarms,
             u_bench.line_in_resync);
    if (16'(events[15:0] - events_before[15:0]) !== 16'd1)
      fail($sformatf("%s: EGRESS_EVENTS[15:0] advanced by %0d, expected one loss of egress alignment",
                     what, 16'(events[15:0] - events_before[15:0])));
    if (alarms[ALARM_EGRESS_ALIGNMENT] !== 1'b1)
      fail($sformatf("%s: ALARMS[1] not set by the loss of egress alignment", what));
    if (status[STATUS_EGRESS_ALIGNED] !== 1'b1)
      fail($sformatf("%s: STATUS.EGRESS_ALIGNED %b after the stream from the start word", what, status[STATUS_EGRESS_ALIGNED]));
    u_bench.expect_written(what);

    // Realign where egress waits for another start word, so that the next case starts aligned
    if (u_bench.line_in_resync === 1'b1) begin
      $display("[%0t] egress restart: line_in_resync is high, a new stream realigns egress", $time);
      align("the realigning stream");
      u_bench.cycles(SETTLE);
      u_bench.expect_written("the realigning stream");
    end
    u_bench.cycles(60);
  endtask

  initial begin
    random_seed(37 + COMPACT_BLOCKS);
    $display("[%0t] egress restart: COMPACT_BLOCKS %0d, resets", $time, COMPACT_BLOCKS);
    u_bench.reset();
    align("the first stream");
    u_bench.cycles(SETTLE);
    u_bench.expect_written("the first stream");

    // The start word directly behind the invalid block, in the next cycle or after idle cycles
    for (int kind_index = 0; kind_index < KINDS; kind_index++)
      for (int idle_cycles = 0; idle_cycles <= 2; idle_cycles++)
        restart_case(kind_index, 0, 0, idle_cycles);

    // Words of the broken stream between them, and data blocks ahead of the invalid block
    for (int kind_index = 0; kind_index < KINDS; kind_index++)
      for (int words_between = 1; words_between <= 8; words_between++)
        restart_case(kind_index, random_range(0, 2), words_between, random_range(0, 2));

    // A start word long after the invalid block
    for (int kind_index = 0; kind_index < KINDS; kind_index++)
      restart_case(kind_index, random_range(0, 2), 0, 60);

    $display("[%0t] egress restart: %0d cases, %0d beats and %0d markers written", $time, scenarios,
             u_bench.beats_written, u_bench.markers_checked);
    if (error_count == 0) $display("EGRESS-RESTART PASS");
    else $display("EGRESS-RESTART FAIL");
    if (error_count != 0) $error("egress restart: %0d checks failed", error_count);
    $finish;
  end

  initial begin
    #400us;
    fail("watchdog");
    $display("EGRESS-RESTART FAIL");
    $error("egress restart: watchdog");
    $finish;
  end

endmodule

// The same test at COMPACT_BLOCKS 8
module xcode_egress_restart_8_tb;

  xcode_egress_restart_tb #(
    .COMPACT_BLOCKS (8)
  ) u_test ();

endmodule
