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

# gates are copied so that each sits close to its registers and is not clocked far ahead of them
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers {*}$clock_tree_options
set_dont_use ICG*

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
set leaves [register_leaves [[$block findBTerm clk] getNet]]
set dbu [$block getDbUnitsPerMicron]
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

# register domain tree to the core tree's mean insertion, by buffers ahead of the clock mux
set ::clock_tree_built 1
estimate_parasitics -placement
set core_insertion [mean_clock_arrival clk slow]
set register_insertion [mean_clock_arrival reg_clk slow]
set added 0
while {$core_insertion - $register_insertion > 0} {
    insert_buffer -net reg_clk -buffer_cell $clock_delay_buffer -buffer_name reg_clk_delay -net_name reg_clk_delayed
    estimate_parasitics -placement
    set before $register_insertion
    set register_insertion [mean_clock_arrival reg_clk slow]
    incr added
    set step [expr {$register_insertion - $before}]
    puts [format "reg_clk delay %d: insertion %.1f ps against %.1f ps" $added $register_insertion $core_insertion]
    if {$core_insertion - $register_insertion < $step / 2 || $added >= 40} break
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
