# Tie cells by neighbourhood

# Give every group of nearby loads of a tie cell its own tie cell, since one tie cannot drive thousands of pins within
# the slew limit. Placement's buffers and inverters on a tie's net come out first, but for those that drive a port,
# and a load behind an odd number of inverters gets the opposite tie.
proc split_tie_loads {tie_master opposite_master group_size} {
    set block [ord::get_db_block]
    set masters [dict create 0 [[ord::get_db] findMaster $tie_master] 1 [[ord::get_db] findMaster $opposite_master]]
    set added 0
    set ties [lmap inst [$block getInsts] { if {[[$inst getMaster] getName] ne $tie_master} continue; set inst }]
    foreach inst $ties {
        # Leave the kept revision ties and their loads as synthesis wrote them
        if {[$inst isDoNotTouch]} continue
        set output ""
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal]} {
                set output $iterm
            }
        }
        if {$output eq "" || [$output getNet] eq "NULL"} continue
        set net [$output getNet]

        # Collect the pins behind the buffers and inverters, with their polarity
        set loads [dict create 0 {} 1 {}]
        set nets [list [list $net 0]]
        set repeaters {}
        while {[llength $nets]} {
            set nets [lassign $nets current]
            lassign $current current_net parity
            foreach iterm [$current_net getITerms] {
                if {![$iterm isInputSignal]} continue
                set load [$iterm getInst]
                set master [[$load getMaster] getName]
                set drives_port 0
                foreach load_output [$load getITerms] {
                    if {[$load_output isOutputSignal] && [$load_output getNet] ne "NULL" && [llength [[$load_output getNet] getBTerms]]} {
                        set drives_port 1
                    }
                }
                if {[regexp {^sg13g2_(buf|inv)_} $master] && ![$load isDoNotTouch] && !$drives_port} {
                    lappend repeaters $load
                    set next [expr {[string match sg13g2_inv_* $master] ? 1 - $parity : $parity}]
                    foreach repeater_output [$load getITerms] {
                        if {[$repeater_output isOutputSignal] && [$repeater_output getNet] ne "NULL"} {
                            lappend nets [list [$repeater_output getNet] $next]
                        }
                    }
                } else {
                    dict lappend loads $parity $iterm
                }
            }
        }
        set count [expr {[llength [dict get $loads 0]] + [llength [dict get $loads 1]]}]
        if {$count <= $group_size && ![llength $repeaters]} continue

        # Take the repeaters and their nets out
        foreach repeater $repeaters {
            set repeater_nets {}
            foreach iterm [$repeater getITerms] {
                if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                    lappend repeater_nets [$iterm getNet]
                }
            }
            odb::dbInst_destroy $repeater
            foreach repeater_net $repeater_nets {
                if {$repeater_net ne $net && ![llength [$repeater_net getBTerms]]} {
                    foreach iterm [$repeater_net getITerms] {
                        $iterm disconnect
                    }
                    odb::dbNet_destroy $repeater_net
                }
            }
        }

        # Sort each polarity's loads into bands of rows, then along each band, and give each group a tie
        foreach parity {0 1} {
            set points [lmap iterm [dict get $loads $parity] {
                set box [[$iterm getInst] getBBox]
                list $iterm [$box xMin] [expr {[$box yMin] / 40000}]
            }]
            set points [lsort -integer -index 1 $points]
            set points [lsort -integer -index 2 $points]
            for {set first 0} {$first < [llength $points]} {incr first $group_size} {
                set group [lrange $points $first [expr {$first + $group_size - 1}]]
                set name "[$inst getName]_split${parity}_$first"
                set tie [odb::dbInst_create $block [dict get $masters $parity] $name]
                set group_net [odb::dbNet_create $block "${name}_net"]
                foreach iterm [$tie getITerms] {
                    if {[$iterm isOutputSignal]} {
                        $iterm connect $group_net
                    }
                }
                foreach point $group {
                    set iterm [lindex $point 0]
                    if {[$iterm getNet] ne "NULL"} {
                        $iterm disconnect
                    }
                    $iterm connect $group_net
                }
                set box [[[lindex $group 0 0] getInst] getBBox]
                $tie setLocation [$box xMin] [$box yMin]
                $tie setPlacementStatus PLACED
                incr added
            }
        }

        # The original tie keeps only the ports it drives, if any
        if {![llength [$net getBTerms]]} {
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $net
            incr added -1
        }
    }
    return $added
}
