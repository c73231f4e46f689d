# The tile's abstract against its routed layout: M1 to M5 closed over the tile, the band's layer closed above the
# band only, and in the band no shape of the tile on that layer but its supply straps, which the abstract draws as pins.
# Usage: TILE_LEF=... DEF=... BAND_LAYER=M6 BAND_HEIGHT=21.6 $(PNR) scripts/check_band.tcl

proc fail {text} {
    puts "FAIL tile_band: $text"
    exit 1
}

foreach name {TILE_LEF DEF BAND_LAYER BAND_HEIGHT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
}
foreach name {TILE_LEF DEF} {
    if {![file readable $::env($name)]} { fail "cannot read $::env($name)" }
}

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $::env(TILE_LEF)
read_def $::env(DEF)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set master [[ord::get_db] findMaster [$block getName]]
if {$master eq "NULL" || $master eq ""} { fail "the abstract has no macro [$block getName]" }

set band_layer [$tech findLayer $::env(BAND_LAYER)]
if {$band_layer eq "NULL" || $band_layer eq ""} { fail "no layer $::env(BAND_LAYER)" }
set spacing [$band_layer getSpacing]
set pitch [$band_layer getPitch]
set width [$master getWidth]
set height [$master getHeight]
set band [ord::microns_to_dbu $::env(BAND_HEIGHT)]
set die [$block getDieArea]
if {[$die dx] != $width || [$die dy] != $height} {
    fail "abstract [ord::dbu_to_microns $width] x [ord::dbu_to_microns $height] um, layout [ord::dbu_to_microns [$die dx]] x [ord::dbu_to_microns [$die dy]] um"
}

# the x-intervals of boxes that cross a horizontal line, merged, must span the block
proc spans_width {boxes y width} {
    set intervals {}
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        if {$y0 <= $y && $y <= $y1} { lappend intervals [list $x0 $x1] }
    }
    set reach 0
    foreach interval [lsort -integer -index 0 $intervals] {
        lassign $interval x0 x1
        if {$x0 > $reach} { return 0 }
        set reach [expr {max($reach, $x1)}]
    }
    return [expr {$reach >= $width}]
}

set obstructions [dict create]
foreach box [$master getObstructions] {
    set layer [$box getTechLayer]
    if {$layer eq "NULL" || $layer eq ""} continue
    dict lappend obstructions [$layer getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

set faults {}

# lower layers closed over the whole block
foreach name {M1 M2 M3 M4 M5} {
    set boxes [expr {[dict exists $obstructions $name] ? [dict get $obstructions $name] : {}}]
    for {set y 0} {$y <= $height} {incr y [expr {max(1, $height / 64)}]} {
        if {![spans_width $boxes $y $width]} {
            lappend faults "$name is open at y [ord::dbu_to_microns $y] um"
            break
        }
    }
}

# band layer closed from the band's top edge, open below it
set boxes [expr {[dict exists $obstructions $::env(BAND_LAYER)] ? [dict get $obstructions $::env(BAND_LAYER)] : {}}]
foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {$y0 < $band} {
        lappend faults [format "%s obstruction %.3f %.3f %.3f %.3f um reaches into the band" $::env(BAND_LAYER) \
            [ord::dbu_to_microns $x0] [ord::dbu_to_microns $y0] [ord::dbu_to_microns $x1] [ord::dbu_to_microns $y1]]
    }
}
for {set y $band} {$y <= $height} {incr y [expr {$pitch / 2}]} {
    if {![spans_width $boxes $y $width]} {
        lappend faults "$::env(BAND_LAYER) is open above the band at y [ord::dbu_to_microns $y] um"
        break
    }
}

# the band's pin shapes: supply straps only
set strap_boxes {}
foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            set layer [$box getTechLayer]
            if {$layer eq "NULL" || $layer eq "" || [$layer getName] ne $::env(BAND_LAYER) || [$box yMin] >= $band} continue
            if {[$mterm getSigType] ni {POWER GROUND}} {
                lappend faults "signal pin [$mterm getName] on $::env(BAND_LAYER) in the band"
                continue
            }
            lappend strap_boxes [list [$mterm getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
}

proc covered_by_strap {net x0 y0 x1 y1} {
    foreach strap $::strap_boxes {
        lassign $strap name sx0 sy0 sx1 sy1
        if {$name eq $net && $sx0 <= $x0 && $sy0 <= $y0 && $x1 <= $sx1 && $y1 <= $sy1} { return 1 }
    }
    return 0
}

# the routed layout: no signal or clock shape on the band's layer within spacing of the band, and every supply
# shape on it in the band one of the abstract's straps
set limit [expr {$band + $spacing}]
set signal_shapes 0
set signal_nets 0
set shape [odb::dbShape]
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire eq "NULL" || $wire eq ""} continue
    incr signal_nets
    set iterator [odb::dbWireShapeItr]
    $iterator begin $wire
    while {[$iterator next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL" || $via eq ""} { set via [$shape getVia] }
            set layers [list [[$via getTopLayer] getName] [[$via getBottomLayer] getName]]
        } else {
            set layers [list [[$shape getTechLayer] getName]]
        }
        if {$::env(BAND_LAYER) ni $layers || [$shape yMin] >= $limit} continue
        incr signal_shapes
        if {$signal_shapes <= 10} {
            lappend faults [format "net %s has a %s shape at %.3f %.3f um in the band" [$net getName] $::env(BAND_LAYER) \
                [ord::dbu_to_microns [$shape xMin]] [ord::dbu_to_microns [$shape yMin]]]
        }
    }
}
if {$signal_shapes > 10} { lappend faults "[expr {$signal_shapes - 10}] more signal shapes in the band" }
if {$signal_nets == 0} { fail "the layout has no routed signal net" }

set strap_shapes 0
foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} continue
            set layer [$box getTechLayer]
            if {[$layer getName] ne $::env(BAND_LAYER) || [$box yMin] >= $band} continue
            incr strap_shapes
            if {![covered_by_strap [$net getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
                lappend faults [format "%s shape %.3f %.3f %.3f %.3f um in the band is not a strap of the abstract" [$net getName] \
                    [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] [ord::dbu_to_microns [$box xMax]] \
                    [ord::dbu_to_microns [$box yMax]]]
            }
        }
    }
}
if {$strap_shapes == 0} { lappend faults "no supply strap in the band" }

set summary [format "band %.2f um on %s, %d supply strap shapes in it, %d routed signal nets read" \
    $::env(BAND_HEIGHT) $::env(BAND_LAYER) $strap_shapes $signal_nets]
if {[llength $faults]} {
    foreach fault $faults { puts "  $fault" }
    fail "$summary, [llength $faults] faults"
}
puts "PASS tile_band: $summary"
