# xcode hand-off views of one mode at one corner: Liberty timing model, and the LEF abstract once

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

# Time the mode from its hand-off constraints without driving cells, with this corner's derates
# An input's driving cell would count into every arc of the model, and the chip's own driver then once more.
read_sdc $::env(VIEW_SDC)
read_sdc $::env(VIEW_DERATES)
set_propagated_clock [all_clocks]
# Read the parasitics at this corner's share of the capacitance, as the flat timing does
read_spef [file rootname $::env(SPEF)]_$::env(VIEW_ROLE).spef

write_timing_model -library_name [file rootname [file tail $::env(VIEW_MODEL)]] $::env(VIEW_MODEL)
puts "Views: wrote the $::env(VIEW_MODE) model at $::env(VIEW_CORNER)"
if {[info exists ::env(VIEW_LEF)]} {
    write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
    puts "Views: wrote the abstract"
}
