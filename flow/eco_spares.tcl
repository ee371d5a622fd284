# xcode metal-only change on spare cells

source $::env(FLOW_SETTINGS)
source [file join [file dirname [info script]] eco_settings.tcl]
source [file join [file dirname [info script]] read_design.tcl]
set reports $::env(STAGE_DIR)/reports
file mkdir $reports

# The layout is the base release's finished DEF, with its supplies to connect again
connect_supplies
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set eco_name $::env(ECO_NAME)

# Read the change: gates in spare masters, output terms and revision bits
set eco_gates {}
set eco_outputs {}
set eco_revisions {}
set eco_home ""
proc eco_home {unit} {
    set ::eco_home $unit
}
set eco_near ""
proc eco_near {instance} {
    set ::eco_near $instance
}
proc eco_gate {name kind connections {clock ""} args} {
    set register ""
    if {$kind eq "flop"} {
        if {$clock eq ""} {
            error "eco: flop $name names no clock"
        }
        set kind flop:$clock
        if {[llength $args] % 2 || [llength [dict remove $args register]]} {
            error "eco: flop $name takes only {register NAME} after its clock"
        }
        if {[dict exists $args register]} {
            set register [dict get $args register]
        }
    } elseif {[llength $args]} {
        error "eco: gate $name is no flop and names no register"
    }
    lappend ::eco_gates [list $name $kind $connections $::eco_near $register]
}
proc eco_output {port net} {
    lappend ::eco_outputs [list $port $net]
}
proc eco_revision {bit value} {
    lappend ::eco_revisions [list $bit $value]
}
source $::env(ECO_GATES)
puts "ECO: [llength $eco_gates] gates, [llength $eco_outputs] output terms and [llength $eco_revisions] revision bits in $::env(ECO_GATES)"

# Find instances by their RTL names, without escapes and the register suffix of synthesis ($_DFF_PP0_ and the like).
# Only that suffix is taken off: a cell that the layout names after a register, such as the tie cell
# u_regs.select_q[18]$_DFF_P__42767 of release 1.9, keeps its own name and cannot take the register's.
set by_name [dict create]
foreach inst [$block getInsts] {
    set name [string map {\\ ""} [$inst getName]]
    dict set by_name $name $inst
    if {[regexp {^(.*)\$_[A-Z]+(?:_[A-Z0-9]+)*_$} $name -> register]} {
        dict set by_name $register $inst
    }
}
proc find_instance {name} {
    if {![dict exists $::by_name $name]} {
        error "eco: no instance $name in the layout"
    }
    return [dict get $::by_name $name]
}

# Centre of an instance or a port, in um
proc location_of {object} {
    set box [$object getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

# Driver of a net, an instance or a port
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    foreach bterm [$net getBTerms] {
        return $bterm
    }
    error "eco: net [$net getName] has no driver"
}

proc net_loads {net} {
    return [lmap iterm [$net getITerms] { if {![$iterm isInputSignal]} continue; set iterm }]
}

# First of the buffers that repeat an output port's value up to its port buffer, each the only load of its input net;
# a new term goes ahead of it, so that the repeaters still drive the long wire to the port
proc port_chain_head {port} {
    set buffer [net_driver [[$::block findBTerm $port] getNet]]
    while 1 {
        set input [[$buffer findITerm A] getNet]
        set driver [repeater_of $input]
        if {$driver eq ""} {
            return $buffer
        }

        # Step back over a buffer, or over a pair of inverters, which keeps the value's sense
        if {[regexp {^sg13g2_buf_} [[$driver getMaster] getName]]} {
            set buffer $driver
            continue
        }
        set first [repeater_of [[$driver findITerm A] getNet]]
        if {$first eq "" || ![regexp {^sg13g2_inv_} [[$first getMaster] getName]]} {
            return $buffer
        }
        set buffer $first
    }
}

# Driver of a net that is a plain buffer or inverter with that net as its only load, else nothing
proc repeater_of {net} {
    if {$net eq "NULL" || [llength [net_loads $net]] != 1} {
        return ""
    }
    set driver [net_driver $net]
    if {[string match *dbBTerm* $driver] || ![regexp {^sg13g2_(buf|inv)_} [[$driver getMaster] getName]]} {
        return ""
    }
    return $driver
}

# Net of an anchor in the base layout: a register's output, the net after an input port's buffer, the net into the
# buffers that repeat an output port's value, or the net on a pin
proc anchor_net {anchor} {
    lassign $anchor kind name pin
    switch -- $kind {
        q {
            set net [[[find_instance $name] findITerm Q] getNet]
        }
        pin {
            set net [[[find_instance $name] findITerm $pin] getNet]
        }
        in {
            set net [[$::block findBTerm $name] getNet]
            set loads [net_loads $net]
            if {[llength $loads] == 1 && [regexp {^sg13g2_buf_} [[[[lindex $loads 0] getInst] getMaster] getName]]} {
                set buffer [[lindex $loads 0] getInst]
                set net [[$buffer findITerm X] getNet]
            }
        }
        into {
            set net [[[port_chain_head $name] findITerm A] getNet]
        }
        default {
            error "eco: unknown anchor $anchor"
        }
    }
    if {$net eq "NULL"} {
        error "eco: anchor $anchor is on no net"
    }
    return $net
}

# Nets that carry the same value as an anchor's net, through the buffers and the pairs of inverters that repeat it
proc buffered_copies {net} {
    set reached [list [list $net 0]]
    for {set index 0} {$index < [llength $reached]} {incr index} {
        lassign [lindex $reached $index] current inverted
        foreach iterm [net_loads $current] {
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^sg13g2_buf_} $master]} {
                set output [[$inst findITerm X] getNet]
                set next $inverted
            } elseif {[regexp {^sg13g2_inv_} $master]} {
                set output [[$inst findITerm Y] getNet]
                set next [expr {1 - $inverted}]
            } else {
                continue
            }
            if {$output ne "NULL" && [$output getSigType] ni {CLOCK POWER GROUND}} {
                lappend reached [list $output $next]
            }
        }
    }
    return [lmap entry $reached { if {[lindex $entry 1]} continue; lindex $entry 0 }]
}

# Distance from a point to the nearest pin of a net, in um
proc net_distance {net x y} {
    set best 1e9
    foreach object [concat [lmap iterm [$net getITerms] { $iterm getInst }] [$net getBTerms]] {
        lassign [location_of $object] px py
        set best [expr {min($best, hypot($px - $x, $py - $y))}]
    }
    return $best
}

# Take the copy of an anchor's net with room for one more load whose nearest pin is nearest to a point. Where that
# copy lies more than eco_copy_reach further off than a full one, a free spare buffer takes over the load of the full
# copy that stands nearest to the point, and its output is a new copy with room.
proc anchor_copy {anchor x y} {
    set net [anchor_net $anchor]
    if {[lindex $anchor 0] eq "into"} {
        return $net
    }
    set roomy ""
    set nearest ""
    foreach copy [buffered_copies $net] {
        set distance [net_distance $copy $x $y]
        if {[llength [net_loads $copy]] < $::eco_fanout_limit && ($roomy eq "" || $distance < [lindex $roomy 1])} {
            set roomy [list $copy $distance]
        }
        foreach load [net_loads $copy] {
            lassign [location_of [$load getInst]] lx ly
            set load_distance [expr {hypot($lx - $x, $ly - $y)}]
            if {$nearest eq "" || $load_distance < [lindex $nearest 1]} {
                set nearest [list $load $load_distance $copy]
            }
        }
    }
    if {$roomy ne "" && ($nearest eq "" || [lindex $roomy 1] <= [lindex $nearest 1] + $::eco_copy_reach)} {
        lassign $roomy copy distance
        if {$distance <= $::eco_repeat_distance} {
            return $copy
        }

        # A far copy gets a spare buffer beside its nearest pin, which drives the long wire to the gate
        set best ""
        foreach object [concat [lmap iterm [$copy getITerms] { $iterm getInst }] [$copy getBTerms]] {
            lassign [location_of $object] px py
            set from_pin [expr {hypot($px - $x, $py - $y)}]
            if {$best eq "" || $from_pin < [lindex $best 0]} {
                set best [list $from_pin $px $py]
            }
        }
        lassign $best from_pin px py
        set buffer [take_spare buf $px $py "a repeater of $anchor"]
        $buffer setDoNotTouch 0
        set repeated [odb::dbNet_create $::block "eco_${::eco_name}_repeat_[$buffer getName]"]
        [$buffer findITerm A] disconnect
        [$buffer findITerm A] connect $copy
        [$buffer findITerm X] connect $repeated
        changed_net $copy
        changed_net $repeated
        puts [format "ECO: %s repeats %s for a load %.0f um away" [$buffer getName] [$copy getName] $distance]
        return $repeated
    }
    lassign $nearest load distance copy
    lassign [location_of [$load getInst]] lx ly
    set buffer [take_spare buf [expr {($lx + $x) / 2}] [expr {($ly + $y) / 2}] "a new copy of $anchor"]
    $buffer setDoNotTouch 0
    set split [odb::dbNet_create $::block "eco_${::eco_name}_copy_[$buffer getName]"]
    changed_net $copy
    $load disconnect
    $load connect $split
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $copy
    [$buffer findITerm X] connect $split
    changed_net $split
    puts [format "ECO: %s copies %s for a load of %s, %.0f um from the point" [$buffer getName] [$copy getName] [[$load getInst] getName] $distance]
    return $split
}

# Take the nearest free spare of a kind to a point, within the reach
proc take_spare {kind x y purpose} {
    set best ""
    foreach inst [expr {[dict exists $::free $kind] ? [dict get $::free $kind] : {}}] {
        lassign [location_of $inst] sx sy
        set distance [expr {hypot($sx - $x, $sy - $y)}]
        if {$best eq "" || $distance < [lindex $best 1]} {
            set best [list $inst $distance]
        }
    }
    if {$best eq "" || [lindex $best 1] > $::eco_spare_reach} {
        error [format "eco: no free spare of kind %s (%s) within %.0f um of (%.1f, %.1f) for %s" \
            $kind [expr {[dict exists $::kind_master $kind] ? [dict get $::kind_master $kind] : "no such spare"}] $::eco_spare_reach $x $y $purpose]
    }
    lassign $best inst distance
    dict set ::free $kind [lsearch -all -inline -not -exact [dict get $::free $kind] $inst]
    lappend ::spares_taken [list $purpose $kind $inst $distance]
    return $inst
}

# Nets whose connections the change makes or breaks
set changed [dict create]
proc changed_net {net} {
    if {$net ne "NULL"} {
        dict set ::changed [$net getName] $net
    }
}

# Clock port that a flop's clock comes from, up through the tree's buffers, inverters and clock gates
proc clock_of {flop} {
    set net [[$flop findITerm CLK] getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver [net_driver $net]
        set input [lindex [lmap iterm [$driver getITerms] { if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] ni {A CLK}} continue; set iterm }] 0]
        if {$input eq ""} break
        set net [$input getNet]
    }
    error "eco: no clock port found behind [$flop getName]"
}

# Spares by kind, free while a gate's output drives nothing and a flop's data is tied
set spares_taken {}
set kind_master [dict create]
foreach {master kind count} $spare_gates {
    dict set kind_master $kind $master
}
set free [dict create]
foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]]} continue
    regexp {^spare_\d+_([a-z0-9]+)_\d+$} [$inst getName] -> kind
    if {$kind eq "flop"} {
        set data [[$inst findITerm D] getNet]
        if {$data eq "NULL" || ![string match spare_*_tielo_*_net [$data getName]]} continue
        set kind flop:[clock_of $inst]
    } else {
        set outputs [lmap iterm [$inst getITerms] { if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue; set iterm }]
        if {[llength $outputs]} continue
    }
    dict lappend free $kind $inst
    if {[string match flop:* $kind]} {
        dict set kind_master $kind $spare_flop_master
    }
}
dict for {kind insts} $free {
    puts [format "ECO: %3d free spares of kind %s" [llength $insts] $kind]
}

# Home of the change: the centre of the unit that it lives in, where its first gates go
if {$eco_home eq ""} {
    error "eco: the gate list names no home unit (eco_home)"
}
set home_cells [lmap inst [$block getInsts] { if {![string match "$eco_home.*" [$inst getName]]} continue; set inst }]
if {![llength $home_cells]} {
    error "eco: no cell of the home unit $eco_home"
}
set home_x 0.0
set home_y 0.0
foreach inst $home_cells {
    lassign [location_of $inst] x y
    set home_x [expr {$home_x + $x / [llength $home_cells]}]
    set home_y [expr {$home_y + $y / [llength $home_cells]}]
}
puts [format "ECO: home of the change at the centre of %s, (%.1f, %.1f)" $eco_home $home_x $home_y]

# Pin locations of every copy of an anchor's net, each copy a list of points
proc anchor_points {anchor} {
    if {![dict exists $::anchor_cache $anchor]} {
        set net [anchor_net $anchor]
        set copies [expr {[lindex $anchor 0] eq "into" ? [list $net] : [buffered_copies $net]}]
        dict set ::anchor_cache $anchor [lmap copy $copies {
            lmap object [concat [lmap iterm [$copy getITerms] { $iterm getInst }] [$copy getBTerms]] { location_of $object }
        }]
    }
    return [dict get $::anchor_cache $anchor]
}
set anchor_cache [dict create]

# Choose a spare for each gate in the list's order: for a term ahead of an output port's buffer, the free one of its
# kind nearest to those buffers; for any other gate, the free one with the least wire to what it connects, that is to
# its neighbours in the list that are placed already (weighted, since a far anchor gets a repeater anyway) and to the
# nearest pin of each anchor's copies, with a small pull towards the home that settles gates with nothing placed
# around them. A gate that the list places near an instance
# takes a spare within eco_near_radius of it, and its far connections get repeaters.
proc wire_cost {sx sy points anchors} {
    set cost [expr {0.05 * hypot($sx - $::home_x, $sy - $::home_y)}]
    set far 0.0
    foreach point $points {
        set distance [expr {hypot($sx - [lindex $point 0], $sy - [lindex $point 1])}]
        set cost [expr {$cost + $::eco_neighbour_weight * $distance}]
        set far [expr {max($far, $distance)}]
    }
    foreach anchor $anchors {
        set nearest 1e9
        foreach copy [anchor_points $anchor] {
            foreach point $copy {
                set nearest [expr {min($nearest, hypot($sx - [lindex $point 0], $sy - [lindex $point 1]))}]
            }
        }
        # A register's output has the whole period to reach the gate, an input port's value only what its budget leaves
        set weight [expr {[lindex $anchor 0] eq "q" ? $::eco_register_weight : 1.0}]
        set cost [expr {$cost + $weight * $nearest}]
        set far [expr {max($far, $nearest)}]
    }
    return [list $cost $far]
}
set patch_places [dict create]
set chosen [dict create]
# Write the map under a temporary name, so that a run that stops leaves no map rather than a short one
file delete -force $reports/eco_map.txt
set map_report [open $reports/eco_map.txt.partial w]
puts $map_report "# gate kind spare x y farthest connection, and the RTL register that a flop carries"
foreach gate $eco_gates {
    lassign $gate name kind connections near register
    if {![dict exists $kind_master $kind]} {
        error "eco: gate $name wants kind $kind, which no spare group holds"
    }
    set points {}
    set near_points [expr {$near eq "" ? {} : [list [location_of [find_instance $near]]]}]
    set anchors {}
    set port_points {}
    foreach {pin connection} $connections {
        if {[lindex $connection 0] eq "into"} {
            lappend port_points [location_of [port_chain_head [lindex $connection 1]]]
        } elseif {[llength $connection] > 1} {
            lappend anchors $connection
        } elseif {[dict exists $patch_places $connection]} {
            lappend points {*}[dict get $patch_places $connection]
        }
    }
    if {[llength $port_points]} {
        lassign [lindex $port_points 0] x y
        set inst [take_spare $kind $x $y "gate $name"]
        set distance [lindex $spares_taken end 3]
    } else {
        set best ""
        foreach candidate [expr {[dict exists $free $kind] ? [dict get $free $kind] : {}}] {
            lassign [location_of $candidate] sx sy
            if {[llength $near_points] && hypot($sx - [lindex $near_points 0 0], $sy - [lindex $near_points 0 1]) > $eco_near_radius} continue
            lassign [wire_cost $sx $sy $points $anchors] cost far
            if {$far > $eco_spare_reach && ![llength $near_points]} continue
            if {$best eq "" || $cost < [lindex $best 1]} {
                set best [list $candidate $cost $far]
            }
        }
        if {$best eq ""} {
            error [format "eco: no free spare of kind %s within %.0f um of everything that gate %s connects to" $kind $eco_spare_reach $name]
        }
        lassign $best inst cost distance
        dict set free $kind [lsearch -all -inline -not -exact [dict get $free $kind] $inst]
        lappend spares_taken [list "gate $name" $kind $inst $distance]
    }
    dict set chosen $name $inst
    lassign [location_of $inst] sx sy
    foreach {pin connection} $connections {
        if {[llength $connection] == 1} {
            dict lappend patch_places $connection [list $sx $sy]
        }
    }
    set line [format "%-16s %-6s %-20s %9.2f %9.2f %7.1f" $name $kind [$inst getName] $sx $sy $distance]
    if {$register ne ""} {
        append line " $register"
    }
    puts $map_report $line
}
close $map_report
file rename -force $reports/eco_map.txt.partial $reports/eco_map.txt

# Name the patch's nets: a flop's output keeps the net that stitches it into its chain
set patch_nets [dict create]
foreach gate $eco_gates {
    lassign $gate name kind connections
    if {[string match flop:* $kind] && [dict exists $connections Q]} {
        set inst [dict get $chosen $name]
        dict set patch_nets [dict get $connections Q] [[$inst findITerm Q] getNet]
    }
}
proc patch_net {name} {
    if {![dict exists $::patch_nets $name]} {
        dict set ::patch_nets $name [odb::dbNet_create $::block "eco_${::eco_name}_$name"]
    }
    return [dict get $::patch_nets $name]
}

# Connect each chosen spare, its ties given up; output terms take the old net into their gate, so they come after
foreach gate $eco_gates {
    lassign $gate name kind connections
    set inst [dict get $chosen $name]
    $inst setDoNotTouch 0
    lassign [location_of $inst] sx sy
    foreach {pin connection} $connections {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} {
            error "eco: gate $name: [[$inst getMaster] getName] has no pin $pin"
        }
        if {[llength $connection] > 1} {
            set net [anchor_copy $connection $sx $sy]
        } else {
            set net [patch_net $connection]
        }
        if {[$iterm getNet] eq $net} continue
        changed_net [$iterm getNet]
        if {[$iterm getNet] ne "NULL"} {
            $iterm disconnect
        }
        $iterm connect $net
        changed_net $net
    }
}
# Give a patch net whose loads stand far from its driver a spare buffer beside the driver, which takes the far loads
foreach name [dict keys $patch_nets] {
    set net [dict get $patch_nets $name]
    set driver [net_driver $net]
    if {[string match *dbBTerm* $driver]} continue
    lassign [location_of $driver] dx dy
    set far_loads {}
    set farthest 0.0
    foreach load [net_loads $net] {
        lassign [location_of [$load getInst]] lx ly
        set distance [expr {hypot($lx - $dx, $ly - $dy)}]
        set farthest [expr {max($farthest, $distance)}]
        if {$distance > $eco_repeat_distance / 2} {
            lappend far_loads $load
        }
    }
    if {$farthest <= $eco_repeat_distance} continue
    set buffer [take_spare buf $dx $dy "a repeater of patch net $name"]
    $buffer setDoNotTouch 0
    set repeated [odb::dbNet_create $block "eco_${eco_name}_${name}_repeated"]
    foreach load $far_loads {
        $load disconnect
        $load connect $repeated
    }
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $repeated
    changed_net $net
    changed_net $repeated
    puts [format "ECO: %s repeats patch net %s for %d loads up to %.0f um away" [$buffer getName] $name [llength $far_loads] $farthest]
}

foreach output $eco_outputs {
    lassign $output port name
    set buffer [port_chain_head $port]
    set input [$buffer findITerm A]
    changed_net [$input getNet]
    $input disconnect
    $input connect [patch_net $name]
    changed_net [patch_net $name]
    puts "ECO: $port now driven through [$buffer getName] from [[patch_net $name] getName]"
}

# Move each changed revision bit's load to the nearest tie of its new value. Every bit's tie and loads are found before
# any load moves, and no revision tie takes another bit's load: on release 1.9 the nearest low tie to bit 0's load was
# bit 1's own tie, and bit 1's move then took that load back with its own.
set revision_ties {}
set revision_moves {}
foreach revision $eco_revisions {
    lassign $revision bit value
    set tie ""
    dict for {name inst} $by_name {
        if {[string match "u_regs.g_revision\\\[$bit\\\].u_tie.*.u_cell" $name]} {
            set tie $inst
        }
    }
    if {$tie eq ""} {
        error "eco: no tie cell of revision bit $bit"
    }
    set new_master [expr {$value ? "sg13g2_tiehi" : "sg13g2_tielo"}]
    if {[[$tie getMaster] getName] eq $new_master} {
        error "eco: revision bit $bit is $value already"
    }
    set old_net [[lindex [lmap iterm [$tie getITerms] { if {![$iterm isOutputSignal]} continue; set iterm }] 0] getNet]
    lappend revision_moves [list $bit $value $new_master $old_net [net_loads $old_net]]
}
dict for {name inst} $by_name {
    if {[string match "u_regs.g_revision\\\[*\\\].u_tie.*.u_cell" $name] && $inst ni $revision_ties} {
        lappend revision_ties $inst
    }
}
foreach move $revision_moves {
    lassign $move bit value new_master old_net loads
    foreach load $loads {
        lassign [location_of [$load getInst]] lx ly
        set best ""
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] getName] ne $new_master || $inst in $revision_ties} continue
            set output [lindex [lmap iterm [$inst getITerms] { if {![$iterm isOutputSignal]} continue; set iterm }] 0]
            if {[$output getNet] eq "NULL" || [llength [net_loads [$output getNet]]] >= $eco_fanout_limit} continue
            lassign [location_of $inst] tx ty
            set distance [expr {hypot($tx - $lx, $ty - $ly)}]
            if {$best eq "" || $distance < [lindex $best 1]} {
                set best [list [$output getNet] $distance $inst]
            }
        }
        if {$best eq ""} {
            error "eco: no $new_master with room for revision bit $bit"
        }
        lassign $best net distance inst
        $load disconnect
        $load connect $net
        changed_net $old_net
        changed_net $net
        puts [format "ECO: revision bit %d now %d from %s, %.1f um from its load" $bit $value [$inst getName] $distance]
    }
}

# Take the wiring off every changed net, which is routed again on its own
set names [lsort [dict keys $changed]]
set out [open $::env(STAGE_DIR)/changed_nets.txt w]
puts $out "# nets whose connections the change made, to be routed again"
foreach name $names {
    set net [dict get $changed $name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    puts $out $name
}
close $out

# List the pins of the used spares, whose access the route must find clear
set out [open $::env(STAGE_DIR)/spare_pins.txt w]
puts $out "# pins of the spares that the change connects"
foreach taken $spares_taken {
    set inst [lindex $taken 2]
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
            puts $out "[$inst getName] [[$iterm getMTerm] getName]"
        }
    }
}
close $out

# Count the spares used by kind
set used [dict create]
foreach taken $spares_taken {
    dict incr used [lindex $taken 1]
}
puts "ECO: spares used: [join [lmap {kind count} $used { set kind "$count $kind" }] {, }]"
puts "ECO: [llength $spares_taken] spares used, [llength $names] nets to route again"
write_def $::env(STAGE_DIR)/patched.def
