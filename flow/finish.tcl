source flow/settings.tcl

set ::clock_tree_built 1
load_stage eco2

# final layout
save_stage final

# netlist without taps and fillers, which have no function, and one with supplies for LVS at the top,
# where the taps stay because they join the wells to the rails
write_verilog -remove_cells [list $tap_master {*}$filler_masters] $results/final.v
file mkdir $handoff
write_verilog -include_pwr_gnd -remove_cells $filler_masters $handoff/${design}_lvs.v

# abstract for the level above
write_abstract_lef -bloat_occupied_layers $handoff/$design.lef

# constraints of every mode, as sign-off reads them
foreach mode {shift capture} {
    read_sdc -mode $mode constraints/$mode.sdc
}
foreach mode [concat $timed_modes {shift capture}] {
    write_sdc -mode $mode $handoff/${design}_$mode.sdc
}
