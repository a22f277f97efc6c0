source flow/settings.tcl

set ::clock_tree_built 1
load_stage groute

# detailed route
set_routing_layers -signal $signal_layers -clock $clock_layers
lassign [split $signal_layers -] bottom_layer top_layer
file mkdir $results/reports
detailed_route -output_drc $results/reports/route_drc.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -verbose 1

# antennas
# the ASAP7 technology LEF states no antenna rules, so the check finds nothing to judge
check_antennas -report_file $results/reports/route_antennas.rpt

# fillers
filler_placement $filler_masters
global_connect
check_placement -verbose

# the router's own check of the finished wiring
drt::check_drc -output_file $results/reports/route_drc_final.rpt
report_wire_length -summary

# extraction drops the router's patches, so the layout is saved first
save_stage route

# timing on extracted parasitics; the kit has one rule set, which serves every scene
extract_routed $results/route.spef
foreach scene [lmap scene [sta::scenes] { $scene name }] {
    report_checks -path_delay max -scenes $scene -group_path_count 10 -fields {fanout} > $results/reports/route_$scene.rpt
    report_checks -path_delay min -scenes $scene -group_path_count 10 >> $results/reports/route_$scene.rpt
}
write_timing_summary $results/reports/route_summary.txt
foreach scene {slow fast bist_slow} { report_worst_paths $scene 30 $results/reports/route_paths_$scene.tsv }
write_failing_paths $results/reports/route_failing.json
