# two neighbouring report bits of port 0 change places
set block [ord::get_db_block]
set shapes {}
foreach name {report_data[0] report_data[1]} {
    set bpin [lindex [[$block findBTerm $name] getBPins] 0]
    set box [lindex [$bpin getBoxes] 0]
    lappend shapes [list $bpin [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    odb::dbBox_destroy $box
}
foreach shape $shapes other [lreverse $shapes] {
    lassign $shape bpin layer
    odb::dbBox_create $bpin [lindex $other 1] {*}[lrange $other 2 end]
}
