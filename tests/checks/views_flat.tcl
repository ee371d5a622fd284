# xcode flat at one corner in one mode, as the views were written

# Read the technology and the cells
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
    read_lef $lef
}

# Load only this corner's libraries
foreach lib $::env(VIEWS_LIBS) {
    read_liberty $lib
}
read_db $::env(VIEWS_DB)
read_spef $::env(VIEWS_SPEF)
puts "views: read the routed block $::env(VIEWS_DB) with $::env(VIEWS_SPEF)"

source [file join [file dirname [info script]] views_ports.tcl]
