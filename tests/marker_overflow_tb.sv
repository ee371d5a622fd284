// xcode deskew overflow at a marker test

module xcode_marker_overflow_tb #(
  parameter int COMPACT_BLOCKS = 16
);

  timeunit 1ns;
  timeprecision 1ps;

`ifdef FAULTS_NETLIST
`include "faults_probes.svh"
`endif

  import xcode_tb_pkg::*;

  // Cycles without a read that count as stopped, reads left to the target when line_out stops (less one for each
  // marker tried), stalls per episode and markers tried per episode
  localparam int FROZEN_CYCLES = 12;
  localparam int APPROACH_READS = 30;
  localparam int ATTEMPTS = 3;
  localparam int MARKERS = 16;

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

  xcode_lane_origin u_origin (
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

  task automatic set_ready(logic value);
    @(posedge core_clk);
    line_out_ready <= #1ns value;
  endtask

  function automatic void progress(string text);
    $display("[%0t] marker overflow: %s", $time, text);
  endfunction

  // Count a failed check and print it, also past the checkers' print limit
  function automatic void fault(string text);
    fail($sformatf("marker overflow: %s", text));
    if (error_count > error_print_limit) $display("[%0t] ERROR: marker overflow: %s", $time, text);
  endfunction

  // Probes of the deskew buffers, which only steer the stall
`ifdef FAULTS_NETLIST
  function automatic logic [8:0] read_pointer(int physical);
    case (physical)
      0: return `FN_READ_POINTER_0;
      1: return `FN_READ_POINTER_1;
      2: return `FN_READ_POINTER_2;
      default: return `FN_READ_POINTER_3;
    endcase
  endfunction

  function automatic logic [8:0] write_pointer(int physical);
    case (physical)
      0: return `FN_WRITE_POINTER_0;
      1: return `FN_WRITE_POINTER_1;
      2: return `FN_WRITE_POINTER_2;
      default: return `FN_WRITE_POINTER_3;
    endcase
  endfunction

  function automatic logic [14:0] remaining_blocks(int physical);
    case (physical)
      0: return `FN_REMAINING_0;
      1: return `FN_REMAINING_1;
      2: return `FN_REMAINING_2;
      default: return `FN_REMAINING_3;
    endcase
  endfunction

  function automatic logic write_valid(int physical);
    case (physical)
      0: return `FN_WRITE_VALID_0;
      1: return `FN_WRITE_VALID_1;
      2: return `FN_WRITE_VALID_2;
      default: return `FN_WRITE_VALID_3;
    endcase
  endfunction

  function automatic logic write_marker(int physical);
    case (physical)
      0: return `FN_WRITE_MARKER_0;
      1: return `FN_WRITE_MARKER_1;
      2: return `FN_WRITE_MARKER_2;
      default: return `FN_WRITE_MARKER_3;
    endcase
  endfunction
`else
  function automatic logic [8:0] read_pointer(int physical);
    case (physical)
      0: return dut.u_deskew_lane0.read_ptr_q;
      1: return dut.u_deskew_lane1.read_ptr_q;
      2: return dut.u_deskew_lane2.read_ptr_q;
      default: return dut.u_deskew_lane3.read_ptr_q;
    endcase
  endfunction

  function automatic logic [8:0] write_pointer(int physical);
    case (physical)
      0: return dut.u_deskew_lane0.write_ptr_q;
      1: return dut.u_deskew_lane1.write_ptr_q;
      2: return dut.u_deskew_lane2.write_ptr_q;
      default: return dut.u_deskew_lane3.write_ptr_q;
    endcase
  endfunction

  function automatic logic [14:0] remaining_blocks(int physical);
    case (physical)
      0: return dut.u_rx_lane0.remaining_q;
      1: return dut.u_rx_lane1.remaining_q;
      2: return dut.u_rx_lane2.remaining_q;
      default: return dut.u_rx_lane3.remaining_q;
    endcase
  endfunction

  function automatic logic write_valid(int physical);
    return dut.rx_write_valid[physical];
  endfunction

  function automatic logic write_marker(int physical);
    return dut.rx_write_marker[physical];
  endfunction
`endif

  // Blocks up to and including the lane's next marker, counted from the block at the buffer's write port
  function automatic int to_marker(int physical);
    return write_marker(physical) ? 1 : int'(remaining_blocks(physical)) + 2;
  endfunction

  function automatic int fill(int physical);
    return int'(9'(write_pointer(physical) - read_pointer(physical)));
  endfunction

  // Watch each lane's writes for the first block that is dropped
  // Sampled on the falling edge of rx_clk, where the block offered to the buffer is stable. A block that was offered
  // with its valid and left the write pointer where it was has been dropped.
  bit         watch_drops = 0;
  bit         dropped [4];
  bit         dropped_marker [4];
  int         dropped_fill [4];
  longint     dropped_beat [4];
  logic       offered_valid [4];
  logic       offered_marker [4];
  logic [8:0] offered_pointer [4];

  always @(negedge rx_clk) begin
    for (int physical = 0; physical < 4; physical++) begin
      if (watch_drops && !dropped[physical] && offered_valid[physical] && write_pointer(physical) == offered_pointer[physical]) begin
        dropped[physical] = 1;
        dropped_marker[physical] = offered_marker[physical];
        dropped_fill[physical] = int'(9'(offered_pointer[physical] - read_pointer(physical)));
        dropped_beat[physical] = u_client.beat - 4 - skew_of_physical[physical];
      end
      offered_valid[physical] = write_valid(physical);
      offered_marker[physical] = write_marker(physical);
      offered_pointer[physical] = write_pointer(physical);
    end
  end

  // Registers
  task automatic read_losses(output int losses);
    logic [31:0] events;
    u_ahb.read(REG_INGRESS_EVENTS, events);
    losses = int'(events[15:0]);
  endtask

  task automatic wait_aligned(int limit, string what, output int waited);
    logic [31:0] status;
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

  // Restart every side with a new period, lane order, skews and DESKEW_MAX
  task automatic bring_up(int new_period, int lanes [4], int skews [4], int deskew_max);
    int waited;
    u_client.running = 0;
    u_ingress.check_enable = 0;
    u_origin.check_enable = 0;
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

    period = new_period;
    lane_of_physical = lanes;
    skew_of_physical = skews;
    progress($sformatf("MARKER_PERIOD %0d, DESKEW_MAX %0d, logical lanes %0d %0d %0d %0d on physical lanes 0 to 3, skews %0d %0d %0d %0d",
                       period, deskew_max, lanes[0], lanes[1], lanes[2], lanes[3], skews[0], skews[1], skews[2], skews[3]));
    u_ahb.write(REG_MARKER_PERIOD, period);
    u_ahb.write(REG_DESKEW_MAX, deskew_max);
    u_ahb.write(REG_CONTROL, 32'h3);
    cycles(200);
    u_ingress.check_enable = 1;
    u_origin.check_enable = 1;
    u_client.running = 1;
    wait_aligned(6 * period, "bring-up", waited);
    cycles(period);
  endtask

  // Wait until the read pointer has stood still for a while
  task automatic wait_frozen(int physical);
    logic [8:0] pointer;
    int         still;
    still = 0;
    pointer = read_pointer(physical);
    for (int waited = 0; waited < 200 && still < FROZEN_CYCLES; waited++) begin
      @(negedge core_clk);
      if (read_pointer(physical) == pointer) still++;
      else still = 0;
      pointer = read_pointer(physical);
    end
  endtask

  // Gap in reads between the read pointer and the one at which the lane's next marker finds its buffer full
  // The buffer takes blocks up to a fill of capacity, counted from the read pointer, so the marker is the first block
  // dropped when the pointer stops exactly that many blocks short of it.
  int capacity = 254;

  function automatic int reads_to_target(int physical);
    return fill(physical) + to_marker(physical) - 1 - capacity;
  endfunction

  // Stall line_out so that the lane's next marker is the first block that finds its buffer full
  // Once stopped, the read pointer moves by whole data blocks of four beats, so the place where line_out first stops
  // sets the grid. A marker that the grid misses is let pass, and the next is approached from a read sooner, which
  // moves the grid. Odd periods repeat two of the four marker positions and fit fewer places, so the periods are even.
  // Returns with line_out_ready high again, once the lane (or every lane) has dropped a block.
  task automatic marker_stall(int early, bit every_lane, int hold_on, int approach, output bit placed, output bit hit,
                              output longint marker_beat, output int stall_cycles);
    int     gap;
    int     pulses;
    int     marker_distance;
    bit     aimed;
    longint start_time;
    placed = 0;
    hit = 0;
    marker_beat = -1;
    stall_cycles = 0;

    // Wait until the marker comes within reach, then stop line_out a few reads short of the target
    gap = -1;
    for (int waited = 0; waited < 2 * period && !(gap > approach - 8 && gap <= approach); waited++) begin
      @(negedge core_clk);
      gap = to_marker(early) < 300 ? reads_to_target(early) : -1;
    end
    if (!(gap > approach - 8 && gap <= approach)) begin
      progress($sformatf("the next marker of physical lane %0d never came within reach", early));
      return;
    end
    start_time = $time;
    marker_distance = to_marker(early);
    for (int physical = 0; physical < 4; physical++) dropped[physical] = 0;
    watch_drops = 1;
    set_ready(1'b0);
    wait_frozen(early);

    // Let single words through until the read pointer stands at the target
    pulses = 0;
    gap = reads_to_target(early);
    while (gap >= 4 && gap % 4 == 0 && pulses < 40 && to_marker(early) <= marker_distance && !dropped[early]) begin
      int width;
      width = gap >= 12 ? gap - 8 : 1;
      set_ready(1'b1);
      cycles(width - 1);
      set_ready(1'b0);
      wait_frozen(early);
      pulses++;
      gap = reads_to_target(early);
    end
    if ((gap != 0 || to_marker(early) > marker_distance) && !dropped[early]) begin
      set_ready(1'b1);
      watch_drops = 0;
      progress($sformatf("read pointer of physical lane %0d stopped %0d reads %s the target of its next marker; trying a later one",
                         early, gap < 0 ? -gap : gap, gap < 0 ? "past" : "short of"));
      cycles(64);
      return;
    end

    // Hold line_out until the marker has found its buffer full
    placed = 1;
    aimed = !dropped[early];
    for (int waited = 0; waited < 600; waited++) begin
      @(negedge core_clk);
      if (dropped[early] && !every_lane) break;
      if (dropped[0] && dropped[1] && dropped[2] && dropped[3]) break;
    end
    cycles(hold_on);
    set_ready(1'b1);
    stall_cycles = int'(($time - start_time) / 6.25ns);
    cycles(8);
    watch_drops = 0;

    if (!dropped[early]) begin
      fault($sformatf("physical lane %0d dropped no block in a stall of %0d cycles", early, stall_cycles));
      return;
    end
    if (dropped_marker[early]) marker_beat = period * ((dropped_beat[early] + period / 2) / period);
    else marker_beat = period * (dropped_beat[early] / period);
    for (int physical = 0; physical < 4; physical++) begin
      if (dropped[physical])
        progress($sformatf("physical lane %0d: the first block dropped is %s, at a fill of %0d", physical,
                           dropped_marker[physical] ? $sformatf("the marker of beat %0d", marker_beat) : "a data block",
                           dropped_fill[physical]));
    end

    // Learn the buffer's capacity from a miss and try again at a later marker
    if (!aimed) begin
      progress($sformatf("physical lane %0d overflowed before its read pointer reached the target", early));
      return;
    end
    if (!dropped_marker[early]) begin
      progress($sformatf("capacity seen as %0d blocks past the read pointer, where %0d was assumed", dropped_fill[early], capacity));
      capacity = dropped_fill[early];
      return;
    end
    hit = 1;
    for (int physical = 0; physical < 4; physical++)
      if (physical != early && (dropped[physical] != every_lane || (every_lane && !dropped_marker[physical]))) hit = 0;
    if (!hit) progress("the other lanes did not drop as planned; trying a later marker");
  endtask

  // Check what follows a stall: one loss, one new stream from a later marker, every block the client's
  // The loss comes when the read side reaches the gap, up to a buffer's worth of reads after the stall.
  task automatic check_recovery(string what, longint marker_beat, int losses_before, int streams_before,
                                int mismatches_before, int findings_before);
    logic [31:0] status;
    int          waited;
    int          losses;
    waited = 0;
    do begin
      cycles(16);
      waited += 18;
      u_ahb.read(REG_STATUS, status);
    end while (status[STATUS_INGRESS_ALIGNED] && waited < 2 * period);
    if (!status[STATUS_INGRESS_ALIGNED]) wait_aligned(4 * period, what, waited);
    cycles(period + period / 2);
    read_losses(losses);
    progress($sformatf("%s: %0d loss%s of ingress alignment counted, %0d new stream%s on line_out, the last from the marker of beat %0d",
                       what, 16'(losses - losses_before), 16'(losses - losses_before) == 1 ? "" : "es",
                       u_ingress.streams - streams_before, u_ingress.streams - streams_before == 1 ? "" : "s",
                       u_ingress.stream_marker));
    if (u_origin.findings.size() > findings_before)
      fault($sformatf("%s: the stream on line_out went on with data of another marker period (%s)", what,
                      u_origin.findings[findings_before]));
    if (16'(losses - losses_before) == 0)
      fault($sformatf("%s: no loss of ingress alignment counted", what));
    else if (16'(losses - losses_before) != 1)
      fault($sformatf("%s: %0d losses of ingress alignment counted, one was due", what, 16'(losses - losses_before)));
    if (u_ingress.streams == streams_before)
      fault($sformatf("%s: no new stream began on line_out", what));
    else if (u_ingress.streams != streams_before + 1)
      fault($sformatf("%s: %0d new streams on line_out, one was due", what, u_ingress.streams - streams_before));
    else if (u_ingress.stream_marker <= marker_beat)
      fault($sformatf("%s: the new stream follows the marker of beat %0d, not a later one", what,
                      u_ingress.stream_marker));
    if (u_ingress.mismatches != mismatches_before)
      fault($sformatf("%s: %0d blocks on line_out differ from the client's", what,
                      u_ingress.mismatches - mismatches_before));
    u_ahb.read(REG_STATUS, status);
    if (status[3:0] != 4'hF)
      fault($sformatf("%s: lane lock lost (STATUS %h)", what, status));
  endtask

  // One stall whose first dropped block is the marker, on the earliest lane alone or on every lane
  // A stall held on past the drop for more than a period makes every lane drop its next marker as well.
  task automatic episode(int early, bit every_lane, int hold_on = 0);
    string  what;
    bit     placed;
    bit     hit;
    int     attempts;
    longint marker_beat;
    int     stall_cycles;
    int     losses_before;
    int     streams_before;
    int     mismatches_before;
    int     findings_before;
    int     waited;

    what = every_lane ? "marker dropped on every lane" : $sformatf("marker dropped on physical lane %0d alone", early);
    if (hold_on > 0) what = $sformatf("%s and the stall held %0d cycles longer", what, hold_on);
    attempts = 0;
    for (int marker = 0; marker < MARKERS && attempts < ATTEMPTS; marker++) begin
      read_losses(losses_before);
      streams_before = u_ingress.streams;
      mismatches_before = u_ingress.mismatches;
      findings_before = u_origin.findings.size();
      marker_stall(early, every_lane, hold_on, APPROACH_READS - marker % 8, placed, hit, marker_beat, stall_cycles);
      if (!placed) continue;
      attempts++;
      if (marker_beat >= 0) begin
        progress($sformatf("%s, attempt %0d: line_out_ready low for %0d cycles", what, attempts, stall_cycles));
        check_recovery($sformatf("%s at beat %0d", what, marker_beat), marker_beat, losses_before, streams_before,
                       mismatches_before, findings_before);
      end
      if (hit) return;
      wait_aligned(4 * period, what, waited);
      cycles(period / 2);
    end
    fault($sformatf("%s: no stall placed the marker at the full buffer (%0d stalls)", what, attempts));
  endtask

  initial begin
    random_seed(41);
    u_ingress.check_enable = 0;
    progress($sformatf("resets, COMPACT_BLOCKS %0d", COMPACT_BLOCKS));
    cycles(12);
    rx_rst_n = 1'b1;
    tx_rst_n = 1'b1;
    cycles(4);
    core_rst_n <= #1ns 1'b1;
    cycles(4);

    // Earliest lane 24 to 63 blocks ahead of the other three, DESKEW_MAX 8 above the skew
    bring_up(1024, '{0, 1, 2, 3}, '{0, 24, 22, 20}, 32);
    episode(0, 0);
    episode(0, 1);

    bring_up(1086, '{2, 0, 3, 1}, '{63, 60, 0, 55}, 71);
    episode(2, 0);
    episode(2, 1);

    bring_up(1042, '{3, 2, 1, 0}, '{40, 37, 33, 0}, 48);
    episode(3, 0);
    episode(3, 1, 1200);

    bring_up(1062, '{1, 3, 0, 2}, '{50, 0, 44, 47}, 58);
    episode(1, 0);

    // A long period, with the marker dropped on every lane
    bring_up(2726, '{0, 2, 1, 3}, '{30, 28, 33, 0}, 41);
    episode(3, 1);

    progress($sformatf("%0d streams, %0d data blocks and %0d records checked on line_out", u_ingress.streams,
                       u_ingress.data_blocks, u_ingress.records));
    if (error_count == 0) $display("MARKER-OVERFLOW PASS");
    else $display("MARKER-OVERFLOW FAIL");
    if (error_count != 0) $error("marker overflow: %0d checks failed", error_count);
    $finish;
  end

  initial begin
    #3ms;
    fault("watchdog");
    $display("MARKER-OVERFLOW FAIL");
    $error("marker overflow: watchdog");
    $finish;
  end

endmodule
