# Clock tree structure

proc cannot_run {message} {
  puts "clocks: cannot run: $message"
  puts "FAIL clocks"
  exit 1
}

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  return $default
}

# A clock net with more loads than this has no tree behind it.
set fanout_limit [setting CLOCK_FANOUT_LIMIT 64]
# The specification sets no limit on skew or insertion delay, so these are empty unless given.
set skew_limit [setting CLOCK_SKEW_LIMIT_PS]
set latency_limit [setting CLOCK_LATENCY_LIMIT_PS]

# Take the level and its database (an .odb or a DEF) from the environment, its SPEF once routed,
# and at the top the lane's LEF and SS timing view.
set level [setting CLOCK_LEVEL]
set design [setting CLOCK_DESIGN]
if {$level eq ""} { cannot_run "CLOCK_LEVEL is not set" }
if {$design eq "" || ![file readable $design]} { cannot_run "missing design database '$design'" }
set sdc constraints/$level.func.sdc
set block_lefs [setting CLOCK_BLOCK_LEFS]
set block_libs [setting CLOCK_BLOCK_LIBS]
set spef [setting CLOCK_SPEF]
foreach path [concat $sdc $block_lefs $block_libs $spef] {
  if {![file readable $path]} { cannot_run "missing $path" }
}
source flow/platform.tcl

# read the views at SS, the layout and the functional constraints
puts "clocks: $level from $design, wires [expr {$spef eq "" ? "estimated from the placement" : "from $spef"}]"
if {[catch {
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $memory_lefs $block_lefs] { read_lef $lef }
  foreach lib [concat $cell_libs(SS) $memory_libs $block_libs] { read_liberty $lib }
  if {[string match *.def $design]} {
    read_def $design
  } else {
    read_db $design
  }
  set ::clock_tree_built 1
  read_sdc $sdc
  source $rc_file
  set_propagated_clock [all_clocks]
  if {$spef ne ""} {
    read_spef $spef
  } else {
    estimate_parasitics -placement
  }
} message]} {
  cannot_run "reading the design: $message"
}
set block [ord::get_db_block]
if {$block eq "NULL"} { cannot_run "no design in $design" }

# Buffers, inverters and clock gates carry a clock on; every other cell is a sink.
set kinds {}
proc kind_of {master} {
  global kinds
  if {![dict exists $kinds $master]} {
    set cell [lindex [get_lib_cells -quiet */$master] 0]
    if {$cell eq ""} {
      dict set kinds $master sink
    } elseif {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
      dict set kinds $master repeater
    } elseif {[get_property $cell is_clock_gate]} {
      dict set kinds $master gate
    } else {
      dict set kinds $master sink
    }
  }
  dict get $kinds $master
}

# Walk a clock's network from its port: count repeaters, gates and sinks, the deepest level of
# repeaters, the loads on the fullest net and the sinks on the port's own net.
proc walk_clock {port} {
  global block
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} { return {} }
  set figures {repeaters 0 gates 0 sinks 0 depth 0 widest 0 widest_net "" direct 0}
  set front [list [list [$bterm getNet] 0]]
  set seen {}
  while {[llength $front]} {
    set next {}
    foreach entry $front {
      lassign $entry net depth
      if {[dict exists $seen [$net getName]]} continue
      dict set seen [$net getName] 1
      set sinks 0
      set loads 0
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        incr loads
        set inst [$iterm getInst]
        set kind [kind_of [[$inst getMaster] getName]]
        if {$kind eq "sink"} {
          incr sinks
          dict incr figures sinks
          continue
        }
        # only the clock input of a gate carries the clock on
        if {$kind eq "gate" && [[$iterm getMTerm] getSigType] ne "CLOCK" && [[$iterm getMTerm] getName] ne "CLK"} continue
        dict incr figures [expr {$kind eq "gate" ? "gates" : "repeaters"}]
        if {$kind eq "repeater" && $depth + 1 > [dict get $figures depth]} { dict set figures depth [expr {$depth + 1}] }
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend next [list [$output getNet] [expr {$kind eq "repeater" ? $depth + 1 : $depth}]]
          }
        }
      }
      if {$depth == 0 && $net eq [$bterm getNet]} { dict set figures direct $sinks }
      if {$loads > [dict get $figures widest]} {
        dict set figures widest $loads
        dict set figures widest_net [$net getName]
      }
    }
    set front $next
  }
  return $figures
}

# Pull a figure out of a report's text.
proc figure_in {text pattern} {
  if {[regexp $pattern $text -> value]} { return $value }
  return ""
}

# check each clock
set failures {}
set clocks [lsearch -all -inline -not [lmap clock [all_clocks] { expr {[$clock is_virtual] ? "" : $clock} }] ""]
if {![llength $clocks]} { cannot_run "no clock in $sdc" }
foreach clock $clocks {
  set name [get_name $clock]
  set ports [lmap pin [get_property $clock sources] { get_full_name $pin }]
  foreach port $ports {
    set figures [walk_clock $port]
    if {![dict size $figures]} { cannot_run "clock $name: no net on port $port" }
    puts [format "clock %s from %s: %d sinks, %d clock gates, %d buffers and inverters in %d levels, at most %d loads on one net (%s), %d sinks on the port" \
      $name $port [dict get $figures sinks] [dict get $figures gates] [dict get $figures repeaters] \
      [dict get $figures depth] [dict get $figures widest] [dict get $figures widest_net] [dict get $figures direct]]
    if {[dict get $figures sinks] == 0} {
      lappend failures "clock $name reaches no sink"
    } elseif {[dict get $figures repeaters] == 0 || [dict get $figures widest] > $fanout_limit} {
      lappend failures "clock $name has no built tree: [dict get $figures repeaters] buffers, a net with [dict get $figures widest] loads against at most $fanout_limit"
    }
  }

  # skew and insertion delay with propagated clocks
  if {[catch {
    with_output_to_variable setup_text [list report_clock_skew -setup -clock $clock -digits 1]
    with_output_to_variable hold_text [list report_clock_skew -hold -clock $clock -digits 1]
    with_output_to_variable latency_text [list report_clock_latency -clock $clock -digits 1]
  } message]} {
    cannot_run "clock $name: $message"
  }
  set setup_skew [figure_in $setup_text {(-?[0-9.]+) setup skew}]
  set hold_skew [figure_in $hold_text {(-?[0-9.]+) hold skew}]
  if {![regexp {\n\s*(-?[0-9.]+)\s+(-?[0-9.]+) latency} $latency_text -> latency_min latency_max]} {
    cannot_run "clock $name: no latency in the report:\n$latency_text"
  }
  if {$setup_skew eq "" || $hold_skew eq ""} { cannot_run "clock $name: no skew in the report:\n$setup_text$hold_text" }
  puts [format "clock %s: insertion delay %.1f to %.1f ps, setup skew %.1f ps, hold skew %.1f ps (uncertainty and derates included)" \
    $name $latency_min $latency_max $setup_skew $hold_skew]
  if {$skew_limit ne "" && max($setup_skew, $hold_skew) > $skew_limit} {
    lappend failures "clock $name skew [expr {max($setup_skew, $hold_skew)}] ps above $skew_limit ps"
  }
  if {$latency_limit ne "" && $latency_max > $latency_limit} {
    lappend failures "clock $name insertion delay $latency_max ps above $latency_limit ps"
  }
}
if {$skew_limit eq "" && $latency_limit eq ""} {
  puts "clocks: the specification sets no limit on skew or insertion delay, so both are reported only"
}

# judge the clocks
if {[llength $failures]} {
  foreach failure $failures { puts "clocks: $failure" }
  puts "FAIL clocks $level: [join $failures {; }]"
  exit 1
}
puts "PASS clocks $level"
exit 0
