# Scan shift through every chain

proc cannot_run {message} {
  puts "scan shift: cannot run: $message"
  puts "FAIL scan shift"
  exit 1
}

proc read_lines {path} {
  if {![file readable $path]} { cannot_run "missing $path" }
  set channel [open $path]
  set lines [split [read -nonewline $channel] "\n"]
  close $channel
  return $lines
}

# Lengths and inversions of each chain in a chain listing. Each line holds chain, instance,
# input pin and output pin; a block's line stands for its own chain of that number.
proc read_chains {path {block {}}} {
  set table {}
  set number 0
  foreach line [read_lines $path] {
    incr number
    if {[string trim $line] eq ""} continue
    if {![regexp {^(\d+) (\S+) (\S+) (\S+)$} $line -> chain instance input output]} {
      cannot_run "unparsed line $number of $path: $line"
    }
    if {![dict exists $table $chain]} { dict set table $chain {length 0 invert 0 blocks {}} }
    if {$input eq "SI" && $output in {Q QN}} {
      dict set table $chain length [expr {[dict get $table $chain length] + 1}]
      if {$output eq "QN"} {
        dict set table $chain invert [expr {1 - [dict get $table $chain invert]}]
      }
    } elseif {[regexp {^scan_in\[(\d+)\]$} $input -> inner] && $output eq "scan_out\[$inner\]"} {
      if {![dict exists $block $inner]} {
        cannot_run "line $number of $path threads block chain $inner, which the block's listing lacks"
      }
      dict set table $chain length [expr {[dict get $table $chain length] + [dict get $block $inner length]}]
      dict set table $chain invert [expr {[dict get $table $chain invert] ^ [dict get $block $inner invert]}]
      dict set table $chain blocks [concat [dict get $table $chain blocks] [list $instance]]
    } else {
      cannot_run "unknown pins on line $number of $path: $line"
    }
  }
  set chains [lsort -integer [dict keys $table]]
  if {![llength $chains]} { cannot_run "no chain in $path" }
  if {[lindex $chains 0] != 0 || [lindex $chains end] != [llength $chains] - 1} {
    cannot_run "chains of $path are not numbered from 0 without a gap"
  }
  return $table
}

# Cell masters of a netlist, and whether any of their instances has pins.
proc netlist_masters {path} {
  set masters {}
  set channel [open $path]
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*(\w+_ASAP7_75t_(?:R|L|SL))\s+\S+\s*\((.*)$} $line -> master rest]} {
      set pinned [expr {![regexp {^\s*\)\s*;} $rest]}]
      if {![dict exists $masters $master] || $pinned} { dict set masters $master $pinned }
    }
  }
  close $channel
  return $masters
}

# Width of the netlist's scan_in port.
proc scan_port_width {path} {
  set channel [open $path]
  set width 0
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*input\s+\[(\d+):0\]\s+scan_in\s*;} $line -> msb]} { set width [expr {$msb + 1}]; break }
    if {[regexp {^\s*input\s+scan_in\s*;} $line]} { set width 1; break }
  }
  close $channel
  return $width
}

# Take the level, its netlist, its chain listing and a work folder, and at the top the lane's netlist
# and chain listing too. SCAN_SIMULATE holds the simulator's command, which takes a file list last.
if {[llength $argv] ni {4 6}} {
  cannot_run "usage: scan_shift.tcl LEVEL NETLIST CHAINS WORK \[BLOCK_NETLIST BLOCK_CHAINS\]"
}
lassign $argv level netlist chain_file work block_netlist block_chain_file
if {![info exists ::env(SCAN_SIMULATE)] || $::env(SCAN_SIMULATE) eq ""} { cannot_run "SCAN_SIMULATE is not set" }
set timeout [expr {[info exists ::env(SCAN_TIMEOUT)] ? $::env(SCAN_TIMEOUT) : 3600}]
set root [file normalize [file join [file dirname [info script]] .. ..]]
source $root/flow/platform.tcl
foreach path [concat $netlist $chain_file $block_netlist $block_chain_file] {
  if {![file readable $path]} { cannot_run "missing $path" }
}

# read the chain listings
set block {}
if {$block_chain_file ne ""} {
  set block [read_chains $block_chain_file]
  dict for {chain entry} $block {
    puts "block chain $chain: [dict get $entry length] flops"
  }
}
set table [read_chains $chain_file $block]
dict for {chain entry} $table {
  set blocks [dict get $entry blocks]
  puts "chain $chain: [dict get $entry length] flops[expr {[llength $blocks] ? " through [join $blocks {, }]" : ""}],\
        [expr {[dict get $entry invert] ? "inverting" : "not inverting"}]"
}
set width [scan_port_width $netlist]
if {$width != [dict size $table]} {
  cannot_run "$netlist has $width scan inputs for [dict size $table] chains"
}

# write the chain table for the bench
file mkdir $work
set header [open $work/scan_chains.svh w]
set lengths [lmap chain [lsort -integer [dict keys $table]] { dict get $table $chain length }]
set inverts [lmap chain [lsort -integer [dict keys $table]] { dict get $table $chain invert }]
puts $header "localparam int SCAN_CHAINS = [dict size $table];"
puts $header "localparam int SCAN_LENGTH \[SCAN_CHAINS\] = '{[join $lengths {, }]};"
puts $header "localparam bit SCAN_INVERT \[SCAN_CHAINS\] = '{[join [lmap bit $inverts { expr {"1'b$bit"} }] {, }]};"
close $header

# Copy the kit's cell models for each threshold flavour. The kit models the regular flavour only,
# and the others have the same functions, so their copies take new names and leave out the
# primitives, which the first copy already defines.
set cells $work/asap7_cells.v
set output [open $cells w]
set sources [glob -nocomplain $platform_dir/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v]
if {![llength $sources]} { cannot_run "no cell models in $platform_dir/verilog/stdcell" }
set modeled {}
foreach flavour {R L SL} {
  foreach source [lsort $sources] {
    set skipping 0
    foreach line [read_lines $source] {
      if {$flavour ne "R"} {
        if {[regexp {^\s*primitive\s} $line]} { set skipping 1 }
        if {$skipping} {
          if {[regexp {^\s*endprimitive} $line]} { set skipping 0 }
          continue
        }
        set line [string map [list _ASAP7_75t_R _ASAP7_75t_$flavour] $line]
      }
      if {[regexp {^\s*module\s+(\w+)} $line -> name]} { dict set modeled $name 1 }
      puts $output $line
    }
  }
}

# check that every cell has a model, and give the physical cells an empty one
set netlists [concat $netlist $block_netlist]
set masters {}
foreach path $netlists {
  set masters [dict merge $masters [netlist_masters $path]]
}
if {![dict size $masters]} { cannot_run "no ASAP7 cell in $netlists" }
dict for {master pinned} $masters {
  if {[dict exists $modeled $master]} continue
  if {$pinned} { cannot_run "no model for cell $master" }
  puts $output "module $master ();\nendmodule"
  puts "physical cell $master: empty model"
}
close $output
puts "cell models: [dict size $masters] cells of the netlist, [dict size $modeled] modeled"

# list the files
set files [open $work/files.f w]
puts $files "+incdir+[file normalize $work]"
if {$level eq "urmston_rtu"} { puts $files "+define+SCAN_TOP" }
puts $files "-v [file normalize $cells]"
foreach model [lsort [glob $root/rtl/models/fakeram*.sv]] {
  puts $files "-v $model"
}
foreach path $netlists {
  puts $files [file normalize $path]
}
puts $files $root/tests/scan/scan_shift_tb.sv
close $files

# simulate, with the log kept and each line shown
set log $work/scan_shift.log
set logging [open $log w]
puts "scan shift: simulating $level from $netlist, log in $log"
set started [clock seconds]
set command [concat timeout $timeout $::env(SCAN_SIMULATE) [file normalize $work/files.f]]
set channel [open "|$command 2>@1" r]
set passed 0
set failed 0
while {[gets $channel line] >= 0} {
  puts $line
  puts $logging $line
  flush stdout
  if {[string match "*SCAN SHIFT PASS*" $line]} { set passed 1 }
  if {[regexp {SCAN SHIFT FAIL|rror} $line]} { set failed 1 }
}
set status 0
if {[catch {close $channel} message options]} {
  set code [lindex [dict get $options -errorcode] 0]
  set status [expr {$code eq "CHILDSTATUS" ? [lindex [dict get $options -errorcode] 2] : -1}]
}
close $logging
set seconds [expr {[clock seconds] - $started}]

# judge the run
if {$status == 124} {
  puts "scan shift: cannot run: the simulation passed its time-out of $timeout s"
  puts "FAIL scan shift $level"
  exit 1
}
if {$passed && !$failed && $status == 0} {
  puts "PASS scan shift $level: [dict size $table] chains in $seconds s"
  exit 0
}
puts "FAIL scan shift $level: exit status $status, see $log"
exit 1
