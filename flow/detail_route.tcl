# Detailed routing

source flow/load.tcl
set ::clock_tree_built 1
open_stage global_route {SS FF}

# route
detailed_route -output_drc $build/reports/route_drc.rpt -verbose 1

# repair on extracted wires, routed again
repair_on_routes $rcx_file $routed_setup_margin $routed_hold_margin $build/reports/route_drc.rpt
set violations [routing_violations]

# timing on extracted wires
extract_parasitics -ext_model_file $rcx_file
write_spef $build/routed.spef
read_spef $build/routed.spef
report_stage detail_route [list "router violations" $violations]

save_stage routed
