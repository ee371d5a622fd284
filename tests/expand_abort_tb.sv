// xcode egress alignment loss test

module xcode_expand_abort_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import xcode_tb_pkg::*;

  localparam int SETTLE = 40;

  // Clocks and resets
  logic core_clk = 1'b0;
  logic rx_clk = 1'b0;
  logic tx_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic rx_rst_n = 1'b0;
  logic tx_rst_n = 1'b0;

  initial forever #3.125ns core_clk = ~core_clk;
  initial begin #0.7ns; forever #3.2ns rx_clk = ~rx_clk; end
  initial begin #2.3ns; forever #3.2ns tx_clk = ~tx_clk; end

  logic [3:0][65:0] tx_blocks;
  logic [3:0]       tx_valids;
  logic [255:0]     line_out_data;
  logic             line_out_valid;
  logic             line_out_start;
  logic [255:0]     line_in_data = '0;
  logic             line_in_valid = 1'b0;
  logic             line_in_start = 1'b0;
  logic             line_in_ready;
  logic             line_in_resync;
  logic             ahb_hsel;
  logic [11:0]      ahb_haddr;
  logic [1:0]       ahb_htrans;
  logic             ahb_hwrite;
  logic [2:0]       ahb_hsize;
  logic [31:0]      ahb_hwdata;
  logic             ahb_hreadyout;
  logic             ahb_hresp;
  logic [31:0]      ahb_hrdata;
  logic [15:0]      scan_out;

  xcode dut (
    .core_clk           (core_clk),
    .rx_clk             (rx_clk),
    .tx_clk             (tx_clk),
    .core_rst_n         (core_rst_n),
    .rx_rst_n           (rx_rst_n),
    .tx_rst_n           (tx_rst_n),
    .pcs_rx_lane0_block (66'd0),
    .pcs_rx_lane1_block (66'd0),
    .pcs_rx_lane2_block (66'd0),
    .pcs_rx_lane3_block (66'd0),
    .pcs_rx_lane0_valid (1'b0),
    .pcs_rx_lane1_valid (1'b0),
    .pcs_rx_lane2_valid (1'b0),
    .pcs_rx_lane3_valid (1'b0),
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
    .line_out_ready     (1'b1),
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
    .scan_en            (1'b0),
    .scan_mode          (1'b0),
    .scan_in            (16'h0),
    .scan_out           (scan_out)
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

  task automatic cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  // Count lane FIFO writes
  longint beats_written = 0;

  always @(posedge core_clk) if (dut.lane_write === 1'b1) beats_written++;

  // Build 1027-bit blocks

  function automatic logic [1026:0] record_block(logic [7:0] lane_map, logic [1:0] position);
    logic [1026:0] bits;
    bits = '0;
    bits[0] = 1'b1;
    bits[8:1] = lane_map;
    bits[10:9] = position;
    return bits;
  endfunction

  // Fill both halves with data payloads
  function automatic logic [1026:0] data_block();
    logic [1026:0] bits;
    bits = '0;
    for (int word = 0; word < 16; word++) bits[1 + 513*(word / 8) + 1 + 64*(word % 8) +: 64] = random64();
    return bits;
  endfunction

  // Put control blocks in slot 1 and a second slot
  function automatic logic [512:0] control_half(bit last_flags, logic [2:0] second_slot);
    logic [512:0] half;
    logic [63:0]  word;
    half = '0;
    half[0] = 1'b1;
    for (int index = 0; index < 8; index++) half[1 + 64*index +: 64] = random64();
    word = random64();
    word[7:0] = {1'b0, 3'd1, 4'd0};
    half[1 +: 64] = word;
    word = random64();
    word[7:0] = {last_flags, second_slot, 4'd3};
    half[1 + 64 +: 64] = word;
    // Clear bit 7 of the data words too, because any word with it set would end the control list
    if (!last_flags) for (int index = 2; index < 8; index++) half[1 + 64*index + 7] = 1'b0;
    return half;
  endfunction

  function automatic logic [1026:0] mixed_block();
    logic [1026:0] bits;
    bits = data_block();
    bits[513:1] = control_half(1'b1, 3'd5);
    return bits;
  endfunction

  // Build invalid blocks
  function automatic logic [1026:0] invalid_block(int kind);
    logic [1026:0] bits;
    case (kind)
      0: begin
        bits = record_block(8'hE4, 2'd0);
        bits[1026] = 1'b1;
      end
      1: begin
        bits = data_block();
        bits[1026:514] = control_half(1'b0, 3'd5);
      end
      default: begin
        bits = data_block();
        bits[513:1] = control_half(1'b1, 3'd1);
      end
    endcase
    return bits;
  endfunction

  // Drive line_in
  logic [4095:0] pending = '0;
  int            pending_bits = 0;
  bit            next_start = 0;

  task automatic send_word(logic [255:0] data, bit start);
    line_in_valid <= #1ns 1'b1;
    line_in_data  <= #1ns data;
    line_in_start <= #1ns start;
    do @(posedge core_clk); while (line_in_ready !== 1'b1);
    line_in_valid <= #1ns 1'b0;
    line_in_start <= #1ns 1'b0;
  endtask

  task automatic begin_stream();
    pending = '0;
    pending_bits = 0;
    next_start = 1;
  endtask

  // Send the whole words of a block
  task automatic send_block(logic [1026:0] bits);
    pending[pending_bits +: 1027] = bits;
    pending_bits += 1027;
    while (pending_bits >= 256) begin
      send_word(pending[255:0], next_start);
      next_start = 0;
      pending = pending >> 256;
      pending_bits -= 256;
    end
  endtask

  // Pad the last word with zeros
  task automatic finish_stream();
    if (pending_bits > 0) begin
      send_word(pending[255:0], next_start);
      next_start = 0;
    end
    pending = '0;
    pending_bits = 0;
  endtask

  // Check the registers
  logic [15:0] expected_losses = 0;
  bit          expected_alarm = 0;
  int          expected_records = 0;

  task automatic expect_state(string when, bit aligned);
    logic [31:0] status;
    logic [31:0] events;
    logic [31:0] alarms;
    logic [31:0] records;
    u_ahb.read(REG_STATUS, status);
    u_ahb.read(REG_EGRESS_EVENTS, events);
    u_ahb.read(REG_ALARMS, alarms);
    u_ahb.read(REG_EGRESS_RECORDS, records);
    $display("[%0t] expand abort: %s: STATUS %h, EGRESS_EVENTS %h, ALARMS %h, EGRESS_RECORDS %0d, line_in_resync %b",
             $time, when, status, events, alarms, records, line_in_resync);
    if (status[STATUS_EGRESS_ALIGNED] !== aligned)
      fail($sformatf("%s: STATUS.EGRESS_ALIGNED %b, expected %b", when, status[STATUS_EGRESS_ALIGNED], aligned));
    if (line_in_resync !== !aligned)
      fail($sformatf("%s: line_in_resync %b, expected %b", when, line_in_resync, !aligned));
    if (events[15:0] !== expected_losses)
      fail($sformatf("%s: EGRESS_EVENTS[15:0] %0d, expected %0d losses of egress alignment", when, events[15:0], expected_losses));
    if (events[31:16] !== 16'd0)
      fail($sformatf("%s: EGRESS_EVENTS[31:16] %0d, expected no block of type code 15", when, events[31:16]));
    if (alarms !== {28'd0, 1'b0, 1'b0, expected_alarm, 1'b0})
      fail($sformatf("%s: ALARMS %h, expected %h", when, alarms, {expected_alarm, 1'b0}));
    if (records !== expected_records)
      fail($sformatf("%s: EGRESS_RECORDS %0d, expected %0d", when, records, expected_records));
  endtask

  task automatic clear_alarms();
    u_ahb.write(REG_ALARMS, 32'hF);
    expected_alarm = 0;
  endtask

  // Check a loss of alignment over idle cycles and discarded words
  task automatic lose_alignment(string what);
    longint beats_before;
    finish_stream();
    cycles(SETTLE);
    expected_losses++;
    expected_alarm = 1;
    expect_state($sformatf("after %s", what), 1'b0);

    // Send words without a start
    beats_before = beats_written;
    for (int index = 0; index < 12; index++) send_word({random64(), random64(), random64(), random64()}, 1'b0);
    cycles(SETTLE);
    expect_state($sformatf("after %s and 12 words without a start", what), 1'b0);
    if (beats_written != beats_before)
      fail($sformatf("after %s: %0d beats written into the lane FIFOs from words without a start",
                     what, beats_written - beats_before));
    cycles(300);
    expect_state($sformatf("300 cycles after %s", what), 1'b0);
  endtask

  initial begin
    random_seed(10);
    $display("[%0t] expand abort: resets", $time);
    cycles(12);
    rx_rst_n = 1'b1;
    tx_rst_n = 1'b1;
    cycles(4);
    core_rst_n <= #1ns 1'b1;
    cycles(8);

    // Check the state after reset
    expect_state("after the core reset", 1'b0);

    // Open a stream with an invalid block, so that egress loses an alignment it never had
    $display("[%0t] expand abort: stream 1 opens with a record whose reserved bit 1026 is set", $time);
    begin_stream();
    send_block(invalid_block(0));
    lose_alignment("the invalid first block of stream 1");

    // Align on a valid stream
    clear_alarms();
    $display("[%0t] expand abort: stream 2, a record and three data blocks", $time);
    begin_stream();
    send_block(record_block(8'h1B, 2'd0));
    send_block(data_block());
    send_block(mixed_block());
    send_block(data_block());
    cycles(SETTLE);
    expected_records++;
    expect_state("in stream 2", 1'b1);
    if (beats_written == 0) fail("in stream 2: no beat written into the lane FIFOs from a valid stream");

    // Lose it on a half without a last-control flag
    $display("[%0t] expand abort: stream 2 goes on with a half whose control words have no last-control flag", $time);
    send_block(invalid_block(1));
    lose_alignment("the half without a last-control flag");

    // Align again on a new start word
    clear_alarms();
    $display("[%0t] expand abort: stream 3, data blocks only", $time);
    begin_stream();
    send_block(data_block());
    send_block(mixed_block());
    cycles(SETTLE);
    expect_state("in stream 3", 1'b1);

    // Lose it on control slots that do not rise
    $display("[%0t] expand abort: stream 3 goes on with a half whose control slots do not rise", $time);
    send_block(data_block());
    send_block(invalid_block(2));
    lose_alignment("the half whose control slots do not rise");

    // Align once more
    clear_alarms();
    begin_stream();
    send_block(record_block(8'h4E, 2'd0));
    send_block(data_block());
    cycles(SETTLE);
    expected_records++;
    expect_state("in stream 4", 1'b1);

    $display("[%0t] expand abort: %0d losses of egress alignment, %0d records, %0d beats written into the lane FIFOs",
             $time, expected_losses, expected_records, beats_written);
    if (error_count == 0) $display("EXPAND-ABORT PASS");
    else $display("EXPAND-ABORT FAIL");
    if (error_count != 0) $error("expand abort: %0d checks failed", error_count);
    $finish;
  end

  initial begin
    #100us;
    fail("watchdog");
    $display("EXPAND-ABORT FAIL");
    $error("expand abort: watchdog");
    $finish;
  end

endmodule
