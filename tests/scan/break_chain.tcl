# Netlist with two chains crossed

# Swap the scan inputs of the middle flops of chains 0 and 1 of NETLIST, as a stitch error would,
# and write the copy to OUTPUT.
lassign $argv netlist chain_file output
foreach path [list $netlist $chain_file] {
  if {![file readable $path]} { puts "cannot break a chain: missing $path"; exit 1 }
}

# pick the middle flop of chains 0 and 1
set members {0 {} 1 {}}
set channel [open $chain_file]
while {[gets $channel line] >= 0} {
  lassign $line chain instance input
  if {$chain in {0 1} && $input eq "SI"} { dict lappend members $chain [string map {\\ {}} $instance] }
}
close $channel
set picked {}
foreach chain {0 1} {
  set flops [dict get $members $chain]
  if {[llength $flops] < 3} { puts "cannot break a chain: chain $chain has [llength $flops] flops"; exit 1 }
  lappend picked [lindex $flops [expr {[llength $flops] / 2}]]
}

# find the nets on their scan inputs
set channel [open $netlist]
set text [read $channel]
close $channel
set lines [split $text "\n"]
set places {}
foreach name $picked {
  set start -1
  set index 0
  foreach line $lines {
    if {[regexp {^\s*\w+\s+\\?(\S+)\s+\(} $line -> found] && $found eq $name} { set start $index; break }
    incr index
  }
  if {$start < 0} { puts "cannot break a chain: no instance $name in $netlist"; exit 1 }
  for {set index $start} {$index < [llength $lines]} {incr index} {
    if {[regexp {\.SI\(([^)]*)\)} [lindex $lines $index] -> net]} { break }
  }
  dict set places $name [list $index $net]
  puts "flop $name takes its scan input from $net"
}

# swap them and write the copy
lassign [dict get $places [lindex $picked 0]] first_line first_net
lassign [dict get $places [lindex $picked 1]] second_line second_net
lset lines $first_line [string map [list ".SI($first_net)" ".SI($second_net)"] [lindex $lines $first_line]]
lset lines $second_line [string map [list ".SI($second_net)" ".SI($first_net)"] [lindex $lines $second_line]]
file mkdir [file dirname $output]
set channel [open $output w]
puts -nonewline $channel [join $lines "\n"]
close $channel
puts "wrote $output with the scan inputs of [join $picked { and }] swapped"
