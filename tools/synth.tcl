# xcode synthesis script

source [file join [file dirname $::env(FLOW_SETTINGS)] cells.tcl]
set out $::env(SYNTH_OUT)
file mkdir $out/reports
set_thread_count $::env(SYNTH_THREADS)

# Read libraries, standard cells first
foreach lib $::env(SYNTH_LIBS) {
    read_liberty $lib
}
read_lef -tech $::env(TECH_LEF)
foreach lef $::env(SYNTH_LEFS) {
    read_lef $lef
}

# Bar cells that the flow adds or swaps in later
set_dont_use $::env(SYNTH_DONT_USE)

# Read the RTL
read_rtl -top $::env(SYNTH_TOP) -parameter COMPACT_BLOCKS=$::env(COMPACT_BLOCKS) {*}$::env(SYNTH_FILES)

# Keep registers as written so that the register count fixes the outline
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_keep_hierarchy -all -across

# Read constraints of the functional mode at the slow corner
set ::SIGNOFF_MODE func
set ::SIGNOFF_CORNER $slow_corner
set ::SIGNOFF_ROLE slow
foreach name {SIGNOFF_MODE SIGNOFF_CORNER SIGNOFF_ROLE} {
    set ::env($name) [set ::$name]
}
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Keep every clock gate of the RTL, the always-enabled ones too
set clock_gates [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1" *]
set_dont_touch $clock_gates
puts "Synthesis: [llength $clock_gates] clock gates kept"

# Keep the tie cells of the RTL, which hold the revision for a metal change
set ties [get_cells -hierarchical -filter "ref_name =~ sg13g2_tie*" *]
set_dont_touch $ties
puts "Synthesis: [llength $ties] tie cells kept"

# The inner stages guide the equivalence check
synthesize -effort $::env(SYNTH_EFFORT) -stages $out/stages

# Write the netlist with module paths in every cell name
write_netlist -flat -paths $out/xcode.v
report_results > $out/reports/results.txt
report_cell_usage -flat > $out/reports/cell_usage.txt
report_checks -path_count 20 > $out/reports/checks.txt

# Count cells and area, with every flop at the size of its scan twin
set counts [dict create logic 0 buffer 0 tie 0 register 0 clock_gate 0 macro 0]
set areas [dict create logic 0.0 buffer 0.0 tie 0.0 register 0.0 clock_gate 0.0 macro 0.0]
set scan_extra 0.0
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    set area [get_property $cell area]
    if {[get_property $cell is_macro] || [get_property $cell is_memory]} {
        set kind macro
    } elseif {[string match sg13g2_tie* $master]} {
        set kind tie
    } elseif {[get_property $cell is_buffer]} {
        set kind buffer
    } elseif {[string match *gcp* $master]} {
        set kind clock_gate
    } elseif {[dict exists $scan_twins $master]} {
        set kind register
        set twin [dict get $scan_twins $master]
        set scan_extra [expr {$scan_extra + [get_property [lindex [get_lib_cells */$twin] 0] area] - $area}]
    } else {
        set kind logic
    }
    dict incr counts $kind
    dict set areas $kind [expr {[dict get $areas $kind] + $area}]
}
set std_area 0.0
set std_count 0
foreach kind {logic buffer tie register clock_gate} {
    set std_area [expr {$std_area + [dict get $areas $kind]}]
    incr std_count [dict get $counts $kind]
}
set report [open $out/reports/area.txt w]
foreach kind {logic register clock_gate buffer tie macro} {
    puts $report [format "%-12s %8d cells %14.1f um2" $kind [dict get $counts $kind] [dict get $areas $kind]]
}
puts $report [format "cells_without_buffers_and_ties %d" [expr {[dict get $counts logic] + [dict get $counts register] + [dict get $counts clock_gate]}]]
puts $report [format "standard_cells %d" $std_count]
puts $report [format "standard_cell_area_um2 %.1f" $std_area]
puts $report [format "scan_area_um2 %.1f" [expr {$std_area + $scan_extra}]]
puts $report [format "macro_area_um2 %.1f" [dict get $areas macro]]
close $report
set report [open $out/reports/area.txt]
puts [read $report]
close $report
