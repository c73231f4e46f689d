source [file join [file dirname [info script]] common.tcl]

read_libraries
read_db $out_dir/1_floorplan.odb

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# rails and M5 and M6 straps under the strip and the port band, M7 over everything, M8 and M9 for the bumps
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 {*}$m5_straps
# The M6 straps are shifted onto the tiles' own, which have the same pitch and offset from the tile's origin, so that
# in the channels and the gap they continue the tiles' straps and take no track of the band.
set block [ord::get_db_block]
set tile_y {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "mcol_tile"} { lappend tile_y [lindex [$inst getLocation] 1] }
}
if {[llength [lsort -unique $tile_y]] != 1} {
    error "the tiles do not stand in one row"
}
set m6_pitch [dict get $m6_straps -pitch]
set m6_offset [expr {fmod([dict get $m6_straps -offset] + [ord::dbu_to_microns [lindex $tile_y 0]], $m6_pitch)}]
add_pdn_stripe -grid core -layer M6 {*}[dict replace $m6_straps -offset $m6_offset]
add_pdn_stripe -grid core -layer M7 {*}$m7_straps -extend_to_core_ring
add_pdn_stripe -grid core -layer M8 {*}$m8_straps
add_pdn_stripe -grid core -layer M9 {*}$m9_straps
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Cuts between M6 and M7 and between M8 and M9 are spread to a wider pitch than the default via arrays,
# which break the cut spacing rules on those layers.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# the tiles' M6 supply pins meet the M7 straps
define_pdn_grid -name tiles -voltage_domains CORE -macro -cells mcol_tile -halo 0
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch 0.078

# the upright SRAM's M4 supply pins run east and west, so they meet the M5 straps that cross them
define_pdn_grid -name sram -voltage_domains CORE -macro -cells {fakeram_.*} -halo 0
add_pdn_connect -grid sram -layers {M4 M5}

# The core grid draws no M5 or M6 over a tile, where its straps would land beside the tile's own in the band.
# Blockages over the tiles keep it off them while the grid is built.
set blockages {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "mcol_tile"} continue
    set box [$inst getBBox]
    foreach layer {M5 M6} {
        lappend blockages [odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
            [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}

pdngen
foreach blockage $blockages {
    odb::dbObstruction_destroy $blockage
}

# every M6 strap piece in a channel or the gap lies on a tile strap's place
set tile_master [[ord::get_db] findMaster mcol_tile]
set tile_straps [dict create VDD {} VSS {}]
foreach mterm [$tile_master getMTerms] {
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            if {[[$box getTechLayer] getName] eq "M6"} {
                dict lappend tile_straps [$mterm getName] [expr {[$box yMin] + [lindex $tile_y 0]}]
            }
        }
    }
}
set pitch_dbu [ord::microns_to_dbu $m6_pitch]
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "M6"} continue
            set on_strap 0
            foreach y [dict get $tile_straps $net_name] {
                if {([$box yMin] - $y) % $pitch_dbu == 0} { set on_strap 1; break }
            }
            if {!$on_strap} {
                error "$net_name strap at y [ord::dbu_to_microns [$box yMin]] um is off the tiles' strap pitch"
            }
        }
    }
}
check_power_grid -net VDD
check_power_grid -net VSS

save_stage 2_pdn

# Bumps sit on a 50 um array from the die's corner, VDD and VSS alternating like a checkerboard. Each is
# modelled as a 16 um square pad on M9: its sources are the points on its own net's M9 straps under the pad.
set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die dx]]
set die_height [ord::dbu_to_microns [$die dy]]
set straps [dict create VDD {} VSS {}]
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
            dict lappend straps $net_name [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box xMax]] \
                [ord::dbu_to_microns [$box yMin]] [ord::dbu_to_microns [$box yMax]]]
        }
    }
}
set sources [dict create VDD {} VSS {}]
set half [expr {$bump_size / 2}]
for {set column 0} {($column + 0.5) * $bump_pitch < $die_width} {incr column} {
    for {set row 0} {($row + 0.5) * $bump_pitch < $die_height} {incr row} {
        set x [expr {($column + 0.5) * $bump_pitch}]
        set y [expr {($row + 0.5) * $bump_pitch}]
        set net_name [expr {($column + $row) % 2 ? "VSS" : "VDD"}]
        foreach strap [dict get $straps $net_name] {
            lassign $strap x0 x1 y0 y1
            set centre [expr {($x0 + $x1) / 2}]
            if {$centre < $x - $half || $centre > $x + $half} continue
            foreach along [list [expr {$y - $half}] $y [expr {$y + $half}]] {
                if {$along >= $y0 && $along <= $y1} {
                    dict lappend sources $net_name [format {["M9", %.3f, %.3f]} $centre $along]
                }
            }
        }
    }
}
set channel [open $out_dir/bumps.toml w]
dict for {net_name points} $sources {
    puts $channel "sources.$net_name = \[[join $points {, }]\]"
}
close $channel
