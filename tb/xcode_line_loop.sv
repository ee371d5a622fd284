// OPU3 mapper and demapper loopback model

module xcode_line_loop
  import xcode_tb_pkg::*;
(
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic [255:0] line_out_data,
  input  logic         line_out_valid,
  input  logic         line_out_start,
  output logic         line_out_ready,
  output logic [255:0] line_in_data,
  output logic         line_in_valid,
  output logic         line_in_start,
  input  logic         line_in_ready,
  input  logic         line_in_resync
);

  timeunit 1ns;
  timeprecision 1ps;

  typedef struct packed {
    logic         start;
    logic [255:0] data;
  } word_t;

  // Controls
  bit  check_enable = 0;
  bit  random_inputs = 0;
  bit  hold_line_in = 0;
  int  ready_percent = 100;
  int  gap_percent = 0;
  int  inject_invalid = 0;
  int  inject_kind = 0;
  int  inject_error_block = 0;

  // Expected egress events
  int  expected_records = 0;
  int  expected_error_slots = 0;
  int  expected_align_losses = 0;
  int  resync_answers = 0;
  int  invalid_injected = 0;
  int  error_blocks_injected = 0;
  int  injected_taken = 0;
  longint injected_taken_ps = 0;
  longint words_looped = 0;
  longint words_delivered = 0;

  word_t          fifo [$];
  logic [2047:0]  bit_buffer = '0;
  int             buffered_bits = 0;
  int             block_bit = 0;
  int             pending_drop = 0;
  bit             pending_start = 0;
  bit             resync_answered = 0;
  longint         stream_bit = 0;
  longint         checked_until = 0;
  longint         injected_end_bit = -1;
  bit             word_holds_injected_end = 0;

  logic [2047:0]  expected_buffer = '0;
  int             expected_bits = 0;
  bit             egress_model_aligned = 0;
  bit             marker_pending = 0;
  int             marker_position = 0;

  // Arrival of the earliest bit of each expected beat, for the latency test
  bit             log_arrivals = 0;
  beat_arrival_t  beat_arrivals [$];
  longint         word_times [$];
  int             head_offset = 0;

  bit             previous_valid = 0;
  bit             previous_ready = 0;
  bit             previous_start = 0;
  logic [255:0]   previous_data = '0;
  int             reset_cycles = 0;

  // Forget the demapper state after random inputs
  function automatic void flush();
    fifo.delete();
    bit_buffer = '0;
    buffered_bits = 0;
    block_bit = 0;
    pending_drop = 0;
    pending_start = 0;
    resync_answered = 0;
    stream_bit = 0;
    checked_until = 0;
    injected_end_bit = -1;
    word_holds_injected_end = 0;
    egress_reset();
  endfunction

  // Egress forgets its alignment on a core reset
  function automatic void egress_reset();
    expected_bits = 0;
    egress_model_aligned = 0;
    marker_pending = 0;
    word_times.delete();
    head_offset = 0;
  endfunction

  // Expected egress beats from a block that egress decodes
  function automatic void expect_block(logic [1026:0] bits);
    decoded_t  decoded;
    tx_entry_t entry;

    decoded = decode_block(bits);
    if (decoded.invalid) begin
      expected_align_losses++;
      egress_model_aligned = 0;
      expected_bits = 0;
      marker_pending = 0;
      return;
    end

    if (decoded.record) begin
      expected_records++;
      marker_pending = 1;
      marker_position = int'(decoded.position);
      return;
    end

    for (int beat_index = 0; beat_index < 4; beat_index++) begin
      if (marker_pending && beat_index == marker_position) begin
        entry = '0;
        entry.marker = 1'b1;
        tx_expected.push_back(entry);
        if (log_arrivals) beat_arrivals.push_back('{0, 0, 1'b1});
      end
      entry = '0;
      for (int lane = 0; lane < 4; lane++)
        entry.blocks[lane] = expand_slot(decoded, 4*beat_index + lane);
      tx_expected.push_back(entry);
      if (log_arrivals) beat_arrivals.push_back('{earliest_arrival(decoded, beat_index), head_offset, 1'b0});
    end
    marker_pending = 0;
    expected_error_slots += $countones(decoded.error_slot);
    if (tx_expected.size() > 40000) void'(tx_expected.pop_front());
  endfunction

  function automatic longint earliest_arrival(decoded_t decoded, int beat_index);
    longint earliest;
    earliest = -1;
    for (int lane = 0; lane < 4; lane++) begin
      int slot;
      int first_bit;
      slot = 4*beat_index + lane;
      first_bit = head_offset + 1 + 513*(slot / 8) + 1 + 64*int'(decoded.slot_word[slot]);
      if (earliest < 0 || word_times[first_bit / 256] < earliest) earliest = word_times[first_bit / 256];
    end
    return earliest;
  endfunction

  // Follow what egress takes
  function automatic void deliver(logic [255:0] data, logic start);
    words_delivered++;
    if (start) begin
      expected_bits = 0;
      egress_model_aligned = 1;
      marker_pending = 0;
      word_times.delete();
      head_offset = 0;
    end
    if (!egress_model_aligned) return;
    expected_buffer[expected_bits +: 256] = data;
    expected_bits += 256;
    if (log_arrivals) word_times.push_back(longint'($realtime * 1000.0));
    while (expected_bits >= 1027 && egress_model_aligned) begin
      expect_block(expected_buffer[1026:0]);
      expected_buffer = expected_buffer >> 1027;
      if (expected_bits >= 1027) expected_bits -= 1027;
      if (log_arrivals) begin
        head_offset += 1027;
        while (head_offset >= 256) begin
          void'(word_times.pop_front());
          head_offset -= 256;
        end
      end
    end
  endfunction

  function automatic void drop_bits(int count);
    bit_buffer = bit_buffer >> count;
    buffered_bits -= count;
    block_bit = (block_bit + count) % 1027;
    stream_bit += count;
  endfunction

  // Make the next whole block invalid, of the kind asked for, or give it a control word of code 15
  function automatic void try_inject();
    int            offset;
    int            kind;
    longint        boundary;
    logic [1026:0] bits;
    logic [512:0]  half;
    bit            done;

    offset = (1027 - block_bit) % 1027;
    boundary = stream_bit + offset;
    if (buffered_bits < offset + 1027 || boundary < checked_until) return;
    checked_until = boundary + 1;
    bits = bit_buffer[offset +: 1027];
    done = 0;
    kind = inject_invalid > 0 ? inject_kind : 3;

    case (kind)
      0: if (bits[0]) begin
        bits[1026] = 1'b1;
        done = 1;
      end
      1: if (!bits[0]) begin
        half = bits[513:1];
        half[0] = 1'b1;
        for (int word = 0; word < 8; word++) half[1 + 64*word + 7] = 1'b0;
        bits[513:1] = half;
        done = 1;
      end
      2: if (!bits[0]) begin
        for (int half_index = 0; half_index < 2 && !done; half_index++) begin
          half = bits[1 + 513*half_index +: 513];
          if (half[0] && !half[1 + 7]) begin
            half[1 + 64 + 4 +: 3] = half[1 + 4 +: 3];
            bits[1 + 513*half_index +: 513] = half;
            done = 1;
          end
        end
      end
      default: if (!bits[0]) begin
        for (int half_index = 0; half_index < 2 && !done; half_index++) begin
          half = bits[1 + 513*half_index +: 513];
          if (half[0] && half[1 +: 4] != 4'hF) begin
            half[1 +: 4] = 4'hF;
            bits[1 + 513*half_index +: 513] = half;
            done = 1;
          end
        end
      end
    endcase

    if (done) begin
      bit_buffer[offset +: 1027] = bits;
      injected_end_bit = boundary + 1027;
      if (kind == 3) begin
        inject_error_block--;
        error_blocks_injected++;
      end else begin
        inject_invalid--;
        invalid_injected++;
      end
    end
  endfunction

  // Mapper, protocol check and demapper
  always @(posedge core_clk) begin
    bit          line_in_taken;
    logic [31:0] noise;

    // Check the line_out hold rule
    if (!core_rst_n) reset_cycles++;
    else reset_cycles = 0;
    if (check_enable && core_rst_n && previous_valid && !previous_ready) begin
      if (!line_out_valid)
        fail("line_out: valid fell before the word was taken");
      else if (line_out_data != previous_data || line_out_start != previous_start)
        fail("line_out: word changed before it was taken");
    end
    if (check_enable && reset_cycles > 2 && (line_out_valid || line_in_ready))
      fail($sformatf("line_out_valid %0b line_in_ready %0b in core reset cycle %0d",
                     line_out_valid, line_in_ready, reset_cycles));
    previous_valid = line_out_valid;
    previous_ready = line_out_ready;
    previous_start = line_out_start;
    previous_data  = line_out_data;

    // Take a word from ingress
    if (line_out_valid && line_out_ready && !random_inputs) begin
      fifo.push_back({line_out_start, line_out_data});
      words_looped++;
    end

    // Follow a word taken by egress
    line_in_taken = line_in_valid && line_in_ready;
    if (line_in_taken && !random_inputs) deliver(line_in_data, line_in_start);

    // Note the edge at which egress takes the last bit of a changed block
    if (line_in_taken && word_holds_injected_end) begin
      word_holds_injected_end = 0;
      injected_taken_ps = longint'($realtime * 1000.0);
      injected_taken++;
    end

    // Answer a resync at the next block boundary
    if (!line_in_resync) begin
      resync_answered = 0;
    end else if (!resync_answered && !random_inputs) begin
      resync_answered = 1;
      resync_answers++;
      pending_drop = (1027 - block_bit) % 1027;
      pending_start = 1;
    end

    // Refill the bit buffer from the loop
    while ((pending_drop > 0 || buffered_bits < (inject_invalid > 0 || inject_error_block > 0 ? 1536 : 256)) && fifo.size() > 0) begin
      word_t word;
      if (fifo[0].start && buffered_bits >= 256 && pending_drop == 0) break;
      word = fifo.pop_front();
      if (word.start) begin
        bit_buffer = '0;
        buffered_bits = 0;
        block_bit = 0;
        pending_drop = 0;
        pending_start = 1;
        stream_bit = 0;
        checked_until = 0;
        injected_end_bit = -1;
      end
      bit_buffer[buffered_bits +: 256] = word.data;
      buffered_bits += 256;
      if (pending_drop > 0) begin
        int count;
        count = pending_drop < buffered_bits ? pending_drop : buffered_bits;
        drop_bits(count);
        pending_drop -= count;
      end
    end
    if (inject_invalid > 0 || inject_error_block > 0) try_inject();

    // Offer the next word
    if (random_inputs) begin
      noise = random32();
      line_in_valid  <= #1ns noise[0];
      line_in_start  <= #1ns noise[1];
      line_in_data   <= #1ns {random64(), random64(), random64(), random64()};
      line_out_ready <= #1ns noise[2];
    end else begin
      if (!line_in_valid || line_in_taken) begin
        if (!hold_line_in && buffered_bits >= 256 && pending_drop == 0 && !random_percent(gap_percent)) begin
          line_in_valid <= #1ns 1'b1;
          line_in_data  <= #1ns bit_buffer[255:0];
          line_in_start <= #1ns pending_start;
          pending_start = 0;
          if (injected_end_bit > stream_bit && injected_end_bit <= stream_bit + 256) begin
            word_holds_injected_end = 1;
            injected_end_bit = -1;
          end
          drop_bits(256);
        end else begin
          line_in_valid <= #1ns 1'b0;
          line_in_start <= #1ns 1'b0;
        end
      end
      line_out_ready <= #1ns random_percent(ready_percent);
    end
  end

  initial begin
    line_in_valid  = 1'b0;
    line_in_start  = 1'b0;
    line_in_data   = '0;
    line_out_ready = 1'b0;
  end

endmodule
