# Clock tree and utilization report of the finished layout, in the functional mode at one corner

source $::env(FLOW_SETTINGS)
source [file join [file dirname [info script]] read_design.tcl]
set reports $::env(STAGE_DIR)/reports
set role [expr {[info exists ::env(CLOCK_ROLE)] ? $::env(CLOCK_ROLE) : "slow"}]

# Time this corner alone, with its own libraries, derates and parasitics
if {$role eq "fast"} {
    foreach lib $::env(FAST_LIBS) {
        read_liberty $lib
    }
}
set ::clock_tree_built 1
set ::SIGNOFF_MODE func
set ::SIGNOFF_ROLE $role
set ::SIGNOFF_CORNER [set ::${role}_corner]
read_sdc -mode func_$role $::env(FUNC_SDC)
define_scene func_$role -mode func_$role -liberty $::env([string toupper $role]_LIBS)
read_spef $::env(STAGE_DIR)/xcode_$role.spef
read_sdc -mode func_$role $::env(FUNC_SDC)

set out [open $reports/clock_trees_$role.txt w]
puts $out [format "%-6s %-8s %-9s %7s %9s %9s %9s %9s" corner clock sinks count earliest latest mean skew]

# Insertion delay and skew of each clock, at the register clock pins and at the SRAM clock pins apart
foreach clock $clock_ports {
    foreach kind {registers srams} {
        set arrivals {}
        foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
            set macro [string match RM_IHPSG13_* [get_property [get_property $pin instance] ref_name]]
            if {($kind eq "srams") != $macro} continue
            if {$macro && [get_property $pin lib_pin_name] ne [dict get $sram_clock_pins $clock]} continue
            lappend arrivals [get_property $pin arrival_max_rise]
        }
        if {![llength $arrivals]} continue
        set arrivals [lsort -real $arrivals]
        set sum 0.0
        foreach arrival $arrivals {
            set sum [expr {$sum + $arrival}]
        }
        set line [format "%-6s %-8s %-9s %7d %9.3f %9.3f %9.3f %9.3f" $role $clock $kind [llength $arrivals] [lindex $arrivals 0] \
            [lindex $arrivals end] [expr {$sum / [llength $arrivals]}] [expr {[lindex $arrivals end] - [lindex $arrivals 0]}]]
        puts $out $line
        puts "Clock report: $line"
    }
}

# Skew of each clock's registers by floorplan region, a register counted in the first region whose box holds it
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
puts $out [format "%-6s %-8s %-16s %7s %9s %9s %9s" corner clock region count earliest latest skew]
foreach clock $clock_ports {
    set by_region [dict create]
    foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
        set inst [sta::sta_to_db_inst [get_property $pin instance]]
        if {[[$inst getMaster] isBlock]} continue
        lassign [$inst getLocation] x y
        set fx [expr {double($x - [$core xMin]) / [$core dx]}]
        set fy [expr {double($y - [$core yMin]) / [$core dy]}]
        set found other
        foreach {name shares members} $regions {
            foreach share $shares {
                lassign $share x0 y0 x1 y1
                if {$fx >= $x0 && $fx < $x1 && $fy >= $y0 && $fy < $y1 && $found eq "other"} {
                    set found $name
                }
            }
        }
        dict lappend by_region $found [get_property $pin arrival_max_rise]
    }
    foreach name [lsort [dict keys $by_region]] {
        set arrivals [lsort -real [dict get $by_region $name]]
        set line [format "%-6s %-8s %-16s %7d %9.3f %9.3f %9.3f" $role $clock $name [llength $arrivals] [lindex $arrivals 0] \
            [lindex $arrivals end] [expr {[lindex $arrivals end] - [lindex $arrivals 0]}]]
        puts $out $line
        puts "Clock report: $line"
    }
}

# Utilization of the rows that the macros leave, with and without fill
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set macro_area 0.0
set cell_area 0.0
set fill_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getName] in $fill_cells} {
        set fill_area [expr {$fill_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set line [format "core %.0f um2, macros %.0f um2, cells %.0f um2, utilization %.1f%% of the core and %.1f%% of the rows beside the macros, fill %.0f um2" \
    $core_area $macro_area $cell_area [expr {100 * ($cell_area + $macro_area) / $core_area}] \
    [expr {100 * $cell_area / ($core_area - $macro_area)}] $fill_area]
puts $out $line
puts "Clock report: $line"
close $out
