# xcode clock gates by their registers

# Find the net that drives a gate's enable, back through buffers and inverters
proc enable_source {gate} {
    set net [[$gate findITerm GATE] getNet]
    for {set step 0} {$step < 32} {incr step} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![regexp {^sg13g2_(buf|inv)_} [[$driver getMaster] getName]]} break
        set net [[$driver findITerm A] getNet]
    }
    return [$net getName]
}

# Move each clock gate to the centre of its registers
# Registers in the SRAM channels are left out of the centre, and a centre inside the SRAM block is lifted to the
# block's north edge, so that no gate lands in a channel. A gate stays by its enable logic where its enable has little
# slack, where the enable also drives gates of other units (the entries of the four transmit FIFOs share theirs, and moving
# them would stretch it across all four), or where most of its registers stand in the channels.
proc place_clock_gates {min_slack} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set north -1e9
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set north [expr {max($north, [[$inst getBBox] yMax] / double($dbu))}]
        }
    }
    estimate_parasitics -placement
    set sharing [dict create]
    foreach gate [$block getInsts] {
        if {[string match sg13g2_slgcp_* [[$gate getMaster] getName]]} {
            dict lappend sharing [enable_source $gate] [lindex [split [$gate getName] .] 0]
        }
    }
    set shared 0
    set moved 0
    set kept 0
    set distance 0.0
    foreach gate [$block getInsts] {
        if {![string match sg13g2_slgcp_* [[$gate getMaster] getName]]} continue
        set output [[$gate findITerm GCLK] getNet]
        if {$output eq "NULL"} continue
        set count 0
        set total 0
        set cx 0.0
        set cy 0.0
        foreach iterm [$output getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[[$inst getMaster] isBlock]} continue
            lassign [$inst getLocation] x y
            set x [expr {$x / double($dbu)}]
            set y [expr {$y / double($dbu)}]
            incr total
            if {[channel_of $x $y] >= 0} continue
            set cx [expr {$cx + $x}]
            set cy [expr {$cy + $y}]
            incr count
        }
        if {!$count} continue
        if {2 * $count <= $total} {
            puts [format "Clock gates: %s stays, %d of its %d registers stand in the SRAM channels" [$gate getName] \
                [expr {$total - $count}] $total]
            incr kept
            continue
        }
        if {[llength [lsort -unique [dict get $sharing [enable_source $gate]]]] > 1} {
            incr kept
            incr shared
            continue
        }
        set cx [expr {$cx / $count}]
        set cy [expr {$cy / $count}]
        if {$cx > $::sram_west && $cx < $::sram_east && $cy < $north} {
            set cy [expr {$north + 2.0 * $::sram_halo}]
        }
        set slack [get_property [get_pins [$gate getName]/GATE] slack_max]
        if {$slack < $min_slack} {
            puts [format "Clock gates: %s stays by its enable logic, enable slack %.3f ns" [$gate getName] $slack]
            incr kept
            continue
        }
        lassign [$gate getLocation] gx gy
        set distance [expr {$distance + abs($gx / double($dbu) - $cx) + abs($gy / double($dbu) - $cy)}]
        $gate setLocation [expr {round($cx * $dbu)}] [expr {round($cy * $dbu)}]
        $gate setPlacementStatus PLACED
        incr moved
    }
    detailed_placement
    puts [format "Clock gates: %d moved to the centre of their registers, %.0f um on average; %d stay, %d of them on an enable shared with other units" \
        $moved [expr {$moved ? $distance / $moved : 0.0}] $kept $shared]
    return $moved
}
