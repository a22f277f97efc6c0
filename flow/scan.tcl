source flow/settings.tcl

read_libraries
read_db $results/pdn.odb
read_constraints

set db [ord::get_db]
set block [ord::get_db_block]

# every flop becomes its scan twin, which has only QN, so the chains invert
set scan_enable [$block findNet scan_en]
set swapped 0
set kept {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^DFF([HL])QNx(\d)_ASAP7_75t_(\w+)$} $master -> edge size flavor]} {
        if {[regexp {^DFF} $master]} { lappend kept "[$inst getName] ($master)" }
        continue
    }
    set twin [$db findMaster SDF${edge}x${size}_ASAP7_75t_$flavor]
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} { dict set nets $pin [[$inst findITerm $pin] getNet] }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} { [$scan findITerm $pin] connect $net }
    }
    [$scan findITerm SE] connect $scan_enable
    incr swapped
}
puts "scan: $swapped flops swapped"
if {[llength $kept]} { error "flops without a scan twin: [join $kept {, }]" }

save_stage scan
