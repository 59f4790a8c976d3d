# Flow session

set ::flow_started [clock seconds]
set level $::env(FLOW_LEVEL)
set build $::env(FLOW_BUILD)
source flow/platform.tcl
source flow/$level.tcl
source $::env(FLOW_HOOKS)
set ::clock_tree_built 0

proc read_views {{corner SS}} {
  global cell_libs memory_libs
  read_physical_views
  foreach lib [concat $cell_libs($corner) $memory_libs [block_libs $corner]] {
    read_liberty $lib
  }
}

# Views of several corners in one session, for repair at SS and FF together.
proc read_corner_views {corners} {
  global cell_libs memory_libs
  define_corners {*}$corners
  read_physical_views
  foreach corner $corners {
    foreach lib [concat $cell_libs($corner) $memory_libs [block_libs $corner]] {
      read_liberty -corner $corner $lib
    }
  }
}

proc read_physical_views {} {
  global tech_lef cell_lefs memory_lefs
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $memory_lefs [block_files FLOW_BLOCK_LEFS]] {
    read_lef $lef
  }
}

proc block_files {name} {
  if {[info exists ::env($name)]} { return $::env($name) }
  return {}
}

# A block's timing views are named by corner.
proc block_libs {corner} {
  lsearch -all -inline [block_files FLOW_BLOCK_LIBS] *_$corner.lib
}

proc read_constraints {} {
  global sdc_func rc_file dont_use_cells
  read_sdc $sdc_func
  source $rc_file
  set_dont_use $dont_use_cells
}

proc open_stage {stage {corners SS}} {
  global build
  if {[llength $corners] > 1} {
    read_corner_views $corners
  } else {
    read_views $corners
  }
  read_db $build/$stage.odb
  read_constraints
  set_routing_layers -signal $::signal_layers -clock $::clock_layers
}

proc save_stage {stage} {
  global build
  write_db $build/$stage.odb
  puts "saved $build/$stage.odb"
}

proc microns {dbu} {
  expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

proc dbu {microns} {
  expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}
}

proc scan_twin {master_name} {
  global scan_twins
  foreach {plain scan} $scan_twins {
    if {[string match ${plain}_* $master_name]} {
      return [string map [list $plain $scan] $master_name]
    }
  }
  return ""
}

proc round_up {value step} {
  expr {ceil($value / $step - 1e-9) * $step}
}

# Tracks of a layer's grid between lo and hi that keep clear of the spans given.
proc free_tracks {layer lo hi spans} {
  set tech [ord::get_db_tech]
  set grid [[ord::get_db_block] findTrackGrid [$tech findLayer $layer]]
  if {[[$tech findLayer $layer] getDirection] eq "VERTICAL"} {
    set origins [$grid getGridX]
  } else {
    set origins [$grid getGridY]
  }
  set free {}
  foreach origin $origins {
    set at [microns $origin]
    if {$at < $lo || $at > $hi} continue
    set clear 1
    foreach {from to} $spans {
      if {$at > $from && $at < $to} { set clear 0; break }
    }
    if {$clear} { lappend free $at }
  }
  return $free
}

# netlist walks

# Keep the scan enable tree, its buffers, inverters and nets, from repairs, or free it for them.
proc keep_scan_enable_tree {keep} {
  set tree {}
  set nets [list [[[ord::get_db_block] findBTerm scan_en] getNet]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    lappend tree $net
    $net setDoNotTouch $keep
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![is_through [[$inst getMaster] getName]] || [string match ICG* [[$inst getMaster] getName]]} continue
      $inst setDoNotTouch $keep
      lappend nets [[scan_output $inst] getNet]
    }
  }
  return $tree
}

proc driver_of {net} {
  if {$net eq "NULL"} { return "" }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} { return $bterm }
  }
  return ""
}

proc is_through {master} {
  expr {[string match BUF* $master] || [string match INV* $master] || [string match ICG* $master] || [string match HB* $master]}
}

# The port that a pin's signal starts from, through buffers, inverters and clock gates.
proc source_of {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 32} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq ""} { return "" }
    if {[string match *dbBTerm* $driver]} { return [$driver getName] }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![is_through $master]} { return $inst }
    set input [expr {[string match ICG* $master] ? "CLK" : "A"}]
    set net [[$inst findITerm $input] getNet]
  }
  return ""
}

proc scan_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
}

# Loads of a net other than scan inputs, and buffers that feed scan inputs alone.
proc functional_loads {net} {
  global scan_input_pin
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq $scan_input_pin} continue
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]] && ![llength [functional_loads [[scan_output $inst] getNet]]]} continue
    lappend loads $iterm
  }
  return $loads
}

# The flop that a flop's output reaches alone, through buffers and inverters, at its D pin.
proc only_follower {inst} {
  set net [[scan_output $inst] getNet]
  for {set depth 0} {$depth < 8} {incr depth} {
    if {$net eq "NULL" || [llength [$net getBTerms]]} break
    set loads [functional_loads $net]
    if {[llength $loads] != 1} break
    set load [lindex $loads 0]
    set load_inst [$load getInst]
    set master [[$load_inst getMaster] getName]
    if {[string match BUF* $master] || [string match INV* $master]} {
      set net [[scan_output $load_inst] getNet]
    } elseif {[[$load getMTerm] getName] eq "D"} {
      return $load_inst
    } else {
      break
    }
  }
  return ""
}

# Synchronizer stages: a flop that takes its D from another clock or an asynchronous input,
# and whose output reaches one flop of its own clock alone, with that flop.
proc synchronizers {flops} {
  global scan_async_inputs
  set pairs {}
  dict for {clock members} $flops {
    foreach inst $members {
      set source [source_of [$inst findITerm D]]
      if {[string match *dbInst* $source]} {
        set clock_pin [$source findITerm CLK]
        set foreign [expr {$clock_pin ne "NULL" && [source_of $clock_pin] ne $clock}]
      } else {
        set foreign [expr {$source in $scan_async_inputs}]
      }
      if {!$foreign} continue
      set next [only_follower $inst]
      if {$next ne "" && $next in $members} {
        dict set pairs $inst $next
      }
    }
  }
  return $pairs
}

# Scan flops by the clock port that reaches them.
proc scan_flops {} {
  global scan_input_pin
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] findMTerm $scan_input_pin] eq "NULL"} continue
    dict lappend flops [source_of [$inst findITerm CLK]] $inst
  }
  return $flops
}

# Stage figures, in the log and in reports/STAGE.rpt: setup at SS, hold at both corners, cells and
# utilization, with any figures that the stage adds as name and value pairs.
proc report_stage {stage {more {}}} {
  global build
  set block [ord::get_db_block]
  set figures {}
  foreach scene [sta::scenes] {
    set corner [$scene name]
    if {$corner eq "SS" || [llength [sta::scenes]] == 1} {
      lappend figures "setup WNS $corner" [format "%.1f ps" [sta::time_sta_ui [sta::worst_slack_scene $scene max]]]
      lappend figures "setup TNS $corner" [format "%.1f ps" [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]]]
    }
    lappend figures "hold worst $corner" [format "%.1f ps" [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
  }
  set cells 0
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set type [$master getType]
    if {[$master isBlock] || $type eq "CORE_WELLTAP" || $type eq "CORE"} {
      set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
    if {$type eq "CORE"} { incr cells }
  }
  set core [$block getCoreArea]
  lappend figures cells $cells
  lappend figures utilization [format "%.1f%%" [expr {100.0 * $area / ([microns [$core dx]] * [microns [$core dy]])}]]
  lappend figures {*}$more
  lappend figures "run time" "[expr {[clock seconds] - $::flow_started}] s"
  file mkdir $build/reports
  set report [open $build/reports/$stage.rpt w]
  foreach {name value} $figures {
    puts $report [format "%-18s %s" $name $value]
    puts [format "%s: %s %s" $stage $name $value]
  }
  close $report
}
