# ECO repair on extracted parasitics, with the router's own repair loop

repair_routed_timing -rounds $::eco_rounds -setup_margin $::eco_setup_margin -hold_margin $::eco_hold_margin \
    -extract_args $::eco_extraction
filler_placement $::fill_cells
detailed_route -check_only -output_drc $::eco_reports/drc.rpt
