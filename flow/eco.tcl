# xcode ECO on the routed layout: repair the timing that extraction shows, route the changes, extract again

source $::env(FLOW_SETTINGS)
source [file join [file dirname [info script]] read_design.tcl]
set reports $::env(STAGE_DIR)/reports
time_modes_and_corners
set_thread_count $::env(THREADS)

set extraction [list -ext_model_file $::env(PLATFORM_DIR)/$extraction_rules]
extract_parasitics {*}$extraction
foreach scene {func_slow shift_slow func_fast shift_fast} {
    puts [format "ECO: %-10s setup %7.3f ns, hold %7.3f ns before repair" $scene \
        [worst_slack -max -scene $scene] [worst_slack -min -scene $scene]]
}
# Fill goes out while cells are added and comes back after
remove_fillers
repair_routed_timing -rounds $eco_rounds -setup_margin $eco_setup_margin -hold_margin $eco_hold_margin -extract_args $extraction
filler_placement $fill_cells
check_placement -verbose -report_file_name $reports/check_placement.txt
extract_parasitics {*}$extraction
foreach scene {func_slow shift_slow func_fast shift_fast} {
    puts [format "ECO: %-10s setup %7.3f ns (total %8.2f), hold %7.3f ns after repair" $scene \
        [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene] [worst_slack -min -scene $scene]]
}

# Count what the router left
detailed_route -check_only -output_drc $reports/drc.rpt
lassign [count_route_faults $reports] violations unrouted
puts "ECO: $violations router violations, $unrouted unrouted nets"
write_db $::env(STAGE_DIR)/xcode.odb
write_def $::env(STAGE_DIR)/xcode.def
