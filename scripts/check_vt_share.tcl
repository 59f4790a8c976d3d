# Threshold-voltage share

set limit 32.0
set flavours {L R SL}
set names {L LVT R RVT SL SLVT}

proc cannot_run {message} {
  puts "vt share: cannot run: $message"
  puts "FAIL vt share"
  exit 1
}

# Count a master, or set it aside as a physical cell or a block.
proc count_master {master} {
  upvar counts counts physical physical blocks blocks
  if {[regexp {^(\w+)_ASAP7_75t_(SL|L|R)$} $master -> base flavour]} {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $base]} {
      incr physical
    } else {
      dict incr counts $flavour
    }
  } else {
    dict incr blocks $master
  }
}

# Each statement of a netlist is a declaration, an assignment or an instance.
proc count_netlist {path} {
  upvar counts counts physical physical blocks blocks
  set channel [open $path]
  set statement ""
  set number 0
  set start 0
  set modules 0
  while {[gets $channel line] >= 0} {
    incr number
    set line [string trim $line]
    if {$statement eq ""} {
      if {$line eq "" || [string match //* $line]} continue
      if {$line eq "endmodule"} continue
      set start $number
    }
    append statement " " $line
    if {![string match *\; $line]} continue
    set statement [string trim $statement]
    if {[regexp {^module\s} $statement]} {
      incr modules
    } elseif {[regexp {^(input|output|inout|wire|reg|tri|supply0|supply1|assign)\s} $statement]} {
    } elseif {[regexp {^(\w+)\s+(\\\S+|\w+)\s*\(.*\)$} [string trimright $statement ";"] -> master]} {
      count_master $master
    } else {
      close $channel
      cannot_run "unparsed statement at line $start of $path: [string range $statement 0 80]"
    }
    set statement ""
  }
  close $channel
  if {$statement ne ""} { cannot_run "$path ends inside a statement at line $start" }
  if {$modules == 0} { cannot_run "no module in $path" }
}

# Components of a DEF, which must add up to its own count.
proc count_def {path} {
  upvar counts counts physical physical blocks blocks
  set channel [open $path]
  set inside 0
  set declared -1
  set found 0
  set statement ""
  set number 0
  while {[gets $channel line] >= 0} {
    incr number
    set line [string trim $line]
    if {!$inside} {
      if {[regexp {^COMPONENTS\s+(\d+)\s*;} $line -> declared]} { set inside 1 }
      continue
    }
    if {$line eq "END COMPONENTS"} break
    if {$line eq ""} continue
    append statement " " $line
    if {![string match *\; $line]} continue
    if {![regexp {^\s*-\s+\S+\s+(\S+)} $statement -> master]} {
      close $channel
      cannot_run "unparsed component before line $number of $path"
    }
    count_master $master
    incr found
    set statement ""
  }
  close $channel
  if {$declared < 0} { cannot_run "no COMPONENTS section in $path" }
  if {$found != $declared} { cannot_run "$path declares $declared components and lists $found" }
}

# Take the limit in percent after -limit, then netlists or DEFs. A file given as PATH:COPIES counts
# a block's cells once for each of its instances.
if {[lindex $argv 0] eq "-limit"} {
  set limit [lindex $argv 1]
  set argv [lrange $argv 2 end]
}
if {![llength $argv]} { cannot_run "no netlist or DEF given" }

# count each file
set total {L 0 R 0 SL 0}
foreach argument $argv {
  set copies 1
  set path $argument
  regexp {^(.*):(\d+)$} $argument -> path copies
  if {![file readable $path]} { cannot_run "missing $path" }
  set counts {L 0 R 0 SL 0}
  set physical 0
  set blocks {}
  if {[string match *.def $path]} {
    count_def $path
  } else {
    count_netlist $path
  }
  set cells [expr {[dict get $counts L] + [dict get $counts R] + [dict get $counts SL]}]
  if {$cells == 0} { cannot_run "no ASAP7 logic cell in $path" }
  puts [format "%s%s: %d cells, LVT %d, RVT %d, SLVT %d (%.1f%%), %d physical cells left out%s" \
    $path [expr {$copies > 1 ? " x $copies" : ""}] $cells \
    [dict get $counts L] [dict get $counts R] [dict get $counts SL] \
    [expr {100.0 * [dict get $counts SL] / $cells}] $physical \
    [expr {[dict size $blocks] ? ", macros and blocks: [join [lmap {name count} $blocks { list $name $count }] {, }]" : ""}]]
  foreach flavour $flavours {
    dict incr total $flavour [expr {$copies * [dict get $counts $flavour]}]
  }
}

# judge the share of the whole
set cells [expr {[dict get $total L] + [dict get $total R] + [dict get $total SL]}]
set share [expr {100.0 * [dict get $total SL] / $cells}]
foreach flavour $flavours {
  puts [format "  %-4s %8d  %5.1f%%" [dict get $names $flavour] [dict get $total $flavour] [expr {100.0 * [dict get $total $flavour] / $cells}]]
}
if {$share <= $limit} {
  puts [format "PASS vt share: SLVT %.1f%% of %d cells, limit %.0f%%" $share $cells $limit]
  exit 0
}
puts [format "FAIL vt share: SLVT %.1f%% of %d cells, above the limit of %.0f%%" $share $cells $limit]
exit 1
