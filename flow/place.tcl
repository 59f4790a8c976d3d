# Placement

source flow/load.tcl
open_stage scan

# first placement, for the scan order
global_placement -timing_driven -density $place_density
save_stage gpl

source flow/scan_stitch.tcl

# placement with chains
global_placement -incremental -timing_driven -density $place_density
estimate_parasitics -placement

# Buffer scan_en as well, which case analysis holds in the functional constraints.
repair_design -case_ports
detailed_placement
repair_timing -setup
detailed_placement
estimate_parasitics -placement

save_stage placed
write_def $build/placed.def
write_verilog $build/placed.v
report_worst_slack -max -digits 1
report_tns -max -digits 1

# netlist for the equivalence check, without taps and scan outputs
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[string match scan_out* [$bterm getName]]} {
    odb::dbBTerm_destroy $bterm
  }
}
write_verilog -remove_cells [list $tap_cell] $build/placed_equivalence.v
