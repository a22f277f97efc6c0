source flow/settings.tcl

# one corner a session: with both loaded, the fast model takes the slow clock-to-output
set corner $::env(MODEL_CORNER)
define_corners $corner
foreach file [library_files [dict get $corners $corner]] {
    read_liberty -corner $corner $file
}
read_db $results/final.odb
set ::clock_tree_built 1
read_sdc constraints/func.sdc
source $platform/setRC.tcl

extract_routed $results/${design}_$corner.spef $corner
report_checks -path_delay min_max -group_path_count 3 > $results/reports/model_$corner.rpt
write_timing_model -library_name ${design}_$corner $results/${design}_$corner.lib
