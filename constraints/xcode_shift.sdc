# xcode scan shift mode

set mode shift
set shift_period 40.0
set setup_share 0.03
set hold_margin 0.05

create_clock -name core_clk -period $shift_period [get_ports core_clk]
create_clock -name rx_clk -period $shift_period [get_ports rx_clk]
create_clock -name tx_clk -period $shift_period [get_ports tx_clk]

# The shift enable is not held here: the tester switches it between shift and capture, so it is timed below as a
# tester-driven input of every domain's scan flops and clock gates
# Test mode bypasses the reset synchronizers so that the reset ports reach every register
set_case_analysis 1 [get_ports scan_mode]
# The tester holds every reset released while it shifts, since a reset would clear the chains
set_case_analysis 1 [get_ports {core_rst_n rx_rst_n tx_rst_n}]

source [file join [file dirname [info script]] xcode_common.sdc]

# Tester-driven ports
set share [expr {0.5 * $shift_period}]
set port_clocks [list \
    [get_ports {pcs_rx_* rx_rst_n}] rx_clk \
    [get_ports {pcs_tx_* tx_rst_n}] tx_clk \
    [get_ports {line_out_* line_in_* ahb_* core_rst_n}] core_clk]
lappend port_clocks {*}[scan_port_clocks]
foreach {ports clock} $port_clocks {
    set inputs [get_ports $ports -filter "direction == input"]
    set outputs [get_ports $ports -filter "direction == output"]
    if {[llength $inputs]} {
        set_input_delay {*}$outside($clock) -max $share $inputs
        set_input_delay {*}$outside($clock) -min 0.0 $inputs
    }
    if {[llength $outputs]} {
        set_output_delay {*}$outside($clock) -max $share $outputs
        set_output_delay {*}$outside($clock) -min 0.0 $outputs
    }
}

# The shift enable takes core_clk's budget from the loop above. It also reaches the scan flops and clock gates of the
# lane clocks, which the tester runs in step with core_clk in shift, from the same period: those paths are bounded by
# one shift period from the same reference, in place of the crossing bounds of the shared constraints, which are meant
# for the synchronized crossings of the functional mode
set_max_delay $shift_period -ignore_clock_latency -from [get_ports scan_en] -to [get_clocks {rx_clk tx_clk}]
