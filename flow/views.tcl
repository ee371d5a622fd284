# xcode hand-off views of one corner: Liberty timing model, and the LEF abstract with the slow corner

source $::env(FLOW_SETTINGS)
set_thread_count $::env(THREADS)
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
    read_lef $lef
}

# Load only this corner's libraries, so that no other corner's delays reach the model
foreach lib $::env(VIEW_LIBS) {
    read_liberty $lib
}
read_db $::env(INPUT_DB)

# Time the functional mode from the view SDC, which drives the ports with ideal sources
set ::SIGNOFF_MODE func
set ::SIGNOFF_CORNER $::env(VIEW_CORNER)
set ::SIGNOFF_ROLE $::env(VIEW_ROLE)
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
# Read the parasitics at this corner's share of the capacitance, as the flat timing does
read_spef [file rootname $::env(SPEF)]_$::env(VIEW_ROLE).spef

write_timing_model -library_name xcode_$::env(VIEW_CORNER) $::env(VIEW_DIR)/xcode_$::env(VIEW_CORNER).lib
if {$::env(VIEW_ROLE) eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/xcode.lef
}
puts "Views: wrote the $::env(VIEW_CORNER) model"
