source [file join [file dirname [info script]] common.tcl]

read_libraries
read_db $out_dir/1_floorplan.odb

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# rails on M1 and M2, straps on M5 and M6; the M6 straps are the tile's supply pins for the row's M7
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 {*}$m5_straps
add_pdn_stripe -grid core -layer M6 {*}$m6_straps -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
pdngen
check_power_grid -net VDD
check_power_grid -net VSS

# The row routes east and west on M6 over the band, so the tile's own nets are kept off M6 there by a routing
# blockage. It is drawn after the grid, which would otherwise leave out the straps that stand in the band.
set block [ord::get_db_block]
set die [$block getDieArea]
odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $band_layer] \
    [$die xMin] [$die yMin] [$die xMax] [expr {[$die yMin] + [ord::microns_to_dbu $band_height]}]

save_stage 2_pdn
