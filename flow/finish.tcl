# Fill and final database

source flow/load.tcl
set ::clock_tree_built 1
open_stage routed {SS FF}

# Fill every gap in the rows with plain filler cells. Decaps stay out, because their metal could meet routed wires.
filler_placement $fill_cells
global_connect
check_placement

# Write the database and the DEF before extraction, which drops the router's patches.
save_stage final
write_def $build/final.def
write_verilog -remove_cells $fill_cells $build/final.v

# timing on extracted wires
extract_parasitics -ext_model_file $rcx_file
write_spef $build/final.spef
read_spef $build/final.spef
report_checks -path_delay max -scenes SS -group_path_count 5 -sort_by_slack -fields {slew cap fanout} > $build/reports/final_setup_paths.rpt
report_checks -path_delay min -scenes FF -group_path_count 5 -sort_by_slack -fields {slew cap fanout} > $build/reports/final_hold_paths.rpt
report_stage final
