# xcode hand-off constraints of one mode at one corner

source $::env(FLOW_SETTINGS)
set_thread_count $::env(THREADS)
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
    read_lef $lef
}
foreach lib $::env(VIEW_LIBS) {
    read_liberty $lib
}
read_db $::env(INPUT_DB)

# Read the block's constraints as before the clock tree
# Each port delay then refers to the clock at its port, which a chip top has with the model as well as with the
# netlist. After the tree the block refers it to a register inside, which the model lacks and which differs by corner.
set ::SIGNOFF_MODE $::env(VIEW_MODE)
set ::SIGNOFF_CORNER $::env(VIEW_CORNER)
set ::SIGNOFF_ROLE $::env(VIEW_ROLE)
set ::clock_tree_built 0
read_sdc $::env(VIEW_BLOCK_SDC)

write_sdc $::env(VIEW_OUT)
puts "Views: wrote the $::env(VIEW_MODE) constraints at $::env(VIEW_CORNER)"
