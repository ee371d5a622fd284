# xcode drawn trunks: wiring and rule check of the trunk nets alone

set_thread_count $::env(THREADS)
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
    read_lef $lef
}
read_def $::env(INPUT_DEF)
set reports $::env(STAGE_DIR)/reports

# Count opens, dead ends and rings of the drawn wiring
set faults [check_wiring -verbose]

# Count what the router reads as violations, routing nothing
detailed_route -check_only -output_drc $reports/trunk_draw_drc.rpt
set violations 0
set drc [open $reports/trunk_draw_drc.rpt]
while {[gets $drc line] >= 0} {
    if {[string match "violation type:*" [string trim $line]]} {
        incr violations
    }
}
close $drc
# Count the antenna violations of the drawn trunks, which no later repair reaches while they are held
check_antennas -report_file $reports/trunk_draw_antenna.rpt
set antennas 0
set report [open $reports/trunk_draw_antenna.rpt]
while {[gets $report line] >= 0} {
    if {[string match "*(VIOLATED)*" $line]} {
        incr antennas
    }
}
close $report
puts "Trunk draw: $faults wiring faults, $violations router violations, $antennas antenna violations on the drawn trunks"
