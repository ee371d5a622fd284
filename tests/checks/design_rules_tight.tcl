# Self-test input of the design rule check: the finished layout's violators written again with the clock path slew limit
# lowered to CLOCK_SLEW ns in every mode, which the check must fail on
source $::env(FLOW_SETTINGS)
source [file join $::env(FLOW_DIR) read_design.tcl]
source [file join $::env(FLOW_DIR) design_rules.tcl]
time_modes_and_corners
file copy -force $::env(SPEF) $::env(STAGE_DIR)/xcode.spef
read_scaled_spef $::env(STAGE_DIR)/xcode.spef
read_mode_constraints
set tight $::env(STAGE_DIR)/tight.sdc
set handle [open $tight w]
puts $handle "set_max_transition $::env(CLOCK_SLEW) -clock_path \[all_clocks\]"
close $handle
foreach mode {func shift} {
    foreach role {slow fast} {
        read_sdc -mode ${mode}_$role $tight
    }
}
write_design_rules $::env(STAGE_DIR)
