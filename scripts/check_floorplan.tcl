# Floorplan and scan checks

source flow/load.tcl
read_views
read_db $build/placed.odb
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set tech [ord::get_db_tech]
set failures 0

proc check {ok message} {
  global failures
  if {$ok} {
    puts "ok    $message"
  } else {
    puts "FAIL  $message"
    incr failures
  }
}

proc box_center {box} {
  list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc pin_box {bterm} {
  lindex [[lindex [$bterm getBPins] 0] getBoxes] 0
}

proc edge_of {box} {
  global die
  if {[$box yMin] <= [$die yMin]} { return south }
  if {[$box yMax] >= [$die yMax]} { return north }
  if {[$box xMin] <= [$die xMin]} { return west }
  if {[$box xMax] >= [$die xMax]} { return east }
  return inside
}

proc layer_number {name} {
  [[ord::get_db_tech] findLayer $name] getRoutingLevel
}

# The specification's figures for each level.
set targets {
  rtu_lane {
    utilization {58 0.5} placed_utilization {56 66} aspect {1.8 2.1} top_layer M5 supply_layer M5 chains 4
    edges {
      south {refill_* slot_free leaf_* cfg_* clk rst_n scan_* test_mode}
      north {node_*}
    }
  }
  urmston_rtu {
    aspect {1.8 2.2} top_layer M7 supply_layer M9 chains 11 channel 12 head {65 85}
    edges {
      west {ray_in_* leaf_out_* apb_* tex_in_* clk rst_n pclk presetn scan_* test_mode}
      east {tex_out_*}
      north {node0[0-7]_*}
      south {node0[89]_* node1[0-5]_*}
    }
  }
}
set target [dict get $targets $level]

# Break the design or the settings on purpose, to show that the checks catch it.
set break [expr {[info exists ::env(FLOW_CHECK_BREAK)] ? $::env(FLOW_CHECK_BREAK) : ""}]
switch $break {
  "" {}
  utilization { set core_utilization 0.50 }
  layers { set signal_layers M1-M8 }
  pins {
    set bterm [lindex [get_ports [lindex [dict get $target edges] 1 0]] 0]
    set pin [lindex [[$block findBTerm [get_name $bterm]] getBPins] 0]
    set box [lindex [$pin getBoxes] 0]
    set layer [$box getTechLayer]
    odb::dbBox_destroy $box
    odb::dbBox_create $pin $layer [expr {[$die xMax] / 2}] [expr {[$die yMax] / 2}] [expr {[$die xMax] / 2 + 24}] [expr {[$die yMax] / 2 + 24}]
  }
  keepout {
    set inst [lindex [get_cells -filter "ref_name =~ NAND*"] 0]
    [$block findInst [get_name $inst]] setLocation [$die xMin] [$die yMin]
  }
  orientation {
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock]} { $inst setPlacementStatus PLACED; $inst setOrient R90; break }
    }
  }
  chains {
    foreach inst [$block getInsts] {
      set iterm [$inst findITerm $scan_input_pin]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} { $iterm disconnect; break }
    }
  }
  default { error "unknown break $break" }
}
if {$break ne ""} { puts "breaking the design: $break" }

# outline
set die_width [microns [$die dx]]
set die_height [microns [$die dy]]
set ratio [expr {$level eq "rtu_lane" ? $die_height / $die_width : $die_width / $die_height}]
lassign [dict get $target aspect] low high
check [expr {$ratio >= $low && $ratio <= $high}] [format "outline %.2f x %.2f um, ratio %.2f within %s to %s" $die_width $die_height $ratio $low $high]

# utilization
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE CORE_WELLTAP} || [$master isBlock]} {
    set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
}
set utilization [expr {100.0 * $cell_area / ([microns [$core dx]] * [microns [$core dy]])}]
if {[dict exists $target utilization]} {
  lassign [dict get $target utilization] goal tolerance
  check [expr {abs(100.0 * $core_utilization - $goal) <= $tolerance}] [format "utilization setting %.1f%% is the target %s%%" [expr {100.0 * $core_utilization}] $goal]
  lassign [dict get $target placed_utilization] low high
  check [expr {$utilization >= $low && $utilization <= $high}] [format "placed utilization %.1f%% within %s to %s%%" $utilization $low $high]
} else {
  puts [format "note  placed utilization %.1f%%" $utilization]
}

# keep-outs: cells inside the core, clear of blockages and macros
set outside 0
set blocked 0
set blockages [lmap blockage [$block getBlockages] { $blockage getBBox }]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ni {CORE CORE_WELLTAP}} continue
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    incr outside
  }
  foreach area $blockages {
    if {[$box xMin] < [$area xMax] && [$area xMin] < [$box xMax] && [$box yMin] < [$area yMax] && [$area yMin] < [$box yMax]} {
      incr blocked
      break
    }
  }
}
check [expr {$outside == 0}] "$outside cells outside the core"
check [expr {$blocked == 0}] "$blocked cells in [llength $blockages] placement blockages"

# pin sides
set wrong 0
dict for {edge patterns} [dict get $target edges] {
  foreach pattern $patterns {
    foreach port [get_ports -quiet $pattern] {
      set bterm [$block findBTerm [get_name $port]]
      if {[llength [$bterm getBPins]] == 0 || [edge_of [pin_box $bterm]] ne $edge} {
        incr wrong
        if {$wrong <= 5} { puts "      [$bterm getName] is not on the $edge edge" }
      }
    }
  }
}
check [expr {$wrong == 0}] "$wrong pins off their edge"

# routing layers
set top [layer_number [dict get $target top_layer]]
set highest [layer_number [lindex [split $signal_layers -] 1]]
check [expr {$highest <= $top}] "signal layers $signal_layers end at or below [dict get $target top_layer]"
set high_pins 0
foreach bterm [$block getBTerms] {
  set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {$supply} {
        if {$layer ne [dict get $target supply_layer]} { incr high_pins }
      } elseif {[layer_number $layer] > $top} {
        incr high_pins
      }
    }
  }
}
check [expr {$high_pins == 0}] "$high_pins pin shapes above the signal layers or supply pins off [dict get $target supply_layer]"
set supply_top [layer_number [dict get $target supply_layer]]
set high_wires 0
foreach net [$block getNets] {
  foreach wire [$net getSWires] {
    foreach shape [$wire getWires] {
      if {[$shape isVia]} continue
      if {[[$shape getTechLayer] getRoutingLevel] > $supply_top} { incr high_wires }
    }
  }
}
check [expr {$high_wires == 0}] "$high_wires supply wires above [dict get $target supply_layer]"

# lanes in two rows, west to east, the south row mirrored under the north row
if {[info exists lane_rows]} {
  set columns {}
  foreach {row names} $lane_rows {
    set previous ""
    set column 0
    foreach name $names {
      set box [[$block findInst $name] getBBox]
      set orient [[$block findInst $name] getOrient]
      check [expr {$orient eq [dict get $lane_orientations $row]}] "$name in the $row row is turned $orient"
      if {$previous ne ""} {
        set channel [microns [expr {[$box xMin] - [$previous xMax]}]]
        check [expr {$channel > 0 && $channel <= [dict get $target channel]}] [format "channel west of %s is %.2f um" $name $channel]
      }
      if {$row eq "north"} {
        dict set columns $column [$box xMin]
      } else {
        check [expr {[$box xMin] == [dict get $columns $column]}] "$name lies under the north lane of its column"
      }
      set previous $box
      incr column
    }
  }
  set head_edge [microns [[[$block findInst [lindex [dict get $lane_rows north] 0]] getBBox] xMin]]
  lassign [dict get $target head] low high
  check [expr {$head_edge >= $low && $head_edge <= $high}] [format "head %.1f um wide, within %s to %s" $head_edge $low $high]

  # memory column in the head, north to south as planned, pins facing east
  set memories {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $memory_masters} { lappend memories $inst }
  }
  set planned {}
  foreach {master index} $memory_column {
    set names [lsort -dictionary [lmap inst $memories { expr {[[$inst getMaster] getName] eq $master ? [$inst getName] : "" } }]]
    lappend planned [lindex [lsearch -all -inline -not $names ""] $index]
  }
  set order [lmap entry [lsort -real -decreasing -index 0 [lmap inst $memories { list [[$inst getBBox] yMin] [$inst getName] }]] { lindex $entry 1 }]
  check [expr {$order eq $planned}] "memory column north to south: $order"
  foreach inst $memories {
    set box [$inst getBBox]
    set pin [[$inst findITerm clk] getBBox]
    set facing [expr {[$pin xMin] > ([$box xMin] + [$box xMax]) / 2 ? "east" : "west"}]
    check [expr {[$inst getOrient] in {R0 MY} && $facing eq "east"}] "[$inst getName] turned [$inst getOrient], pins face $facing"
    check [expr {[microns [$box xMax]] <= $head_edge}] "[$inst getName] lies in the head"
  }

  # node fetch pins right over the lane pins that they feed
  set astray 0
  foreach {row names} $lane_rows {
    foreach name $names {
      set number [string range $name end-1 end]
      foreach iterm [[$block findInst $name] getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {![string match node_* $pin]} continue
        set port [$block findBTerm [string map [list node_ node${number}_] $pin]]
        lassign [box_center [pin_box $port]] port_x
        lassign [box_center [$iterm getBBox]] lane_x
        if {abs($port_x - $lane_x) > 0.01 || [edge_of [pin_box $port]] ne $row} { incr astray }
      }
    }
  }
  check [expr {$astray == 0}] "$astray node fetch pins away from their lane pins"

  # macros turned as allowed
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $macro_orientations $master]} continue
    if {[$inst getOrient] ni [dict get $macro_orientations $master]} {
      check 0 "[$inst getName] turned [$inst getOrient]"
    }
  }
}

# scan chains, traced from each scan input to its scan output
set flops [scan_flops]
set plain 0
foreach inst [$block getInsts] {
  if {[scan_twin [[$inst getMaster] getName]] ne ""} { incr plain }
}
check [expr {$plain == 0}] "$plain flops without scan"
set pairs [synchronizers $flops]
set clock_of {}
dict for {clock members} $flops {
  foreach inst $members { dict set clock_of $inst $clock }
}

# The next chain element after a net: a scan input, a block's scan input or a scan output port.
proc chain_next {net} {
  global scan_input_pin
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} { lappend found [list port [$bterm getName]] }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq $scan_input_pin} {
        lappend found [list flop $inst]
      } elseif {[[$inst getMaster] isBlock] && [string match scan_in* $pin]} {
        lappend found [list block $inst [string map {scan_in scan_out} $pin]]
      } elseif {[is_through [[$inst getMaster] getName]] && ![string match ICG* [[$inst getMaster] getName]]} {
        lappend nets [[scan_output $inst] getNet]
      }
    }
  }
  return $found
}

set visited {}
set chain_count 0
set broken 0
set mixed 0
set bad_ends 0
set lengths {}
for {set number 0} {$number < [dict get $target chains]} {incr number} {
  set bterm [$block findBTerm "scan_in\[$number\]"]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} { incr broken; continue }
  set net [$bterm getNet]
  set clocks {}
  set length 0
  set blocks 0
  set previous ""
  while {1} {
    set next [chain_next $net]
    if {[llength $next] != 1} { incr broken; puts "      chain $number breaks after $length flops"; break }
    lassign [lindex $next 0] kind item pin
    if {$kind eq "port"} {
      if {$item ne "scan_out\[$number\]"} { incr broken }
      if {$previous ne "" && [dict exists $pairs $previous]} { incr bad_ends }
      break
    }
    if {$previous ne "" && [dict exists $pairs $previous] && [dict get $pairs $previous] ne $item} { incr bad_ends }
    if {$kind eq "block"} {
      set net [[$item findITerm $pin] getNet]
      set previous ""
      incr blocks
    } else {
      if {[dict exists $visited $item]} { incr broken; break }
      dict set visited $item $number
      lappend clocks [dict get $clock_of $item]
      incr length
      set net [[scan_output $item] getNet]
      set previous $item
    }
    if {$net eq "NULL"} { incr broken; break }
  }
  if {[llength [lsort -unique $clocks]] > 1} { incr mixed }
  lappend lengths [expr {$blocks ? "$blocks blocks" : "$length flops"}]
  incr chain_count
}
set total [tcl::mathop::+ 0 {*}[lmap {clock members} $flops { llength $members }]]
check [expr {$broken == 0}] "[dict get $target chains] chains run whole from scan_in to scan_out ($broken breaks)"
check [expr {[dict size $visited] == $total}] "chains hold [dict size $visited] of $total scan flops: [join $lengths {, }]"
check [expr {$mixed == 0}] "$mixed chains mix clocks"
check [expr {$bad_ends == 0}] "$bad_ends synchronizer first stages lead anywhere but their second stage ([dict size $pairs] synchronizers)"

# scan enable tree: buffers only, no net over 64 loads
set enables 0
set widest 0
set nets [list [[$block findBTerm scan_en] getNet]]
while {[llength $nets]} {
  set nets [lassign $nets net]
  set loads 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    incr loads
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master] || [string match INV* $master]} {
      lappend nets [[scan_output $inst] getNet]
    } elseif {[[$iterm getMTerm] getName] eq $scan_enable_pin} {
      incr enables
    }
  }
  set widest [expr {max($widest, $loads)}]
}
set gates 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm $scan_enable_pin] ne "NULL"} { incr gates }
}
check [expr {$enables == $gates}] "scan_en reaches $enables of $gates scan and clock gate enables"
check [expr {$widest <= 64}] "scan_en tree: widest net drives $widest loads"

if {$failures} {
  puts "floorplan checks: $failures failed"
  exit 1
}
puts "floorplan checks: all passed"
