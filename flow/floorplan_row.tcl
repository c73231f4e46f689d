source [file join [file dirname [info script]] common.tcl]
source $flow_dir/scan.tcl

file delete $out_dir/floorplan.rpt
read_libraries
read_verilog $::env(NETLIST)
link_design $design
read_sdc $::env(SDC)

set block [ord::get_db_block]
set site [[lindex [[ord::get_db] getLibs] 0] findSite asap7sc7p5t]
set site_width [ord::dbu_to_microns [$site getWidth]]
set row_height [ord::dbu_to_microns [$site getHeight]]
proc snap {value step} {
    expr {$step * ceil($value / $step - 1e-6)}
}
proc master_size {inst} {
    set master [$inst getMaster]
    list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]
}

# tiles in the order of the lanes that they serve
proc lane_of {inst} {
    set net [[$inst findITerm {col_load_valid[0]}] getNet]
    foreach port [$net getBTerms] {
        if {[regexp {^col_load_valid\[(\d+)\]$} [$port getName] -> bit]} {
            return [expr {$bit / 4}]
        }
    }
    error "[$inst getName] drives no load lane port"
}
set tile_insts {}
set sram_insts {}
foreach inst [$block getInsts] {
    switch -glob [[$inst getMaster] getName] {
        mcol_tile { lappend tile_insts [list [lane_of $inst] $inst] }
        fakeram_* { lappend sram_insts $inst }
    }
}
set tile_insts [lmap item [lsort -integer -index 0 $tile_insts] { lindex $item 1 }]
if {[llength $tile_insts] != $tiles || [llength $sram_insts] != 1} {
    error "expected $tiles tiles and one SRAM, found [llength $tile_insts] and [llength $sram_insts]"
}
set sram [lindex $sram_insts 0]
lassign [master_size [lindex $tile_insts 0]] tile_width tile_height
lassign [master_size $sram] sram_width sram_height
if {$sram_orientation in {R90 R270 MXR90 MYR90}} {
    lassign [list $sram_height $sram_width] sram_width sram_height
}

# Outline: the strip along the south edge, the tiles above it with a gap at the centre, and the port band on
# top. The SRAM stands upright at the head of the gap, under the band, so that no macro cuts the strip; its
# pins are M4 squares on one edge of an M4 obstruction, which the router can only leave along M4, so they face
# an escape channel in the gap and the SRAM is not turned on its side.
set margin_x [expr {$core_margin_sites * $site_width}]
set margin_y [expr {$core_margin_rows * $row_height}]
set tile_pitch [snap [expr {$tile_width + $channel}] $site_width]
set strip_height [expr {$strip_rows * $row_height}]
set band_height [expr {$band_rows * $row_height}]
set gap_width [snap [expr {$sram_spacing + $sram_width + $sram_gap}] $site_width]
set core_width [snap [expr {($tiles - 2) * $tile_pitch + 2 * $tile_width + $gap_width}] $site_width]
set core_height [snap [expr {$strip_height + $tile_height + $band_height}] $row_height]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
source $platform/openRoad/make_tracks.tcl
set tile_y [expr {$margin_y + $strip_height}]
report_line $out_dir/floorplan.rpt [format "outline %.3f x %.3f um, strip %.3f um, centre gap %.3f um, tiles %.3f x %.3f um at a pitch of %.3f um, band %.3f um" \
    $die_width $die_height $strip_height $gap_width $tile_width $tile_height $tile_pitch $band_height]

# Tiles side by side along the north edge, unmirrored, pins south to the strip, half of them each side of the
# gap. The tile's tracks have the same offset from its origin as the row's from theirs, so each tile starts on
# a whole number of track pitches of the pin layer; pins off the row's tracks give the router no access to
# them. The pitch is taken down to the track pitch, so that the last tile stays inside the core.
lassign [[$block findTrackGrid [[ord::get_db_tech] findLayer $pin_layer]] getGridPatternX 0] track_origin tracks track_step
proc on_track {microns} {
    global track_step
    expr {int(ceil(double([ord::microns_to_dbu $microns]) / $track_step)) * $track_step}
}
set tile_step [expr {[ord::microns_to_dbu $tile_pitch] / $track_step * $track_step}]
set first_x [on_track $margin_x]
set east_x [on_track [expr {[ord::dbu_to_microns $first_x] + ($tiles / 2 - 1) * $tile_pitch + $tile_width + $gap_width}]]
set tile_x {}
foreach inst $tile_insts {
    set index [llength $tile_x]
    if {$index < $tiles / 2} {
        set x [expr {$first_x + $index * $tile_step}]
    } else {
        set x [expr {$east_x + ($index - $tiles / 2) * $tile_step}]
    }
    place_macro -macro_name [$inst getName] -location [list [ord::dbu_to_microns $x] $tile_y] -orientation R0 -exact
    lappend tile_x [ord::dbu_to_microns $x]
}
set gap_x0 [expr {[lindex $tile_x [expr {$tiles / 2 - 1}]] + $tile_width}]
set gap_x1 [lindex $tile_x [expr {$tiles / 2}]]

# SRAM at the head of the gap, pins east into the escape channel, snapped so that its pins lie on the tracks
place_macro -macro_name [$sram getName] -orientation $sram_orientation \
    -location [list [expr {$gap_x0 + $sram_spacing}] [expr {$tile_y + $tile_height - $sram_height}]]
set sram_box [$sram getBBox]
report_line $out_dir/floorplan.rpt [format "gap %.3f to %.3f um, SRAM at %.3f %.3f um" $gap_x0 $gap_x1 \
    [ord::dbu_to_microns [$sram_box xMin]] [ord::dbu_to_microns [$sram_box yMin]]]

# lanes above their tile
proc bits {name first count} {
    set names {}
    for {set bit $first} {$bit < $first + $count} {incr bit} {
        lappend names "$name\[$bit\]"
    }
    return $names
}
proc span {edge from to} {
    format "%s:%.3f-%.3f" $edge $from $to
}
# Stream and scan ports of a tile stand under the tile's own pins for them, so that their nets run north and
# south instead of along the strip, whose horizontal tracks are the row's scarcest.
proc pin_span {master pattern count} {
    global pin_spacing_tracks
    set xs {}
    foreach mterm [$master getMTerms] {
        if {[string match $pattern [$mterm getName]]} {
            set box [$mterm getBBox]
            lappend xs [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
        }
    }
    set low [tcl::mathfunc::min {*}$xs]
    set high [tcl::mathfunc::max {*}$xs]
    set half [expr {max(($high - $low) / 2, $count * $pin_spacing_tracks * 0.048 / 2) + 1.0}]
    list [expr {($low + $high) / 2 - $half}] [expr {($low + $high) / 2 + $half}]
}
set tile_master [[lindex $tile_insts 0] getMaster]
lassign [pin_span $tile_master {fp_*data*} 32] stream_x0 stream_x1
lassign [pin_span $tile_master {scan_*} [expr {2 * $tile_scan_chains}]] scan_x0 scan_x1
for {set tile 0} {$tile < $tiles} {incr tile} {
    set x [lindex $tile_x $tile]
    set lanes [concat [bits col_load_data [expr {64 * $tile}] 64] [bits col_store_data [expr {64 * $tile}] 64] \
        [bits col_load_valid [expr {4 * $tile}] 4] [bits col_store_valid [expr {4 * $tile}] 4]]
    set_io_pin_constraint -pin_names $lanes -region [span top [expr {$x + 0.5}] [expr {$x + $tile_width - 0.5}]]
    set_io_pin_constraint -pin_names [concat [bits fill_data [expr {16 * $tile}] 16] [bits drain_data [expr {16 * $tile}] 16]] \
        -region [span bottom [expr {$x + $stream_x0}] [expr {$x + $stream_x1}]]
    set_io_pin_constraint -pin_names [concat [bits scan_in [expr {$tile_scan_chains * $tile}] $tile_scan_chains] \
        [bits scan_out [expr {$tile_scan_chains * $tile}] $tile_scan_chains]] \
        -region [span bottom [expr {$x + $scan_x0}] [expr {$x + $scan_x1}]]
}

# clock, reset, AXI clock enable and stall at the north centre, over the gap
set centre [expr {($gap_x0 + $gap_x1) / 2}]
set track [expr {4 * 0.048}]
set offset [expr {-1.5 * $track}]
foreach name {rst_n clk stall_out clk_axi_en} {
    place_pin -pin_name $name -layer $pin_layer -location [list [expr {$centre + $offset}] $die_height] -force_to_die_boundary
    set offset [expr {$offset + $track}]
}

# stream handshakes and the row's own scan chains at the south centre, AXI on the west edge beside the strip
set_io_pin_constraint -pin_names {fill_valid fill_ready drain_valid drain_ready scan_en} \
    -region [span bottom [expr {$centre - 10}] [expr {$centre + 10}]]
set_io_pin_constraint -pin_names [concat [bits scan_in $scan_first $scan_chains] [bits scan_out $scan_first $scan_chains]] \
    -region [span bottom $margin_x [expr {$die_width - $margin_x}]]
set_io_pin_constraint -pin_names [lmap port [get_ports axi_*] { get_full_name $port }] \
    -region [span left $margin_y $tile_y]
set chain_pins {}
for {set chain 0} {$chain < $scan_first + $scan_chains} {incr chain} {
    lappend chain_pins -group_pins [list "scan_in\[$chain\]" "scan_out\[$chain\]"]
}
place_pins -hor_layers $side_pin_layers -ver_layers $pin_layer -min_distance $pin_spacing_tracks -min_distance_in_tracks \
    -corner_avoidance [expr {2 * $margin_x}] {*}$chain_pins

# Rows stop at the tiles' sides, so the channels hold no cells and need no taps. One row is left free above
# and below each tile, because the rails on a row edge would lie on the tile's M1 and M2 obstructions.
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x [expr {$channel / 2}] -halo_width_y $row_height

set swapped [swap_scan_flops scan_en]

# The AXI clock gate stands in the strip at the gap's foot, so that it is clocked from the strip's branch of
# the tree late enough for its enable, which comes down the gap from the north centre at the port budget.
set gate_inst ""
foreach inst [$block getInsts] {
    if {[string match $axi_gate_pattern [$inst getName]] && [string match ICG* [[$inst getMaster] getName]]} {
        set gate_inst $inst
    }
}
if {$gate_inst eq ""} {
    error "no AXI clock gate in the netlist"
}
set gate [$gate_inst getName]
set gate_width [ord::dbu_to_microns [[$gate_inst getMaster] getWidth]]
set gate_y [expr {$margin_y + int($strip_rows / 2) * $row_height}]
set gate_x [snap [expr {$centre - $gate_width / 2}] $site_width]
proc occupied {x y width} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {![$inst isPlaced]} continue
        set box [$inst getBBox]
        if {[ord::dbu_to_microns [$box xMin]] < $x + $width && [ord::dbu_to_microns [$box xMax]] > $x &&
            [ord::dbu_to_microns [$box yMin]] <= $y && [ord::dbu_to_microns [$box yMax]] > $y} {
            return 1
        }
    }
    return 0
}
while {[occupied $gate_x $gate_y $gate_width]} {
    set gate_x [expr {$gate_x + $site_width}]
}
set gate_orientation R0
foreach row [$block getRows] {
    if {abs([ord::dbu_to_microns [lindex [$row getOrigin] 1]] - $gate_y) < 1e-3} {
        set gate_orientation [$row getOrient]
    }
}
place_inst -name $gate -location [list $gate_x $gate_y] -orientation $gate_orientation -status FIRM
report_line $out_dir/floorplan.rpt [format "AXI clock gate %s at %.3f %.3f um" $gate $gate_x $gate_y]

# utilization of the row logic's rows: the strip and the gap
set strip_area [expr {$core_width * $strip_height + $gap_width * $tile_height}]
set cell_area [standard_cell_area]
report_line $out_dir/floorplan.rpt [format "scan flops %d, row cell area %.1f um2, SRAM %.1f um2, strip %.1f um2, strip utilization %.1f%%" \
    $swapped $cell_area [expr {$sram_width * $sram_height}] $strip_area \
    [expr {100 * ($cell_area + $sram_width * $sram_height) / $strip_area}]]

save_stage 1_floorplan
