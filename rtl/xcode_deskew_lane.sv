// Deskew buffer of one lane

module xcode_deskew_lane (
  input  logic        rx_clk,
  input  logic        rx_rst_sync_n,
  input  logic        core_clk,
  input  logic        core_rst_sync_n,
  input  logic        scan_en,
  input  logic        core_in_reset_rx,
  input  logic        rx_in_reset_core,
  input  logic        rx_write_valid,
  input  logic [65:0] rx_write_block,
  input  logic        rx_write_marker,
  input  logic        rx_locked,
  input  logic        ingress_hold,
  input  logic        read_request,
  input  logic        read_rewind,
  input  logic        read_drop,
  output logic [8:0]  read_entries,
  output logic        read_gap,
  output logic [65:0] capture_block,
  output logic        capture_marker,
  output logic        capture_gap,
  output logic        capture_side_ok,
  output logic [8:0]  capture_parity
);

  function automatic logic [8:0] to_gray(input logic [8:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [8:0] from_gray(input logic [8:0] value);
    logic [8:0] result;
    result[8] = value[8];
    for (int i = 7; i >= 0; i--) begin
      result[i] = result[i+1] ^ value[i];
    end
    return result;
  endfunction

  logic [8:0]  write_ptr_q;
  logic [8:0]  write_gray_q;
  logic [8:0]  write_ptr_next;
  logic        write_enable;
  logic        armed_q;
  logic        full_q;
  logic        stop_q;
  logic        stop_next;
  logic        gap_step;
  logic [1:0]  gap_gray_q;
  logic [8:0]  gap_addr_rx_q;
  logic [8:0]  release_gray_rx;
  logic [8:0]  release_ptr_rx_q;
  logic [8:0]  write_parity;
  logic [15:0] write_side;

  logic [8:0]  write_gray_core;
  logic [8:0]  write_ptr_core_q;
  logic [8:0]  write_ptr_old_q;
  logic [1:0]  gap_gray_core;
  logic [1:0]  gap_seen_q;
  logic        gap_close;
  logic        gap_open;
  logic        gap_pending_q;
  logic [8:0]  gap_addr_q;
  logic        gap_ahead;
  logic [8:0]  drop_target_q;
  logic [8:0]  read_ptr_q;
  logic [8:0]  read_ptr_next;
  logic [8:0]  release_ptr_q;
  logic [8:0]  release_gray_q;
  logic [8:0]  release_lead;
  logic [8:0]  release_next;
  logic [8:0]  entries_q;
  logic [8:0]  entries_next;
  logic        pending_q;
  logic [8:0]  pending_addr_q;
  logic [8:0]  capture_addr_q;
  logic        capture_enable;
  logic        capture_clk;

  logic [31:0] low_data;
  logic [31:0] high_data;
  logic [15:0] side_data;
  logic [31:0] low_q;
  logic [31:0] high_q;
  logic [12:0] side_q;

  // Write only from a marker on, and never into a full buffer
  assign write_enable   = rx_write_valid & ~full_q & ~core_in_reset_rx & (armed_q | rx_write_marker);
  assign write_ptr_next = write_ptr_q + {8'd0, write_enable};

  // Stop writing at a block that an armed lane loses
  // A block that finds the buffer full, or a lost lock, stops the writes until the lane's next marker, so the lane returns with whole periods. That marker is stored with a gap flag, so the read side learns of every gap. A cycle without a block is no stop.
  assign stop_next = (stop_q | (armed_q & (rx_write_valid | ~rx_locked))) & ~write_enable;
  assign gap_step  = stop_next ^ stop_q;

  // Step the write pointer
  always_ff @(posedge rx_clk or negedge rx_rst_sync_n) begin
    if (!rx_rst_sync_n) begin
      write_ptr_q  <= '0;
      write_gray_q <= '0;
      armed_q      <= 1'b0;
      full_q       <= 1'b0;
      stop_q       <= 1'b0;
      gap_gray_q   <= '0;
    end else if (core_in_reset_rx) begin
      write_ptr_q  <= '0;
      write_gray_q <= '0;
      armed_q      <= 1'b0;
      full_q       <= 1'b0;
      stop_q       <= 1'b0;
      gap_gray_q   <= '0;
    end else begin
      write_ptr_q  <= write_ptr_next;
      write_gray_q <= to_gray(write_ptr_next);
      armed_q      <= write_enable | (armed_q & ~stop_next);
      full_q       <= (write_ptr_next[7:0] == release_ptr_rx_q[7:0]) & (write_ptr_next[8] != release_ptr_rx_q[8]);
      stop_q       <= stop_next;

      // Count each opening and closing of a stop, in Gray code
      if (gap_step) begin
        gap_gray_q <= {gap_gray_q[0], ~gap_gray_q[1]};
      end
    end
  end

  // Hold the address of the newest entry after a gap
  // The core samples it once the synchronized gap count shows the stop closed, and it stays for at least a marker period.
  always_ff @(posedge rx_clk) begin
    if (stop_q && write_enable) begin
      gap_addr_rx_q <= write_ptr_q;
    end
  end

  // Bring the release pointer into rx_clk
  xcode_sync #(
    .WIDTH (9)
  ) u_release_sync (
    .clk      (rx_clk),
    .rst_n    (rx_rst_sync_n),
    .async_in (release_gray_q),
    .sync_out (release_gray_rx)
  );

  always_ff @(posedge rx_clk or negedge rx_rst_sync_n) begin
    if (!rx_rst_sync_n) begin
      release_ptr_rx_q <= '0;
    end else begin
      release_ptr_rx_q <= from_gray(release_gray_rx);
    end
  end

  // Generate even parity per byte and for the side bits
  always_comb begin
    for (int j = 0; j < 8; j++) begin
      write_parity[j] = ^rx_write_block[2+8*j +: 8];
    end
    write_parity[8] = ^{stop_q, rx_write_marker, rx_write_block[1:0]};
  end

  assign write_side = {3'd0, stop_q, write_parity, rx_write_marker, rx_write_block[1:0]};

  // Deskew memories
  xcode_sram_2p_256x32 u_sram_low (
    .write_clk     (rx_clk),
    .write_enable  (write_enable),
    .write_address (write_ptr_q[7:0]),
    .write_data    (rx_write_block[33:2]),
    .read_clk      (core_clk),
    .read_enable   (read_request),
    .read_address  (read_ptr_q[7:0]),
    .read_data     (low_data)
  );

  xcode_sram_2p_256x32 u_sram_high (
    .write_clk     (rx_clk),
    .write_enable  (write_enable),
    .write_address (write_ptr_q[7:0]),
    .write_data    (rx_write_block[65:34]),
    .read_clk      (core_clk),
    .read_enable   (read_request),
    .read_address  (read_ptr_q[7:0]),
    .read_data     (high_data)
  );

  xcode_sram_2p_256x16 u_sram_side (
    .write_clk     (rx_clk),
    .write_enable  (write_enable),
    .write_address (write_ptr_q[7:0]),
    .write_data    (write_side),
    .read_clk      (core_clk),
    .read_enable   (read_request),
    .read_address  (read_ptr_q[7:0]),
    .read_data     (side_data)
  );

  // Bring the write pointer into core_clk
  xcode_sync #(
    .WIDTH (9)
  ) u_write_sync (
    .clk      (core_clk),
    .rst_n    (core_rst_sync_n),
    .async_in (write_gray_q),
    .sync_out (write_gray_core)
  );

  // Bring the gap count into core_clk
  xcode_sync #(
    .WIDTH (2)
  ) u_gap_sync (
    .clk      (core_clk),
    .rst_n    (core_rst_sync_n),
    .async_in (gap_gray_q),
    .sync_out (gap_gray_core)
  );

  // Find a gap entry ahead of the read pointer, or a stop still open
  // Only the newest gap entry is held, until the release pointer reaches it, since an older one lies ahead of the read pointer only together with the newest.
  assign gap_close = (gap_gray_core != gap_seen_q) & ~^gap_gray_core;
  assign gap_open  = ^gap_seen_q;
  assign gap_ahead = gap_pending_q & (gap_addr_q != read_ptr_q);
  assign read_gap  = gap_open | gap_ahead;

  always_ff @(posedge core_clk) begin
    if (gap_close) begin
      gap_addr_q <= gap_addr_rx_q;
    end
  end

  // Step the read pointer, return it to a marker, or drop the blocks up to the next marker
  always_comb begin
    if (read_rewind) begin
      read_ptr_next = capture_addr_q;
    end else if (read_drop) begin
      read_ptr_next = drop_target_q;
    end else begin
      read_ptr_next = read_ptr_q + {8'd0, read_request};
    end
  end

  // Count the entries left after this cycle's read
  always_comb begin
    if (read_rewind) begin
      entries_next = write_ptr_core_q - capture_addr_q;
    end else if (read_drop) begin
      entries_next = write_ptr_core_q - drop_target_q;
    end else if (read_request) begin
      entries_next = write_ptr_core_q + ~read_ptr_q;
    end else begin
      entries_next = write_ptr_core_q - read_ptr_q;
    end
  end

  // Advance the release pointer one step at a time
  // A rewind returns the read pointer up to two entries, so the pointer that crosses to rx_clk stays two entries behind it and moves one step a cycle. The writer then never overwrites a marker that the read side may return to, and the Gray code changes one bit at a time.
  // A drop moves the read pointer up to a whole buffer ahead, which the release pointer follows at the same pace.
  assign release_lead = read_ptr_q - release_ptr_q;
  assign release_next = release_ptr_q + {8'd0, release_lead[8] | (release_lead[7:0] > 8'd2)};

  // Register the pointers, the drop target and the gap state
  // A drop aims at the newest gap entry ahead of the read pointer, or else at the write pointer, taken two cycles older than the gap state so that a gap entry that it already counts is known, whichever synchronizer resolves first.
  always_ff @(posedge core_clk or negedge core_rst_sync_n) begin
    if (!core_rst_sync_n) begin
      write_ptr_core_q <= '0;
      write_ptr_old_q  <= '0;
      drop_target_q    <= '0;
      read_ptr_q       <= '0;
      release_ptr_q    <= '0;
      release_gray_q   <= '0;
      entries_q        <= '0;
      gap_seen_q       <= '0;
      gap_pending_q    <= 1'b0;
    end else if (rx_in_reset_core) begin
      write_ptr_core_q <= from_gray(write_gray_core);
      write_ptr_old_q  <= '0;
      drop_target_q    <= '0;
      read_ptr_q       <= '0;
      release_ptr_q    <= '0;
      release_gray_q   <= '0;
      entries_q        <= '0;
      gap_seen_q       <= gap_gray_core;
      gap_pending_q    <= 1'b0;
    end else begin
      write_ptr_core_q <= from_gray(write_gray_core);
      write_ptr_old_q  <= write_ptr_core_q;
      drop_target_q    <= gap_ahead ? gap_addr_q : write_ptr_old_q;
      read_ptr_q       <= read_ptr_next;
      release_ptr_q    <= release_next;
      release_gray_q   <= to_gray(release_next);
      entries_q        <= entries_next;
      gap_seen_q       <= gap_gray_core;
      gap_pending_q    <= gap_close | (gap_pending_q & (gap_addr_q != release_ptr_q));
    end
  end

  // Track the read in flight and its address
  always_ff @(posedge core_clk or negedge core_rst_sync_n) begin
    if (!core_rst_sync_n) begin
      pending_q <= 1'b0;
    end else if (!ingress_hold) begin
      pending_q <= read_request;
    end
  end

  assign capture_enable = pending_q & ~ingress_hold;

  always_ff @(posedge core_clk) begin
    if (read_request) begin
      pending_addr_q <= read_ptr_q;
    end
    if (capture_enable) begin
      capture_addr_q <= pending_addr_q;
    end
  end

  // Capture the read data at the memory pins
  xcode_clock_gate u_capture_gate (
    .clk         (core_clk),
    .enable      (capture_enable),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    low_q  <= low_data;
    high_q <= high_data;
    side_q <= side_data[12:0];
  end

  assign read_entries   = entries_q;
  assign capture_block  = {high_q, low_q, side_q[1:0]};
  assign capture_marker = side_q[2];
  assign capture_gap    = side_q[12];

  // Take the gap flag back out of the side parity, which covers it in the memory
  assign capture_parity = {side_q[11] ^ side_q[12], side_q[10:3]};

  // Check the sync header and flags against their parity bit
  assign capture_side_ok = ~^{side_q[12:11], side_q[2:0]};

endmodule
