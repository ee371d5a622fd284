# xcode floorplan

source $::env(FLOW_SETTINGS)
source [file join [file dirname [info script]] read_design.tcl]
set reports $::env(STAGE_DIR)/reports

# Snap the margins to whole sites and rows around the frozen die
foreach lib [[ord::get_db] getLibs] {
    if {[$lib findSite $place_site] ne "NULL"} {
        set site [$lib findSite $place_site]
    }
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
set margin_x [expr {ceil($core_margin / $site_width) * $site_width}]
set margin_y [expr {ceil($core_margin / $row_height) * $row_height}]
set core_width [expr {$die_width - 2 * $margin_x}]
set core_height [expr {$die_height - 2 * $margin_y}]
foreach {size step} [list $core_width $site_width $core_height $row_height] {
    if {abs($size / $step - round($size / $step)) > 1e-6} {
        error "floorplan: the frozen core of $core_width x $core_height um is not a whole number of sites and rows"
    }
}

# Report the starting utilization that the netlist gives in the frozen core
set area_report [open $::env(SYNTH_AREA_REPORT)]
while {[gets $area_report line] >= 0} {
    if {[llength $line] == 2} {
        set synthesized([lindex $line 0]) [lindex $line 1]
    }
}
close $area_report
set starting_utilization [expr {($synthesized(scan_area_um2) + $synthesized(macro_area_um2)) / ($core_width * $core_height)}]
puts [format "Outline: core %.2f x %.2f um (%.3f mm2), margins %.2f and %.2f um, die %.2f x %.2f um (%.3f mm2), aspect %.3f" \
    $core_width $core_height [expr {$core_width * $core_height / 1e6}] $margin_x $margin_y $die_width $die_height \
    [expr {$die_width * $die_height / 1e6}] [expr {$die_width / $die_height}]]
puts [format "Outline: cells with scan %.0f um2 and macros %.0f um2 start at %.1f%% of the core, planned %.0f%%" \
    $synthesized(scan_area_um2) $synthesized(macro_area_um2) [expr {100 * $starting_utilization}] [expr {100 * $core_utilization}]]
initialize_floorplan -site $place_site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

# Make tracks on the site grid
# The margins are whole sites and rows, and a row is nine horizontal pitches, so tracks from the die's corner stay in step with every row.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_pitch $routing_track_x_pitch -y_pitch $routing_track_y_pitch -x_offset 0 -y_offset 0
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
set_routing_layers -signal $signal_layers

# Place the SRAM block along the south edge near the east corner, one row of macros a lane
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set lanes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $sram_masters && [regexp {lane(\d+)} [$inst getName] -> lane]} {
        dict lappend lanes $lane [$inst getName]
    }
}
if {[dict size $lanes] != [llength $sram_row_orientations]} {
    error "floorplan: found SRAMs of [dict size $lanes] lanes, the block has [llength $sram_row_orientations] rows"
}
set row_y $core_bottom
set block_width 0.0
foreach lane [lsort -integer [dict keys $lanes]] orientation $sram_row_orientations gap $sram_row_gaps {
    # Take the lane's macros west to east in the order of the masters, by name among equals
    set free [lsort [dict get $lanes $lane]]
    set row {}
    foreach master $sram_masters {
        set index 0
        while {$index < [llength $free] && [[[$block findInst [lindex $free $index]] getMaster] getName] ne $master} {
            incr index
        }
        if {$index == [llength $free]} {
            error "floorplan: lane $lane has no free $master"
        }
        lappend row [$block findInst [lindex $free $index]]
        set free [lreplace $free $index $index]
    }
    set row_y [expr {$row_y + $gap}]
    set row_width 0.0
    foreach inst $row {
        set row_width [expr {$row_width + double([[$inst getMaster] getWidth]) / $dbu}]
    }
    set x [expr {$core_right - $sram_block_east_gap - $row_width}]
    foreach inst $row {
        place_macro -macro_name [$inst getName] -location [list $x $row_y] -orientation $orientation -exact
        puts [format "SRAM lane %d: %-40s %-34s %s at (%.2f, %.2f)" $lane [$inst getName] [[$inst getMaster] getName] $orientation $x $row_y]
        set x [expr {$x + double([[$inst getMaster] getWidth]) / $dbu}]
    }
    set sram_row_height [expr {double([[[lindex $row 0] getMaster] getHeight]) / $dbu}]
    set row_y [expr {$row_y + $sram_row_height}]
    set block_width [expr {max($block_width, $row_width)}]
}
set block_height [expr {$row_y - $core_bottom}]
puts [format "SRAM block: %.2f x %.2f um, on the south core edge, %.2f um from the east one" $block_width $block_height $sram_block_east_gap]

# Cut rows around the macros; the kit needs no tap cells
cut_rows -halo_width_x $sram_halo -halo_width_y $sram_halo

# Keep logic off the corridor east of the block, and thin it out in the channels
set block_east [expr {$core_right - $sram_block_east_gap}]
set block_west [expr {$block_east - $block_width}]
set block_top [expr {$core_bottom + $block_height}]
if {$sram_block_east_gap > $sram_halo} {
    create_blockage -region [list [expr {$block_east + $sram_halo}] $core_bottom $core_right [expr {$block_top + $sram_corridor_north}]] -soft
    puts [format "SRAM block: buffers only east of the block, from x %.2f and up to y %.2f" [expr {$block_east + $sram_halo}] [expr {$block_top + $sram_corridor_north}]]
}
if {$sram_west_corridor_width > 0} {
    set west [expr {$block_west - $sram_halo - $sram_west_corridor_width}]
    set bottom [expr {max($core_bottom, $block_top - $sram_west_corridor_south)}]
    create_blockage -region [list $west $bottom [expr {$block_west - $sram_halo}] [expr {$block_top + $sram_west_corridor_north}]] \
        -max_density [expr {round(100 * $sram_west_corridor_density)}]
    puts [format "SRAM block: west of the block from x %.2f, from y %.2f up to y %.2f, at most %.0f%% full" $west $bottom \
        [expr {$block_top + $sram_west_corridor_north}] [expr {100 * $sram_west_corridor_density}]]
}
if {$sram_channel_density != 0} {
    set row_y $core_bottom
    foreach gap $sram_row_gaps {
        if {$gap > 2 * ($sram_halo + $sram_channel_pin_band)} {
            set bottom [expr {$row_y + $sram_halo + $sram_channel_pin_band}]
            set top [expr {$row_y + $gap - $sram_halo - $sram_channel_pin_band}]
            if {$sram_channel_density < 0} {
                create_blockage -region [list $block_west $bottom $block_east $top] -soft
                puts [format "SRAM block: buffers only in the channel from y %.2f to %.2f" $bottom $top]
            } else {
                create_blockage -region [list $block_west $bottom $block_east $top] -max_density [expr {round(100 * $sram_channel_density)}]
                puts [format "SRAM block: channel from y %.2f to %.2f at most %.0f%% full" $bottom $top [expr {100 * $sram_channel_density}]]
            }
        }
        set row_y [expr {$row_y + $gap + $sram_row_height}]
    }
}

# Read the pin order
set pin_order [open $::env(PIN_ORDER)]
set groups {}
while {[gets $pin_order line] >= 0} {
    if {[string match #* $line]} continue
    lassign $line side group pin
    dict lappend groups "$side $group" $pin
}
close $pin_order

# Pins snap to their tracks and the edge by themselves
suppress_message PPL 70

# Spread each north group evenly over its share of the edge, west to east
set north_groups [lmap key [dict keys $groups] { if {[lindex $key 0] ne "north"} continue; set key }]
set span [expr {($die_width - 2 * $pin_corner_keepout) / [llength $north_groups]}]
set begin $pin_corner_keepout
foreach key $north_groups {
    set pins [dict get $groups $key]
    set step [expr {$span / [llength $pins]}]
    set index 0
    foreach pin $pins {
        set x [expr {round(($begin + ($index + 0.5) * $step) / $routing_track_x_pitch) * $routing_track_x_pitch}]
        place_pin -pin_name $pin -layer $north_pin_layer -location [list $x $die_height] -force_to_die_boundary
        incr index
    }
    set begin [expr {$begin + $span}]
}

# Spread the west pins evenly, north to south
set west_pins [concat {*}[lmap key [dict keys $groups] { if {[lindex $key 0] ne "west"} continue; dict get $groups $key }]]
set step [expr {($die_height - 2 * $pin_corner_keepout) / [llength $west_pins]}]
set index 0
foreach pin $west_pins {
    set y [expr {round(($die_height - $pin_corner_keepout - ($index + 0.5) * $step) / $routing_track_y_pitch) * $routing_track_y_pitch}]
    if {$pin in $clock_ports} {
        set width [expr {$clock_trunk_width_factor * [[[ord::get_db_tech] findLayer $clock_pin_layer] getWidth] / double($dbu)}]
        place_pin -pin_name $pin -layer $clock_pin_layer -location [list [expr {$clock_pin_length / 2.0}] $y] \
            -pin_size [list $clock_pin_length $width] -force_to_die_boundary
    } else {
        place_pin -pin_name $pin -layer $west_pin_layer -location [list 0 $y] -force_to_die_boundary
    }
    incr index
}
write_pin_placement $reports/pins.tcl

# Power grid
connect_supplies
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core_grid -voltage_domains CORE -pins $core_strap_layer
add_pdn_stripe -grid core_grid -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core_grid -layer $core_strap_layer -width $core_strap_width -pitch $core_strap_pitch -offset $core_strap_offset
# Narrow via stacks from the rails to the straps, which leave the vertical tracks beside them free
add_pdn_connect -grid core_grid -layers [list Metal1 $core_strap_layer] {*}[expr {$core_strap_via_columns > 0 ? [list -max_columns $core_strap_via_columns] : {}}]
define_pdn_grid -name sram_grid -macro -cells {RM_IHPSG13_2P_.*} -grid_over_boundary
add_pdn_stripe -grid sram_grid -layer $sram_strap_layer -width $sram_strap_width -pitch $sram_strap_pitch -offset $sram_strap_offset
add_pdn_connect -grid sram_grid -layers [list Metal4 $sram_strap_layer]
add_pdn_connect -grid sram_grid -layers [list $sram_strap_layer $core_strap_layer]
pdngen
puts [format "Grid: Metal1 rails %.2f um on every row, %s straps %.2f um at %.1f um, %s straps over the SRAMs %.2f um at %.1f um" \
    $rail_width $core_strap_layer $core_strap_width $core_strap_pitch $sram_strap_layer $sram_strap_width $sram_strap_pitch]

# Report the density of each region at the start of placement
source [file join [file dirname [info script]] region_density.tcl]
report_region_density [dict create {*}$scan_twins] $reports/regions.txt

write_db $::env(STAGE_DIR)/xcode.odb
write_def $::env(STAGE_DIR)/xcode.def
