# xcode extraction of a routed layout

read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
    read_lef $lef
}
read_def $::env(EXTRACT_DEF)

# Extract with the platform's rules and the technology LEF's cut resistance, as sign-off does
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(EXTRACT_RULES)
write_spef $::env(EXTRACT_SPEF)
puts "Extract: wrote $::env(EXTRACT_SPEF)"
