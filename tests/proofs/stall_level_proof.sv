// Proof that bit 1 of the core-side level of the transmit FIFO control does not change the stall: two copies of the
// unit, the design's and one that holds that bit at 1 in the comparison with the stall level, take the same inputs
// on both clocks from a reset of both domains onwards, and must agree on every output in every step.

module stall_level_proof (
  input logic       core_clk,
  input logic       core_rst_sync_n,
  input logic       tx_in_reset_core,
  input logic       lane_write,
  input logic       tx_clk,
  input logic       tx_rst_sync_n,
  input logic       core_in_reset_tx,
  input logic       tx_cfg_enable,
  input logic [3:0] fifo_head_marker
);

  logic       design_stall, held_stall;
  logic [3:0] design_write_ptr, held_write_ptr;
  logic [3:0] design_read_ptr, held_read_ptr;
  logic       design_send, held_send;
  logic       design_running, held_running;
  logic       design_underflow, held_underflow;

  xcode_tx_control u_design (
    .core_clk, .core_rst_sync_n, .tx_in_reset_core, .lane_write,
    .egress_stall (design_stall), .fifo_write_ptr (design_write_ptr),
    .tx_clk, .tx_rst_sync_n, .core_in_reset_tx, .tx_cfg_enable, .fifo_head_marker,
    .fifo_read_ptr (design_read_ptr), .fifo_read_send (design_send), .tx_running (design_running),
    .tx_underflow (design_underflow)
  );

  xcode_tx_control_held u_held (
    .core_clk, .core_rst_sync_n, .tx_in_reset_core, .lane_write,
    .egress_stall (held_stall), .fifo_write_ptr (held_write_ptr),
    .tx_clk, .tx_rst_sync_n, .core_in_reset_tx, .tx_cfg_enable, .fifo_head_marker,
    .fifo_read_ptr (held_read_ptr), .fifo_read_send (held_send), .tx_running (held_running),
    .tx_underflow (held_underflow)
  );

  // Both domains start in reset
  (* gclk *) logic global_clock;
  logic first = 1'b1;
  always_ff @(posedge global_clock) first <= 1'b0;

  always_comb begin
    if (first) assume (!core_rst_sync_n && !tx_rst_sync_n);
    if (!first) begin
      assert (design_stall == held_stall);
      assert (design_write_ptr == held_write_ptr);
      assert (design_read_ptr == held_read_ptr);
      assert (design_send == held_send);
      assert (design_running == held_running);
      assert (design_underflow == held_underflow);
    end
  end

endmodule
