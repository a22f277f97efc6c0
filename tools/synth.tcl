lassign $argv top file_list sdc netlist reports
set parameters [lrange $argv 5 end]
file mkdir $reports

set_thread_count 8

# libraries
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {RVT LVT SLVT} {
    read_liberty [glob $lib_dir/asap7sc7p5t_*_${vt}_SS_nldm_*.lib*]
}
read_liberty $lib_dir/fakeram_32x46.lib
read_lef $::env(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
read_lef -library $::env(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef

# DFFHQx4 has no scan twin, the scan cells come in after the floorplan,
# and the fractional sizes crowd the pins of a row
set_dont_use {DFFHQx4* DFFLQx4* SDF* *x1p*_ASAP7* *xp*_ASAP7*}

# sources
set files {}
set includes {}
foreach line [split [string trim [read [set channel [open $file_list]]]] \n] {
    set line [string trim $line]
    if {$line eq "" || [string match "#*" $line] || [string match "//*" $line]} continue
    if {[regexp {^\+incdir\+(.*)$} $line -> folder]} { lappend includes $folder; continue }
    lappend files $line
}
close $channel
set options [list -top $top]
foreach folder $includes { lappend options -include $folder }
foreach parameter $parameters { lappend options -parameter $parameter }

# registers stay as written, so that the netlist can be followed register by register
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
read_rtl {*}$options {*}$files
link_design $top

read_sdc -read_dir /opt/signoff $sdc
synthesize

write_netlist $netlist

# cells and area
report_cell_usage -flat > $reports/cells.rpt
report_design_area > $reports/area.rpt
report_checks -path_count 20 > $reports/timing.rpt
report_wns > $reports/wns.rpt
report_tns >> $reports/wns.rpt
