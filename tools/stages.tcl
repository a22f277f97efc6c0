# synthesis as tools/synth.tcl runs it, with its inner stages written as hints for the equivalence checker.
# The same inputs give the same netlist byte for byte, so the stages lead to the netlist that the layout took.
lassign $argv threads stages
set argv [lrange $argv 2 end]

rename synthesize synthesize_netlist
proc synthesize {args} { synthesize_netlist -stages $::stages {*}$args }
rename set_thread_count set_script_threads
proc set_thread_count {count} { set_script_threads $::threads }

source tools/synth.tcl
