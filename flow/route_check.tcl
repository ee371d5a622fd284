# Global route of the placed design, to judge a floorplan or placement before the clock tree

source $::env(FLOW_SETTINGS)
source [file join [file dirname [info script]] read_design.tcl]
set reports $::env(STAGE_DIR)/reports
foreach {layer adjustment} $global_route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -allow_congestion -congestion_report_file $reports/route_check.rpt -verbose
set overflow 0
set congestion [open $reports/route_check.rpt]
while {[gets $congestion line] >= 0} {
    if {[string match "violation type:*" $line]} {
        incr overflow
    }
}
close $congestion
estimate_parasitics -global_routing
puts [format "Route check: %d gcells over capacity, setup %.3f ns on the global routes" $overflow [worst_slack -max]]
