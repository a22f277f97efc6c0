# what the place and route tool offers beyond OpenROAD's commands and options; the layout stages
# reach it only through these names

# a bound on skew, which the tree builder otherwise spends on timing, skew on purpose only where a late
# path gains by it, and gates copied to their registers
set clock_tree_options [list -max_skew $clock_max_skew -useful_skew $clock_useful_skew -clone_clock_gates]

# estimates of wires from the extraction rules, not from set_wire_rc alone
proc foretell_extraction {} {
    global extraction_rules
    set_extraction_rules_file $extraction_rules
}

# price of area against a missed clock in timing repair
proc set_repair_price {} {
    global area_per_period
    set_opt_config -area_per_period $area_per_period
}

# failing paths of every scene, as JSON
proc write_failing_paths {file} {
    report_failing_paths -max_count 50 -file $file
}

# design repair buffers the nets of ports under case analysis too, the scan enable's among them
set design_repair_options [list -case_ports]

# repair on the routed layout in rounds, each routed and extracted again and taken back where it loses;
# late registers may have their clocks moved and late nets their layers changed
proc repair_routed_layout {setup_margin hold_margin design_options route_options} {
    global extraction_rules
    repair_routed_timing -rounds 3 -setup_margin $setup_margin -hold_margin $hold_margin -all_gains \
        -extract_args [list -ext_model_file $extraction_rules] \
        -design_args $design_options -route_args $route_options
}
