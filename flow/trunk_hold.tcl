# xcode trunk rework: route the other nets around the trunks, which are held as special wiring

source $::env(FLOW_SETTINGS)
set_thread_count $::env(THREADS)
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
    read_lef $lef
}
read_def $::env(INPUT_DEF)
set reports $::env(STAGE_DIR)/reports

# Clear what the new pin stacks and full-width pieces break; what stays names the accesses to leave alone next round
detailed_route -output_drc $reports/held_$::env(TRUNK_ROUND).rpt -verbose 1 {*}$detailed_route_options
write_def $::env(STAGE_DIR)/held_routed.def
