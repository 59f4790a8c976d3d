# Layout picture

source flow/platform.tcl
set level $::env(PICTURE_LEVEL)
set def $::env(PICTURE_DEF)
set out $::env(PICTURE_OUT)

# views
read_lef $tech_lef
foreach lef [concat $cell_lefs $memory_lefs] {
  read_lef $lef
}
if {$level eq "urmston_rtu"} {
  read_lef build/rtu_lane/views/rtu_lane.lef
}
read_def $def

# draw placement only, or with the routing of the upper layers once routed
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Nets/*" visible false
if {[info exists ::env(PICTURE_LAYERS)]} {
  gui::set_display_controls "Nets/*" visible true
  foreach layer $::env(PICTURE_LAYERS) {
    gui::set_display_controls "Layers/$layer" visible true
  }
}
save_image -resolution 1.0 $out
