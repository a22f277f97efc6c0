# the abstract loses its sched_ready pin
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

set start [lsearch -regexp $lines {^\s*PIN sched_ready\s*$}]
set end [lsearch -regexp $lines {^\s*END sched_ready\s*$}]
if {$start < 0 || $end < $start} { error "the abstract has no pin sched_ready" }
set lines [lreplace $lines $start $end]

set file [file tempfile path /tmp/abstract_pin_dropped.lef]
puts $file [join $lines \n]
close $file
set ::env(ABSTRACT_LEF) $path
puts "abstract without sched_ready: $path"
