# xcode trunk rework: check the released trunks of a round

source $::env(FLOW_SETTINGS)
set_thread_count $::env(THREADS)
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
    read_lef $lef
}
read_def $::env(INPUT_DEF)
detailed_route -check_only -output_drc $::env(STAGE_DIR)/reports/released_$::env(TRUNK_ROUND).rpt
