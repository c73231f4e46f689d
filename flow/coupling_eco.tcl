source [file join [file dirname [info script]] common.tcl]
source $flow_dir/eco_procs.tcl
source $flow_dir/report.tcl

# Threshold flavours against the crosstalk estimate (make check-crosstalk) on the routed and changed row. The
# estimate doubles the coupling between two nets whose switching windows overlap for setup at the slow corner and
# drops it for hold at the fast one. Here the slow corner's setup reads the extraction with every coupling counted
# twice, which bounds that doubling from above, and the fast corner's hold reads it with none; the slow corner's
# hold stays on the plain extraction. A cell of another flavour has the same footprint and pins, so no cell moves,
# no wire changes and the extraction stands. One cell at a time, each judged on the timing that the last one left;
# registers, clock cells and cells kept from repairs keep theirs.
# - Setup: a combinational cell on a path under coupling_setup_target takes the faster flavour that brings the
#   paths through it nearest to the target, the slower of two that reach it, where every path through it keeps
#   coupling_hold_margin at the fast corner without coupling and flavour_hold_margin at the slow corner.
# - Hold: a combinational cell on a path under coupling_hold_target at the fast corner without coupling takes the
#   slower flavour that brings the paths through it nearest to the target, where every path through it keeps
#   coupling_hold_setup_floor of setup at the slow corner on the plain extraction.

set report $out_dir/coupling.rpt
file delete $report
# the constraints are read once, with port budgets on the built tree's mean arrival
set ::clock_tree_built 1
load_stage 9_function {slow fast}
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers

set spef $out_dir/9_function.spef

proc coupled_views {} {
    global spef
    read_spef -corner slow $spef
    read_spef -corner fast $spef
    read_spef -corner slow -max -coupling_reduction_factor 2.0 $spef
    read_spef -corner fast -min -coupling_reduction_factor 0.0 $spef
}

proc hold_views {} {
    global spef
    read_spef -corner slow $spef
    read_spef -corner fast $spef
    read_spef -corner fast -min -coupling_reduction_factor 0.0 $spef
}

proc plain_views {} {
    global spef
    foreach corner {slow fast} {
        read_spef -corner $corner $spef
    }
}

# nets of the clock network by the timer, whose names the coupling reader looks for in the parasitics
proc write_clock_nets {file} {
    set channel [open $file w]
    set count 0
    foreach net [get_nets *] {
        set pins [get_pins -quiet -of_objects $net]
        if {[llength $pins] && [sta::is_clock [lindex $pins 0]]} {
            puts $channel [get_full_name $net]
            incr count
        }
    }
    close $channel
    return $count
}

proc flavour_counts {} {
    set flavours [dict create R 0 L 0 SL 0]
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> flavour]
                && [[$inst getMaster] getType] ni {CORE_WELLTAP CORE_SPACER}} {
            dict incr flavours $flavour
        }
    }
    return $flavours
}

proc timing_line {label} {
    global design report
    report_line $report [format "%s %-7s setup %.1f ps (slow), hold %.1f ps (fast), %.1f ps (slow)" $design $label \
        [worst_slack -max -corner slow] [worst_slack -min -corner fast] [worst_slack -min -corner slow]]
}

proc coupled_line {label} {
    global design report
    report_line $report [format "%s %-7s with every coupling twice setup %.1f ps, TNS %.1f ps (slow); without coupling hold %.1f ps, TNS %.1f ps (fast); hold %.1f ps (slow)" \
        $design $label [worst_slack -max -corner slow] [total_negative_slack -max -corner slow] \
        [worst_slack -min -corner fast] [total_negative_slack -min -corner fast] [worst_slack -min -corner slow]]
}

# a master's other flavours in one direction, the nearest first; the library's names end in the flavour
proc flavour_steps {direction master} {
    if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $master -> stem flavour]} {
        return {}
    }
    set all [lmap name {R L SL} { string cat $stem $name }]
    set at [lsearch $all $master]
    expr {$direction eq "faster" ? [lrange $all [expr {$at + 1}] end] : [lreverse [lrange $all 0 [expr {$at - 1}]]]}
}

proc kept {cell} {
    set inst [sta::sta_to_db_inst $cell]
    expr {$inst eq "NULL" || [$inst isDoNotTouch] || [[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]}
}

# Each combinational cell on the paths, once, tries its flavours in the direction; best_master keeps the one of least
# cost that the cost command, called with the cell's output pin, allows. Returns the cells changed with their masters.
proc flavour_paths {paths direction cost_command} {
    set changed {}
    set tried [dict create]
    foreach path $paths {
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            if {[get_property $pin direction] ne "output" || [sta::is_clock $pin]} continue
            set cell [get_cells -quiet -of_objects $pin]
            # an output port's pin names the top level, which is no cell of the layout
            if {$cell eq "" || [dict exists $tried [get_full_name $cell]] || [kept $cell]} continue
            dict set tried [get_full_name $cell] 1
            set original [get_property $cell ref_name]
            set candidates [flavour_steps $direction $original]
            if {![llength $candidates]} continue
            set master [lindex [best_master $cell $candidates [list {*}$cost_command $pin]] 1]
            if {$master ne $original} {
                lappend changed "[get_full_name $cell] $master"
            }
        }
    }
    return $changed
}

plain_views
timing_line before
coupled_views
coupled_line before

# The signal nets that couple onto clock nets by more than on the routed base, reported: their coupling delays the
# clocks behind them, which moves the launch of the descriptor bus and the clock arrivals from which the port
# budgets count. Routing them again under double spacing (run record Crosstalk estimate of release 1.7) pushed
# other nets beside the clocks in each round and moved the budgets' reference register elsewhere, so they keep
# their wires.
if {[write_clock_nets $out_dir/coupling.clocks] == 0} {
    error "coupling: the timer finds no clock net"
}
report_line $report "$design coupling: [exec python3 $flow_dir/clock_coupling.py --before $out_dir/8_eco.spef \
    --after $spef --clocks $out_dir/coupling.clocks --threshold $clock_coupling_threshold --output $out_dir/coupling.nets]"

set faster [flavour_paths [find_timing_paths -path_delay max -corner slow -group_path_count $coupling_setup_paths \
        -endpoint_path_count 1 -slack_max $coupling_setup_target] faster [list apply {{target fast_margin slow_margin pin} {
    list [expr {max(0.0, $target - [through_slack $pin max slow])}] \
        [expr {[through_slack $pin min fast] >= $fast_margin && [through_slack $pin min slow] >= $slow_margin}]
}} $coupling_setup_target $coupling_hold_margin $flavour_hold_margin]]
report_line $report "$design coupling: [llength $faster] cells on paths under $coupling_setup_target ps with every coupling twice given a faster flavour: [join $faster {, }]"

# hold, on the plain extraction but for the fast corner's hold
hold_views
set slower [flavour_paths [find_timing_paths -path_delay min -corner fast -group_path_count $coupling_hold_paths \
        -endpoint_path_count 1 -slack_max $coupling_hold_target] slower [list apply {{target floor pin} {
    list [expr {max(0.0, $target - [through_slack $pin min fast])}] [expr {[through_slack $pin max slow] >= $floor}]
}} $coupling_hold_target $coupling_hold_setup_floor]]
report_line $report "$design coupling: [llength $slower] cells on paths under $coupling_hold_target ps of hold without coupling given a slower flavour: [join $slower {, }]"
report_line $report "$design coupling: flavours R, L, SL of the standard cells: [dict values [flavour_counts]]"
coupled_views
coupled_line after
plain_views
timing_line after

save_stage 10_coupling
report_stage coupling 0
