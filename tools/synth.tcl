# Synthesis

lassign $argv level out
set sources [lrange $argv 2 end]
source flow/platform.tcl
source flow/$level.tcl
file mkdir $out
if {[info exists ::env(FLOW_THREADS)]} {
  set_thread_count $::env(FLOW_THREADS)
}

# slow corner, memories and blocks last
read_liberty {*}$cell_libs(SS)
read_liberty {*}$memory_libs
if {[info exists ::env(FLOW_BLOCK_LIBS)] && $::env(FLOW_BLOCK_LIBS) ne ""} {
  read_liberty {*}$::env(FLOW_BLOCK_LIBS)
}
read_lef $tech_lef {*}$cell_lefs {*}$memory_lefs

# cells
# Scan flops come in after the floorplan, so synthesis maps to their plain twins only.
set_dont_use [concat $dont_use_cells SDFH*]
set_tie_cells -high [lrange $tie_cells 0 1] -low [lrange $tie_cells 2 3]

# registers as written, stored in their own polarity
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# clock gates from register enables
set_clock_gating -cells $clock_gate_cell

# design
set options [list -top $design -ignore_assertions]
foreach block $synth_blackboxes {
  lappend options -blackbox $block
}
read_rtl {*}$options {*}$sources
read_sdc -read_dir /opt/signoff $sdc_func

# build
synthesize -stages $out/stages
report_results
report_results > $out/synth_results.rpt
report_cell_usage > $out/synth_cells.rpt
report_checks -path_count 5 > $out/synth_paths.rpt
write_hints $out/hints
write_netlist $out/synth.v
