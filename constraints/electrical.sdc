# derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# the memories have a typical view only, so they carry twice the margin of the cells
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_32x46]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_32x46]

# drivers and loads
# The timing views are written with no driving cell, because the model would count its delay into every arc.
if {![info exists timing_view]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 2 [all_outputs]
