// xcode egress bench

module xcode_egress_bench #(
  parameter int COMPACT_BLOCKS = 16
);

  timeunit 1ns;
  timeprecision 1ps;

`ifdef FAULTS_NETLIST
`include "faults_probes.svh"
`endif

  import xcode_tb_pkg::*;

  localparam int KIND_NO_LAST = 0;
  localparam int KIND_NOT_RISING = 1;
  localparam int KIND_RESERVED = 2;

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

`ifdef FAULTS_NETLIST
  xcode dut (
`else
  xcode #(
    .COMPACT_BLOCKS (COMPACT_BLOCKS)
  ) dut (
`endif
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

  // Count core cycles, follow line_in_resync and count the cycles in which egress holds an offered word
  longint cycle = 0;
  longint resync_last_high = -1;
  longint resync_last_rise = -1;
  longint held_cycles = 0;

  always @(posedge core_clk) begin
    if (line_in_resync === 1'b1) resync_last_high <= cycle;
    if (line_in_resync === 1'b1 && resync_last_high != cycle - 1) resync_last_rise <= cycle;
    if (line_in_valid === 1'b1 && line_in_ready !== 1'b1) held_cycles <= held_cycles + 1;
    cycle <= cycle + 1;
  end

  task automatic cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic reset();
    cycles(12);
    rx_rst_n = 1'b1;
    tx_rst_n = 1'b1;
    cycles(4);
    core_rst_n <= #1ns 1'b1;
    cycles(8);
  endtask

  // Build 1027-bit blocks

  function automatic logic [1026:0] record_block(logic [7:0] lane_map, logic [1:0] position);
    logic [1026:0] bits;
    bits = '0;
    bits[0] = 1'b1;
    bits[8:1] = lane_map;
    bits[10:9] = position;
    return bits;
  endfunction

  // Put control words at the slots of a mask, with code 15 at the slots of a second mask
  function automatic logic [512:0] control_half(logic [7:0] control_slots, logic [7:0] error_slots);
    logic [512:0] half;
    logic [63:0]  word;
    int           controls;
    int           word_index;
    half = '0;
    for (int index = 0; index < 8; index++) half[1 + 64*index +: 64] = random64();
    if (control_slots == 8'd0) return half;
    half[0] = 1'b1;
    controls = $countones(control_slots);
    word_index = 0;
    for (int slot = 0; slot < 8; slot++) begin
      if (control_slots[slot]) begin
        word = random64();
        word[7] = word_index == controls - 1;
        word[6:4] = 3'(slot);
        word[3:0] = error_slots[slot] ? 4'd15 : 4'(random_range(0, 14));
        half[1 + 64*word_index +: 64] = word;
        word_index++;
      end
    end
    return half;
  endfunction

  // Draw a slot mask with a given number of slots
  function automatic logic [7:0] random_slots(int count);
    logic [7:0] mask;
    mask = '0;
    while ($countones(mask) < count) mask[random_range(0, 7)] = 1'b1;
    return mask;
  endfunction

  function automatic logic [1026:0] data_block(logic [15:0] control_slots = '0, logic [15:0] error_slots = '0);
    logic [1026:0] bits;
    bits = '0;
    bits[513:1] = control_half(control_slots[7:0], error_slots[7:0]);
    bits[1026:514] = control_half(control_slots[15:8], error_slots[15:8]);
    return bits;
  endfunction

  // Mix plain halves, control words and now and then a block of code 15
  function automatic logic [1026:0] traffic_block();
    logic [15:0] controls;
    logic [15:0] errors;
    for (int half = 0; half < 2; half++) begin
      controls[8*half +: 8] = random_percent(50) ? random_slots(random_range(1, 8)) : 8'd0;
      errors[8*half +: 8] = controls[8*half +: 8] & {8{random_percent(20)}} & random_slots(1);
    end
    return data_block(controls, errors);
  endfunction

  // Build an invalid block of a kind, with the fault in half 0 or 1
  function automatic logic [1026:0] invalid_block(int kind, int half_index);
    logic [1026:0] bits;
    logic [512:0]  half;
    int            controls;
    int            fault_word;
    case (kind)
      KIND_NO_LAST: begin
        bits = traffic_block();
        half = control_half(random_slots(random_range(1, 8)), 8'd0);
        for (int word = 0; word < 8; word++) half[1 + 64*word + 7] = 1'b0;
      end
      KIND_NOT_RISING: begin
        bits = traffic_block();
        controls = random_range(2, 8);
        half = control_half(random_slots(controls), 8'd0);
        fault_word = random_range(1, controls - 1);
        if (random_percent(50)) half[1 + 64*fault_word + 4 +: 3] = half[1 + 64*(fault_word - 1) + 4 +: 3];
        else half[1 + 64*fault_word + 4 +: 3] = 3'(random_range(0, int'(half[1 + 64*(fault_word - 1) + 4 +: 3])));
      end
      default: begin
        bits = record_block(random32(), 2'(random_range(0, 3)));
        bits[random_range(11, 1026)] = 1'b1;
        return bits;
      end
    endcase
    bits[1 + 513*half_index +: 513] = half;
    return bits;
  endfunction

  function automatic string kind_name(int kind, int half_index);
    case (kind)
      KIND_NO_LAST: return $sformatf("a half %0d without a last-control flag", half_index);
      KIND_NOT_RISING: return $sformatf("a half %0d whose control slots do not rise", half_index);
      default: return "a record with a bit set in 11 to 1026";
    endcase
  endfunction

  // Expected lane FIFO writes, in the order of the stream
  typedef struct {
    bit    marker;
    beat_t plain;
    int    errors;
    bit    must_send;
    string tag;
  } entry_t;

  entry_t     expected [$];
  bit         discarding = 0;
  bit         record_waiting = 0;
  logic [1:0] record_position = '0;
  string      record_tag = "";
  bit         must_send = 0;
  bit         marker_passed = 0;
  int         expected_losses = 0;
  longint     errors_queued = 0;

  // Follow the stream as the interface gives it: an invalid block drops a waiting record and the stream up to
  // the next start word, and a data block takes the marker of a waiting record at the recorded beat position
  function automatic void model_block(logic [1026:0] bits, string tag);
    decoded_t decoded;
    entry_t   entry;
    if (discarding) return;
    decoded = decode_block(bits);
    if (decoded.invalid) begin
      discarding = 1;
      record_waiting = 0;
      expected_losses++;
      return;
    end
    if (decoded.record) begin
      record_waiting = 1;
      record_position = decoded.position;
      record_tag = tag;
      return;
    end
    for (int beat = 0; beat < 4; beat++) begin
      if (record_waiting && beat == record_position) begin
        marker_passed = 1;
        entry = '{marker: 1'b1, plain: '0, errors: 0, must_send: must_send, tag: $sformatf("the marker of %s", record_tag)};
        expected.push_back(entry);
      end
      entry = '{marker: 1'b0, plain: '0, errors: 0, must_send: must_send && marker_passed, tag: $sformatf("beat %0d of %s", beat, tag)};
      for (int lane = 0; lane < 4; lane++) begin
        entry.plain[lane] = expand_slot(decoded, 4*beat + lane);
        entry.errors += decoded.error_slot[4*beat + lane];
      end
      errors_queued += entry.errors;
      expected.push_back(entry);
    end
    record_waiting = 0;
  endfunction

  // Drive line_in
  logic [4095:0] pending = '0;
  int            pending_bits = 0;
  bit            next_start = 0;
  longint        start_cycle = -1;

  task automatic send_word(logic [255:0] data, bit start);
    line_in_valid <= #1ns 1'b1;
    line_in_data  <= #1ns data;
    line_in_start <= #1ns start;
    do @(posedge core_clk); while (line_in_ready !== 1'b1);
    if (start) start_cycle = cycle;
    line_in_valid <= #1ns 1'b0;
    line_in_start <= #1ns 1'b0;
  endtask

  task automatic begin_stream();
    pending = '0;
    pending_bits = 0;
    next_start = 1;
    discarding = 0;
    marker_passed = 0;
  endtask

  // Send the whole words of a block
  task automatic send_block(logic [1026:0] bits, string tag);
    model_block(bits, tag);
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

  // Go on with the broken stream until line_in_resync, as a demapper does, then for some more words
  task automatic send_until_resync(int more_words, int limit, output bit seen);
    int words;
    words = 0;
    seen = 0;
    while (words < limit) begin
      if (line_in_resync === 1'b1) begin
        seen = 1;
        break;
      end
      send_block(traffic_block(), "a block of the discarded stream");
      words += 4;
    end
    for (int index = 0; index < more_words; index++) send_word({random64(), random64(), random64(), random64()}, 1'b0);
  endtask

  // Check the lane FIFO writes
  typedef struct {
    bit    marker;
    beat_t blocks;
    bit    must_send;
    bit    sent;
    string tag;
  } written_t;

  written_t    written [$];
  logic [57:0] descrambler = '0;
  logic [7:0]  bip [4] = '{default: 8'd0};
  longint      errors_written = 0;
  longint      beats_written = 0;
  int          markers_checked = 0;

  function automatic string missing_list(int count, string next_tag);
    string text;
    text = "";
    for (int index = 0; index < count; index++) text = {text, index == 0 ? "" : ", ", expected[index].tag};
    return $sformatf("%s never written into the lane FIFOs, the next write is %s", text, next_tag);
  endfunction

  // Drop the expected entries ahead of the one written, and report them
  function automatic void skip_to(int index, string next_tag);
    if (index > 0) fail(missing_list(index, next_tag));
    repeat (index) void'(expected.pop_front());
  endfunction

  function automatic void take_marker(beat_t blocks, ref written_t record);
    int index;
    for (int lane = 0; lane < 4; lane++) begin
      if (!marker_matches(blocks[lane], lane))
        fail($sformatf("lane %0d: marker fields wrong: %h", lane, blocks[lane]));
      if (blocks[lane][65:58] !== ~blocks[lane][33:26])
        fail($sformatf("lane %0d: BIP7 %h is not the complement of BIP3 %h", lane, blocks[lane][65:58], blocks[lane][33:26]));
    end
    index = -1;
    foreach (expected[position]) if (expected[position].marker) begin index = position; break; end
    if (index < 0) begin
      fail("a marker beat was written for which no record waits on a data block");
      record.tag = "an unexpected marker";
    end else begin
      record.tag = expected[index].tag;
      record.must_send = expected[index].must_send;
      skip_to(index, record.tag);
      void'(expected.pop_front());
    end
    for (int lane = 0; lane < 4; lane++) begin
      if (blocks[lane][33:26] !== bip[lane])
        fail($sformatf("%s: lane %0d BIP3 %h, but the beats written since the previous marker give %h",
                       record.tag, lane, blocks[lane][33:26], bip[lane]));
      bip[lane] = bip_update(8'h00, blocks[lane]);
    end
    markers_checked++;
  endfunction

  function automatic void take_beat(beat_t blocks, ref written_t record);
    beat_t plain;
    int    index;
    for (int lane = 0; lane < 4; lane++) begin
      bip[lane] = bip_update(bip[lane], blocks[lane]);
      plain[lane] = {descramble(blocks[lane][65:2], descrambler), blocks[lane][1:0]};
    end
    beats_written++;

    // Find the beat by its lanes 1 to 3, which descramble from the written lane 0 whatever came before
    index = -1;
    foreach (expected[position])
      if (!expected[position].marker && expected[position].plain[3:1] === plain[3:1]) begin
        index = position;
        break;
      end
    if (index < 0) begin
      fail($sformatf("a beat was written that the stream does not call for (lane 3 %h), where %s is next",
                     plain[3], expected.size() > 0 ? expected[0].tag : "no beat"));
      record.tag = "an unexpected beat";
      return;
    end
    record.tag = expected[index].tag;
    record.must_send = expected[index].must_send;
    skip_to(index, record.tag);
    if (plain[0] !== expected[0].plain[0])
      fail($sformatf("%s: lane 0 is %h after descrambling over the written beats, expected %h, so the scrambler state does not follow the beats written",
                     record.tag, plain[0], expected[0].plain[0]));
    errors_written += expected[0].errors;
    void'(expected.pop_front());
  endfunction

`ifdef FAULTS_NETLIST
  // Sample the netlist's lane FIFO write at the falling edge
  // There the flops hold what the next rising edge takes, whatever the order of the clock tree's events at that edge.
  logic         lane_write_seen = 1'b0;
  logic         lane_marker_seen = 1'b0;
  logic [263:0] lane_blocks_seen = '0;

  always @(negedge core_clk) begin
    lane_write_seen = `FN_LANE_WRITE;
    lane_marker_seen = `FN_LANE_MARKER;
    lane_blocks_seen = `FN_LANE_BLOCKS;
  end

  initial if (COMPACT_BLOCKS != 16) $fatal(1, "egress bench: the routed netlist is built at COMPACT_BLOCKS 16, not %0d", COMPACT_BLOCKS);
`endif

  always @(posedge core_clk) begin
`ifdef FAULTS_NETLIST
    if (lane_write_seen === 1'b1) begin
      written_t record;
      record = '{marker: lane_marker_seen === 1'b1, blocks: beat_t'(lane_blocks_seen), must_send: 1'b0, sent: 1'b0, tag: ""};
`else
    if (dut.lane_write === 1'b1) begin
      written_t record;
      record = '{marker: dut.lane_marker === 1'b1, blocks: beat_t'(dut.lane_blocks), must_send: 1'b0, sent: 1'b0, tag: ""};
`endif
      if (record.marker) take_marker(record.blocks, record);
      else take_beat(record.blocks, record);
      written.push_back(record);
    end
  end

  // Report the expected writes that are still missing, and forget them
  function automatic void expect_written(string what);
    if (expected.size() > 0) begin
      string text;
      text = "";
      for (int index = 0; index < expected.size() && index < 6; index++) text = {text, index == 0 ? "" : ", ", expected[index].tag};
      if (expected.size() > 6) text = {text, $sformatf(" and %0d more", expected.size() - 6)};
      fail($sformatf("%s: %s never written into the lane FIFOs", what, text));
    end
    expected.delete();
  endfunction

  // Check that the transmit lanes send the written entries in order, each run from a marker on
  // The transmit side discards the entries ahead of the marker that it starts at, so only the entries from a
  // marker on must be sent.
  bit     tx_running = 0;
  longint tx_last_sent = -1;
  longint tx_runs = 0;
  longint tx_beats = 0;

  always @(posedge tx_clk) begin
    if (tx_rst_n !== 1'b1 || core_rst_n !== 1'b1) begin
      tx_running = 0;
    end else if (tx_valids === 4'h0) begin
      tx_running = 0;
    end else if (tx_valids !== 4'hF) begin
      fail($sformatf("transmit lane valids %b not in step", tx_valids));
    end else begin
      longint index;
      if (!tx_running) begin
        index = tx_last_sent + 1;
        while (index < written.size() && !written[index].marker) index++;
        tx_running = 1;
        tx_runs++;
      end else begin
        index = tx_last_sent + 1;
      end
      if (index >= written.size()) begin
        fail("the transmit lanes sent a beat that egress never wrote");
      end else if (tx_blocks !== written[index].blocks) begin
        fail($sformatf("the transmit lanes sent %h on lane 0 where %s was written (%h)",
                       tx_blocks[0], written[index].tag, written[index].blocks[0]));
      end else begin
        written[index].sent = 1;
      end
      tx_last_sent = index;
      tx_beats++;
    end
  end

  function automatic void expect_sent(string what);
    foreach (written[index]) begin
      if (written[index].must_send && !written[index].sent)
        fail($sformatf("%s: %s written but never sent on the transmit lanes", what, written[index].tag));
      written[index].must_send = 0;
    end
  endfunction

  // Registers
  task automatic read_register(logic [11:0] address, output logic [31:0] data);
    u_ahb.read(address, data);
  endtask

  task automatic write_register(logic [11:0] address, logic [31:0] data);
    u_ahb.write(address, data);
  endtask

endmodule
