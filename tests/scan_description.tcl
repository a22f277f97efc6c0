source flow/settings.tcl

read_lefs
read_def $::env(LAYOUT_DEF)
foreach file [library_files SS] { read_liberty $file }

set block [ord::get_db_block]
set description [open $::env(SCAN_DESCRIPTION).new w]
puts $description "design $design"

# shift clock and test controls, as the test modes' constraints set them
read_sdc constraints/shift.sdc
puts $description [format "clock clk %.3f" [expr {[get_property [get_clocks clk] period] / 1000.0}]]
proc case_value {port} {
    set value [sta::pin_case_logic_value [sta::get_port_pin [get_ports $port]]]
    if {$value ni {0 1}} { error "$port has no case value in [info script]" }
    return $value
}
foreach mode {shift capture} {
    read_sdc constraints/$mode.sdc
    puts $description "mode $mode scan_en [case_value scan_en] test_mode [case_value test_mode]"
}

# repair may leave buffers and inverters of any kind on a chain, clock inverters included, so the
# trace passes through every cell whose function is A or !A
proc inversion {inst} {
    global senses
    set master [[$inst getMaster] getName]
    if {![info exists senses($master)]} {
        set senses($master) ""
        set cell [lindex [get_lib_cells -quiet */$master] 0]
        set inputs {}
        set functions {}
        if {$cell ne ""} {
            foreach pin [get_lib_pins -of_objects $cell] {
                switch [get_property $pin direction] {
                    input { lappend inputs [get_name $pin] }
                    output { lappend functions [$pin function] }
                }
            }
        }
        if {[llength $inputs] == 1 && [llength $functions] == 1} {
            if {[lindex $functions 0] eq [lindex $inputs 0]} { set senses($master) 0 }
            if {[lindex $functions 0] eq "![lindex $inputs 0]"} { set senses($master) 1 }
        }
    }
    return $senses($master)
}

# the scan inputs and scan outputs that a net reaches, each with the inversions on its way
proc reached {net} {
    set found {}
    set front [list [list $net 0]]
    while {[llength $front]} {
        set next {}
        foreach entry $front {
            lassign $entry net parity
            foreach bterm [$net getBTerms] {
                if {[string match scan_out* [$bterm getName]]} { lappend found [list [$bterm getName] $parity] }
            }
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                if {![$iterm isInputSignal]} continue
                if {[[$iterm getMTerm] getName] eq "SI"} {
                    lappend found [list $inst $parity]
                } elseif {[set sense [inversion $inst]] ne ""} {
                    foreach output [$inst getITerms] {
                        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                            lappend next [list [$output getNet] [expr {$parity ^ $sense}]]
                        }
                    }
                }
            }
        }
        set front $next
    }
    return $found
}

# chains from scan_in through SI and QN to scan_out
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set scan_in "scan_in\[$chain\]"
    set net [[$block findBTerm $scan_in] getNet]
    set parity 0
    set flops {}
    while 1 {
        set targets {}
        foreach entry [reached $net] {
            lassign $entry target inversion
            lappend targets [list $target [expr {$parity ^ $inversion}]]
        }
        if {[llength $targets] != 1} {
            set names [lmap target $targets { set name [lindex $target 0]; expr {[string match scan_out* $name] ? $name : [$name getName]} }]
            error "chain $chain forks or stops after [llength $flops] flops: $names"
        }
        lassign [lindex $targets 0] target parity
        if {[string match scan_out* $target]} break
        if {[info exists visited($target)]} { error "chain $chain loops at [$target getName]" }
        set visited($target) 1
        lappend flops [list $target $parity]
        set parity [expr {$parity ^ 1}]
        set net [[$target findITerm QN] getNet]
    }
    if {$target ne "scan_out\[$chain\]"} { error "chain $chain ends at $target" }
    puts $description "chain $chain $scan_in $target [llength $flops] $parity"
    set position 0
    foreach entry $flops {
        lassign $entry inst inversion
        puts $description "flop $chain $position $inversion [[$inst getMaster] getName] [string map {\\ {}} [$inst getName]]"
        incr position
    }
    puts "chain $chain: [llength $flops] flops, [expr {$parity ? {inverting} : {not inverting}}]"
}

close $description
file rename -force $::env(SCAN_DESCRIPTION).new $::env(SCAN_DESCRIPTION)
