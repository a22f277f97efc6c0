source flow/settings.tcl

set ::clock_tree_built 1
load_stage route
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFF* ICG* *_ASAP7_75t_SL}
set_via_resistance
read_routed_spef $results/route.spef

remove_fillers

# Slew first, against a limit with 45% in hand: the rounds below repair slew only where the flow's timer
# finds the limit itself broken, which it did nowhere on run 07.
set block [ord::get_db_block]
set standing {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} { dict set standing [$inst getName] [[$inst getMaster] getName] }
}
global_route -start_incremental
repair_design {*}$design_repair_options -slew_margin $eco_slew_margin

# only new and resized cells move in legalization
set locked {}
dict for {name master} $standing {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne $master} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
global_route -end_incremental
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1
extract_routed $results/eco_slew.spef

# repair on the routed layout: rounds of setup, hold and slew repair, each routed and extracted again,
# and taken back where it loses
set_repair_price
unset_dont_use HB*_ASAP7_75t_R
# In the shift mode, which the flow does not time, sign-off read hold on the scan inputs of the register
# port's read data 4.5 ps worse than in func (run 07), so hold keeps 6 ps. At 10 ps the first round lost
# 4.5 ps of setup and the second could not route its cells.
set eco_hold_margin 6
# Setup keeps a margin on these parasitics too: with none, the repair stopped at -5.2 ps, the second repair's
# hold cells took 6.6 ps more, and sign-off passed by 1.5 ps (run 12).
set eco_setup_margin 12
repair_routed_layout $eco_setup_margin $eco_hold_margin [list {*}$design_repair_options -slew_margin $eco_slew_margin] \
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
