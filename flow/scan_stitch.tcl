# Scan chain stitching

# Collect the scan flops behind each clock port, through buffers, inverters and clock gates
proc scan_flops_by_clock {clocks} {
    set block [ord::get_db_block]
    set found {}
    foreach clock $clocks {
        set flops {}
        set nets [list [[$block findBTerm $clock] getNet]]
        set seen {}
        while {[llength $nets]} {
            set nets [lassign $nets net]
            if {[dict exists $seen [$net getName]]} continue
            dict set seen [$net getName] 1
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                set master [$inst getMaster]
                set pin [[$iterm getMTerm] getName]
                if {[$master isBlock]} continue
                if {[$inst findITerm SCD] ne "NULL"} {
                    if {$pin eq "CLK"} {
                        lappend flops $inst
                    }
                    continue
                }
                if {[string match *gcp* [$master getName]] || [regexp {^sg13g2_(buf|inv|clkbuf|clkinv)_} [$master getName]]} {
                    foreach output [$inst getITerms] {
                        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                            lappend nets [$output getNet]
                        }
                    }
                    continue
                }
                error "scan stitch: [$inst getName] ([$master getName]) stands on the clock network of $clock"
            }
        }
        dict set found $clock $flops
    }
    return $found
}

# Order one domain's flops into chains: equal stripes north to south, each a snake of bands that starts and ends at the west edge
proc order_scan_chains {flops count band_height} {
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set points {}
    foreach inst $flops {
        set box [$inst getBBox]
        lappend points [list $inst [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    }
    set points [lsort -real -decreasing -index 2 $points]
    set total [llength $points]
    set chains {}
    set first 0
    for {set chain 0} {$chain < $count} {incr chain} {
        set size [expr {$total / $count + ($chain < $total % $count ? 1 : 0)}]
        set stripe [lrange $points $first [expr {$first + $size - 1}]]
        incr first $size

        # Cut the stripe into an even number of bands
        set top [lindex $stripe 0 2]
        set bottom [lindex $stripe end 2]
        set bands [expr {2 * max(1, round(($top - $bottom) / (2.0 * $band_height)))}]
        set height [expr {max(($top - $bottom) / $bands, 1e-3)}]
        set snake {}
        for {set band 0} {$band < $bands} {incr band} {
            set members [lmap point $stripe {
                set index [expr {min($bands - 1, int(($top - [lindex $point 2]) / $height))}]
                if {$index != $band} continue
                set point
            }]
            set order [expr {$band % 2 ? "-decreasing" : "-increasing"}]
            lappend snake {*}[lmap point [lsort -real $order -index 1 $members] { lindex $point 0 }]
        }

        # Keep a synchronizer's first stage off the end of the chain
        set last [expr {[llength $snake] - 1}]
        while {$last >= 0 && [string match *meta_q* [[lindex $snake $last] getName]]} {
            incr last -1
        }
        if {$last < 0} {
            error "scan stitch: chain $chain holds only synchronizer first stages"
        }
        lappend chains [concat [lreplace $snake $last $last] [list [lindex $snake $last]]]
    }
    return $chains
}

# Remove the cells that only fed a net whose last load is gone
proc remove_dead_logic {net} {
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        if {[llength [$net getBTerms]]} continue
        set driver ""
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            } elseif {[$iterm isInputSignal]} {
                incr loads
            }
        }
        if {$loads} continue
        if {$driver ne ""} {
            foreach iterm [$driver getITerms] {
                if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                    lappend nets [$iterm getNet]
                }
            }
            odb::dbInst_destroy $driver
        }
        odb::dbNet_destroy $net
    }
}

# Stitch the chains from scan_in[i] to scan_out[i] and write one line per flop
proc stitch_scan_chains {chain_clocks band_height report} {
    set block [ord::get_db_block]
    set domains [scan_flops_by_clock [lsort -unique $chain_clocks]]
    set stitched 0
    foreach flop [concat {*}[dict values $domains]] {
        set stitched_flop([$flop getName]) 0
    }
    set all_scan [lmap inst [$block getInsts] { if {[$inst findITerm SCD] eq "NULL"} continue; set inst }]
    if {[llength $all_scan] != [array size stitched_flop]} {
        error "scan stitch: [llength $all_scan] scan flops, of which [array size stitched_flop] are behind the clock ports"
    }

    set scan_mode_net [[$block findBTerm scan_mode] getNet]
    if {$scan_mode_net eq "NULL"} {
        error "scan stitch: scan_mode drives no net"
    }
    set scan_out_gate_master [[ord::get_db] findMaster sg13g2_and2_1]

    set out [open $report w]
    puts $out "# chain position clock flop"
    set chain 0
    foreach clock [lsort -unique $chain_clocks] {
        set indices [lsearch -all $chain_clocks $clock]
        set chains [order_scan_chains [dict get $domains $clock] [llength $indices] $band_height]
        foreach index $indices flops $chains {
            set net [[$block findBTerm "scan_in\[$index\]"] getNet]
            set position 0
            foreach flop $flops {
                set scan_data [$flop findITerm SCD]
                set old [$scan_data getNet]
                $scan_data disconnect
                $scan_data connect $net
                set output [$flop findITerm Q]
                set net [$output getNet]
                if {$net eq "NULL"} {
                    set net [odb::dbNet_create $block "scan_link_[$flop getName]"]
                    $output connect $net
                }
                puts $out "$index $position $clock [$flop getName]"
                incr position
            }

            # Move the port's buffer from its tie onto the last flop
            set port_net [[$block findBTerm "scan_out\[$index\]"] getNet]
            set buffer ""
            foreach iterm [$port_net getITerms] {
                if {[$iterm isOutputSignal]} {
                    set buffer [$iterm getInst]
                }
            }
            if {$buffer eq "" || ![regexp {^sg13g2_buf_} [[$buffer getMaster] getName]]} {
                error "scan stitch: scan_out\[$index\] has no buffer to take over"
            }
            # Gate the chain's end with scan_mode, so that scan_out holds low in the functional mode
            set input [$buffer findITerm A]
            set tie [$input getNet]
            $input disconnect
            set gate [odb::dbInst_create $block $scan_out_gate_master "scan_out_gate_$index"]
            [$gate findITerm A] connect $net
            [$gate findITerm B] connect $scan_mode_net
            set gated [odb::dbNet_create $block "scan_out_gated_$index"]
            [$gate findITerm X] connect $gated
            $input connect $gated
            set box [[lindex $flops end] getBBox]
            $gate setLocation [$box xMin] [$box yMin]
            $gate setPlacementStatus PLACED
            remove_dead_logic $tie
            puts [format "Scan chain %2d: %5d flops on %s" $index $position $clock]
            incr stitched $position
        }
    }
    close $out
    puts "Scan chains: $stitched flops stitched into [llength $chain_clocks] chains"
}
