source [file join [file dirname [info script]] common.tcl]
source $flow_dir/scan.tcl

file delete $out_dir/floorplan.rpt
read_libraries
read_verilog $::env(NETLIST)
link_design $design
read_sdc $::env(SDC)

# outline from the cell area with every flop already a scan flop
set site [[lindex [[ord::get_db] getLibs] 0] findSite asap7sc7p5t]
set site_width [ord::dbu_to_microns [$site getWidth]]
set row_height [ord::dbu_to_microns [$site getHeight]]
set cell_area [standard_cell_area [scan_swap_map]]
set core_width [expr {sqrt($cell_area / $utilization / $aspect)}]
set sites [expr {int(ceil($core_width / $site_width))}]
set rows [expr {2 * int(ceil($core_width * $aspect / $row_height / 2))}]
set margin_x [expr {$core_margin_sites * $site_width}]
set margin_y [expr {$core_margin_rows * $row_height}]
set core_width [expr {$sites * $site_width}]
set core_height [expr {$rows * $row_height}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
source $platform/openRoad/make_tracks.tcl
report_line $out_dir/floorplan.rpt [format "outline %.3f x %.3f um, core %.3f x %.3f um, cell area %.1f um2 with scan flops" \
    $die_width $die_height $core_width $core_height $cell_area]

# lanes of generator g on the north edge over its quarter of the tile
proc lane_ports {generator} {
    set names [list "col_load_valid\[$generator\]" "col_store_valid\[$generator\]"]
    for {set bit [expr {16 * $generator}]} {$bit < 16 * $generator + 16} {incr bit} {
        lappend names "col_load_data\[$bit\]" "col_store_data\[$bit\]"
    }
    return $names
}
proc edge_span {edge from to} {
    global die_width
    format "%s:%.3f-%.3f" $edge [expr {$from * $die_width}] [expr {$to * $die_width}]
}
for {set generator 0} {$generator < 4} {incr generator} {
    set_io_pin_constraint -pin_names [lane_ports $generator] \
        -region [edge_span top [expr {$generator / 4.0 + 0.01}] [expr {($generator + 1) / 4.0 - 0.01}]]
}

# clock at the south centre, the row's strip interface along the south edge
place_pin -pin_name clk -layer $pin_layer -location [list [expr {$die_width / 2}] 0] -force_to_die_boundary
proc port_names {pattern} {
    lmap port [get_ports $pattern] { get_full_name $port }
}
set south_ports [dict create \
    ctx [port_names ctx_*] \
    control [port_names {rst_n stall_in conflict_out}] \
    fp [port_names fp_*] \
    scan [port_names scan_*]]
dict for {group span} $south_segments {
    set_io_pin_constraint -pin_names [dict get $south_ports $group] -region [edge_span bottom {*}$span]
}
set chain_pins {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    lappend chain_pins -group_pins [list "scan_in\[$chain\]" "scan_out\[$chain\]"]
}
place_pins -hor_layers M4 -ver_layers $pin_layer -min_distance $pin_spacing_tracks -min_distance_in_tracks \
    -corner_avoidance [expr {2 * $margin_x}] {*}$chain_pins

tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master

# scan flops after the outline is set
set swapped [swap_scan_flops scan_en]
# after the swap, which makes new instances: registers that the placer would otherwise take elsewhere, held in regions given as fractions of the core
set block [ord::get_db_block]
foreach {pattern box} $guides {
    lassign $box x0 y0 x1 y1
    set name "guide[llength [$block getRegions]]"
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region [ord::microns_to_dbu [expr {$margin_x + $x0 * $core_width}]] \
        [ord::microns_to_dbu [expr {$margin_y + $y0 * $core_height}]] \
        [ord::microns_to_dbu [expr {$margin_x + $x1 * $core_width}]] \
        [ord::microns_to_dbu [expr {$margin_y + $y1 * $core_height}]]
    set group [odb::dbGroup_create $region $name]
    set count 0
    foreach inst [$block getInsts] {
        if {[string match $pattern [string map {\\ {}} [$inst getName]]]} {
            $group addInst $inst
            incr count
        }
    }
    report_line $out_dir/floorplan.rpt "guide $pattern: $count registers in $box"
}

set cell_area [standard_cell_area]
report_line $out_dir/floorplan.rpt [format "scan flops %d, cell area %.1f um2, utilization %.1f%%" \
    $swapped $cell_area [expr {100 * $cell_area / ($core_width * $core_height)}]]

save_stage 1_floorplan
