# three delay cells more ahead of the register domain's clock mux
set block [ord::get_db_block]
set mux [$block findInst u_reg_clock_mux.u_mux]
set master [[ord::get_db] findMaster HB4xp67_ASAP7_75t_R]
lassign [$mux getLocation] x y
set pin [$mux findITerm B2]
for {set index 0} {$index < 3} {incr index} {
    set net [$pin getNet]
    set cell [odb::dbInst_create $block $master late_delay_$index]
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    set delayed [odb::dbNet_create $block late_delayed_$index]
    $pin disconnect
    $pin connect $delayed
    [$cell findITerm A] connect $net
    [$cell findITerm Y] connect $delayed
    set pin [$cell findITerm A]
}
