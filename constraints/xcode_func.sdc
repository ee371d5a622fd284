# xcode functional mode

set mode func
set core_period 6.25
set lane_period 6.4
set setup_share 0.03
set hold_margin 0.05

create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name rx_clk -period $lane_period [get_ports rx_clk]
create_clock -name tx_clk -period $lane_period [get_ports tx_clk]

# Scan logic is idle in the functional mode: the shift enable is held low
# The layout flow sets flow_scan_enable_free and leaves it switching, so that repair buffers the enable's tree to the slew limit.
# Its paths stay untimed there, since the enable is static in this mode.
if {[info exists ::flow_scan_enable_free] && $::flow_scan_enable_free} {
    set_false_path -from [get_ports scan_en]
} else {
    set_case_analysis 0 [get_ports scan_en]
}
# Reset synchronizers and clock gates run normally with test mode held low
set_case_analysis 0 [get_ports scan_mode]

source [file join [file dirname [info script]] xcode_common.sdc]

# PCS lanes
set_input_delay {*}$outside(rx_clk) -max 2.6 [get_ports pcs_rx_*]
set_input_delay {*}$outside(rx_clk) -min 0.0 [get_ports pcs_rx_*]
set_output_delay {*}$outside(tx_clk) -max 2.6 [get_ports pcs_tx_*]
set_output_delay {*}$outside(tx_clk) -min 0.0 [get_ports pcs_tx_*]

# Line buses
set line_inputs [get_ports {line_out_* line_in_*} -filter "direction == input"]
set line_outputs [get_ports {line_out_* line_in_*} -filter "direction == output"]
set_input_delay {*}$outside(core_clk) -max 3.1 $line_inputs
set_input_delay {*}$outside(core_clk) -min 0.0 $line_inputs
set_output_delay {*}$outside(core_clk) -max 3.1 $line_outputs
set_output_delay {*}$outside(core_clk) -min 0.0 $line_outputs

# AHB-Lite slave and fabric reset
set ahb_inputs [get_ports {ahb_* core_rst_n} -filter "direction == input"]
set ahb_outputs [get_ports ahb_* -filter "direction == output"]
set_input_delay {*}$outside(core_clk) -max 3.4 $ahb_inputs
set_input_delay {*}$outside(core_clk) -min 0.0 $ahb_inputs
set_output_delay {*}$outside(core_clk) -max 3.4 $ahb_outputs
set_output_delay {*}$outside(core_clk) -min 0.0 $ahb_outputs

# Scan ports
foreach {port clock} [scan_port_clocks] {
    set share [expr {0.5 * [get_property [get_clocks $clock] period]}]
    if {[get_property $port direction] eq "input"} {
        set_input_delay {*}$outside($clock) -max $share $port
        set_input_delay {*}$outside($clock) -min 0.0 $port
    } else {
        set_output_delay {*}$outside($clock) -max $share $port
        set_output_delay {*}$outside($clock) -min 0.0 $port
    }
}

# Lane resets
# rx_rst_n and tx_rst_n are asynchronous assertions that are released through a two-flop synchronizer in their own domain, so only the wire to the synchronizer is bounded
set_max_delay $lane_period -ignore_clock_latency -from [get_ports {rx_rst_n tx_rst_n}]
# Hold has no meaning for an asynchronous reset input, since its release is synchronized
set_false_path -hold -from [get_ports {rx_rst_n tx_rst_n}]
