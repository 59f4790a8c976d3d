# Placement checks

source flow/load.tcl
read_views
read_db $build/placed.odb
set block [ord::get_db_block]
file mkdir $build/reports
set failures {}

proc fail {message} {
  global failures
  lappend failures $message
  puts "FAIL $message"
}

# Every query in the constraints must find something.
set unmatched {}
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $query plain_$query
  proc $query {args} [format {
    set found [plain_%1$s {*}$args]
    if {![llength $found] && "-quiet" ni $args} {
      lappend ::unmatched "%1$s $args"
    }
    return $found
  } $query]
}
set mode [expr {[info exists ::env(FLOW_MODE)] ? $::env(FLOW_MODE) : "func"}]
read_sdc [dict get $sdc_modes $mode]
foreach query $unmatched {
  fail "$mode: $query matches nothing"
}
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $query {}
  rename plain_$query $query
}
source $rc_file
set_routing_layers -signal $signal_layers -clock $clock_layers

# constraints cover every endpoint
with_output_to_variable text { set clean [check_setup -verbose] }
if {!$clean} {
  fail "$mode: check_setup\n$text"
}

# The layout checks need one session only, the functional one.
if {$mode eq "func"} {
  # legal placement
  if {[catch { check_placement -verbose -report_file_name $build/reports/check_placement.rpt } message]} {
    fail "check_placement: $message"
  }

  # macros and blocks on the grid, inside the core, apart and turned as planned
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set core [$block getCoreArea]
  set macros {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    lappend macros $inst
    set name [$inst getName]
    set box [$inst getBBox]
    if {![$inst isPlaced]} { fail "macro $name is not placed" }
    if {[$box xMin] % $grid || [$box yMin] % $grid} { fail "macro $name is off the manufacturing grid" }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      fail "macro $name lies outside the core"
    }
    set allowed [dict get $macro_orientations [[$inst getMaster] getName]]
    if {[$inst getOrient] ni $allowed} { fail "macro $name is turned [$inst getOrient], not [join $allowed { or }]" }
  }
  for {set i 0} {$i < [llength $macros]} {incr i} {
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
      set first [lindex $macros $i]
      set second [lindex $macros $j]
      set a [$first getBBox]
      set b [$second getBBox]
      if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
        fail "macros [$first getName] and [$second getName] overlap"
      }
    }
  }

  # supplies
  set open 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        incr open
        if {$open <= 10} { puts "unconnected supply [$inst getName]/[[$iterm getMTerm] getName]" }
      }
    }
  }
  if {$open} { fail "$open supply pins unconnected" }
  foreach net {VDD VSS} {
    if {[catch { check_power_grid -net $net -error_file $build/reports/check_grid_$net.rpt } message]} {
      fail "power grid $net: $message"
    }
  }

  # threshold mix
  set counts {L 0 R 0 SL 0}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    dict incr counts [lindex [split [$master getName] _] end]
  }
  set cells [tcl::mathop::+ {*}[dict values $counts]]
  set slvt [expr {100.0 * [dict get $counts SL] / $cells}]
  puts [format "cells %d: LVT %d, RVT %d, SLVT %d (%.1f%%)" $cells [dict get $counts L] [dict get $counts R] [dict get $counts SL] $slvt]
  if {$slvt > 32.0} { fail [format "SLVT is %.1f%% of the cells, over 32%%" $slvt] }
}

# timing at placement
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 10 -format end > $build/reports/timing_ends_$mode.rpt
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} > $build/reports/timing_paths_$mode.rpt
set wns [sta::worst_slack_cmd max]
set tns [sta::total_negative_slack_cmd max]
puts [format "%s: setup WNS %.1f ps, TNS %.1f ps" $mode [sta::time_sta_ui $wns] [sta::time_sta_ui $tns]]

if {[llength $failures]} {
  puts "placement checks, $mode: [llength $failures] failed"
  exit 1
}
puts "placement checks, $mode: all passed"
