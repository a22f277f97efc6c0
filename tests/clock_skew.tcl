source flow/settings.tcl

# one corner a session, so that the timer's arrivals are that corner's
set corner [expr {[info exists ::env(SKEW_CORNER)] ? $::env(SKEW_CORNER) : "slow"}]
foreach file [library_files [dict get $corners $corner]] { read_liberty $file }

# the layout, and a case from tests/cases/skew that spoils it first
read_lefs
read_def $::env(LAYOUT_DEF)
if {[info exists ::env(LAYOUT_CASE)] && $::env(LAYOUT_CASE) ne ""} { source $::env(LAYOUT_CASE) }

read_sdc constraints/func.sdc
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set failures 0
proc fail {message} {
    global failures
    puts "FAIL: $message"
    incr failures
}

proc summary {values} {
    set count [llength $values]
    if {!$count} { return {0 0 0 0 0} }
    set mean [expr {[tcl::mathop::+ {*}$values] / $count}]
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    list $count $mean $low $high [expr {$high - $low}]
}

# a clock pin counts as on a tree when a buffer or inverter drives it
proc on_tree {pin} {
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
        if {[regexp {^(BUF|INV|CKINV)} [get_property [get_cells -of_objects $driver] ref_name]]} { return 1 }
    }
    return 0
}

# the register domain's flops are reached from clk as well, through the test side of the clock mux
set register_domain [all_registers -clock [get_clocks reg_clk] -clock_pins]
set core_domain {}
foreach pin [all_registers -clock [get_clocks clk] -clock_pins] {
    if {$pin ni $register_domain} { lappend core_domain $pin }
}
set domains [dict create clk $core_domain reg_clk $register_domain]
set insertion {}
dict for {clock pins} $domains {
    set registers {}
    set srams {}
    set unbuffered 0
    foreach pin $pins {
        if {[get_property [get_cells -of_objects $pin] ref_name] eq $macro_master} { lappend srams $pin } else { lappend registers $pin }
        if {![on_tree $pin]} { incr unbuffered }
    }
    if {![llength $registers] || $unbuffered == [llength $registers] + [llength $srams]} {
        fail "$clock has no built tree ($unbuffered of [expr {[llength $registers] + [llength $srams]}] clock pins unbuffered)"
    }
    # latency of each clock pin, midway between early and late
    foreach group {registers srams} {
        set latencies [lmap pin [set $group] {
            expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2}
        }]
        lassign [summary $latencies] count mean low high skew
        puts [format "%-8s %-5s %-10s %6d pins  mean %6.1f  min %6.1f  max %6.1f  skew %5.1f ps" \
            $clock $corner $group $count $mean $low $high $skew]
        if {$group eq "registers"} { dict set insertion $clock $mean }
    }
}

# the two trees' mean insertion at the registers
set difference [expr {[dict get $insertion clk] - [dict get $insertion reg_clk]}]
set message [format "%s: clk mean insertion %.1f ps, reg_clk %.1f ps, difference %.1f ps" \
    $corner [dict get $insertion clk] [dict get $insertion reg_clk] $difference]
if {abs($difference) > $clock_balance_limit} { fail "$message, over $clock_balance_limit ps" } else { puts "pass: $message" }

# launch and capture clock latency on the worst setup paths, read back from the timer's report: the late
# launch and early capture latency, the reconvergence credit of their common branch, the skew that the path
# sees (capture - launch + credit), and the skew of the two clock pins with the derates taken out
set path_count [expr {[info exists ::env(SKEW_PATHS)] ? $::env(SKEW_PATHS) : 20}]
set report_file [file join [file dirname $::env(LAYOUT_DEF)] skew_paths_$corner.rpt]
report_checks -path_delay max -to [all_registers -data_pins] -group_path_count $path_count -unique_paths_to_endpoint > $report_file
set report [open $report_file]
set paths {}
foreach line [split [read $report] "\n"] {
    if {[regexp {^Startpoint: (\S+)} $line -> start]} {
        set latencies {}
        set credit 0.0
    }
    regexp {^Endpoint: (\S+)} $line -> end
    if {[regexp {^\s*(-?[\d.]+)\s+-?[\d.]+\s+clock network delay} $line -> latency]} { lappend latencies $latency }
    regexp {^\s*(-?[\d.]+)\s+-?[\d.]+\s+clock reconvergence pessimism} $line -> credit
    if {[regexp {^\s*(-?[\d.]+)\s+slack} $line -> slack] && [llength $latencies] == 2} {
        lappend paths [list $slack {*}$latencies $credit $start $end]
    }
}
close $report

proc clock_pin {name} {
    set cell [get_cells -quiet $name]
    if {$cell eq ""} { return "" }
    get_pins -quiet -of_objects $cell -filter "is_register_clock"
}
proc pin_latency {pin} {
    expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2}
}
set_timing_derate -early 1.0
set_timing_derate -late 1.0
foreach cell [get_lib_cells */$macro_master] {
    set_timing_derate -cell_delay -early 1.0 $cell
    set_timing_derate -cell_delay -late 1.0 $cell
}
puts [format "%8s %8s %8s %8s %8s %8s  %s" slack launch capture credit skew underived "start -> end"]
foreach path $paths {
    lassign $path slack launch capture credit start end
    set underived ""
    set launch_pin [clock_pin $start]
    set capture_pin [clock_pin $end]
    if {[llength $launch_pin] == 1 && [llength $capture_pin] == 1} {
        set underived [format %.1f [expr {[pin_latency $capture_pin] - [pin_latency $launch_pin]}]]
    }
    puts [format "%8.1f %8.1f %8.1f %8.1f %8.1f %8s  %s -> %s" $slack $launch $capture $credit \
        [expr {$capture - $launch + $credit}] $underived $start $end]
}

puts "skew: $failures failed"
if {$failures} { exit 1 }
