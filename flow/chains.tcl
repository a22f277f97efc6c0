set block [ord::get_db_block]

# synchronizer first stages take their D from a port
set flops {}
set first_stages {}
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    set data [[$inst findITerm D] getNet]
    if {$data ne "NULL" && [llength [$data getBTerms]]} { lappend first_stages $inst }
}

# equal shares in strips of x, each run down its left half and up its right half
set flops [lsort -integer -index 1 $flops]
set count [llength $flops]
set chains {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set strip [lrange $flops [expr {$chain * $count / $chain_count}] [expr {($chain + 1) * $count / $chain_count - 1}]]
    set half [expr {[llength $strip] / 2}]
    set down [lsort -integer -decreasing -index 2 [lrange $strip 0 [expr {$half - 1}]]]
    set up [lsort -integer -increasing -index 2 [lrange $strip $half end]]
    set order [lmap entry [concat $down $up] { lindex $entry 0 }]
    # a chain must not end on a synchronizer's first stage
    while {[lindex $order end] in $first_stages} {
        set order [linsert [lrange $order 0 end-1] end-1 [lindex $order end]]
    }
    lappend chains $order
}

proc port_net {name} {
    global block
    [$block findBTerm $name] getNet
}

# the output ports are tied low in the netlist until now
proc free_output {name} {
    global block
    set bterm [$block findBTerm $name]
    set net [$bterm getNet]
    $bterm disconnect
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[string match TIE* [[$inst getMaster] getName]] && [llength [$net getITerms]] == 1} {
            odb::dbInst_destroy $inst
        }
    }
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} { odb::dbNet_destroy $net }
    return $bterm
}

set listing [open $results/scan_chains.tsv w]
puts $listing "chain\tposition\tinstance"
set chain 0
foreach order $chains {
    set previous [port_net "scan_in\[$chain\]"]
    set position 0
    foreach inst $order {
        [$inst findITerm SI] connect $previous
        set previous [[$inst findITerm QN] getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block scan_chain_${chain}_$position]
            [$inst findITerm QN] connect $previous
        }
        puts $listing "$chain\t$position\t[$inst getName]"
        incr position
    }
    [free_output "scan_out\[$chain\]"] connect $previous
    puts "chain $chain: [llength $order] flops"
    incr chain
}
close $listing
