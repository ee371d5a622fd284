// xcode late lane lock test

module xcode_late_lock_tb #(
  parameter int COMPACT_BLOCKS = 16
);

  timeunit 1ns;
  timeprecision 1ps;

  import xcode_tb_pkg::*;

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

  logic [3:0][65:0] client_blocks;
  logic [3:0]       client_valids;
  logic [3:0][65:0] rx_blocks;
  logic [3:0]       rx_valids;
  logic [3:0]       lanes_down = 4'h0;
  logic [3:0]       lanes_bad = 4'h0;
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
    .blocks (client_blocks),
    .valids (client_valids)
  );

  // A lane that is down has no valid blocks, and a bad lane gives every block an invalid sync header
  always_comb begin
    for (int physical = 0; physical < 4; physical++) begin
      rx_valids[physical] = client_valids[physical] & ~lanes_down[physical];
      rx_blocks[physical] = lanes_down[physical] ? 66'd0 : client_blocks[physical];
      if (lanes_bad[physical]) rx_blocks[physical][1:0] = {2{client_blocks[physical][2]}};
    end
  end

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

  function automatic void progress(string text);
    $display("[%0t] late lock: %s", $time, text);
  endfunction

  // Count a failed check and print it, also past the checkers' print limit
  function automatic void fault(string text);
    fail($sformatf("late lock: %s", text));
    if (error_count > error_print_limit) $display("[%0t] ERROR: late lock: %s", $time, text);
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

  // Note the start words on line_out and the arrival of each marker on the latest lane's port
  // The client drives the block of beat u_client.beat - 1 - skew on a lane between two rising edges of rx_clk.
  longint start_time = -1;
  int     latest = 0;
  longint arrivals [longint];

  always @(posedge core_clk)
    if (line_out_valid && line_out_ready && line_out_start && start_time < 0) start_time = $time;

  always @(negedge rx_clk) begin
    longint delayed;
    delayed = u_client.beat - 1 - skew_of_physical[latest];
    if (u_client.running && !lanes_down[latest] && !lanes_bad[latest] && delayed >= 0 && delayed % period == 0)
      arrivals[delayed] = $time;
  end

  // Ways for a lane to come up late: no valid blocks, invalid sync headers, or no markers of its own
  localparam int KIND_NO_VALID = 0;
  localparam int KIND_BAD_HEADER = 1;
  localparam int KIND_NO_MARKER = 2;
  localparam string KIND_NAMES [3] = '{"without valid blocks", "with invalid sync headers", "without markers of its own"};

  // Cycles from the latest lane's marker at its port to the start word on line_out
  // With every lane up at once the start word comes 26 cycles after the marker. A later start means that lanes which
  // waited for the late one still hold a backlog, which adds to every lane's fill.
  localparam int START_LIMIT = 40;

  // Bring the lanes up and check the stream that follows
  // The late lane comes up in mid-period and locks at its second marker, so the stream must start from that marker.
  // The start word must follow the latest lane's marker as closely as when every lane comes up at once, and the
  // stream must hold, since the buffers fill only while line_out_ready is low.
  task automatic scenario(int new_period, int lanes [4], int skews [4], int deskew_max, int late, int late_periods,
                          int kind, int observe_periods);
    string  what;
    int     start_delay;
    longint base;
    longint expected_marker;
    longint marker_beat;
    int     losses;
    int     streams_before;
    int     mismatches_before;
    int     findings_before;
    int     waited;
    logic [31:0] status;

    // Restart every side with the client stopped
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

    what = late < 0 ? "every lane up at once" : $sformatf("physical lane %0d %s for %0d.5 periods", late, KIND_NAMES[kind],
                                                        late_periods);
    period = new_period;
    lane_of_physical = lanes;
    skew_of_physical = skews;
    latest = 0;
    for (int physical = 0; physical < 4; physical++) if (skews[physical] > skews[latest]) latest = physical;
    progress($sformatf("%s: MARKER_PERIOD %0d, DESKEW_MAX %0d, logical lanes %0d %0d %0d %0d on physical lanes 0 to 3, skews %0d %0d %0d %0d",
                       what, period, deskew_max, lanes[0], lanes[1], lanes[2], lanes[3], skews[0], skews[1], skews[2], skews[3]));
    u_ahb.write(REG_MARKER_PERIOD, period);
    u_ahb.write(REG_DESKEW_MAX, deskew_max);
    u_ahb.write(REG_CONTROL, 32'h3);
    cycles(200);

    // Start the client with the late lane held back
    base = period * ((u_client.beat + period - 1) / period);
    arrivals.delete();
    start_time = -1;
    streams_before = u_ingress.streams;
    mismatches_before = u_ingress.mismatches;
    findings_before = u_origin.findings.size();
    expected_marker = -1;
    if (late >= 0 && kind == KIND_NO_MARKER) begin
      u_client.lane_start[late] = int'(base + late_periods * period + period / 2);
      expected_marker = base + (late_periods + 2) * period;
    end else if (late >= 0) begin
      lanes_down[late] = kind == KIND_NO_VALID;
      lanes_bad[late] = kind == KIND_BAD_HEADER;
      expected_marker = base + (late_periods + 2) * period;
    end
    u_ingress.check_enable = 1;
    u_origin.check_enable = 1;
    u_client.running = 1;
    if (late >= 0 && kind != KIND_NO_MARKER) begin
      while (u_client.beat - skews[late] < base + late_periods * period + period / 2) @(posedge rx_clk);
      lanes_down[late] <= #1ns 1'b0;
      lanes_bad[late] <= #1ns 1'b0;
      progress($sformatf("physical lane %0d up", late));
    end

    // Wait for the stream and find the marker it starts from
    wait_aligned((late_periods + 5) * period, what, waited);
    waited = 0;
    while (u_ingress.data_blocks == 0 || u_ingress.streams == streams_before || !u_ingress.synced) begin
      cycles(1);
      if (++waited > 2 * period) break;
    end
    marker_beat = u_ingress.stream_marker;
    start_delay = -1;
    if (start_time >= 0 && arrivals.exists(marker_beat))
      start_delay = int'((start_time - arrivals[marker_beat]) / 6.25ns);
    progress($sformatf("%s: stream from the marker of beat %0d, its start word %0d cycles after that marker reached physical lane %0d",
                       what, marker_beat, start_delay, latest));

    // Carry the client for a while with line_out_ready high
    cycles(observe_periods * period);
    read_losses(losses);
    u_ahb.read(REG_STATUS, status);
    progress($sformatf("%s: %0d loss%s of ingress alignment and %0d stream%s in %0d periods", what, losses,
                       losses == 1 ? "" : "es", u_ingress.streams - streams_before,
                       u_ingress.streams - streams_before == 1 ? "" : "s", observe_periods));

    if (start_delay < 0)
      fault($sformatf("%s: no start word and marker arrival to compare", what));
    else if (start_delay > START_LIMIT)
      fault($sformatf("%s: the stream starts %0d cycles after the latest lane's marker, more than %0d", what, start_delay,
                      START_LIMIT));
    if (expected_marker >= 0 && marker_beat != expected_marker)
      fault($sformatf("%s: the stream starts from the marker of beat %0d, the first that all four lanes hold is beat %0d",
                      what, marker_beat, expected_marker));
    if (losses != 0 || u_ingress.streams != streams_before + 1)
      fault($sformatf("%s: %0d loss%s of ingress alignment and %0d streams on line_out in %0d periods with line_out_ready high",
                      what, losses, losses == 1 ? "" : "es", u_ingress.streams - streams_before, observe_periods));
    if (u_ingress.mismatches != mismatches_before || u_origin.findings.size() != findings_before)
      fault($sformatf("%s: %0d blocks on line_out differ from the client's", what, u_ingress.mismatches - mismatches_before));
    if (status[3:0] != 4'hF)
      fault($sformatf("%s: lane lock lost (STATUS %h)", what, status));
    for (int physical = 0; physical < 4; physical++) u_client.lane_start[physical] = 0;
  endtask

  initial begin
    random_seed(67);
    u_ingress.check_enable = 0;
    progress($sformatf("resets, COMPACT_BLOCKS %0d", COMPACT_BLOCKS));
    cycles(12);
    rx_rst_n = 1'b1;
    tx_rst_n = 1'b1;
    cycles(4);
    core_rst_n <= #1ns 1'b1;
    cycles(4);

    // Every lane up at once, then the earliest lane late by each way
    scenario(1024, '{0, 1, 2, 3}, '{0, 130, 130, 130}, 130, -1, 0, KIND_NO_VALID, 6);
    scenario(1024, '{0, 1, 2, 3}, '{0, 130, 130, 130}, 130, 0, 2, KIND_NO_VALID, 6);
    scenario(1024, '{1, 3, 0, 2}, '{130, 130, 130, 0}, 130, 3, 1, KIND_NO_VALID, 6);
    scenario(1024, '{2, 0, 3, 1}, '{110, 110, 0, 110}, 150, 2, 1, KIND_NO_MARKER, 6);
    scenario(1086, '{3, 1, 2, 0}, '{120, 0, 117, 112}, 140, 1, 2, KIND_BAD_HEADER, 6);
    scenario(1024, '{0, 2, 1, 3}, '{0, 180, 176, 178}, 192, 0, 2, KIND_BAD_HEADER, 6);

    // The latest lane and a middle lane late
    scenario(1024, '{1, 0, 3, 2}, '{0, 2, 1, 130}, 130, 3, 2, KIND_NO_VALID, 6);
    scenario(1300, '{2, 3, 0, 1}, '{0, 60, 120, 30}, 120, 1, 1, KIND_NO_MARKER, 6);

    // Longer periods, where the backlog drains before it overflows a buffer
    scenario(2048, '{3, 2, 1, 0}, '{130, 0, 130, 130}, 130, 1, 2, KIND_NO_VALID, 3);
    scenario(4096, '{0, 3, 2, 1}, '{130, 130, 0, 130}, 130, 2, 1, KIND_NO_VALID, 2);

    progress($sformatf("%0d streams, %0d data blocks and %0d records checked on line_out", u_ingress.streams,
                       u_ingress.data_blocks, u_ingress.records));
    if (error_count == 0) $display("LATE-LOCK PASS");
    else $display("LATE-LOCK FAIL");
    if (error_count != 0) $error("late lock: %0d checks failed", error_count);
    $finish;
  end

  initial begin
    #6ms;
    fault("watchdog");
    $display("LATE-LOCK FAIL");
    $error("late lock: watchdog");
    $finish;
  end

endmodule
