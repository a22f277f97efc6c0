# the abstract's report_data[0] moves 0.5 um east along the south edge
if {[info exists ::env(ABSTRACT_LEF)] && $::env(ABSTRACT_LEF) ne ""} {
    set file [open $::env(ABSTRACT_LEF)]
} else {
    set file [file tempfile written /tmp/abstract_written.lef]
    close $file
    write_abstract_lef -bloat_occupied_layers $written
    set file [open $written]
}
set lines [split [read $file] \n]
close $file

set start [lsearch -regexp $lines {^\s*PIN report_data(\[|\\\[)0(\]|\\\])\s*$}]
if {$start < 0} { error "the abstract has no pin report_data\[0\]" }
set row [lsearch -start $start -regexp $lines {^\s*RECT\s}]
if {![regexp {^(\s*RECT\s+)(\S+)(\s+\S+\s+)(\S+)(\s.*)$} [lindex $lines $row] -> head x1 middle x2 tail]} {
    error "line [expr {$row + 1}] of the abstract holds no RECT"
}
lset lines $row [format "%s%.3f%s%.3f%s" $head [expr {$x1 + 0.5}] $middle [expr {$x2 + 0.5}] $tail]

set file [file tempfile path /tmp/abstract_pin_moved.lef]
puts $file [join $lines \n]
close $file
set ::env(ABSTRACT_LEF) $path
puts "abstract with report_data\[0\] moved by 0.5 um: $path"
