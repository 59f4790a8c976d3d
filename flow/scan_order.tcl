# Scan chain order by clock leaf

# Chains were stitched by location before the clock tree. Neighbours in a chain then often hang on
# different leaves, and every link whose capture clock comes late needs hold buffers. Here each chain
# keeps its flops and its ends, and takes the flops of one leaf net in a row, the leaves in the order
# in which the chain first reached them.

set block [ord::get_db_block]

# The next chain element behind a net: a flop's scan input, a block's scan input or a scan output port.
proc chain_loads {net} {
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
      set master [$inst getMaster]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq $scan_input_pin} {
        lappend found [list flop $inst]
      } elseif {[$master isBlock] && [string match scan_in* $pin]} {
        lappend found [list block $inst [string map {scan_in scan_out} $pin]]
      } elseif {[string match BUF* [$master getName]] || [string match INV* [$master getName]]} {
        lappend nets [[scan_output $inst] getNet]
      }
    }
  }
  return $found
}

# Each chain as its elements in order, from its scan input port.
proc trace_chains {} {
  global block
  set chains {}
  foreach bterm [$block getBTerms] {
    if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> number]} continue
    set net [$bterm getNet]
    set items {}
    while {$net ne "NULL"} {
      set next [chain_loads $net]
      if {[llength $next] != 1} { error "scan chain $number branches or breaks after [llength $items] elements" }
      lassign [lindex $next 0] kind item pin
      if {$kind eq "port"} break
      if {$kind eq "block"} {
        lappend items [list block $item $pin]
        set net [[$item findITerm $pin] getNet]
      } else {
        lappend items [list flop $item]
        set net [[scan_output $item] getNet]
      }
    }
    dict set chains $number $items
  }
  return $chains
}

set pairs [synchronizers [scan_flops]]
set moved 0
dict for {number items} [trace_chains] {
  if {[lsearch -index 0 $items block] >= 0} continue

  # units: a synchronizer's two stages stay together
  set units {}
  for {set i 0} {$i < [llength $items]} {incr i} {
    set inst [lindex $items $i 1]
    if {[dict exists $pairs $inst] && [lindex $items [expr {$i + 1}] 1] eq [dict get $pairs $inst]} {
      lappend units [list $inst [dict get $pairs $inst]]
      incr i
    } else {
      lappend units [list $inst]
    }
  }
  if {[llength $units] < 3} continue

  # leaves in the order that the chain first reaches them, the chain's ends kept
  set groups {}
  foreach unit [lrange $units 1 end-1] {
    dict lappend groups [[[lindex $unit 0] findITerm CLK] getNet] $unit
  }
  set order [concat [lrange $units 0 0] [concat {*}[dict values $groups]] [lrange $units end end]]

  # rewire the scan inputs that get a new predecessor
  for {set i 1} {$i < [llength $order]} {incr i} {
    set unit [lindex $order $i]
    set previous [[scan_output [lindex [lindex $order [expr {$i - 1}]] end]] getNet]
    set input [[lindex $unit 0] findITerm $scan_input_pin]
    if {[$input getNet] eq $previous} continue
    $input disconnect
    $input connect $previous
    incr moved
  }
  puts "chain $number: [llength $items] flops on [dict size $groups] leaves"
}
puts "rewired $moved scan inputs"

# Remove the buffers and inverters that fed scan inputs alone and now feed nothing.
set removed 1
while {$removed} {
  set removed 0
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![string match BUF* $name] && ![string match INV* $name]} continue
    set net [[scan_output $inst] getNet]
    if {$net ne "NULL" && ([llength [$net getBTerms]] || [llength [$net getITerms]] > 1)} continue
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} { odb::dbNet_destroy $net }
    incr removed
  }
}

# chains as they now run
set listing [open $build/scan_chains.txt w]
dict for {number items} [trace_chains] {
  foreach item $items {
    lassign $item kind inst pin
    if {$kind eq "block"} {
      puts $listing "$number [$inst getName] [string map {scan_out scan_in} $pin] $pin"
    } else {
      puts $listing "$number [$inst getName] $scan_input_pin [[[scan_output $inst] getMTerm] getName]"
    }
  }
}
close $listing
