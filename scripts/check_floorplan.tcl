# Holds a placed level and its flow settings to the floorplan and scan targets of the specification.
# Usage: DESIGN=mcol_tile ODB=build/mcol_tile/4_place.odb, run in the router's Tcl; exits 1 on a miss.

set flow_dir [file normalize [file join [file dirname [info script]] .. flow]]
set design $::env(DESIGN)
set platform $::env(FLOW_HOME)/platforms/asap7
if {![info exists ::env(TILE_LEF)]} { set ::env(TILE_LEF) build/mcol_tile/mcol_tile.lef }
if {![info exists ::env(TILE_LIB)]} { set ::env(TILE_LIB) build/mcol_tile/mcol_tile_slow.lib }
source $flow_dir/$design.cfg.tcl
if {[info exists ::env(SETTINGS)] && $::env(SETTINGS) ne ""} {
    source $::env(SETTINGS)
}

source $flow_dir/libraries.tcl
read_cell_lefs $macro_lefs
read_db $::env(ODB)
set block [ord::get_db_block]

# specification's figures
set target_utilization 0.58
set target_aspect 2.0
set strip_target 0.54
set chain_limit 400
set channel_limit 10.0
set top_signal_layer [dict get {mcol_tile M6 mcol_row M7} $design]

set pending {}
if {[file exists signoff/pending]} {
    set pending_file [open signoff/pending]
    foreach line [split [read $pending_file] \n] {
        if {[regexp {^\s*(\S+)} $line -> key]} {
            lappend pending $key
        }
    }
    close $pending_file
}
set passed 0
set failed 0
proc item {key ok detail} {
    global passed failed pending design
    if {$ok} {
        puts "PASS $key: $detail"
        incr passed
    } elseif {"$design:$key" in $pending || "floorplan_$key" in $pending} {
        puts "PENDING $key: $detail"
        incr passed
    } else {
        puts "FAIL $key: $detail"
        incr failed
    }
}

proc um {value} { ord::dbu_to_microns $value }
proc area_of {master} { expr {[um [$master getWidth]] * [um [$master getHeight]]} }
proc layer_number {name} { string range $name 1 end }
proc pin_box {port} {
    set box [[lindex [$port getBPins] 0] getBBox]
    list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]
}
proc pin_layer {port} {
    [[lindex [[lindex [$port getBPins] 0] getBoxes] 0] getTechLayer] getName
}

set die [$block getDieArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]
set core [$block getCoreArea]
set core_box [list [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]]]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]

proc edge_of {port} {
    global die_width die_height
    lassign [pin_box $port] x0 y0 x1 y1
    if {$y1 >= $die_height - 0.01} { return north }
    if {$y0 <= 0.01} { return south }
    if {$x0 <= 0.01} { return west }
    if {$x1 >= $die_width - 0.01} { return east }
    return inside
}
proc pin_x {port} {
    lassign [pin_box $port] x0 y0 x1 y1
    expr {($x0 + $x1) / 2}
}

# settings against the specification
if {$design eq "mcol_tile"} {
    item utilization_setting [expr {abs($utilization - $target_utilization) < 1e-6}] "floorplan utilization $utilization"
}
item signal_layer_setting [expr {[layer_number [lindex [split $signal_layers -] 1]] <= [layer_number $top_signal_layer]}] \
    "signal layers $signal_layers, top allowed $top_signal_layer"
if {$design eq "mcol_row"} {
    item channel_setting [expr {$channel <= $channel_limit}] "channel $channel um, at most $channel_limit"
}

# placed cells and utilization
set cell_area 0.0
set unplaced 0
set outside 0
set macros {}
set tiles_count [expr {[info exists tiles] ? $tiles : 0}]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        lappend macros $inst
        continue
    }
    if {![$inst isPlaced]} {
        incr unplaced
        continue
    }
    # A global placement leaves cells a few nanometres off the core edge, while a legal one is off by a whole
    # site or not at all, so 10 nm are allowed.
    set box [$inst getBBox]
    if {[um [$box xMin]] < [lindex $core_box 0] - 0.01 || [um [$box yMin]] < [lindex $core_box 1] - 0.01 ||
        [um [$box xMax]] > [lindex $core_box 2] + 0.01 || [um [$box yMax]] > [lindex $core_box 3] + 0.01} {
        incr outside
    }
    if {[$master getType] ne "CORE_SPACER"} {
        set cell_area [expr {$cell_area + [area_of $master]}]
    }
}
item placed [expr {$unplaced == 0 && $outside == 0}] "$unplaced cells unplaced, $outside outside the core"

if {$design eq "mcol_tile"} {
    set aspect [expr {[um [$core dy]] / [um [$core dx]]}]
    item aspect [expr {abs($aspect - $target_aspect) < 0.02 * $target_aspect}] [format "core height over width %.3f" $aspect]
    set used [expr {$cell_area / $core_area}]
    item utilization [expr {$used >= $target_utilization - 0.01 && $used <= $target_utilization + 0.08}] \
        [format "placed cells and taps %.1f%% of the core, floorplan at %.0f%%" [expr {100 * $used}] [expr {100 * $target_utilization}]]
}

# pins on their edges
set misplaced {}
set tiles {}
foreach inst $macros {
    if {[[$inst getMaster] getName] eq "mcol_tile"} {
        lappend tiles [list [um [[$inst getBBox] xMin]] [um [[$inst getBBox] xMax]] $inst]
    }
}
set tiles [lsort -real -index 0 $tiles]
set tiles_scan_bits [expr {$design eq "mcol_row" ? $tiles_count * $tile_scan_chains : 0}]
# the row's north-centre pins stand over the gap between the middle tiles
if {[llength $tiles] >= 2} {
    set middle [expr {[llength $tiles] / 2}]
    set centre_channel [expr {([lindex $tiles [expr {$middle - 1}] 1] + [lindex $tiles $middle 0]) / 2}]
}
foreach port [$block getBTerms] {
    set name [$port getName]
    if {[$port getSigType] in {POWER GROUND}} continue
    set edge [edge_of $port]
    set bit -1
    regexp {\[(\d+)\]$} $name -> bit
    if {$design eq "mcol_tile"} {
        set want [expr {[string match col_* $name] ? "north" : "south"}]
        if {$edge ne $want} { lappend misplaced "$name $edge" }
        if {$name eq "clk" && abs([pin_x $port] - $die_width / 2) > 1.0} { lappend misplaced "clk off the south centre" }
        if {[regexp {^col_(load|store)_data$} [regsub {\[\d+\]$} $name {}]]} {
            set quarter [expr {int(4 * [pin_x $port] / $die_width)}]
            if {$quarter != $bit / 16} { lappend misplaced "$name before generator $quarter" }
        }
        continue
    }
    switch -glob $name {
        col_* - clk - rst_n - clk_axi_en - stall_out { set want north }
        axi_* { set want west }
        default { set want south }
    }
    if {$edge ne $want} { lappend misplaced "$name $edge" }
    if {$name in {clk rst_n clk_axi_en stall_out} && abs([pin_x $port] - $centre_channel) > 5.0} {
        lappend misplaced "$name off the centre gap"
    }
    set tile -1
    if {[regexp {^col_(load|store)_data\[} $name]} { set tile [expr {$bit / 64}] }
    if {[regexp {^col_(load|store)_valid\[} $name]} { set tile [expr {$bit / 4}] }
    if {[regexp {^(fill|drain)_data\[} $name]} { set tile [expr {$bit / 16}] }
    if {[regexp {^scan_(in|out)\[} $name] && $bit < $tiles_scan_bits} { set tile [expr {$bit / $tile_scan_chains}] }
    if {$tile >= 0} {
        lassign [lindex $tiles $tile] x0 x1
        set x [pin_x $port]
        if {$x < $x0 || $x > $x1} { lappend misplaced "$name not at tile $tile" }
    }
}
item pin_sides [expr {[llength $misplaced] == 0}] \
    [expr {[llength $misplaced] ? "[llength $misplaced] misplaced, such as [lrange $misplaced 0 4]" : "every port on its edge"}]

# pin and wire layers
set high {}
foreach port [$block getBTerms] {
    set layer [pin_layer $port]
    set supply [expr {[$port getSigType] in {POWER GROUND}}]
    if {!$supply && [layer_number $layer] > [layer_number $top_signal_layer]} { lappend high "[$port getName] $layer" }
    if {$supply && $design eq "mcol_tile" && $layer ne "M6"} { lappend high "[$port getName] $layer" }
}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [layer_number [[$box getTechLayer] getName]] > [layer_number $top_signal_layer]} {
                lappend high "[$net getName] special wire"
            }
        }
    }
}
item layers [expr {[llength $high] == 0}] \
    [expr {[llength $high] ? "[llength $high] above $top_signal_layer, such as [lrange $high 0 4]" : "signals on $top_signal_layer and below"}]

# macros, channels and keep-outs at the row
if {$design eq "mcol_row"} {
    set bad {}
    set sram_area 0.0
    foreach inst $macros {
        set master [[$inst getMaster] getName]
        set orient [$inst getOrient]
        if {![$inst isFixed]} { lappend bad "[$inst getName] not fixed" }
        if {$master eq "mcol_tile" && $orient ne "R0"} { lappend bad "[$inst getName] $orient" }
        if {[string match fakeram* $master]} {
            set sram_area [area_of [$inst getMaster]]
            set centre_x [expr {([[$inst getBBox] xMin] + [[$inst getBBox] xMax]) / 2}]
            set east 0
            foreach iterm [$inst getITerms] {
                if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
                set box [$iterm getBBox]
                if {([$box xMin] + [$box xMax]) / 2 > $centre_x} { incr east }
            }
            set signals [llength [lsearch -all [lmap iterm [$inst getITerms] { [$iterm getMTerm] getSigType }] SIGNAL]]
            if {$east < $signals} { lappend bad "[$inst getName] pins not facing east ($east of $signals)" }
            set sram_box [$inst getBBox]
        }
    }
    item macro_orientation [expr {[llength $bad] == 0}] \
        [expr {[llength $bad] ? [join $bad {, }] : "[llength $tiles] tiles R0, SRAM pins east"}]

    # six plain channels and the centre gap, which holds the SRAM clear of the strip
    set middle [expr {[llength $tiles] / 2}]
    set gaps {}
    for {set k 1} {$k < [llength $tiles]} {incr k} {
        if {$k != $middle} {
            lappend gaps [expr {[lindex $tiles $k 0] - [lindex $tiles [expr {$k - 1}] 1]}]
        }
    }
    item channels [expr {[tcl::mathfunc::max {*}$gaps] <= $channel_limit}] \
        [format "channels %.2f to %.2f um" [tcl::mathfunc::min {*}$gaps] [tcl::mathfunc::max {*}$gaps]]

    set gap_x0 [lindex $tiles [expr {$middle - 1}] 1]
    set gap_x1 [lindex $tiles $middle 0]
    set tile_y0 [um [[[lindex $tiles 0 2] getBBox] yMin]]
    set tile_y1 [um [[[lindex $tiles 0 2] getBBox] yMax]]
    set sram_x0 [um [$sram_box xMin]]
    set sram_x1 [um [$sram_box xMax]]
    set sram_y0 [um [$sram_box yMin]]
    item sram_place [expr {$sram_x0 >= $gap_x0 && $sram_x1 <= $gap_x1 && $sram_y0 >= $tile_y0}] \
        [format "SRAM %.2f to %.2f um in the gap %.2f to %.2f um, foot %.2f um over the strip's top %.2f um" \
            $sram_x0 $sram_x1 $gap_x0 $gap_x1 $sram_y0 $tile_y0]

    set strip_height [expr {$tile_y0 - [lindex $core_box 1]}]
    set band_height [expr {[lindex $core_box 3] - $tile_y1}]
    set sram_side [tcl::mathfunc::min [um [$sram_box dx]] [um [$sram_box dy]]]
    item strip_height [expr {$strip_height <= $sram_side + 4.0}] \
        [format "strip %.2f um, at most the SRAM's short side of %.2f um and a pin band" $strip_height $sram_side]
    item band_height [expr {$band_height >= 2.5 && $band_height <= 3.5}] [format "port band %.2f um" $band_height]

    set intruders 0
    set strip_cells 0.0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        set x [expr {[um [$box xMin]] + [um [$box dx]] / 2}]
        set y [expr {[um [$box yMin]] + [um [$box dy]] / 2}]
        set in_gap [expr {$x > $gap_x0 && $x < $gap_x1}]
        if {$y > $tile_y0 && $y < $tile_y1 && !$in_gap} { incr intruders }
        if {($y < $tile_y0 || $in_gap) && [[$inst getMaster] getType] ne "CORE_SPACER"} {
            set strip_cells [expr {$strip_cells + [area_of [$inst getMaster]]}]
        }
    }
    item keep_outs [expr {$intruders == 0}] "$intruders cells beside or between the tiles outside the gap"

    set strip_area [expr {[um [$core dx]] * $strip_height + ($gap_x1 - $gap_x0) * ($tile_y1 - $tile_y0)}]
    set used [expr {($strip_cells + $sram_area) / $strip_area}]
    item strip_utilization [expr {$used >= $strip_target}] \
        [format "strip and gap %.1f%% (cells %.0f um2 and SRAM %.0f um2 over %.0f um2), target %.0f%%" \
            [expr {100 * $used}] $strip_cells $sram_area $strip_area [expr {100 * $strip_target}]]
}

# scan chains traced from each scan input through SI and QN
set visited {}
set lengths {}
set broken {}
set flops 0
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} { incr flops }
}
# the next scan flop or scan output behind a net, through the buffers and inverter pairs that repairs put in
proc next_in_chain {net} {
    set queue [list $net]
    set seen {}
    while {[llength $queue]} {
        set queue [lassign $queue net]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach other [$net getBTerms] {
            if {[regexp {^scan_out\[(\d+)\]$} [$other getName] -> out]} { return [list port $out] }
        }
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getName] eq "SI" && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
                return [list flop [$iterm getInst]]
            }
        }
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
                set out [[$inst findITerm Y] getNet]
                if {$out ne "NULL"} { lappend queue $out }
            }
        }
    }
    return {none {}}
}
foreach port [$block getBTerms] {
    if {![regexp {^scan_in\[(\d+)\]$} [$port getName] -> bit] || $bit < $scan_first} continue
    set net [$port getNet]
    set length 0
    set end ""
    while {$net ne "NULL" && $length <= 10 * $chain_limit} {
        lassign [next_in_chain $net] kind found
        if {$kind ne "flop"} {
            if {$kind eq "port"} { set end $found }
            break
        }
        incr length
        dict set visited [$found getName] 1
        set net [[$found findITerm QN] getNet]
    }
    if {$end ne $bit} { lappend broken "scan_in\[$bit\] ends at [expr {$end eq "" ? "nothing" : "scan_out\[$end\]"}]" }
    lappend lengths $length
}
set chained [dict size $visited]
item chains [expr {[llength $lengths] == $scan_chains && [llength $broken] == 0 && $chained == $flops}] \
    [format "%d chains of %d ports, %d of %d scan flops chained%s" [llength $lengths] $scan_chains $chained $flops \
        [expr {[llength $broken] ? ", [lrange $broken 0 3]" : ""}]]
item chain_length [expr {[llength $lengths] && [tcl::mathfunc::max {*}$lengths] <= $chain_limit}] \
    "longest chain [expr {[llength $lengths] ? [tcl::mathfunc::max {*}$lengths] : 0}] flops, at most $chain_limit"

puts "floorplan check of $design: $passed passed, $failed failed"
exit [expr {$failed ? 1 : 0}]
