# xcode placement

source $::env(FLOW_SETTINGS)
source [file join [file dirname [info script]] read_design.tcl]
source [file join [file dirname [info script]] scan_swap.tcl]
source [file join [file dirname [info script]] region_density.tcl]
set reports $::env(STAGE_DIR)/reports

# Swap in scan flops before any cell is placed
swap_scan_flops [dict create {*}$scan_twins]
global_connect

# Keep the clock gates that the RTL instantiates
set clock_gates [get_cells -filter "ref_name =~ sg13g2_*gcp_*" *]
set_dont_touch $clock_gates
puts "Placement: [llength $clock_gates] clock gates kept"

# Place for timing, then repair slew, load and fanout
global_placement -timing_driven -density $place_density
estimate_parasitics -placement
repair_design {*}$::env(REPAIR_DESIGN_ARGS)

# Legalize, then repair what the moves broke
detailed_placement
improve_placement
estimate_parasitics -placement
repair_design {*}$::env(REPAIR_DESIGN_ARGS)
detailed_placement
check_placement -verbose -report_file_name $reports/check_placement.txt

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
