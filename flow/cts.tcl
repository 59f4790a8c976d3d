# Clock tree

source flow/load.tcl
open_stage placed {SS FF}

# Price clock wires as M5, where the tree is routed, not at the platform's average.
set_wire_rc -clock -layer M5

# Take the memories off the clock net, so that the tree builder gives them no tree of their own.
set block [ord::get_db_block]
set memory_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $memory_masters} continue
  set pin [$inst findITerm $memory_clock_pin]
  lappend memory_clocks $pin [source_of $pin]
  $pin disconnect
}

# tree
build_clock_tree $clock_buffers $clock_root_buffer $clock_max_skew $clock_max_slew

# Find the leaves of the register trees, the nets at register clock pins that a port reaches through buffers alone.
proc register_leaves {} {
  set leaves {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    set net [[scan_output $inst] getNet]
    if {$net eq "NULL" || [lsearch -exact [lmap iterm [$net getITerms] { [$iterm getMTerm] getName }] CLK] < 0} continue
    set upstream $inst
    while {[string match *dbInst* $upstream] && [string match BUF* [[$upstream getMaster] getName]]} {
      set upstream [driver_of [[$upstream findITerm A] getNet]]
      if {[string match *dbITerm* $upstream]} { set upstream [$upstream getInst] }
    }
    if {[string match *dbBTerm* $upstream]} { lappend leaves $inst $net [$upstream getName] }
  }
  return $leaves
}

# Hang each memory on the nearest leaf, so that it is clocked with the registers that it talks to.
if {[llength $memory_clocks]} {
  set leaves [register_leaves]
  foreach {pin port} $memory_clocks {
    set box [$pin getBBox]
    set nearest ""
    foreach {driver net source} $leaves {
      if {$source ne $port} continue
      set at [$driver getBBox]
      set distance [expr {abs([$at xMin] - [$box xMin]) + abs([$at yMin] - [$box yMin])}]
      if {$nearest eq "" || $distance < $best} { set nearest $net; set best $distance }
    }
    $pin connect $nearest
    puts [format "%s/%s on %s, %.1f um from its driver" [[$pin getInst] getName] $memory_clock_pin [$nearest getName] [microns $best]]
  }
}
report_clock_skew
source flow/scan_order.tcl

# Port budgets count from the tree's mean arrival, so the constraints are read again on it.
set ::clock_tree_built 1
read_sdc $sdc_func
estimate_parasitics -placement

# repair at SS for setup and at both corners for hold
repair_timing -setup
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin
set_dont_use $hold_cells
detailed_placement
check_placement
estimate_parasitics -placement
report_stage cts

save_stage cts
