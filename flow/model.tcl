source flow/settings.tcl

# One corner a session: with several loaded, the fast model takes the slow corner's clock-to-output.
set corner $::env(MODEL_CORNER)
set kit_corner [dict get $view_corners $corner]
define_corners $corner
foreach file [library_files $kit_corner] {
    read_liberty -corner $corner $file
}
read_db $results/final.odb
set ::clock_tree_built 1
read_sdc constraints/view.sdc
read_spef -corner $corner $handoff/${design}_$kit_corner.spef

# model of the functional mode
write_timing_model -library_name ${design}_$kit_corner $handoff/${design}_$kit_corner.lib

# the block's own slack at each port, and the clock arrival that its budgets count from
set ports [open $results/reports/ports_${kit_corner}_block.tsv w]
puts $ports "port\tdirection\tsetup_ps\thold_ps"
foreach {direction objects} [list in [all_inputs] out [all_outputs]] {
    foreach port $objects {
        puts $ports "[get_full_name $port]\t$direction\t[get_property $port slack_max]\t[get_property $port slack_min]"
    }
}
close $ports

set arrivals [open $results/reports/ports_${kit_corner}_clocks.tsv w]
puts $arrivals "clock\tearly_ps\tlate_ps"
foreach clock {clk reg_clk} {
    set reference [lindex [at_mean_arrival $clock] 3]
    with_output_to_variable text [list report_arrival -digits 3 $reference]
    if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
        error "no rising arrival of $clock at its reference register: $text"
    }
    puts $arrivals "$clock\t$early\t$late"
}
close $arrivals
write_sdc $results/reports/ports_${kit_corner}.sdc

# worst register paths between and within the clocks, which the model does not hold
set pairs [open $results/reports/clock_pairs_$kit_corner.tsv w]
puts $pairs "from\tto\tsetup_ps\thold_ps"
foreach {from to} {clk clk reg_clk reg_clk reg_clk clk clk reg_clk} {
    set slacks {}
    foreach delay {max min} {
        set path [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay $delay -group_path_count 1]
        lappend slacks [format %.1f [get_property [lindex $path 0] slack]]
    }
    puts $pairs "$from\t$to\t[join $slacks \t]"
}
close $pairs
