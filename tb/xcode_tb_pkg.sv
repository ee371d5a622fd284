// xcode testbench package

package xcode_tb_pkg;

  typedef logic [65:0]       block_t;
  typedef logic [3:0][65:0]  beat_t;

  typedef struct packed {
    logic              record;
    logic              invalid;
    logic [7:0]        lane_map;
    logic [1:0]        position;
    logic [15:0]       error_slot;
    logic [15:0][2:0]  slot_word;
    logic [15:0][65:0] slots;
  } decoded_t;

  typedef struct packed {
    logic  marker;
    beat_t blocks;
  } tx_entry_t;

  typedef struct packed {
    longint time_ps;
    int     offset;
    logic   has_marker;
    int     position;
    int     stream;
  } block_event_t;

  typedef struct packed {
    longint time_ps;
    int     offset;
    logic   marker;
  } beat_arrival_t;

  localparam logic [7:0] BLOCK_TYPES [15] = '{
    8'h1E, 8'h2D, 8'h33, 8'h66, 8'h55, 8'h78, 8'h4B, 8'h87,
    8'h99, 8'hAA, 8'hB4, 8'hCC, 8'hD2, 8'hE1, 8'hFF
  };

  localparam logic [23:0] MARKER_FIELDS [4] = '{
    24'h477690, 24'hE6C4F0, 24'h9B65C5, 24'h3D79A2
  };

  // Register map
  localparam logic [11:0] REG_ID               = 12'h000;
  localparam logic [11:0] REG_CONTROL          = 12'h004;
  localparam logic [11:0] REG_MARKER_PERIOD    = 12'h008;
  localparam logic [11:0] REG_DESKEW_MAX       = 12'h00C;
  localparam logic [11:0] REG_STATUS           = 12'h010;
  localparam logic [11:0] REG_INGRESS_LANE_MAP = 12'h014;
  localparam logic [11:0] REG_EGRESS_LANE_MAP  = 12'h018;
  localparam logic [11:0] REG_RX_ACTIVE_CONFIG = 12'h01C;
  localparam logic [11:0] REG_RX_ERRORS_LANE0  = 12'h020;
  localparam logic [11:0] REG_RX_LOCK_LOSSES   = 12'h030;
  localparam logic [11:0] REG_INGRESS_EVENTS   = 12'h040;
  localparam logic [11:0] REG_INGRESS_RECORDS  = 12'h044;
  localparam logic [11:0] REG_EGRESS_EVENTS    = 12'h048;
  localparam logic [11:0] REG_EGRESS_RECORDS   = 12'h04C;
  localparam logic [11:0] REG_TX_UNDERFLOWS    = 12'h050;
  localparam logic [11:0] REG_ALARMS           = 12'h054;

  localparam logic [31:0] ID_VALUE = 32'h7843_0101;

  localparam int ALARM_INGRESS_ALIGNMENT = 0;
  localparam int ALARM_EGRESS_ALIGNMENT  = 1;
  localparam int ALARM_DESKEW_PARITY     = 2;
  localparam int ALARM_ERROR_BLOCK       = 3;

  localparam int STATUS_INGRESS_ALIGNED    = 4;
  localparam int STATUS_EGRESS_ALIGNED     = 5;
  localparam int STATUS_TX_RUNNING         = 6;
  localparam int STATUS_RX_IN_RESET        = 7;
  localparam int STATUS_TX_IN_RESET        = 8;
  localparam int STATUS_RX_SNAPSHOT_STALE  = 9;
  localparam int STATUS_TX_SNAPSHOT_STALE  = 10;
  localparam int STATUS_RX_CONFIG_PENDING  = 11;
  localparam int STATUS_TX_CONFIG_PENDING  = 12;

  // Error reporting
  int unsigned error_count = 0;
  int unsigned error_print_limit = 40;

  function automatic void fail(string message);
    error_count++;
    if (error_count <= error_print_limit)
      $display("[%0t] ERROR: %s", $time, message);
    if (error_count == error_print_limit)
      $display("[%0t] ERROR: further errors are counted but not printed", $time);
  endfunction

  // Random numbers, reproducible from +seed
  longint unsigned random_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic void random_seed(int unsigned seed);
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ {32'h5851_F42D, seed};
    repeat (4) void'(random32());
  endfunction

  function automatic logic [31:0] random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[63:32];
  endfunction

  function automatic logic [63:0] random64();
    return {random32(), random32()};
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random32() % (high - low + 1));
  endfunction

  function automatic bit random_percent(int percent);
    return (random32() % 100) < percent;
  endfunction

  // Client configuration, shared by the source and the checkers
  int period = 1024;
  int lane_of_physical [4] = '{0, 1, 2, 3};
  int skew_of_physical [4] = '{0, 0, 0, 0};

  // Client history of unscrambled data beats, indexed by beat number
  localparam int HISTORY = 8192;
  beat_t history [HISTORY];
  longint history_newest = -1;

  // Payload changes on the way to line_out, keyed by 4 * beat + logical lane
  typedef struct packed {
    logic        control;
    logic [63:0] flip;
  } slot_change_t;

  slot_change_t slot_changes [longint];

  // Beats expected on the transmit lanes
  tx_entry_t tx_expected [$];

  // Block types

  function automatic int type_code(logic [7:0] block_type);
    for (int code = 0; code < 15; code++)
      if (BLOCK_TYPES[code] == block_type) return code;
    return 15;
  endfunction

  function automatic bit is_marker_beat(longint beat);
    return (beat % period) == 0;
  endfunction

  // Client block as ingress receives it
  function automatic block_t received_block(longint beat, int lane);
    block_t       block;
    slot_change_t change;
    block = history[beat % HISTORY][lane];
    if (slot_changes.exists(4 * beat + lane)) begin
      change = slot_changes[4 * beat + lane];
      if (change.control) block[1:0] = 2'b01;
      block[65:2] ^= change.flip;
    end
    return block;
  endfunction

  // Ingress view of a client block, with code 15 flagged and kept to bits 63:8
  function automatic logic [66:0] transcode(block_t block);
    if (block[1:0] == 2'b10) return {1'b0, block};
    if (block[1:0] == 2'b01 && type_code(block[9:2]) != 15) return {1'b0, block};
    return {1'b1, block[65:10], 8'h00, 2'b01};
  endfunction

  function automatic block_t error_block();
    block_t block;
    block[1:0] = 2'b01;
    block[9:2] = 8'h1E;
    for (int i = 0; i < 8; i++) block[10 + 7*i +: 7] = 7'h1E;
    return block;
  endfunction

  // Markers and BIP

  function automatic block_t marker_block(int lane, logic [7:0] bip3);
    logic [23:0] fields = MARKER_FIELDS[lane];
    return {~bip3, ~fields, bip3, fields, 2'b01};
  endfunction

  function automatic bit marker_matches(block_t block, int lane);
    logic [23:0] fields = MARKER_FIELDS[lane];
    return block[1:0] == 2'b01 && block[25:2] == fields && block[57:34] == ~fields;
  endfunction

  function automatic int marker_lane(block_t block);
    for (int lane = 0; lane < 4; lane++)
      if (marker_matches(block, lane)) return lane;
    return -1;
  endfunction

  function automatic logic [7:0] bip_update(logic [7:0] bip, block_t block);
    logic [7:0] result = bip;
    for (int byte_index = 0; byte_index < 8; byte_index++)
      result ^= block[2 + 8*byte_index +: 8];
    result[3] ^= block[0];
    result[4] ^= block[1];
    return result;
  endfunction

  // Scrambler of Clause 49, with state[k] the scrambled bit k+1 places back

  function automatic logic [63:0] scramble(logic [63:0] payload, ref logic [57:0] state);
    logic [63:0] result;
    for (int i = 0; i < 64; i++) begin
      result[i] = payload[i] ^ state[38] ^ state[57];
      state = {state[56:0], result[i]};
    end
    return result;
  endfunction

  function automatic logic [63:0] descramble(logic [63:0] payload, ref logic [57:0] state);
    logic [63:0] result;
    for (int i = 0; i < 64; i++) begin
      result[i] = payload[i] ^ state[38] ^ state[57];
      state = {state[56:0], payload[i]};
    end
    return result;
  endfunction

  // 1027-bit block decoder

  function automatic decoded_t decode_block(logic [1026:0] bits);
    decoded_t decoded = '0;

    if (bits[0]) begin
      decoded.record   = 1'b1;
      decoded.lane_map = bits[8:1];
      decoded.position = bits[10:9];
      decoded.invalid  = |bits[1026:11];
      return decoded;
    end

    for (int half_index = 0; half_index < 2; half_index++) begin
      logic [512:0] half;
      logic [7:0]   taken;
      int           words_used;
      int           last_slot;
      bit           found_last;

      half       = bits[1 + 513*half_index +: 513];
      taken      = '0;
      words_used = 0;
      last_slot  = -1;
      found_last = 0;

      // Plain data half
      if (!half[0]) begin
        for (int word = 0; word < 8; word++) begin
          decoded.slots[8*half_index + word] = {half[1 + 64*word +: 64], 2'b10};
          decoded.slot_word[8*half_index + word] = 3'(word);
        end
        continue;
      end

      // Control words first, up to the last-control flag
      for (int word = 0; word < 8 && !found_last; word++) begin
        logic [63:0] content;
        int slot;
        int code;
        content = half[1 + 64*word +: 64];
        slot = int'(content[6:4]);
        code = int'(content[3:0]);
        if (slot <= last_slot) decoded.invalid = 1'b1;
        last_slot = slot;
        taken[slot] = 1'b1;
        decoded.slot_word[8*half_index + slot] = 3'(word);
        if (code == 15) begin
          decoded.error_slot[8*half_index + slot] = 1'b1;
          decoded.slots[8*half_index + slot] = {content[63:8], 8'h00, 2'b01};
        end else begin
          decoded.slots[8*half_index + slot] = {content[63:8], BLOCK_TYPES[code], 2'b01};
        end
        words_used = word + 1;
        found_last = content[7];
      end
      if (!found_last) decoded.invalid = 1'b1;

      // Data payloads fill the remaining slots in order
      for (int slot = 0; slot < 8; slot++) begin
        if (!taken[slot] && words_used < 8) begin
          decoded.slots[8*half_index + slot] = {half[1 + 64*words_used +: 64], 2'b10};
          decoded.slot_word[8*half_index + slot] = 3'(words_used);
          words_used++;
        end
      end
    end
    return decoded;
  endfunction

  // Egress expansion of a decoded slot
  function automatic block_t expand_slot(decoded_t decoded, int slot);
    if (decoded.error_slot[slot]) return error_block();
    return decoded.slots[slot];
  endfunction

endpackage
