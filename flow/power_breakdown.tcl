# Power of a signed-off layout at the workload, by instance, with the share of each register's power that its clock
# pin draws and the clock network traced from the clock ports
#
# It reads what the sign-off run that it explains used: the layout, the typical corner's parasitics, the port loads and
# the toggle rates of every pin from the workload simulation (SIGNOFF_RUN, a sign-off output folder). Each instance
# gets its internal, switching and leakage power as the timer computes them, so the totals equal sign-off's figure.
# The register's clock pin share is its power again with every other pin of every register held still: what a
# register draws while its clock runs and its data does not move.

set run $::env(SIGNOFF_RUN)
set out_path $::env(BREAKDOWN_TSV)

foreach lib [list $::env(TYP_STD_LIB) {*}[glob -nocomplain $run/power/macro*.lib]] {
    read_liberty $lib
}
read_db $run/layout/final.odb
set spef [lindex [glob $run/parasitics/typ_*.spef] 0]
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef $spef
sta::set_path_divider /
set_cmd_units -time ns -capacitance pF -resistance kOhm
source $run/power/ports.sdc
namespace eval ::so {}
source $run/activity/activity.tcl

set block [ord::get_db_block]
set clock_ports {core_clk rx_clk tx_clk}

# The clock network: every buffer, inverter and clock gate reached from a clock port through buffers, inverters and
# clock gates' clock outputs, and the sinks at its ends
proc is_register {master} { return [string match sg13g2_*df* $master] }
proc is_clock_gate {master} { return [string match sg13g2_*lgcp* $master] }
proc is_repeater {master} { return [regexp {^sg13g2_(buf|inv)_} $master] }
array set clock_of {}
foreach port $clock_ports {
    set bterm [$block findBTerm $port]
    set queue [list [$bterm getNet]]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal] && [$iterm getIoType] ne "INPUT"} continue
            set inst [$iterm getInst]
            set name [string map {\\ {}} [$inst getName]]
            set master [[$inst getMaster] getName]
            if {[info exists clock_of($name)]} continue
            if {[is_repeater $master] || ([is_clock_gate $master] && [[$iterm getMTerm] getName] eq "CLK")} {
                set clock_of($name) $port
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend queue [$out getNet] }
                }
            }
        }
    }
}

# The unit that a repair buffer serves: the unit of the first named cell ahead of it, through buffers and inverters
proc unit_of_name {name} {
    if {[regexp {^(u_[A-Za-z0-9_]+?)[.]} $name -> unit]} { return $unit }
    return ""
}
array set unit_cache {}
proc unit_of {inst} {
    global unit_cache
    set name [$inst getName]
    if {[info exists unit_cache($name)]} { return $unit_cache($name) }
    set unit [unit_of_name $name]
    set seen 0
    set here $inst
    while {$unit eq "" && $seen < 64} {
        incr seen
        set driver ""
        foreach iterm [$here getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                foreach other [[$iterm getNet] getITerms] {
                    if {[$other isOutputSignal]} { set driver [$other getInst] }
                }
                if {$driver eq ""} { set unit "ports" }
                break
            }
        }
        if {$driver eq ""} break
        set unit [unit_of_name [$driver getName]]
        set here $driver
    }
    if {$unit eq ""} { set unit "other" }
    set unit_cache($name) $unit
    return $unit
}

# The clock gate that a register's clock passes, if any, through the tree's buffers and inverters
proc gate_of {inst} {
    set here [$inst findITerm CLK]
    if {$here eq "NULL"} { set here [$inst findITerm A] }
    for {set step 0} {$step < 64 && $here ne "NULL"} {incr step} {
        set net [$here getNet]
        if {$net eq "NULL"} break
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} { set driver [$other getInst] }
        }
        if {$driver eq ""} break
        set master [[$driver getMaster] getName]
        if {[is_clock_gate $master]} { return [string map {\\ {}} [$driver getName]] }
        if {![is_repeater $master]} break
        set here [$driver findITerm A]
    }
    return ""
}

# Power of every instance as sign-off computes it
set scene [sta::cmd_scene]
set rows {}
set registers {}
foreach inst [sta::network_leaf_instances] {
    set name [string map {\\ {}} [get_full_name $inst]]
    set master [get_property $inst ref_name]
    set power [sta::instance_power $inst $scene]
    set db_inst [sta::sta_to_db_inst $inst]
    if {[string match RM_IHPSG13_* $master]} {
        set group sram
    } elseif {[info exists clock_of($name)]} {
        set group [expr {[is_clock_gate $master] ? "clock_gate" : "clock_tree"}]
    } elseif {[is_register $master]} {
        set group register
        lappend registers $inst
    } elseif {[string match sg13g2_antenna* $master] || [string match sg13g2_fill* $master] || [string match sg13g2_decap* $master]} {
        set group physical
    } else {
        set group logic
    }
    if {[info exists clock_of($name)]} {
        set unit "clock_[set clock_of($name)]"
    } else {
        set unit [unit_of_name $name]
        if {$unit eq ""} { set unit [expr {$db_inst ne "NULL" ? [unit_of $db_inst] : "other"}] }
    }
    set gate ""
    if {$group in {register clock_tree} && $db_inst ne "NULL"} { set gate [gate_of $db_inst] }

    # Share of the clock's edges that a clock gate passes
    if {$group eq "clock_gate"} {
        foreach pin [get_pins -of_objects $inst] {
            set rate([get_property $pin lib_pin_name]) [lindex [get_property $pin activity] 0]
        }
        set clock_rate $rate(CLK)
        set gated_rate $rate(GCLK)
        set gate [format %.4f [expr {$clock_rate > 0 ? $gated_rate / $clock_rate : 0.0}]]
    }
    dict set rows $name [list $master $group $unit $gate {*}$power]
}

# The registers again with only their clock pins moving
foreach inst $registers {
    foreach pin [get_pins -of_objects $inst] {
        if {[get_property $pin lib_pin_name] eq "CLK"} continue
        if {[get_property $pin direction] ni {input output}} continue
        sta::set_power_pin_activity $pin 0 0
    }
}
set clock_share [dict create]
foreach inst $registers {
    set name [string map {\\ {}} [get_full_name $inst]]
    dict set clock_share $name [lindex [sta::instance_power $inst $scene] 0]
}

set out [open $out_path w]
puts $out "instance\tmaster\tgroup\tunit\tclock_gate\tinternal_w\tswitching_w\tleakage_w\ttotal_w\tclock_pin_w"
dict for {name row} $rows {
    set share [expr {[dict exists $clock_share $name] ? [dict get $clock_share $name] : 0.0}]
    puts $out [join [list $name {*}$row $share] \t]
}
close $out
puts "Power breakdown: [dict size $rows] instances, [llength $registers] registers, [array size clock_of] clock network cells"
