// Four-state reset testbench

`timescale 1ns/1ps

module xprop_tb;

  localparam int RESET_CYCLES = 8;
  localparam int CHECK_CYCLES = 400;
  localparam int CONTROLS = 26;

  logic         core_clk = 1'b0;
  logic         rx_clk = 1'b0;
  logic         tx_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         rx_rst_n = 1'b0;
  logic         tx_rst_n = 1'b0;
  logic [65:0]  pcs_rx_lane0_block = '0;
  logic [65:0]  pcs_rx_lane1_block = '0;
  logic [65:0]  pcs_rx_lane2_block = '0;
  logic [65:0]  pcs_rx_lane3_block = '0;
  logic         pcs_rx_lane0_valid = 1'b0;
  logic         pcs_rx_lane1_valid = 1'b0;
  logic         pcs_rx_lane2_valid = 1'b0;
  logic         pcs_rx_lane3_valid = 1'b0;
  wire  [65:0]  pcs_tx_lane0_block;
  wire  [65:0]  pcs_tx_lane1_block;
  wire  [65:0]  pcs_tx_lane2_block;
  wire  [65:0]  pcs_tx_lane3_block;
  wire          pcs_tx_lane0_valid;
  wire          pcs_tx_lane1_valid;
  wire          pcs_tx_lane2_valid;
  wire          pcs_tx_lane3_valid;
  wire  [255:0] line_out_data;
  wire          line_out_valid;
  wire          line_out_start;
  logic         line_out_ready = 1'b1;
  logic [255:0] line_in_data = '0;
  logic         line_in_valid = 1'b0;
  logic         line_in_start = 1'b0;
  wire          line_in_ready;
  wire          line_in_resync;
  logic         ahb_hsel = 1'b0;
  logic [11:0]  ahb_haddr = '0;
  logic [1:0]   ahb_htrans = '0;
  logic         ahb_hwrite = 1'b0;
  logic [2:0]   ahb_hsize = 3'd2;
  logic [31:0]  ahb_hwdata = '0;
  logic         ahb_hready = 1'b1;
  wire          ahb_hreadyout;
  wire          ahb_hresp;
  wire  [31:0]  ahb_hrdata;
  logic         scan_en = 1'b0;
  logic         scan_mode = 1'b0;
  logic [15:0]  scan_in = '0;
  wire  [15:0]  scan_out;

  xcode dut (.*);

  // Functional clocks, the transmit clock out of phase
  always #3.125 core_clk = ~core_clk;
  always #3.2 rx_clk = ~rx_clk;
  initial begin
    #1.7;
    forever #3.2 tx_clk = ~tx_clk;
  end

  wire [CONTROLS-1:0] controls = {scan_out, pcs_tx_lane3_valid, pcs_tx_lane2_valid, pcs_tx_lane1_valid,
                                  pcs_tx_lane0_valid, ahb_hresp, ahb_hreadyout, line_in_resync, line_in_ready,
                                  line_out_start, line_out_valid};
  string names [CONTROLS];
  int unknown [CONTROLS];
  realtime first_unknown [CONTROLS];
  bit checking = 1'b0;
  int samples;
  int failures;

  initial begin
    names = '{"line_out_valid", "line_out_start", "line_in_ready", "line_in_resync", "ahb_hreadyout", "ahb_hresp",
              "pcs_tx_lane0_valid", "pcs_tx_lane1_valid", "pcs_tx_lane2_valid", "pcs_tx_lane3_valid",
              "scan_out[0]", "scan_out[1]", "scan_out[2]", "scan_out[3]", "scan_out[4]", "scan_out[5]",
              "scan_out[6]", "scan_out[7]", "scan_out[8]", "scan_out[9]", "scan_out[10]", "scan_out[11]",
              "scan_out[12]", "scan_out[13]", "scan_out[14]", "scan_out[15]"};
  end

  // Sample every control output between the edges of the core and transmit clocks
  task automatic sample();
    samples++;
    for (int index = 0; index < CONTROLS; index++) begin
      if ($isunknown(controls[index])) begin
        if (unknown[index] == 0) first_unknown[index] = $realtime;
        unknown[index]++;
      end
    end
  endtask

  always @(negedge core_clk) if (checking) sample();
  always @(negedge tx_clk) if (checking) sample();

  // Each reset at its minimum length in cycles of its own clock, from an unknown start
  initial begin
    $timeformat(-9, 2, " ns", 0);
    $display("xprop: resets asserted from time 0 for %0d cycles of their own clocks", RESET_CYCLES);
    fork
      begin
        repeat (RESET_CYCLES) @(posedge core_clk);
        core_rst_n <= #1ns 1'b1;
      end
      begin
        repeat (RESET_CYCLES) @(posedge rx_clk);
        rx_rst_n = 1'b1;
      end
      begin
        repeat (RESET_CYCLES) @(posedge tx_clk);
        tx_rst_n = 1'b1;
      end
    join
    #1ns;
    $display("xprop: all resets released at %0t, checking %0d core cycles", $realtime, CHECK_CYCLES);
    checking = 1'b1;
    for (int cycle = 1; cycle <= CHECK_CYCLES; cycle++) begin
      @(posedge core_clk);
      if (cycle % 100 == 0) $display("xprop: %0d of %0d core cycles", cycle, CHECK_CYCLES);
    end
    checking = 1'b0;

    // Report every output that was unknown
    failures = 0;
    for (int index = 0; index < CONTROLS; index++) begin
      if (unknown[index] != 0) begin
        $display("xprop: %s unknown in %0d of %0d samples, first at %0t", names[index], unknown[index], samples,
                 first_unknown[index]);
        failures++;
      end
    end
    $display("xprop: %0d control outputs, %0d unknown after reset", CONTROLS, failures);
    if (failures == 0) begin
      $display("xprop: PASS");
      $finish;
    end
    $display("xprop: FAIL");
    $fatal(1);
  end

endmodule
