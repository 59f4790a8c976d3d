# Power grid

source flow/load.tcl
open_stage floorplan
set block [ord::get_db_block]

# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

if {![info exists lane_rows]} {
  # rails and stripes, the stripes being the block's supply pins
  define_pdn_grid -name core -pins $stripe_layer
  add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
  add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
  add_pdn_stripe -grid core -layer $stripe_layer -width $stripe_width -spacing $stripe_spacing \
    -pitch $stripe_pitch -offset $stripe_offset
  add_pdn_connect -grid core -layers {M1 M2}
  add_pdn_connect -grid core -layers [list M2 $stripe_layer]
} else {
  # rails, stripes and straps, with the supply pins on the top layer
  define_pdn_grid -name core -pins [lindex $straps end-4]
  add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
  add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
  add_pdn_stripe -grid core -layer $stripe_layer -width $stripe_width -spacing $stripe_spacing \
    -pitch $stripe_pitch -offset $stripe_offset
  foreach {layer width spacing pitch offset} $straps {
    add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset
  }
  # Lay wide M6 pairs across each lane row's middle, where the lanes' current enters their M5 pins.
  lassign $lane_middle_straps layer width spacing pairs
  set core_bottom [microns [[$block getCoreArea] yMin]]
  foreach {row names} $lane_rows {
    set box [[$block findInst [lindex $names 0]] getBBox]
    set middle [expr {([microns [$box yMin]] + [microns [$box yMax]]) / 2.0}]
    set pitch [expr {2 * ($width + $spacing)}]
    set offset [expr {$middle - $core_bottom - (($pairs - 0.5) * $pitch) / 2.0}]
    add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset \
      -number_of_straps $pairs
  }
  add_pdn_connect -grid core -layers {M1 M2}
  add_pdn_connect -grid core -layers [list M2 $stripe_layer]
  add_pdn_connect -grid core -layers [list $stripe_layer M6]
  # Space the V6 and V8 cuts wider than the grid's default, which the rule deck refuses.
  add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
  add_pdn_connect -grid core -layers {M7 M8}
  add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

  # lanes: the straps meet their M5 pins
  define_pdn_grid -name lanes -macro -cells $lane_master -halo {0 0 0 0}
  add_pdn_connect -grid lanes -layers [list $stripe_layer M6]

  # memories: stripes across their M4 straps, each layer joined to the one below and the last to the straps above
  define_pdn_grid -name memories -macro -cells $memory_masters -halo [lrepeat 4 [expr {$macro_halo / 2}]]
  set below M4
  foreach {layer width spacing pitch offset} [concat $memory_stripes {{}}] {
    set upper [expr {$layer eq "" ? [dict get {M5 M6 M6 M7 M7 M8 M8 M9} $below] : $layer}]
    if {$layer ne ""} {
      add_pdn_stripe -grid memories -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset
    }
    # Space the V6 and V8 cuts as in the core grid.
    if {$below eq "M6"} {
      add_pdn_connect -grid memories -layers [list $below $upper] -cut_pitch {0.34 0.08}
    } elseif {$below eq "M8"} {
      add_pdn_connect -grid memories -layers [list $below $upper] -cut_pitch {0.114 0.114}
    } else {
      add_pdn_connect -grid memories -layers [list $below $upper]
    }
    set below $upper
  }
}

pdngen

# keep signal pins off the grid
set grid_shapes {}
foreach net [$block getNets] {
  if {![$net isSpecial]} continue
  foreach wire [$net getSWires] {
    foreach shape [$wire getWires] {
      if {![$shape isVia]} { dict lappend grid_shapes [[$shape getTechLayer] getName] [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] [$net getName]] }
    }
  }
}
foreach term [$block getBTerms] {
  if {[[$term getNet] getSigType] in {POWER GROUND}} continue
  foreach pin [$term getBPins] {
    foreach box [$pin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {![dict exists $grid_shapes $layer]} continue
      foreach shape [dict get $grid_shapes $layer] {
        lassign $shape x0 y0 x1 y1 net
        if {$x0 < [$box xMax] && [$box xMin] < $x1 && $y0 < [$box yMax] && [$box yMin] < $y1} {
          error "pin [$term getName] overlaps $net on $layer"
        }
      }
    }
  }
}

save_stage power
