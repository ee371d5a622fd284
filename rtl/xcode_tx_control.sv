// Transmit FIFO control

module xcode_tx_control (
  input  logic       core_clk,
  input  logic       core_rst_sync_n,
  input  logic       tx_in_reset_core,
  input  logic       lane_write,
  output logic       egress_stall,
  output logic [3:0] fifo_write_ptr,

  input  logic       tx_clk,
  input  logic       tx_rst_sync_n,
  input  logic       core_in_reset_tx,
  input  logic       tx_cfg_enable,
  input  logic [3:0] fifo_head_marker,
  output logic [3:0] fifo_read_ptr,
  output logic       fifo_read_send,
  output logic       tx_running,
  output logic       tx_underflow
);

  localparam logic [4:0] STALL_LEVEL = 5'd12;
  localparam logic [4:0] START_LEVEL = 5'd8;

  function automatic logic [4:0] to_gray(input logic [4:0] value);
    to_gray = value ^ (value >> 1);
  endfunction

  function automatic logic [4:0] from_gray(input logic [4:0] gray);
    from_gray = gray;
    for (int i = 3; i >= 0; i--) begin
      from_gray[i] = from_gray[i + 1] ^ gray[i];
    end
  endfunction

  logic [4:0] write_ptr_q;
  logic [4:0] write_gray_q;
  logic [4:0] read_ptr_q;
  logic [4:0] read_gray_q;
  logic [4:0] read_gray_core;
  logic [4:0] write_gray_tx;

  // Cross the pointers in Gray code
  xcode_sync #(
    .WIDTH (5)
  ) u_read_ptr_sync (
    .clk      (core_clk),
    .rst_n    (core_rst_sync_n),
    .async_in (read_gray_q),
    .sync_out (read_gray_core)
  );

  xcode_sync #(
    .WIDTH (5)
  ) u_write_ptr_sync (
    .clk      (tx_clk),
    .rst_n    (tx_rst_sync_n),
    .async_in (write_gray_q),
    .sync_out (write_gray_tx)
  );

  // Advance the write pointer, at 0 while the transmit side is in reset
  logic [4:0] write_ptr_next;
  logic [4:0] core_level;
  logic       stall_q;

  assign write_ptr_next = tx_in_reset_core ? 5'd0 : write_ptr_q + 5'(lane_write);
  assign core_level = write_ptr_next - from_gray(read_gray_core);

  always_ff @(posedge core_clk or negedge core_rst_sync_n) begin
    if (!core_rst_sync_n) begin
      write_ptr_q <= '0;
      write_gray_q <= '0;
      stall_q <= 1'b0;
    end else begin
      write_ptr_q <= write_ptr_next;
      write_gray_q <= to_gray(write_ptr_next);
      stall_q <= !tx_in_reset_core && core_level >= STALL_LEVEL;
    end
  end

  // Choose what the transmit side does with the head entries
  typedef enum logic [1:0] {
    SEEK_MARKER = 2'b00,
    FILL        = 2'b01,
    RUN         = 2'b10
  } tx_state_t;

  tx_state_t  state_q;
  tx_state_t  state_next;
  logic [4:0] tx_level;
  logic       head_ready;
  logic       heads_marker;
  logic       send;
  logic       discard;
  logic       underflow;

  assign tx_level = from_gray(write_gray_tx) - read_ptr_q;
  assign head_ready = tx_level != 5'd0;
  assign heads_marker = &fifo_head_marker;

  always_comb begin
    state_next = state_q;
    send = 1'b0;
    discard = 1'b0;
    underflow = 1'b0;
    if (core_in_reset_tx) begin
      state_next = SEEK_MARKER;
    end else if (!tx_cfg_enable) begin
      state_next = SEEK_MARKER;
      discard = head_ready;
    end else begin
      case (state_q)
        SEEK_MARKER: begin
          if (head_ready && heads_marker) begin
            state_next = FILL;
          end else begin
            discard = head_ready;
          end
        end
        FILL: begin
          if (tx_level >= START_LEVEL) begin
            state_next = RUN;
          end
        end
        default: begin
          if (head_ready) begin
            send = 1'b1;
          end else begin
            underflow = 1'b1;
            state_next = SEEK_MARKER;
          end
        end
      endcase
    end
  end

  // Advance the read pointer, at 0 while the core is in reset
  logic [4:0] read_ptr_next;
  logic       underflow_q;

  assign read_ptr_next = core_in_reset_tx ? 5'd0 : read_ptr_q + 5'(send || discard);

  always_ff @(posedge tx_clk or negedge tx_rst_sync_n) begin
    if (!tx_rst_sync_n) begin
      state_q <= SEEK_MARKER;
      read_ptr_q <= '0;
      read_gray_q <= '0;
      underflow_q <= 1'b0;
    end else begin
      state_q <= state_next;
      read_ptr_q <= read_ptr_next;
      read_gray_q <= to_gray(read_ptr_next);
      underflow_q <= underflow;
    end
  end

  assign egress_stall = stall_q;
  assign fifo_write_ptr = write_ptr_q[3:0];
  assign fifo_read_ptr = read_ptr_q[3:0];
  assign fifo_read_send = send;
  assign tx_running = state_q[1];
  assign tx_underflow = underflow_q;

endmodule
