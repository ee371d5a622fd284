# xcode ECO on the routed layout

source $::env(FLOW_SETTINGS)
source [file join [file dirname [info script]] read_design.tcl]
set reports $::env(STAGE_DIR)/reports
time_modes_and_corners
set_thread_count $::env(THREADS)
set spef $::env(STAGE_DIR)/xcode.spef

# Mark the trees and port buffers again, which the route stage's DEF does not carry
puts "ECO: [keep_clock_trees] clock tree cells, [keep_port_buffers] port buffers and [keep_spares] spare and revision cells kept as they are"

# Take the fill out, so that new cells find room
remove_fillers

# Repair what the extracted layout misses, route the changed nets and extract again, for a few rounds
for {set round 1} {$round <= $eco_rounds} {incr round} {
    extract_routed_parasitics $spef
    set setup [worst_slack -max]
    set hold [worst_slack -min]
    puts [format "ECO: round %d, setup %.3f ns, hold %.3f ns before repair" $round $setup $hold]
    if {$setup >= $eco_setup_margin && $hold >= $eco_hold_margin} {
        break
    }
    global_route -start_incremental
    repair_design {*}$::env(REPAIR_DESIGN_ARGS)
    repair_timing -setup -setup_margin $eco_setup_margin
    repair_timing -hold -hold_margin $eco_hold_margin
    detailed_placement
    global_route -end_incremental
    detailed_route -output_drc $reports/drc.rpt -verbose 1
}

# Put the fill back and check the routes
filler_placement $fill_cells
connect_supplies
puts "ECO: [check_placement_held $reports/check_placement.txt] trunk cells under their own held stacks, the placement's only faults"
detailed_route -check_only -output_drc $reports/drc.rpt

# Count what the router left, apart from the held trunks' grown copies, and save the layout with the trunks still held
lassign [count_route_faults $reports] violations unrouted
lassign [count_held_trunk_violations $reports/drc.rpt [held_trunk_nets]] violations among
puts "ECO: $violations router violations, $unrouted unrouted nets, and $among between the held trunks' grown copies alone"
write_db $::env(STAGE_DIR)/xcode.odb
write_def $::env(STAGE_DIR)/xcode.def

# Report every scene on the final extraction
extract_routed_parasitics $spef
foreach scene {func_slow shift_slow func_fast shift_fast} {
    puts [format "ECO: %-10s setup %7.3f ns (total %8.2f), hold %7.3f ns after repair" $scene \
        [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene] [worst_slack -min -scene $scene]]
}
report_design_area
