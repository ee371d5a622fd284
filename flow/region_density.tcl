# Region density report

# Write a table of each region's cell area over its row area, by assignment and, once placed, by position
proc report_region_density {twins file} {
    upvar #0 regions regions region_density_limit limit
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set core_width [expr {[$core xMax] - [$core xMin]}]
    set core_height [expr {[$core yMax] - [$core yMin]}]
    set boxes {}
    set patterns {}
    foreach {name shares members} $regions {
        foreach share $shares {
            lassign $share x0 y0 x1 y1
            dict lappend boxes $name [list [expr {[$core xMin] + $x0 * $core_width}] [expr {[$core yMin] + $y0 * $core_height}] \
                                          [expr {[$core xMin] + $x1 * $core_width}] [expr {[$core yMin] + $y1 * $core_height}]]
        }
        dict set patterns $name $members
    }

    # Add up the row area inside each region
    set free {}
    dict for {name list} $boxes {
        set sum 0.0
        foreach box $list {
            lassign $box left bottom right top
            foreach row [$block getRows] {
                set bbox [$row getBBox]
                set width [expr {min($right, [$bbox xMax]) - max($left, [$bbox xMin])}]
                set height [expr {min($top, [$bbox yMax]) - max($bottom, [$bbox yMin])}]
                if {$width > 0 && $height > 0} {
                    set sum [expr {$sum + double($width) * $height}]
                }
            }
        }
        dict set free $name $sum
    }

    # Add up the cells of each region by name and by place
    set assigned {}
    set placed {}
    foreach name [dict keys $boxes] {
        dict set assigned $name 0.0
        dict set placed $name 0.0
    }
    set other 0.0
    set placed_count 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master isFiller]} continue
        set area [expr {double([$master getWidth]) * [$master getHeight]}]
        if {[dict exists $twins [$master getName]]} {
            set twin [[ord::get_db] findMaster [dict get $twins [$master getName]]]
            set area [expr {double([$twin getWidth]) * [$twin getHeight]}]
        }
        set owner ""
        dict for {name members} $patterns {
            foreach pattern $members {
                if {[string match $pattern [$inst getName]]} {
                    set owner $name
                    break
                }
            }
            if {$owner ne ""} break
        }
        if {$owner eq ""} {
            set other [expr {$other + $area}]
        } else {
            dict set assigned $owner [expr {[dict get $assigned $owner] + $area}]
        }
        if {[$inst isPlaced]} {
            incr placed_count
            set bbox [$inst getBBox]
            set x [expr {([$bbox xMin] + [$bbox xMax]) / 2}]
            set y [expr {([$bbox yMin] + [$bbox yMax]) / 2}]
            dict for {name list} $boxes {
                foreach box $list {
                    lassign $box left bottom right top
                    if {$x >= $left && $x < $right && $y >= $bottom && $y < $top} {
                        dict set placed $name [expr {[dict get $placed $name] + $area}]
                    }
                }
            }
        }
    }

    set out [open $file w]
    set worst 0.0
    set line [format "%-16s %12s %12s %9s %9s" region row_um2 cells_um2 assigned placed]
    puts $out $line
    puts $line
    foreach name [dict keys $boxes] {
        set rows [dict get $free $name]
        set by_name [expr {$rows > 0 ? [dict get $assigned $name] / $rows : 0.0}]
        set by_place [expr {$rows > 0 && $placed_count ? [dict get $placed $name] / $rows : 0.0}]
        set worst [expr {max($worst, $by_name, $by_place)}]
        set line [format "%-16s %12.0f %12.0f %8.1f%% %8.1f%%" $name [expr {$rows / $dbu / $dbu}] \
            [expr {[dict get $assigned $name] / $dbu / $dbu}] [expr {100 * $by_name}] [expr {100 * $by_place}]]
        puts $out $line
        puts $line
    }
    set line [format "%-16s %12s %12.0f" unassigned - [expr {$other / $dbu / $dbu}]]
    puts $out $line
    puts $line
    set verdict [expr {$worst <= $limit ? "within" : "over"}]
    set line [format "worst region density %.1f%%, %s the limit of %.0f%%" [expr {100 * $worst}] $verdict [expr {100 * $limit}]]
    puts $out $line
    puts $line
    close $out
}
