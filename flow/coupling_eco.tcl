source [file join [file dirname [info script]] common.tcl]
source $flow_dir/eco_procs.tcl
source $flow_dir/report.tcl

set report $out_dir/coupling.rpt
file delete $report
# the constraints are read once, with port budgets on the built tree's mean arrival
set ::clock_tree_built 1
load_stage 9_function {slow fast}
set_propagated_clock [all_clocks]
set spef $out_dir/9_function.spef

# The factors apply to the slow corner's late side, which its setup paths and its hold checks' capture clocks
# read, and to the fast corner's early side; the other sides keep the plain extraction.
proc read_view {slow_late fast_early} {
    global spef
    foreach corner {slow fast} {
        read_spef -corner $corner $spef
    }
    read_spef -corner slow -max -coupling_reduction_factor $slow_late $spef
    read_spef -corner fast -min -coupling_reduction_factor $fast_early $spef
}

proc timing_line {label} {
    global design report
    report_line $report [format "%s %-7s setup %.1f ps (slow), hold %.1f ps (fast), %.1f ps (slow)" $design $label \
        [worst_slack -max -corner slow] [worst_slack -min -corner fast] [worst_slack -min -corner slow]]
}

proc coupled_line {label} {
    global design report
    report_line $report [format "%s %-7s with every coupling twice setup %.1f ps, TNS %.1f ps, hold %.1f ps (slow); without coupling hold %.1f ps, TNS %.1f ps (fast)" \
        $design $label [worst_slack -max -corner slow] [total_negative_slack -max -corner slow] \
        [worst_slack -min -corner slow] [worst_slack -min -corner fast] [total_negative_slack -min -corner fast]]
}

# a master's other flavours in one direction, the nearest first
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

# Each combinational cell on the paths, once, tries its flavours in the direction, one cell at a time on the timing
# that the last one left. best_master keeps the one of least cost that the cost command, called with the cell's
# output pin, allows. Only the paths through that pin are judged, not the driver's other loads.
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

read_view 1.0 1.0
timing_line before
read_view 2.0 0.0
coupled_line before

# Signal nets that couple onto clock nets more than on the routed base, reported. Routing them again under double
# spacing pushed other nets beside the clocks in every round (run record Crosstalk estimate of release 1.7).
set channel [open $out_dir/coupling.clocks w]
foreach net [get_nets *] {
    set pins [get_pins -quiet -of_objects $net]
    if {[llength $pins] && [sta::is_clock [lindex $pins 0]]} {
        puts $channel [get_full_name $net]
    }
}
close $channel
if {[file size $out_dir/coupling.clocks] == 0} {
    error "coupling: the timer finds no clock net"
}
foreach line [split [exec -ignorestderr python3 $flow_dir/clock_coupling.py --before $out_dir/8_eco.spef --after $spef \
        --clocks $out_dir/coupling.clocks --threshold $clock_coupling_threshold --output $out_dir/coupling.nets] "\n"] {
    report_line $report "$design coupling: $line"
}

# Faster flavours against setup with every coupling counted twice at the slow corner, clock nets' too, which stands
# in on the row's own extraction for the estimate's doubling between nets whose windows overlap. The hold guards
# read the fast corner without coupling.
set faster [flavour_paths [find_timing_paths -path_delay max -corner slow -group_path_count $coupling_setup_paths \
        -endpoint_path_count 1 -slack_max $coupling_setup_target] faster [list apply {{target fast_margin slow_margin pin} {
    list [expr {max(0.0, $target - [through_slack $pin max slow])}] \
        [expr {[through_slack $pin min fast] >= $fast_margin && [through_slack $pin min slow] >= $slow_margin}]
}} $coupling_setup_target $coupling_hold_margin $flavour_hold_margin]]
report_line $report "$design coupling: [llength $faster] cells on paths under $coupling_setup_target ps with every coupling twice given a faster flavour: [join $faster {, }]"

# Slower flavours against hold without coupling at the fast corner, the setup floor on the slow corner's plain
# extraction. The doubled coupling's setup is not guarded here.
read_view 1.0 0.0
set slower [flavour_paths [find_timing_paths -path_delay min -corner fast -group_path_count $coupling_hold_paths \
        -endpoint_path_count 1 -slack_max $coupling_hold_target] slower [list apply {{target floor pin} {
    list [expr {max(0.0, $target - [through_slack $pin min fast])}] [expr {[through_slack $pin max slow] >= $floor}]
}} $coupling_hold_target $coupling_hold_setup_floor]]
report_line $report "$design coupling: [llength $slower] cells on paths under $coupling_hold_target ps of hold without coupling given a slower flavour: [join $slower {, }]"

set flavours [dict create R 0 L 0 SL 0]
foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> flavour]
            && [[$inst getMaster] getType] ni {CORE_WELLTAP CORE_SPACER}} {
        dict incr flavours $flavour
    }
}
report_line $report "$design coupling: flavours R, L, SL of the standard cells: [dict values $flavours]"
read_view 2.0 0.0
coupled_line after
read_view 1.0 1.0
timing_line after

save_stage 10_coupling
report_stage coupling 0
