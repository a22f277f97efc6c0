# two pin-table rows exchange coordinates
set block [ord::get_db_block]
if {[info exists ::env(PIN_TABLE)] && $::env(PIN_TABLE) ne ""} {
    set file [open $::env(PIN_TABLE)]
    set lines [split [string trimright [read $file] \n] \n]
    close $file
} else {
    set pin_table_procs_only 1
    source flow/pin_table.tcl
    set lines [pin_table_lines $block $lane_fields]
}

set rows {}
foreach name {report_data[0] report_data[1]} {
    set row [lsearch -glob $lines "[string map {[ \\[ ] \\]} $name],*"]
    if {$row < 0} { error "the pin table has no row for $name" }
    lappend rows $row
}
set cells [lmap row $rows { split [lindex $lines $row] , }]
foreach row $rows own $cells other [lreverse $cells] {
    lset lines $row [join [list {*}[lrange $own 0 2] {*}[lrange $other 3 4] {*}[lrange $own 5 end]] ,]
}

set file [file tempfile path /tmp/pin_table_swapped_rows.csv]
puts $file [join $lines \n]
close $file
set ::env(PIN_TABLE) $path
puts "pin table with two rows' coordinates exchanged: $path"
