// xcode lane spread after a loss of ingress alignment test

module xcode_realign_spread_tb #(
  parameter int COMPACT_BLOCKS = 16
);

  timeunit 1ns;
  timeprecision 1ps;

  import xcode_tb_pkg::*;

  localparam int SETUPS = 10;
  localparam int EPISODES = 4;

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

  // Stall of line_out that overflows every deskew buffer, and the blocks that each lane carries meanwhile
  localparam int STALL_CYCLES = 300;
  localparam int STALL_BLOCKS = STALL_CYCLES * 625 / 640;

  // Periods in which lanes too far apart must not align
  localparam int REFUSE_PERIODS = 4;

  task automatic cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  function automatic void progress(string text);
    $display("[%0t] realign spread: %s", $time, text);
  endfunction

  function automatic void fault(string text);
    fail($sformatf("realign spread: %s", text));
    if (error_count > error_print_limit) $display("[%0t] ERROR: realign spread: %s", $time, text);
  endfunction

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

  // Restart every side with a new period, lane order and skews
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

  // Blocks still to come on a physical lane before the marker of a beat reaches its port
  function automatic longint blocks_before(int physical, longint marker_beat);
    return marker_beat + skew_of_physical[physical] - (u_client.beat - 1);
  endfunction

  // Lower DESKEW_MAX below the spread of the aligned lanes and overflow every buffer
  // The stall ends a few blocks ahead of a marker on the earliest lane, so every lane resumes its writes at that
  // marker. The read side meets it about 230 blocks later, loses the alignment and has passed it, so every lane
  // searches through its backlog. Where the latest lane's backlog lasts until the next marker, all lanes reach that
  // marker in the same cycle with fill levels that differ by the spread alone, and a spread of DESKEW_MAX + 3 or + 4
  // is then refused only between lanes that already hold their markers.
  task automatic episode(int lowered, int raised, int lead);
    string       what;
    longint      marker_beat;
    int          earliest;
    int          spread;
    int          losses_before;
    int          losses;
    int          streams_before;
    int          mismatches_before;
    int          findings_before;
    int          waited;
    logic [31:0] status;

    earliest = 0;
    spread = 0;
    for (int physical = 0; physical < 4; physical++) begin
      if (skew_of_physical[physical] < skew_of_physical[earliest]) earliest = physical;
      for (int other = 0; other < 4; other++)
        if (skew_of_physical[physical] - skew_of_physical[other] > spread)
          spread = skew_of_physical[physical] - skew_of_physical[other];
    end

    u_ahb.write(REG_DESKEW_MAX, lowered);
    read_losses(losses_before);
    streams_before = u_ingress.streams;
    mismatches_before = u_ingress.mismatches;
    findings_before = u_origin.findings.size();

    // Place the stall's end the given number of blocks ahead of a marker on the earliest lane
    marker_beat = (u_client.beat / period + 1) * period;
    while (blocks_before(earliest, marker_beat) < STALL_BLOCKS + lead + 64) marker_beat += period;
    what = $sformatf("lanes %0d blocks apart, DESKEW_MAX %0d, stall ending %0d blocks ahead of the marker of beat %0d",
                     spread, lowered, lead, marker_beat);
    progress(what);
    while (blocks_before(earliest, marker_beat) > STALL_BLOCKS + lead) @(posedge core_clk);
    @(posedge core_clk);
    line_out_ready <= #1ns 1'b0;
    cycles(STALL_CYCLES);
    line_out_ready <= #1ns 1'b1;

    // Wait for the loss, then watch for an alignment that must not come
    waited = 0;
    do begin
      cycles(16);
      waited += 18;
      read_losses(losses);
    end while (losses == losses_before && waited < 2 * period);
    if (losses == losses_before) begin
      fault($sformatf("%s: no loss of ingress alignment %0d cycles after the stall", what, waited));
      return;
    end
    waited = 0;
    while (waited < REFUSE_PERIODS * period) begin
      u_ahb.read(REG_STATUS, status);
      if (status[STATUS_INGRESS_ALIGNED] || u_ingress.streams != streams_before) begin
        fault($sformatf("%s: ingress aligned again %0d cycles after the loss (STATUS %h, %0d new stream%s)", what, waited,
                        status, u_ingress.streams - streams_before, u_ingress.streams - streams_before == 1 ? "" : "s"));
        break;
      end
      cycles(16);
      waited += 18;
    end
    read_losses(losses);
    u_ahb.read(REG_STATUS, status);
    progress($sformatf("%0d loss%s of ingress alignment, %0d new stream%s on line_out in %0d periods after the stall",
                       16'(losses - losses_before), 16'(losses - losses_before) == 1 ? "" : "es",
                       u_ingress.streams - streams_before, u_ingress.streams - streams_before == 1 ? "" : "s",
                       REFUSE_PERIODS));
    if (16'(losses - losses_before) != 1)
      fault($sformatf("%s: %0d losses of ingress alignment, where one was due", what, 16'(losses - losses_before)));
    if (status[3:0] != 4'hF)
      fault($sformatf("%s: lane lock lost (STATUS %h)", what, status));

    // Cover the spread again, which must bring a new stream from a later marker
    u_ahb.write(REG_DESKEW_MAX, raised);
    streams_before = u_ingress.streams;
    wait_aligned(3 * period, $sformatf("%s, then DESKEW_MAX %0d", what, raised), waited);
    cycles(2 * period);
    progress($sformatf("DESKEW_MAX %0d: aligned %0d cycles after the write, %0d new stream%s from the marker of beat %0d",
                       raised, waited, u_ingress.streams - streams_before, u_ingress.streams - streams_before == 1 ? "" : "s",
                       u_ingress.stream_marker));
    if (u_ingress.streams != streams_before + 1)
      fault($sformatf("%s: %0d new streams once DESKEW_MAX was %0d, where one was due", what,
                      u_ingress.streams - streams_before, raised));
    if (u_origin.findings.size() > findings_before)
      fault($sformatf("%s: %s", what, u_origin.findings[findings_before]));
    if (u_ingress.mismatches != mismatches_before)
      fault($sformatf("%s: %0d blocks on line_out differ from the client's", what, u_ingress.mismatches - mismatches_before));
  endtask

  initial begin
    random_seed(100);
    u_ingress.check_enable = 0;
    progress($sformatf("resets, COMPACT_BLOCKS %0d", COMPACT_BLOCKS));
    cycles(12);
    rx_rst_n = 1'b1;
    tx_rst_n = 1'b1;
    cycles(4);
    core_rst_n <= #1ns 1'b1;
    cycles(4);

    // Spreads of DESKEW_MAX + 3 and + 4, and one far beyond
    bring_up(1024, '{0, 1, 2, 3}, '{0, 67, 30, 0}, 67);
    episode(64, 67, 20);
    episode(63, 67, 20);
    episode(40, 67, 20);

    bring_up(1300, '{2, 0, 3, 1}, '{150, 0, 0, 90}, 192);
    episode(147, 150, 30);
    episode(146, 192, 10);
    episode(100, 150, 30);

    bring_up(1100, '{3, 1, 0, 2}, '{0, 5, 180, 100}, 192);
    episode(177, 180, 25);
    episode(176, 192, 5);

    // The widest spread, whose backlog on the latest lane runs out ahead of the next marker
    bring_up(1537, '{2, 3, 1, 0}, '{192, 0, 190, 60}, 192);
    episode(189, 192, 25);

    bring_up(2048, '{1, 2, 3, 0}, '{4, 0, 2, 1}, 4);
    episode(1, 4, 40);

    progress($sformatf("%0d streams, %0d data blocks and %0d records checked on line_out", u_ingress.streams,
                       u_ingress.data_blocks, u_ingress.records));
    if (error_count == 0) $display("REALIGN-SPREAD PASS");
    else $display("REALIGN-SPREAD FAIL");
    if (error_count != 0) $error("realign spread: %0d checks failed", error_count);
    $finish;
  end

  initial begin
    #6ms;
    fault("watchdog");
    $display("REALIGN-SPREAD FAIL");
    $error("realign spread: watchdog");
    $finish;
  end

endmodule
