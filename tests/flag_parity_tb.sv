// xcode deskew flag parity test

module xcode_flag_parity_tb;

  timeunit 1ns;
  timeprecision 1ps;

`ifdef FAULTS_NETLIST
`include "faults_probes.svh"
`endif

  import xcode_tb_pkg::*;

  localparam int SETTLE = 200;
  localparam int SIDE_SYNC_0 = 0;
  localparam int SIDE_SYNC_1 = 1;
  localparam int SIDE_MARKER = 2;
  localparam int SIDE_GAP = 12;
  // Client beats kept between a flipped data beat and the nearest marker beat
  localparam int MARKER_MARGIN = 128;
  // Client beats from a data word flipped in the search to its lane's next marker, and marker periods watched after
  localparam int SEARCH_LEAD = 4;
  localparam int SEARCH_WATCH = 3;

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
  logic             line_out_ready = 1'b1;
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
    .line_in_data       (256'd0),
    .line_in_valid      (1'b0),
    .line_in_start      (1'b0),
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

  xcode_ingress_check u_ingress (
    .core_clk       (core_clk),
    .line_out_data  (line_out_data),
    .line_out_valid (line_out_valid),
    .line_out_start (line_out_start),
    .line_out_ready (line_out_ready)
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

  function automatic void progress(string text);
    $display("[%0t] flag parity: %s", $time, text);
  endfunction

  // Count a failed check and print it, also past the checkers' print limit
  function automatic void fault(string text);
    fail($sformatf("flag parity: %s", text));
    if (error_count > error_print_limit) $display("[%0t] ERROR: flag parity: %s", $time, text);
  endfunction

  // Probes of the read side, which only time the flips
`ifdef FAULTS_NETLIST
  function automatic logic read_aligned();
    return `FN_READ_ALIGNED;
  endfunction

  function automatic logic stage_beat();
    return `FN_STAGE_BEAT;
  endfunction

  function automatic logic stage_predicted();
    return `FN_STAGE_PREDICTED;
  endfunction

  function automatic logic ingress_hold();
    return `FN_INGRESS_HOLD;
  endfunction

  function automatic logic ingress_abort();
    return `FN_INGRESS_ABORT;
  endfunction

  function automatic logic capture_pending(int physical);
    case (physical)
      0: return `FN_CAPTURE_PENDING_0;
      1: return `FN_CAPTURE_PENDING_1;
      2: return `FN_CAPTURE_PENDING_2;
      default: return `FN_CAPTURE_PENDING_3;
    endcase
  endfunction

  // Read data at the pins of a lane's SRAMs
  function automatic block_t pins_block(int physical);
    case (physical)
      0: return {`FN_HIGH_READ_0, `FN_LOW_READ_0, 2'(`FN_SIDE_READ_0)};
      1: return {`FN_HIGH_READ_1, `FN_LOW_READ_1, 2'(`FN_SIDE_READ_1)};
      2: return {`FN_HIGH_READ_2, `FN_LOW_READ_2, 2'(`FN_SIDE_READ_2)};
      default: return {`FN_HIGH_READ_3, `FN_LOW_READ_3, 2'(`FN_SIDE_READ_3)};
    endcase
  endfunction

  function automatic logic [15:0] pins_side(int physical);
    case (physical)
      0: return `FN_SIDE_READ_0;
      1: return `FN_SIDE_READ_1;
      2: return `FN_SIDE_READ_2;
      default: return `FN_SIDE_READ_3;
    endcase
  endfunction
`else
  function automatic logic read_aligned();
    return dut.u_deskew_read.aligned_q;
  endfunction

  function automatic logic stage_beat();
    return dut.u_deskew_read.stage_beat_q;
  endfunction

  function automatic logic stage_predicted();
    return dut.u_deskew_read.stage_predicted_q;
  endfunction

  function automatic logic ingress_hold();
    return dut.u_ingress_gearbox.hold_q;
  endfunction

  function automatic logic ingress_abort();
    return dut.u_marker_remove.abort_q;
  endfunction

  function automatic logic capture_pending(int physical);
    case (physical)
      0: return dut.u_deskew_lane0.pending_q;
      1: return dut.u_deskew_lane1.pending_q;
      2: return dut.u_deskew_lane2.pending_q;
      default: return dut.u_deskew_lane3.pending_q;
    endcase
  endfunction

  function automatic block_t pins_block(int physical);
    case (physical)
      0: return {dut.u_deskew_lane0.u_sram_high.read_data, dut.u_deskew_lane0.u_sram_low.read_data,
                 dut.u_deskew_lane0.u_sram_side.read_data[1:0]};
      1: return {dut.u_deskew_lane1.u_sram_high.read_data, dut.u_deskew_lane1.u_sram_low.read_data,
                 dut.u_deskew_lane1.u_sram_side.read_data[1:0]};
      2: return {dut.u_deskew_lane2.u_sram_high.read_data, dut.u_deskew_lane2.u_sram_low.read_data,
                 dut.u_deskew_lane2.u_sram_side.read_data[1:0]};
      default: return {dut.u_deskew_lane3.u_sram_high.read_data, dut.u_deskew_lane3.u_sram_low.read_data,
                       dut.u_deskew_lane3.u_sram_side.read_data[1:0]};
    endcase
  endfunction

  function automatic logic [15:0] pins_side(int physical);
    case (physical)
      0: return dut.u_deskew_lane0.u_sram_side.read_data;
      1: return dut.u_deskew_lane1.u_sram_side.read_data;
      2: return dut.u_deskew_lane2.u_sram_side.read_data;
      default: return dut.u_deskew_lane3.u_sram_side.read_data;
    endcase
  endfunction
`endif

  // Force the side SRAM read data of the lanes in a mask
  // The forced words are module variables, because a force cannot read an automatic variable.
  logic [15:0] forced_side_0;
  logic [15:0] forced_side_1;
  logic [15:0] forced_side_2;
  logic [15:0] forced_side_3;

  task automatic force_sides(logic [3:0] lanes);
`ifdef FAULTS_NETLIST
    if (lanes[0]) force `FN_SIDE_READ_0 = forced_side_0;
    if (lanes[1]) force `FN_SIDE_READ_1 = forced_side_1;
    if (lanes[2]) force `FN_SIDE_READ_2 = forced_side_2;
    if (lanes[3]) force `FN_SIDE_READ_3 = forced_side_3;
`else
    if (lanes[0]) force dut.u_deskew_lane0.u_sram_side.read_data = forced_side_0;
    if (lanes[1]) force dut.u_deskew_lane1.u_sram_side.read_data = forced_side_1;
    if (lanes[2]) force dut.u_deskew_lane2.u_sram_side.read_data = forced_side_2;
    if (lanes[3]) force dut.u_deskew_lane3.u_sram_side.read_data = forced_side_3;
`endif
  endtask

  task automatic release_sides(logic [3:0] lanes);
`ifdef FAULTS_NETLIST
    if (lanes[0]) release `FN_SIDE_READ_0;
    if (lanes[1]) release `FN_SIDE_READ_1;
    if (lanes[2]) release `FN_SIDE_READ_2;
    if (lanes[3]) release `FN_SIDE_READ_3;
`else
    if (lanes[0]) release dut.u_deskew_lane0.u_sram_side.read_data;
    if (lanes[1]) release dut.u_deskew_lane1.u_sram_side.read_data;
    if (lanes[2]) release dut.u_deskew_lane2.u_sram_side.read_data;
    if (lanes[3]) release dut.u_deskew_lane3.u_sram_side.read_data;
`endif
  endtask

  // Count the marker beats that the read side captures in each stream, the one it aligned on first
  // Sampled on the falling edge, where the flops are stable: a beat in the read stage is captured at the next rising
  // edge unless ingress holds or aborts.
  int stream_marker_beats = 0;

  always @(negedge core_clk) begin
    if (read_aligned() !== 1'b1) stream_marker_beats = 0;
    else if (stage_beat() === 1'b1 && stage_predicted() === 1'b1 && ingress_hold() === 1'b0 && ingress_abort() === 1'b0)
      stream_marker_beats++;
  end

  // Find the client beat of a block at the read pins
  function automatic longint client_beat(int lane, block_t block, bit marker);
    longint found;
    int     hits;
    found = -1;
    hits = 0;
    for (longint beat = u_client.beat - 1; beat >= 0 && beat > u_client.beat - 250; beat--) begin
      if (is_marker_beat(beat) == marker && u_client.sent[lane][beat % 256] === block) begin
        found = beat;
        hits++;
      end
    end
    if (hits != 1) return -1;
    return found;
  endfunction

  function automatic string lane_list(logic [3:0] lanes);
    string text;
    int    left;
    text = "";
    left = $countones(lanes);
    for (int physical = 0; physical < 4; physical++) begin
      if (!lanes[physical]) continue;
      left--;
      text = {text, $sformatf("%0d", physical), left > 1 ? ", " : left == 1 ? " and " : ""};
    end
    return text;
  endfunction

  // Flip one side bit on the lanes of a mask in the next beat of the kind asked for
  // A marker beat must be at least marker number first_marker of the stream, counted from the one it aligned on. A
  // data beat must lie MARKER_MARGIN client beats or more from every marker beat.
  task automatic flip_side(string what, logic [3:0] lanes, int side_bit, bit marker, int first_marker,
                           output longint flipped_beat);
    int     waited;
    bit     ready;
    int     lane;
    longint beats [4];
    logic [15:0] side;

    flipped_beat = -1;
    waited = 0;
    forever begin
      @(negedge core_clk);
      #0.1ns;
      waited++;
      if (waited > 6 * period) begin
        fault($sformatf("%s: no %s beat to flip in %0d cycles", what, marker ? "marker" : "data", waited));
        return;
      end

      // Wait for a beat of the kind asked for at the read pins of every lane in the mask
      if (read_aligned() !== 1'b1 || stage_beat() !== 1'b1 || ingress_hold() !== 1'b0 || ingress_abort() !== 1'b0)
        continue;
      if (stage_predicted() !== marker) continue;
      if (marker && stream_marker_beats < first_marker) continue;
      if (!marker && (u_client.beat % period < MARKER_MARGIN + 64 || u_client.beat % period > period - MARKER_MARGIN))
        continue;
      ready = 1;
      for (int physical = 0; physical < 4; physical++)
        if (lanes[physical] && capture_pending(physical) !== 1'b1) ready = 0;
      if (!ready) continue;

      // Name the client beat on each lane
      for (int physical = 0; physical < 4; physical++) begin
        beats[physical] = -1;
        if (!lanes[physical]) continue;
        lane = lane_of_physical[physical];
        beats[physical] = client_beat(lane, pins_block(physical), marker);
        if (beats[physical] < 0) begin
          fault($sformatf("%s: block %h at the read pins of physical lane %0d is no single recent client %s block", what,
                          pins_block(physical), physical, marker ? "marker" : "data"));
          return;
        end
        if (flipped_beat >= 0 && beats[physical] != flipped_beat) begin
          fault($sformatf("%s: physical lanes read client beats %0d and %0d in one beat", what, flipped_beat, beats[physical]));
          return;
        end
        flipped_beat = beats[physical];
        side = pins_side(physical);
        if (side[SIDE_MARKER] !== marker) begin
          fault($sformatf("%s: side word %h of physical lane %0d has marker flag %b", what, side, physical, side[SIDE_MARKER]));
          return;
        end
      end
      if (!marker && (flipped_beat % period < MARKER_MARGIN || flipped_beat % period > period - MARKER_MARGIN)) begin
        fault($sformatf("%s: client beat %0d lies within %0d beats of a marker beat", what, flipped_beat, MARKER_MARGIN));
        return;
      end
      break;
    end

    // Hold the flipped side words through the capture edge
    forced_side_0 = pins_side(0) ^ (16'd1 << side_bit);
    forced_side_1 = pins_side(1) ^ (16'd1 << side_bit);
    forced_side_2 = pins_side(2) ^ (16'd1 << side_bit);
    forced_side_3 = pins_side(3) ^ (16'd1 << side_bit);
    force_sides(lanes);
    @(posedge core_clk);
    #1ns;
    release_sides(lanes);
    progress($sformatf("%s: side bit %0d flipped on physical lane%s %s, client beat %0d%s", what, side_bit,
                       $countones(lanes) == 1 ? "" : "s", lane_list(lanes), flipped_beat,
                       marker ? $sformatf(", marker beat %0d of the stream", stream_marker_beats) : ""));
  endtask

  // Set the marker flag of the data word of one client beat as a searching lane reads it
  task automatic flip_search(string what, int physical, longint target, output bit flipped);
    int          waited;
    int          lane;
    longint      beat;
    logic [15:0] side;

    flipped = 0;
    waited = 0;
    lane = lane_of_physical[physical];
    forever begin
      @(negedge core_clk);
      #0.1ns;
      waited++;
      if (read_aligned() === 1'b1) begin
        fault($sformatf("%s: ingress aligned before physical lane %0d read client beat %0d", what, physical, target));
        return;
      end
      if (waited > 5 * period) begin
        fault($sformatf("%s: physical lane %0d read no client beat %0d in %0d cycles", what, physical, target, waited));
        return;
      end

      // Wait for the word of the target beat at the read pins of the lane
      if (capture_pending(physical) !== 1'b1 || ingress_hold() !== 1'b0 || ingress_abort() !== 1'b0) continue;
      beat = client_beat(lane, pins_block(physical), 0);
      if (beat < target) continue;
      if (beat > target) begin
        fault($sformatf("%s: physical lane %0d read client beat %0d in the search, past beat %0d", what, physical, beat,
                        target));
        return;
      end
      side = pins_side(physical);
      if (side[SIDE_MARKER] !== 1'b0) begin
        fault($sformatf("%s: side word %h of physical lane %0d has marker flag %b", what, side, physical, side[SIDE_MARKER]));
        return;
      end
      break;
    end

    // Hold the flipped side word through the capture edge
    forced_side_0 = pins_side(0) ^ (16'd1 << SIDE_MARKER);
    forced_side_1 = pins_side(1) ^ (16'd1 << SIDE_MARKER);
    forced_side_2 = pins_side(2) ^ (16'd1 << SIDE_MARKER);
    forced_side_3 = pins_side(3) ^ (16'd1 << SIDE_MARKER);
    force_sides(4'b0001 << physical);
    @(posedge core_clk);
    #1ns;
    release_sides(4'b0001 << physical);
    flipped = 1;
    progress($sformatf("%s: side bit %0d flipped on physical lane %0d in the search, client beat %0d, %0d beats ahead of its marker",
                       what, SIDE_MARKER, physical, target, SEARCH_LEAD));
  endtask

  // Registers
  task automatic wait_aligned(int limit, string what);
    logic [31:0] status;
    int          waited;
    waited = 0;
    forever begin
      u_ahb.read(REG_STATUS, status);
      if (status[STATUS_INGRESS_ALIGNED]) return;
      if (waited > limit) begin
        fault($sformatf("%s: ingress not aligned after %0d cycles (STATUS %h)", what, limit, status));
        return;
      end
      cycles(16);
      waited += 18;
    end
  endtask

  // Restart every side with a lane order and skews, and start the client
  // A late lane sees no marker of its own before the second marker beat of the client, so it locks a period after the
  // others. The others then drop their first markers and search through a period of data for the next.
  longint first_marker_beat;

  task automatic restart(int lanes [4], int skews [4], int late = -1);
    u_client.running = 0;
    u_ingress.check_enable = 0;
    @(posedge core_clk);
    core_rst_n <= #1ns 1'b0;
    rx_rst_n = 1'b0;
    tx_rst_n = 1'b0;
    cycles(12);
    u_ingress.reset_seen();
    rx_rst_n = 1'b1;
    tx_rst_n = 1'b1;
    cycles(4);
    core_rst_n <= #1ns 1'b1;
    cycles(4);

    lane_of_physical = lanes;
    skew_of_physical = skews;
    progress($sformatf("MARKER_PERIOD %0d, logical lanes %0d %0d %0d %0d on physical lanes 0 to 3, skews %0d %0d %0d %0d",
                       period, lanes[0], lanes[1], lanes[2], lanes[3], skews[0], skews[1], skews[2], skews[3]));
    u_ahb.write(REG_MARKER_PERIOD, period);
    u_ahb.write(REG_CONTROL, 32'h3);
    cycles(200);

    first_marker_beat = period * ((u_client.beat + period - 1) / period);
    for (int physical = 0; physical < 4; physical++) u_client.lane_start[physical] = 0;
    if (late >= 0) u_client.lane_start[late] = int'(first_marker_beat + period / 2);
    u_ingress.check_enable = 1;
    u_client.running = 1;
  endtask

  // Restart, then wait for the first stream
  task automatic bring_up(int lanes [4], int skews [4]);
    logic [31:0] alarms;
    int          waits;
    restart(lanes, skews);
    wait_aligned(6 * period, "bring-up");
    cycles(200);

    // Clear what the bring-up latched
    u_ahb.write_read(REG_ALARMS, 32'hF, alarms, waits);
    if (alarms !== 32'd0) fault($sformatf("bring-up: ALARMS %h after a write of 0xF, expected 0", alarms));
    progress($sformatf("aligned, stream %0d open from the marker of client beat %0d", u_ingress.streams,
                       u_ingress.stream_marker));
  endtask

  // One case: flip, then judge the registers and line_out
  // Ingress counts one deskew parity error for each beat that it reads with a parity mismatch on any lane.
  int cases_passed = 0;
  int cases_run = 0;

  task automatic flag_case(string what, logic [3:0] lanes, int side_bit, bit marker, int first_marker = 2);
    logic [31:0] events_before;
    logic [31:0] events;
    logic [31:0] status;
    logic [31:0] alarms;
    logic [31:0] alarms_seen;
    int          waits;
    int          errors_before;
    int          streams_before;
    int          mismatches_before;
    int          changed_before;
    int          differing_before;
    int          changed_expected;
    int          parity_errors;
    int          losses;
    longint      beat;
    int          waited;

    cases_run++;
    errors_before = error_count;
    wait_aligned(4 * period, what);
    cycles(64);

    // Note the counters and clear the alarms
    u_ahb.read(REG_INGRESS_EVENTS, events_before);
    u_ahb.write_read(REG_ALARMS, 32'hF, alarms, waits);
    if (alarms !== 32'd0) fault($sformatf("%s: ALARMS %h after a write of 0xF before the flip, expected 0", what, alarms));
    streams_before = u_ingress.streams;
    mismatches_before = u_ingress.mismatches;
    changed_before = u_ingress.changed_slots;
    differing_before = u_ingress.changed_slots_differing;

    flip_side(what, lanes, side_bit, marker, first_marker, beat);
    if (beat < 0) return;

    // A bad sync header on a data beat leaves as a block of code 15, with the payload bits 63:8 as received
    changed_expected = 0;
    if (!marker && (side_bit == SIDE_SYNC_0 || side_bit == SIDE_SYNC_1)) begin
      for (int physical = 0; physical < 4; physical++) begin
        int lane;
        if (!lanes[physical]) continue;
        lane = lane_of_physical[physical];
        slot_changes[4 * beat + lane] = '{1'b1, {56'd0, history[beat % HISTORY][lane][9:2]}};
        changed_expected++;
      end
    end

    // Judge the count, the alarm and the alignment
    cycles(SETTLE);
    u_ahb.read(REG_INGRESS_EVENTS, events);
    u_ahb.read(REG_STATUS, status);
    u_ahb.read(REG_ALARMS, alarms);
    parity_errors = int'(16'(events[31:16] - events_before[31:16]));
    losses = int'(16'(events[15:0] - events_before[15:0]));
    if (parity_errors != 1)
      fault($sformatf("%s: INGRESS_EVENTS[31:16] stepped by %0d, one deskew parity error was due", what, parity_errors));
    if (losses != 0)
      fault($sformatf("%s: INGRESS_EVENTS[15:0] stepped by %0d, no loss of ingress alignment was due", what, losses));
    if (status[STATUS_INGRESS_ALIGNED] !== 1'b1)
      fault($sformatf("%s: STATUS %h, ingress not aligned", what, status));
    alarms_seen = alarms;
    if (alarms !== 32'h4)
      fault($sformatf("%s: ALARMS %h, expected 4 (deskew parity error alone)", what, alarms));
    u_ahb.write_read(REG_ALARMS, 32'h4, alarms, waits);
    if (alarms !== (alarms_seen & ~32'h4))
      fault($sformatf("%s: ALARMS %h after a write of 1 to bit 2, expected %h", what, alarms, alarms_seen & ~32'h4));

    // Wait until line_out has carried the blocks around the flipped beat
    waited = 0;
    while (u_ingress.next_beat <= beat + 16 && u_ingress.streams == streams_before && waited < 2 * period) begin
      cycles(16);
      waited += 16;
    end
    if (u_ingress.streams != streams_before)
      fault($sformatf("%s: %0d new stream%s on line_out", what, u_ingress.streams - streams_before,
                      u_ingress.streams - streams_before == 1 ? "" : "s"));
    else if (u_ingress.next_beat <= beat + 16)
      fault($sformatf("%s: line_out has not carried client beat %0d after %0d cycles", what, beat + 16, waited));
    if (u_ingress.mismatches != mismatches_before)
      fault($sformatf("%s: %0d blocks on line_out differ from the client's", what, u_ingress.mismatches - mismatches_before));
    if (u_ingress.changed_slots - changed_before != changed_expected
        || u_ingress.changed_slots_differing - differing_before != changed_expected)
      fault($sformatf("%s: %0d slots compared as code 15 (%0d differing from the client), expected %0d", what,
                      u_ingress.changed_slots - changed_before, u_ingress.changed_slots_differing - differing_before,
                      changed_expected));

    progress($sformatf("%s: %0d deskew parity error%s and %0d loss%s of alignment counted, ALARMS %h, %s on line_out, %s",
                       what, parity_errors, parity_errors == 1 ? "" : "s", losses, losses == 1 ? "" : "es", alarms_seen,
                       u_ingress.streams == streams_before ? "one stream" : "a new stream",
                       error_count == errors_before ? "passed" : "failed"));
    if (error_count == errors_before) cases_passed++;
  endtask

  // One case in the search: restart with a late lane, flip a marker flag ahead of a searching lane's marker, then judge
  // the alignment, the first stream and the loss count
  task automatic search_case(string what, int lanes [4], int skews [4], int late, int searching);
    logic [31:0] events_before;
    logic [31:0] events;
    logic [31:0] status;
    logic [31:0] alarms;
    int          errors_before;
    int          streams_before;
    int          mismatches_before;
    int          parity_errors;
    int          losses;
    int          waited;
    longint      target;
    bit          flipped;

    cases_run++;
    errors_before = error_count;
    streams_before = u_ingress.streams;
    mismatches_before = u_ingress.mismatches;
    restart(lanes, skews, late);
    u_ahb.read(REG_INGRESS_EVENTS, events_before);

    // Flip the word SEARCH_LEAD beats ahead of the first marker that the late lane holds
    target = first_marker_beat + 2 * period;
    progress($sformatf("%s: physical lane %0d locks a period late, ingress is due to align on the marker of client beat %0d",
                       what, late, target));
    flip_search(what, searching, target - SEARCH_LEAD, flipped);
    if (!flipped) begin
      progress($sformatf("%s: no flip, failed", what));
      return;
    end

    // Wait for the stream and watch the alignment for a few marker periods
    wait_aligned(4 * period, what);
    waited = 0;
    while ((u_ingress.streams == streams_before || u_ingress.next_beat <= target + 16) && waited < 2 * period) begin
      cycles(16);
      waited += 16;
    end
    for (int check = 0; check < 4 * SEARCH_WATCH; check++) begin
      cycles(period / 4);
      u_ahb.read(REG_STATUS, status);
      if (status[STATUS_INGRESS_ALIGNED] !== 1'b1) begin
        fault($sformatf("%s: STATUS %h, ingress not aligned", what, status));
        break;
      end
    end
    u_ahb.read(REG_INGRESS_EVENTS, events);
    u_ahb.read(REG_ALARMS, alarms);
    parity_errors = int'(16'(events[31:16] - events_before[31:16]));
    losses = int'(16'(events[15:0] - events_before[15:0]));

    // Judge the stream and the loss count
    if (u_ingress.streams != streams_before + 1)
      fault($sformatf("%s: %0d streams on line_out, one was due", what, u_ingress.streams - streams_before));
    else if (u_ingress.stream_marker != target)
      fault($sformatf("%s: the stream starts from the marker of client beat %0d, not from %0d", what,
                      u_ingress.stream_marker, target));
    if (u_ingress.mismatches != mismatches_before)
      fault($sformatf("%s: %0d blocks on line_out differ from the client's", what, u_ingress.mismatches - mismatches_before));
    if (losses != 0)
      fault($sformatf("%s: INGRESS_EVENTS[15:0] stepped by %0d, no loss of ingress alignment was due", what, losses));

    progress($sformatf("%s: %s, %0d loss%s of alignment and %0d deskew parity error%s counted, ALARMS %h, %s", what,
                       u_ingress.streams == streams_before ? "no stream on line_out"
                                                           : $sformatf("stream from the marker of client beat %0d", u_ingress.stream_marker),
                       losses, losses == 1 ? "" : "es", parity_errors, parity_errors == 1 ? "" : "s", alarms,
                       error_count == errors_before ? "passed" : "failed"));
    if (error_count == errors_before) cases_passed++;
  endtask

  initial begin
    random_seed(57);
    period = 1024;
    progress("resets");

    // Gap flag of the marker on two lanes, then a marker flag on a data beat and a bad sync header on a data beat
    bring_up('{2, 0, 3, 1}, '{0, 7, 3, 12});
    flag_case("gap flag, physical lanes 1 and 3, marker beat 4", 4'b1010, SIDE_GAP, 1, 4);
    flag_case("marker flag on a data beat, physical lane 0", 4'b0001, SIDE_MARKER, 0);
    flag_case("sync header bit 0 on a data beat, physical lane 3", 4'b1000, SIDE_SYNC_0, 0);

    // Gap flag of the marker on one lane, then a marker flag on all four lanes and a bad sync header on a marker
    bring_up('{1, 3, 0, 2}, '{5, 0, 11, 2});
    flag_case("gap flag, physical lane 2, marker beat 4", 4'b0100, SIDE_GAP, 1, 4);
    flag_case("marker flag on a data beat, every physical lane", 4'b1111, SIDE_MARKER, 0);
    flag_case("sync header bit 1 on a marker beat, physical lane 1", 4'b0010, SIDE_SYNC_1, 1);

    // Marker flag on a data word in the search, on the latest lane while the late lane waits for its marker
    search_case("marker flag on a data word in the search, physical lane 1", '{3, 2, 1, 0}, '{2, 10, 0, 6}, 2, 1);

    progress($sformatf("%0d of %0d cases passed, %0d streams, %0d data blocks and %0d records checked on line_out",
                       cases_passed, cases_run, u_ingress.streams, u_ingress.data_blocks, u_ingress.records));
    if (u_ingress.streams != 3)
      fault($sformatf("%0d streams on line_out, one was due after each of the three restarts", u_ingress.streams));
    if (error_count == 0) $display("FLAG-PARITY PASS");
    else $display("FLAG-PARITY FAIL");
    if (error_count != 0) $error("flag parity: %0d checks failed", error_count);
    $finish;
  end

  initial begin
    #400us;
    fault("watchdog");
    $display("FLAG-PARITY FAIL");
    $error("flag parity: watchdog");
    $finish;
  end

endmodule
