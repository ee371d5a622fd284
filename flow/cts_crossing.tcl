# xcode SRAM channel crossings

# SRAM rows and channels
# Keep the channels' spans in sram_channels: the clock tree stage names its SRAM taps' channel heights channels, and
# while the check read that name it found every register outside any channel and could never stop.
proc find_sram_channels {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set ::sram_west 1e9
    set ::sram_east -1e9
    set rows {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        set ::sram_west [expr {min($::sram_west, [$box xMin] / double($dbu))}]
        set ::sram_east [expr {max($::sram_east, [$box xMax] / double($dbu))}]
        lappend rows [list [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
    }

    # Join rows that stand back to back: their gap, narrower than the halo on both sides, holds no cell row
    set joined {}
    foreach row [lsort -real -index 0 $rows] {
        lassign $row low high
        if {[llength $joined] && $low < [lindex $joined end 1] + 2 * $::sram_halo} {
            lset joined end 1 [expr {max([lindex $joined end 1], $high)}]
        } else {
            lappend joined [list $low $high]
        }
    }

    # Channels below the lowest row and between rows; above the top row the core is open
    set ::sram_channels {}
    set below [expr {[[$block getCoreArea] yMin] / double($dbu)}]
    foreach row $joined {
        lappend ::sram_channels [list $below [lindex $row 0]]
        set below [lindex $row 1]
    }
    return [llength $::sram_channels]
}

# Channel of a point, or -1 outside every channel (beside the block, above it or inside a row)
proc channel_of {x y} {
    if {$x <= $::sram_west || $x >= $::sram_east} {
        return -1
    }
    set index 0
    foreach channel $::sram_channels {
        if {$y >= [lindex $channel 0] && $y < [lindex $channel 1]} {
            return $index
        }
        incr index
    }
    return -1
}

# Register clock pins of a net by channel; with tree 1, on a clock net, the inputs of its tree cells as well
proc channel_sinks {net {tree 0}} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set sinks [dict create]
    set clock_net [expr {$tree && [$net getSigType] eq "CLOCK"}]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || [[$inst getMaster] isBlock]} continue
        if {[[$iterm getMTerm] getName] ne "CLK" && !$clock_net} continue
        lassign [$inst getLocation] x y
        set channel [channel_of [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
        if {$channel >= 0} {
            dict lappend sinks $channel $iterm
        }
    }
    return $sinks
}

# Driver location in microns
proc driver_location {net} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lassign [[$iterm getInst] getLocation] x y
            return [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
        }
    }
    return {}
}

# Hang the clock pins and tree cells that a net reaches in a channel across an SRAM row on a buffer at the channel's
# nearer end. The tree builder also puts a tree cell in one channel and its driver in another, or above the block, and
# the wire between them runs round the block's end: in the first layout of release 1.9 a sg13g2_buf_16 in the south
# channel fed a buffer in the middle channel 340 um north of it that way, which saw 0.51 ns of slew.
proc tap_channel_crossings {master halo} {
    set block [ord::get_db_block]
    set taps 0
    foreach net [$block getNets] {
        set sinks [channel_sinks $net 1]
        if {![dict size $sinks]} continue
        set driver [driver_location $net]
        if {![llength $driver]} continue
        lassign $driver dx dy
        if {$dx <= $::sram_west + $halo || $dx >= $::sram_east - $halo} continue
        dict for {channel iterms} $sinks {
            if {$channel == [channel_of $dx $dy]} continue
            lassign [lindex $::sram_channels $channel] low high
            set west [expr {$::sram_west - 2 * $halo}]
            set east [expr {$::sram_east + 2 * $halo}]
            set entry [expr {abs($dx - $west) <= abs($dx - $east) ? $west : $east}]
            set name "[regsub -all {[^A-Za-z0-9_]} [$net getName] _]_crossing${channel}_tap"
            set pins [lmap iterm $iterms { get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }]

            # Let the kept clock gates among the loads take the new net, then keep them again
            set kept [lmap iterm $iterms { if {![[$iterm getInst] isDoNotTouch]} continue; $iterm getInst }]
            foreach inst $kept {
                $inst setDoNotTouch 0
            }
            set tap [insert_buffer -buffer_cell $master -load_pins $pins -location [list $entry [expr {($low + $high) / 2.0}]] \
                -buffer_name $name -net_name ${name}_net]
            foreach inst $kept {
                $inst setDoNotTouch 1
            }
            set_dont_touch $tap
            incr taps
            puts [format "Clock tree: crossing tap %s for %d clock pins of %s in channel %d, from (%.1f, %.1f)" \
                [get_full_name $tap] [llength $iterms] [$net getName] $channel $dx $dy]
        }
    }
    return $taps
}

# Stop on any tree net that reaches registers in a channel from above the block or from another channel
# The channel taps cover nets with at least channel_tap_min registers there; a smaller group would be timed on a straight
# wire across an SRAM row and drawn round the block's end.
proc check_channel_crossings {} {
    set crossing_nets 0
    foreach net [[ord::get_db_block] getNets] {
        set sinks [channel_sinks $net]
        if {![dict size $sinks]} continue
        set driver [driver_location $net]
        if {![llength $driver]} continue
        lassign $driver dx dy
        # A driver beside the block, or within the halo at its end, reaches the channels there round the rows' ends
        if {$dx <= $::sram_west + $::sram_halo || $dx >= $::sram_east - $::sram_halo} continue
        dict for {channel iterms} $sinks {
            if {$channel == [channel_of $dx $dy]} continue
            puts [format "Clock tree: %s reaches %d registers in channel %d from (%.1f, %.1f)" [$net getName] [llength $iterms] $channel $dx $dy]
            incr crossing_nets
        }
    }
    puts "Clock tree: $crossing_nets tree nets reach a channel across an SRAM row"
    if {$crossing_nets} {
        error "clock tree: $crossing_nets tree nets reach registers in a channel across an SRAM row"
    }
}

# Move one register across the SRAM row beside its channel
# The first net by name whose driver shares a channel with one of its registers loses that register to the next
# channel, so that exactly one net crosses a row: the check's self-test takes this layout as its bad input.
proc move_register_across_row {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set named [lsort -index 0 [lmap net [$block getNets] { list [$net getName] $net }]]
    foreach pair $named {
        set net [lindex $pair 1]
        set driver [driver_location $net]
        if {![llength $driver]} continue
        set own [channel_of {*}$driver]
        if {$own < 0} continue
        set sinks [channel_sinks $net]
        if {![dict exists $sinks $own]} continue
        set target [expr {$own + 1 < [llength $::sram_channels] ? $own + 1 : $own - 1}]
        if {$target < 0} continue
        set inst [[lindex [dict get $sinks $own] 0] getInst]
        lassign [$inst getLocation] x y
        set to_y [expr {round([tcl::mathop::+ {*}[lindex $::sram_channels $target]] / 2.0 * $dbu)}]
        $inst setLocation $x $to_y
        puts [format "Clock tree: moved %s of %s from channel %d at (%.1f, %.1f) to channel %d at (%.1f, %.1f)" \
            [$inst getName] [$net getName] $own [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] \
            $target [expr {$x / double($dbu)}] [expr {$to_y / double($dbu)}]]
        return [$inst getName]
    }
    error "clock tree: no register shares a channel with the driver of its net"
}

# Check a saved layout when run alone
# CROSSING_DEF names the clock tree layout; with CROSSING_MOVED_DEF the run writes the moved copy there instead.
if {[ord::get_db_block] eq "NULL"} {
    source $::env(FLOW_SETTINGS)
    read_lef $::env(TECH_LEF)
    foreach lef $::env(CELL_LEFS) {
        read_lef $lef
    }
    read_def $::env(CROSSING_DEF)
    find_sram_channels
    set spans [lmap channel $::sram_channels { format "y %.1f to %.1f" {*}$channel }]
    puts [format "Clock tree: SRAM channels at %s um, between x %.1f and %.1f um" [join $spans ", "] $::sram_west $::sram_east]

    if {[info exists ::env(CROSSING_MOVED_DEF)]} {
        move_register_across_row
        write_def $::env(CROSSING_MOVED_DEF)
    } else {
        check_channel_crossings
    }
}
