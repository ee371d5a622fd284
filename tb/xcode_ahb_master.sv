// AHB-Lite master

module xcode_ahb_master
  import xcode_tb_pkg::*;
(
  input  logic        core_clk,
  output logic        hsel,
  output logic [11:0] haddr,
  output logic [1:0]  htrans,
  output logic        hwrite,
  output logic [2:0]  hsize,
  output logic [31:0] hwdata,
  input  logic        hreadyout,
  input  logic        hresp,
  input  logic [31:0] hrdata
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam logic [1:0] IDLE   = 2'b00;
  localparam logic [1:0] NONSEQ = 2'b10;

  bit random_inputs = 0;
  int wait_limit = 16;
  int last_wait_states = 0;

  initial begin
    hsel   = 1'b0;
    haddr  = '0;
    htrans = IDLE;
    hwrite = 1'b0;
    hsize  = 3'd2;
    hwdata = '0;
  end

  always @(posedge core_clk) begin
    if (random_inputs) begin
      logic [31:0] noise;
      noise = random32();
      hsel   <= #1ns noise[0];
      haddr  <= #1ns noise[31:20];
      htrans <= #1ns noise[2:1];
      hwrite <= #1ns noise[3];
      hsize  <= #1ns noise[6:4];
      hwdata <= #1ns random32();
    end
  end

  // Wait for the edge that ends the current phase
  task automatic wait_ready(string what);
    int waits;
    waits = 0;
    @(posedge core_clk);
    while (hreadyout !== 1'b1) begin
      waits++;
      if (waits > wait_limit) begin
        fail($sformatf("ahb: %s held for more than %0d wait states", what, wait_limit));
        return;
      end
      @(posedge core_clk);
    end
    last_wait_states = waits;
  endtask

  task automatic address_phase(logic [11:0] address, logic write);
    hsel   <= #1ns 1'b1;
    haddr  <= #1ns address;
    htrans <= #1ns NONSEQ;
    hwrite <= #1ns write;
    hsize  <= #1ns 3'd2;
  endtask

  task automatic idle_phase();
    hsel   <= #1ns 1'b0;
    htrans <= #1ns IDLE;
    hwrite <= #1ns 1'b0;
  endtask

  task automatic check_response(logic [11:0] address);
    if (hresp !== 1'b0) fail($sformatf("ahb: HRESP %b at address %h", hresp, address));
  endtask

  task automatic write(logic [11:0] address, logic [31:0] data);
    address_phase(address, 1'b1);
    wait_ready("write address phase");
    idle_phase();
    hwdata <= #1ns data;
    wait_ready("write data phase");
    check_response(address);
  endtask

  task automatic read(logic [11:0] address, output logic [31:0] data);
    address_phase(address, 1'b0);
    wait_ready("read address phase");
    idle_phase();
    wait_ready("read data phase");
    check_response(address);
    data = hrdata;
  endtask

  // Write, then read the same register in the next data phase
  task automatic write_read(logic [11:0] address, logic [31:0] data, output logic [31:0] read_data,
                            output int write_waits);
    address_phase(address, 1'b1);
    wait_ready("write address phase");
    address_phase(address, 1'b0);
    hwdata <= #1ns data;
    wait_ready("write data phase");
    write_waits = last_wait_states;
    check_response(address);
    idle_phase();
    wait_ready("read data phase");
    check_response(address);
    read_data = hrdata;
  endtask

  // Read one register in every cycle until it changes
  task automatic watch(logic [11:0] address, logic [31:0] old_value, int limit,
                       output logic [31:0] data, output int waited, output longint seen_ps);
    address_phase(address, 1'b0);
    wait_ready("watch address phase");
    waited = 0;
    forever begin
      wait_ready("watch data phase");
      check_response(address);
      data = hrdata;
      seen_ps = longint'($realtime * 1000.0);
      if (data != old_value || waited >= limit) break;
      waited++;
    end
    idle_phase();
    wait_ready("watch data phase");
  endtask

  // Read and compare under a mask
  task automatic expect_read(logic [11:0] address, logic [31:0] expected, logic [31:0] mask = '1);
    logic [31:0] data;
    read(address, data);
    if (((data ^ expected) & mask) != 0)
      fail($sformatf("ahb: read %h gave %h, expected %h under mask %h", address, data, expected, mask));
  endtask

endmodule
