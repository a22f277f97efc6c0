source flow/settings.tcl

# the port budgets count from the tree, as after the tree stage
set ::clock_tree_built 1
load_stage cts

# global route
set_routing_layers -signal $signal_layers -clock $clock_layers
dict for {layer share} $routing_adjustments {
    set_global_routing_layer_adjustment $layer $share
}
file mkdir $results/reports
global_route -congestion_report_file $results/reports/groute_congestion.rpt -verbose

estimate_parasitics -global_routing
foreach scene [lmap scene [sta::scenes] { $scene name }] {
    report_checks -path_delay max -scenes $scene -group_path_count 10 -fields {fanout} > $results/reports/groute_$scene.rpt
    report_checks -path_delay min -scenes $scene -group_path_count 10 >> $results/reports/groute_$scene.rpt
}
set summary [open $results/reports/groute_summary.txt w]
foreach scene [sta::scenes] {
    puts $summary [format "%-10s setup WNS %8.1f ps  TNS %10.1f ps  hold WNS %7.1f ps  TNS %9.1f ps" [$scene name] \
        [expr {1e12 * [sta::worst_slack_scene $scene max]}] [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene max]}] \
        [expr {1e12 * [sta::worst_slack_scene $scene min]}] [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene min]}]]
}
close $summary
puts [read [set summary [open $results/reports/groute_summary.txt]]][close $summary]
foreach scene {slow fast bist_slow} { report_worst_paths $scene 30 $results/reports/groute_paths_$scene.tsv }
write_failing_paths $results/reports/groute_failing.json

save_stage groute
