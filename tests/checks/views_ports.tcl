# Port times of an xcode view

# Read the hand-off constraints of the mode and the derates of the corner
# The hand-off files refer each port delay to the clock at its port, which the model has as well as the flat block.
# Both views then propagate their clocks, so that the model's clock tree delays count as the flat tree does. The
# derates apply to the model's delay arcs, which carry none of their own.
set mode $::env(VIEWS_MODE)
read_sdc $::env(VIEWS_SDC)
read_sdc $::env(VIEWS_DERATES)
set_propagated_clock [all_clocks]

# Time the lane resets as inputs of their own clocks
# In the functional mode the block bounds them by a max delay that ignores clock latency, which a Liberty model
# can't hold. Scan shift holds them released.
if {$mode eq "func"} {
    unset_path_exceptions -setup -from [get_ports {rx_rst_n tx_rst_n}]
    set_input_delay 0.0 -clock rx_clk [get_ports rx_rst_n]
    set_input_delay 0.0 -clock tx_clk [get_ports tx_rst_n]
}

# In scan shift the block bounds scan_en's paths to the lane clocks' flops by a max delay that ignores clock latency,
# which a Liberty model can't hold either, so both views compare the enable on its own clock, core_clk, alone; sign-off
# times the lane clocks' paths on the flat block
if {$mode eq "shift"} {
    set_false_path -from [get_ports scan_en] -to [get_clocks {rx_clk tx_clk}]
}

# Write the worst slacks and the arrivals of every port
puts "views: timing the ports in the $mode mode at $::env(VIEWS_CORNER)"
set table [open $::env(VIEWS_PORTS) w]
puts $table "# port direction slack_max slack_min arrival_max_rise arrival_max_fall arrival_min_rise arrival_min_fall"
set count 0
foreach port [get_ports *] {
    set times [lmap property {slack_max slack_min arrival_max_rise arrival_max_fall arrival_min_rise arrival_min_fall} {
        get_property $port $property
    }]
    puts $table "port [get_full_name $port] [get_property $port direction] $times"
    incr count
}
puts $table end
close $table
puts "views: wrote the times of $count ports to $::env(VIEWS_PORTS)"
