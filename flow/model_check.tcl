source flow/settings.tcl

# the block as its timing model under a top of its own ports, at one corner
set corner $::env(MODEL_CORNER)
set kit_corner [dict get $view_corners $corner]
define_corners $corner
read_liberty -corner $corner $handoff/${design}_$kit_corner.lib
read_verilog $results/reports/view_$kit_corner.v
link_design ${design}_view
read_sdc $results/reports/view_$kit_corner.sdc

set ports [open $results/reports/ports_${kit_corner}_model.tsv w]
puts $ports "port\tdirection\tsetup_ps\thold_ps"
foreach {direction objects} [list in [all_inputs] out [all_outputs]] {
    foreach port $objects {
        puts $ports "[get_full_name $port]\t$direction\t[get_property $port slack_max]\t[get_property $port slack_min]"
    }
}
close $ports
report_checks -path_delay min_max -digits 1 > $results/reports/model_check_$kit_corner.rpt
