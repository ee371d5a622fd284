// xcode latency test

module xcode_latency_tb;

  timeunit 1ns;
  timeprecision 1ps;

`ifdef LATENCY_NETLIST
`include "latency_probes.svh"
`endif

  import xcode_tb_pkg::*;

  localparam int LATENCY_LIMIT = 20;

  // Clocks and resets
  real  core_period_ns = 6.25;
  logic core_clk = 1'b0;
  logic rx_clk = 1'b0;
  logic tx_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic rx_rst_n = 1'b0;
  logic tx_rst_n = 1'b0;

  initial forever #(core_period_ns / 2.0) core_clk = ~core_clk;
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

  // Probe events
  longint first_beat_times [$];
  longint ready_low_time = 0;
  bit     measuring = 0;

  int ingress_worst = 0;
  int ingress_worst_marker = 0;
  int ingress_worst_offset = 0;
  int ingress_samples = 0;
  int ingress_marker_samples = 0;
  int ingress_offset_samples = 0;
  int egress_worst = 0;
  int egress_worst_ready = 0;
  int egress_worst_offset = 0;
  int egress_samples = 0;
  int egress_ready_samples = 0;
  int egress_offset_samples = 0;

  function automatic int cycles_between(longint earlier_ps, longint later_ps);
    return int'((later_ps - earlier_ps) / (core_period_ns * 1000.0) + 0.5);
  endfunction

  // Pair a write into the lane FIFOs with the beat that line_in delivered
  task automatic lane_write_seen(longint now_ps);
    beat_arrival_t arrival;
    int latency;
    if (u_loop.beat_arrivals.size() == 0) begin
      fail("lane_write with no beat taken from line_in");
    end else begin
      arrival = u_loop.beat_arrivals.pop_front();
      if (!arrival.marker) begin
        latency = cycles_between(arrival.time_ps, now_ps);
        egress_samples++;
        if (latency > egress_worst) egress_worst = latency;
        if (ready_low_time < arrival.time_ps) begin
          egress_ready_samples++;
          if (latency > egress_worst_ready) egress_worst_ready = latency;
        end
        if (arrival.offset >= 254) begin
          egress_offset_samples++;
          if (latency > egress_worst_offset) egress_worst_offset = latency;
        end
      end
    end
  endtask

`ifdef LATENCY_NETLIST
  // Probe the netlist's registers and the SRAM read enable at the falling edge
  // There they hold what the next rising edge takes: a first-beat read is the read enable of an aligned lane at beat 0
  // outside the marker, and a lane FIFO write is a step of the write pointer at the rising edge before.
  logic [4:0] write_pointer_seen = '0;
  always @(negedge core_clk) begin
    longint half_ps;
    half_ps = longint'(core_period_ns * 500.0);
    if (measuring && `XL_READ_ENABLE === 1'b1 && `XL_ALIGNED === 1'b1 && `XL_BLOCK_BEAT === 2'd0 && `XL_REMAINING !== 15'd0)
      first_beat_times.push_back(longint'($realtime * 1000.0) + half_ps);
    if (measuring && `XL_WRITE_POINTER !== write_pointer_seen)
      lane_write_seen(longint'($realtime * 1000.0) - half_ps);
    write_pointer_seen = `XL_WRITE_POINTER;
  end
`endif

  always @(posedge core_clk) begin
    longint now_ps;
    now_ps = longint'($realtime * 1000.0);

    if (!line_in_ready) ready_low_time = now_ps;

`ifndef LATENCY_NETLIST
    // Deskew read of a block's first beat
    if (measuring && dut.u_deskew_read.read_beat && dut.u_deskew_read.read_first_beat)
      first_beat_times.push_back(now_ps);

    // Write of a beat into the lane FIFOs
    if (measuring && dut.lane_write) lane_write_seen(now_ps);
`endif

    // Last bit of a data block on line_out
    while (u_ingress.block_events.size() > 0) begin
      block_event_t  block_event;
      int latency;
      block_event = u_ingress.block_events.pop_front();
      if (first_beat_times.size() == 0) begin
        fail("data block on line_out with no deskew read of its first beat");
      end else begin
        latency = cycles_between(first_beat_times.pop_front(), block_event.time_ps);
        ingress_samples++;
        if (latency > ingress_worst) ingress_worst = latency;
        if (block_event.has_marker && block_event.position != 0) begin
          ingress_marker_samples++;
          if (latency > ingress_worst_marker) ingress_worst_marker = latency;
        end
        if (block_event.offset >= 254) begin
          ingress_offset_samples++;
          if (latency > ingress_worst_offset) ingress_worst_offset = latency;
        end
      end
    end
  end

  task automatic cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  initial begin
    logic [31:0] status;
    int          waited;

    void'($value$plusargs("period_ns=%f", core_period_ns));
    random_seed(7);
    $display("[%0t] latency: resets", $time);
    cycles(12);
    rx_rst_n = 1'b1;
    tx_rst_n = 1'b1;
    cycles(4);
    core_rst_n <= #1ns 1'b1;
    cycles(4);

    $display("[%0t] latency: MARKER_PERIOD 1024, client running", $time);
    u_ahb.write(REG_MARKER_PERIOD, period);
    u_ahb.write(REG_CONTROL, 32'h3);
    cycles(200);
    u_ingress.check_enable = 1;
    u_ingress.log_blocks = 1;
    u_loop.check_enable = 1;
    u_loop.log_arrivals = 1;
    u_tx.check_enable = 1;
    u_client.running = 1;

    // Count from the first stream on, before any block has been read
    measuring = 1;
    waited = 0;
    do begin
      cycles(64);
      waited += 66;
      u_ahb.read(REG_STATUS, status);
    end while (!status[STATUS_TX_RUNNING] && waited < 8000);
    if (!status[STATUS_TX_RUNNING]) fail($sformatf("no traffic after %0d cycles (STATUS %h)", waited, status));

    $display("[%0t] latency: aligned, measuring three marker periods", $time);
    cycles(3 * 1049);
    measuring = 0;

    $display("[%0t] latency: ingress %0d blocks, worst %0d cycles; %0d with a marker beat inside, worst %0d; %0d at offset 254 or 255, worst %0d",
             $time, ingress_samples, ingress_worst, ingress_marker_samples, ingress_worst_marker,
             ingress_offset_samples, ingress_worst_offset);
    $display("[%0t] latency: egress %0d beats, worst %0d cycles; %0d with line_in_ready high throughout, worst %0d; %0d from offset 254 or 255, worst %0d",
             $time, egress_samples, egress_worst, egress_ready_samples, egress_worst_ready,
             egress_offset_samples, egress_worst_offset);
    $display("FIGURE ingress_latency_cycles %0d", ingress_worst);
    $display("FIGURE egress_latency_cycles %0d", egress_worst_ready);

    if (ingress_marker_samples == 0 || ingress_offset_samples == 0)
      fail("ingress worst cases not reached");
    if (egress_ready_samples == 0 || egress_offset_samples == 0)
      fail("egress worst cases not reached");
    if (ingress_worst > LATENCY_LIMIT) fail($sformatf("ingress latency %0d cycles", ingress_worst));
    if (egress_worst_ready > LATENCY_LIMIT) fail($sformatf("egress latency %0d cycles", egress_worst_ready));
    if (u_ingress.mismatches > 0 || u_tx.mismatches > 0) fail("stream checks failed during the measurement");

    if (error_count == 0) $display("LATENCY PASS");
    else $display("LATENCY FAIL");
    $finish;
  end

  initial begin
    #200us;
    fail("watchdog");
    $display("LATENCY FAIL");
    $finish;
  end

endmodule
