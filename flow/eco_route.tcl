# xcode route of a metal-only change

source $::env(FLOW_SETTINGS)
source [file join [file dirname [info script]] read_design.tcl]
set reports $::env(STAGE_DIR)/reports
file mkdir $reports

# Every net but the changed ones comes held as special wiring, so the router keeps it as drawn
connect_supplies
set block [ord::get_db_block]
set free_nets [lmap net [$block getNets] { if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue; set net }]
puts "ECO route: [llength $free_nets] nets to route, [expr {[llength [$block getNets]] - [llength $free_nets]}] held or supply nets"

# Route the changed nets, globally and in detail
foreach {layer adjustment} $global_route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $reports/congestion.rpt -verbose
set_thread_count $::env(THREADS)
detailed_route -output_drc $reports/drc.rpt -verbose 1 {*}$detailed_route_options
check_antennas -report_file $reports/antenna.rpt

# Count router violations, unrouted nets and antenna violations of the routed nets
# Violations among held nets alone come from their held copies (the trunks' grown ones, and ends and notches of the
# copies), and go when they are released; the finish stage checks the released layout.
set held_names [lmap net [$block getNets] { if {![$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue; $net getName }]
lassign [count_route_faults $reports] violations unrouted
lassign [count_held_trunk_violations $reports/drc.rpt $held_names] violations among
set antennas 0
set net_name ""
set report [open $reports/antenna.rpt]
while {[gets $report line] >= 0} {
    regexp {^Net: (\S+)} $line -> net_name
    if {[string match "*(VIOLATED)*" $line] && [lsearch -exact $held_names $net_name] < 0} {
        incr antennas
    }
}
close $report
puts "ECO route: $violations router violations, $unrouted unrouted nets, $antennas antenna violations on the routed nets, and $among among held nets alone"
write_def $::env(STAGE_DIR)/xcode.def
if {$violations || $unrouted || $antennas} {
    error "eco route: the changed nets are not routed clean, see $reports"
}
