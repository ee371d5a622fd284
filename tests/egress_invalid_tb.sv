// xcode egress invalid block test

module xcode_egress_invalid_tb #(
  parameter int COMPACT_BLOCKS = 16
);

  timeunit 1ns;
  timeprecision 1ps;

  import xcode_tb_pkg::*;

  localparam int SETTLE = 80;
  localparam int RESYNC_LIMIT = 64;
  localparam int KINDS = 5;

  xcode_egress_bench #(
    .COMPACT_BLOCKS (COMPACT_BLOCKS)
  ) u_bench ();

  // Kinds 0 to 3 break half 0 or 1 of a data block, kind 4 is a record
  function automatic int kind_of(int index);
    return index < 4 ? index / 2 : u_bench.KIND_RESERVED;
  endfunction

  function automatic int half_of(int index);
    return index % 2;
  endfunction

  function automatic string letter(int index);
    string letters = "ABCDEFGH";
    return letters.substr(index, index);
  endfunction

  task automatic expect_losses(string what);
    logic [31:0] events;
    u_bench.read_register(REG_EGRESS_EVENTS, events);
    if (events[15:0] !== 16'(u_bench.expected_losses))
      fail($sformatf("%s: EGRESS_EVENTS[15:0] %0d, expected %0d losses of egress alignment",
                     what, events[15:0], u_bench.expected_losses));
  endtask

  // Send a record and data blocks into a transmit side that waits for a marker, then an invalid block, and let the
  // demapper answer line_in_resync with a new stream
  task automatic waiting_case(int kind_index, int blocks_ahead, logic [1:0] position, int more_words);
    string what;
    bit    seen;
    what = $sformatf("%s after a record with beat position %0d and %0d data blocks, %0d words after line_in_resync",
                     u_bench.kind_name(kind_of(kind_index), half_of(kind_index)), position, blocks_ahead, more_words);
    $display("[%0t] egress invalid: %s", $time, what);

    u_bench.begin_stream();
    u_bench.must_send = 1;
    u_bench.send_block(u_bench.record_block(8'hE4, position), "the record ahead of the invalid block");
    for (int index = 0; index < blocks_ahead; index++)
      u_bench.send_block(u_bench.traffic_block(), $sformatf("data block %s ahead of the invalid block", letter(index)));
    u_bench.must_send = 0;
    u_bench.send_block(u_bench.invalid_block(kind_of(kind_index), half_of(kind_index)), "the invalid block");
    u_bench.send_until_resync(more_words, RESYNC_LIMIT, seen);
    if (!seen) fail($sformatf("%s: line_in_resync did not rise", what));

    // Open the new stream with a record, so that its marker carries BIP3 over the beats written before it
    u_bench.begin_stream();
    u_bench.send_block(u_bench.record_block(8'h1B, 2'(random_range(0, 3))), "the record after the start word");
    u_bench.send_block(u_bench.traffic_block(), "data block X after the start word");
    u_bench.send_block(u_bench.traffic_block(), "data block Y after the start word");
    u_bench.finish_stream();
    u_bench.cycles(SETTLE);
    u_bench.expect_written(what);
    u_bench.expect_sent(what);
  endtask

  // Send a stream without an invalid block into a transmit side that waits for a marker
  // A record takes four cycles of line_in without a beat, so the records stand 12 data blocks apart to keep the
  // transmit side from running dry.
  task automatic clean_stream();
    $display("[%0t] egress invalid: a stream of records and data blocks without an invalid block", $time);
    u_bench.begin_stream();
    u_bench.must_send = 1;
    for (int marker_index = 0; marker_index < 4; marker_index++) begin
      u_bench.send_block(u_bench.record_block(8'hE4, 2'(-marker_index)), $sformatf("record %0d of the clean stream", marker_index));
      for (int block = 0; block < 12; block++)
        u_bench.send_block(u_bench.traffic_block(), $sformatf("data block %0d after record %0d of the clean stream", block, marker_index));
    end
    u_bench.must_send = 0;
    u_bench.finish_stream();
    u_bench.cycles(SETTLE);
    u_bench.expect_written("the clean stream");
    u_bench.expect_sent("the clean stream");
  endtask

  // Run streams back to back with records, second records and idle cycles, each broken by an invalid block
  // Every fourth stream is long enough for the lane FIFOs to fill and stall egress.
  task automatic running_traffic(int losses);
    int data_blocks;
    int record_every;
    int marker_index;
    bit seen;
    $display("[%0t] egress invalid: %0d streams in running traffic, each ended by an invalid block", $time, losses);
    for (int stream = 0; stream < losses; stream++) begin
      int    kind_index;
      string name;
      kind_index = stream % KINDS;
      data_blocks = stream % 4 == 3 ? random_range(30, 60) : random_range(0, 9);
      record_every = stream % 4 == 3 ? random_range(6, 12) : random_range(1, 4);
      marker_index = 0;
      u_bench.begin_stream();
      for (int block = 0; block <= data_blocks; block++) begin
        // A record ahead of every few data blocks, with the beat positions 0, 3, 2, 1 of a stream
        if (block % record_every == 0 && (block < data_blocks || random_percent(40))) begin
          if (random_percent(15)) begin
            name = $sformatf("record %0d of stream %0d, replaced", marker_index, stream);
            u_bench.send_block(u_bench.record_block(random32(), 2'(random_range(0, 3))), name);
          end
          name = $sformatf("record %0d of stream %0d", marker_index, stream);
          u_bench.send_block(u_bench.record_block(8'hE4, 2'(-marker_index)), name);
          marker_index++;
        end
        if (data_blocks < 30 && random_percent(15)) u_bench.cycles(random_range(1, 3));
        if (block < data_blocks)
          u_bench.send_block(u_bench.traffic_block(), $sformatf("data block %0d of stream %0d", block, stream));
      end
      name = $sformatf("the invalid block of stream %0d, %s", stream,
                       u_bench.kind_name(kind_of(kind_index), half_of(kind_index)));
      u_bench.send_block(u_bench.invalid_block(kind_of(kind_index), half_of(kind_index)), name);
      u_bench.send_until_resync(random_range(0, 3), RESYNC_LIMIT, seen);
      if (!seen) fail($sformatf("%s: line_in_resync did not rise", name));
    end

    // End on a record and a data block, whose marker checks BIP3 over the last stream
    u_bench.begin_stream();
    u_bench.send_block(u_bench.record_block(8'hE4, 2'd0), "the last record");
    u_bench.send_block(u_bench.traffic_block(), "the last data block");
    u_bench.finish_stream();
    u_bench.cycles(SETTLE);
    u_bench.expect_written("running traffic");
  endtask

  initial begin
    random_seed(21 + COMPACT_BLOCKS);
    $display("[%0t] egress invalid: COMPACT_BLOCKS %0d, resets", $time, COMPACT_BLOCKS);
    u_bench.reset();
    clean_stream();
    u_bench.cycles(100);

    // Each kind of invalid block, behind one to three data blocks and each beat position of the record
    for (int kind_index = 0; kind_index < KINDS; kind_index++) begin
      for (int blocks_ahead = 1; blocks_ahead <= 3; blocks_ahead++) begin
        waiting_case(kind_index, blocks_ahead, 2'(random_range(0, 3)), random_range(0, 3));
        u_bench.cycles(100);
      end
      expect_losses($sformatf("after the invalid blocks of kind %0d", kind_index));
    end

    running_traffic(40);
    expect_losses("after running traffic");

    $display("[%0t] egress invalid: %0d losses of egress alignment, %0d beats and %0d markers written, %0d transmit runs, %0d beats sent, line_in_ready low for %0d offered words",
             $time, u_bench.expected_losses, u_bench.beats_written, u_bench.markers_checked, u_bench.tx_runs, u_bench.tx_beats,
             u_bench.held_cycles);
    if (error_count == 0) $display("EGRESS-INVALID PASS");
    else $display("EGRESS-INVALID FAIL");
    if (error_count != 0) $error("egress invalid: %0d checks failed", error_count);
    $finish;
  end

  initial begin
    #400us;
    fail("watchdog");
    $display("EGRESS-INVALID FAIL");
    $error("egress invalid: watchdog");
    $finish;
  end

endmodule

// The same test at COMPACT_BLOCKS 8
module xcode_egress_invalid_8_tb;

  xcode_egress_invalid_tb #(
    .COMPACT_BLOCKS (8)
  ) u_test ();

endmodule
