# Block views

# Write one corner a session. With several loaded, every view would take the slow corner's clock-to-output.
source flow/load.tcl
set corner $::env(FLOW_CORNER)
set stage $::env(FLOW_VIEWS_FROM)
set views $build/$::env(FLOW_VIEWS_FOLDER)
read_views $corner
read_db $build/$stage.odb

# Leave out the port driver, which would count into every arc of the view.
set ::sdc_no_drivers 1
if {$stage eq "final"} {
  set ::clock_tree_built 1
  read_sdc $sdc_func
  source $rc_file
  read_spef $build/final.spef
} else {
  read_sdc $sdc_func
  source $rc_file
  estimate_parasitics -placement
}
file mkdir $views
write_timing_model -library_name ${design}_$corner -cell_name $design $views/${design}_$corner.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
  write_verilog -remove_cells $fill_cells $views/$design.v
}
