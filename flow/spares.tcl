# Spare cells

# Centre of a list of instances, in database units
proc instance_centre {insts} {
    set x 0.0
    set y 0.0
    foreach inst $insts {
        set box [$inst getBBox]
        set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
        set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
    }
    set count [llength $insts]
    return [list [expr {$x / $count}] [expr {$y / $count}]]
}

# Grid points of the spare groups: a lattice over the core, less the SRAM block's box and the band under the north pins
proc spare_grid_points {target north_band sram_halo clearance} {
    set block [ord::get_db_block]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set core_x0 [expr {[$core xMin] / double($dbu)}]
    set core_y0 [expr {[$core yMin] / double($dbu)}]
    set core_x1 [expr {[$core xMax] / double($dbu)}]
    set core_y1 [expr {[$core yMax] / double($dbu)}]

    # Find the SRAM block and the keep-out that covers it, its channels and the corridor east of it
    set srams [lmap inst [$block getInsts] { if {![[$inst getMaster] isBlock]} continue; set inst }]
    if {![llength $srams]} {
        error "spares: no SRAM found"
    }
    set sram_x0 $core_x1
    set sram_y1 $core_y0
    foreach inst $srams {
        set box [$inst getBBox]
        set sram_x0 [expr {min($sram_x0, [$box xMin] / double($dbu))}]
        set sram_y1 [expr {max($sram_y1, [$box yMax] / double($dbu))}]
    }
    set keep_x0 [expr {$sram_x0 - $sram_halo}]
    set keep_y1 [expr {$sram_y1 + $sram_halo}]
    set band_y0 [expr {$core_y1 - $north_band}]
    puts [format "Spares: keep-out x %.2f to %.2f, y %.2f to %.2f, and %.1f um round it; north band from y %.2f" $keep_x0 $core_x1 $core_y0 $keep_y1 $clearance $band_y0]

    # Try pitches round the square root of the area per group, and keep the lattice that comes closest to the target
    set area [expr {($core_x1 - $core_x0) * ($band_y0 - $core_y0) - ($core_x1 - $keep_x0 + $clearance) * ($keep_y1 + $clearance - $core_y0)}]
    set best ""
    for {set step -40} {$step <= 40} {incr step} {
        set pitch [expr {sqrt($area / $target) * (1.0 + $step / 200.0)}]
        set points {}
        for {set x [expr {$core_x0 + $pitch / 2}]} {$x < $core_x1} {set x [expr {$x + $pitch}]} {
            for {set y [expr {$core_y0 + $pitch / 2}]} {$y < $band_y0} {set y [expr {$y + $pitch}]} {
                if {$x >= $keep_x0 - $clearance && $y <= $keep_y1 + $clearance} continue
                lappend points [list $x $y]
            }
        }
        set miss [expr {abs([llength $points] - $target)}]
        if {$best eq "" || $miss < [lindex $best 0] || ($miss == [lindex $best 0] && $pitch > [lindex $best 1])} {
            set best [list $miss $pitch $points]
        }
    }
    lassign $best miss pitch points
    puts [format "Spares: %d grid points at a pitch of %.1f um over %.3f mm2" [llength $points] $pitch [expr {$area / 1e6}]]
    return $points
}

# Points beside the control units, each at the centre of its unit's cells
proc spare_unit_points {units spacing} {
    set block [ord::get_db_block]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set points {}
    foreach {unit count} $units {
        set insts [lmap inst [$block getInsts] { if {![string match "$unit.*" [$inst getName]]} continue; set inst }]
        if {![llength $insts]} {
            error "spares: no cell of $unit"
        }
        lassign [instance_centre $insts] x y
        for {set index 0} {$index < $count} {incr index} {
            set offset [expr {($index - ($count - 1) / 2.0) * $spacing}]
            lappend points [list [expr {$x / $dbu + $offset}] [expr {$y / $dbu}] $unit]
        }
    }
    return $points
}

# Clock domain of each point: the majority of the nearest registers, and at least a minimum of points for every domain
proc spare_domains {points domains neighbours minimum} {
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set registers {}
    dict for {clock flops} $domains {
        foreach flop $flops {
            lassign [instance_centre [list $flop]] x y
            lappend registers [list [expr {$x / $dbu}] [expr {$y / $dbu}] $clock]
        }
    }

    # Vote among the nearest registers
    set chosen {}
    foreach point $points {
        lassign $point px py
        set near [lrange [lsort -real -index 0 [lmap register $registers {
            lassign $register x y clock
            list [expr {hypot($x - $px, $y - $py)}] $clock
        }]] 0 [expr {$neighbours - 1}]]
        set votes [dict create]
        foreach entry $near {
            dict incr votes [lindex $entry 1]
        }
        set best ""
        dict for {clock count} $votes {
            if {$best eq "" || $count > [dict get $votes $best]} {
                set best $clock
            }
        }
        lappend chosen $best
    }

    # Give a domain with too few points those nearest to the centre of its registers
    dict for {clock flops} $domains {
        set have [llength [lsearch -all $chosen $clock]]
        if {$have >= $minimum} continue
        lassign [instance_centre $flops] cx cy
        set cx [expr {$cx / $dbu}]
        set cy [expr {$cy / $dbu}]
        set order [lsort -real -index 1 [lmap point $points index [lsearch -all $points *] {
            lassign $point px py
            list $index [expr {hypot($px - $cx, $py - $cy)}]
        }]]
        foreach entry $order {
            if {$have >= $minimum} break
            set index [lindex $entry 0]
            if {[lindex $chosen $index] eq $clock} continue
            lset chosen $index $clock
            incr have
        }
    }
    return $chosen
}

# Create one group at a point: its gates, flops and ties, laid in short rows from the point
proc create_spare_group {number x y clock gates flop_master flop_count tie_loads report} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
    set row_width [expr {30 * $dbu}]
    set name_prefix [format "spare_%02d" $number]
    set cells {}

    # Create the gates and the flops
    foreach {master kind count} $gates {
        for {set index 0} {$index < $count} {incr index} {
            set inst [odb::dbInst_create $block [$db findMaster $master] "${name_prefix}_${kind}_$index"]
            lappend cells $inst
        }
    }
    set flops {}
    for {set index 0} {$index < $flop_count} {incr index} {
        set inst [odb::dbInst_create $block [$db findMaster $flop_master] "${name_prefix}_flop_$index"]
        lappend flops $inst
        lappend cells $inst
    }

    # Tie the gate inputs and each flop's data low, each flop's reset high
    set low_pins {}
    foreach inst $cells {
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal]} continue
            set pin [[$iterm getMTerm] getName]
            if {[lsearch -exact $flops $inst] >= 0 && $pin ne "D"} continue
            if {[string match *antenna* [[$inst getMaster] getName]]} continue
            lappend low_pins $iterm
        }
    }
    set ties {}
    for {set first 0} {$first < [llength $low_pins]} {incr first $tie_loads} {
        lappend ties [list sg13g2_tielo L_LO tielo [lrange $low_pins $first [expr {$first + $tie_loads - 1}]]]
    }
    set high_pins [lmap flop $flops { $flop findITerm RESET_B }]
    lappend ties [list sg13g2_tiehi L_HI tiehi $high_pins]
    set tie_numbers [dict create tielo 0 tiehi 0]
    foreach tie $ties {
        lassign $tie master output kind pins
        set inst [odb::dbInst_create $block [$db findMaster $master] "${name_prefix}_${kind}_[dict get $tie_numbers $kind]"]
        set net [odb::dbNet_create $block "[$inst getName]_net"]
        [$inst findITerm $output] connect $net
        foreach iterm $pins {
            $iterm connect $net
        }
        dict incr tie_numbers $kind
        lappend cells $inst
    }

    # Clock each flop from its domain's net, with the scan enable, and its own output as scan data until stitching
    set clock_net [[$block findBTerm $clock] getNet]
    set enable_net [[$block findBTerm scan_en] getNet]
    foreach flop $flops {
        [$flop findITerm CLK] connect $clock_net
        [$flop findITerm SCE] connect $enable_net
        set output [odb::dbNet_create $block "[$flop getName]_q"]
        [$flop findITerm Q] connect $output
        [$flop findITerm SCD] connect $output
    }

    # Keep the gates and ties from every repair; the flops stay free for the clock tree builder
    foreach inst $cells {
        if {[lsearch -exact $flops $inst] < 0} {
            $inst setDoNotTouch 1
        }
    }

    # Lay the cells in rows from the point; legalization finds their sites
    set x0 [expr {round($x * $dbu)}]
    set cx $x0
    set cy [expr {round($y * $dbu)}]
    foreach inst $cells {
        set width [[$inst getMaster] getWidth]
        if {$cx + $width > $x0 + $row_width} {
            set cx $x0
            incr cy $row_height
        }
        $inst setLocation $cx $cy
        $inst setPlacementStatus PLACED
        puts $report [format "%02d %-9s %9.2f %9.2f %s" $number $clock [expr {$cx / double($dbu)}] [expr {$cy / double($dbu)}] [$inst getName]]
        incr cx $width
    }
    return [llength $cells]
}

# Place every spare group, after the first global placement and before the scan chains are stitched
proc place_spare_cells {report_file} {
    global spare_grid_groups spare_unit_groups spare_unit_spacing spare_north_band spare_sram_clearance sram_halo spare_gates spare_flop_master
    global spare_flops_per_group spare_domain_neighbours spare_domain_min_groups spare_tie_loads scan_chain_clocks
    set points [spare_grid_points $spare_grid_groups $spare_north_band $sram_halo $spare_sram_clearance]
    lappend points {*}[spare_unit_points $spare_unit_groups $spare_unit_spacing]
    set domains [scan_flops_by_clock [lsort -unique $scan_chain_clocks]]
    set clocks [spare_domains $points $domains $spare_domain_neighbours $spare_domain_min_groups]

    set report [open $report_file w]
    puts $report "# group clock x y cell"
    set total 0
    set flops_by_clock [dict create]
    foreach point $points clock $clocks number [lsearch -all $points *] {
        lassign $point x y
        incr total [create_spare_group $number $x $y $clock $spare_gates $spare_flop_master $spare_flops_per_group $spare_tie_loads $report]
        dict incr flops_by_clock $clock $spare_flops_per_group
    }
    close $report
    dict for {clock count} $flops_by_clock {
        puts [format "Spares: %3d flops on %s" $count $clock]
    }
    puts "Spares: [llength $points] groups of [expr {$total / [llength $points]}] cells, $total cells"
}
