set block [ord::get_db_block]

# flops by location, marked when reset holds them at a known value
set flops {}
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    set known [odb::dbBoolProperty_find $inst known_in_reset]
    lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] \
        [expr {$known ne "NULL" && [$known getValue]}]]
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
    set order [concat $down $up]

    # scan_out must be known from the first cycle after reset, so the chain ends on the flop nearest
    # its pin among those that reset holds at a known value
    set pin [[$block findBTerm "scan_out\[$chain\]"] getBBox]
    set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set last -1
    set index 0
    foreach entry $order {
        lassign $entry inst x y known
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$known && ($last < 0 || $distance < $nearest)} {
            set last $index
            set nearest $distance
        }
        incr index
    }
    if {$last < 0} { error "chain $chain has no flop that reset holds at a known value" }
    lappend order [lindex $order $last]
    set order [lreplace $order $last $last]
    lappend chains [lmap entry $order { lindex $entry 0 }]
}

proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return NULL
}

# synthesis ties the scan outputs low behind their port buffers, so each buffer takes its chain's
# last flop instead and the tie goes
proc connect_output {name net} {
    global block
    set bterm [$block findBTerm $name]
    set buffer [driver [$bterm getNet]]
    if {$buffer ne "NULL" && [string match BUF* [[$buffer getMaster] getName]]} {
        set pin [$buffer findITerm A]
    } else {
        set pin $bterm
    }
    set tied [$pin getNet]
    $pin disconnect
    $pin connect $net
    if {$tied eq "NULL" || [llength [$tied getBTerms]] || [llength [$tied getITerms]] > 1} return
    set tie [driver $tied]
    if {$tie ne "NULL" && [string match TIE* [[$tie getMaster] getName]]} { odb::dbInst_destroy $tie }
    if {![llength [$tied getITerms]]} { odb::dbNet_destroy $tied }
}

set listing [open $results/scan_chains.tsv w]
puts $listing "chain\tposition\tinstance"
set chain 0
foreach order $chains {
    set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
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
    connect_output "scan_out\[$chain\]" $previous
    puts "chain $chain: [llength $order] flops, ending on [$inst getName]"
    incr chain
}
close $listing
