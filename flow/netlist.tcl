source flow/settings.tcl

read_db $results/place.odb

# taps have no function, so the netlist leaves them out
write_verilog -remove_cells $tap_master $results/place.v
