# Placement

source flow/load.tcl
open_stage scan {SS FF}

# Keep the nets from these ports to the blocks bare: they run over the blocks, where no cell can stand.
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

# Keep the scan enable tree as built: case analysis holds scan_en, so later repairs would take its buffers out.
set nets [list [[[ord::get_db_block] findBTerm scan_en] getNet]]
while {[llength $nets]} {
  set nets [lassign $nets net]
  $net setDoNotTouch 1
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {![$iterm isInputSignal] || !([string match BUF* $master] || [string match INV* $master])} continue
    $inst setDoNotTouch 1
    lappend nets [[scan_output $inst] getNet]
  }
}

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
