# Slew, capacitance and fanout violators of each scene, against the constraints (clock paths included) and the
# libraries, one report a scene with a closing line that scripts/check_design_rules.py requires
proc write_design_rules {reports} {
    foreach scene {func_slow shift_slow func_fast shift_fast} {
        report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 3 -scene $scene > $reports/design_rules_$scene.rpt
        set handle [open $reports/design_rules_$scene.rpt a]
        puts $handle "end of the violators of scene $scene"
        close $handle
    }
}
