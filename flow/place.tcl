# xcode placement

source $::env(FLOW_SETTINGS)
source [file join [file dirname [info script]] read_design.tcl]
source [file join [file dirname [info script]] scan_swap.tcl]
source [file join [file dirname [info script]] scan_stitch.tcl]
source [file join [file dirname [info script]] tie_fanout.tcl]
source [file join [file dirname [info script]] spares.tcl]
source [file join [file dirname [info script]] region_density.tcl]
set reports $::env(STAGE_DIR)/reports

# Swap in scan flops before any cell is placed
swap_scan_flops [dict create {*}$scan_twins]
global_connect

# Keep the clock gates that the RTL instantiates
set clock_gates [get_cells -filter "ref_name =~ sg13g2_*gcp_*" *]
set_dont_touch $clock_gates
puts "Placement: [llength $clock_gates] clock gates kept"

# Keep the revision's tie cells, one for each bit, which repairs would otherwise merge into one
set revision_ties {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match u_regs.g_revision* [$inst getName]] && [string match sg13g2_tie* [[$inst getMaster] getName]]} {
        $inst setDoNotTouch 1
        lappend revision_ties $inst
    }
}
if {![llength $revision_ties]} {
    error "placement: no tie cell of the revision found"
}
puts "Placement: [llength $revision_ties] revision tie cells kept"

# Place for timing
set placement_options [list -timing_driven -density $place_density]
if {$place_routability_driven} {
    lappend placement_options -routability_driven
}
global_placement {*}$placement_options

# Place the spare groups, whose flops join the chains of their domains
place_spare_cells $reports/spares.txt

# Stitch the scan chains by location
stitch_scan_chains $scan_chain_clocks $scan_band_height $::env(STAGE_DIR)/scan_chains.txt

# Give the loads of each tie cell their own ties, a group of neighbours each
foreach {tie_master opposite_master} $tie_masters {
    puts "Placement: [split_tie_loads $tie_master $opposite_master $tie_group_size] tie cells added for $tie_master"
}

# Buffer the ports, then repair slew, load and fanout, which also builds the scan_en tree
buffer_ports
estimate_parasitics -placement

keep_port_buffers
repair_design {*}$::env(REPAIR_DESIGN_ARGS)

# Legalize, then repair what the moves broke
detailed_placement
improve_placement
estimate_parasitics -placement
repair_design {*}$::env(REPAIR_DESIGN_ARGS)
detailed_placement
check_placement -verbose -report_file_name $reports/check_placement.txt

# Count the scan_en tree
set nets [list [[[ord::get_db_block] findBTerm scan_en] getNet]]
set buffers 0
set widest 0
while {[llength $nets]} {
    set nets [lassign $nets net]
    set loads [lmap iterm [$net getITerms] { if {![$iterm isInputSignal]} continue; set iterm }]
    set widest [expr {max($widest, [llength $loads])}]
    foreach iterm $loads {
        set inst [$iterm getInst]
        if {[regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
            incr buffers
            lappend nets [[$inst findITerm [expr {[string match *inv* [[$inst getMaster] getName]] ? "Y" : "X"}]] getNet]
        }
    }
}
puts "Placement: scan_en tree of $buffers buffers and inverters, largest fanout $widest"

# Model the early SRAM clocks that the clock tree builds
# Without them every SRAM read shows a nanosecond short, and the SRAM enables a nanosecond long.
set sram_clock_pins [get_pins -of_objects [get_cells -filter "ref_name =~ RM_IHPSG13_*"] -filter "name == A_CLK || name == B_CLK"]
set_clock_latency -[expr {$sram_clock_offset}] $sram_clock_pins

# Repair setup, then legalize
estimate_parasitics -placement
repair_timing -setup
detailed_placement

# Report timing at the slow corner
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 3 > $reports/setup.rpt
report_checks -path_delay max -group_path_count 5 -unique_paths_to_endpoint -digits 3 -format end > $reports/setup_ends.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/design_rules.rpt
set worst [worst_slack -max]
set total [total_negative_slack -max]
set verdict [expr {$worst >= $setup_target ? "within" : "beyond"}]
puts [format "Placement: worst setup slack %.3f ns, total negative slack %.2f ns, %s the target of %.2f ns" $worst $total $verdict $setup_target]
report_design_area
report_region_density {} $reports/regions.txt

write_db $::env(STAGE_DIR)/xcode.odb
write_def $::env(STAGE_DIR)/xcode.def
write_verilog $::env(STAGE_DIR)/xcode.v
