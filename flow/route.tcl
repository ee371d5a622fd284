# xcode routing

source $::env(FLOW_SETTINGS)
source [file join [file dirname [info script]] read_design.tcl]
set reports $::env(STAGE_DIR)/reports
time_modes_and_corners

# The route starts from the clock tree's layout with every trunk net drawn and held as special wiring, read from a DEF,
# which holds neither the supply connections nor the marks that keep cells as they are
connect_supplies
puts "Route: [keep_clock_trees] clock tree cells, [keep_port_buffers] port buffers and [keep_spares] spare and revision cells kept as they are"

# The held trunk nets, which the router treats as fixed shapes and routes nothing of
set trunk_nets [held_trunk_nets]
if {![llength $trunk_nets]} {
    error "route: no trunk net held as special wiring in $::env(INPUT_DEF)"
}

# Fix the cells on the trunk nets, whose pins carry the stacks, so that the repairs' legalization leaves them in place
set fixed 0
foreach name $trunk_nets {
    foreach iterm [[[ord::get_db_block] findNet $name] getITerms] {
        set inst [$iterm getInst]
        if {[$inst getPlacementStatus] ne "FIRM"} {
            $inst setPlacementStatus FIRM
            incr fixed
        }
    }
}
puts "Route: [llength $trunk_nets] trunk nets held as drawn, $fixed cells on them fixed in place"

# Global route with capacity held back where the cells' pins crowd the lower layers
foreach {layer adjustment} $global_route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
# ROUTE_DIRTY=1 goes on past overflow and missed timing, so that sign-off can start on a layout that is known to be unclean
set dirty [expr {[info exists ::env(ROUTE_DIRTY)] && $::env(ROUTE_DIRTY)}]
catch {global_route -congestion_report_file $reports/congestion.rpt -verbose} message
set overflow 0
set congestion [open $reports/congestion.rpt]
while {[gets $congestion line] >= 0} {
    if {[string match "violation type:*" $line]} {
        incr overflow
    }
}
close $congestion
puts "Global route: $overflow gcells over capacity"
if {$overflow > $route_overflow_limit && !$dirty} {
    write_db $::env(STAGE_DIR)/global_route_failed.odb
    error "route: global routing left $overflow gcells over capacity, see $reports/congestion.rpt"
}

# Repair timing on the global routes, then route the touched nets again
estimate_parasitics -global_routing
read_trunk_parasitics
foreach scene {func_slow shift_slow func_fast shift_fast} {
    puts [format "Global route: %-10s setup %7.3f ns, hold %7.3f ns before repair" $scene \
        [worst_slack -max -scene $scene] [worst_slack -min -scene $scene]]
}
global_route -start_incremental
repair_design {*}$::env(REPAIR_DESIGN_ARGS)
repair_timing -setup -setup_margin $setup_repair_margin
repair_timing -hold -hold_margin $route_hold_repair_margin
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
read_trunk_parasitics

# Stop here unless timing is nearly met
report_checks -path_delay max -scene func_slow -group_path_count 10 -fields {slew cap fanout} -digits 3 > $reports/global_route_setup.rpt
report_checks -path_delay min -scene func_fast -group_path_count 10 -digits 3 > $reports/global_route_hold.rpt
set setup [worst_slack -max]
set hold [worst_slack -min]
puts [format "Global route: setup %.3f ns (total %.2f ns), hold %.3f ns after repair" $setup [total_negative_slack -max] $hold]
write_db $::env(STAGE_DIR)/global_route.odb
if {!$dirty && ($setup < $route_setup_limit || $hold < $route_hold_limit)} {
    error [format "route: setup %.3f ns or hold %.3f ns is beyond the limits of %.2f and %.2f ns for detailed routing" \
        $setup $hold $route_setup_limit $route_hold_limit]
}

# Repair antennas on the global routes
repair_antennas $antenna_diode -ratio_margin $antenna_ratio_margin
detailed_placement
puts "Route: [check_placement_held $reports/check_placement.txt] trunk cells under their own held stacks, the placement's only faults"

# Fill the rows before detailed routing, with plain fill only
filler_placement $fill_cells
puts "Route: [check_placement_held $reports/check_placement_filled.txt] trunk cells under their own held stacks after fill"

# Detailed route
set_thread_count $::env(THREADS)
# The held trunks stay as drawn: the router loads them as fixed shapes and keeps the rule's spacing to their held copies
detailed_route -output_drc $reports/drc.rpt -verbose 1 {*}$detailed_route_options
check_antennas -report_file $reports/antenna.rpt

# Count router violations and unrouted nets, apart from those between held trunks alone
lassign [count_route_faults $reports] violations unrouted
lassign [count_held_trunk_violations $reports/drc.rpt $trunk_nets] violations among
puts "Route: $violations router violations, $unrouted unrouted nets, and $among between the held trunks' grown copies alone"

write_db $::env(STAGE_DIR)/xcode.odb
write_def $::env(STAGE_DIR)/xcode.def

# Report timing of every scene on the extracted routes
# Extraction refuses a layout with shorts, so fall back to the global routes and say so
if {[catch {extract_routed_parasitics $::env(STAGE_DIR)/xcode.spef} message]} {
    puts "Route: extraction failed ($message), timing below is on the global routes"
    estimate_parasitics -global_routing
}
foreach scene {func_slow shift_slow} {
    report_checks -path_delay max -scene $scene -group_path_count 10 -fields {slew cap fanout} -digits 3 > $reports/setup_$scene.rpt
}
foreach scene {func_fast shift_fast} {
    report_checks -path_delay min -scene $scene -group_path_count 10 -digits 3 > $reports/hold_$scene.rpt
}
foreach scene {func_slow shift_slow func_fast shift_fast} {
    puts [format "Route: %-10s setup %7.3f ns (total %8.2f), hold %7.3f ns" $scene \
        [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene] [worst_slack -min -scene $scene]]
}
report_design_area
