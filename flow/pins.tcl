source flow/settings.tcl

read_libraries
read_db $results/macros.odb
read_constraints

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
foreach {name box} [list die $die core $core] {
    foreach side {xMin yMin xMax yMax} { set ${name}_$side [expr {[$box $side] / double($dbu)}] }
}

# nearest track of a layer to a coordinate across the edge
proc on_track {layer value} {
    global tech block dbu
    set grid [$block findTrackGrid [$tech findLayer $layer]]
    if {[[$tech findLayer $layer] getDirection] eq "VERTICAL"} {
        set origin [lindex [$grid getGridPatternX 0] 0]
        set step [lindex [$grid getGridPatternX 0] 2]
    } else {
        set origin [lindex [$grid getGridPatternY 0] 0]
        set step [lindex [$grid getGridPatternY 0] 2]
    }
    set position [expr {round($value * $dbu)}]
    expr {($origin + round(double($position - $origin) / $step) * $step) / double($dbu)}
}

# pins of one edge in the order given, on alternating layers
proc place_edge {edge names positions layers} {
    global die_xMin die_yMin die_xMax die_yMax
    foreach name $names position $positions {
        set layer [lindex $layers [expr {[incr index] % [llength $layers]}]]
        set along [on_track $layer $position]
        switch $edge {
            south { set location [list $along $die_yMin] }
            north { set location [list $along $die_yMax] }
            west  { set location [list $die_xMin $along] }
        }
        place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    }
}

# south: for each port its report, grant and select bits, with port 0 at the west end
set lane_width [expr {($core_xMax - $core_xMin) / $ports_per_row}]
set lane_bits [tcl::mathop::+ {*}[dict values $lane_fields]]
set names {}
set positions {}
for {set port 0} {$port < $ports_per_row} {incr port} {
    set bit 0
    dict for {field width} $lane_fields {
        for {set index 0} {$index < $width} {incr index} {
            lappend names "$field\[[expr {$port * $width + $index}]\]"
            lappend positions [expr {$core_xMin + ($port + ($bit + 0.5) / $lane_bits) * $lane_width}]
            incr bit
        }
    }
}
lappend names slot_start sched_ready
lappend positions [expr {$core_xMax + 0.3}] [expr {$core_xMax + 0.7}]
place_edge south $names $positions $south_layers

# north: each chain's input and output side by side, clock and test controls in the middle
set chain_width [expr {($core_xMax - $core_xMin) / $chain_count}]
set names {}
set positions {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set middle [expr {$core_xMin + ($chain + 0.5) * $chain_width}]
    lappend names "scan_in\[$chain\]" "scan_out\[$chain\]"
    lappend positions [expr {$middle - 0.4}] [expr {$middle + 0.4}]
}
set middle [expr {($core_xMin + $core_xMax) / 2}]
lappend names clk rst_n scan_en test_mode
lappend positions $middle [expr {$middle + 1.0}] [expr {$middle - 1.0}] [expr {$middle - 1.6}]
place_edge north $names $positions $north_layers

# west: register clock, reset and port, centred above the SRAM band
set names {reg_clk reg_rst_n}
foreach bterm [$block getBTerms] {
    if {[string match s_axi_* [$bterm getName]]} { lappend names [$bterm getName] }
}
set band_top 0.0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { set band_top [expr {max($band_top, [[$inst getBBox] yMax] / double($dbu))}] }
}
set spacing 0.4
set first [expr {($band_top + $core_yMax) / 2 - $spacing * [llength $names] / 2}]
set positions {}
for {set index 0} {$index < [llength $names]} {incr index} { lappend positions [expr {$first + $index * $spacing}] }
place_edge west $names $positions $west_layers

save_stage pins
