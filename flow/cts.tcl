source flow/settings.tcl

load_stage place
set block [ord::get_db_block]
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFF* *_ASAP7_75t_SL}

# the tree builder would give the SRAMs a macro tree of their own, clocked far from the flops,
# so their clock pins are taken off the clock for the build and hung on the register tree after it
set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $macro_master} continue
    [$inst findITerm clk] disconnect
    lappend srams $inst
}

# Each clock pin drives one input buffer of the same cell, placed at the pin, so that both pins load a
# driver alike and the trees can be balanced from the pins. The tree builder takes each buffer's place
# for the root of its tree.
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
foreach port {clk reg_clk} {
    set box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin] + $dbu), [$core xMax] - 2 * $dbu)}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin] + $dbu), [$core yMax] - 2 * $dbu)}]
    insert_buffer -net $port -buffer_cell $clock_root_buffer -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name ${port}_input -net_name ${port}_input
}
detailed_placement

# gates are copied so that each sits close to its registers and is not clocked far ahead of them
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers {*}$clock_tree_options
set_dont_use ICG*

# the cell that each clock pin drives: one root buffer, beside the pin
proc clock_input {port} {
    global clock_root_buffer clock_input_reach
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set bterm [$block findBTerm $port]
    set loads [lmap iterm [[$bterm getNet] getITerms] { $iterm getInst }]
    if {[llength $loads] != 1 || [[[lindex $loads 0] getMaster] getName] ne $clock_root_buffer} {
        error "$port drives [llength $loads] cells ([lmap inst $loads { [$inst getMaster] getName }]), not one $clock_root_buffer"
    }
    set inst [lindex $loads 0]
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set cell [$inst getBBox]
    set distance [expr {(abs([$cell xCenter] - [$box xCenter]) + abs([$cell yCenter] - [$box yCenter])) / double($dbu)}]
    if {$distance > $clock_input_reach} { error "$port drives [$inst getName] [format %.1f $distance] um from its pin" }
    puts [format "%s: input buffer %s, %.1f um from the pin" $port [$inst getName] $distance]
    return $inst
}
set clock_inputs [dict create]
foreach port {clk reg_clk} { dict set clock_inputs $port [clock_input $port] }

# leaf buffers of the ungated register tree, with the places of their registers
proc register_leaves {net} {
    set leaves {}
    set sinks {}
    set driver ""
    foreach pin [$net getITerms] {
        set inst [$pin getInst]
        if {[$pin getIoType] eq "OUTPUT"} {
            set driver $inst
            continue
        }
        set master [[$inst getMaster] getName]
        if {[string match BUF* $master] || [string match INV* $master]} {
            foreach term [$inst getITerms] {
                if {[$term getIoType] eq "OUTPUT"} { lappend leaves {*}[register_leaves [$term getNet]] }
            }
        } elseif {[string match SDFH* $master]} {
            lappend sinks [$inst getLocation]
        }
    }
    if {[llength $sinks] && $driver ne ""} { lappend leaves [list $driver $sinks] }
    return $leaves
}

# each SRAM gets a leaf buffer of its own beside its clock pin, fed from the net that feeds the leaf
# nearest to it, because its pin loads like fifty flops and would slow a shared leaf
set leaves [register_leaves [[[dict get $clock_inputs clk] findITerm Y] getNet]]
foreach inst $srams {
    set pin [$inst findITerm clk]
    lassign [$pin getAvgXY] found x y
    set best ""
    foreach leaf $leaves {
        lassign $leaf driver sinks
        foreach point $sinks {
            set distance [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}]
            if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $driver] }
        }
    }
    set feed [[[lindex $best 1] findITerm A] getNet]
    $pin connect $feed
    insert_buffer -load_pins [get_pins [$inst getName]/clk] -buffer_cell $sram_clock_buffer \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name sram_clock -net_name sram_clock
}

# register domain tree to the core tree's mean insertion, by delay buffers behind its input buffer and ahead
# of the clock mux. The delay buffers scale across corners unlike the tree, so the last one is picked from
# a few sizes, or left out, to hold the worse of the two corners' differences smallest.
set ::clock_tree_built 1
proc insertion_difference {} {
    estimate_parasitics -placement
    lmap corner {slow fast} { expr {[mean_clock_arrival reg_clk $corner] - [mean_clock_arrival clk $corner]} }
}
proc worse {differences} { tcl::mathfunc::max {*}[lmap difference $differences { expr {abs($difference)} }] }
set delay_net [[[dict get $clock_inputs reg_clk] findITerm Y] getNet]
# the newest delay buffer is the one that the input buffer drives
proc newest_delay {net} {
    foreach iterm [$net getITerms] { if {[$iterm getIoType] eq "INPUT"} { return [$iterm getInst] } }
}
set differences [insertion_difference]
set added 0
while {[lindex $differences 0] < 0 && $added < 40} {
    set before $differences
    insert_buffer -net [$delay_net getName] -buffer_cell $clock_delay_buffer -buffer_name reg_clk_delay -net_name reg_clk_delayed
    set differences [insertion_difference]
    incr added
    puts [format "reg_clk delay %d: %.1f ps at the slow corner, %.1f ps at the fast corner" $added {*}$differences]
}
if {$added} {
    set last [newest_delay $delay_net]
    set best [list [worse $differences] $clock_delay_buffer]
    foreach master $clock_trim_buffers {
        replace_cell [$last getName] $master
        set trial [insertion_difference]
        if {[worse $trial] < [lindex $best 0]} { set best [list [worse $trial] $master] }
    }
    if {[worse $before] < [lindex $best 0]} {
        remove_buffers [list [$last getName]]
        puts "reg_clk delays: the last one taken out"
    } else {
        replace_cell [$last getName] [lindex $best 1]
        puts "reg_clk delays: the last one is [lindex $best 1]"
    }
    set differences [insertion_difference]
    puts [format "reg_clk delays: %.1f ps at the slow corner, %.1f ps at the fast corner" {*}$differences]
}
detailed_placement

# port budgets now count from the tree
foreach mode $timed_modes {
    read_sdc -mode $mode constraints/$mode.sdc
}
estimate_parasitics -placement

# setup first, then hold with the delay cells free
set_repair_price
repair_timing -setup -setup_margin $setup_margin
unset_dont_use HB*_ASAP7_75t_R
repair_timing -hold -hold_margin $hold_margin
set_dont_use HB*_ASAP7_75t_R
repair_timing -setup -setup_margin $setup_margin
detailed_placement
check_placement

estimate_parasitics -placement
file mkdir $results/reports
foreach scene [lmap scene [sta::scenes] { $scene name }] {
    report_checks -path_delay max -scenes $scene -group_path_count 10 -fields {fanout} > $results/reports/cts_$scene.rpt
    report_checks -path_delay min -scenes $scene -group_path_count 10 >> $results/reports/cts_$scene.rpt
}
set summary [open $results/reports/cts_summary.txt w]
foreach scene [sta::scenes] {
    puts $summary [format "%-10s setup WNS %8.1f ps  TNS %10.1f ps  hold WNS %7.1f ps  TNS %9.1f ps" [$scene name] \
        [expr {1e12 * [sta::worst_slack_scene $scene max]}] [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene max]}] \
        [expr {1e12 * [sta::worst_slack_scene $scene min]}] [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene min]}]]
}
foreach corner {slow fast} {
    puts $summary [format "%-10s insertion clk %.1f ps  reg_clk %.1f ps" $corner [mean_clock_arrival clk $corner] [mean_clock_arrival reg_clk $corner]]
}
close $summary
puts [read [set summary [open $results/reports/cts_summary.txt]]][close $summary]
report_clock_skew > $results/reports/cts_skew.rpt
report_clock_latency >> $results/reports/cts_skew.rpt
foreach scene {slow fast bist_slow} { report_worst_paths $scene 30 $results/reports/cts_paths_$scene.tsv }
report_design_area

save_stage cts
