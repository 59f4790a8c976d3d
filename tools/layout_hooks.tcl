# Router steps with options of its own

# Build the clock trees with skew and register slew bounded; the tree builder spends skew on timing otherwise.
proc build_clock_tree {buffers root max_skew max_slew} {
  clock_tree_synthesis -buf_list $buffers -root_buf $root -max_skew $max_skew -max_slew $max_slew
}

# Buffer the ports held by case analysis too, such as scan_en, which the repair leaves alone otherwise.
proc repair_limits {{slew_margin 0}} {
  repair_design -case_ports -slew_margin $slew_margin
}

# Keep the buffers behind the ports through the repairs, which remove those that do not pay otherwise.
proc keep_port_buffers {} {
  set_opt_config -keep_port_buffers 1
}

# Repair timing on extracted wires, route and extract again, and take back rounds that lose.
proc repair_on_routes {rules setup_margin hold_margin drc_report} {
  repair_routed_timing -extract_args [list -ext_model_file $rules] \
    -setup_margin $setup_margin -hold_margin $hold_margin -route_args [list -output_drc $drc_report]
}

# Violations that the last detailed route left.
proc routing_violations {} {
  drt::detailed_route_num_drvs
}
