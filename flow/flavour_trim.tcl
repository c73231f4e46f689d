# Threshold flavours on the final extracted wires. A cell of another threshold flavour has the same footprint and
# the same pins, so no cell moves and no wire changes, and the extraction stands. Sourced by the ECO stage once its
# last route is extracted; sets flavour_changed to the number of cells given another flavour.
#
# The earlier trims step by whole buffers and sizes, judged on wires that each round's reroute then moves, and leave
# the builder's leaf buffers and the data paths within a few ps of their limits. Three passes, one cell at a time,
# each judged on the timing that the last one left:
# - each cell that clocks one tile clock pin alone takes the flavour that brings the pin nearest to the latest pin
#   without passing it, since the trims size only the last buffer before each pin, within the pins' slew target;
# - a leaf of the row's clock whose registers lie outside the tiles' flop arrivals takes the flavour that brings
#   them nearest to inside;
#   for both, the slew at the clocked pins stays within its target and neither setup nor hold gets worse than
#   before or than its margin;
# - then a combinational cell on a path under the setup margin takes the first faster flavour that brings the
#   path nearest to the margin, where every path through it keeps flavour_hold_margin at both corners. The
#   slower of two flavours that both reach the margin is kept, since leakage grows with each step.

source $flow_dir/clock_procs.tcl
set flavour_changed 0

# the cell's own master and its other flavours, by the library's names, which end in the flavour
proc flavours {master} {
    if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $master -> stem]} {
        return {}
    }
    lmap flavour {R L SL} { string cat $stem $flavour }
}

proc faster_flavours {master} {
    set all [flavours $master]
    lrange $all [expr {[lsearch $all $master] + 1}] end
}

proc setup_worst {} {
    worst_slack -max -corner slow
}

# the strip's registers and the SRAM by the driver of their clock pin, as the clock check counts them
proc strip_leaves {} {
    set leaves [dict create]
    set pins [concat [all_registers -edge_triggered -clock_pins] \
        [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name =~ fakeram*" *] -filter "name == clk"]]
    foreach pin $pins {
        set cell [$pin instance]
        if {[get_property $cell ref_name] eq "mcol_tile"} continue
        if {1 in [lmap out [get_pins -of_objects $cell -filter "direction == output"] { sta::is_clock $out }]} continue
        set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
        if {[llength $driver] != 1} continue
        dict lappend leaves [get_full_name [$driver instance]] $pin
    }
    return $leaves
}

# how far a leaf's registers lie outside the tiles' flop arrivals, summed over them, in ps
proc outside_window {pins} {
    global window
    set outside 0.0
    foreach pin $pins {
        lassign [slow_arrival $pin] early late
        set outside [expr {$outside + max(0.0, [lindex $window 0] - $early) + max(0.0, $late - [lindex $window 1])}]
    }
    return $outside
}

proc kept {cell} {
    set inst [sta::sta_to_db_inst $cell]
    expr {[$inst isDoNotTouch] || [[$inst getMaster] isSequential]}
}

# the port budgets on the final wires, as sign-off takes them
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# Tries a clock cell's other flavours. measure, called without derates as the balance is measured, returns the
# cost; a flavour may stay where the slew at the given pins keeps within slew_limit and setup and hold, timed with
# the constraints' derates, keep their floors. Returns the cost and the master kept.
proc clock_flavour {cell pins slew_limit measure} {
    set original [get_property $cell ref_name]
    # the clock's cells are kept from the ECO's repairs, and free only for this trial
    set held [[sta::sta_to_db_inst $cell] isDoNotTouch]
    unset_dont_touch $cell
    set kept [best_master $cell [lsearch -all -inline -not -exact [flavours $original] $original] [list apply {{pins slew_limit measure} {
        set slew [tcl::mathfunc::max {*}[lmap pin $pins { get_property $pin slew_max }]]
        read_sdc $::env(SDC)
        set_propagated_clock [all_clocks]
        set allowed [expr {$slew <= $slew_limit && [setup_worst] >= $::setup_floor && [hold_worst] >= $::hold_floor}]
        unset_timing_derate
        list [{*}$measure] $allowed
    }} $pins $slew_limit $measure]]
    if {$held} {
        set_dont_touch $cell
    }
    return $kept
}

# the cells that clock one pin alone, from the pin up to the first driver with other loads
proc pin_chain {pin} {
    set cells {}
    set net [get_nets -of_objects $pin]
    while {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]] == 1} {
        set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
        if {[llength $driver] != 1 || ![llength [flavours [get_property [$driver instance] ref_name]]]} break
        lappend cells [$driver instance]
        set net [get_nets -of_objects [get_pins -of_objects [$driver instance] -filter "direction == input"]]
    }
    return $cells
}

set setup_floor [expr {min([setup_worst], $eco_setup_margin)}]
set hold_floor [expr {min([hold_worst], $hold_margin_routed)}]
unset_timing_derate

# tile clock pins, each nearest to the latest without passing it
set latest [tcl::mathfunc::max {*}[lmap pin $tile_clock_pins { pin_late $pin }]]
set pins_moved {}
foreach pin $tile_clock_pins {
    foreach cell [pin_chain $pin] {
        set original [get_property $cell ref_name]
        lassign [clock_flavour $cell [list $pin] $tile_pin_slew_target [list apply {{pin latest} {
            set late [pin_late $pin]
            expr {$late > $latest + 0.5 ? 1e9 : $latest - $late}
        }} $pin $latest]] distance master
        if {$master ne $original} {
            incr flavour_changed
            lappend pins_moved [format "%s %s (pin %.1f ps before the latest)" [get_full_name $cell] $master $distance]
        }
    }
}
report_line $report "$design eco: [llength $pins_moved] cells before the tile clock pins given another flavour: [join $pins_moved {, }]"

# the strip's clock leaves against the tiles' flops as the pins now give them
balance_target
set leaves_moved {}
dict for {name pins} [strip_leaves] {
    if {[outside_window $pins] == 0.0} continue
    set cell [get_cells $name]
    set original [get_property $cell ref_name]
    if {![llength [flavours $original]]} continue
    lassign [clock_flavour $cell $pins $clock_slew_target [list outside_window $pins]] outside master
    if {$master ne $original} {
        incr flavour_changed
        lappend leaves_moved [format "%s %s (%.1f ps outside)" $name $master $outside]
    }
}
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
report_line $report "$design eco: [llength $leaves_moved] clock leaves given another flavour: [join $leaves_moved {, }]"

# data paths under the setup margin
set faster {}
set tried [dict create]
foreach path [find_timing_paths -path_delay max -corner slow -group_path_count 500 -endpoint_path_count 1 \
        -slack_max $eco_setup_margin] {
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] ne "output" || [sta::is_clock $pin]} continue
        set cell [get_cells -quiet -of_objects $pin]
        # an output port's pin names the top level, which is no cell of the layout
        if {$cell eq "" || [sta::sta_to_db_inst $cell] eq "NULL"} continue
        if {[dict exists $tried [get_full_name $cell]] || [kept $cell]} continue
        dict set tried [get_full_name $cell] 1
        set original [get_property $cell ref_name]
        set candidates [faster_flavours $original]
        if {![llength $candidates]} continue
        set master [lindex [best_master $cell $candidates [list apply {{pin setup_margin hold_margin} {
            list [expr {max(0.0, $setup_margin - [through_slack $pin max slow])}] \
                [expr {min([through_slack $pin min fast], [through_slack $pin min slow]) >= $hold_margin}]
        }} $pin $eco_setup_margin $flavour_hold_margin]] 1]
        if {$master ne $original} {
            incr flavour_changed
            lappend faster "[get_full_name $cell] $master"
        }
    }
}
report_line $report "$design eco: [llength $faster] cells on paths under the setup margin given a faster flavour: [join $faster {, }]"
