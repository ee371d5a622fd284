# xcode constraints shared by both modes

if {![info exists ::clock_tree_built]} {
    set ::clock_tree_built 0
}
if {![info exists ::SIGNOFF_ROLE]} {
    set ::SIGNOFF_ROLE slow
}

# Clock margins
foreach clock {core_clk rx_clk tx_clk} {
    set period [get_property [get_clocks $clock] period]
    set_clock_uncertainty -setup [expr {$setup_share * $period}] [get_clocks $clock]
    set_clock_uncertainty -hold $hold_margin [get_clocks $clock]
}
if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {core_clk rx_clk tx_clk}]
if {$mode eq "func"} {
    # The neighbouring PCS and mapper drive the lane and line buses in functional use, the tester in scan shift
    set_driving_cell -lib_cell sg13g2_buf_2 -pin X [get_ports {pcs_rx_* line_out_* line_in_*} -filter "direction == input"]
}
set_load -pin_load 0.010 [all_outputs]
set_load -pin_load 0.020 [get_ports ahb_* -filter "direction == output"]

# Transition limits
set_max_transition 1.0 [current_design]
set_max_transition 0.4 -clock_path [all_clocks]

# Derates
set late_cell_derate 1.05
if {$::SIGNOFF_ROLE eq "slow"} {
    # Aging adds 6% to late cell delays at the slow corner only
    set late_cell_derate 1.11
}
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late $late_cell_derate -cell_delay
set_timing_derate -late 1.05 -net_delay

# Port references
source /opt/signoff/sdc.tcl
foreach clock {core_clk rx_clk tx_clk} {
    set outside($clock) [at_mean_arrival $clock]
}

# Scan chain clocks
# Each chain stays in one domain, and its ports take that domain's clock: chains 0 to 13 hold the core's flops, 14 the receive side's and 15 the transmit side's.
set scan_chain_clocks [concat [lrepeat 14 core_clk] rx_clk tx_clk]
proc scan_port_clocks {} {
    upvar 1 scan_chain_clocks chains
    set pairs {}
    foreach port [get_ports scan_*] {
        set clock core_clk
        if {[regexp {\[(\d+)\]$} [get_full_name $port] -> chain] && $chain < [llength $chains]} {
            set clock [lindex $chains $chain]
        }
        lappend pairs $port $clock
    }
    return $pairs
}

# Clock domain crossings
# The receive and transmit sides share no signal, so only the crossings to and from the core are bounded
set crossing_bound 6.25
# Deskew write pointers reach the core as Gray code through two-flop synchronizers, bounded by the shorter period
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks rx_clk] -to [get_clocks core_clk]
# Deskew read pointers and shadow configuration handshakes return to the receive side through synchronizers
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks rx_clk]
# Transmit FIFO write pointers and shadow configuration reach the transmit side through synchronizers
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks tx_clk]
# Transmit FIFO read pointers and underflow status return to the core through synchronizers
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks tx_clk] -to [get_clocks core_clk]
# Synchronized crossings have no hold relation between asynchronous clocks. In scan shift the tester runs the three
# clocks in step, so every path between them is timed for hold there
if {$mode eq "func"} {
    set_false_path -hold -from [get_clocks rx_clk] -to [get_clocks core_clk]
    set_false_path -hold -from [get_clocks core_clk] -to [get_clocks rx_clk]
    set_false_path -hold -from [get_clocks core_clk] -to [get_clocks tx_clk]
    set_false_path -hold -from [get_clocks tx_clk] -to [get_clocks core_clk]
}
