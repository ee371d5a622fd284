// Probe bench

  timeunit 1ns;
  timeprecision 1ps;

  import xcode_tb_pkg::*;

  parameter int COMPACT_BLOCKS = 16;

  // Clocks
  // rx_clk and tx_clk run at 6.4 ns against 6.25 ns, so their phase to core_clk slips by 0.15 ns in every cycle.
  real core_period_ns = 6.25;
  real rx_period_ns = 6.4;
  real tx_period_ns = 6.4;
  real rx_phase_ns = 0.7;
  real tx_phase_ns = 2.3;

  logic core_clk = 1'b0;
  logic rx_clk = 1'b0;
  logic tx_clk = 1'b0;

  initial forever #(core_period_ns / 2.0) core_clk = ~core_clk;

  initial begin
    void'($value$plusargs("rx_phase_ns=%f", rx_phase_ns));
    #(rx_phase_ns);
    forever #(rx_period_ns / 2.0) rx_clk = ~rx_clk;
  end

  // Stretch one low phase of tx_clk by tx_shift_ns, only while the transmit lanes are idle
  real tx_shift_ns = 0.0;

  initial begin
    void'($value$plusargs("tx_phase_ns=%f", tx_phase_ns));
    #(tx_phase_ns);
    forever begin
      #(tx_period_ns / 2.0) tx_clk = ~tx_clk;
      if (!tx_clk && tx_shift_ns > 0.0) begin
        #(tx_shift_ns);
        tx_shift_ns = 0.0;
      end
    end
  end

  function automatic longint now_ps();
    return longint'($realtime * 1000.0);
  endfunction

  // Resets
  logic core_rst_n = 1'b1;
  logic rx_rst_n = 1'b1;
  logic tx_rst_n = 1'b1;

  // Ports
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
  logic             ahb_hsel = 1'b0;
  logic [11:0]      ahb_haddr = '0;
  logic [1:0]       ahb_htrans = 2'b00;
  logic             ahb_hwrite = 1'b0;
  logic [31:0]      ahb_hwdata = '0;
  logic             ahb_hreadyout;
  logic             ahb_hresp;
  logic [31:0]      ahb_hrdata;
  logic [15:0]      scan_out;

  xcode #(
    .COMPACT_BLOCKS (COMPACT_BLOCKS)
  ) dut (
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
    .ahb_hsize          (3'd2),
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

  task automatic cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  // Register access
  // The master samples HREADYOUT and HRDATA at the falling edge before the rising edge that ends a phase, which
  // is the value the rising edge takes, with no race against the registers that the same edge loads.
  logic [31:0] bus_data;

  task automatic bus_edge();
    bit ready;
    do begin
      @(negedge core_clk);
      ready = ahb_hreadyout;
      bus_data = ahb_hrdata;
      @(posedge core_clk);
    end while (!ready);
  endtask

  task automatic write_register(logic [11:0] address, logic [31:0] data);
    ahb_hsel <= #1ns 1'b1;
    ahb_haddr <= #1ns address;
    ahb_htrans <= #1ns 2'b10;
    ahb_hwrite <= #1ns 1'b1;
    bus_edge();
    ahb_hsel <= #1ns 1'b0;
    ahb_htrans <= #1ns 2'b00;
    ahb_hwrite <= #1ns 1'b0;
    ahb_hwdata <= #1ns data;
    bus_edge();
  endtask

  task automatic read_register(logic [11:0] address, output logic [31:0] data);
    ahb_hsel <= #1ns 1'b1;
    ahb_haddr <= #1ns address;
    ahb_htrans <= #1ns 2'b10;
    ahb_hwrite <= #1ns 1'b0;
    bus_edge();
    ahb_hsel <= #1ns 1'b0;
    ahb_htrans <= #1ns 2'b00;
    bus_edge();
    data = bus_data;
  endtask

  task automatic wait_status(int status_bit, bit value, int limit, string what);
    logic [31:0] status;
    int          waited;
    waited = 0;
    do begin
      read_register(REG_STATUS, status);
      waited += 2;
      if (status[status_bit] !== value) cycles(8);
      waited += 8;
    end while (status[status_bit] !== value && waited < limit);
    if (status[status_bit] !== value)
      fail($sformatf("%s: STATUS[%0d] not %0b after %0d cycles (STATUS %h)", what, status_bit, value, waited, status));
  endtask

  // Bring-up
  task automatic reset_all();
    core_rst_n <= #1ns 1'b0;
    rx_rst_n = 1'b0;
    tx_rst_n = 1'b0;
    cycles(12);
    rx_rst_n = 1'b1;
    tx_rst_n = 1'b1;
    cycles(4);
    core_rst_n <= #1ns 1'b1;
    cycles(4);
  endtask

  task automatic configure();
    write_register(REG_MARKER_PERIOD, period);
    write_register(REG_CONTROL, 32'h3);
    wait_status(STATUS_RX_CONFIG_PENDING, 1'b0, 400, "receive shadow load");
    wait_status(STATUS_TX_CONFIG_PENDING, 1'b0, 400, "transmit shadow load");
  endtask

  task automatic bring_up(bit wait_transmit);
    reset_all();
    configure();
    u_client.running = 1;
    wait_status(STATUS_INGRESS_ALIGNED, 1'b1, 6 * 1049, "ingress alignment");
    if (wait_transmit) begin
      wait_status(STATUS_EGRESS_ALIGNED, 1'b1, 2000, "egress alignment");
      wait_status(STATUS_TX_RUNNING, 1'b1, 3000, "transmit start");
    end
  endtask

  // Core reset on core_clk, as the AHB master's reset
  // The line loop forgets egress in the third cycle, when the line ports follow the core copy of the reset.
  task automatic core_reset(int length, real offset_ns = 1.0);
    core_rst_n <= #(offset_ns) 1'b0;
    cycles(3);
    u_loop.egress_reset();
    u_ingress.reset_seen();
    cycles(length - 3);
    core_rst_n <= #1ns 1'b1;
  endtask

  // Egress view of line_in
  // Each word is taken at the rising edge after the falling edge that sees line_in_valid and line_in_ready high.
  // Every data beat keeps the take times of the words that hold the first bit of its earliest slot word and the
  // last bit of its latest one.
  typedef struct {
    bit     marker;
    beat_t  blocks;
    longint earliest_ps;
    longint latest_ps;
    int     block_offset;
    int     beat_index;
  } egress_beat_t;

  egress_beat_t  egress_beats [$];
  longint        line_in_word_ps [int];
  logic [2047:0] line_in_bits = '0;
  int            line_in_held = 0;
  int            line_in_words = 0;
  int            line_in_blocks = 0;
  bit            line_in_aligned = 0;
  bit            line_in_marker_pending = 0;
  int            line_in_marker_position = 0;
  int            line_in_starts = 0;
  longint        line_in_start_ps = 0;
  int            line_in_records = 0;
  longint        line_in_record_ps = 0;
  int            line_in_invalid = 0;

  function automatic void egress_block(logic [1026:0] bits, int block);
    decoded_t     decoded;
    egress_beat_t entry;
    longint       base;

    base = 1027 * longint'(block);
    decoded = decode_block(bits);
    if (decoded.invalid) begin
      line_in_invalid++;
      line_in_aligned = 0;
      line_in_marker_pending = 0;
      return;
    end
    if (decoded.record) begin
      line_in_records++;
      line_in_record_ps = line_in_word_ps[int'((base + 1026) / 256)];
      line_in_marker_pending = 1;
      line_in_marker_position = int'(decoded.position);
      return;
    end

    for (int beat_index = 0; beat_index < 4; beat_index++) begin
      if (line_in_marker_pending && beat_index == line_in_marker_position) begin
        entry = '{1'b1, '0, line_in_record_ps, line_in_record_ps, int'(base % 256), beat_index};
        egress_beats.push_back(entry);
      end
      entry = '{1'b0, '0, -1, -1, int'(base % 256), beat_index};
      for (int lane = 0; lane < 4; lane++) begin
        int     slot;
        longint first_bit;
        longint first_ps;
        longint last_ps;
        slot = 4 * beat_index + lane;
        first_bit = base + 1 + 513 * (slot / 8) + 1 + 64 * int'(decoded.slot_word[slot]);
        first_ps = line_in_word_ps[int'(first_bit / 256)];
        last_ps = line_in_word_ps[int'((first_bit + 63) / 256)];
        entry.blocks[lane] = expand_slot(decoded, slot);
        if (entry.earliest_ps < 0 || first_ps < entry.earliest_ps) entry.earliest_ps = first_ps;
        if (last_ps > entry.latest_ps) entry.latest_ps = last_ps;
      end
      egress_beats.push_back(entry);
    end
    line_in_marker_pending = 0;
    while (egress_beats.size() > 4096) void'(egress_beats.pop_front());
  endfunction

  always @(negedge core_clk) begin
    longint taken_ps;
    if (core_rst_n && line_in_valid && line_in_ready) begin
      taken_ps = now_ps() + longint'(core_period_ns * 500.0);
      if (line_in_start) begin
        line_in_starts++;
        line_in_start_ps = taken_ps;
        line_in_aligned = 1;
        line_in_marker_pending = 0;
        line_in_held = 0;
        line_in_words = 0;
        line_in_blocks = 0;
        line_in_word_ps.delete();
      end
      if (line_in_aligned) begin
        line_in_word_ps[line_in_words] = taken_ps;
        if (line_in_word_ps.exists(line_in_words - 64)) line_in_word_ps.delete(line_in_words - 64);
        line_in_words++;
        line_in_bits[line_in_held +: 256] = line_in_data;
        line_in_held += 256;
        while (line_in_held >= 1027 && line_in_aligned) begin
          egress_block(line_in_bits[1026:0], line_in_blocks);
          line_in_bits = line_in_bits >> 1027;
          line_in_held -= 1027;
          line_in_blocks++;
        end
      end
    end
  end

  // Forget egress during a core reset
  always @(negedge core_clk) begin
    if (!core_rst_n) begin
      line_in_aligned = 0;
      line_in_marker_pending = 0;
    end
  end
