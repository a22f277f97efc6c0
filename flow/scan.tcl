source flow/settings.tcl

read_libraries
read_db $results/pdn.odb
read_constraints

set db [ord::get_db]
set block [ord::get_db_block]

# every flop becomes its scan twin, which has only QN, so the chains invert
set scan_enable [$block findNet scan_en]
set swapped 0
set kept {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^DFF([HL])QNx(\d)_ASAP7_75t_(\w+)$} $master -> edge size flavor]} {
        if {[regexp {^DFF} $master]} { lappend kept "[$inst getName] ($master)" }
        continue
    }
    set twin [$db findMaster SDF${edge}x${size}_ASAP7_75t_$flavor]
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} { dict set nets $pin [[$inst findITerm $pin] getNet] }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} { [$scan findITerm $pin] connect $net }
    }
    [$scan findITerm SE] connect $scan_enable
    incr swapped
}
puts "scan: $swapped flops swapped"
if {[llength $kept]} { error "flops without a scan twin: [join $kept {, }]" }

# liberty functions over the values 0, 1 for unknown and 2, in which AND is min, OR is max and NOT
# is 2 - v, so that an unknown spreads as far as it does in the kit's gate models
proc parse_sum {} {
    global tokens
    set terms [list [parse_product]]
    while {[lindex $tokens 0] eq "+"} {
        set tokens [lrange $tokens 1 end]
        lappend terms [parse_product]
    }
    expr {[llength $terms] == 1 ? [lindex $terms 0] : "max([join $terms ,])"}
}
proc parse_product {} {
    global tokens
    set factors [list [parse_factor]]
    while {[lindex $tokens 0] eq "*"} {
        set tokens [lrange $tokens 1 end]
        lappend factors [parse_factor]
    }
    expr {[llength $factors] == 1 ? [lindex $factors 0] : "min([join $factors ,])"}
}
proc parse_factor {} {
    global tokens
    set token [lindex $tokens 0]
    set tokens [lrange $tokens 1 end]
    switch -regexp -- $token {
        {^!$} { return "(2 - [parse_factor])" }
        {^\($} {
            set inner [parse_sum]
            set tokens [lrange $tokens 1 end]
            return $inner
        }
        {^[01]$} { return [expr {2 * $token}] }
        default { return "\$$token" }
    }
}

proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return NULL
}
proc repeater_input {inst} {
    if {[regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} { return [[$inst findITerm A] getNet] }
    return NULL
}

# a three-valued run of the netlist in reset, with both reset pins and the test controls low and
# every other input unknown
set value() 1
foreach net [$block getNets] { set value([$net getName]) 1 }
foreach port {rst_n reg_rst_n test_mode scan_en} { set value([[[$block findBTerm $port] getNet] getName]) 0 }

# flops with their clock gates, and the logic as one entry for each output
set functions {}
set logic {}
set flops {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master]} {
        set clock_gates {}
        set net [[$inst findITerm CLK] getNet]
        while {$net ne "NULL" && [set source [driver $net]] ne "NULL"} {
            if {[string match ICG* [[$source getMaster] getName]]} {
                lappend clock_gates [[[$source findITerm ENA] getNet] getName] [[[$source findITerm SE] getNet] getName]
                set net [[$source findITerm CLK] getNet]
            } else {
                set net [repeater_input $source]
            }
        }
        # a synchronizer's first stage is known in reset only because its pin is held there
        set net [[$inst findITerm D] getNet]
        set data [expr {$net eq "NULL" ? "" : [$net getName]}]
        while {$net ne "NULL" && ![llength [$net getBTerms]] && [set source [driver $net]] ne "NULL"} {
            set net [repeater_input $source]
        }
        set first_stage [expr {$net ne "NULL" && [llength [$net getBTerms]]}]
        set output [[$inst findITerm QN] getNet]
        set output [expr {$output eq "NULL" ? "[$inst getName]/QN" : [$output getName]}]
        lappend flops [list $inst $data $output $clock_gates $first_stage]
        continue
    }
    set cell [lindex [get_lib_cells -quiet */$master] 0]
    if {$cell eq "" || [[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [set net [$iterm getNet]] eq "NULL"} continue
        set pin [[$iterm getMTerm] getName]
        if {![dict exists $functions $master/$pin]} {
            set function [[lindex [get_lib_pins -of_objects $cell -filter "name == $pin"] 0] function]
            set tokens [regexp -all -inline {\w+|[!*+()]} $function]
            set pins [lsort -unique [lsearch -all -inline -regexp $tokens {^[A-Za-z_]}]]
            set body [expr {$function eq "" || [string match *IQ* $function] ? "" : [parse_sum]}]
            dict set functions $master/$pin [list $pins $body]
        }
        lassign [dict get $functions $master/$pin] pins body
        if {$body eq ""} continue
        set inputs {}
        foreach pin $pins {
            set input [[$inst findITerm $pin] getNet]
            lappend inputs [expr {$input eq "NULL" ? "" : [$input getName]}]
        }
        lappend logic [list [$net getName] [list $pins "expr {$body}"] $inputs]
    }
}

# logic in the order of its inputs
foreach entry $logic { set driven([lindex $entry 0]) 1 }
set waiting {}
set ready {}
set index 0
foreach entry $logic {
    set count 0
    foreach input [lindex $entry 2] {
        if {[info exists driven($input)]} {
            incr count
            lappend readers($input) $index
        }
    }
    lappend waiting $count
    if {$count == 0} { lappend ready $index }
    incr index
}
set order {}
while {[llength $ready]} {
    set next {}
    foreach index $ready {
        lappend order [lindex $logic $index]
        set output [lindex $logic $index 0]
        if {![info exists readers($output)]} continue
        foreach reader $readers($output) {
            lset waiting $reader [expr {[lindex $waiting $reader] - 1}]
            if {[lindex $waiting $reader] == 0} { lappend next $reader }
        }
    }
    set ready $next
}
if {[llength $order] != [llength $logic]} { error "scan: [expr {[llength $logic] - [llength $order]}] cells on combinational loops" }

# cycles in reset until no register changes between known and unknown, with the cycle from
# which each register is known
foreach entry $flops { set value([lindex $entry 2]) 1 }
set since [lrepeat [llength $flops] 0]
for {set cycle 1} {$cycle <= 64} {incr cycle} {
    foreach entry $order {
        lassign $entry output function inputs
        set values [lmap input $inputs { set value($input) }]
        set key [list $function $values]
        if {![info exists table($key)]} { set table($key) [apply $function {*}$values] }
        set value($output) $table($key)
    }
    set changed 0
    set states {}
    foreach entry $flops {
        lassign $entry inst data output clock_gates
        set enable 2
        foreach {gate_enable test_enable} $clock_gates {
            set enable [expr {min($enable, max($value($gate_enable), $value($test_enable)))}]
        }
        set old [expr {2 - $value($output)}]
        set new $value($data)
        set state [expr {$enable == 2 || $old == $new ? $new : $enable == 0 ? $old : 1}]
        if {($state == 1) != ($old == 1)} { incr changed }
        lappend states $state
    }
    set index 0
    foreach entry $flops state $states {
        set value([lindex $entry 2]) [expr {2 - $state}]
        if {$state == 1} {
            lset since $index 0
        } elseif {[lindex $since $index] == 0} {
            lset since $index $cycle
        }
        incr index
    }
    if {$changed == 0} break
}
if {$changed} { error "scan: registers still change between known and unknown after [expr {$cycle - 1}] cycles in reset" }

# a register known only some cycles after the registers with a reset value is computed from them, and
# a short reset may leave it unknown, so only registers known by the cycle in which most of them
# become known are marked
set counts {}
foreach first $since { if {$first} { dict incr counts $first } }
set reset_cycle [lindex [lsort -stride 2 -index 1 -integer -decreasing $counts] 0]
set known 0
foreach entry $flops first $since {
    lassign $entry inst data output clock_gates first_stage
    set held [expr {$first && $first <= $reset_cycle && !$first_stage}]
    odb::dbBoolProperty_create $inst known_in_reset $held
    incr known $held
}
puts "scan: $known of [llength $flops] flops known by cycle $reset_cycle of $cycle in reset"

save_stage scan
