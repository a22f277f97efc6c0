source flow/settings.tcl

# the port budgets count from the tree, as after the tree stage
set ::clock_tree_built 1
load_stage cts
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFF* ICG* *_ASAP7_75t_SL}

# global route
set_routing_layers -signal $signal_layers -clock $clock_layers
dict for {layer share} $routing_adjustments {
    set_global_routing_layer_adjustment $layer $share
}
file mkdir $results/reports
file delete $results/reports/groute_congestion.rpt
global_route -congestion_report_file $results/reports/groute_congestion.rpt -verbose
estimate_parasitics -global_routing
write_timing_summary $results/reports/groute_unrepaired.txt

# setup at the slow corner, then hold at the fast one with the delay cells free
set_repair_price
repair_design {*}$design_repair_options -slew_margin $slew_margin
repair_timing -setup -setup_margin $setup_margin
unset_dont_use HB*_ASAP7_75t_R
repair_timing -hold -hold_margin $hold_margin
set_dont_use HB*_ASAP7_75t_R
detailed_placement
check_placement

# the repaired netlist is routed afresh, since the routes that repair patched in can leave a gcell over;
# the router writes its report only where overflow is left, and detailed routing waits until there is none
set congestion $results/reports/groute_congestion_repaired.rpt
file delete $congestion
global_route -congestion_report_file $congestion -verbose
if {[file exists $congestion]} { error "global route ends with overflow, see $congestion" }

lassign [count_slvt] slvt logic
puts [format "SLVT: %d of %d cells (%.1f%%)" $slvt $logic [expr {100.0 * $slvt / $logic}]]

estimate_parasitics -global_routing
foreach scene [lmap scene [sta::scenes] { $scene name }] {
    report_checks -path_delay max -scenes $scene -group_path_count 10 -fields {fanout} > $results/reports/groute_$scene.rpt
    report_checks -path_delay min -scenes $scene -group_path_count 10 >> $results/reports/groute_$scene.rpt
}
write_timing_summary $results/reports/groute_summary.txt
foreach scene {slow fast bist_slow} { report_worst_paths $scene 30 $results/reports/groute_paths_$scene.tsv }
write_failing_paths $results/reports/groute_failing.json
report_design_area

save_stage groute
