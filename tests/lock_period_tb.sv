// xcode lane lock period test

module xcode_lock_period_tb #(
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

  // Core cycles from a lane's second marker at its port to its lock in STATUS, through the receive snapshot
  localparam int LOCK_LIMIT = 100;

  // The client history holds 8,192 beats, so the stream is checked at periods up to this one
  localparam int STREAM_PERIOD_LIMIT = 6000;

  task automatic cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  function automatic void progress(string text);
    $display("[%0t] lock period: %s", $time, text);
  endfunction

  function automatic void fault(string text);
    fail($sformatf("lock period: %s", text));
    if (error_count > error_print_limit) $display("[%0t] ERROR: lock period: %s", $time, text);
  endfunction

  // Follow the lane lock rule of the interface on the blocks at each physical lane's port
  // The client's skew ring still holds blocks from before its restart, whose markers stand at the previous period's
  // places. They start searches like any other marker, so a skewed lane can lock one period later than its first
  // marker of the new period suggests.
  bit     watch = 0;
  int     search_lane [4];
  int     search_count [4];
  longint lock_due [4];

  always @(posedge rx_clk) begin
    if (watch) begin
      for (int physical = 0; physical < 4; physical++) begin
        int lane;
        lane = marker_lane(rx_blocks[physical]);
        if (!rx_valids[physical] || lock_due[physical] >= 0) continue;
        if (search_lane[physical] < 0) begin
          search_lane[physical] = lane;
          search_count[physical] = 0;
        end else begin
          search_count[physical]++;
          if (search_count[physical] == period) begin
            if (lane == search_lane[physical]) lock_due[physical] = $time;
            search_lane[physical] = lane;
            search_count[physical] = 0;
          end
        end
      end
    end
  end

  // Restart every side, program the period and start the client
  task automatic bring_up(int new_period, int lanes [4], int skews [4], int deskew_max, bit check_stream);
    logic [31:0] config_read;
    u_client.running = 0;
    u_ingress.check_enable = 0;
    watch = 0;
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
    u_ahb.read(REG_RX_ACTIVE_CONFIG, config_read);
    if (config_read[15:0] != {1'b1, 15'(period)})
      fault($sformatf("MARKER_PERIOD %0d: RX_ACTIVE_CONFIG reads %h before the client starts", period, config_read));

    search_lane = '{-1, -1, -1, -1};
    lock_due = '{-1, -1, -1, -1};
    watch = 1;
    u_ingress.check_enable = check_stream;
    u_client.running = 1;
  endtask

  // Each lane must lock at the second marker of its own logical lane, one period after the first
  task automatic lock_case(int new_period, int lanes [4], int skews [4], int deskew_max, int observe_periods);
    string       what;
    bit          check_stream;
    longint      locked_times [4];
    int          waited;
    int          limit;
    int          streams_before;
    int          mismatches_before;
    logic [31:0] status;
    logic [31:0] events;
    logic [31:0] lock_losses;

    what = $sformatf("MARKER_PERIOD %0d", new_period);
    check_stream = new_period <= STREAM_PERIOD_LIMIT;
    streams_before = u_ingress.streams;
    mismatches_before = u_ingress.mismatches;
    bring_up(new_period, lanes, skews, deskew_max, check_stream);

    // Poll the lane locks up to well past the lock that the rule predicts for every lane
    locked_times = '{-1, -1, -1, -1};
    limit = 3 * period + 192 + 4 * LOCK_LIMIT;
    waited = 0;
    while (waited < limit && (locked_times[0] < 0 || locked_times[1] < 0 || locked_times[2] < 0 || locked_times[3] < 0)) begin
      u_ahb.read(REG_STATUS, status);
      for (int physical = 0; physical < 4; physical++)
        if (status[physical] && locked_times[physical] < 0) locked_times[physical] = $time;
      cycles(2);
      waited += 4;
    end

    // Compare each lock with the second marker of its lane
    for (int physical = 0; physical < 4; physical++) begin
      longint delay;
      if (lock_due[physical] < 0 && locked_times[physical] < 0) begin
        fault($sformatf("%s: physical lane %0d met no second marker %0d blocks after a first in %0d cycles", what, physical,
                        period, limit));
      end else if (lock_due[physical] < 0) begin
        fault($sformatf("%s: physical lane %0d locked with no second marker %0d blocks after a first", what, physical, period));
      end else if (locked_times[physical] < 0) begin
        delay = ($time - lock_due[physical]) / 6.25ns;
        fault($sformatf("%s: physical lane %0d not locked %0d cycles after its second marker %0d blocks after the first",
                        what, physical, delay, period));
      end else begin
        delay = (locked_times[physical] - lock_due[physical]) / 6.25ns;
        if (locked_times[physical] < lock_due[physical])
          fault($sformatf("%s: physical lane %0d locked ahead of its second marker", what, physical));
        else if (delay > LOCK_LIMIT)
          fault($sformatf("%s: physical lane %0d locked %0d cycles after its second marker, more than %0d", what, physical,
                          delay, LOCK_LIMIT));
        else
          progress($sformatf("%s: physical lane %0d locked %0d cycles after its second marker", what, physical, delay));
      end
    end

    // Carry the client with the locks and the alignment held
    waited = 0;
    while (waited < 4 * period) begin
      u_ahb.read(REG_STATUS, status);
      if (status[STATUS_INGRESS_ALIGNED]) break;
      cycles(16);
      waited += 18;
    end
    if (!status[STATUS_INGRESS_ALIGNED])
      fault($sformatf("%s: ingress not aligned %0d cycles after the lock checks (STATUS %h)", what, waited, status));
    for (int index = 0; index < observe_periods * 8; index++) begin
      cycles(period / 8);
      u_ahb.read(REG_STATUS, status);
      if (status[3:0] != 4'hF || !status[STATUS_INGRESS_ALIGNED]) begin
        fault($sformatf("%s: lane lock or ingress alignment lost (STATUS %h)", what, status));
        break;
      end
    end
    u_ahb.read(REG_RX_LOCK_LOSSES, lock_losses);
    u_ahb.read(REG_INGRESS_EVENTS, events);
    progress($sformatf("%s: lock losses %h, %0d losses of ingress alignment, %0d stream%s in %0d periods", what, lock_losses,
                       events[15:0], u_ingress.streams - streams_before, u_ingress.streams - streams_before == 1 ? "" : "s",
                       observe_periods));
    if (lock_losses != 0)
      fault($sformatf("%s: RX_LOCK_LOSSES reads %h", what, lock_losses));
    if (events[15:0] != 0)
      fault($sformatf("%s: %0d losses of ingress alignment", what, events[15:0]));
    if (check_stream && u_ingress.streams != streams_before + 1)
      fault($sformatf("%s: %0d streams on line_out, where one was due", what, u_ingress.streams - streams_before));
    if (u_ingress.mismatches != mismatches_before)
      fault($sformatf("%s: %0d blocks on line_out differ from the client's", what, u_ingress.mismatches - mismatches_before));
  endtask

  initial begin
    random_seed(109);
    u_ingress.check_enable = 0;
    progress($sformatf("resets, COMPACT_BLOCKS %0d", COMPACT_BLOCKS));
    cycles(12);
    rx_rst_n = 1'b1;
    tx_rst_n = 1'b1;
    cycles(4);
    core_rst_n <= #1ns 1'b1;
    cycles(4);

    // Odd and even periods over the range of MARKER_PERIOD, with the lanes in several orders and skews
    lock_case(1024, '{0, 1, 2, 3}, '{0, 0, 0, 0}, 64, 3);
    lock_case(1025, '{0, 1, 2, 3}, '{0, 0, 0, 0}, 64, 3);
    lock_case(1279, '{3, 2, 1, 0}, '{40, 0, 17, 63}, 64, 3);
    lock_case(1281, '{1, 0, 3, 2}, '{0, 120, 60, 5}, 128, 3);
    lock_case(2047, '{2, 3, 0, 1}, '{192, 0, 96, 1}, 192, 3);
    lock_case(3000, '{0, 2, 3, 1}, '{10, 20, 30, 0}, 64, 3);
    lock_case(4097, '{3, 0, 1, 2}, '{0, 64, 64, 0}, 64, 3);
    lock_case(5555, '{1, 3, 2, 0}, '{7, 0, 150, 77}, 160, 3);
    lock_case(16383, '{2, 1, 0, 3}, '{0, 33, 66, 99}, 100, 2);
    lock_case(16384, '{0, 1, 2, 3}, '{5, 0, 64, 32}, 64, 2);

    progress($sformatf("%0d streams, %0d data blocks and %0d records checked on line_out", u_ingress.streams,
                       u_ingress.data_blocks, u_ingress.records));
    if (error_count == 0) $display("LOCK-PERIOD PASS");
    else $display("LOCK-PERIOD FAIL");
    if (error_count != 0) $error("lock period: %0d checks failed", error_count);
    $finish;
  end

  initial begin
    #6ms;
    fault("watchdog");
    $display("LOCK-PERIOD FAIL");
    $error("lock period: watchdog");
    $finish;
  end

endmodule
