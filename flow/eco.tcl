source flow/settings.tcl

set ::clock_tree_built 1
load_stage route
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFF* ICG* *_ASAP7_75t_SL}
read_spef $results/route.spef
set block [ord::get_db_block]

# each net's pins with their cells' masters and places, to find what the repair touches
proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    lsort $pins
}
proc all_net_pins {block} {
    set found {}
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        dict set found [$net getName] [net_pins $net]
    }
    return $found
}

# repair on the routed layout, with the cells in place
remove_fillers
set before [all_net_pins $block]
set standing {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} { dict set standing [$inst getName] [[$inst getMaster] getName] }
}
global_route -start_incremental
set_repair_price
repair_timing -setup -setup_margin $setup_margin {*}$eco_repair_options
unset_dont_use HB*_ASAP7_75t_R
# At the tree's 5 ps margin, repair padded 1,961 endpoints for 50 misses in run 06 and the
# incremental route overflowed, so the routed layout keeps a smaller margin.
set eco_hold_margin 2
repair_timing -hold -hold_margin $eco_hold_margin {*}$eco_repair_options
set_dont_use HB*_ASAP7_75t_R

# slew of the nets that the repairs lengthened, the scan enable's among them
repair_design {*}$design_repair_options -slew_margin $slew_margin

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

# nets whose pins changed or moved lose their wires and are routed again
set touched 0
dict for {name pins} [all_net_pins $block] {
    if {[dict exists $before $name] && [dict get $before $name] eq $pins} continue
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    incr touched
}
puts "ECO: $touched nets to route again"
set congestion $results/reports/eco_congestion.rpt
file delete $congestion
global_route -end_incremental -congestion_report_file $congestion

# The hold buffers of run 06 left two gcell edges two tracks over the reserve, with free tracks
# under it, so an overflow here is only reported; the router's own check on the result decides.
if {[file exists $congestion]} { puts "ECO: global route ends with overflow, see $congestion" }

# detailed route of the changed nets, then the fillers again
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -output_drc $results/reports/eco_drc.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -verbose 1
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
