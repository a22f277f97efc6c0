source flow/settings.tcl

read_db $results/final.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# registers of each collar by their name, which the netlist writes with escaped brackets
set collar_registers {}
foreach inst [$block getInsts] {
    set name [string map {\\ ""} [$inst getName]]
    if {[regexp {^g_port\[(\d+)\]\.u_collar\.[^.]+$} $name -> port]} { dict incr collar_registers $port }
}

# one row for each SRAM, in port order
set rows {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $macro_master} continue
    set name [string map {\\ ""} [$inst getName]]
    if {![regexp {^g_port\[(\d+)\]\.u_collar\.} $name -> port]} { error "$name is no collar's SRAM" }
    lassign [$inst getLocation] x y
    lappend rows [list $port $name [format %.3f [expr {$x / double($dbu)}]] [format %.3f [expr {$y / double($dbu)}]] \
        [dict get {R0 N MY FN MX FS R180 S} [$inst getOrient]] [dict get $collar_registers $port]]
}
if {[llength $rows] != 32} { error "[llength $rows] SRAMs, not 32" }

set table [open $::env(MEMORY_TABLE) w]
# origin and orientation as DEF gives them
puts $table "sram,instance,master,x_um,y_um,orientation,collar_registers,bist_fail_bit"
foreach row [lsort -integer -index 0 $rows] {
    lassign $row port name x y orient registers
    puts $table "$port,$name,$macro_master,$x,$y,$orient,$registers,$port"
}
close $table
puts "memories: [llength $rows] SRAMs with their collars"
