# Block views

source flow/load.tcl
set corner $::env(FLOW_CORNER)
read_views $corner
read_db $build/$::env(FLOW_VIEWS_FROM).odb

# Leave out the port driver, which would count into every arc of the view.
set ::sdc_no_drivers 1
read_sdc $sdc_func
source $rc_file
estimate_parasitics -placement

file mkdir $build/views
write_timing_model -library_name ${design}_$corner -cell_name $design $build/views/${design}_$corner.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $build/views/$design.lef
}
