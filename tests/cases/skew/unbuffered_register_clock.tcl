# the register domain's flops straight on the clock mux, as before the tree
set block [ord::get_db_block]
set root [[[$block findInst u_reg_clock_mux.u_mux] findITerm Y] getNet]
set nets [list $root]
set sinks {}
while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach pin [$net getITerms] {
        if {[$pin getIoType] ne "INPUT"} continue
        set inst [$pin getInst]
        set master [[$inst getMaster] getName]
        if {[string match BUF* $master]} {
            lappend nets [[$inst findITerm Y] getNet]
        } elseif {[string match SDFH* $master]} {
            lappend sinks $pin
        }
    }
}
foreach pin $sinks {
    $pin disconnect
    $pin connect $root
}
