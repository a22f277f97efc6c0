set pin_table_header {pin side layer x_um y_um port field bit}
set pin_table_edges {south north west east}

proc pin_table_lines {block lane_fields} {
    global pin_table_header pin_table_edges
    set dbu [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    set rows {}
    set unplaced {}
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {[$bterm getSigType] in {POWER GROUND}} continue
        if {[string first , $name] >= 0 || [string first \" $name] >= 0} { error "pin $name has a comma or a quote" }

        # placed shape
        set boxes {}
        foreach bpin [$bterm getBPins] {
            if {[$bpin getPlacementStatus] in {NONE UNPLACED}} continue
            lappend boxes {*}[$bpin getBoxes]
        }
        if {[llength $boxes] == 0} { lappend unplaced $name; continue }
        if {[llength $boxes] > 1} { error "pin $name has [llength $boxes] shapes, and a row holds one" }
        set box [lindex $boxes 0]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0}]

        # edge within 1 um
        if {$y <= [$die yMin] + $dbu} {
            set side south
        } elseif {$y >= [$die yMax] - $dbu} {
            set side north
        } elseif {$x <= [$die xMin] + $dbu} {
            set side west
        } else {
            set side east
        }
        set along [expr {$side in {south north} ? $x : $y}]

        # lane port, field and bit
        set lane {{} {} {}}
        if {[regexp {^(\w+)\[(\d+)\]$} $name -> bus index] && [dict exists $lane_fields $bus]} {
            set width [dict get $lane_fields $bus]
            set lane [list [expr {$index / $width}] [regsub {_data$} $bus {}] [expr {$index % $width}]]
        }

        lappend rows [list [lsearch $pin_table_edges $side] $along $name $side [[$box getTechLayer] getName] \
            [format %.3f [expr {$x / $dbu}]] [format %.3f [expr {$y / $dbu}]] {*}$lane]
    }
    if {[llength $unplaced]} {
        error "[llength $unplaced] signal pins are not placed: [join [lrange $unplaced 0 9] {, }]"
    }

    set lines [list [join $pin_table_header ,]]
    foreach row [lsort -integer -index 0 [lsort -real -index 1 [lsort -index 2 $rows]]] {
        lappend lines [join [lrange $row 2 end] ,]
    }
    return $lines
}

if {![info exists pin_table_procs_only]} {
    source flow/settings.tcl
    if {![info exists ::env(PIN_TABLE)] || $::env(PIN_TABLE) eq ""} { error "PIN_TABLE names no file for the table" }

    # final.odb has database schema 0.139, which the openroad binary (0.129) refuses, so this script is run by the
    # router that wrote it
    read_db $results/final.odb
    set lines [pin_table_lines [ord::get_db_block] $lane_fields]

    # written whole or not at all
    set path $::env(PIN_TABLE)
    file mkdir [file dirname $path]
    set file [open $path.new w]
    puts $file [join $lines \n]
    close $file
    file rename -force $path.new $path
    puts "pin table: [expr {[llength $lines] - 1}] signal pins written to $path"
}
