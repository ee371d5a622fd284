// xcode top level

module xcode #(
  parameter int COMPACT_BLOCKS = 16
) (
  input  logic         core_clk,
  input  logic         rx_clk,
  input  logic         tx_clk,
  input  logic         core_rst_n,
  input  logic         rx_rst_n,
  input  logic         tx_rst_n,

  input  logic [65:0]  pcs_rx_lane0_block,
  input  logic [65:0]  pcs_rx_lane1_block,
  input  logic [65:0]  pcs_rx_lane2_block,
  input  logic [65:0]  pcs_rx_lane3_block,
  input  logic         pcs_rx_lane0_valid,
  input  logic         pcs_rx_lane1_valid,
  input  logic         pcs_rx_lane2_valid,
  input  logic         pcs_rx_lane3_valid,

  output logic [65:0]  pcs_tx_lane0_block,
  output logic [65:0]  pcs_tx_lane1_block,
  output logic [65:0]  pcs_tx_lane2_block,
  output logic [65:0]  pcs_tx_lane3_block,
  output logic         pcs_tx_lane0_valid,
  output logic         pcs_tx_lane1_valid,
  output logic         pcs_tx_lane2_valid,
  output logic         pcs_tx_lane3_valid,

  output logic [255:0] line_out_data,
  output logic         line_out_valid,
  output logic         line_out_start,
  input  logic         line_out_ready,

  input  logic [255:0] line_in_data,
  input  logic         line_in_valid,
  input  logic         line_in_start,
  output logic         line_in_ready,
  output logic         line_in_resync,

  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,
  output logic [31:0]  ahb_hrdata,

  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // Reset synchronizers and in-reset flags
  logic core_rst_sync_n;
  logic rx_rst_sync_n;
  logic tx_rst_sync_n;
  logic core_in_reset;
  logic rx_in_reset;
  logic tx_in_reset;
  logic core_in_reset_rx;
  logic core_in_reset_tx;
  logic rx_in_reset_core;
  logic tx_in_reset_core;

  xcode_reset_sync u_core_reset (
    .clk         (core_clk),
    .async_rst_n (core_rst_n),
    .scan_mode   (scan_mode),
    .sync_rst_n  (core_rst_sync_n)
  );

  xcode_reset_sync u_rx_reset (
    .clk         (rx_clk),
    .async_rst_n (rx_rst_n),
    .scan_mode   (scan_mode),
    .sync_rst_n  (rx_rst_sync_n)
  );

  xcode_reset_sync u_tx_reset (
    .clk         (tx_clk),
    .async_rst_n (tx_rst_n),
    .scan_mode   (scan_mode),
    .sync_rst_n  (tx_rst_sync_n)
  );

  assign core_in_reset = !core_rst_sync_n;
  assign rx_in_reset = !rx_rst_sync_n;
  assign tx_in_reset = !tx_rst_sync_n;

  // Give each core unit its own reset stage
  // The retimed reset reaches about 20,000 flops, so one more stage beside each unit keeps its recovery paths short.
  logic reset_n_deskew_lane0;
  logic reset_n_deskew_lane1;
  logic reset_n_deskew_lane2;
  logic reset_n_deskew_lane3;
  logic reset_n_deskew_read;
  logic reset_n_crossbar;
  logic reset_n_marker_remove;
  logic reset_n_descrambler;
  logic reset_n_assembly;
  logic reset_n_compact;
  logic reset_n_ingress_gearbox;
  logic reset_n_line_in;
  logic reset_n_egress_gearbox;
  logic reset_n_expand;
  logic reset_n_scrambler;
  logic reset_n_marker_insert;
  logic reset_n_tx_control;

  xcode_reset_stage u_reset_deskew_lane0 (
    .clk         (core_clk),
    .rst_n       (core_rst_sync_n),
    .scan_mode   (scan_mode),
    .stage_rst_n (reset_n_deskew_lane0)
  );

  xcode_reset_stage u_reset_deskew_lane1 (
    .clk         (core_clk),
    .rst_n       (core_rst_sync_n),
    .scan_mode   (scan_mode),
    .stage_rst_n (reset_n_deskew_lane1)
  );

  xcode_reset_stage u_reset_deskew_lane2 (
    .clk         (core_clk),
    .rst_n       (core_rst_sync_n),
    .scan_mode   (scan_mode),
    .stage_rst_n (reset_n_deskew_lane2)
  );

  xcode_reset_stage u_reset_deskew_lane3 (
    .clk         (core_clk),
    .rst_n       (core_rst_sync_n),
    .scan_mode   (scan_mode),
    .stage_rst_n (reset_n_deskew_lane3)
  );

  xcode_reset_stage u_reset_deskew_read (
    .clk         (core_clk),
    .rst_n       (core_rst_sync_n),
    .scan_mode   (scan_mode),
    .stage_rst_n (reset_n_deskew_read)
  );

  xcode_reset_stage u_reset_crossbar (
    .clk         (core_clk),
    .rst_n       (core_rst_sync_n),
    .scan_mode   (scan_mode),
    .stage_rst_n (reset_n_crossbar)
  );

  xcode_reset_stage u_reset_marker_remove (
    .clk         (core_clk),
    .rst_n       (core_rst_sync_n),
    .scan_mode   (scan_mode),
    .stage_rst_n (reset_n_marker_remove)
  );

  xcode_reset_stage u_reset_descrambler (
    .clk         (core_clk),
    .rst_n       (core_rst_sync_n),
    .scan_mode   (scan_mode),
    .stage_rst_n (reset_n_descrambler)
  );

  xcode_reset_stage u_reset_assembly (
    .clk         (core_clk),
    .rst_n       (core_rst_sync_n),
    .scan_mode   (scan_mode),
    .stage_rst_n (reset_n_assembly)
  );

  xcode_reset_stage u_reset_compact (
    .clk         (core_clk),
    .rst_n       (core_rst_sync_n),
    .scan_mode   (scan_mode),
    .stage_rst_n (reset_n_compact)
  );

  xcode_reset_stage u_reset_ingress_gearbox (
    .clk         (core_clk),
    .rst_n       (core_rst_sync_n),
    .scan_mode   (scan_mode),
    .stage_rst_n (reset_n_ingress_gearbox)
  );

  xcode_reset_stage u_reset_line_in (
    .clk         (core_clk),
    .rst_n       (core_rst_sync_n),
    .scan_mode   (scan_mode),
    .stage_rst_n (reset_n_line_in)
  );

  xcode_reset_stage u_reset_egress_gearbox (
    .clk         (core_clk),
    .rst_n       (core_rst_sync_n),
    .scan_mode   (scan_mode),
    .stage_rst_n (reset_n_egress_gearbox)
  );

  xcode_reset_stage u_reset_expand (
    .clk         (core_clk),
    .rst_n       (core_rst_sync_n),
    .scan_mode   (scan_mode),
    .stage_rst_n (reset_n_expand)
  );

  xcode_reset_stage u_reset_scrambler (
    .clk         (core_clk),
    .rst_n       (core_rst_sync_n),
    .scan_mode   (scan_mode),
    .stage_rst_n (reset_n_scrambler)
  );

  xcode_reset_stage u_reset_marker_insert (
    .clk         (core_clk),
    .rst_n       (core_rst_sync_n),
    .scan_mode   (scan_mode),
    .stage_rst_n (reset_n_marker_insert)
  );

  xcode_reset_stage u_reset_tx_control (
    .clk         (core_clk),
    .rst_n       (core_rst_sync_n),
    .scan_mode   (scan_mode),
    .stage_rst_n (reset_n_tx_control)
  );

  // Take a far side as in reset until its flag has been seen low
  xcode_sync #(
    .WIDTH (1),
    .RESET_VALUE (1'b1)
  ) u_core_in_reset_rx (
    .clk      (rx_clk),
    .rst_n    (rx_rst_sync_n),
    .async_in (core_in_reset),
    .sync_out (core_in_reset_rx)
  );

  xcode_sync #(
    .WIDTH (1),
    .RESET_VALUE (1'b1)
  ) u_core_in_reset_tx (
    .clk      (tx_clk),
    .rst_n    (tx_rst_sync_n),
    .async_in (core_in_reset),
    .sync_out (core_in_reset_tx)
  );

  xcode_sync #(
    .WIDTH (1),
    .RESET_VALUE (1'b1)
  ) u_rx_in_reset_core (
    .clk      (core_clk),
    .rst_n    (core_rst_sync_n),
    .async_in (rx_in_reset),
    .sync_out (rx_in_reset_core)
  );

  xcode_sync #(
    .WIDTH (1),
    .RESET_VALUE (1'b1)
  ) u_tx_in_reset_core (
    .clk      (core_clk),
    .rst_n    (core_rst_sync_n),
    .async_in (tx_in_reset),
    .sync_out (tx_in_reset_core)
  );

  // Receive lanes
  logic [3:0][65:0] pcs_rx_block;
  logic [3:0]       pcs_rx_valid;
  logic [3:0]       rx_write_valid;
  logic [3:0][65:0] rx_write_block;
  logic [3:0]       rx_write_marker;
  logic [3:0]       rx_locked;
  logic [3:0][1:0]  rx_lane_id;
  logic [3:0]       rx_bip_error;
  logic [3:0]       rx_sync_error;
  logic [3:0]       rx_lock_loss;
  logic             rx_cfg_enable;
  logic [14:0]      rx_cfg_period;

  assign pcs_rx_block = {pcs_rx_lane3_block, pcs_rx_lane2_block, pcs_rx_lane1_block, pcs_rx_lane0_block};
  assign pcs_rx_valid = {pcs_rx_lane3_valid, pcs_rx_lane2_valid, pcs_rx_lane1_valid, pcs_rx_lane0_valid};

  xcode_rx_lane u_rx_lane0 (
    .rx_clk          (rx_clk),
    .rx_rst_sync_n   (rx_rst_sync_n),
    .scan_en         (scan_en),
    .pcs_rx_block    (pcs_rx_block[0]),
    .pcs_rx_valid    (pcs_rx_valid[0]),
    .rx_cfg_enable   (rx_cfg_enable),
    .rx_cfg_period   (rx_cfg_period),
    .rx_write_valid  (rx_write_valid[0]),
    .rx_write_block  (rx_write_block[0]),
    .rx_write_marker (rx_write_marker[0]),
    .rx_locked       (rx_locked[0]),
    .rx_lane_id      (rx_lane_id[0]),
    .rx_bip_error    (rx_bip_error[0]),
    .rx_sync_error   (rx_sync_error[0]),
    .rx_lock_loss    (rx_lock_loss[0])
  );

  xcode_rx_lane u_rx_lane1 (
    .rx_clk          (rx_clk),
    .rx_rst_sync_n   (rx_rst_sync_n),
    .scan_en         (scan_en),
    .pcs_rx_block    (pcs_rx_block[1]),
    .pcs_rx_valid    (pcs_rx_valid[1]),
    .rx_cfg_enable   (rx_cfg_enable),
    .rx_cfg_period   (rx_cfg_period),
    .rx_write_valid  (rx_write_valid[1]),
    .rx_write_block  (rx_write_block[1]),
    .rx_write_marker (rx_write_marker[1]),
    .rx_locked       (rx_locked[1]),
    .rx_lane_id      (rx_lane_id[1]),
    .rx_bip_error    (rx_bip_error[1]),
    .rx_sync_error   (rx_sync_error[1]),
    .rx_lock_loss    (rx_lock_loss[1])
  );

  xcode_rx_lane u_rx_lane2 (
    .rx_clk          (rx_clk),
    .rx_rst_sync_n   (rx_rst_sync_n),
    .scan_en         (scan_en),
    .pcs_rx_block    (pcs_rx_block[2]),
    .pcs_rx_valid    (pcs_rx_valid[2]),
    .rx_cfg_enable   (rx_cfg_enable),
    .rx_cfg_period   (rx_cfg_period),
    .rx_write_valid  (rx_write_valid[2]),
    .rx_write_block  (rx_write_block[2]),
    .rx_write_marker (rx_write_marker[2]),
    .rx_locked       (rx_locked[2]),
    .rx_lane_id      (rx_lane_id[2]),
    .rx_bip_error    (rx_bip_error[2]),
    .rx_sync_error   (rx_sync_error[2]),
    .rx_lock_loss    (rx_lock_loss[2])
  );

  xcode_rx_lane u_rx_lane3 (
    .rx_clk          (rx_clk),
    .rx_rst_sync_n   (rx_rst_sync_n),
    .scan_en         (scan_en),
    .pcs_rx_block    (pcs_rx_block[3]),
    .pcs_rx_valid    (pcs_rx_valid[3]),
    .rx_cfg_enable   (rx_cfg_enable),
    .rx_cfg_period   (rx_cfg_period),
    .rx_write_valid  (rx_write_valid[3]),
    .rx_write_block  (rx_write_block[3]),
    .rx_write_marker (rx_write_marker[3]),
    .rx_locked       (rx_locked[3]),
    .rx_lane_id      (rx_lane_id[3]),
    .rx_bip_error    (rx_bip_error[3]),
    .rx_sync_error   (rx_sync_error[3]),
    .rx_lock_loss    (rx_lock_loss[3])
  );

  // Lane lock and identity on the core clock
  logic [3:0] rx_locked_core;
  logic [7:0] rx_lane_id_core;

  xcode_sync #(
    .WIDTH (4),
    .RESET_VALUE (4'd0)
  ) u_rx_locked_core (
    .clk      (core_clk),
    .rst_n    (core_rst_sync_n),
    .async_in (rx_locked),
    .sync_out (rx_locked_core)
  );

  xcode_sync #(
    .WIDTH (8),
    .RESET_VALUE (8'd0)
  ) u_rx_lane_id_core (
    .clk      (core_clk),
    .rst_n    (core_rst_sync_n),
    .async_in (rx_lane_id),
    .sync_out (rx_lane_id_core)
  );

  // Deskew buffers
  logic             ingress_hold;
  logic             ingress_abort;
  logic [3:0]       read_request;
  logic [3:0]       read_rewind;
  logic [3:0]       read_drop;
  logic [3:0][8:0]  read_entries;
  logic [3:0]       read_gaps;
  logic [3:0][65:0] capture_blocks;
  logic [3:0]       capture_markers;
  logic [3:0]       capture_gaps;
  logic [3:0]       capture_side_ok;
  logic [3:0][8:0]  capture_parity;

  xcode_deskew_lane u_deskew_lane0 (
    .rx_clk           (rx_clk),
    .rx_rst_sync_n    (rx_rst_sync_n),
    .core_clk         (core_clk),
    .core_rst_sync_n  (reset_n_deskew_lane0),
    .scan_en          (scan_en),
    .core_in_reset_rx (core_in_reset_rx),
    .rx_in_reset_core (rx_in_reset_core),
    .rx_write_valid   (rx_write_valid[0]),
    .rx_write_block   (rx_write_block[0]),
    .rx_write_marker  (rx_write_marker[0]),
    .rx_locked        (rx_locked[0]),
    .ingress_hold     (ingress_hold),
    .read_request     (read_request[0]),
    .read_rewind      (read_rewind[0]),
    .read_drop        (read_drop[0]),
    .read_entries     (read_entries[0]),
    .read_gap         (read_gaps[0]),
    .capture_block    (capture_blocks[0]),
    .capture_marker   (capture_markers[0]),
    .capture_gap      (capture_gaps[0]),
    .capture_side_ok  (capture_side_ok[0]),
    .capture_parity   (capture_parity[0])
  );

  xcode_deskew_lane u_deskew_lane1 (
    .rx_clk           (rx_clk),
    .rx_rst_sync_n    (rx_rst_sync_n),
    .core_clk         (core_clk),
    .core_rst_sync_n  (reset_n_deskew_lane1),
    .scan_en          (scan_en),
    .core_in_reset_rx (core_in_reset_rx),
    .rx_in_reset_core (rx_in_reset_core),
    .rx_write_valid   (rx_write_valid[1]),
    .rx_write_block   (rx_write_block[1]),
    .rx_write_marker  (rx_write_marker[1]),
    .rx_locked        (rx_locked[1]),
    .ingress_hold     (ingress_hold),
    .read_request     (read_request[1]),
    .read_rewind      (read_rewind[1]),
    .read_drop        (read_drop[1]),
    .read_entries     (read_entries[1]),
    .read_gap         (read_gaps[1]),
    .capture_block    (capture_blocks[1]),
    .capture_marker   (capture_markers[1]),
    .capture_gap      (capture_gaps[1]),
    .capture_side_ok  (capture_side_ok[1]),
    .capture_parity   (capture_parity[1])
  );

  xcode_deskew_lane u_deskew_lane2 (
    .rx_clk           (rx_clk),
    .rx_rst_sync_n    (rx_rst_sync_n),
    .core_clk         (core_clk),
    .core_rst_sync_n  (reset_n_deskew_lane2),
    .scan_en          (scan_en),
    .core_in_reset_rx (core_in_reset_rx),
    .rx_in_reset_core (rx_in_reset_core),
    .rx_write_valid   (rx_write_valid[2]),
    .rx_write_block   (rx_write_block[2]),
    .rx_write_marker  (rx_write_marker[2]),
    .rx_locked        (rx_locked[2]),
    .ingress_hold     (ingress_hold),
    .read_request     (read_request[2]),
    .read_rewind      (read_rewind[2]),
    .read_drop        (read_drop[2]),
    .read_entries     (read_entries[2]),
    .read_gap         (read_gaps[2]),
    .capture_block    (capture_blocks[2]),
    .capture_marker   (capture_markers[2]),
    .capture_gap      (capture_gaps[2]),
    .capture_side_ok  (capture_side_ok[2]),
    .capture_parity   (capture_parity[2])
  );

  xcode_deskew_lane u_deskew_lane3 (
    .rx_clk           (rx_clk),
    .rx_rst_sync_n    (rx_rst_sync_n),
    .core_clk         (core_clk),
    .core_rst_sync_n  (reset_n_deskew_lane3),
    .scan_en          (scan_en),
    .core_in_reset_rx (core_in_reset_rx),
    .rx_in_reset_core (rx_in_reset_core),
    .rx_write_valid   (rx_write_valid[3]),
    .rx_write_block   (rx_write_block[3]),
    .rx_write_marker  (rx_write_marker[3]),
    .rx_locked        (rx_locked[3]),
    .ingress_hold     (ingress_hold),
    .read_request     (read_request[3]),
    .read_rewind      (read_rewind[3]),
    .read_drop        (read_drop[3]),
    .read_entries     (read_entries[3]),
    .read_gap         (read_gaps[3]),
    .capture_block    (capture_blocks[3]),
    .capture_marker   (capture_markers[3]),
    .capture_gap      (capture_gaps[3]),
    .capture_side_ok  (capture_side_ok[3]),
    .capture_parity   (capture_parity[3])
  );

  // Ingress
  logic [7:0]    deskew_max;
  logic [14:0]   active_period;
  logic          active_period_valid;
  logic          capture_beat;
  logic          capture_marker_predicted;
  logic          capture_record;
  logic          capture_record_start;
  logic [1:0]    capture_record_position;
  logic          ingress_aligned;
  logic [7:0]    ingress_lane_map;
  logic          ingress_parity_error;
  logic          logical_beat_valid;
  logic          logical_marker_predicted;
  logic [263:0]  logical_blocks;
  logic [3:0]    logical_markers;
  logic          logical_record_valid;
  logic          logical_record_start;
  logic [1:0]    logical_record_position;
  logic          ingress_align_loss;
  logic          scrambled_beat_valid;
  logic [263:0]  scrambled_beat_blocks;
  logic          scrambled_record_valid;
  logic          scrambled_record_start;
  logic [1:0]    scrambled_record_position;
  logic          beat_valid;
  logic [263:0]  beat_blocks;
  logic          record_valid;
  logic          record_start;
  logic [7:0]    record_lane_map;
  logic [1:0]    record_position;
  logic          ingress_record;
  logic          slots_valid;
  logic [1055:0] slots;
  logic          slots_record;
  logic          slots_start;
  logic [7:0]    slots_lane_map;
  logic [1:0]    slots_position;
  logic          block_valid;
  logic [1026:0] block_bits;
  logic          block_start;

  xcode_deskew_read u_deskew_read (
    .core_clk                 (core_clk),
    .core_rst_sync_n          (reset_n_deskew_read),
    .ingress_hold             (ingress_hold),
    .ingress_abort            (ingress_abort),
    .deskew_max               (deskew_max),
    .active_period            (active_period),
    .active_period_valid      (active_period_valid),
    .rx_locked_core           (rx_locked_core),
    .rx_lane_id_core          (rx_lane_id_core),
    .read_entries             (read_entries),
    .read_gaps                (read_gaps),
    .capture_markers          (capture_markers),
    .capture_gaps             (capture_gaps),
    .capture_side_ok          (capture_side_ok),
    .read_request             (read_request),
    .read_rewind              (read_rewind),
    .read_drop                (read_drop),
    .capture_beat             (capture_beat),
    .capture_marker_predicted (capture_marker_predicted),
    .capture_record           (capture_record),
    .capture_record_start     (capture_record_start),
    .capture_record_position  (capture_record_position),
    .ingress_aligned          (ingress_aligned),
    .ingress_lane_map         (ingress_lane_map)
  );

  xcode_lane_crossbar u_crossbar (
    .core_clk                 (core_clk),
    .core_rst_sync_n          (reset_n_crossbar),
    .scan_en                  (scan_en),
    .ingress_hold             (ingress_hold),
    .ingress_abort            (ingress_abort),
    .ingress_lane_map         (ingress_lane_map),
    .capture_beat             (capture_beat),
    .capture_marker_predicted (capture_marker_predicted),
    .capture_record           (capture_record),
    .capture_record_start     (capture_record_start),
    .capture_record_position  (capture_record_position),
    .capture_blocks           (capture_blocks),
    .capture_markers          (capture_markers),
    .capture_parity           (capture_parity),
    .ingress_parity_error     (ingress_parity_error),
    .logical_beat_valid       (logical_beat_valid),
    .logical_marker_predicted (logical_marker_predicted),
    .logical_blocks           (logical_blocks),
    .logical_markers          (logical_markers),
    .logical_record_valid     (logical_record_valid),
    .logical_record_start     (logical_record_start),
    .logical_record_position  (logical_record_position)
  );

  xcode_marker_remove u_marker_remove (
    .core_clk                  (core_clk),
    .core_rst_sync_n           (reset_n_marker_remove),
    .ingress_aligned           (ingress_aligned),
    .rx_locked_core            (rx_locked_core),
    .rx_in_reset_core          (rx_in_reset_core),
    .logical_beat_valid        (logical_beat_valid),
    .logical_marker_predicted  (logical_marker_predicted),
    .logical_blocks            (logical_blocks),
    .logical_markers           (logical_markers),
    .logical_record_valid      (logical_record_valid),
    .logical_record_start      (logical_record_start),
    .logical_record_position   (logical_record_position),
    .ingress_abort             (ingress_abort),
    .ingress_align_loss        (ingress_align_loss),
    .scrambled_beat_valid      (scrambled_beat_valid),
    .scrambled_beat_blocks     (scrambled_beat_blocks),
    .scrambled_record_valid    (scrambled_record_valid),
    .scrambled_record_start    (scrambled_record_start),
    .scrambled_record_position (scrambled_record_position)
  );

  xcode_descrambler u_descrambler (
    .core_clk                  (core_clk),
    .core_rst_sync_n           (reset_n_descrambler),
    .scan_en                   (scan_en),
    .ingress_hold              (ingress_hold),
    .ingress_abort             (ingress_abort),
    .ingress_lane_map          (ingress_lane_map),
    .scrambled_beat_valid      (scrambled_beat_valid),
    .scrambled_beat_blocks     (scrambled_beat_blocks),
    .scrambled_record_valid    (scrambled_record_valid),
    .scrambled_record_start    (scrambled_record_start),
    .scrambled_record_position (scrambled_record_position),
    .beat_valid                (beat_valid),
    .beat_blocks               (beat_blocks),
    .record_valid              (record_valid),
    .record_start              (record_start),
    .record_lane_map           (record_lane_map),
    .record_position           (record_position),
    .ingress_record            (ingress_record)
  );

  xcode_assembly u_assembly (
    .core_clk        (core_clk),
    .core_rst_sync_n (reset_n_assembly),
    .scan_en         (scan_en),
    .ingress_hold    (ingress_hold),
    .ingress_abort   (ingress_abort),
    .beat_valid      (beat_valid),
    .beat_blocks     (beat_blocks),
    .record_valid    (record_valid),
    .record_start    (record_start),
    .record_lane_map (record_lane_map),
    .record_position (record_position),
    .slots_valid     (slots_valid),
    .slots           (slots),
    .slots_record    (slots_record),
    .slots_start     (slots_start),
    .slots_lane_map  (slots_lane_map),
    .slots_position  (slots_position)
  );

  xcode_compact #(
    .COMPACT_BLOCKS (COMPACT_BLOCKS)
  ) u_compact (
    .core_clk        (core_clk),
    .core_rst_sync_n (reset_n_compact),
    .scan_en         (scan_en),
    .ingress_hold    (ingress_hold),
    .ingress_abort   (ingress_abort),
    .slots_valid     (slots_valid),
    .slots           (slots),
    .slots_record    (slots_record),
    .slots_start     (slots_start),
    .slots_lane_map  (slots_lane_map),
    .slots_position  (slots_position),
    .block_valid     (block_valid),
    .block_bits      (block_bits),
    .block_start     (block_start)
  );

  xcode_ingress_gearbox u_ingress_gearbox (
    .core_clk        (core_clk),
    .core_rst_sync_n (reset_n_ingress_gearbox),
    .scan_en         (scan_en),
    .ingress_abort   (ingress_abort),
    .block_valid     (block_valid),
    .block_bits      (block_bits),
    .block_start     (block_start),
    .ingress_hold    (ingress_hold),
    .line_out_data   (line_out_data),
    .line_out_valid  (line_out_valid),
    .line_out_start  (line_out_start),
    .line_out_ready  (line_out_ready)
  );

  // Egress
  logic          egress_stall;
  logic          egress_abort;
  logic          egress_word_valid;
  logic [255:0]  egress_word_data;
  logic          egress_word_start;
  logic          egress_start_pending;
  logic          egress_word_take;
  logic          egress_block_valid;
  logic [1026:0] egress_block_bits;
  logic          egress_block_take;
  logic          egress_slots_valid;
  logic [1055:0] egress_slots;
  logic          egress_slots_record;
  logic          egress_slots_loss;
  logic [1:0]    egress_slots_position;
  logic          egress_slots_take;
  logic          egress_slots_low_take;
  logic          egress_align_loss;
  logic [4:0]    egress_error_count;
  logic          egress_record;
  logic [7:0]    egress_lane_map;
  logic [1:0]    egress_position;
  logic          egress_aligned;
  logic          egress_beat_valid;
  logic [263:0]  egress_beat_blocks;
  logic          egress_beat_marker;
  logic          egress_beat_hold;
  logic          lane_write;
  logic [263:0]  lane_blocks;
  logic          lane_marker;

  xcode_line_in u_line_in (
    .core_clk             (core_clk),
    .core_rst_sync_n      (reset_n_line_in),
    .scan_en              (scan_en),
    .line_in_data         (line_in_data),
    .line_in_valid        (line_in_valid),
    .line_in_start        (line_in_start),
    .line_in_ready        (line_in_ready),
    .egress_word_valid    (egress_word_valid),
    .egress_word_data     (egress_word_data),
    .egress_word_start    (egress_word_start),
    .egress_start_pending (egress_start_pending),
    .egress_word_take     (egress_word_take)
  );

  xcode_egress_gearbox u_egress_gearbox (
    .core_clk             (core_clk),
    .core_rst_sync_n      (reset_n_egress_gearbox),
    .scan_en              (scan_en),
    .egress_stall         (egress_stall),
    .egress_abort         (egress_abort),
    .egress_word_valid    (egress_word_valid),
    .egress_word_data     (egress_word_data),
    .egress_word_start    (egress_word_start),
    .egress_start_pending (egress_start_pending),
    .egress_word_take     (egress_word_take),
    .line_in_resync       (line_in_resync),
    .egress_block_valid   (egress_block_valid),
    .egress_block_bits    (egress_block_bits),
    .egress_block_take    (egress_block_take)
  );

  xcode_expand #(
    .COMPACT_BLOCKS (COMPACT_BLOCKS)
  ) u_expand (
    .core_clk              (core_clk),
    .core_rst_sync_n       (reset_n_expand),
    .scan_en               (scan_en),
    .egress_stall          (egress_stall),
    .egress_block_valid    (egress_block_valid),
    .egress_block_bits     (egress_block_bits),
    .egress_block_take     (egress_block_take),
    .egress_slots_valid    (egress_slots_valid),
    .egress_slots          (egress_slots),
    .egress_slots_record   (egress_slots_record),
    .egress_slots_loss     (egress_slots_loss),
    .egress_slots_position (egress_slots_position),
    .egress_slots_take     (egress_slots_take),
    .egress_slots_low_take (egress_slots_low_take),
    .egress_abort          (egress_abort),
    .egress_align_loss     (egress_align_loss),
    .egress_error_count    (egress_error_count),
    .egress_record         (egress_record),
    .egress_lane_map       (egress_lane_map),
    .egress_position       (egress_position),
    .egress_aligned        (egress_aligned)
  );

  xcode_scrambler u_scrambler (
    .core_clk              (core_clk),
    .core_rst_sync_n       (reset_n_scrambler),
    .scan_en               (scan_en),
    .egress_stall          (egress_stall),
    .egress_slots_valid    (egress_slots_valid),
    .egress_slots          (egress_slots),
    .egress_slots_record   (egress_slots_record),
    .egress_slots_loss     (egress_slots_loss),
    .egress_slots_position (egress_slots_position),
    .egress_slots_take     (egress_slots_take),
    .egress_slots_low_take (egress_slots_low_take),
    .egress_beat_valid     (egress_beat_valid),
    .egress_beat_blocks    (egress_beat_blocks),
    .egress_beat_marker    (egress_beat_marker),
    .egress_beat_hold      (egress_beat_hold)
  );

  xcode_marker_insert u_marker_insert (
    .core_clk           (core_clk),
    .core_rst_sync_n    (reset_n_marker_insert),
    .scan_en            (scan_en),
    .egress_stall       (egress_stall),
    .egress_beat_valid  (egress_beat_valid),
    .egress_beat_blocks (egress_beat_blocks),
    .egress_beat_marker (egress_beat_marker),
    .egress_beat_hold   (egress_beat_hold),
    .lane_write         (lane_write),
    .lane_blocks        (lane_blocks),
    .lane_marker        (lane_marker)
  );

  // Transmit lanes
  logic [3:0]       fifo_write_ptr;
  logic [3:0]       fifo_read_ptr;
  logic             fifo_read_send;
  logic [3:0]       fifo_head_marker;
  logic [3:0][65:0] pcs_tx_block;
  logic [3:0]       pcs_tx_valid;
  logic             tx_cfg_enable;
  logic             tx_running;
  logic             tx_underflow;

  xcode_tx_fifo u_tx_fifo0 (
    .core_clk          (core_clk),
    .scan_en           (scan_en),
    .lane_write        (lane_write),
    .lane_block        (lane_blocks[66*0 +: 66]),
    .lane_marker       (lane_marker),
    .fifo_write_ptr    (fifo_write_ptr),

    .tx_clk            (tx_clk),
    .tx_rst_sync_n     (tx_rst_sync_n),
    .fifo_read_ptr     (fifo_read_ptr),
    .fifo_read_send    (fifo_read_send),
    .fifo_head_marker  (fifo_head_marker[0]),
    .pcs_tx_lane_block (pcs_tx_block[0]),
    .pcs_tx_lane_valid (pcs_tx_valid[0])
  );

  xcode_tx_fifo u_tx_fifo1 (
    .core_clk          (core_clk),
    .scan_en           (scan_en),
    .lane_write        (lane_write),
    .lane_block        (lane_blocks[66*1 +: 66]),
    .lane_marker       (lane_marker),
    .fifo_write_ptr    (fifo_write_ptr),

    .tx_clk            (tx_clk),
    .tx_rst_sync_n     (tx_rst_sync_n),
    .fifo_read_ptr     (fifo_read_ptr),
    .fifo_read_send    (fifo_read_send),
    .fifo_head_marker  (fifo_head_marker[1]),
    .pcs_tx_lane_block (pcs_tx_block[1]),
    .pcs_tx_lane_valid (pcs_tx_valid[1])
  );

  xcode_tx_fifo u_tx_fifo2 (
    .core_clk          (core_clk),
    .scan_en           (scan_en),
    .lane_write        (lane_write),
    .lane_block        (lane_blocks[66*2 +: 66]),
    .lane_marker       (lane_marker),
    .fifo_write_ptr    (fifo_write_ptr),

    .tx_clk            (tx_clk),
    .tx_rst_sync_n     (tx_rst_sync_n),
    .fifo_read_ptr     (fifo_read_ptr),
    .fifo_read_send    (fifo_read_send),
    .fifo_head_marker  (fifo_head_marker[2]),
    .pcs_tx_lane_block (pcs_tx_block[2]),
    .pcs_tx_lane_valid (pcs_tx_valid[2])
  );

  xcode_tx_fifo u_tx_fifo3 (
    .core_clk          (core_clk),
    .scan_en           (scan_en),
    .lane_write        (lane_write),
    .lane_block        (lane_blocks[66*3 +: 66]),
    .lane_marker       (lane_marker),
    .fifo_write_ptr    (fifo_write_ptr),

    .tx_clk            (tx_clk),
    .tx_rst_sync_n     (tx_rst_sync_n),
    .fifo_read_ptr     (fifo_read_ptr),
    .fifo_read_send    (fifo_read_send),
    .fifo_head_marker  (fifo_head_marker[3]),
    .pcs_tx_lane_block (pcs_tx_block[3]),
    .pcs_tx_lane_valid (pcs_tx_valid[3])
  );

  assign pcs_tx_lane0_block = pcs_tx_block[0];
  assign pcs_tx_lane1_block = pcs_tx_block[1];
  assign pcs_tx_lane2_block = pcs_tx_block[2];
  assign pcs_tx_lane3_block = pcs_tx_block[3];
  assign pcs_tx_lane0_valid = pcs_tx_valid[0];
  assign pcs_tx_lane1_valid = pcs_tx_valid[1];
  assign pcs_tx_lane2_valid = pcs_tx_valid[2];
  assign pcs_tx_lane3_valid = pcs_tx_valid[3];

  xcode_tx_control u_tx_control (
    .core_clk         (core_clk),
    .core_rst_sync_n  (reset_n_tx_control),
    .tx_in_reset_core (tx_in_reset_core),
    .lane_write       (lane_write),
    .egress_stall     (egress_stall),
    .fifo_write_ptr   (fifo_write_ptr),

    .tx_clk           (tx_clk),
    .tx_rst_sync_n    (tx_rst_sync_n),
    .core_in_reset_tx (core_in_reset_tx),
    .tx_cfg_enable    (tx_cfg_enable),
    .fifo_head_marker (fifo_head_marker),
    .fifo_read_ptr    (fifo_read_ptr),
    .fifo_read_send   (fifo_read_send),
    .tx_running       (tx_running),
    .tx_underflow     (tx_underflow)
  );

  // Registers and status
  logic         select_load;
  logic [9:0]   select_address;
  logic         write_enable;
  logic [31:0]  write_data;
  logic [31:0]  read_data;
  logic         rx_snapshot_request;
  logic         rx_snapshot_acknowledge;
  logic [63:0]  rx_snapshot_bip_errors;
  logic [63:0]  rx_snapshot_sync_errors;
  logic [31:0]  rx_snapshot_lock_losses;
  logic [3:0]   rx_snapshot_locked;
  logic [7:0]   rx_snapshot_lane_id;
  logic         rx_snapshot_enable;
  logic [14:0]  rx_snapshot_period;
  logic         tx_snapshot_request;
  logic         tx_snapshot_acknowledge;
  logic [15:0]  tx_snapshot_underflows;
  logic         tx_snapshot_running;
  logic         rx_update_request;
  logic         rx_update_acknowledge;
  logic         rx_update_enable;
  logic [14:0]  rx_update_period;
  logic         tx_update_request;
  logic         tx_update_acknowledge;
  logic         tx_update_enable;

  xcode_ahb_slave u_ahb_slave (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .core_rst_sync_n (core_rst_sync_n),
    .ahb_hsel        (ahb_hsel),
    .ahb_haddr       (ahb_haddr),
    .ahb_htrans      (ahb_htrans),
    .ahb_hwrite      (ahb_hwrite),
    .ahb_hwdata      (ahb_hwdata),
    .ahb_hready      (ahb_hready),
    .ahb_hreadyout   (ahb_hreadyout),
    .ahb_hresp       (ahb_hresp),
    .ahb_hrdata      (ahb_hrdata),

    .select_load     (select_load),
    .select_address  (select_address),
    .write_enable    (write_enable),
    .write_data      (write_data),
    .read_data       (read_data)
  );

  xcode_regs u_regs (
    .core_clk                (core_clk),
    .core_rst_sync_n         (core_rst_sync_n),
    .scan_en                 (scan_en),

    .select_load             (select_load),
    .select_address          (select_address),
    .write_enable            (write_enable),
    .write_data              (write_data),
    .read_data               (read_data),

    .deskew_max              (deskew_max),
    .active_period           (active_period),
    .active_period_valid     (active_period_valid),

    .ingress_aligned         (ingress_aligned),
    .ingress_lane_map        (ingress_lane_map),
    .ingress_align_loss      (ingress_align_loss),
    .ingress_parity_error    (ingress_parity_error),
    .ingress_record          (ingress_record),

    .egress_aligned          (egress_aligned),
    .egress_lane_map         (egress_lane_map),
    .egress_position         (egress_position),
    .egress_align_loss       (egress_align_loss),
    .egress_error_count      (egress_error_count),
    .egress_record           (egress_record),

    .rx_in_reset_core        (rx_in_reset_core),
    .tx_in_reset_core        (tx_in_reset_core),

    .rx_snapshot_request     (rx_snapshot_request),
    .rx_snapshot_acknowledge (rx_snapshot_acknowledge),
    .rx_snapshot_bip_errors  (rx_snapshot_bip_errors),
    .rx_snapshot_sync_errors (rx_snapshot_sync_errors),
    .rx_snapshot_lock_losses (rx_snapshot_lock_losses),
    .rx_snapshot_locked      (rx_snapshot_locked),
    .rx_snapshot_lane_id     (rx_snapshot_lane_id),
    .rx_snapshot_enable      (rx_snapshot_enable),
    .rx_snapshot_period      (rx_snapshot_period),

    .tx_snapshot_request     (tx_snapshot_request),
    .tx_snapshot_acknowledge (tx_snapshot_acknowledge),
    .tx_snapshot_underflows  (tx_snapshot_underflows),
    .tx_snapshot_running     (tx_snapshot_running),

    .rx_update_request       (rx_update_request),
    .rx_update_acknowledge   (rx_update_acknowledge),
    .rx_update_enable        (rx_update_enable),
    .rx_update_period        (rx_update_period),

    .tx_update_request       (tx_update_request),
    .tx_update_acknowledge   (tx_update_acknowledge),
    .tx_update_enable        (tx_update_enable)
  );

  xcode_rx_status u_rx_status (
    .rx_clk                  (rx_clk),
    .rx_rst_sync_n           (rx_rst_sync_n),
    .scan_en                 (scan_en),

    .rx_locked               (rx_locked),
    .rx_lane_id              (rx_lane_id),
    .rx_bip_error            (rx_bip_error),
    .rx_sync_error           (rx_sync_error),
    .rx_lock_loss            (rx_lock_loss),

    .rx_cfg_enable           (rx_cfg_enable),
    .rx_cfg_period           (rx_cfg_period),

    .rx_update_request       (rx_update_request),
    .rx_update_acknowledge   (rx_update_acknowledge),
    .rx_update_enable        (rx_update_enable),
    .rx_update_period        (rx_update_period),

    .rx_snapshot_request     (rx_snapshot_request),
    .rx_snapshot_acknowledge (rx_snapshot_acknowledge),
    .rx_snapshot_bip_errors  (rx_snapshot_bip_errors),
    .rx_snapshot_sync_errors (rx_snapshot_sync_errors),
    .rx_snapshot_lock_losses (rx_snapshot_lock_losses),
    .rx_snapshot_locked      (rx_snapshot_locked),
    .rx_snapshot_lane_id     (rx_snapshot_lane_id),
    .rx_snapshot_enable      (rx_snapshot_enable),
    .rx_snapshot_period      (rx_snapshot_period)
  );

  xcode_tx_status u_tx_status (
    .tx_clk                  (tx_clk),
    .tx_rst_sync_n           (tx_rst_sync_n),
    .scan_en                 (scan_en),

    .tx_underflow            (tx_underflow),
    .tx_running              (tx_running),
    .tx_cfg_enable           (tx_cfg_enable),

    .tx_update_request       (tx_update_request),
    .tx_update_acknowledge   (tx_update_acknowledge),
    .tx_update_enable        (tx_update_enable),

    .tx_snapshot_request     (tx_snapshot_request),
    .tx_snapshot_acknowledge (tx_snapshot_acknowledge),
    .tx_snapshot_underflows  (tx_snapshot_underflows),
    .tx_snapshot_running     (tx_snapshot_running)
  );

  // Scan chains are stitched in the layout
  assign scan_out = '0;

endmodule
