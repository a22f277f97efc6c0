source flow/settings.tcl

read_libraries
read_db $results/floorplan.odb
read_constraints

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_width [expr {[$core dx] / double($dbu)}]
set site_width 0.054

# SRAM p serves input port p
set sram {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $macro_master} continue
    if {![regexp {g_port\\?\[(\d+)\\?\]} [$inst getName] -> port]} {
        error "no port index in [$inst getName]"
    }
    dict set sram $port [$inst getName]
}
if {[dict size $sram] != 32} { error "found [dict size $sram] SRAMs, not 32" }

# group g holds ports 4g to 4g+3 in two facing pairs, one pair a row, pairs back to back
set group_pitch [expr {$core_width / 8}]
set channel [expr {$group_pitch - 2 * $macro_width}]
set lower_y [expr {ceil(($core_bottom + $lower_row_band) / $macro_grid_y) * $macro_grid_y}]
set upper_y [expr {ceil(($lower_y + $macro_height + $middle_band) / $macro_grid_y) * $macro_grid_y}]
puts [format "macros: group pitch %.3f um, channel %.3f um, rows at y %.2f and %.2f um" \
    $group_pitch $channel $lower_y $upper_y]

# the outer ports of a group take the lower row, the inner ones the upper row
set slots {0 {lower left} 1 {upper left} 2 {upper right} 3 {lower right}}
proc snap {value rounding} {
    global site_width core_left
    expr {$core_left + [tcl::mathfunc::$rounding [expr {($value - $core_left) / $site_width - 1e-6 * ($rounding eq "ceil" ? 1 : -1)}]] * $site_width}
}
dict for {port name} $sram {
    lassign [dict get $slots [expr {$port % 4}]] row side
    set group_left [expr {$core_left + ($port / 4) * $group_pitch}]
    set y [expr {$row eq "lower" ? $lower_y : $upper_y}]
    if {$side eq "left"} {
        # mirrored so that its pins face the channel
        set x [snap [expr {$group_left + $macro_back_gap / 2}] ceil]
        set orientation MY
    } else {
        set x [snap [expr {$group_left + $group_pitch - $macro_width - $macro_back_gap / 2}] floor]
        set orientation R0
    }
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation
    [$block findInst $name] setPlacementStatus LOCKED
}

# channels keep room for the pin escapes, collar multiplexers and hold padding;
# the blockage stops short of the tap cells at the ends of the channel rows
set inset [expr {$macro_back_gap / 2 + $macro_halo_x + 0.27}]
for {set group 0} {$group < 8} {incr group} {
    set left [expr {$core_left + $group * $group_pitch + $macro_width + $inset}]
    set right [expr {$core_left + ($group + 1) * $group_pitch - $macro_width - $inset}]
    foreach y [list $lower_y $upper_y] {
        create_blockage -region [list $left $y $right [expr {$y + $macro_height}]] -max_density $channel_density
    }
}

# rows stop short of the macros
cut_rows -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y

save_stage macros
