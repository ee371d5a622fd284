# xcode trunk rework: route with the trunks released, and report

source $::env(FLOW_SETTINGS)
source [file join [file dirname [info script]] read_design.tcl]
set reports $::env(STAGE_DIR)/reports
set step $::env(TRUNK_STEP)
time_modes_and_corners

# Count what the released trunks still break, then let the router clear it
detailed_route -check_only -output_drc $reports/drc_$step.rpt
lassign [count_route_faults $reports drc_$step.rpt] before unrouted
puts "Trunk: $before router violations with the trunks $step"
detailed_route -output_drc $reports/drc.rpt -verbose 1 {*}$detailed_route_options
lassign [count_route_faults $reports] violations unrouted
puts "Trunk: $violations router violations, $unrouted unrouted nets after the route with the trunks $step"

# The first route with the released trunks leaves tapered pieces, which are widened and routed once more
if {$step eq "released"} {
    write_def $::env(STAGE_DIR)/released_routed.def
} else {
    write_db $::env(STAGE_DIR)/xcode.odb
    write_def $::env(STAGE_DIR)/xcode.def

    # Report every scene on the extracted layout
    extract_routed_parasitics $::env(STAGE_DIR)/xcode.spef
    foreach scene {func_slow shift_slow func_fast shift_fast} {
        puts [format "Trunk: %-10s setup %7.3f ns (total %8.2f), hold %7.3f ns" $scene \
            [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene] [worst_slack -min -scene $scene]]
    }
}
