# Hand-off abstract

source flow/load.tcl
set layers $::env(FLOW_SUPPLY_PIN_LAYERS)
set out $::env(FLOW_ABSTRACT_OUT)
read_db $build/final.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# Publish the supply stripes of every layer named as pins, beside those the grid made. The chip grid
# can then land on any of them; the database itself is not saved.
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set bterm [$block findBTerm $net_name]
  if {$net eq "NULL" || $bterm eq "NULL"} { error "abstract: no supply net or port $net_name" }
  set pinned {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] { lappend pinned [[$box getTechLayer] getName] }
  }
  foreach layer_name $layers {
    if {$layer_name in $pinned} {
      puts "abstract: $net_name already has pins on $layer_name"
      continue
    }
    set layer [$tech findLayer $layer_name]
    set count 0
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire isVia] || [$wire getTechLayer] ne $layer || [$wire getWireShapeType] ne "STRIPE"} continue
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin $layer [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]
        $bpin setPlacementStatus FIRM
        incr count
      }
    }
    if {$count == 0} { error "abstract: $net_name has no stripes on $layer_name" }
    puts "abstract: $net_name gets $count pins on $layer_name"
  }
}

# write the abstract
file mkdir [file dirname $out]
write_abstract_lef -bloat_occupied_layers $out
puts "abstract: wrote $out"
