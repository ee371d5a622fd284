# Scan flop swap

# Replace every flop that has a scan twin, with its scan enable on the scan_en port and its scan data on its own output until stitching
proc swap_scan_flops {twins} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set enable [[$block findBTerm scan_en] getNet]
    set swapped {}
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {![dict exists $twins $master]} continue
        set name [$inst getName]
        set pins {}
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
                dict set pins [[$iterm getMTerm] getName] [$iterm getNet]
            }
        }
        odb::dbInst_destroy $inst
        set scan [odb::dbInst_create $block [$db findMaster [dict get $twins $master]] $name]
        dict for {pin net} $pins {
            [$scan findITerm $pin] connect $net
        }
        [$scan findITerm SCE] connect $enable
        set output [expr {[dict exists $pins Q] ? [dict get $pins Q] : [dict get $pins Q_N]}]
        [$scan findITerm SCD] connect $output
        dict incr swapped $master
    }
    dict for {master count} $swapped {
        puts [format "Scan swap: %6d %s to %s" $count $master [dict get $twins $master]]
    }
}
