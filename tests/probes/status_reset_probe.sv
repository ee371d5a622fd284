// STATUS in-reset flags after a core reset

module status_reset_probe;

`include "probe_bench.svh"

  localparam int EDGES = 12;

  int cases = 0;
  int reads = 0;
  int held_reads = 0;
  int last_edge_set = 0;
  int first_edge_clear = EDGES + 1;
  int mixed_edges = 0;
  int edge_reads [EDGES + 1];
  int edge_set [EDGES + 1];
  string last_set_input = "";

  // Take what each rising edge will see at the falling edge before it
  bit          edge_ready;
  logic [31:0] edge_data;

  always @(negedge core_clk) begin
    edge_ready = ahb_hreadyout;
    edge_data = ahb_hrdata;
  end

  // Release core_rst_n at offset_ns after a rising edge, then read STATUS with address phases from edge first_edge on
  // Edge n is the nth rising edge of core_clk after the release, and a read counts at the edge that ends its data
  // phase, where the master takes HRDATA.
  task automatic probe_case(int length, real offset_ns, int first_edge, int count);
    int  issued;
    int  ended;
    bit  address_driven;
    bit  data_phase;
    bit  ready;
    bit  in_reset;
    logic [31:0] data;
    string input_text;

    @(posedge core_clk);
    core_rst_n <= #1ns 1'b0;
    cycles(length);
    #(offset_ns);
    core_rst_n = 1'b1;

    issued = 0;
    ended = 0;
    address_driven = 0;
    data_phase = 0;
    if (first_edge == 1) begin
      ahb_hsel = 1'b1;
      ahb_haddr = REG_STATUS;
      ahb_htrans = 2'b10;
      ahb_hwrite = 1'b0;
      address_driven = 1;
    end

    for (int edge_index = 1; edge_index <= EDGES; edge_index++) begin
      @(posedge core_clk);
      ready = edge_ready;
      data = edge_data;

      if (ready) begin
        if (data_phase) begin
          in_reset = data[STATUS_RX_IN_RESET] || data[STATUS_TX_IN_RESET];
          input_text = $sformatf("reset %0d cycles, release %.2f ns after an edge, address phase from edge %0d, read %0d of %0d",
                                 length, offset_ns, first_edge, ended + 1, count);
          reads++;
          edge_reads[edge_index]++;
          if (in_reset) begin
            edge_set[edge_index]++;
            if (edge_index >= last_edge_set) begin
              last_edge_set = edge_index;
              last_set_input = input_text;
            end
          end else if (edge_index < first_edge_clear) begin
            first_edge_clear = edge_index;
          end
          if (data[STATUS_RX_IN_RESET] != data[STATUS_TX_IN_RESET])
            fail($sformatf("bits 7 and 8 differ (STATUS %h) at edge %0d, %s", data, edge_index, input_text));
          ended++;
          data_phase = 0;
        end
        if (address_driven) begin
          data_phase = 1;
          issued++;
          address_driven = 0;
        end
      end else if (data_phase) begin
        held_reads++;
      end

      // Drive the next address phase, or idle
      if (issued < count && edge_index + 1 >= first_edge) begin
        if (ready || !address_driven) begin
          ahb_hsel <= #1ns 1'b1;
          ahb_haddr <= #1ns REG_STATUS;
          ahb_htrans <= #1ns 2'b10;
          ahb_hwrite <= #1ns 1'b0;
          address_driven = 1;
        end
      end else if (!address_driven) begin
        ahb_hsel <= #1ns 1'b0;
        ahb_htrans <= #1ns 2'b00;
      end
    end
    if (ended != count)
      fail($sformatf("%0d of %0d reads ended within %0d edges (reset %0d, release %.2f ns, first edge %0d)",
                     ended, count, EDGES, length, offset_ns, first_edge));
    ahb_hsel <= #1ns 1'b0;
    ahb_htrans <= #1ns 2'b00;
    cases++;
  endtask

  initial begin
    int lengths [3] = '{8, 9, 20};
    real offsets [9] = '{0.05, 0.5, 1.0, 2.0, 3.0, 3.2, 4.5, 5.5, 6.2};

    $display("[%0t] status probe: receive and transmit resets released, clocks running", $time);
    reset_all();
    cycles(40);

    // Single reads with their address phase at each edge, and back-to-back reads from edge 1
    foreach (lengths[length_index])
      foreach (offsets[offset_index]) begin
        for (int first_edge = 1; first_edge <= 8; first_edge++)
          probe_case(lengths[length_index], offsets[offset_index], first_edge, 1);
        probe_case(lengths[length_index], offsets[offset_index], 1, 8);
      end

    $display("[%0t] status probe: %0d cases, %0d reads, %0d data-phase cycles held", $time, cases, reads, held_reads);
    for (int edge_index = 1; edge_index <= EDGES; edge_index++)
      if (edge_reads[edge_index] > 0)
        $display("[%0t] status probe: data phase ends at edge %0d: %0d reads, %0d with bit 7 or 8 set",
                 $time, edge_index, edge_reads[edge_index], edge_set[edge_index]);
    for (int edge_index = 1; edge_index <= EDGES; edge_index++)
      if (edge_set[edge_index] > 0 && edge_set[edge_index] != edge_reads[edge_index]) mixed_edges++;

    $display("FIGURE status_in_reset_last_edge %0d (latest core_clk rising edge after the release of core_rst_n, counted from 1, at which a STATUS read ends with bit 7 or 8 set; %0d cases, %0d reads; latest set: %s)",
             last_edge_set, cases, reads, last_set_input);
    $display("FIGURE status_in_reset_first_clear_edge %0d (earliest edge with both bits clear)", first_edge_clear);

    if (reads == 0 || last_edge_set == 0) fail("no read saw the flags set");
    if (first_edge_clear != last_edge_set + 1) fail("the flags do not clear at one edge in every case");
    if (mixed_edges > 0) fail($sformatf("%0d edges read both set and clear flags", mixed_edges));
    if (error_count == 0) $display("STATUS-RESET-PROBE PASS");
    else $display("STATUS-RESET-PROBE FAIL");
    $finish;
  end

  initial begin
    #2ms;
    fail("watchdog");
    $display("STATUS-RESET-PROBE FAIL");
    $finish;
  end

endmodule
