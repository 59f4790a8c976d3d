# Scan chain stitching

set block [ord::get_db_block]

proc output_net {iterm} {
  global block
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[[$iterm getInst] getName]_scan_[[$iterm getMTerm] getName]"]
    $iterm connect $net
  }
  return $net
}

proc port_net {name} {
  global block
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc center {inst} {
  set box [$inst getBBox]
  list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# scan flops by clock
set flops [scan_flops]
dict for {clock members} $flops {
  puts "clock $clock: [llength $members] scan flops"
}

# Keep each synchronizer's first stage right ahead of its second, so that no chain ends on it
# and its output reaches nothing but the second stage.
set follower [synchronizers $flops]
set followed {}
dict for {first second} $follower {
  dict set followed $second $first
  puts "synchronizer [$first getName] -> [$second getName]"
}

# Order flops out along one half of their area and back along the other, so that a chain starts
# and ends at the edge that holds the scan pins.
proc serpentine {units} {
  global scan_edge
  set along [expr {$scan_edge eq "south" ? 1 : 0}]
  set across [expr {1 - $along}]
  set placed [lmap unit $units { concat [center $unit] [list $unit] }]
  set sorted [lsort -real -index $across $placed]
  set half [expr {[llength $sorted] / 2}]
  set out [lsort -real -index $along [lrange $sorted 0 [expr {$half - 1}]]]
  set back [lsort -real -decreasing -index $along [lrange $sorted $half end]]
  lmap entry [concat $out $back] { lindex $entry 2 }
}

# End each block chain on a top flop next to the scan pins, so that its scan output leaves from
# the west edge and not from the far lane of its row.
set tails {}
if {[llength $scan_block_rows] > 0} {
  set tail_count [expr {[llength $scan_block_rows] * $block_scan_chains}]
  set candidates {}
  foreach inst [dict get $flops clk] {
    if {![dict exists $followed $inst] && ![dict exists $follower $inst]} {
      lappend candidates [concat [center $inst] [list $inst]]
    }
  }
  set nearest [lrange [lsort -real -index [expr {$scan_edge eq "south" ? 1 : 0}] $candidates] 0 [expr {$tail_count - 1}]]
  set tails [lmap entry [lsort -real -decreasing -index 1 $nearest] { lindex $entry 2 }]
}

# chains of each clock, cut along the scan edge into runs of equal length
set chains {}
set edge_axis [expr {$scan_edge eq "south" ? 0 : 1}]
dict for {clock numbers} $scan_clock_domains {
  if {![dict exists $flops $clock]} { error "no scan flops on clock $clock" }
  set units {}
  foreach inst [dict get $flops $clock] {
    if {![dict exists $followed $inst] && [lsearch -exact $tails $inst] < 0} { lappend units $inst }
  }
  set units [lmap entry [lsort -real -index $edge_axis [lmap unit $units { concat [center $unit] [list $unit] }]] { lindex $entry 2 }]
  set count [llength $numbers]
  set total [expr {[llength [dict get $flops $clock]] - ($clock eq "clk" ? [llength $tails] : 0)}]
  set start 0
  set taken 0
  foreach number $numbers {
    incr count -1
    set goal [expr {($total - $taken) / ($count + 1)}]
    set run {}
    set length 0
    while {$start < [llength $units] && ($length < $goal || $count == 0)} {
      set unit [lindex $units $start]
      lappend run $unit
      incr length [expr {[dict exists $follower $unit] ? 2 : 1}]
      incr start
    }
    incr taken $length
    set order {}
    foreach unit [serpentine $run] {
      lappend order $unit
      if {[dict exists $follower $unit]} { lappend order [dict get $follower $unit] }
    }
    dict set chains $number $order
  }
}

# blocks threaded into the chains that their rows carry
foreach row $scan_block_rows {
  for {set k 0} {$k < $block_scan_chains} {incr k} {
    set number [expr {[lsearch $scan_block_rows $row] * $block_scan_chains + $k}]
    dict set chains $number [concat [lmap name $row { list block [$block findInst $name] $k }] [list [lindex $tails $number]]]
  }
}

# wire each chain from its scan input to its scan output
set listing [open $build/scan_chains.txt w]
foreach number [lsort -integer [dict keys $chains]] {
  set previous [port_net "scan_in\[$number\]"]
  set length 0
  set blocks 0
  foreach item [dict get $chains $number] {
    if {[lindex $item 0] eq "block"} {
      lassign $item kind inst k
      set input [$inst findITerm "scan_in\[$k\]"]
      if {[$input getNet] ne "NULL"} { $input disconnect }
      $input connect $previous
      set previous [output_net [$inst findITerm "scan_out\[$k\]"]]
      puts $listing "$number [$inst getName] scan_in\[$k\] scan_out\[$k\]"
      incr blocks
    } else {
      set inst $item
      [$inst findITerm $scan_input_pin] connect $previous
      set previous [output_net [scan_output $inst]]
      puts $listing "$number [$inst getName] $scan_input_pin [[[scan_output $inst] getMTerm] getName]"
      incr length
    }
  }

  # drive the scan output from the chain's tail in place of its tie
  set bterm [$block findBTerm "scan_out\[$number\]"]
  set net [$bterm getNet]
  set driver [driver_of $net]
  if {$driver ne "" && [string match *dbITerm* $driver] && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    set input [[$driver getInst] findITerm A]
    set tie [$input getNet]
    $input disconnect
    $input connect $previous
  } else {
    set tie $net
    $bterm disconnect
    $bterm connect $previous
  }
  set tie_driver [driver_of $tie]
  if {$tie_driver ne "" && [string match *dbITerm* $tie_driver] && [string match TIE* [[[$tie_driver getInst] getMaster] getName]] &&
      [llength [$tie getITerms]] == 1 && [llength [$tie getBTerms]] == 0} {
    odb::dbInst_destroy [$tie_driver getInst]
    odb::dbNet_destroy $tie
  }
  puts "chain $number: $length scan flops, $blocks blocks"
}
close $listing
