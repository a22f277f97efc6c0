source flow/settings.tcl

set ::clock_tree_built 1
load_stage eco2

# final layout
save_stage final

# netlist without taps and fillers, which have no function
write_verilog -remove_cells [list $tap_master {*}$filler_masters] $results/final.v

# abstract and constraints for the level above
write_abstract_lef -bloat_occupied_layers $results/$design.lef
foreach mode $timed_modes {
    write_sdc -mode $mode $results/${design}_$mode.sdc
}
