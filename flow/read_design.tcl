# Read the design for a stage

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
} else {
    read_verilog $::env(NETLIST)
    link_design $::env(TOP)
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
proc time_modes_and_corners {} {
    foreach lib $::env(FAST_LIBS) {
        read_liberty $lib
    }
    set ::clock_tree_built 1
    foreach mode {func shift} sdc [list $::env(FUNC_SDC) $::env(SHIFT_SDC)] {
        set ::SIGNOFF_MODE $mode
        set ::env(SIGNOFF_MODE) $mode
        read_sdc -mode $mode $sdc
    }
    foreach mode {func shift} {
        define_scene ${mode}_slow -mode $mode -liberty $::env(SLOW_LIBS)
        define_scene ${mode}_fast -mode $mode -liberty $::env(FAST_LIBS)
    }
    source $::env(PLATFORM_DIR)/setRC.tcl
}

# Count the violations in the router's report and list the nets without wire; returns both counts
proc count_route_faults {reports} {
    set violations 0
    set drc [open $reports/drc.rpt]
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

# Extract the routed wires and time with them; the parasitics pass through a SPEF file, which every scene reads
proc extract_routed_parasitics {spef} {
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/$::extraction_rules
    write_spef $spef
    read_spef $spef
}
