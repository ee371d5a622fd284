// AHB-Lite front end

module xcode_ahb_slave (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        core_rst_sync_n,

  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic [31:0] ahb_hrdata,

  output logic        select_load,
  output logic [9:0]  select_address,
  output logic        write_enable,
  output logic [31:0] write_data,
  input  logic [31:0] read_data
);

  logic data_phase_q;
  logic data_write_q;

  // Take NONSEQ and SEQ address phases
  assign select_load = ahb_hsel && ahb_hready && ahb_htrans[1];
  assign select_address = ahb_haddr[11:2];

  // Hold a data phase while the rest of the core is still in reset
  assign ahb_hreadyout = !(data_phase_q && !core_rst_sync_n);

  // Track the data phase
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      data_phase_q <= 1'b0;
      data_write_q <= 1'b0;
    end else if (ahb_hreadyout) begin
      data_phase_q <= select_load;
      data_write_q <= ahb_hwrite;
    end
  end

  // Write at the end of the data phase
  assign write_enable = data_phase_q && data_write_q && core_rst_sync_n;
  assign write_data = ahb_hwdata;

  assign ahb_hrdata = read_data;
  assign ahb_hresp = 1'b0;

endmodule
