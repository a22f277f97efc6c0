source flow/settings.tcl

read_lefs
read_libraries
read_verilog $results/synth.v
link_design $design
read_constraints

# area to plan for
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
proc master_area {master} {
    global dbu
    expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}
}
set cell_area 0.0
set macro_area 0.0
set macro_inputs 0
set flops 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [master_area $master]}]
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] eq "SIGNAL" && [$iterm getIoType] eq "INPUT"} { incr macro_inputs }
        }
        continue
    }
    if {[regexp {^DFF([HL])QNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> edge size flavor]} {
        set master [$db findMaster SDF${edge}x${size}_ASAP7_75t_$flavor]
        incr flops
    }
    set cell_area [expr {$cell_area + [master_area $master]}]
}
set pad_area [expr {$macro_inputs * $hold_pad_cells * [master_area [$db findMaster $hold_pad_master]]}]
set core_area [expr {($cell_area + $pad_area + $macro_area) / $utilization}]
puts [format "plan: %d flops, cells with scan %.0f um2, hold padding %.0f um2 on %d SRAM inputs, SRAMs %.0f um2" \
    $flops $cell_area $pad_area $macro_inputs $macro_area]

# outline
foreach library [$db getLibs] {
    if {[set found [$library findSite $site]] ne "NULL"} { set site_object $found }
}
set site_width [expr {[$site_object getWidth] / double($dbu)}]
set row_height [expr {[$site_object getHeight] / double($dbu)}]
set sites [expr {round(sqrt($core_area * $aspect_ratio) / $site_width)}]
set rows [expr {2 * round(sqrt($core_area / $aspect_ratio) / $row_height / 2)}]
puts [format "outline at %.0f%%: %d rows of %d sites" [expr {100 * $utilization}] $rows $sites]

# the outline frozen with the RTL stands, whatever the netlist now gives
if {[info exists frozen_outline]} {
    lassign $frozen_outline rows sites
}
set core_width [expr {$sites * $site_width}]
set core_height [expr {$rows * $row_height}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
puts [format "outline: core %.3f x %.3f um (%d rows of %d sites), die %.3f x %.3f um, %.1f%% planned" \
    $core_width $core_height $rows $sites $die_width $die_height \
    [expr {100 * ($cell_area + $pad_area + $macro_area) / ($core_width * $core_height)}]]
initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

# routing layers
set_routing_layers -signal $signal_layers -clock $clock_layers

save_stage floorplan
