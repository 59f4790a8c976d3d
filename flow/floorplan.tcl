# Floorplan

source flow/load.tcl
suppress_message PPL 70
read_views
read_verilog $build/synth.v
link_design $design
read_constraints
set block [ord::get_db_block]

# Spread ports over an edge's free tracks in the order given, at least pin_min_tracks apart.
proc place_edge_pins {edge layer names tracks} {
  global die_width die_height pin_min_tracks
  if {[llength $tracks] < [llength $names] * $pin_min_tracks} {
    error "$edge edge: [llength $names] pins need [expr {[llength $names] * $pin_min_tracks}] tracks, [llength $tracks] are free"
  }
  set step [expr {double([llength $tracks] - 1) / max([llength $names] - 1, 1)}]
  set index 0
  foreach name $names {
    set at [lindex $tracks [expr {int(round($index * $step))}]]
    switch $edge {
      south { set location [list $at 0.0] }
      north { set location [list $at $die_height] }
      west { set location [list 0.0 $at] }
      east { set location [list $die_width $at] }
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    incr index
  }
  puts "$edge edge: [llength $names] pins on $layer"
}

# Spans along an edge that a grid's stripe pairs take, from the core's edge. The grid snaps each pair
# to a track and may lead with either net, so a pair's width is kept clear on both sides.
proc stripe_spans {origin width spacing pitch offset limit} {
  set pair [expr {$width + $spacing}]
  set spans {}
  for {set at [expr {$origin + $offset}]} {$at < $limit} {set at [expr {$at + $pitch}]} {
    lappend spans [expr {$at - $pair - 0.1}] [expr {$at + 2 * $pair + 0.1}]
  }
  return $spans
}

proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    lappend names {*}[lsort -dictionary [lmap term [get_ports $pattern] { get_name $term }]]
  }
  return $names
}

# cell area once the flops carry scan
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set twin [scan_twin [$master getName]]
  if {$twin ne ""} {
    set master [[ord::get_db] findMaster $twin]
  }
  set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
puts [format "cell area with scan flops %.1f um2" $cell_area]

if {![info exists lane_columns]} {
  # size the block from its cells, taps included
  set tap_master [[ord::get_db] findMaster $tap_cell]
  set tap_area [expr {[microns [$tap_master getWidth]] * [microns [$tap_master getHeight]]}]
  set core_width [expr {sqrt($cell_area / $core_utilization / $core_aspect)}]
  for {set pass 0} {$pass < 3} {incr pass} {
    set rows [expr {ceil($core_aspect * $core_width / $row_height)}]
    set taps [expr {$rows * (ceil($core_width / $tap_distance) + 2)}]
    set core_width [expr {sqrt(($cell_area + $taps * $tap_area) / $core_utilization / $core_aspect)}]
  }
  set die_width [round_up [expr {$core_width + 2 * $core_margin}] $die_step_x]
  set die_height [round_up [expr {$core_aspect * $core_width + 2 * $core_margin}] $die_step_y]
  if {[llength $fixed_die]} {
    lassign $fixed_die die_width die_height
  }
  puts [format "die %.3f x %.3f um" $die_width $die_height]

  initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
  source $tracks_file

  # pins between the supply stripes
  set core_left [microns [[$block getCoreArea] xMin]]
  set spans [stripe_spans $core_left $stripe_width $stripe_spacing $stripe_pitch $stripe_offset $die_width]
  set tracks [free_tracks $pin_layer 1.0 [expr {$die_width - 1.0}] $spans]
  foreach {edge patterns} $pin_edges {
    place_edge_pins $edge $pin_layer [port_names $patterns] $tracks
  }
} else {
  # lane grid from the lane's abstract
  set lane [[ord::get_db] findMaster $lane_master]
  set lane_width [microns [$lane getWidth]]
  set lane_height [microns [$lane getHeight]]
  set lane_pitch [round_up [expr {$lane_width + $lane_channel}] $die_step_x]
  set head [round_up $head_width $die_step_x]
  set die_width [round_up [expr {$head + ($lane_columns - 1) * $lane_pitch + $lane_width + $east_margin}] $die_step_x]
  set die_height [round_up [expr {2 * $lane_height + $spine_height + 2 * ($edge_margin + $port_band)}] $die_step_y]
  if {[llength $fixed_die]} {
    lassign $fixed_die die_width die_height
  }
  puts [format "lane %.3f x %.3f um, pitch %.3f um, channel %.3f um" $lane_width $lane_height $lane_pitch [expr {$lane_pitch - $lane_width}]]
  puts [format "die %.3f x %.3f um" $die_width $die_height]

  initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
  source $tracks_file

  # lanes in two rows, the south row mirrored so that its node pins face south
  set north_y [expr {$die_height - $edge_margin - $port_band - $lane_height}]
  set south_y [expr {$edge_margin + $port_band}]
  foreach {row names} $lane_rows {
    set y [expr {$row eq "north" ? $north_y : $south_y}]
    set column 0
    foreach name $names {
      set x [expr {$head + $column * $lane_pitch}]
      place_macro -macro_name $name -location [list $x $y] -orientation [dict get $lane_orientations $row] -exact
      incr column
    }
  }
  set spine_bottom [expr {$south_y + $lane_height}]
  set spine_top $north_y

  # Keep cells out of the lane rows, so that the channels stay plain.
  foreach {low high} [list $south_y $spine_bottom $spine_top [expr {$north_y + $lane_height}]] {
    odb::dbBlockage_create $block [dbu [expr {$head - $macro_halo}]] [dbu $low] [dbu $die_width] [dbu $high]
  }

  # memory column, north to south
  set banks {}
  foreach inst [$block getInsts] {
    dict lappend banks [[$inst getMaster] getName] [$inst getName]
  }
  set core_top [microns [[$block getCoreArea] yMax]]
  set core_bottom [microns [[$block getCoreArea] yMin]]
  set middle [expr {($spine_bottom + $spine_top) / 2}]
  set x [round_up $memory_west_gap $die_step_x]
  set placed 0
  foreach {master index} $memory_column {
    set name [lindex [lsort -dictionary [dict get $banks $master]] $index]
    set height [microns [[[ord::get_db] findMaster $master] getHeight]]
    switch $placed {
      0 { set y [expr {$core_top - $height}] }
      1 { set y [expr {$middle + $memory_middle_gap / 2}] }
      2 { set y [expr {$middle - $memory_middle_gap / 2 - $height}] }
      3 { set y $core_bottom }
    }
    set y [expr {floor($y / $memory_step_y) * $memory_step_y}]
    place_macro -macro_name $name -location [list $x $y] -orientation $memory_orientation -exact
    puts [format "%s at %.3f %.3f" $name $x $y]
    incr placed
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { $inst setPlacementStatus FIRM }
  }

  # node fetch pins over the lane pins that they feed
  foreach {row names} $lane_rows {
    set y [expr {$row eq "north" ? $die_height : 0.0}]
    foreach name $names {
      set number [string range $name end-1 end]
      foreach iterm [[$block findInst $name] getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {![string match node_* $pin]} continue
        set box [$iterm getBBox]
        set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
        set shape [lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0]
        place_pin -pin_name [string map [list node_ node${number}_] $pin] -layer [[$shape getTechLayer] getName] \
          -location [list $x $y] -force_to_die_boundary
      }
    }
  }

  # west and east pins by zone
  set zones [list north [list $spine_top [expr {$die_height - $edge_margin}]] spine [list $spine_bottom $spine_top] south [list $edge_margin $spine_bottom]]
  foreach {edge zone patterns} $pin_zones {
    lassign [dict get $zones $zone] low high
    set layer [expr {$edge eq "west" ? $pin_layer_west : $pin_layer_east}]
    set spans {}
    foreach {strap width spacing pitch offset} $straps {
      if {$strap eq $layer} {
        set spans [stripe_spans $core_margin $width $spacing $pitch $offset $die_height]
      }
    }
    place_edge_pins $edge $layer [port_names $patterns] [free_tracks $layer [expr {$low + 1.0}] [expr {$high - 1.0}] $spans]
  }
}

# taps
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

save_stage floorplan
