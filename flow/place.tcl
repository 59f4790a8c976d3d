# Placement

source flow/load.tcl
open_stage scan {SS FF}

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

# Buffer the outputs that a block drives, just inside the core from the port.
set core [[ord::get_db_block] getCoreArea]
foreach pattern $buffer_outputs {
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {![string match $pattern [$bterm getName]] || [$bterm getIoType] ne "OUTPUT"} continue
    set box [$bterm getBBox]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax])}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin] + [dbu 1.0]), [$core yMax] - [dbu 1.0])}]
    insert_buffer -buffer_cell $output_port_buffer -net [[$bterm getNet] getName] \
      -location [list [microns $x] [microns $y]] -buffer_name output
  }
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
