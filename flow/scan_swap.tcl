# Scan flop swap

source flow/load.tcl
open_stage power
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# swap each flop for its scan twin in place
set swapped 0
foreach inst [$block getInsts] {
  set twin [scan_twin [[$inst getMaster] getName]]
  if {$twin eq ""} continue
  set name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      lappend nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $twin] $name]
  foreach {pin net} $nets {
    [$inst findITerm $pin] connect $net
  }
  [$inst findITerm $scan_enable_pin] connect $scan_enable
  incr swapped
}
puts "swapped $swapped flops for scan flops"

# open every clock gate in shift
set gates 0
set ties {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set iterm [$inst findITerm SE]
  set net [$iterm getNet]
  if {$net eq $scan_enable} continue
  if {$net ne "NULL"} {
    $iterm disconnect
    lappend ties $net
  }
  $iterm connect $scan_enable
  incr gates
}
puts "tied $gates clock gate test enables to scan_en"

# drop tie cells left without loads
set removed 0
foreach net [lsort -unique $ties] {
  set loads 0
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { lappend drivers [$iterm getInst] } else { incr loads }
  }
  if {$loads == 0 && [llength [$net getBTerms]] == 0} {
    foreach inst $drivers { odb::dbInst_destroy $inst; incr removed }
    odb::dbNet_destroy $net
  }
}
puts "removed $removed idle tie cells"

global_connect
save_stage scan
