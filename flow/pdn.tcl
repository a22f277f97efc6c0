source flow/settings.tcl

read_libraries
read_db $results/pins.odb
read_constraints

# taps
# the end caps are tap cells too, so the short row pieces in the SRAM channels get one at each end
tapcell -tapcell_master $tap_master -endcap_master $tap_master -distance $tap_distance \
    -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid: rails on M1 and M2, sparse M5 and M6 straps, M7 mesh, dense M8 and M9
define_pdn_grid -name core -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch -offset 1.2
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $strap_pitch -offset 1.2
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.448 -pitch $mesh_pitch -offset 2.4
# M8 and M9 carry no signals, so they are dense enough that every SRAM has straps above it
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.1 -pitch $top_mesh_pitch -offset 1.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.1 -pitch $top_mesh_pitch -offset 1.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# the default via arrays break the cut spacing above M6
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SRAM grid: M5 straps across the M4 supply stripes, M6 straps across those, and one M7 pair
# up to the M8 mesh
# Fed through the core's M6 straps alone, the SRAMs dropped 13.4% (run 05), so each has its own
# straps up to M8.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $macro_master -halo 0.27
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 1.2 -offset 0.6
add_pdn_stripe -grid sram -layer M6 -width 0.288 -spacing 0.096 -pitch 2.16 -offset 0.4
add_pdn_stripe -grid sram -layer M7 -width 0.544 -spacing 0.448 -pitch $macro_width -offset 1.5
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
add_pdn_connect -grid sram -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid sram -layers {M7 M8}

pdngen

check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

save_stage pdn
