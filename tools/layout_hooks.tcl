# what the place and route tool offers beyond OpenROAD's commands and options; the layout stages
# reach it only through these names

# a bound on skew, which the tree builder otherwise spends on timing, skew on purpose only where a late
# path gains by it, and gates copied to their registers
set clock_tree_options [list -max_skew $clock_max_skew -useful_skew $clock_useful_skew -clone_clock_gates]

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

# repair on a routed layout leaves the standing cells where they are
set eco_repair_options [list -skip_cell_moves -skip_placing_again]
