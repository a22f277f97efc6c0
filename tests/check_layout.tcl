source flow/settings.tcl

# the layout, and a case from tests/cases that spoils it first
read_lefs
read_def $::env(LAYOUT_DEF)
if {[info exists ::env(LAYOUT_CASE)] && $::env(LAYOUT_CASE) ne ""} { source $::env(LAYOUT_CASE) }

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0
proc um {value} { global dbu; expr {$value / double($dbu)} }
proc expect {condition message} {
    global failures
    if {[uplevel 1 [list expr $condition]]} {
        puts "pass: $message"
    } else {
        puts "FAIL: $message"
        incr failures
    }
}

# targets of the floorplan and scan plan
set target_utilization 0.60
set target_aspect 1.6
set target_signal_layers M2-M7
set target_chains 16
set target_balance 0.10
set sram_count 32
set target_slvt_share 0.28

# flow settings against the targets
expect {$utilization == $target_utilization} "starting utilization is [expr {100 * $utilization}]%"
expect {$aspect_ratio == $target_aspect} "outline aspect is $aspect_ratio"
expect {$signal_layers eq $target_signal_layers} "signals route on $signal_layers"
expect {$chain_count == $target_chains && $chain_balance <= $target_balance} "$chain_count chains within [expr {100 * $chain_balance}]%"

# outline
set die [$block getDieArea]
set core [$block getCoreArea]
set aspect [expr {double([$die dx]) / [$die dy]}]
expect {abs($aspect - $target_aspect) < 0.03} [format "die %.2f x %.2f um, aspect %.3f, long side south" [um [$die dx]] [um [$die dy]] $aspect]
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend macros $inst
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set used [expr {($cell_area + $macro_area) / ([um [$core dx]] * [um [$core dy]])}]
expect {$used >= $target_utilization - 0.05 && $used <= $target_utilization + 0.15} \
    [format "placed utilization %.1f%% (planned start %.0f%%)" [expr {100 * $used}] [expr {100 * $target_utilization}]]

# threshold flavors
set slvt 0
set logic 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] || [string match TAPCELL* $master]} continue
    incr logic
    if {[string match *_ASAP7_75t_SL $master]} { incr slvt }
}
expect {$slvt <= $target_slvt_share * $logic} [format "SLVT cells %.1f%% of %d" [expr {100.0 * $slvt / $logic}] $logic]

# pins: sides, layers and the south order
set edges {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            set layer [[$box getTechLayer] getName]
        }
    }
    if {![info exists layer]} { expect 0 "$name is placed"; continue }
    set side [expr {$y <= [$die yMin] + $dbu ? "south" : $y >= [$die yMax] - $dbu ? "north" : $x <= [$die xMin] + $dbu ? "west" : "east"}]
    dict set edges $name [list $side $layer $x $y]
    unset layer
}
set wanted_side {}
foreach name [dict keys $edges] {
    switch -glob $name {
        report_data* - grant_data* - select_data* - slot_start - sched_ready { set side south }
        reg_clk - reg_rst_n - s_axi_* { set side west }
        default { set side north }
    }
    dict set wanted_side $name $side
}
set wrong {}
dict for {name place} $edges {
    lassign $place side layer
    set layers [set [dict get $wanted_side $name]_layers]
    if {$side ne [dict get $wanted_side $name] || $layer ni $layers} { lappend wrong "$name ($side, $layer)" }
}
expect {[llength $wrong] == 0} "every pin on its edge and layers [join [lrange $wrong 0 4] {, }]"

set order {}
for {set port 0} {$port < $ports_per_row} {incr port} {
    dict for {field width} $lane_fields {
        for {set index 0} {$index < $width} {incr index} { lappend order "$field\[[expr {$port * $width + $index}]\]" }
    }
}
lappend order slot_start sched_ready
set misplaced {}
set last -1
foreach name $order {
    set x [lindex [dict get $edges $name] 2]
    if {$x <= $last} { lappend misplaced $name }
    set last $x
}
expect {[llength $misplaced] == 0} "south pins in lane order from the west [join [lrange $misplaced 0 4] {, }]"

# macros: facing pairs, orientation, channels, grid
expect {[llength $macros] == $sram_count} "[llength $macros] SRAMs"
set row_heights {}
set placed {}
foreach inst $macros {
    regexp {g_port\\?\[(\d+)\\?\]} [$inst getName] -> port
    dict set placed $port $inst
}
set faults {}
set channels {}
set track_y {}
set grid [$block findTrackGrid [[[ord::get_db] getTech] findLayer M4]]
lassign [$grid getGridPatternY 0] track_origin track_count track_step
for {set group 0} {$group < $ports_per_row / 4} {incr group} {
    foreach {left right} [list [expr {4 * $group}] [expr {4 * $group + 3}] [expr {4 * $group + 1}] [expr {4 * $group + 2}]] {
        set a [dict get $placed $left]
        set b [dict get $placed $right]
        if {[$a getOrient] ne "MY" || [$b getOrient] ne "R0"} { lappend faults "ports $left and $right do not face each other" }
        if {[[$a getBBox] yMin] != [[$b getBBox] yMin]} { lappend faults "ports $left and $right are not in one row" }
        lappend channels [um [expr {[[$b getBBox] xMin] - [[$a getBBox] xMax]}]]
        foreach inst [list $a $b] {
            if {([[$inst getBBox] xMin] - [$core xMin]) % round(0.054 * $dbu)} { lappend faults "[$inst getName] is off the site grid" }
            if {([[$inst getBBox] yMin] + round(0.060 * $dbu) - $track_origin) % $track_step} { lappend faults "[$inst getName] pins are off the M4 tracks" }
            if {[$inst getPlacementStatus] ne "LOCKED" && [$inst getPlacementStatus] ne "FIRM"} { lappend faults "[$inst getName] is not fixed" }
        }
    }
    if {[[[dict get $placed [expr {4 * $group}]] getBBox] yMin] >= [[[dict get $placed [expr {4 * $group + 1}]] getBBox] yMin]} {
        lappend faults "group $group has its outer ports above its inner ones"
    }
    if {$group > 0} {
        foreach {left right} [list [expr {4 * $group - 1}] [expr {4 * $group}] [expr {4 * $group - 2}] [expr {4 * $group + 1}]] {
            set gap [um [expr {[[[dict get $placed $right] getBBox] xMin] - [[[dict get $placed $left] getBBox] xMax]}]]
            if {$gap < $macro_back_gap - 1e-6} { lappend faults [format "ports %d and %d stand %.3f um apart back to back" $left $right $gap] }
        }
    }
}
expect {[llength $faults] == 0} "SRAMs in facing pairs, MY beside R0, on grid and on track [join [lrange $faults 0 4] {, }]"
set expected_channel [expr {([um [$core dx]] - 16 * $macro_width) / 8 - $macro_back_gap}]
set widest [tcl::mathfunc::max {*}$channels]
set narrowest [tcl::mathfunc::min {*}$channels]
expect {$widest - $narrowest < 0.2 && abs($narrowest - $expected_channel) < 0.2} \
    [format "channels %.2f to %.2f um, planned %.2f um" $narrowest $widest $expected_channel]

# keep-outs: halos clear of cells, channel blockages in place
set crowded {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
    set box [$inst getBBox]
    foreach macro $macros {
        set keep [$macro getBBox]
        if {[$box xMax] > [$keep xMin] - round($macro_halo_x * $dbu) + 1 && [$box xMin] < [$keep xMax] + round($macro_halo_x * $dbu) - 1 &&
            [$box yMax] > [$keep yMin] - round($macro_halo_y * $dbu) + 1 && [$box yMin] < [$keep yMax] + round($macro_halo_y * $dbu) - 1} {
            lappend crowded [$inst getName]
        }
    }
}
expect {[llength $crowded] == 0} "no cell inside a macro halo [join [lrange $crowded 0 4] {, }]"
set partial 0
foreach blockage [$block getBlockages] {
    if {[$blockage getMaxDensity] > 0} { incr partial }
}
expect {$partial == 2 * $ports_per_row / 4} "$partial channel blockages"

# routing layers: M8 and M9 carry supplies only
set high {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        foreach shape [$wire getShapes] {
            if {[$shape isVia]} continue
            if {[[$shape getTechLayer] getName] in {M1 M8 M9}} { lappend high [$net getName]; break }
        }
    }
}
expect {[llength $high] == 0} "no signal wire on M8 or M9 [join [lrange $high 0 4] {, }]"

# scan chains, traced from scan_in through SI and QN to scan_out
set flops {}
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} { dict set flops [$inst getName] 0 }
}
set lengths {}
set chain_faults {}
# repair may put buffers and inverter pairs into the chain, clock inverters among them, so the trace passes through them
proc downstream {net} {
    set nets [list $net]
    for {set index 0} {$index < [llength $nets] && $index < 64} {incr index} {
        foreach iterm [[lindex $nets $index] getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && [regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]} {
                lappend nets [[$inst findITerm Y] getNet]
            }
        }
    }
    return $nets
}
proc next_flops {net} {
    set found {}
    foreach reached [downstream $net] {
        foreach iterm [$reached getITerms] {
            if {[[$iterm getMTerm] getName] eq "SI"} { lappend found [$iterm getInst] }
        }
    }
    return $found
}
proc from_port {net} {
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal] && [regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]} {
            return [from_port [[$inst findITerm A] getNet]]
        }
    }
    expr {[llength [$net getBTerms]] > 0}
}
for {set chain 0} {$chain < $target_chains} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set out [[$block findBTerm "scan_out\[$chain\]"] getNet]
    set length 0
    set last ""
    while 1 {
        set next [next_flops $net]
        if {[llength $next] != 1} break
        set flop [lindex $next 0]
        if {[dict get $flops [$flop getName]]} { lappend chain_faults "loop at [$flop getName]"; break }
        dict set flops [$flop getName] 1
        incr length
        set last $flop
        set net [[$flop findITerm QN] getNet]
    }
    if {$out ni [downstream $net]} { lappend chain_faults "chain $chain does not reach scan_out\[$chain\]" }
    if {$last ne "" && [from_port [[$last findITerm D] getNet]]} {
        lappend chain_faults "chain $chain ends on a synchronizer's first stage"
    }
    lappend lengths $length
}
set unchained [llength [lsearch -all [dict values $flops] 0]]
set mean [expr {[tcl::mathop::+ {*}$lengths] / double([llength $lengths])}]
set spread [expr {max([tcl::mathfunc::max {*}$lengths] - $mean, $mean - [tcl::mathfunc::min {*}$lengths]) / $mean}]
expect {[llength $chain_faults] == 0 && $unchained == 0} "every scan flop on one chain, $unchained left over [join [lrange $chain_faults 0 3] {, }]"
expect {$spread <= $target_balance} [format "chain lengths %s, %.1f%% from the mean" [join [lsort -integer -unique $lengths] /] [expr {100 * $spread}]]

# the enable tree may hold inverter pairs, so each path back to scan_en must invert an even number of times
set enabled 0
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm SE] getNet]
    set inversions 0
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        if {[llength [$net getBTerms]]} {
            if {[[lindex [$net getBTerms] 0] getName] eq "scan_en" && $inversions % 2 == 0} { incr enabled }
            break
        }
        set driver NULL
        foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } }
        if {$driver eq "NULL" || ![regexp {^(BUF|HB|INV|CKINV)} [[$driver getMaster] getName]]} break
        if {[regexp {^(INV|CKINV)} [[$driver getMaster] getName]]} { incr inversions }
        set net [[$driver findITerm A] getNet]
    }
}
expect {$enabled == [dict size $flops]} "$enabled of [dict size $flops] scan enables reach scan_en through buffers and inverter pairs"

if {$failures} {
    puts "layout check: $failures failed"
    exit 1
}
puts "layout check: passed"
