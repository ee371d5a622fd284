// Scan shift testbench

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int MAX_CYCLES = 8192;
  localparam int CHECKED_BITS = 100;

  logic         core_clk = 1'b0;
  logic         rx_clk = 1'b0;
  logic         tx_clk = 1'b0;
  logic         core_rst_n = 1'b1;
  logic         rx_rst_n = 1'b1;
  logic         tx_rst_n = 1'b1;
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
  logic         line_out_ready = 1'b0;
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
  logic         scan_en = 1'b1;
  logic         scan_mode = 1'b1;
  logic [15:0]  scan_in = '0;
  wire  [15:0]  scan_out;

  xcode dut (.*);

  // Shift clocks, 25 MHz and in phase
  always #20 core_clk = ~core_clk;
  always #20 rx_clk = ~rx_clk;
  always #20 tx_clk = ~tx_clk;

  int unsigned lengths [CHAINS];
  bit pattern [CHAINS][MAX_CYCLES];
  int checked [CHAINS];
  int mismatches [CHAINS];
  int cycles;
  int longest;
  int failures;
  string lengths_file;

  `include "clock_gates.svh"

  initial begin
    if (!$value$plusargs("lengths=%s", lengths_file)) begin
      $display("scan shift: no +lengths=FILE given");
      $display("scan shift: FAIL");
      $fatal(1);
    end
    $readmemh(lengths_file, lengths);
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (lengths[chain] == 0 || lengths[chain] > MAX_CYCLES - CHECKED_BITS) begin
        $display("scan shift: chain %0d has no usable length in %s", chain, lengths_file);
        $display("scan shift: FAIL");
        $fatal(1);
      end
      longest = lengths[chain] > longest ? lengths[chain] : longest;
    end
    cycles = longest + CHECKED_BITS;
    $display("scan shift: %0d chains, longest %0d flops, %0d shift cycles at 40 ns", CHAINS, longest, cycles);

    // Draw one random pattern for each chain
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int cycle = 0; cycle < cycles; cycle++) begin
        pattern[chain][cycle] = $urandom_range(1);
      end
      scan_in[chain] = pattern[chain][0];
    end

    // Shift, and compare each chain's output with its input of a chain length earlier
    for (int edges = 1; edges <= cycles; edges++) begin
      @(negedge core_clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (edges >= lengths[chain] && edges - lengths[chain] < cycles) begin
          checked[chain]++;
          if (scan_out[chain] !== pattern[chain][edges - lengths[chain]]) begin
            if (mismatches[chain] < 4) begin
              $display("scan shift: chain %0d after %0d edges: scan_out %b, expected %b", chain, edges,
                       scan_out[chain], pattern[chain][edges - lengths[chain]]);
            end
            mismatches[chain]++;
          end
        end
        if (edges < cycles) scan_in[chain] = pattern[chain][edges];
      end
      if (edges % 256 == 0) $display("scan shift: %0d of %0d cycles", edges, cycles);
    end

    // Report each chain and each clock gate
    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan shift: chain %2d, %5d flops, %4d bits checked, %4d mismatches", chain, lengths[chain],
               checked[chain], mismatches[chain]);
      if (mismatches[chain] != 0 || checked[chain] < CHECKED_BITS) failures++;
    end
    failures += check_clock_gates(cycles);
    if (failures == 0) begin
      $display("scan shift: PASS");
      $finish;
    end
    $display("scan shift: FAIL");
    $fatal(1);
  end

endmodule
