# xcode flow settings

# Corners and scan twins, which synthesis reads as well
source [file join [file dirname [info script]] cells.tcl]

# Floorplan
# The outline is frozen with the RTL: a 4:3 die around a core that the frozen netlist fills to 61% at the start
set die_width 2583.84
set die_height 1939.14
set core_margin 10.0
set place_site CoreSite
set core_utilization 0.61
set die_aspect_ratio 1.3333

# SRAM block, south to north: lane rows 0 to 3 with their orientations and the channel below each
# Lanes 1 and 3 stand 2 um off the rows below them: the macros' NWell reaches their top edge and their Metal2 comes within
# 0.03 um of it, so macros abutted top to top break the kit's NW.b and M2.b along the seam. 2 um clears NW.b1's 1.8 um
# between wells of different nets as well.
# The pins of lane 0 face a channel along the core's south edge, lanes 1 and 2 share the middle channel and lane 3 faces the logic.
# The block stands off the east edge, so that every channel opens at both ends.
set sram_masters {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist}
set sram_row_orientations {R0 MX R0 MX}
set sram_row_gaps {100.0 2.0 160.0 2.0}
set sram_block_east_gap 200.0
set sram_halo 15.0
# Placement blockages beside the block, which keep logic off the routes out of it
# The east corridor carries the nets of the eastern macros north: buffers only (a soft blockage), from the core's south edge to this far above the block.
set sram_corridor_north 0.0
# The strip west of the block carries the nets of the lanes from the north down to the channels' west ends: cells up to
# this share of its area, from this far below the block's top edge (0 for the whole edge) to this far above it, 0 width
# for no limit. Global route overflowed by a gcell or two in up to 54 gcells at the block's north-west corner without
# it, and a strip down the whole edge left a trunk net of core_clk without a clear path further west.
set sram_west_corridor_width 150.0
set sram_west_corridor_north 100.0
set sram_west_corridor_south 400.0
set sram_west_corridor_density 0.4
# The channels carry the nets of their lanes to the ends of the block: cells up to this share of their area, 0 for no limit,
# or -1 for buffers only, except a band of the given width along each row of pins
set sram_channel_density -1
set sram_channel_pin_band 25.0

# Routing layers and tracks
set signal_layers Metal2-Metal5
set clock_trunk_layers Metal4-Metal5
# Layers that the router may give the trunk nets, within the trunk layers
set clock_trunk_route_layers Metal4-Metal5
set top_routing_layer Metal5
set routing_track_x_pitch 0.48
set routing_track_y_pitch 0.42

# Pins
set north_pin_layer Metal4
set west_pin_layer Metal3
# The clock ports sit on the west edge on the upper trunk layer at the trunk width, so that each tree is on its layers from the port
set clock_pin_layer Metal5
set clock_pin_length 2.0
set pin_corner_keepout 20.0

# Power grid
set rail_width 0.44
set core_strap_layer TopMetal1
set core_strap_width 5.0
set core_strap_pitch 75.6
set core_strap_offset 20.0
# Columns of cuts in each via from a rail to a strap, 0 for as many as the strap takes
set core_strap_via_columns 4
set sram_strap_layer Metal5
set sram_strap_width 2.0
set sram_strap_pitch 10.0
set sram_strap_offset 2.0

# Regions: boxes as shares of the core {x0 y0 x1 y1}, and the instances that belong to each
set regions {
    receive_front {{0.00 0.88 0.25 1.00}} {u_rx_lane*}
    transmit {{0.25 0.56 0.50 1.00}} {u_tx_fifo* u_tx_control*}
    west_north {{0.00 0.30 0.25 0.88}} {u_assembly* u_compact* u_ahb_slave* u_regs*}
    west_south {{0.00 0.00 0.28 0.30}} {u_deskew_read* u_crossbar* u_marker_remove* u_descrambler*}
    centre {{0.25 0.40 0.50 0.56} {0.50 0.40 0.64 1.00}} {u_ingress_gearbox*}
    east {{0.64 0.40 1.00 1.00}} {u_line_in* u_egress_gearbox* u_expand* u_scrambler* u_marker_insert*}
}
set region_density_limit 0.65

# Spare cells: the gates of each group by master, kind and count, its flops, and where the groups stand
set spare_gates {
    sg13g2_nand2_1 nand2 2
    sg13g2_nor2_1 nor2 2
    sg13g2_inv_2 inv 2
    sg13g2_a21o_1 a21o 2
    sg13g2_a21oi_1 a21oi 1
    sg13g2_xor2_1 xor2 1
    sg13g2_mux2_1 mux2 1
    sg13g2_buf_2 buf 1
    sg13g2_antennanp antenna 1
}
set spare_flop_master sg13g2_sdfrbpq_1
set spare_flops_per_group 2
set spare_tie_loads 8
set spare_grid_groups 51
set spare_unit_groups {u_regs 3 u_deskew_read 1 u_marker_remove 1 u_expand 1 u_marker_insert 1 u_tx_control 1}
set spare_unit_spacing 40.0
# The rows under the north pins carry the fan-in of the pins
set spare_north_band 30.0
# The SRAM taps and the lanes' capture registers stand just outside the SRAM block's halo
set spare_sram_clearance 40.0
set spare_domain_neighbours 16
set spare_domain_min_groups 2

# Placement
set place_density 0.68
# Each tie and its opposite
set tie_masters {sg13g2_tiehi sg13g2_tielo sg13g2_tielo sg13g2_tiehi}
set tie_group_size 8
# Swell cells where the routes crowd
set place_routability_driven 0
set setup_target -0.31

# Scan chains by clock, chain 0 first, and the height of the bands that each chain snakes through
set scan_chain_clocks [concat [lrepeat 14 core_clk] rx_clk tx_clk]
set scan_band_height 30.0

# Clock tree
set clock_ports {core_clk rx_clk tx_clk}
set clock_cluster_size 8
set clock_max_skew 0.15
# Root cell of each tree: the roots behind the clock gates drive one to five cells within a few hundred microns, and the
# clock ports have a buffer of their own
set clock_root_buffer sg13g2_buf_8
# Least setup slack of a clock gate's enable at placement, ns, for the gate to move to its registers: the enables lost up
# to 1.56 ns from placement to the clock tree stage in release 1.6, since a gate's clock leads its registers' by about
# 1 ns, and the moved gate lengthens its enable net
set clock_gate_move_slack 1.8
set clock_trunk_width_factor 2
set clock_trunk_spacing_factor 2
set sram_clock_pins {core_clk B_CLK rx_clk A_CLK}
set sram_clock_offset 1.0
# Taps aim this much earlier, because their loads slow the trees they hang on, and delay buffers take back the rest
set sram_clock_early 0.25
set sram_clock_buffer sg13g2_buf_8
set sram_channel_depth 40.0
set sram_repeater_step 400.0
set sram_stage_delay 0.12
set sram_pad_buffer sg13g2_buf_4
set sram_pad_delay 0.12
set root_delay_buffer sg13g2_buf_4
# The root delay chain's last buffer drives the tree's root and the SRAM taps that hang beside it, a net of about 1.4 mm
# on core_clk: a sg13g2_buf_4 there gave 0.42 ns at the root buffer's input on the routed layout of release 1.8, over
# the clock path slew limit of 0.4 ns, and a sg13g2_buf_8 0.26 ns
set root_drive_buffer sg13g2_buf_8
# Registers that a clock net reaches in an SRAM channel from a driver above the block or in another channel hang on a
# tap at the channel's nearer end, where there are at least this many; fewer get theirs once the trees stand
set channel_tap_buffer sg13g2_buf_8
set channel_tap_min 8
set clock_port_buffer sg13g2_buf_16
# Metal4 tracks between the input and output stacks of a trunk cell: two for the rule's spacing, and one to spare
set clock_stack_tracks 3
# Free sites on each side of the cells on the trunk nets while the clock tree stage legalizes them, 0 for none
set clock_cell_padding 2

# Timing repair after the tree
set setup_repair_margin 0.0
set hold_repair_margin 0.1

# Routing
set global_route_adjustments {Metal2 0.35 Metal3 0.25 Metal4 0.1 Metal5 0.1}
# Detailed routing starts with at most this many gcells over capacity by one to three tracks, which it clears
set route_overflow_limit 20
# Options of the detailed route
set detailed_route_options {}
set route_setup_limit -0.1
set route_hold_limit -0.05
# Hold margin of the repair on the global routes. With the drawn trunks' extracted parasitics in the estimate, the
# margin of 0.1 ns left hold at +0.053 ns after detailed routing at the fast corner and cost 3,051 hold buffers, which took
# setup from +0.168 ns to -0.143 ns in one run (runs R1 and R2 of release 1.2); the ECO repairs what is left with 0.03 ns
set route_hold_repair_margin 0.05
set antenna_diode sg13g2_antennanp
set antenna_ratio_margin 30
set fill_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}
set extraction_rules rcx_patterns.rules
# Sign-off reads the slow corner with the maximum and the fast corner with the minimum capacitance, 12% off the nominal
set extraction_capacitance_scale {slow 1.12 fast 0.88}

# ECO on the routed layout, in rounds of repair, routing and extraction
# The flow and sign-off differed by at most 29 ps on any endpoint within 0.5 ns of its limit, so the margins are 0.03 ns
set eco_rounds 3
set eco_setup_margin 0.03
set eco_hold_margin 0.03

# Trial settings, read last so that they override these
if {[info exists ::env(FLOW_TRIAL)] && $::env(FLOW_TRIAL) ne ""} {
    source $::env(FLOW_TRIAL)
}
