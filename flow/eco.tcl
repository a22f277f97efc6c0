source flow/settings.tcl

set ::clock_tree_built 1
load_stage route
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFF* ICG* *_ASAP7_75t_SL}
set_via_resistance
read_spef $results/route.spef

# repair on the routed layout: rounds of setup, hold and slew repair, each routed and extracted again,
# and taken back where it loses
remove_fillers
set_repair_price
unset_dont_use HB*_ASAP7_75t_R
# Sign-off read hold 3 ps (func) and 7 ps (shift) worse than the flow at FF on the scan inputs of the
# register port's read data in run 07, and the flow does not time the shift mode, so hold keeps 10 ps.
set eco_hold_margin 10
lassign [split $signal_layers -] bottom_layer top_layer
repair_routed_layout $eco_hold_margin [list {*}$design_repair_options -slew_margin $eco_slew_margin] \
    [list -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer]
set_dont_use HB*_ASAP7_75t_R

# fillers again
filler_placement $filler_masters
global_connect
check_placement -verbose
drt::check_drc -output_file $results/reports/eco_drc_final.rpt

save_stage eco

# timing on extracted parasitics
extract_routed $results/eco.spef
foreach scene [lmap scene [sta::scenes] { $scene name }] {
    report_checks -path_delay max -scenes $scene -group_path_count 10 -fields {fanout} > $results/reports/eco_$scene.rpt
    report_checks -path_delay min -scenes $scene -group_path_count 10 >> $results/reports/eco_$scene.rpt
}
write_timing_summary $results/reports/eco_summary.txt
foreach scene {slow fast bist_slow} { report_worst_paths $scene 30 $results/reports/eco_paths_$scene.tsv }
write_failing_paths $results/reports/eco_failing.json
report_check_types -max_slew -max_capacitance -violators > $results/reports/eco_limits.rpt
