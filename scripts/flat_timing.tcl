# Flat timing of the top with its lanes

source flow/platform.tcl

proc cannot_run {message} {
  puts "flat timing: cannot run: $message"
  puts "FAIL flat timing"
  exit 1
}

# Take one corner and one mode, and each level's netlist and parasitics, from the environment.
foreach name {FLAT_CORNER FLAT_MODE FLAT_TOP_NETLIST FLAT_LANE_NETLIST FLAT_TOP_SPEF FLAT_LANE_SPEF} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { cannot_run "$name is not set" }
}
set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set top_netlist $::env(FLAT_TOP_NETLIST)
set lane_netlist $::env(FLAT_LANE_NETLIST)
set top_spef $::env(FLAT_TOP_SPEF)
set lane_spef $::env(FLAT_LANE_SPEF)
set sdc constraints/urmston_rtu.$mode.sdc
if {[info exists ::env(FLAT_SDC)] && $::env(FLAT_SDC) ne ""} {
  set sdc $::env(FLAT_SDC)
}
set lanes [lmap index {00 01 02 03 04 05 06 07 08 09 10 11 12 13 14 15} { string cat u_lane $index }]

# check the inputs
if {$corner ni {SS FF}} { cannot_run "no corner $corner" }
foreach {what path} [list netlist $top_netlist netlist $lane_netlist SPEF $top_spef SPEF $lane_spef constraints $sdc] {
  if {![file readable $path]} { cannot_run "missing $what $path" }
}
puts "flat timing: $mode at $corner, $top_netlist with $lane_netlist in [llength $lanes] lanes"

# link the top over the lanes' netlists, keeping the hierarchy for the lanes' parasitics
if {[catch {
  foreach lib [concat $cell_libs($corner) $memory_libs] { read_liberty $lib }
  read_verilog $lane_netlist
  read_verilog $top_netlist
  link_design -hier urmston_rtu
} message]} {
  cannot_run "linking: $message"
}
foreach lane $lanes {
  set instance [get_cells -quiet $lane]
  if {$instance eq "" || [get_property $instance ref_name] ne "rtu_lane"} { cannot_run "no lane instance $lane" }
}

# parasitics of each level
set started [clock seconds]
if {[catch {
  read_spef $top_spef
  foreach lane $lanes {
    read_spef -path $lane $lane_spef
  }
} message]} {
  cannot_run "reading parasitics: $message"
}
puts "flat timing: parasitics read in [expr {[clock seconds] - $started}] s"

# Every driver with a load must have its net's parasitics, or a SPEF does not belong to its netlist.
# Extraction writes no net for an output that drives nothing, such as an unused carry.
with_output_to_variable annotation [list report_parasitic_annotation -report_unannotated]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> listed]} {
  cannot_run "no count of unannotated drivers in the annotation report"
}
if {![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  cannot_run "no count of partially unannotated drivers in the annotation report"
}
set drivers {}
set section ""
foreach line [split $annotation "\n"] {
  if {[regexp {^Found \d+ (partially )?unannotated drivers} $line -> partly]} {
    set section [expr {$partly eq "" ? "whole" : "partial"}]
  } elseif {$section eq "whole" && [string trim $line] ne ""} {
    lappend drivers [string trim $line]
  }
}
if {[llength $drivers] != $listed} {
  cannot_run "the annotation report counts $listed drivers and lists [llength $drivers]"
}
if {$partial > 0} {
  puts "flat timing: $partial drivers with parasitics for only some of their loads"
}
set unannotated 0
set unloaded 0
foreach name $drivers {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} { set pin [get_ports -quiet $name] }
  if {$pin eq ""} { cannot_run "no pin or port $name from the annotation report" }
  set net [get_nets -quiet -of_objects $pin]
  set others 0
  if {$net ne ""} {
    set others [expr {[llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] - 1}]
  }
  if {$others > 0} {
    incr unannotated
    if {$unannotated <= 10} { puts "  $name" }
  } else {
    incr unloaded
  }
}
puts "flat timing: $unannotated drivers with loads and without parasitics, $unloaded more that drive nothing"

# read the constraints on the built tree
set ::clock_tree_built 1
if {[catch { read_sdc $sdc } message]} { cannot_run "reading $sdc: $message" }
set_propagated_clock [all_clocks]

# Setup is judged at SS, hold at both corners.
set setup_wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
set setup_tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set hold_wns [sta::time_sta_ui [sta::worst_slack_cmd min]]
set hold_tns [sta::time_sta_ui [sta::total_negative_slack_cmd min]]
if {$setup_wns > 1e9 || $hold_wns > 1e9} { cannot_run "no path is timed" }
puts [format "flat timing: %s %s setup WNS %.1f ps, TNS %.1f ps; hold worst %.1f ps, TNS %.1f ps" \
  $mode $corner $setup_wns $setup_tns $hold_wns $hold_tns]
report_checks -path_delay max -format end -group_path_count 5
report_checks -path_delay min -format end -group_path_count 5
report_checks -path_delay max -fields {slew cap fanout}
report_checks -path_delay min

set failures {}
if {$unannotated > 0} { lappend failures "$unannotated drivers without parasitics" }
if {$partial > 0} { lappend failures "$partial drivers with parasitics for only some loads" }
if {$corner eq "SS" && $setup_wns < 0} { lappend failures [format "setup WNS %.1f ps" $setup_wns] }
if {$hold_wns < 0} { lappend failures [format "hold worst %.1f ps" $hold_wns] }
if {[llength $failures]} {
  puts "FAIL flat timing $mode $corner: [join $failures {, }]"
  exit 1
}
puts "PASS flat timing $mode $corner"
exit 0
