# Read the design for a stage

set ::flow_dir [file dirname [info script]]

set_thread_count $::env(THREADS)
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
    read_lef $lef
}
foreach lib $::env(SLOW_LIBS) {
    read_liberty $lib
}
if {[info exists ::env(INPUT_DB)]} {
    read_db $::env(INPUT_DB)
    set_routing_layers -signal $signal_layers -clock $clock_trunk_layers
} elseif {[info exists ::env(INPUT_DEF)]} {
    read_def $::env(INPUT_DEF)
    set_routing_layers -signal $signal_layers -clock $clock_trunk_layers
} else {
    read_verilog $::env(NETLIST)
    link_design $::env(TOP)
}

# Steer sizing and buffering by the tool's own settings
if {[info exists ::env(OPT_CONFIG_ARGS)] && $::env(OPT_CONFIG_ARGS) ne ""} {
    set_opt_config {*}$::env(OPT_CONFIG_ARGS)
}

# Time the functional mode at the slow corner, as sign-off does, but with scan_en switching so that its tree gets repaired
set ::flow_scan_enable_free 1
set ::SIGNOFF_MODE func
set ::SIGNOFF_CORNER $slow_corner
set ::SIGNOFF_ROLE slow
set ::env(SIGNOFF_MODE) $::SIGNOFF_MODE
set ::env(SIGNOFF_CORNER) $::SIGNOFF_CORNER
set ::env(SIGNOFF_ROLE) $::SIGNOFF_ROLE
read_sdc $::env(FUNC_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

# Time both modes at both corners once the clock tree stands
# Each scene reads its mode's SDC in a mode of its own, so that the fast corner gets its own derates and no aging
proc time_modes_and_corners {} {
    foreach lib $::env(FAST_LIBS) {
        read_liberty $lib
    }
    set ::clock_tree_built 1
    read_mode_constraints
    foreach mode {func shift} {
        define_scene ${mode}_slow -mode ${mode}_slow -liberty $::env(SLOW_LIBS)
        define_scene ${mode}_fast -mode ${mode}_fast -liberty $::env(FAST_LIBS)
    }
    source $::env(PLATFORM_DIR)/setRC.tcl
}

# Read each mode's SDC for each role
# Output delays with a reference pin go through output_delay_at_reference while the files are read.
proc read_mode_constraints {} {
    set ::reference_arrivals [dict create]
    rename ::set_output_delay ::flow_set_output_delay
    interp alias {} ::set_output_delay {} ::output_delay_at_reference
    try {
        foreach mode {func shift} sdc [list $::env(FUNC_SDC) $::env(SHIFT_SDC)] {
            foreach role {slow fast} corner [list $::slow_corner $::fast_corner] {
                set ::SIGNOFF_MODE $mode
                set ::SIGNOFF_ROLE $role
                set ::SIGNOFF_CORNER $corner
                set ::env(SIGNOFF_MODE) $mode
                set ::env(SIGNOFF_ROLE) $role
                set ::env(SIGNOFF_CORNER) $corner
                read_sdc -mode ${mode}_$role $sdc
            }
        }
    } finally {
        interp alias {} ::set_output_delay {}
        rename ::flow_set_output_delay ::set_output_delay
    }
}

# Time an output port from the clock's edge, its delay less the arrival at its reference pin in the scene being read
# Sign-off's timer takes that pin's late arrival for setup and its early one for hold, with no reconvergence credit.
# The router's timer times the pin as a capture clock, early for setup with the credit, which read output ports up to
# 0.21 ns worse than sign-off; before the scenes stand, the pin is passed on as it is.
proc output_delay_at_reference {args} {
    set scene ${::SIGNOFF_MODE}_$::SIGNOFF_ROLE
    if {"-reference_pin" ni $args || $scene ni [lmap item [sta::scenes] { $item name }]} {
        return [flow_set_output_delay {*}$args]
    }

    # Split the options from the delay and the ports
    set options {}
    set sides {}
    set values {}
    for {set index 0} {$index < [llength $args]} {incr index} {
        set word [lindex $args $index]
        switch -- $word {
            -clock { set clock [lindex $args [incr index]] }
            -reference_pin { set pin [lindex $args [incr index]] }
            -max - -min { lappend sides $word }
            default {
                if {[string match -* $word] && ![string is double -strict $word]} {
                    lappend options $word
                } else {
                    lappend values $word
                }
            }
        }
    }
    lassign $values delay ports
    set clock [lindex [get_clocks $clock] 0]
    set name [get_name $clock]

    # Take the pin's arrival after the clock's rising edge, once a scene
    set key [list $scene $name [get_full_name $pin]]
    if {![dict exists $::reference_arrivals $key]} {
        with_output_to_variable text [list report_arrival -scene $scene -digits 6 $pin]
        if {![regexp "\\($name \\^\\) r (\\S+):(\\S+)" $text -> early late] || ![string is double -strict $early]} {
            error "output delay: no arrival of $name at [get_full_name $pin] in $scene"
        }
        set rise [sta::time_sta_ui [lindex [$clock waveform] 0]]
        dict set ::reference_arrivals $key [list [expr {$late - $rise}] [expr {$early - $rise}]]
    }
    lassign [dict get $::reference_arrivals $key] late early

    # Set each side that the call names, both where it names neither
    foreach side {-max -min} arrival [list $late $early] {
        if {[llength $sides] && $side ni $sides} continue
        flow_set_output_delay -clock $clock {*}$options $side [expr {$delay - $arrival}] $ports
    }
}

# Tie every cell's supply pins to the grid's nets; a layout read from a DEF needs the rules again
proc connect_supplies {} {
    add_global_connection -net VDD -pin_pattern {^VDD$} -power
    add_global_connection -net VSS -pin_pattern {^VSS$} -ground
    add_global_connection -net VDD -pin_pattern {^VDD!$}
    add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
    add_global_connection -net VSS -pin_pattern {^VSS!$}
    global_connect
}

# Keep the port buffers through the later repairs, since every switching port needs one
proc keep_port_buffers {} {
    set count 0
    foreach bterm [[ord::get_db_block] getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$bterm getName] in $::clock_ports} continue
        foreach iterm [$net getITerms] {
            if {[regexp {^sg13g2_buf_} [[[$iterm getInst] getMaster] getName]]} {
                set_dont_touch [[$iterm getInst] getName]
                incr count
            }
        }
    }
    return $count
}

# Keep the clock trees as built, on a layout read from a DEF, which holds no such marks
proc keep_clock_trees {} {
    set count 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set_dont_touch [[$iterm getInst] getName]
                incr count
            }
        }
    }
    return $count
}

# Keep the spare gates, diodes and ties and the revision's tie cells, on a layout read from a DEF; the spare flops stay free
proc keep_spares {} {
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {([string match spare_* $name] && ![string match spare_*_flop_* $name]) || [string match u_regs.g_revision* $name]} {
            $inst setDoNotTouch 1
            incr count
        }
    }
    return $count
}

# Keep free sites beside the cells that drive the trunk nets, so that their pins get straight via stacks and full-width wires
proc pad_trunk_cells {} {
    if {$::clock_cell_padding == 0} {
        return 0
    }
    set cells {}
    foreach net [[ord::get_db_block] getNets] {
        set rule [$net getNonDefaultRule]
        if {$rule eq "NULL" || [$rule getName] ne "clock_trunk"} continue
        foreach iterm [$net getITerms] {
            lappend cells [[$iterm getInst] getName]
        }
    }
    set cells [lsort -unique $cells]
    set_placement_padding -instances [get_cells $cells] -left $::clock_cell_padding -right $::clock_cell_padding
    return [llength $cells]
}

# Count the violations in the router's report and list the nets without wire; returns both counts
proc count_route_faults {reports {report drc.rpt}} {
    set violations 0
    set drc [open $reports/$report]
    while {[gets $drc line] >= 0} {
        if {[string match "violation type:*" [string trim $line]]} {
            incr violations
        }
    }
    close $drc
    set unrouted {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
        if {[$net getWire] eq "NULL"} {
            lappend unrouted [$net getName]
        }
    }
    set out [open $reports/unrouted.txt w]
    puts $out [join $unrouted \n]
    close $out
    return [list $violations [llength $unrouted]]
}

# Extract the routed wires and time each scene with its corner's share of the capacitance, as sign-off reads them
# The extraction runs in the open tool that sign-off uses, from a DEF of the layout, since the router's own extraction
# gave long clock nets up to half of sign-off's resistance and read hold up to 0.23 ns better than sign-off.
# While the drawn trunks are held as special wiring (TRUNK_HELD names the held nets' statements), the DEF is released
# first, so that the trunks are extracted as the routed nets that they are.
proc extract_routed_parasitics {spef} {
    set def [file rootname $spef]_extract.def
    write_def $def
    if {[info exists ::env(TRUNK_HELD)]} {
        if {[catch {exec python3 [file join $::flow_dir .. scripts trunk_hold.py] release --def $def --held $::env(TRUNK_HELD) \
                --out $def.released 2>@1} message]} {
            error "extract: the held trunks of $def could not be released ($message)"
        }
        file rename -force $def.released $def
    }
    set ::env(EXTRACT_DEF) $def
    set ::env(EXTRACT_SPEF) $spef
    set ::env(EXTRACT_RULES) $::env(PLATFORM_DIR)/$::extraction_rules
    if {[catch {exec {*}$::env(EXTRACT_CMD) [file join $::flow_dir extract.tcl] > [file rootname $spef]_extract.log 2>@1} message]} {
        error "extract: the extraction of $def failed, see [file rootname $spef]_extract.log ($message)"
    }
    file delete $def
    read_scaled_spef $spef

    # Read the constraints again, so that the port references count from the clock arrivals on the extracted wires
    read_mode_constraints
}

# Read a SPEF into every scene, with each corner's share of the capacitance
proc read_scaled_spef {spef} {
    foreach {role factor} $::extraction_capacitance_scale {
        set scaled [file rootname $spef]_$role.spef
        exec sed "1,40s/^\\*C_UNIT 1 PF/*C_UNIT $factor PF/" $spef > $scaled
        if {[catch {exec grep -m1 -x "\\*C_UNIT $factor PF" $scaled}]} {
            error "extract: no capacitance unit line to scale in $spef"
        }
        foreach mode {func shift} {
            read_spef -corner ${mode}_$role $scaled
        }
    }
}

# The trunk nets held as special wiring: the special nets that carry a clock
proc held_trunk_nets {} {
    set names {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial] && [$net getSigType] eq "CLOCK"} {
            lappend names [$net getName]
        }
    }
    return $names
}

# Estimates leave the held trunks without wire, since they have no route of their own: TRUNK_SPEF gives their drawn
# wiring's parasitics, extracted alone, to read after each estimate
proc read_trunk_parasitics {} {
    if {[info exists ::env(TRUNK_SPEF)]} {
        read_scaled_spef $::env(TRUNK_SPEF)
    }
}

# Count the router's violations of a report apart from those between held trunks alone, whose held copies are grown by
# the rule's spacing and so meet each other; these go once the trunks are released, where the finish stage checks them
proc count_held_trunk_violations {report trunk_names} {
    set held [dict create]
    foreach name $trunk_names {
        dict set held $name 1
    }
    set among 0
    set total 0
    set drc [open $report]
    set text [read $drc]
    close $drc
    foreach block [lrange [split [string map [list "violation type:" \x01] $text] \x01] 1 end] {
        incr total
        set sources [regexp -all -inline {net:(\S+)} [lindex [split $block \n] 1]]
        set only_trunks [expr {[llength $sources] > 0}]
        foreach {match name} $sources {
            if {![dict exists $held $name]} {
                set only_trunks 0
            }
        }
        incr among $only_trunks
    }
    return [list [expr {$total - $among}] $among]
}

# Check the placement while the trunks are held: the placer reads each held stack as a blockage over the cell whose pin
# it stands on, so that category is allowed for the cells on the held trunk nets alone, and every other fault fails
proc check_placement_held {report} {
    set trunk_cells [dict create]
    foreach name [held_trunk_nets] {
        foreach iterm [[[ord::get_db_block] findNet $name] getITerms] {
            dict set trunk_cells [[$iterm getInst] getName] 1
        }
    }
    if {![catch {check_placement -verbose -report_file_name $report} message]} {
        return 0
    }
    if {![file exists $report]} {
        error "check_placement failed without a report: $message"
    }
    # The report is JSON: each category's name, then its violations with the instances that they name
    set handle [open $report]
    set text [read $handle]
    close $handle
    set heads [regexp -all -inline -indices {"([A-Za-z_]+)": \{"description"} $text]
    if {![llength $heads]} {
        error "check_placement failed, and its report $report names no category: $message"
    }
    set own 0
    for {set k 0} {$k < [llength $heads]} {incr k 2} {
        lassign [lindex $heads [expr {$k + 1}]] first last
        set category [string range $text $first $last]
        set start [lindex [lindex $heads $k] 1]
        set end [expr {$k + 2 < [llength $heads] ? [lindex [lindex $heads [expr {$k + 2}]] 0] : [string length $text]}]
        set names [regexp -all -inline {"name": "([^"]+)"} [string range $text $start $end]]
        if {![llength $names]} {
            error "check_placement: $category without an instance, see $report"
        }
        foreach {match name} $names {
            if {$category eq "Blocked_layers_failures" && [dict exists $trunk_cells [string map {\\\\ \\} $name]]} {
                incr own
            } else {
                error "check_placement: $category at $name, see $report"
            }
        }
    }
    return $own
}
