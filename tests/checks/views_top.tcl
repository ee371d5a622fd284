# xcode views in a chip top at one corner in one mode

source $::env(FLOW_SETTINGS)
set out $::env(VIEWS_OUT)

# Read the technology, the cells and the block's abstract
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
    read_lef $lef
}
read_lef $::env(VIEWS_LEF)
set master [[ord::get_db] findMaster xcode]
if {$master eq "NULL"} {
    error "views: $::env(VIEWS_LEF) holds no macro xcode"
}
puts "views: read the abstract $::env(VIEWS_LEF)"

# Read this corner's cells and the block's model
read_liberty $::env(VIEWS_CELL_LIB)
read_liberty $::env(VIEWS_MODEL)
puts "views: read the model $::env(VIEWS_MODEL)"

# Write the pins of the abstract as read, with the planned pin layers
set micron [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
set table [open $out/lef_pins.txt w]
puts $table "plan north $north_pin_layer"
puts $table "plan west $west_pin_layer"
puts $table "plan clocks $clock_pin_layer"
puts $table "size [expr {[$master getWidth] / $micron}] [expr {[$master getHeight] / $micron}]"
foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    puts $table "term $name [$mterm getIoType] [$mterm getSigType]"
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            set layer [expr {[$box isVia] ? "via" : [[$box getTechLayer] getName]}]
            set corners [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {$value / $micron} }]
            puts $table "shape $name $layer $corners"
        }
    }
}
puts $table end
close $table
puts "views: wrote [llength [$master getMTerms]] pins of the abstract to $out/lef_pins.txt"

# Write a chip top with every signal pin of the abstract on a top port of its name
set buses {}
set directions {}
foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    set name [$mterm getName]
    if {![regexp {^(.*)\[(\d+)\]$} $name -> name bit]} {
        set bit {}
    }
    dict lappend buses $name {*}$bit
    dict set directions $name [string tolower [$mterm getIoType]]
}
set verilog [open $out/chip_top.v w]
puts $verilog "module chip_top ([join [dict keys $buses] {, }]);"
dict for {name bits} $buses {
    set range [expr {[llength $bits] ? "\[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\] " : ""}]
    puts $verilog "  [dict get $directions $name] $range$name;"
}
puts $verilog "  xcode block ([join [lmap name [dict keys $buses] { format .%s(%s) $name $name }] {, }]);"
puts $verilog "endmodule"
close $verilog

# Link the top
read_verilog $out/chip_top.v
link_design chip_top
puts "views: linked chip_top with [llength [get_ports *]] ports"

source [file join [file dirname [info script]] views_ports.tcl]
