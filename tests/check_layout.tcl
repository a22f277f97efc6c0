source flow/settings.tcl

# the layout, and a case from tests/cases that spoils it first
read_lefs
read_def $::env(LAYOUT_DEF)
if {[info exists ::env(LAYOUT_CASE)] && $::env(LAYOUT_CASE) ne ""} { source $::env(LAYOUT_CASE) }

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0
proc um {value} { global dbu; expr {$value / double($dbu)} }
proc expect {condition message} {
    global failures
    if {[uplevel 1 [list expr $condition]]} {
        puts "pass: $message"
    } else {
        puts "FAIL: $message"
        incr failures
    }
}

# targets of the floorplan and scan plan
set target_utilization 0.60
set target_aspect 1.6
set target_signal_layers M2-M7
set target_chains 16
set target_balance 0.10
set sram_count 32
set target_slvt_share 0.28

# flow settings against the targets
expect {$utilization == $target_utilization} "starting utilization is [expr {100 * $utilization}]%"
expect {$aspect_ratio == $target_aspect} "outline aspect is $aspect_ratio"
expect {$signal_layers eq $target_signal_layers} "signals route on $signal_layers"
expect {$chain_count == $target_chains && $chain_balance <= $target_balance} "$chain_count chains within [expr {100 * $chain_balance}]%"

# outline
set die [$block getDieArea]
set core [$block getCoreArea]
set aspect [expr {double([$die dx]) / [$die dy]}]
expect {abs($aspect - $target_aspect) < 0.03} [format "die %.2f x %.2f um, aspect %.3f, long side south" [um [$die dx]] [um [$die dy]] $aspect]
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend macros $inst
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set used [expr {($cell_area + $macro_area) / ([um [$core dx]] * [um [$core dy]])}]
expect {$used >= $target_utilization - 0.05 && $used <= $target_utilization + 0.15} \
    [format "placed utilization %.1f%% (planned start %.0f%%)" [expr {100 * $used}] [expr {100 * $target_utilization}]]

# threshold flavors
set slvt 0
set logic 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] || [string match TAPCELL* $master]} continue
    incr logic
    if {[string match *_ASAP7_75t_SL $master]} { incr slvt }
}
expect {$slvt <= $target_slvt_share * $logic} [format "SLVT cells %.1f%% of %d" [expr {100.0 * $slvt / $logic}] $logic]

# pins: sides, layers, south order, pin table
set edges {}
set signal_pins {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    dict set signal_pins $name 1
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
            set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
            set layer [[$box getTechLayer] getName]
        }
    }
    if {![info exists layer]} { expect 0 "$name is placed"; continue }
    set side [expr {$y <= [$die yMin] + $dbu ? "south" : $y >= [$die yMax] - $dbu ? "north" : $x <= [$die xMin] + $dbu ? "west" : "east"}]
    dict set edges $name [list $side $layer $x $y]
    unset layer
}
set wanted_side {}
foreach name [dict keys $edges] {
    switch -glob $name {
        report_data* - grant_data* - select_data* - slot_start - sched_ready { set side south }
        reg_clk - reg_rst_n - s_axi_* { set side west }
        default { set side north }
    }
    dict set wanted_side $name $side
}
set wrong {}
dict for {name place} $edges {
    lassign $place side layer
    set layers [set [dict get $wanted_side $name]_layers]
    if {$side ne [dict get $wanted_side $name] || $layer ni $layers} { lappend wrong "$name ($side, $layer)" }
}
expect {[llength $wrong] == 0} "every pin on its edge and layers [join [lrange $wrong 0 4] {, }]"

# body of an rst section
proc rst_section {lines title} {
    set adornment {^([-=~^"'`#*+])\1*$}
    set start -1
    for {set index 0} {$index < [llength $lines] - 1} {incr index} {
        set line [string trimright [lindex $lines $index]]
        set under [string trimright [lindex $lines [expr {$index + 1}]]]
        set is_title [expr {$line ne "" && ![string is space [string index $line 0]] && [regexp $adornment $under]
                            && [string length $under] >= [string length $line]}]
        if {$start < 0} {
            if {$is_title && $line eq $title} { set start [expr {$index + 2}] }
        } elseif {$is_title} {
            return [lrange $lines $start [expr {$index - 1}]]
        }
    }
    if {$start < 0} { error "there is no section \"$title\"" }
    lrange $lines $start end
}

# simple tables as {header rows}
proc rst_tables {lines} {
    set tables {}
    foreach line $lines {
        set line [string trimright $line]
        if {[regexp {^=+( +=+)*$} $line]} {
            if {![info exists columns]} {
                set columns [regexp -all -inline -indices {=+} $line]
                set borders 1
                set rows {}
            } elseif {[incr borders] == 2} {
                set header [lindex $rows 0]
                set rows {}
            } else {
                lappend tables [list $header $rows]
                unset columns
            }
            continue
        }
        if {![info exists columns] || $line eq ""} continue

        set cells {}
        foreach column $columns next [lrange $columns 1 end] {
            set last [expr {$next eq "" ? [string length $line] : [lindex $next 0] - 1}]
            lappend cells [string trim [string range $line [lindex $column 0] $last]]
        }
        lappend rows $cells
    }
    if {[info exists columns]} { error "a table is not closed" }
    return $tables
}

# documented south order
set interface_doc doc/interface.rst
if {[info exists ::env(INTERFACE_DOC)] && $::env(INTERFACE_DOC) ne ""} { set interface_doc $::env(INTERFACE_DOC) }
set documented_place {}
set failed [catch {
    set file [open $interface_doc]
    set interface_lines [split [read $file] \n]
    close $file
    set section [rst_section $interface_lines "Pin order"]
    set tables [rst_tables $section]
    if {[llength $tables] == 0} { error "the section has no table" }

    # lane fields
    lassign [lindex $tables 0] header rows
    foreach column {field port bits} {
        if {[set column_at($column) [lsearch -exact $header $column]] < 0} { error "its table has no column \"$column\"" }
    }
    if {[set column_at(pins) [lsearch -glob $header pins*]] < 0} { error "its table has no column \"pins ...\"" }
    set fields {}
    foreach row $rows {
        lassign [lmap column {field port bits pins} { lindex $row $column_at($column) }] field bus width pins
        if {![regexp {^[a-z]+$} $field]} { error "\"$field\" is no field name" }
        if {![string is integer -strict $width] || $width <= 0} { error "field $field has \"$width\" bits" }
        if {![regexp {^(\w+)\[(\d+)p(?:\+(\d+))?\] (up|down) to (\w+)\[(\d+)p(?:\+(\d+))?\]$} $pins \
                -> from_bus from_step from_offset direction to_bus to_step to_offset]} {
            error "field $field: \"$pins\" does not read as PORT\[Wp\] up to PORT\[Wp+W-1\]"
        }
        set ends [list [expr {$from_offset eq "" ? 0 : $from_offset}] [expr {$to_offset eq "" ? 0 : $to_offset}]]
        set ascending [expr {$direction eq "up"}]
        set wanted_ends [expr {$ascending ? [list 0 [expr {$width - 1}]] : [list [expr {$width - 1}] 0]}]
        if {$from_bus ne $bus || $to_bus ne $bus || $from_step != $width || $to_step != $width || $ends ne $wanted_ends} {
            error "field $field: \"$pins\" is not lane p of $bus in $width bits"
        }
        lappend fields [list $field $bus $width $ascending]
    }
    if {[llength $fields] == 0} { error "its table has no rows" }

    # ports and the pins after them
    set text [regsub -all {\s+} [join $section " "] " "]
    if {![regexp {Port 0 is at the west end and the ports run eastward} $text]} {
        error "no sentence says \"Port 0 is at the west end and the ports run eastward\""
    }
    if {![regexp {each port's (\d+) pins} $text -> per_port]} { error "no sentence gives \"each port's N pins\"" }
    if {![regexp {East of port (\d+) come ([^.]*)\.} $text -> last_port tail_text]} {
        error "no sentence gives the pins \"East of port N\""
    }
    set tail [lmap {- name} [regexp -all -inline {`(\w+)`} $tail_text] { set name }]
    list $fields [expr {$last_port + 1}] $per_port $tail
} documented]

if {$failed} {
    expect 0 "$interface_doc's section Pin order gives the south order: $documented"
    set documented {}
} else {
    lassign $documented fields lanes per_port tail
    expect 1 [format "%s's section Pin order gives the south order: %d ports of %s, then %s" $interface_doc $lanes \
        [join [lmap field $fields { format "%s %d bits %s" [lindex $field 0] [lindex $field 2] [expr {[lindex $field 3] ? "up" : "down"}] }] {, }] \
        [join $tail {, }]]

    # widths from Lanes and Ports
    set document_faults {}
    set lane_widths {}
    set port_widths {}
    if {[catch {
        foreach table [rst_tables [rst_section $interface_lines Lanes]] {
            foreach row [lindex $table 1] {
                if {[regexp {^(\w+), (\d+) bits$} [lindex $row 0] -> field width]} { dict set lane_widths $field $width }
            }
        }
        foreach table [rst_tables [rst_section $interface_lines Ports]] {
            lassign $table header rows
            set width_at [lsearch -exact $header width]
            if {[lindex $header 0] ne "port" || $width_at < 0} continue
            foreach row $rows {
                if {[string is integer -strict [lindex $row $width_at]]} { dict set port_widths [lindex $row 0] [lindex $row $width_at] }
            }
        }
    } message]} {
        lappend document_faults $message
        set lane_widths {}
        set port_widths {}
    }
    set sum 0
    foreach field $fields {
        lassign $field name bus width
        incr sum $width
        if {![dict exists $lane_widths $name]} {
            lappend document_faults "the Lanes table has no $name lane"
        } elseif {[dict get $lane_widths $name] != $width} {
            lappend document_faults "$name has $width bits here and [dict get $lane_widths $name] in the Lanes table"
        }
        if {![dict exists $port_widths $bus]} {
            lappend document_faults "the Ports table has no $bus"
        } elseif {[dict get $port_widths $bus] != $lanes * $width} {
            lappend document_faults "$bus is [dict get $port_widths $bus] bits wide in the Ports table, not $lanes x $width"
        }
    }
    if {$sum != $per_port} { lappend document_faults "the fields add up to $sum bits, not each port's $per_port pins" }
    expect {[llength $document_faults] == 0} "the documented fields agree with the Lanes and Ports tables, $sum bits a port [join [lrange $document_faults 0 4] {, }]"

    # south pins in that order
    set order {}
    for {set port 0} {$port < $lanes} {incr port} {
        foreach field $fields {
            lassign $field name bus width ascending
            for {set index 0} {$index < $width} {incr index} {
                set bit [expr {$ascending ? $index : $width - 1 - $index}]
                set pin "$bus\[[expr {$port * $width + $bit}]\]"
                lappend order $pin
                dict set documented_place $pin [list $port $name $bit]
            }
        }
    }
    lappend order {*}$tail
    set misplaced {}
    set last -1
    foreach name $order {
        if {![dict exists $edges $name] || [lindex [dict get $edges $name] 0] ne "south"} {
            lappend misplaced "$name not on the south edge"
            continue
        }
        set x [lindex [dict get $edges $name] 2]
        if {$x <= $last} { lappend misplaced $name }
        set last $x
    }
    dict for {name place} $edges {
        if {[lindex $place 0] eq "south" && $name ni $order} { lappend misplaced "$name on the south edge" }
    }
    expect {[llength $misplaced] == 0} "[llength $order] south pins in the documented order from the west [join [lrange $misplaced 0 4] {, }]"
}

# pin-order table, when given
if {[info exists ::env(PIN_TABLE)] && $::env(PIN_TABLE) ne ""} {
    set table_path $::env(PIN_TABLE)
    set table_header pin,side,layer,x_um,y_um,port,field,bit
    if {[catch {open $table_path} file]} {
        expect 0 "pin table $table_path can be read: $file"
    } else {
        set table_lines [split [string trimright [read $file] \n] \n]
        close $file
        expect {[lindex $table_lines 0] eq $table_header} "pin table $table_path begins with the header $table_header"

        # one row a signal pin
        set table {}
        set sequence {}
        set faults {}
        foreach line [lrange $table_lines 1 end] {
            set cells [split $line ,]
            if {[llength $cells] != 8 || ![string is double -strict [lindex $cells 3]] || ![string is double -strict [lindex $cells 4]]} {
                lappend faults "row \"$line\" does not parse"
            } elseif {[dict exists $table [lindex $cells 0]]} {
                lappend faults "[lindex $cells 0] has two rows"
            } else {
                dict set table [lindex $cells 0] [lrange $cells 1 end]
                lappend sequence [lindex $cells 0]
            }
        }
        foreach name [dict keys $signal_pins] { if {![dict exists $table $name]} { lappend faults "$name has no row" } }
        foreach name $sequence { if {![dict exists $signal_pins $name]} { lappend faults "$name is no signal pin of the layout" } }
        expect {[llength $faults] == 0} "pin table has one row for each of the [dict size $signal_pins] signal pins [join [lrange $faults 0 4] {, }]"

        # places and lane numbers
        set differing {}
        set misnumbered {}
        foreach name $sequence {
            if {![dict exists $edges $name]} continue
            lassign [dict get $table $name] side layer x_um y_um port field bit
            lassign [dict get $edges $name] real_side real_layer x y
            if {$side ne $real_side || $layer ne $real_layer || abs($x_um - [um $x]) > 0.000999 || abs($y_um - [um $y]) > 0.000999} {
                lappend differing [format "%s at %s %s %s %s, in the layout %s %s %.3f %.3f" $name $side $layer $x_um $y_um \
                    $real_side $real_layer [um $x] [um $y]]
            }
            set wanted [expr {[dict exists $documented_place $name] ? [dict get $documented_place $name] : [list {} {} {}]}]
            if {[list $port $field $bit] ne $wanted} { lappend misnumbered "$name as $port/$field/$bit, documented [join $wanted /]" }
        }
        expect {[llength $differing] == 0} "pin table rows on the layout's edges and layers, at its coordinates to 1 nm [join [lrange $differing 0 4] {, }]"
        if {$documented ne ""} {
            expect {[llength $misnumbered] == 0} "pin table ports, fields and bits as the documented order gives them [join [lrange $misnumbered 0 4] {, }]"
        }

        # edge by edge order
        set edge_rank {south 0 north 1 west 2 east 3}
        set unordered {}
        set previous {}
        foreach name $sequence {
            if {![dict exists $edges $name]} continue
            lassign [dict get $edges $name] side layer x y
            set key [list [dict get $edge_rank $side] [expr {$side in {south north} ? $x : $y}]]
            if {$previous ne "" && ([lindex $key 0] < [lindex $previous 0]
                                    || ([lindex $key 0] == [lindex $previous 0] && [lindex $key 1] <= [lindex $previous 1]))} {
                lappend unordered $name
            }
            set previous $key
        }
        expect {[llength $unordered] == 0} "pin table rows edge by edge, south and north from the west, west from the south [join [lrange $unordered 0 4] {, }]"
    }
}

# abstract, when given
if {[info exists ::env(ABSTRACT_LEF)] && $::env(ABSTRACT_LEF) ne ""} {
    set abstract_path $::env(ABSTRACT_LEF)
    if {[catch {open $abstract_path} file]} {
        expect 0 "abstract $abstract_path can be read: $file"
    } else {
        set abstract_lines [split [read $file] \n]
        close $file

        # macro, pins and port shapes
        set number {-?(?:\d+\.?\d*|\.\d+)(?:[eE][-+]?\d+)?}
        set macro_names {}
        set macro_size {}
        set abstract_pins {}
        set syntax {}
        set context library
        set line_number 0
        foreach line $abstract_lines {
            incr line_number
            set text [join [regexp -all -inline {\S+} [regsub {#.*} $line {}]] " "]
            if {$text eq ""} continue
            set parsed 1
            switch -- $context {
                library {
                    if {[regexp {^MACRO (\S+)$} $text -> macro_name]} {
                        lappend macro_names $macro_name
                        set context MACRO
                    } elseif {[regexp {^(\w+)$} $text -> group]} {
                        set context group
                    } elseif {$text ne "END LIBRARY" && ![string match "* ;" $text]} {
                        set parsed 0
                    }
                }
                group {
                    if {$text eq "END $group"} { set context library }
                }
                MACRO {
                    if {[regexp {^SIZE } $text]} {
                        set parsed [regexp "^SIZE ($number) BY ($number) ;$" $text -> width height]
                        if {$parsed} { set macro_size [list $width $height] }
                    } elseif {[regexp {^PIN (\S+)$} $text -> pin_text]} {
                        # LEF escapes like DEF, so report_data\[0\] is the layout's report_data[0]
                        set pin_name [regsub -all {\\(.)} $pin_text {\1}]
                        if {[dict exists $abstract_pins $pin_name]} { lappend syntax "$pin_name has two pins" }
                        set pin {direction {} use {} shapes {}}
                        set context PIN
                    } elseif {$text eq "OBS"} {
                        set context OBS
                    } elseif {$text eq "END $macro_name"} {
                        set context library
                    } elseif {![string match "* ;" $text]} {
                        set parsed 0
                    }
                }
                PIN {
                    if {[regexp {^DIRECTION (INPUT|OUTPUT|INOUT|FEEDTHRU)( TRISTATE)? ;$} $text -> direction]} {
                        dict set pin direction $direction
                    } elseif {[regexp {^USE (\w+) ;$} $text -> use]} {
                        dict set pin use $use
                    } elseif {[regexp {^SHAPE \w+ ;$} $text]} {
                    } elseif {$text eq "PORT"} {
                        set port_layer ""
                        set context PORT
                    } elseif {$text eq "END $pin_text"} {
                        dict set abstract_pins $pin_name $pin
                        set context MACRO
                    } else {
                        set parsed 0
                    }
                }
                PORT {
                    if {[regexp {^LAYER (\S+) ;$} $text -> port_layer]} {
                    } elseif {$port_layer ne "" && [regexp "^RECT ($number) ($number) ($number) ($number) ;$" $text -> x1 y1 x2 y2]} {
                        dict lappend pin shapes [list $port_layer $x1 $y1 $x2 $y2]
                    } elseif {$text eq "END"} {
                        set context PIN
                    } else {
                        set parsed 0
                    }
                }
                OBS {
                    if {$text eq "END"} { set context MACRO }
                }
            }
            if {!$parsed} { lappend syntax "line $line_number \"$text\" does not parse" }
        }
        if {$context ne "library"} { lappend syntax "the file ends inside [expr {$context eq "group" ? $group : $context}]" }
        if {[llength $macro_names] != 1} { lappend syntax "the file holds [llength $macro_names] macros" }
        if {[llength $macro_size] != 2} { lappend syntax "the macro has no SIZE" }
        expect {[llength $syntax] == 0} "abstract $abstract_path reads as macro [join $macro_names {, }] of [dict size $abstract_pins] pins [join [lrange $syntax 0 4] {, }]"

        # outline and name
        set design_name [$block getName]
        lassign $macro_size width height
        expect {[lindex $macro_names 0] eq $design_name && $width ne "" && round($width * $dbu) == [$die dx] && round($height * $dbu) == [$die dy]} \
            [format "abstract macro %s of %s by %s um against %s, a die of %.3f by %.3f um" [join $macro_names {, }] $width $height \
                $design_name [um [$die dx]] [um [$die dy]]]

        # signal pins and supplies
        set supplies {}
        foreach bterm [$block getBTerms] {
            if {[$bterm getSigType] in {POWER GROUND}} { dict set supplies [$bterm getName] [$bterm getSigType] }
        }
        set faults {}
        foreach name [concat [dict keys $signal_pins] [dict keys $supplies]] {
            if {![dict exists $abstract_pins $name]} { lappend faults "$name has no pin" }
        }
        dict for {name pin} $abstract_pins {
            set use [dict get $pin use]
            if {[dict exists $supplies $name]} {
                if {$use ne [dict get $supplies $name]} { lappend faults "$name has USE \"$use\", not [dict get $supplies $name]" }
            } elseif {![dict exists $signal_pins $name]} {
                lappend faults "$name is no signal pin of the layout"
            } elseif {$use in {POWER GROUND}} {
                lappend faults "signal pin $name has USE $use"
            }
        }
        expect {[llength $faults] == 0} [format "abstract pins are the %d signal pins of the layout and its supplies %s %s" \
            [dict size $signal_pins] [join [dict keys $supplies] {, }] [join [lrange $faults 0 4] {, }]]

        # places and directions against the layout and the pin table
        # an abstract without a SIZE has failed above, and its pins are then put on edges by the die
        if {$width eq ""} {
            set width [um [$die dx]]
            set height [um [$die dy]]
        }
        set table_given [info exists table_lines]
        set differing {}
        set misdirected {}
        dict for {name pin} $abstract_pins {
            if {![dict exists $edges $name]} continue
            set real_direction [[$block findBTerm $name] getIoType]
            if {[dict get $pin direction] ne $real_direction} {
                lappend misdirected "$name is \"[dict get $pin direction]\", in the layout $real_direction"
            }
            set shapes [dict get $pin shapes]
            if {[llength $shapes] != 1} {
                lappend differing "$name has [llength $shapes] port shapes"
                continue
            }
            lassign [lindex $shapes 0] layer x1 y1 x2 y2
            set x [expr {($x1 + $x2) / 2.0}]
            set y [expr {($y1 + $y2) / 2.0}]
            set side [expr {$y <= 1 ? "south" : $y >= $height - 1 ? "north" : $x <= 1 ? "west" : "east"}]
            set x_um [expr {$x + [um [$die xMin]]}]
            set y_um [expr {$y + [um [$die yMin]]}]
            lassign [dict get $edges $name] real_side real_layer real_x real_y
            set wanted_places [list "the layout" [list $real_side $real_layer [um $real_x] [um $real_y]]]
            if {$table_given && [dict exists $table $name]} { lappend wanted_places "the pin table" [lrange [dict get $table $name] 0 3] }
            foreach {source wanted} $wanted_places {
                lassign $wanted wanted_side wanted_layer wanted_x wanted_y
                if {$side ne $wanted_side || $layer ne $wanted_layer || abs($x_um - $wanted_x) > 0.000999 || abs($y_um - $wanted_y) > 0.000999} {
                    lappend differing [format "%s at %s %s %.4f %.4f, in %s %s %s %.3f %.3f" $name $side $layer $x_um $y_um \
                        $source $wanted_side $wanted_layer $wanted_x $wanted_y]
                }
            }
        }
        set sources [expr {$table_given ? "the layout's and the pin table's" : "the layout's"}]
        expect {[llength $differing] == 0} "abstract pins on $sources edges and layers, at their coordinates to 1 nm [join [lrange $differing 0 4] {, }]"
        expect {[llength $misdirected] == 0} "abstract pin directions as the layout's ports [join [lrange $misdirected 0 4] {, }]"
    }
}

# macros: facing pairs, orientation, channels, grid
expect {[llength $macros] == $sram_count} "[llength $macros] SRAMs"
set row_heights {}
set placed {}
foreach inst $macros {
    regexp {g_port\\?\[(\d+)\\?\]} [$inst getName] -> port
    dict set placed $port $inst
}
set faults {}
set channels {}
set track_y {}
set grid [$block findTrackGrid [[[ord::get_db] getTech] findLayer M4]]
lassign [$grid getGridPatternY 0] track_origin track_count track_step
for {set group 0} {$group < $ports_per_row / 4} {incr group} {
    foreach {left right} [list [expr {4 * $group}] [expr {4 * $group + 3}] [expr {4 * $group + 1}] [expr {4 * $group + 2}]] {
        set a [dict get $placed $left]
        set b [dict get $placed $right]
        if {[$a getOrient] ne "MY" || [$b getOrient] ne "R0"} { lappend faults "ports $left and $right do not face each other" }
        if {[[$a getBBox] yMin] != [[$b getBBox] yMin]} { lappend faults "ports $left and $right are not in one row" }
        lappend channels [um [expr {[[$b getBBox] xMin] - [[$a getBBox] xMax]}]]
        foreach inst [list $a $b] {
            if {([[$inst getBBox] xMin] - [$core xMin]) % round(0.054 * $dbu)} { lappend faults "[$inst getName] is off the site grid" }
            if {([[$inst getBBox] yMin] + round(0.060 * $dbu) - $track_origin) % $track_step} { lappend faults "[$inst getName] pins are off the M4 tracks" }
            if {[$inst getPlacementStatus] ne "LOCKED" && [$inst getPlacementStatus] ne "FIRM"} { lappend faults "[$inst getName] is not fixed" }
        }
    }
    if {[[[dict get $placed [expr {4 * $group}]] getBBox] yMin] >= [[[dict get $placed [expr {4 * $group + 1}]] getBBox] yMin]} {
        lappend faults "group $group has its outer ports above its inner ones"
    }
    if {$group > 0} {
        foreach {left right} [list [expr {4 * $group - 1}] [expr {4 * $group}] [expr {4 * $group - 2}] [expr {4 * $group + 1}]] {
            set gap [um [expr {[[[dict get $placed $right] getBBox] xMin] - [[[dict get $placed $left] getBBox] xMax]}]]
            if {$gap < $macro_back_gap - 1e-6} { lappend faults [format "ports %d and %d stand %.3f um apart back to back" $left $right $gap] }
        }
    }
}
expect {[llength $faults] == 0} "SRAMs in facing pairs, MY beside R0, on grid and on track [join [lrange $faults 0 4] {, }]"
set expected_channel [expr {([um [$core dx]] - 16 * $macro_width) / 8 - $macro_back_gap}]
set widest [tcl::mathfunc::max {*}$channels]
set narrowest [tcl::mathfunc::min {*}$channels]
expect {$widest - $narrowest < 0.2 && abs($narrowest - $expected_channel) < 0.2} \
    [format "channels %.2f to %.2f um, planned %.2f um" $narrowest $widest $expected_channel]

# keep-outs: halos clear of cells, channel blockages in place
set crowded {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
    set box [$inst getBBox]
    foreach macro $macros {
        set keep [$macro getBBox]
        if {[$box xMax] > [$keep xMin] - round($macro_halo_x * $dbu) + 1 && [$box xMin] < [$keep xMax] + round($macro_halo_x * $dbu) - 1 &&
            [$box yMax] > [$keep yMin] - round($macro_halo_y * $dbu) + 1 && [$box yMin] < [$keep yMax] + round($macro_halo_y * $dbu) - 1} {
            lappend crowded [$inst getName]
        }
    }
}
expect {[llength $crowded] == 0} "no cell inside a macro halo [join [lrange $crowded 0 4] {, }]"
set partial 0
foreach blockage [$block getBlockages] {
    if {[$blockage getMaxDensity] > 0} { incr partial }
}
expect {$partial == 2 * $ports_per_row / 4} "$partial channel blockages"

# routing layers: M8 and M9 carry supplies only
set high {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        foreach shape [$wire getShapes] {
            if {[$shape isVia]} continue
            if {[[$shape getTechLayer] getName] in {M1 M8 M9}} { lappend high [$net getName]; break }
        }
    }
}
expect {[llength $high] == 0} "no signal wire on M8 or M9 [join [lrange $high 0 4] {, }]"

# scan chains, traced from scan_in through SI and QN to scan_out
set flops {}
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} { dict set flops [$inst getName] 0 }
}
set lengths {}
set chain_faults {}
# repair may put buffers and inverter pairs into the chain, clock inverters among them, so the trace passes through them
proc downstream {net} {
    set nets [list $net]
    for {set index 0} {$index < [llength $nets] && $index < 64} {incr index} {
        foreach iterm [[lindex $nets $index] getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && [regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]} {
                lappend nets [[$inst findITerm Y] getNet]
            }
        }
    }
    return $nets
}
proc next_flops {net} {
    set found {}
    foreach reached [downstream $net] {
        foreach iterm [$reached getITerms] {
            if {[[$iterm getMTerm] getName] eq "SI"} { lappend found [$iterm getInst] }
        }
    }
    return $found
}
proc from_port {net} {
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal] && [regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]} {
            return [from_port [[$inst findITerm A] getNet]]
        }
    }
    expr {[llength [$net getBTerms]] > 0}
}
for {set chain 0} {$chain < $target_chains} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set out [[$block findBTerm "scan_out\[$chain\]"] getNet]
    set length 0
    set last ""
    while 1 {
        set next [next_flops $net]
        if {[llength $next] != 1} break
        set flop [lindex $next 0]
        if {[dict get $flops [$flop getName]]} { lappend chain_faults "loop at [$flop getName]"; break }
        dict set flops [$flop getName] 1
        incr length
        set last $flop
        set net [[$flop findITerm QN] getNet]
    }
    if {$out ni [downstream $net]} { lappend chain_faults "chain $chain does not reach scan_out\[$chain\]" }
    if {$last ne "" && [from_port [[$last findITerm D] getNet]]} {
        lappend chain_faults "chain $chain ends on a synchronizer's first stage"
    }
    lappend lengths $length
}
set unchained [llength [lsearch -all [dict values $flops] 0]]
set mean [expr {[tcl::mathop::+ {*}$lengths] / double([llength $lengths])}]
set spread [expr {max([tcl::mathfunc::max {*}$lengths] - $mean, $mean - [tcl::mathfunc::min {*}$lengths]) / $mean}]
expect {[llength $chain_faults] == 0 && $unchained == 0} "every scan flop on one chain, $unchained left over [join [lrange $chain_faults 0 3] {, }]"
expect {$spread <= $target_balance} [format "chain lengths %s, %.1f%% from the mean" [join [lsort -integer -unique $lengths] /] [expr {100 * $spread}]]

# the enable tree may hold inverter pairs, so each path back to scan_en must invert an even number of times
set enabled 0
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm SE] getNet]
    set inversions 0
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        if {[llength [$net getBTerms]]} {
            if {[[lindex [$net getBTerms] 0] getName] eq "scan_en" && $inversions % 2 == 0} { incr enabled }
            break
        }
        set driver NULL
        foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } }
        if {$driver eq "NULL" || ![regexp {^(BUF|HB|INV|CKINV)} [[$driver getMaster] getName]]} break
        if {[regexp {^(INV|CKINV)} [[$driver getMaster] getName]]} { incr inversions }
        set net [[$driver findITerm A] getNet]
    }
}
expect {$enabled == [dict size $flops]} "$enabled of [dict size $flops] scan enables reach scan_en through buffers and inverter pairs"

if {$failures} {
    puts "layout check: $failures failed"
    exit 1
}
puts "layout check: passed"
