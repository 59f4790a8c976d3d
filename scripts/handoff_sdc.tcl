# Hand-off constraints and their timing

source flow/platform.tcl

proc cannot_run {message} {
  puts "handoff sdc: cannot run: $message"
  puts "FAIL handoff sdc"
  exit 1
}

# Take the level, mode, corner, netlist, parasitics and constraints from the environment. With
# HANDOFF_OUT set, the session reads the project constraints on the built tree and writes them out
# with every port delay resolved to a number.
foreach name {HANDOFF_LEVEL HANDOFF_MODE HANDOFF_CORNER HANDOFF_NETLIST HANDOFF_SPEF HANDOFF_SDC HANDOFF_RESULT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { cannot_run "$name is not set" }
}
set level $::env(HANDOFF_LEVEL)
set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set sdc $::env(HANDOFF_SDC)
set block_libs [expr {[info exists ::env(HANDOFF_BLOCK_LIBS)] ? $::env(HANDOFF_BLOCK_LIBS) : ""}]
set out [expr {[info exists ::env(HANDOFF_OUT)] ? $::env(HANDOFF_OUT) : ""}]
if {$corner ni {SS TT FF}} { cannot_run "no corner $corner" }
foreach path [concat $::env(HANDOFF_NETLIST) $::env(HANDOFF_SPEF) $sdc $block_libs] {
  if {![file readable $path]} { cannot_run "missing $path" }
}
puts "handoff sdc: $level $mode at $corner with $sdc"

# read the design
if {[catch {
  foreach lib [concat $cell_libs($corner) $memory_libs $block_libs] { read_liberty $lib }
  read_verilog $::env(HANDOFF_NETLIST)
  link_design $level
  read_spef $::env(HANDOFF_SPEF)
} message]} {
  cannot_run $message
}

# read the constraints
if {$out ne ""} { set ::clock_tree_built 1 }
if {[catch { read_sdc $sdc } message]} { cannot_run "reading $sdc: $message" }

# report the slack
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
if {$setup > 1e9 || $hold > 1e9} { cannot_run "no path is timed" }
set result [open $::env(HANDOFF_RESULT) w]
puts $result [format "setup %.2f hold %.2f" $setup $hold]
close $result
puts [format "handoff sdc: %s %s %s setup %.2f ps, hold %.2f ps" $level $mode $corner $setup $hold]
report_checks -path_delay max -format end -group_path_count 3
report_checks -path_delay min -format end -group_path_count 3
if {$out eq ""} { exit 0 }

# The rising clock's arrival at a register's clock pin, its earliest (min) or latest (max), in ps.
proc clock_arrival {clock_name pin_name side} {
  set pin [sta::find_pin $pin_name]
  if {$pin eq "NULL" || $pin eq ""} { cannot_run "no pin $pin_name" }
  set vertex [lindex [$pin vertices] 0]
  set edge_time [[sta::find_clock $clock_name] time rise]
  set found {}
  set paths [$vertex path_iterator rise $side]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ \S+ \S+ (\S+) \^ \(clock prop} [$path tag] -> clock]} continue
    if {$clock ne $clock_name} continue
    lappend found [sta::time_sta_ui [expr {[$path arrival] - $edge_time}]]
  }
  $paths finish
  if {![llength $found]} { cannot_run "no $side arrival of $clock_name at $pin_name" }
  return [tcl::mathfunc::$side {*}$found]
}

# Write the constraints as read, then fold each reference pin's clock arrival into its delay. An
# input arrives that much later, and an output is required that much later. Setup takes the late
# arrival and hold the early one, as the timer does with the reference pin.
set written $out.written
write_sdc -no_timestamp -digits 4 $written
set source [open $written r]
set lines [split [regsub -all {\\\n\s*} [read $source] " "] "\n"]
close $source
file delete $written

set resolved {}
set exceptions {}
set late {}
set count 0
set pattern {^(set_(input|output)_delay) (\S+) (-clock \[get_clocks \{(\S+)\}\])(.*) -reference_pin \[get_pins \{([^\}]+)\}\](.*)$}
foreach line $lines {
  if {[string match "*-reference_pin*" $line]} {
    if {![regexp $pattern $line -> command direction value clock_words clock before pin after]} {
      cannot_run "unexpected form: $line"
    }
    set sides [regexp -all -inline -- {-(?:min|max)\M} $before]
    if {![llength $sides]} { set sides {-max -min} }
    foreach side $sides {
      set arrival [clock_arrival $clock $pin [string range $side 1 end]]
      set number [expr {$direction eq "input" ? $value + $arrival : $value - $arrival}]
      if {$side eq "-max" && [regexp {\[get_ports \{([^\}]+)\}\]} $after -> port]} {
        dict set late $direction $port [list $clock $arrival]
      }
      set words [regsub -all -- {\s-(min|max)\M} $before ""]
      lappend resolved [format "%s %.4f %s %s%s%s" $command $number $clock_words $side $words $after]
      incr count
    }
  } elseif {[string match "set_max_delay -ignore_clock_latency*" $line]} {
    lappend exceptions $line
  } elseif {![string match "#*" $line] && $line ne ""} {
    lappend resolved $line
  }
}

# A bound that ignores clock latency drops an output's reference pin arrival, which the output delays
# now hold, and keeps an input's. Give the outputs under each such bound a bound of their own, lower
# by their arrival, which outranks the bound they fall under. Setup alone needs this, because each
# of these paths has its hold check dropped.
foreach line $exceptions {
  if {![regexp {^set_max_delay -ignore_clock_latency -from (\[get_(?:ports|clocks) \{[^\}]+\}\]|\[list[^\]]*\](?: \[get_ports \{[^\}]+\}\])*\])(?: -to \[get_clocks \{(\S+)\}\])? (\S+)$} $line -> from to bound]} {
    cannot_run "unexpected form: $line"
  }
  lappend resolved $line
  set groups {}
  if {[dict exists $late output]} {
    dict for {port timing} [dict get $late output] {
      lassign $timing clock arrival
      if {$to ne "" && $clock ne $to} continue
      dict lappend groups [format %.4f $arrival] "{$port}"
    }
  }
  dict for {arrival ports} $groups {
    lappend resolved [format "set_max_delay -ignore_clock_latency -from %s -to \[get_ports \[list %s\]\] %.4f" $from [join $ports] [expr {$bound - $arrival}]]
  }
}

# check that the file stands alone
set text [join $resolved "\n"]
foreach word {source /opt/ reference_pin at_mean_arrival} {
  if {[string first $word $text] >= 0} { cannot_run "the resolved constraints still hold '$word'" }
}

set commit [expr {[info exists ::env(HANDOFF_COMMIT)] ? $::env(HANDOFF_COMMIT) : "unknown"}]
file mkdir [file dirname $out]
set target [open $out w]
puts $target "# $level, $mode mode, $corner corner"
puts $target "# Written by scripts/handoff_sdc.tcl from $sdc at commit $commit, with every port delay"
puts $target "# resolved against the routed clock tree at $corner. Times in ps, capacitance in fF."
puts $target "set_units -time ps -capacitance fF"
puts $target $text
close $target
puts "handoff sdc: $count port delays resolved, wrote $out"
exit 0
