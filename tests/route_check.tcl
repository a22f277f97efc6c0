source flow/settings.tcl

# the routed layout, and a case from tests/cases/route that spoils it first
read_lefs
read_def $::env(LAYOUT_DEF)
if {[info exists ::env(LAYOUT_CASE)] && $::env(LAYOUT_CASE) ne ""} { source $::env(LAYOUT_CASE) }

set block [ord::get_db_block]
set failures 0
set pending {}
foreach line [split [read [set channel [open signoff/pending]]] \n] {
    if {[string trim $line] ne "" && ![string match "#*" $line]} { lappend pending [lindex $line 0] }
}
close $channel

# signal nets with two pins or more and no wire
set open {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} { lappend open [$net getName] }
}
if {[llength $open]} {
    puts "FAIL: [llength $open] signal nets without wires ([join [lrange $open 0 4] {, }])"
    incr failures
} else {
    puts "pass: every signal net is routed"
}

# markers of the router's own check on the final wiring
set report $::env(ROUTE_DRC)
if {![file exists $report]} {
    puts "FAIL: no router check report $report"
    incr failures
} else {
    set markers [regexp -all -line {^violation type:} [read [set channel [open $report]]]]
    close $channel
    if {$markers == 0} {
        puts "pass: no marker in $report"
    } elseif {"router_drc" in $pending} {
        puts "listed: $markers markers in $report (router_drc in signoff/pending)"
    } else {
        puts "FAIL: $markers markers in $report"
        incr failures
    }
}

if {$failures} {
    puts "route check: $failures failed"
    exit 1
}
puts "route check: passed"
