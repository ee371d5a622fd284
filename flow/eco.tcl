# xcode ECO on the routed layout: repair the timing that extraction shows, route the changes, extract again

source $::env(FLOW_SETTINGS)
source [file join [file dirname [info script]] read_design.tcl]
set reports $::env(STAGE_DIR)/reports
time_modes_and_corners
set_thread_count $::env(THREADS)

set extraction [list -ext_model_file $::env(PLATFORM_DIR)/$extraction_rules]

# Repair with fill out of the way, by the tool layer's hook if it gives one
set ::eco_extraction $extraction
set ::eco_reports $reports
remove_fillers
if {[info exists ::env(ECO_REPAIR_HOOK)] && $::env(ECO_REPAIR_HOOK) ne ""} {
    source $::env(ECO_REPAIR_HOOK)
} else {
    global_route -start_incremental
    repair_design
    repair_timing -setup -setup_margin $eco_setup_margin
    repair_timing -hold -hold_margin $eco_hold_margin
    detailed_placement
    global_route -end_incremental
    filler_placement $fill_cells
    detailed_route -output_drc $reports/drc.rpt
}
check_placement -verbose -report_file_name $reports/check_placement.txt

# Count what the router left, and save the layout before extraction, which drops the router's patches
lassign [count_route_faults $reports] violations unrouted
puts "ECO: $violations router violations, $unrouted unrouted nets"
write_db $::env(STAGE_DIR)/xcode.odb
write_def $::env(STAGE_DIR)/xcode.def

extract_routed_parasitics $::env(STAGE_DIR)/xcode.spef
foreach scene {func_slow shift_slow func_fast shift_fast} {
    puts [format "ECO: %-10s setup %7.3f ns (total %8.2f), hold %7.3f ns after repair" $scene \
        [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene] [worst_slack -min -scene $scene]]
}
