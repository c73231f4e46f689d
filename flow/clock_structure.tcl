# Pre-placed clock distribution of the row: a trunk from the clock port down the centre gap, then a symmetric
# binary tree along the strip to the eight tile clock pins. Every pin is reached through the same cells and the
# same wire lengths, so the pins' arrivals do not follow the builder. The builder works only below the taps:
# each tile's slice tap and the centre tap. Sourced by the clock tree stage before the builder runs.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clock_net [$block findNet clk]
set buffer_master [[ord::get_db] findMaster $clock_structure_buffer]
if {$clock_net eq "NULL" || $buffer_master eq "NULL"} {
    error "clock structure: no net clk or no master $clock_structure_buffer"
}
set structure_report $out_dir/clock_structure.rpt
file delete $structure_report

# tile clock pins, west to east
set tile_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "mcol_tile"} {
        set term [$inst findITerm clk]
        lassign [$term getAvgXY] found x y
        lappend tile_pins [list $x $y $term [$inst getName]]
    }
}
set tile_pins [lsort -integer -index 0 $tile_pins]
if {[llength $tile_pins] != 8} {
    error "clock structure: [llength $tile_pins] tile clock pins, 8 expected"
}

# The tree is symmetric only if the pins are: each pin's mirror about the centre must be a pin too.
set pin_xs [lmap pin $tile_pins { lindex $pin 0 }]
set centre_x [expr {([lindex $pin_xs 3] + [lindex $pin_xs 4]) / 2.0}]
foreach index {0 1 2 3} {
    set west [expr {$centre_x - [lindex $pin_xs $index]}]
    set east [expr {[lindex $pin_xs [expr {7 - $index}]] - $centre_x}]
    if {abs($west - $east) > 2} {
        error "clock structure: tile clock pins $index and [expr {7 - $index}] are not mirrored about the centre"
    }
}
set pin_y [lindex $tile_pins 0 1]

set port_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set port_y [expr {([$port_box yMin] + [$port_box yMax]) / 2}]

# The nearest free place on the site grid of the row that holds a point, as x, y and orientation, for a cell
# centred there: taps and the structure's own cells are fixed, and the legalizer cannot move the cell off them.
proc structure_site {x y width} {
    global block
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {$y < [$box yMin] || $y >= [$box yMax] || $x < [$box xMin] || $x >= [$box xMax]} continue
        set site_width [[$row getSite] getWidth]
        set fixed {}
        foreach inst [$block getInsts] {
            if {![$inst isFixed] || [[$inst getMaster] isBlock]} continue
            set cell [$inst getBBox]
            if {[$cell yMin] < [$box yMax] && [$cell yMax] > [$box yMin]} {
                lappend fixed [list [$cell xMin] [$cell xMax]]
            }
        }
        set start [expr {[$box xMin] + round(double($x - $width / 2 - [$box xMin]) / $site_width) * $site_width}]
        for {set step 0} {$step < 200} {incr step} {
            set left [expr {$start + ($step % 2 ? 1 : -1) * (($step + 1) / 2) * $site_width}]
            set free [expr {$left >= [$box xMin] && $left + $width <= [$box xMax]}]
            foreach span $fixed {
                if {$left < [lindex $span 1] && $left + $width > [lindex $span 0]} { set free 0 }
            }
            if {$free} {
                return [list $left [$box yMin] [$row getOrient]]
            }
        }
    }
    error "clock structure: no free place near [expr {$x / 1000.0}] [expr {$y / 1000.0}] um"
}

proc structure_net {name} {
    global block
    set net [odb::dbNet_create $block $name]
    $net setSigType CLOCK
    return $net
}

# a buffer of the structure at a point, driving a new net, its input on a given net
proc structure_buffer {name x y input} {
    global block buffer_master dbu
    lassign [structure_site [expr {round($x)}] [expr {round($y)}] [$buffer_master getWidth]] site_x site_y orient
    set inst [odb::dbInst_create $block $buffer_master $name]
    $inst setOrient $orient
    $inst setLocation $site_x $site_y
    $inst setPlacementStatus FIRM
    [$inst findITerm A] connect $input
    set output [structure_net ${name}_clk]
    [$inst findITerm Y] connect $output
    report_line $::structure_report [format "%s at %.3f %.3f um" $name [expr {[lindex [$inst getLocation] 0] / double($dbu)}] \
        [expr {[lindex [$inst getLocation] 1] / double($dbu)}]]
    return $inst
}

# Every sink but the tiles' pins hangs below the centre tap at the gap's foot. Placement spreads each tile's
# slices from the gap out to the tile, with most of their registers by the gap, and they must be clocked by the
# tiles' flops, about 190 ps after the tile's pin, so a tile's tap would give them nothing that the centre tap
# does not. The AXI clock gate has a buffer of its own up the gap, because its clock must come no earlier than
# review R16's floor and its two gated trees are long.
set sinks [dict create]
foreach term [$clock_net getITerms] {
    if {[[[$term getInst] getMaster] getName] eq "mcol_tile"} continue
    if {[info exists axi_gate_pattern] && [string match $axi_gate_pattern [[$term getInst] getName]]} {
        dict lappend sinks axi $term
    } else {
        dict lappend sinks centre $term
    }
}

# trunk: root at the port, one buffer half way down the gap, the foot in the strip
set strip_y [expr {round($clock_structure_strip_y * $dbu)}]
set tap_y [expr {$pin_y - round(0.5 * $dbu)}]
set root [structure_buffer clock_root $port_x [expr {$port_y - round(0.5 * $dbu)}] $clock_net]
set middle_y [expr {($port_y + $strip_y) / 2}]
set trunk [structure_buffer clock_trunk $centre_x $middle_y [[$root findITerm Y] getNet]]
set foot [structure_buffer clock_foot $centre_x $strip_y [[$trunk findITerm Y] getNet]]

# Binary tree along the strip: a buffer of its own at the foot for each half, a repeater half way to each
# group's middle, then groups, pairs and taps. With one buffer for both halves and the centre's loads, the
# routed foot net reached 70 ps of slew.
set structure_nets [list [[$root findITerm Y] getNet] [[$trunk findITerm Y] getNet]]
set foot_net [[$foot findITerm Y] getNet]
lappend structure_nets $foot_net
set taps {}
set foot_width [$buffer_master getWidth]
foreach side {west east} indices {{0 1 2 3} {7 6 5 4}} sign {-1 1} {
    set group_x [expr {([lindex $pin_xs [lindex $indices 0]] + [lindex $pin_xs [lindex $indices 3]]) / 2.0}]
    set side_foot [structure_buffer clock_${side}_foot [expr {$centre_x + $sign * 2 * $foot_width}] \
        [expr {$strip_y + round(0.5 * $dbu)}] [[$trunk findITerm Y] getNet]]
    lappend structure_nets [[$side_foot findITerm Y] getNet]
    set half [structure_buffer clock_${side}_branch [expr {($centre_x + $group_x) / 2.0}] $strip_y \
        [[$side_foot findITerm Y] getNet]]
    set group [structure_buffer clock_${side}_group $group_x $strip_y [[$half findITerm Y] getNet]]
    lappend structure_nets [[$half findITerm Y] getNet] [[$group findITerm Y] getNet]
    foreach pair {0 1} {
        set first [lindex $indices [expr {2 * $pair}]]
        set second [lindex $indices [expr {2 * $pair + 1}]]
        set pair_x [expr {([lindex $pin_xs $first] + [lindex $pin_xs $second]) / 2.0}]
        set pair_buffer [structure_buffer clock_${side}_pair_$pair $pair_x $strip_y [[$group findITerm Y] getNet]]
        lappend structure_nets [[$pair_buffer findITerm Y] getNet]
        foreach tile [list $first $second] {
            set tap [structure_buffer clock_tile_$tile [lindex $pin_xs $tile] $tap_y [[$pair_buffer findITerm Y] getNet]]
            [lindex $tile_pins $tile 2] connect [[$tap findITerm Y] getNet]
            lappend structure_nets [[$tap findITerm Y] getNet]
            dict set taps $tile $tap
        }
    }
}

# Below the centre tap the registers hang on one buffer and each clock gate on one of its own, so that the
# builder, which does not balance gated branches against the rest, leaves each to be delayed on its own after
# the tree: a gate as late as its branch allows, since several take their enables from ports.
set builder_nets {}
set balance_roots {}
set registers {}
set early {}
set gates {}
foreach term [dict get $sinks centre] {
    set sink_name [[$term getInst] getName]
    if {[[$term getInst] findITerm GCLK] ne "NULL"} {
        lappend gates $term
    } elseif {[llength [lmap pattern $clock_early_registers { expr {[string match $pattern $sink_name] ? 1 : [continue]} }]]} {
        lappend early $term
    } else {
        lappend registers $term
    }
}
set step 0
foreach kind {registers early gates} terms [list $registers $early $gates] {
    if {![llength $terms]} continue
    set buffer [structure_buffer clock_centre_$kind [expr {$centre_x + $step * [$buffer_master getWidth]}] \
        [expr {$strip_y - round(0.5 * $dbu)}] $foot_net]
    incr step
    foreach term $terms {
        $term connect [[$buffer findITerm Y] getNet]
    }
    lappend builder_nets [[$buffer findITerm Y] getNet]
    if {$kind ne "gates"} {
        lappend balance_roots [list [[$buffer findITerm Y] getNet] $kind core]
    }
}

# Each gate's own buffer stands at the foot, where the gates' buffer drives it, since a gate far out along the
# strip reached through a tree first would come too late for its branch.
lassign [$foot getLocation] x y
foreach term $gates {
    set name [regsub -all {\W} [[$term getInst] getName] _]
    insert_buffer -buffer_cell $clock_structure_buffer -load_pins [sta::db_to_sta_pin $term] \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
        -buffer_name clock_tap_$name -net_name clock_tap_${name}_clk
    lappend builder_nets [$term getNet]
    lappend balance_roots [list [$term getNet] gates core]
}

# The AXI gate and its buffer stand half way up the gap, beside the trunk's buffer: the gate's registers fill
# the gap from the strip to the port band, and its enable comes down from the north centre.
if {[dict exists $sinks axi]} {
    set axi_tap [structure_buffer clock_axi_gate [expr {$centre_x + 2 * [$buffer_master getWidth]}] \
        [expr {$middle_y - round(0.5 * $dbu)}] [[$trunk findITerm Y] getNet]]
    foreach term [dict get $sinks axi] {
        $term connect [[$axi_tap findITerm Y] getNet]
        set gate [$term getInst]
        lassign [$axi_tap getLocation] x y
        lassign [structure_site [expr {$x + 2 * [$buffer_master getWidth]}] $y [[$gate getMaster] getWidth]] x y orient
        $gate setPlacementStatus PLACED
        $gate setOrient $orient
        $gate setLocation $x $y
        $gate setPlacementStatus FIRM
    }
    lappend builder_nets [[$axi_tap findITerm Y] getNet]
    lappend balance_roots [list [[$axi_tap findITerm Y] getNet] floor axi]
}
if {[llength [$clock_net getITerms]] != 1} {
    error "clock structure: the clock port still drives [llength [$clock_net getITerms]] pins"
}

# The builder builds no tree behind a clock gate unless the gate's output net is listed too, and it puts a gate
# behind a gate at the leaves of that tree. A gate's output that clocks both registers and gates is therefore
# split like a tap, so that the inner gates come early and each kind can be delayed on its own.
set pending [lmap root $balance_roots { list [lindex $root 0] [lindex $root 2] }]
while {[llength $pending]} {
    lassign [lindex $pending 0] net branch
    set pending [lrange $pending 1 end]
    foreach load [$net getITerms] {
        set output [[$load getInst] findITerm GCLK]
        if {![$load isInputSignal] || $output eq "NULL" || [$output getNet] eq "NULL"} continue
        set gated [$output getNet]
        [$load getInst] swapMaster [[ord::get_db] findMaster $clock_gate_master]
        set registers {}
        set gates {}
        foreach term [$gated getITerms] {
            if {![$term isInputSignal]} continue
            if {[[$term getInst] findITerm GCLK] ne "NULL"} { lappend gates $term } else { lappend registers $term }
        }
        if {[llength $registers] && [llength $gates]} {
            # The gate's own net, to the registers' buffer and the inner gates beside it, is left as it is, since
            # the builder would balance the two through the trees behind them.
            set name [regsub -all {\W} [[$load getInst] getName] _]
            lassign [[$load getInst] getLocation] x y
            insert_buffer -buffer_cell $clock_structure_buffer -load_pins [lmap term $registers { sta::db_to_sta_pin $term }] \
                -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
                -buffer_name clock_split_$name -net_name clock_split_${name}_clk
            set split [[lindex $registers 0] getNet]
            lappend builder_nets $split
            lappend balance_roots [list $split registers $branch]
            lappend balance_roots [list $gated gates $branch]
            lappend pending [list $gated $branch]
            # a gate behind the AXI gate stands beside it, where its clock comes first
            if {$branch eq "axi"} {
                foreach term $gates {
                    set gate [$term getInst]
                    lassign [structure_site [expr {$x + 2 * [$buffer_master getWidth]}] $y [[$gate getMaster] getWidth]] x y orient
                    $gate setOrient $orient
                    $gate setLocation $x $y
                }
            }
        } else {
            lappend builder_nets $gated
            lappend balance_roots [list $gated gated $branch]
            lappend pending [list $gated $branch]
        }
    }
}

# The structure's nets take double spacing. Double width too left the strip's global route with two and a half
# times the overflow of the spaced rule, and its detours made the halves' wires differ more, not less.
create_ndr -name clock_structure_spaced -spacing *2 -width *1
foreach net $structure_nets {
    assign_ndr -ndr clock_structure_spaced -net [$net getName]
}

set structure_cells {}
foreach inst [$block getInsts] {
    if {[string match clock_* [$inst getName]] && [[$inst getMaster] getName] eq $clock_structure_buffer} {
        lappend structure_cells [$inst getName]
    }
}
set_dont_touch [get_cells $structure_cells]
set_dont_touch [get_nets [lmap net $structure_nets { $net getName }]]
report_line $structure_report [format "tile clock pins %s um, centre %.3f um" \
    [join [lmap x $pin_xs { format %.3f [expr {$x / double($dbu)}] }] ", "] [expr {$centre_x / double($dbu)}]]
report_line $structure_report "sinks: [join [lmap tile [lsort [dict keys $sinks]] { format "%s %d" $tile [llength [dict get $sinks $tile]] }] {, }]"
