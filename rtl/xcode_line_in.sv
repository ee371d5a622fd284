// Line input buffer

module xcode_line_in (
  input  logic         core_clk,
  input  logic         core_rst_sync_n,
  input  logic         scan_en,

  input  logic [255:0] line_in_data,
  input  logic         line_in_valid,
  input  logic         line_in_start,
  output logic         line_in_ready,

  output logic         egress_word_valid,
  output logic [255:0] egress_word_data,
  output logic         egress_word_start,
  output logic         egress_start_pending,
  input  logic         egress_word_take
);

  logic         ready_q;
  logic         head_valid_q;
  logic         head_start_q;
  logic [255:0] head_data_q;
  logic         skid_valid_q;
  logic         skid_start_q;
  logic [255:0] skid_data_q;

  logic arrive;
  logic head_free;
  logic head_load;
  logic skid_load;
  logic head_valid_next;
  logic skid_valid_next;

  // Decide where an arriving word goes
  assign arrive = line_in_valid && ready_q;
  assign head_free = !head_valid_q || egress_word_take;
  assign head_load = head_free && (skid_valid_q || arrive);
  assign skid_load = arrive && (skid_valid_q || !head_free);
  assign head_valid_next = head_load || !head_free;
  assign skid_valid_next = skid_load || (skid_valid_q && !head_free);

  // Track occupancy and drive ready from a register
  // The skid entry takes the word that arrives in the cycle after ready should have fallen.
  always_ff @(posedge core_clk or negedge core_rst_sync_n) begin
    if (!core_rst_sync_n) begin
      ready_q <= 1'b0;
      head_valid_q <= 1'b0;
      head_start_q <= 1'b0;
      skid_valid_q <= 1'b0;
      skid_start_q <= 1'b0;
    end else begin
      ready_q <= !skid_valid_next;
      head_valid_q <= head_valid_next;
      skid_valid_q <= skid_valid_next;
      if (head_load) begin
        head_start_q <= skid_valid_q ? skid_start_q : line_in_start;
      end
      if (skid_load) begin
        skid_start_q <= line_in_start;
      end
    end
  end

  // Load the head word
  logic head_clk;

  xcode_clock_gate u_head_gate (
    .clk         (core_clk),
    .enable      (head_load),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    head_data_q <= skid_valid_q ? skid_data_q : line_in_data;
  end

  // Load the skid word
  logic skid_clk;

  xcode_clock_gate u_skid_gate (
    .clk         (core_clk),
    .enable      (skid_load),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_data_q <= line_in_data;
  end

  assign line_in_ready = ready_q;
  assign egress_word_valid = head_valid_q;
  assign egress_word_data = head_data_q;
  assign egress_word_start = head_start_q;

  // Tell the gearbox of a start word that has arrived but is not yet taken
  assign egress_start_pending = (head_valid_q && head_start_q) || (skid_valid_q && skid_start_q) || (arrive && line_in_start);

endmodule
