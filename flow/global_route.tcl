# Global routing

source flow/load.tcl
set ::clock_tree_built 1
open_stage cts {SS FF}

# Gcell edges over their adjusted capacity, as the congestion report lists them.
proc overflow_edges {report} {
  if {![file exists $report]} { return 0 }
  set stream [open $report]
  set count [regexp -all -line {^violation type} [read $stream]]
  close $stream
  return $count
}

# routes
foreach {layers adjustment} $global_route_adjustment {
  set_global_routing_layer_adjustment $layers $adjustment
}

file delete $build/reports/congestion.rpt
global_route -congestion_report_file $build/reports/congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage global_route_first [list overflow [overflow_edges $build/reports/congestion.rpt]]

# repair on routed wires
global_route -start_incremental

# Repair the scan enable tree alone. Case analysis holds scan_en, so its slew is not seen until the
# constraints let go of it, and every other net is held meanwhile.
set tree [keep_scan_enable_tree 0]
set held {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net isDoNotTouch] || $net in $tree} continue
  $net setDoNotTouch 1
  lappend held $net
}
unset_case_analysis [get_ports scan_en]
repair_limits $scan_enable_slew_margin
read_sdc $sdc_func
foreach net $held {
  $net setDoNotTouch 0
}
keep_scan_enable_tree 1

repair_timing -setup
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin
set_dont_use $hold_cells

detailed_placement
file delete $build/reports/congestion.rpt
global_route -end_incremental
estimate_parasitics -global_routing
report_stage global_route [list overflow [overflow_edges $build/reports/congestion.rpt]]

save_stage global_route
