// xcode deskew parity fault test

module xcode_parity_fault_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import xcode_tb_pkg::*;

  localparam int SETTLE = 40;
  localparam int SRAM_LOW = 0;
  localparam int SRAM_HIGH = 1;
  localparam int SRAM_SIDE = 2;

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

  logic [3:0][65:0] rx_blocks;
  logic [3:0]       rx_valids;
  logic [3:0][65:0] tx_blocks;
  logic [3:0]       tx_valids;
  logic [255:0]     line_out_data;
  logic             line_out_valid;
  logic             line_out_start;
  logic             line_out_ready;
  logic [255:0]     line_in_data;
  logic             line_in_valid;
  logic             line_in_start;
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
    .scan_en            (1'b0),
    .scan_mode          (1'b0),
    .scan_in            (16'h0),
    .scan_out           (scan_out)
  );

  xcode_client u_client (
    .rx_clk (rx_clk),
    .blocks (rx_blocks),
    .valids (rx_valids)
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

  task automatic cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  // Record parity events and writes to ALARMS by cycle
  longint cycle = 0;
  longint event_cycles [$];
  longint clear_cycles [$];

  always @(posedge core_clk) begin
    if (dut.u_regs.ingress_parity_error === 1'b1) event_cycles.push_back(cycle);
    if (dut.u_regs.write_enable === 1'b1 && dut.u_regs.select_q[dut.u_regs.SELECT_ALARMS] === 1'b1)
      clear_cycles.push_back(cycle);
    cycle++;
  end

  // Force the read data of a deskew SRAM wrapper
  // The forced words are module variables, because a force cannot read an automatic variable.
  logic [31:0] forced_word;
  logic [15:0] forced_side;

  function automatic logic [31:0] pins_word(int physical, int sram);
    case (physical)
      0: return sram == SRAM_LOW ? dut.u_deskew_lane0.u_sram_low.read_data : sram == SRAM_HIGH
                                 ? dut.u_deskew_lane0.u_sram_high.read_data : {16'd0, dut.u_deskew_lane0.u_sram_side.read_data};
      1: return sram == SRAM_LOW ? dut.u_deskew_lane1.u_sram_low.read_data : sram == SRAM_HIGH
                                 ? dut.u_deskew_lane1.u_sram_high.read_data : {16'd0, dut.u_deskew_lane1.u_sram_side.read_data};
      2: return sram == SRAM_LOW ? dut.u_deskew_lane2.u_sram_low.read_data : sram == SRAM_HIGH
                                 ? dut.u_deskew_lane2.u_sram_high.read_data : {16'd0, dut.u_deskew_lane2.u_sram_side.read_data};
      default: return sram == SRAM_LOW ? dut.u_deskew_lane3.u_sram_low.read_data : sram == SRAM_HIGH
                                       ? dut.u_deskew_lane3.u_sram_high.read_data : {16'd0, dut.u_deskew_lane3.u_sram_side.read_data};
    endcase
  endfunction

  // Read the block at a lane's SRAM pins
  function automatic block_t pins_block(int physical);
    logic [31:0] side;
    side = pins_word(physical, SRAM_SIDE);
    return {pins_word(physical, SRAM_HIGH), pins_word(physical, SRAM_LOW), side[1:0]};
  endfunction

  function automatic logic capture_enable(int physical);
    case (physical)
      0: return dut.u_deskew_lane0.capture_enable;
      1: return dut.u_deskew_lane1.capture_enable;
      2: return dut.u_deskew_lane2.capture_enable;
      default: return dut.u_deskew_lane3.capture_enable;
    endcase
  endfunction

  task automatic force_read(int physical, int sram);
    case (physical)
      0: case (sram)
        SRAM_LOW: force dut.u_deskew_lane0.u_sram_low.read_data = forced_word;
        SRAM_HIGH: force dut.u_deskew_lane0.u_sram_high.read_data = forced_word;
        default: force dut.u_deskew_lane0.u_sram_side.read_data = forced_side;
      endcase
      1: case (sram)
        SRAM_LOW: force dut.u_deskew_lane1.u_sram_low.read_data = forced_word;
        SRAM_HIGH: force dut.u_deskew_lane1.u_sram_high.read_data = forced_word;
        default: force dut.u_deskew_lane1.u_sram_side.read_data = forced_side;
      endcase
      2: case (sram)
        SRAM_LOW: force dut.u_deskew_lane2.u_sram_low.read_data = forced_word;
        SRAM_HIGH: force dut.u_deskew_lane2.u_sram_high.read_data = forced_word;
        default: force dut.u_deskew_lane2.u_sram_side.read_data = forced_side;
      endcase
      default: case (sram)
        SRAM_LOW: force dut.u_deskew_lane3.u_sram_low.read_data = forced_word;
        SRAM_HIGH: force dut.u_deskew_lane3.u_sram_high.read_data = forced_word;
        default: force dut.u_deskew_lane3.u_sram_side.read_data = forced_side;
      endcase
    endcase
  endtask

  task automatic release_read(int physical, int sram);
    case (physical)
      0: case (sram)
        SRAM_LOW: release dut.u_deskew_lane0.u_sram_low.read_data;
        SRAM_HIGH: release dut.u_deskew_lane0.u_sram_high.read_data;
        default: release dut.u_deskew_lane0.u_sram_side.read_data;
      endcase
      1: case (sram)
        SRAM_LOW: release dut.u_deskew_lane1.u_sram_low.read_data;
        SRAM_HIGH: release dut.u_deskew_lane1.u_sram_high.read_data;
        default: release dut.u_deskew_lane1.u_sram_side.read_data;
      endcase
      2: case (sram)
        SRAM_LOW: release dut.u_deskew_lane2.u_sram_low.read_data;
        SRAM_HIGH: release dut.u_deskew_lane2.u_sram_high.read_data;
        default: release dut.u_deskew_lane2.u_sram_side.read_data;
      endcase
      default: case (sram)
        SRAM_LOW: release dut.u_deskew_lane3.u_sram_low.read_data;
        SRAM_HIGH: release dut.u_deskew_lane3.u_sram_high.read_data;
        default: release dut.u_deskew_lane3.u_sram_side.read_data;
      endcase
    endcase
  endtask

  // Track the expected counts
  int expected_parity_errors = 0;
  int flipped_payloads = 0;
  int expected_changed_slots = 0;

  // Note the slots that a flipped payload bit changes
  // A parity error does not break the stream, so the block leaves as it was read. The descrambler copies the flipped
  // scrambled bit 39 and 58 bits later, and the copies that pass the block's end land in the next slot in stream order.
  function automatic void note_flip(longint beat, int lane, int payload_bit);
    logic [63:0] flip;
    logic [63:0] spill;
    longint      next_beat;
    int          next_lane;
    flip = 64'd1 << payload_bit;
    spill = (flip >> 25) ^ (flip >> 6);
    flip = flip ^ (flip << 39) ^ (flip << 58);
    if (flip[7:0] != 8'd0 || spill[7:0] != 8'd0)
      fail($sformatf("the flip of payload bit %0d reaches a block type byte; choose a bit from 14 to 56", payload_bit));
    slot_changes[4 * beat + lane] = '{1'b0, flip};
    expected_changed_slots++;
    next_beat = beat;
    next_lane = lane + 1;
    if (next_lane == 4) begin
      next_lane = 0;
      next_beat++;
      if (is_marker_beat(next_beat)) next_beat++;
    end
    if (spill != 64'd0) begin
      slot_changes[4 * next_beat + next_lane] = '{1'b0, spill};
      expected_changed_slots++;
    end
  endfunction

  // Find the client beat of a block
  function automatic longint client_beat(int lane, block_t block);
    longint found;
    int     hits;
    found = -1;
    hits = 0;
    for (longint beat = u_client.beat - 1; beat >= 0 && beat > u_client.beat - 250; beat--) begin
      if (!is_marker_beat(beat) && u_client.sent[lane][beat % 256] === block) begin
        found = beat;
        hits++;
      end
    end
    if (hits != 1) return -1;
    return found;
  endfunction

  // Flip one bit of the next data beat that a lane captures
  task automatic inject(int physical, int sram, int bit_index, string what);
    int     waited;
    int     lane;
    block_t block;
    longint beat;

    waited = 0;
    forever begin
      @(negedge core_clk);
      if (dut.u_deskew_read.aligned_q === 1'b1 && dut.u_deskew_read.stage_beat_q === 1'b1
          && dut.u_deskew_read.stage_predicted_q === 1'b0 && dut.ingress_abort === 1'b0
          && capture_enable(physical) === 1'b1) break;
      waited++;
      if (waited > 4000) begin
        fail($sformatf("%s: no data beat read on physical lane %0d in %0d cycles", what, physical, waited));
        return;
      end
    end

    lane = lane_of_physical[physical];
    block = pins_block(physical);
    beat = client_beat(lane, block);
    if (beat < 0) begin
      fail($sformatf("%s: block %h at the read pins of physical lane %0d is no single recent client block", what, block, physical));
      return;
    end

    forced_word = pins_word(physical, sram) ^ (32'd1 << bit_index);
    forced_side = pins_word(physical, SRAM_SIDE) ^ (16'd1 << bit_index);
    force_read(physical, sram);
    @(posedge core_clk);
    #1ns;
    release_read(physical, sram);

    expected_parity_errors++;
    if (sram != SRAM_SIDE) begin
      note_flip(beat, lane, sram == SRAM_HIGH ? 32 + bit_index : bit_index);
      flipped_payloads++;
    end
    $display("[%0t] parity fault: %s: bit %0d of the %s read word of physical lane %0d flipped, client beat %0d of logical lane %0d",
             $time, what, bit_index, sram == SRAM_LOW ? "u_sram_low" : sram == SRAM_HIGH ? "u_sram_high" : "u_sram_side",
             physical, beat, lane);
  endtask

  // Check the registers
  task automatic expect_counts(string when);
    logic [31:0] events;
    logic [31:0] status;
    u_ahb.read(REG_INGRESS_EVENTS, events);
    u_ahb.read(REG_STATUS, status);
    if (events[31:16] !== 16'(expected_parity_errors))
      fail($sformatf("%s: INGRESS_EVENTS[31:16] %0d deskew parity errors, expected %0d", when, events[31:16], expected_parity_errors));
    if (events[15:0] !== 16'd0)
      fail($sformatf("%s: INGRESS_EVENTS[15:0] %0d losses of ingress alignment, expected none", when, events[15:0]));
    if (status[STATUS_INGRESS_ALIGNED] !== 1'b1)
      fail($sformatf("%s: STATUS %h, ingress not aligned", when, status));
  endtask

  task automatic expect_alarms(string when, logic [3:0] expected);
    logic [31:0] alarms;
    u_ahb.read(REG_ALARMS, alarms);
    if (alarms !== {28'd0, expected}) fail($sformatf("%s: ALARMS %h, expected %h", when, alarms, expected));
  endtask

  // Write ALARMS and read it in the next data phase
  task automatic write_alarms(string when, logic [11:0] address, logic [31:0] data, logic [3:0] expected);
    logic [31:0] alarms;
    int          waits;
    u_ahb.write_read(address, data, alarms, waits);
    if (alarms !== {28'd0, expected})
      fail($sformatf("%s: ALARMS %h right after a write of %h, expected %h", when, alarms, data, expected));
  endtask

  // Find the cycle of the parity check
  // A corrupted beat in the transport stage of u_crossbar, with no hold and no abort, raises the event two cycles later.
  task automatic transport_cycle(string what, output longint found);
    found = -1;
    for (int waited = 0; waited < 64; waited++) begin
      @(posedge core_clk);
      #0.2ns;
      if (dut.u_crossbar.transport_beat_q === 1'b1 && dut.ingress_hold === 1'b0 && dut.ingress_abort === 1'b0
          && dut.u_crossbar.parity_check !== dut.u_crossbar.transport_parity_q) begin
        found = cycle;
        return;
      end
    end
    fail($sformatf("%s: the corrupted beat never reached the parity check", what));
  endtask

  // Meet the event with a clearing write
  task automatic timed_clear(int physical, int sram, int bit_index, int offset, logic now, logic later);
    string  what;
    longint check;
    longint clear_seen;
    longint event_seen;
    logic [31:0] alarms;
    int     waits;

    what = $sformatf("clearing write %0d cycle%s %s the event", offset < 0 ? -offset : offset,
                     offset == 1 || offset == -1 ? "" : "s", offset < 0 ? "before" : offset > 0 ? "after" : "on");
    event_cycles.delete();
    clear_cycles.delete();
    inject(physical, sram, bit_index, what);
    transport_cycle(what, check);
    if (check < 0) return;

    // Place the address phase a cycle ahead of the planned data phase
    repeat (offset + 1) @(posedge core_clk);
    u_ahb.write_read(REG_ALARMS, 32'h4, alarms, waits);
    if (alarms[ALARM_DESKEW_PARITY] !== now)
      fail($sformatf("%s: ALARMS %h in the data phase right after the write, expected bit 2 at %b", what, alarms, now));
    cycles(SETTLE);
    u_ahb.read(REG_ALARMS, alarms);
    if (alarms[ALARM_DESKEW_PARITY] !== later)
      fail($sformatf("%s: ALARMS %h %0d cycles later, expected bit 2 at %b", what, alarms, SETTLE, later));

    // Confirm the cycles of the write and the event
    event_seen = event_cycles.size() > 0 ? event_cycles[0] : -1;
    clear_seen = clear_cycles.size() > 0 ? clear_cycles[0] : -1;
    if (event_cycles.size() != 1 || event_seen != check + 2)
      fail($sformatf("%s: %0d parity events, the first in cycle %0d, where one was due in cycle %0d",
                     what, event_cycles.size(), event_seen, check + 2));
    else if (clear_seen - event_seen != offset)
      fail($sformatf("%s: data phase of the write in cycle %0d, event in cycle %0d", what, clear_seen, event_seen));
    else
      $display("[%0t] parity fault: %s: data phase in cycle %0d, event in cycle %0d", $time, what, clear_seen, event_seen);
    expect_counts(what);
    write_alarms($sformatf("%s, clear", what), REG_ALARMS, 32'h4, 4'h0);
  endtask

  // Flip parity bits under back pressure
  // A hold comes at no cycle that the test can choose, so faults are repeated until one corrupted beat waits in the
  // transport stage through a hold.
  task automatic held_fault();
    int attempts;
    int hold_cycles;
    hold_cycles = 0;
    attempts = 0;
    u_loop.ready_percent = 80;
    while (hold_cycles == 0 && attempts < 32) begin
      inject(attempts % 4, SRAM_SIDE, 3 + attempts % 9, $sformatf("fault under back pressure, attempt %0d", attempts + 1));
      attempts++;
      for (int waited = 0; waited < 64; waited++) begin
        @(posedge core_clk);
        #0.2ns;
        if (dut.u_crossbar.transport_beat_q === 1'b1 && dut.u_crossbar.parity_check !== dut.u_crossbar.transport_parity_q) begin
          if (dut.ingress_hold === 1'b1) hold_cycles++;
          else break;
        end
      end
      cycles(8);
    end
    u_loop.ready_percent = 100;
    if (hold_cycles == 0) begin
      fail($sformatf("no corrupted beat met a hold in the transport stage in %0d attempts", attempts));
    end else begin
      $display("[%0t] parity fault: attempt %0d held its corrupted beat in the transport stage for %0d cycles",
               $time, attempts, hold_cycles);
    end
    cycles(SETTLE);
    expect_counts("after the faults under back pressure");
    expect_alarms("after the faults under back pressure", 4'h4);
    write_alarms("write of 1 to bit 2 after the faults under back pressure", REG_ALARMS, 32'h4, 4'h0);
  endtask

  initial begin
    logic [31:0] status;
    int          waited;

    random_seed(33);
    lane_of_physical = '{2, 0, 3, 1};
    skew_of_physical = '{0, 7, 3, 12};

    $display("[%0t] parity fault: resets", $time);
    cycles(12);
    rx_rst_n = 1'b1;
    tx_rst_n = 1'b1;
    cycles(4);
    core_rst_n <= #1ns 1'b1;
    cycles(4);

    $display("[%0t] parity fault: MARKER_PERIOD 1024, client running on permuted and skewed lanes", $time);
    u_ahb.write(REG_MARKER_PERIOD, period);
    u_ahb.write(REG_CONTROL, 32'h3);
    cycles(200);
    u_ingress.check_enable = 1;
    u_loop.check_enable = 1;
    u_tx.check_enable = 1;
    u_client.running = 1;

    waited = 0;
    do begin
      cycles(64);
      waited += 66;
      u_ahb.read(REG_STATUS, status);
    end while (!(status[STATUS_INGRESS_ALIGNED] && status[STATUS_TX_RUNNING]) && waited < 10000);
    if (!(status[STATUS_INGRESS_ALIGNED] && status[STATUS_TX_RUNNING]))
      fail($sformatf("no traffic after %0d cycles (STATUS %h)", waited, status));
    cycles(300);
    expect_counts("aligned, before any fault");

    // Clear the alarms of the stream start
    // The first 58 payload bits of a stream can turn a control block into code 15 on the loop, which sets ALARMS[3].
    u_ahb.read(REG_ALARMS, status);
    if (status[31:4] !== '0 || status[2:0] !== 3'd0)
      fail($sformatf("aligned, before any fault: ALARMS %h, where only bit 3 may be set", status));
    write_alarms("clear before any fault", REG_ALARMS, 32'hF, 4'h0);

    // Flip a payload bit of u_sram_low and hold the alarm
    inject(1, SRAM_LOW, 20, "fault 1");
    cycles(SETTLE);
    expect_counts("after fault 1");
    expect_alarms("after fault 1", 4'h4);
    cycles(400);
    expect_alarms("400 cycles after fault 1", 4'h4);
    write_alarms("write of 0 after fault 1", REG_ALARMS, 32'h0, 4'h4);
    write_alarms("write of 1 to bits 0, 1 and 3 after fault 1", REG_ALARMS, 32'hB, 4'h4);
    write_alarms("write of 1 to bits 31:4 after fault 1", REG_ALARMS, 32'hFFFF_FFF0, 4'h4);
    u_ahb.write(REG_TX_UNDERFLOWS, 32'hF);
    expect_alarms("after the write to 0x050", 4'h4);
    expect_alarms("second read after fault 1", 4'h4);
    expect_alarms("third read after fault 1", 4'h4);
    write_alarms("write of 1 to bit 2 after fault 1", REG_ALARMS, 32'h4, 4'h0);
    cycles(SETTLE);
    expect_alarms("after the clear of fault 1", 4'h0);
    write_alarms("write of 1 to bit 2 while it is clear", REG_ALARMS, 32'h4, 4'h0);
    expect_alarms("after a write of 1 to the clear bit 2", 4'h0);
    expect_counts("after the clear of fault 1");

    // Flip a payload bit of u_sram_high
    inject(2, SRAM_HIGH, 8, "fault 2");
    cycles(SETTLE);
    expect_counts("after fault 2");
    expect_alarms("after fault 2", 4'h4);
    write_alarms("write of 1 to every bit after fault 2", REG_ALARMS, 32'hF, 4'h0);

    // Flip the parity bit of payload byte 4 and clear it at byte address 0x057
    inject(3, SRAM_SIDE, 7, "fault 3");
    cycles(SETTLE);
    expect_counts("after fault 3");
    expect_alarms("after fault 3", 4'h4);
    write_alarms("write of 1 to bit 2 at 0x057 after fault 3", 12'h057, 32'h4, 4'h0);

    // Flip the parity bit of the sync header and marker flag
    inject(0, SRAM_SIDE, 11, "fault 4");
    cycles(SETTLE);
    expect_counts("after fault 4");
    expect_alarms("after fault 4", 4'h4);
    write_alarms("write of 1 to bit 2 after fault 4", REG_ALARMS, 32'h4, 4'h0);

    // Flip two reads of one lane
    inject(2, SRAM_SIDE, 3, "fault 5");
    cycles(200);
    inject(2, SRAM_LOW, 24, "fault 6");
    cycles(SETTLE);
    expect_counts("after faults 5 and 6");
    expect_alarms("after faults 5 and 6", 4'h4);
    write_alarms("write of 1 to bit 2 after faults 5 and 6", REG_ALARMS, 32'h4, 4'h0);

    // Clear one cycle before, on and one cycle after the event
    timed_clear(1, SRAM_SIDE, 5, -1, 1'b0, 1'b1);
    timed_clear(3, SRAM_SIDE, 9, 0, 1'b1, 1'b1);
    timed_clear(0, SRAM_HIGH, 20, 1, 1'b0, 1'b0);

    // Count a fault held in the transport stage once
    held_fault();

    // Drain the corrupted blocks to line_out and the transmit lanes
    cycles(2 * 1049);
    expect_counts("at the end");
    expect_alarms("at the end", 4'h0);

    $display("[%0t] parity fault: %0d parity errors, %0d flipped payload bits, %0d slots changed as expected (%0d differ from the client), %0d streams, %0d data blocks, %0d beats on the transmit lanes",
             $time, expected_parity_errors, flipped_payloads, u_ingress.changed_slots, u_ingress.changed_slots_differing,
             u_ingress.streams, u_ingress.data_blocks, u_tx.beats_matched);
    if (u_ingress.streams != 1)
      fail($sformatf("%0d streams on line_out, where a parity error starts none", u_ingress.streams));
    if (u_ingress.changed_slots != expected_changed_slots || u_ingress.changed_slots_differing != expected_changed_slots)
      fail($sformatf("%0d changed slots compared (%0d differing), expected %0d", u_ingress.changed_slots,
                     u_ingress.changed_slots_differing, expected_changed_slots));
    if (u_ingress.mismatches > 0 || u_tx.mismatches > 0)
      fail($sformatf("stream checks failed: %0d on line_out, %0d on the transmit lanes", u_ingress.mismatches, u_tx.mismatches));
    if (u_loop.expected_align_losses != 0)
      fail($sformatf("%0d invalid blocks looped back to egress", u_loop.expected_align_losses));

    if (error_count == 0) $display("PARITY-FAULT PASS");
    else $display("PARITY-FAULT FAIL");
    if (error_count != 0) $error("parity fault: %0d checks failed", error_count);
    $finish;
  end

  initial begin
    #300us;
    fail("watchdog");
    $display("PARITY-FAULT FAIL");
    $error("parity fault: watchdog");
    $finish;
  end

endmodule
