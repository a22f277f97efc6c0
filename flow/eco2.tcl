# Second repair on the routed layout, for the two limits that the timer of the stages before could not see:
# - slew on the scan enable's nets: scan_en is a constant under case analysis in every mode, and the
#   timer gives a constant net no slew, so it read 32 ps where sign-off read 386 ps on the same pins (the
#   73 pins over the limit in run 09's sign-off). Freed from its case here, the timer reads those 73 pins
#   and their figures as sign-off does, and design repair mends them; the case comes back before hold.
#   The collar select, held by case analysis in func and bist, is freed alike: sign-off read 375 ps of
#   slew on 31 pins of its tree where the limit is 320 ps and no stage before had seen any (run 16).
# - hold at the fast corner in the shift and capture modes, which the stages before do not time, on the
#   parasitics of OpenROAD's extractor (flow/extract_open.tcl), which sign-off reads: on run 09's layout
#   they give this timer sign-off's hold figures to 0.3 ps, where the place and route tool's own parasitics
#   read the worst scan input 11 ps better.
source flow/settings.tcl

set eco2_slew_margin 5
# On these parasitics many scan links of the shift mode sit within 2 ps of hold at FF: the margin buffers them
# too (1,405 buffers and 225 resized cells on run 11, where sign-off then read +1.7 ps of hold).
set eco2_hold_margin 2
# modes that the stages before leave untimed
set eco2_test_modes {shift capture}
# the value of scan_en in each mode, and of the collar select where a mode holds it, as constraints/ set them
set scan_enable_case {func 0 bist 0 shift 1 capture 0}
set collar_select_case {func 0 bist 1}

set ::clock_tree_built 1
load_stage eco
foreach mode $eco2_test_modes {
    read_sdc -mode $mode constraints/$mode.sdc
    define_scene ${mode}_fast -mode $mode -liberty [library_files [dict get $corners fast]]
}
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFF* ICG* *_ASAP7_75t_SL}
set_via_resistance
# each scene by name: read by corner, only the func scenes get them
proc read_spef_per_scene {spef} {
    foreach scene [sta::scenes] { read_spef -corner [$scene name] $spef }
}
read_spef_per_scene $results/eco_open.spef
write_timing_summary $results/reports/eco2_before_summary.txt

proc scan_enable_free {free} {
    global scan_enable_case collar_select_case
    dict for {mode value} $scan_enable_case {
        set_mode $mode
        if {$free} { unset_case_analysis [get_ports scan_en] } else { set_case_analysis $value [get_ports scan_en] }
        if {![dict exists $collar_select_case $mode]} continue
        set select [get_pins u_collar_select.u_buffer/Y]
        if {$free} { unset_case_analysis $select } else { set_case_analysis [dict get $collar_select_case $mode] $select }
    }
}
scan_enable_free 1
report_check_types -max_slew -max_capacitance -violators > $results/reports/eco2_before_limits.rpt

remove_fillers
set block [ord::get_db_block]
set standing {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} { dict set standing [$inst getName] [[$inst getMaster] getName] }
}
global_route -start_incremental
repair_design {*}$design_repair_options -slew_margin $eco2_slew_margin
scan_enable_free 0
unset_dont_use HB*_ASAP7_75t_R
repair_timing -hold -hold_margin $eco2_hold_margin
set_dont_use HB*_ASAP7_75t_R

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

filler_placement $filler_masters
global_connect
check_placement -verbose
drt::check_drc -output_file $results/reports/eco2_drc_final.rpt

save_stage eco2

# timing on the place and route tool's parasitics, each scene reading them, as the slack gate takes it;
# slew with scan_en free again
set_via_resistance
extract_parasitics -ext_model_file $extraction_rules
write_spef $results/eco2.spef
read_spef_per_scene $results/eco2.spef
foreach scene [lmap scene [sta::scenes] { $scene name }] {
    report_checks -path_delay max -scenes $scene -group_path_count 10 -fields {fanout} > $results/reports/eco2_$scene.rpt
    report_checks -path_delay min -scenes $scene -group_path_count 10 >> $results/reports/eco2_$scene.rpt
}
write_timing_summary $results/reports/eco2_summary.txt
write_failing_paths $results/reports/eco2_failing.json
scan_enable_free 1
report_check_types -max_slew -max_capacitance -violators > $results/reports/eco2_limits.rpt
