# xcode finish: final layout, netlist, parasitics and timing reports

source $::env(FLOW_SETTINGS)
source [file join [file dirname [info script]] read_design.tcl]
set reports $::env(STAGE_DIR)/reports
time_modes_and_corners

# The layout is read from the ECO's DEF with the trunks released, as routed nets with the trunk rule
connect_supplies
check_placement -verbose -report_file_name $reports/check_placement.txt

# The router's check of the released layout, trunks and their rule spacing included
detailed_route -check_only -output_drc $reports/drc.rpt
lassign [count_route_faults $reports] violations unrouted
puts "Finish: $violations router violations, $unrouted unrouted nets"
write_db $::env(STAGE_DIR)/xcode.odb
write_def $::env(STAGE_DIR)/xcode.def
write_verilog $::env(STAGE_DIR)/xcode.v

# Parasitics from the routed wires, and the timing of both modes at both corners on them
extract_routed_parasitics $::env(STAGE_DIR)/xcode.spef
foreach scene {func_slow shift_slow} {
    report_checks -path_delay max -scene $scene -group_path_count 10 -fields {slew cap fanout} -digits 3 > $reports/setup_$scene.rpt
}
foreach scene {func_fast shift_fast} {
    report_checks -path_delay min -scene $scene -group_path_count 10 -digits 3 > $reports/hold_$scene.rpt
}
# Slew, capacitance and fanout against the constraints and the libraries, clock paths included, by scene
source [file join [file dirname [info script]] design_rules.tcl]
write_design_rules $reports
foreach scene {func_slow shift_slow func_fast shift_fast} {
    puts [format "Finish: %-10s setup %7.3f ns (total %8.2f), hold %7.3f ns" $scene \
        [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene] [worst_slack -min -scene $scene]]
}
report_design_area
