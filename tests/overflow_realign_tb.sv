// xcode realignment after a deskew overflow test

module xcode_overflow_realign_tb #(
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

  task automatic cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic set_ready(logic value);
    @(posedge core_clk);
    line_out_ready <= #1ns value;
  endtask

  function automatic void progress(string text);
    $display("[%0t] overflow realign: %s", $time, text);
  endfunction

  // Count a failed check and print it, also past the checkers' print limit
  function automatic void fault(string text);
    fail($sformatf("overflow realign: %s", text));
    if (error_count > error_print_limit) $display("[%0t] ERROR: overflow realign: %s", $time, text);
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

  // Put lanes 0 to 3 in a random order
  function automatic void shuffle(output int order [4]);
    order = '{0, 1, 2, 3};
    for (int index = 3; index > 0; index--) begin
      int other;
      int kept;
      other = random_range(0, index);
      kept = order[index];
      order[index] = order[other];
      order[other] = kept;
    end
  endfunction

  // Blocks still to come on a physical lane before the marker of a beat reaches its port
  function automatic longint blocks_before(int physical, longint marker_beat);
    return marker_beat + skew_of_physical[physical] - (u_client.beat - 1);
  endfunction

  task automatic wait_blocks_before(int physical, longint marker_beat, longint blocks);
    while (blocks_before(physical, marker_beat) > blocks) @(posedge core_clk);
  endtask

  task automatic stall(int length);
    set_ready(1'b0);
    cycles(length);
    set_ready(1'b1);
  endtask

  // Stall line_out twice ahead of the last lane's marker, with sparse single low cycles between
  // The first stall overflows the leading lanes, and the second meets the lanes while they wait at their markers.
  // Where the read side meets the first gap only after the second stall, the loss leaves it past the leading lanes'
  // marker, so one loss and one stream from a later marker are due.
  task automatic episode(int last, int first_before, int first_length, int sparse_per_10000, int second_before,
                         int second_length, bit one_loss = 0);
    string  what;
    longint marker_beat;
    int     sparse;
    int     losses_before;
    int     losses;
    int     streams_before;
    int     mismatches_before;
    int     findings_before;
    int     waited;
    logic [31:0] status;

    read_losses(losses_before);
    streams_before = u_ingress.streams;
    mismatches_before = u_ingress.mismatches;
    findings_before = u_origin.findings.size();

    // Take the next marker far enough ahead of the last lane
    marker_beat = (u_client.beat / period + 1) * period;
    while (blocks_before(last, marker_beat) < first_before + 64) marker_beat += period;
    what = $sformatf("stalls of %0d and %0d cycles %0d and %0d blocks ahead of the marker of beat %0d on physical lane %0d",
                     first_length, second_length, first_before, second_before, marker_beat, last);
    progress(what);

    wait_blocks_before(last, marker_beat, first_before);
    stall(first_length);
    sparse = 0;
    while (blocks_before(last, marker_beat) > second_before) begin
      @(posedge core_clk);
      if (random32() % 10000 < sparse_per_10000) begin
        line_out_ready <= #1ns 1'b0;
        sparse++;
      end else begin
        line_out_ready <= #1ns 1'b1;
      end
    end
    stall(second_length);

    // Let ingress align again and carry a few periods
    cycles(6 * period);
    wait_aligned(4 * period, what, waited);
    cycles(period);
    read_losses(losses);
    u_ahb.read(REG_STATUS, status);
    progress($sformatf("%0d single low cycles between the stalls, %0d loss%s of ingress alignment counted, %0d new stream%s on line_out",
                       sparse, 16'(losses - losses_before), 16'(losses - losses_before) == 1 ? "" : "es",
                       u_ingress.streams - streams_before, u_ingress.streams - streams_before == 1 ? "" : "s"));
    if (u_origin.findings.size() > findings_before)
      fault($sformatf("%s: %s", what, u_origin.findings[findings_before]));
    if (one_loss && (16'(losses - losses_before) != 1 || u_ingress.streams != streams_before + 1))
      fault($sformatf("%s: %0d losses of ingress alignment and %0d new streams, where one of each was due",
                      what, 16'(losses - losses_before), u_ingress.streams - streams_before));
    else if (one_loss && u_ingress.stream_marker <= marker_beat)
      fault($sformatf("%s: the new stream follows the marker of beat %0d, not a later one", what, u_ingress.stream_marker));
    if (16'(losses - losses_before) == 0 || u_ingress.streams == streams_before)
      fault($sformatf("%s: %0d losses of ingress alignment and %0d new streams, where the overflows must cost at least one of each",
                      what, 16'(losses - losses_before), u_ingress.streams - streams_before));
    if (u_ingress.mismatches != mismatches_before)
      fault($sformatf("%s: %0d blocks on line_out differ from the client's", what, u_ingress.mismatches - mismatches_before));
    if (status[3:0] != 4'hF)
      fault($sformatf("%s: lane lock lost (STATUS %h)", what, status));
  endtask

  initial begin
    random_seed(53);
    u_ingress.check_enable = 0;
    progress($sformatf("resets, COMPACT_BLOCKS %0d", COMPACT_BLOCKS));
    cycles(12);
    rx_rst_n = 1'b1;
    tx_rst_n = 1'b1;
    cycles(4);
    core_rst_n <= #1ns 1'b1;
    cycles(4);

    // Two leading lanes 155 blocks ahead of the last, which is 3 blocks inside DESKEW_MAX
    bring_up(1412, '{0, 1, 2, 3}, '{2, 0, 119, 155}, 158);
    episode(3, 330, 94, 37, 25, 400, 1);
    episode(3, 330, 94, 37, 25, 415, 1);
    episode(3, 330, 94, 37, 25, 430, 1);

    // The same shape with random periods, lane orders, skews and stalls
    // The first stall is long enough to overflow the two leading lanes, and the last lane is the one that the stalls
    // are placed against.
    for (int setup = 0; setup < SETUPS; setup++) begin
      int lanes [4];
      int skews [4];
      int physicals [4];
      int deskew_max;
      int spread;
      shuffle(lanes);
      shuffle(physicals);
      deskew_max = random_range(100, 192);
      spread = deskew_max - random_range(2, 40);
      skews[physicals[0]] = 0;
      skews[physicals[1]] = random_range(0, 4);
      skews[physicals[2]] = spread - random_range(0, 40);
      skews[physicals[3]] = spread;
      bring_up(random_range(1024, 2200), lanes, skews, deskew_max);
      for (int index = 0; index < EPISODES; index++)
        episode(physicals[3], random_range(200, 450), 256 - spread + random_range(0, 40), random_range(0, 60),
                random_range(5, 45), random_range(380, 460));
    end

    progress($sformatf("%0d streams, %0d data blocks and %0d records checked on line_out", u_ingress.streams,
                       u_ingress.data_blocks, u_ingress.records));
    if (error_count == 0) $display("OVERFLOW-REALIGN PASS");
    else $display("OVERFLOW-REALIGN FAIL");
    if (error_count != 0) $error("overflow realign: %0d checks failed", error_count);
    $finish;
  end

  initial begin
    #6ms;
    fault("watchdog");
    $display("OVERFLOW-REALIGN FAIL");
    $error("overflow realign: watchdog");
    $finish;
  end

endmodule
