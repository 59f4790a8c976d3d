# Placement

source flow/load.tcl
open_stage scan {SS FF}

# Keep the nets from these ports to the blocks bare, because they run over the blocks, where no cell can stand.
foreach pattern $bare_ports {
  set_dont_touch [get_nets -of_objects [get_ports $pattern]]
}

# first placement, for the scan order
set options [list -timing_driven -density $place_density]
if {$place_routability} {
  lappend options -routability_driven
}
global_placement {*}$options
save_stage gpl

source flow/scan_stitch.tcl

# Put a buffer behind every input port, and keep it through the repairs.
if {$buffer_inputs} {
  keep_port_buffers
  buffer_ports -inputs
}

# placement with chains
global_placement -incremental {*}$options
estimate_parasitics -placement

# Buffer scan_en as well, which case analysis holds in the functional constraints.
repair_limits
detailed_placement
repair_timing -setup
detailed_placement
estimate_parasitics -placement

# Keep the scan enable tree as built. Case analysis holds scan_en, so later repairs would take its buffers out.
keep_scan_enable_tree 1

report_stage placed
save_stage placed
write_def $build/placed.def
write_verilog $build/placed.v

# netlist for the equivalence check, without taps and scan outputs
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[string match scan_out* [$bterm getName]]} {
    odb::dbBTerm_destroy $bterm
  }
}
write_verilog -remove_cells [list $tap_cell] $build/placed_equivalence.v
