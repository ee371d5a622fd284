# xcode clock trees

source $::env(FLOW_SETTINGS)
source [file join [file dirname [info script]] read_design.tcl]
set reports $::env(STAGE_DIR)/reports
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Take the SRAM clock pins off the trees; each gets its own early buffer once the trees stand
set sram_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach {clock pin} $sram_clock_pins {
        set iterm [$inst findITerm $pin]
        if {[[$iterm getNet] getName] ne $clock} {
            error "cts: [$inst getName]/$pin is not on $clock"
        }
        $iterm disconnect
        lappend sram_pins [list $clock $iterm]
    }
}
puts "Clock tree: [llength $sram_pins] SRAM clock pins set aside"

# Take the trunk masters from the pin shapes: both stacks of a trunk cell must stand the given tracks apart
exec python3 [file join [file dirname [info script]] .. scripts trunk_masters.py] \
    {*}[concat {*}[lmap lef [concat $::env(TECH_LEF) $::env(CELL_LEFS)] { list --lef $lef }]] \
    --pitch $routing_track_x_pitch --tracks $clock_stack_tracks \
    --report $reports/trunk_masters.txt --tcl $::env(STAGE_DIR)/trunk_masters.tcl
source $::env(STAGE_DIR)/trunk_masters.tcl
set tree_masters [lsearch -all -inline -regexp $clock_trunk_masters {^sg13g2_(buf|inv)_}]
puts "Clock tree: trunk masters $tree_masters"
foreach master [list $sram_clock_buffer $sram_pad_buffer $root_delay_buffer $root_drive_buffer $clock_port_buffer $channel_tap_buffer $clock_root_buffer] {
    if {$master ni $clock_trunk_masters} {
        error "cts: $master is not a trunk master"
    }
}

# SRAM rows and the channels below and between them
source [file join [file dirname [info script]] cts_crossing.tcl]
find_sram_channels

# Move the clock gates to their registers, from where placement left them by their enable logic
source [file join [file dirname [info script]] gate_place.tcl]
place_clock_gates $clock_gate_move_slack

# Channel taps: a straight wire from a driver above the block or in another channel to registers in a channel would
# cross an SRAM row, which no trunk can, so the tree builder would time a wire that is drawn round the block's end.
# Those registers hang on a tap at the channel's nearer end instead, which the builder treats as a sink of the driver's
# tree and the root of the channel's own, so every tree wire that it times can be drawn as timed.
set channel_taps 0
foreach net [$block getNets] {
    set driver ""
    set sinks [dict create]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal]} {
            set driver $inst
            continue
        }
        if {[[$inst getMaster] isBlock] || [[$iterm getMTerm] getName] ne "CLK" || ![$iterm isInputSignal]} continue
        if {[regexp {^sg13g2_slgcp_} [[$inst getMaster] getName]]} continue
        lassign [$inst getLocation] x y
        set channel [channel_of [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
        if {$channel >= 0} {
            dict lappend sinks $channel $iterm
        }
    }
    if {![dict size $sinks]} continue
    if {$driver ne ""} {
        lassign [$driver getLocation] dx dy
        set dx [expr {$dx / double($dbu)}]
        set dy [expr {$dy / double($dbu)}]
    } else {
        set box [[lindex [[lindex [$net getBTerms] 0] getBPins] 0] getBBox]
        set dx [expr {[$box xMin] / double($dbu)}]
        set dy [expr {[$box yMin] / double($dbu)}]
    }
    set own [channel_of $dx $dy]
    # A driver beside the block reaches every channel at that end without crossing a row
    if {$dx <= $sram_west || $dx >= $sram_east} continue
    dict for {channel iterms} $sinks {
        if {$channel == $own || [llength $iterms] < $channel_tap_min} continue
        set cx 0.0
        foreach iterm $iterms {
            set cx [expr {$cx + [lindex [[$iterm getInst] getLocation] 0] / double($dbu)}]
        }
        set cx [expr {$cx / [llength $iterms]}]
        set west [expr {$sram_west - 2 * $sram_halo}]
        set east [expr {$sram_east + 2 * $sram_halo}]
        set entry [expr {abs($dx - $west) + abs($cx - $west) <= abs($dx - $east) + abs($cx - $east) ? $west : $east}]
        lassign [lindex $sram_channels $channel] low high
        # Name the tap after its net with every character but letters, digits and underscores made an underscore, as the
        # tree builder names its cells: an escaped bracket in a new net's name comes out of extraction as a name that
        # no SPEF reader takes
        set name "[regsub -all {[^A-Za-z0-9_]} [$net getName] _]_channel${channel}_tap"
        set pins [lmap iterm $iterms { get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }]
        set tap [insert_buffer -buffer_cell $channel_tap_buffer -load_pins $pins -location [list $entry [expr {($low + $high) / 2.0}]] \
            -buffer_name $name -net_name ${name}_net]
        set_dont_touch $tap
        incr channel_taps
        puts [format "Clock tree: channel tap %s for %d registers of %s, at the %s end, %.0f um from the driver" \
            [get_full_name $tap] [llength $iterms] [$net getName] [expr {$entry == $west ? "west" : "east"}] \
            [expr {abs($dx - $entry) + abs($dy - ($low + $high) / 2.0)}]]
    }
}
puts "Clock tree: $channel_taps channel taps"
if {$channel_taps} {
    detailed_placement
}

# Build the trees
set trunk_range [string map {- :} $clock_trunk_layers]
create_ndr -name clock_trunk \
    -width [list $trunk_range *$clock_trunk_width_factor] \
    -spacing [list $trunk_range *$clock_trunk_spacing_factor]
clock_tree_synthesis -sink_clustering_size $clock_cluster_size -max_skew $clock_max_skew -apply_ndr none \
    -buf_list $tree_masters -tree_buf $tree_masters -root_buf $clock_root_buffer
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# Mean arrival of the register clock pins of one clock, midway between early and late
proc mean_register_arrival {clock} {
    set sum 0.0
    set count 0
    foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
        if {[get_property [get_property $pin instance] is_macro]} continue
        set sum [expr {$sum + ([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0}]
        incr count
    }
    return [expr {$sum / $count}]
}

# Nets of one clock's tree with their drivers' arrival, walking down from the port through buffers and, if asked, clock gates
proc tree_nets {clock through_gates} {
    set block [ord::get_db_block]
    set pattern [expr {$through_gates ? {^sg13g2_(buf_|inv_|slgcp_)} : {^sg13g2_(buf|inv)_}}]
    set nets [list [[$block findBTerm $clock] getNet]]
    set found {}
    while {[llength $nets]} {
        set nets [lassign $nets net]
        set arrival 0.0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set arrival [get_property [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] arrival_max_rise]
            }
        }
        lappend found [list $net $arrival]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal] || ![regexp $pattern [[[$iterm getInst] getMaster] getName]]} continue
            foreach output [[$iterm getInst] getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend nets [$output getNet]
                }
            }
        }
    }
    return $found
}

# Centre of a pin in microns
proc pin_centre {term} {
    set box [$term getBBox]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

# Distance in microns from a point to the nearest pin of a net
proc net_distance {net x y} {
    set best 1e9
    foreach term [concat [$net getITerms] [$net getBTerms]] {
        lassign [pin_centre $term] tx ty
        set best [expr {min($best, abs($tx - $x) + abs($ty - $y))}]
    }
    return $best
}

# Arrival that a tap from a net is expected to reach, with its route through the nearer channel entry and its repeaters
proc tap_estimate {net arrival entries channel_y x y step stage} {
    set best ""
    foreach term [concat [$net getITerms] [$net getBTerms]] {
        lassign [pin_centre $term] tx ty
        foreach entry_x $entries {
            set length [expr {abs($tx - $entry_x) + abs($ty - $channel_y) + abs($x - $entry_x) + abs($y - $channel_y)}]
            if {$best eq "" || $length < [lindex $best 0]} {
                set best [list $length $tx $ty $entry_x]
            }
        }
    }
    lassign $best length tx ty entry_x
    set repeaters [expr {int($length / $step)}]
    list [expr {$arrival + ($repeaters + 1) * $stage}] $repeaters $tx $ty $entry_x
}

# Pick the tree net with room for one more load whose tap comes closest to the aim
proc pick_tap_net {candidates entries channel_y x y aim step stage} {
    set best ""
    foreach candidate $candidates {
        lassign $candidate net arrival
        set loads [llength [lmap iterm [$net getITerms] { if {![$iterm isInputSignal]} continue; set iterm }]]
        if {$loads >= 8} continue
        set estimate [tap_estimate $net $arrival $entries $channel_y $x $y $step $stage]
        set cost [expr {abs([lindex $estimate 0] - $aim)}]
        if {$best eq "" || $cost < [lindex $best 0]} {
            set best [list $cost $net {*}$estimate]
        }
    }
    lrange $best 1 end
}

# Delay a tree behind its port by buffers, so that its SRAM taps can run ahead of the registers. Each buffer goes in at
# the port, so the first one drives the tree's root and, later, the SRAM taps across the block: that one is of the
# stronger master.
proc delay_tree_root {clock count cell drive_cell} {
    set block [ord::get_db_block]
    set root [[$block findBTerm $clock] getNet]
    for {set index 0} {$index < $count} {incr index} {
        set master [expr {$index == 0 ? $drive_cell : $cell}]
        set buffer [insert_buffer -net [$root getName] -buffer_cell $master -buffer_name ${clock}_root_delay -net_name ${clock}_root_delay_net]
        set_dont_touch $buffer
    }
}

# Create a placed buffer between two nets
proc add_clock_buffer {master name input x y} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set buffer [odb::dbInst_create $block $master $name]
    set output [odb::dbNet_create $block ${name}_net]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $input
    [$buffer findITerm X] connect $output
    $buffer setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $buffer setPlacementStatus PLACED
    return $buffer
}

# Hang the registers and tree cells that a tree net reaches across an SRAM row on a tap at their channel's nearer end
# The tree builder clusters a few registers of a channel, which the taps above leave to it, with registers beyond a row,
# and puts some tree cells in another channel than their drivers.
puts "Clock tree: [tap_channel_crossings $channel_tap_buffer $sram_halo] taps for registers and tree cells across an SRAM row"
detailed_placement

# Keep the trees as built through timing repair
foreach clock $clock_ports {
    foreach candidate [tree_nets $clock 0] {
        foreach iterm [[lindex $candidate 0] getITerms] {
            if {[$iterm isOutputSignal]} {
                set_dont_touch [[$iterm getInst] getName]
            }
        }
    }
}

# Each channel between the SRAM rows opens at both ends of the block, so a tap runs in from the nearer one
set entries [list [expr {$sram_west - 2 * $sram_halo}] [expr {$sram_east + 2 * $sram_halo}]]

# Feed each SRAM clock pin through its own buffer, with repeaters along its channel, from the tree net that gives the offset
set sram_buffer_master [[ord::get_db] findMaster $sram_clock_buffer]
set taps {}
foreach {clock pin} $sram_clock_pins {
    set pins [lmap entry $sram_pins { if {[lindex $entry 0] ne $clock} continue; lindex $entry 1 }]
    set mean [mean_register_arrival $clock]
    set aim [expr {$mean - $sram_clock_offset - $sram_clock_early}]
    set channels {}
    foreach iterm $pins {
        set box [[$iterm getInst] getBBox]
        lassign [pin_centre $iterm] x y
        if {$y > ([$box yMin] + [$box yMax]) / 2.0 / $dbu} {
            dict set channels $iterm [expr {[$box yMax] / double($dbu) + $sram_channel_depth}]
        } else {
            dict set channels $iterm [expr {[$box yMin] / double($dbu) - $sram_channel_depth}]
        }
    }

    # Delay the registers' tree where even a tap from the port comes too late
    set root [[$block findBTerm $clock] getNet]
    set latest 0.0
    foreach iterm $pins {
        set estimate [tap_estimate $root 0.0 $entries [dict get $channels $iterm] {*}[pin_centre $iterm] $sram_repeater_step $sram_stage_delay]
        set latest [expr {max($latest, [lindex $estimate 0])}]
    }
    if {$latest > $aim} {
        set count [expr {int(ceil(($latest - $aim) / $sram_stage_delay))}]
        delay_tree_root $clock $count $root_delay_buffer $root_drive_buffer
        estimate_parasitics -placement
        set mean [mean_register_arrival $clock]
        set aim [expr {$mean - $sram_clock_offset - $sram_clock_early}]
        puts [format "Clock tree: %s delayed by %d buffers behind its port, register mean %.3f ns" $clock $count $mean]
    }

    foreach iterm $pins {
        set sram [$iterm getInst]
        set channel_y [dict get $channels $iterm]
        lassign [pin_centre $iterm] x y
        lassign [pick_tap_net [tree_nets $clock 0] $entries $channel_y $x $y $aim $sram_repeater_step $sram_stage_delay] net estimate repeaters tx ty entry_x

        # Space the repeaters evenly along the route: across to the entry, down to the channel, along it to the pin
        set corners [list $tx $ty $entry_x $ty $entry_x $channel_y $x $channel_y]
        set length [expr {abs($tx - $entry_x) + abs($ty - $channel_y) + abs($x - $entry_x)}]
        set name "[$sram getName]_${pin}"
        for {set index 1} {$index <= $repeaters} {incr index} {
            set left [expr {$length * $index / ($repeaters + 1.0)}]
            set point {}
            foreach {x0 y0} [lrange $corners 0 end-2] {x1 y1} [lrange $corners 2 end] {
                set span [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
                if {$left <= $span && $span > 0} {
                    set share [expr {$left / $span}]
                    set point [list [expr {$x0 + $share * ($x1 - $x0)}] [expr {$y0 + $share * ($y1 - $y0)}]]
                    break
                }
                set left [expr {$left - $span}]
            }
            if {$point eq ""} {
                set point [list $x $channel_y]
            }
            set repeater [add_clock_buffer $sram_buffer_master ${name}_repeater$index $net {*}$point]
            set net [[$repeater findITerm X] getNet]
            set_dont_touch [$repeater getName]
        }
        set buffer [add_clock_buffer $sram_buffer_master ${name}_tap $net $x $channel_y]
        $iterm connect [[$buffer findITerm X] getNet]
        lappend taps [list $clock $sram $pin $buffer $estimate $repeaters]
    }
}
global_connect
detailed_placement
estimate_parasitics -placement

# Pad the taps that came out early with delay buffers ahead of their last buffer, measuring again after each round
set padding 0
for {set round 0} {$round < 3} {incr round} {
    foreach tap $taps {
        lassign $tap clock sram pin buffer
        set mean [mean_register_arrival $clock]
        set clock_pin [get_pins [$sram getName]/$pin]
        set at [expr {([get_property $clock_pin arrival_max_rise] + [get_property $clock_pin arrival_min_rise]) / 2.0}]
        set extra [expr {int(floor(($mean - $at - $sram_clock_offset) / $sram_pad_delay + 0.5))}]
        for {set index 0} {$index < $extra} {incr index} {
            set_dont_touch [insert_buffer -buffer_cell $sram_pad_buffer -load_pins [get_pins [$buffer getName]/A] \
                -buffer_name [$buffer getName]_pad -net_name [$buffer getName]_pad_net]
            incr padding
        }
    }
    detailed_placement
    estimate_parasitics -placement
}
foreach tap $taps {
    set_dont_touch [[lindex $tap 3] getName]
}

# Buffer each clock port where it enters the core
# The port alone drives no diffusion, so a long port net would need an antenna diode on the trunk.
set core_west [expr {[[$block getCoreArea] xMin] / double($dbu)}]
foreach clock $clock_ports {
    set box [[lindex [[$block findBTerm $clock] getBPins] 0] getBBox]
    set location [list [expr {$core_west + 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    set_dont_touch [insert_buffer -net $clock -buffer_cell $clock_port_buffer -location $location \
        -buffer_name ${clock}_port_buffer -net_name ${clock}_port_net]
}
detailed_placement
estimate_parasitics -placement

# Report the offset that each SRAM clock pin reached
set out [open $reports/sram_clock.txt w]
puts $out [format "%-40s %-6s %-9s %9s %9s %9s %9s" sram pin clock repeaters arrival registers offset]
foreach tap $taps {
    lassign $tap clock sram pin buffer estimate repeaters
    set mean [mean_register_arrival $clock]
    set at [expr {([get_property [get_pins [$sram getName]/$pin] arrival_max_rise] + [get_property [get_pins [$sram getName]/$pin] arrival_min_rise]) / 2.0}]
    set offset [expr {$mean - $at}]
    lappend offsets $offset
    puts $out [format "%-40s %-6s %-9s %9d %9.3f %9.3f %9.3f" [$sram getName] $pin $clock $repeaters $at $mean $offset]
}
close $out
puts [format "Clock tree: SRAM clock pins %.3f to %.3f ns ahead of the register mean, aim %.2f ns, %d delay buffers" \
    [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets] $sram_clock_offset $padding]

# Route every net above the leaves on the trunk layers with double width and spacing
set trunks 0
foreach clock $clock_ports {
    foreach candidate [tree_nets $clock 1] {
        set net [lindex $candidate 0]
        set leaf 0
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && ![regexp {^sg13g2_(buf_|inv_|slgcp_)} [[[$iterm getInst] getMaster] getName]]} {
                set leaf 1
                break
            }
        }
        if {$leaf} continue
        assign_ndr -ndr clock_trunk -net [$net getName]
        incr trunks
    }
}
puts "Clock tree: $trunks trunk nets on $clock_trunk_layers at $clock_trunk_width_factor times width and spacing"
set padded [pad_trunk_cells]
if {$padded} {
    detailed_placement
    puts "Clock tree: $padded cells on trunk nets with $clock_cell_padding free sites on each side"
}

# Repair setup at the slow corner and hold at the fast one, in both modes
time_modes_and_corners
estimate_parasitics -placement
report_clock_skew > $reports/skew_before_repair.rpt
repair_design {*}$::env(REPAIR_DESIGN_ARGS)
repair_timing -setup -setup_margin $setup_repair_margin
repair_timing -hold -hold_margin $hold_repair_margin
detailed_placement
check_placement -verbose -report_file_name $reports/check_placement.txt

# Report timing of every scene
estimate_parasitics -placement
report_cts -out_file $reports/cts.rpt
report_clock_skew > $reports/skew.rpt
report_clock_latency > $reports/latency.rpt
foreach scene {func_slow shift_slow} {
    report_checks -path_delay max -scene $scene -group_path_count 10 -fields {slew cap fanout} -digits 3 > $reports/setup_$scene.rpt
}
foreach scene {func_fast shift_fast} {
    report_checks -path_delay min -scene $scene -group_path_count 10 -digits 3 > $reports/hold_$scene.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/design_rules.rpt
foreach scene {func_slow shift_slow func_fast shift_fast} {
    puts [format "Clock tree: %-10s setup %7.3f ns (total %8.2f), hold %7.3f ns" $scene \
        [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene] [worst_slack -min -scene $scene]]
}
report_design_area

# Stop on any tree net that reaches a channel across an SRAM row
check_channel_crossings

write_db $::env(STAGE_DIR)/xcode.odb
write_def $::env(STAGE_DIR)/xcode.def
