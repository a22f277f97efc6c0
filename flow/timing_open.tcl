# Setup and hold of a routed stage on OpenROAD's extractor's parasitics (flow/extract_open.tcl), which
# sign-off reads too: every scene of the flow and the shift and capture modes at the fast corner.
source flow/settings.tcl

set stage $::env(TIMING_STAGE)
set ::clock_tree_built 1
load_stage $stage
foreach mode {shift capture} {
    read_sdc -mode $mode constraints/$mode.sdc
    define_scene ${mode}_fast -mode $mode -liberty [library_files [dict get $corners fast]]
}
foreach scene [sta::scenes] { read_spef -corner [$scene name] $results/${stage}_open.spef }
write_timing_summary $results/reports/${stage}_open_summary.txt
