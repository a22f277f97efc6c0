source flow/settings.tcl

read_libraries
read_db $results/scan.odb
read_constraints

set block [ord::get_db_block]

# cells that repair may use; SLVT is held to its share of the cells further down
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFF*}

# port buffers; the test inputs under case analysis need their own
buffer_ports
foreach port {scan_en test_mode} {
    insert_buffer -net $port -buffer_cell $scan_enable_buffer -buffer_name ${port}_buffer -net_name ${port}_tree
}

# first placement, then the chains by location
global_placement -timing_driven -density $place_density
source flow/chains.tcl

# drive limits, the scan enable and collar select trees included
estimate_parasitics -placement
repair_design {*}$design_repair_options
detailed_placement

# setup at both corners, in both modes; a missed clock is worth more area than the default price
set_repair_price
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin

# SLVT within its share of the cells, then repair without it
limit_slvt $slvt_share
set_dont_use *_ASAP7_75t_SL
repair_timing -setup -setup_margin $setup_margin
detailed_placement
check_placement

lassign [count_slvt] slvt logic
puts [format "SLVT: %d of %d cells (%.1f%%)" $slvt $logic [expr {100.0 * $slvt / $logic}]]

estimate_parasitics -placement
file mkdir $results/reports
foreach scene [lmap scene [sta::scenes] { $scene name }] {
    report_checks -path_delay max -scenes $scene -group_path_count 10 -fields {fanout} > $results/reports/place_$scene.rpt
    report_checks -path_delay min -scenes $scene -group_path_count 5 >> $results/reports/place_$scene.rpt
}
set summary [open $results/reports/place_summary.txt w]
foreach scene [sta::scenes] {
    puts $summary [format "%-10s setup WNS %8.1f ps  TNS %10.1f ps  hold WNS %7.1f ps" [$scene name] \
        [expr {1e12 * [sta::worst_slack_scene $scene max]}] [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene max]}] \
        [expr {1e12 * [sta::worst_slack_scene $scene min]}]]
}
close $summary
puts [read [set summary [open $results/reports/place_summary.txt]]][close $summary]
foreach scene {slow bist_slow} { report_worst_paths $scene 30 $results/reports/place_paths_$scene.tsv }
report_design_area
write_failing_paths $results/reports/place_failing.json

save_stage place
