source [file join [file dirname [info script]] common.tcl]
source $flow_dir/eco_common.tcl

set report $out_dir/eco.rpt
file delete $report $out_dir/eco.drc.rpt
# the constraints are read once, with port budgets on the built tree's mean arrival
set ::clock_tree_built 1
load_stage 7_route {slow fast}
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers

# Setup is read at the slow corner and hold at the fast one, with the slow corner's hold beside it. Endpoints
# under the margin count each endpoint's worse corner.
proc eco_figures {label} {
    global design report eco_setup_margin
    set under 0
    foreach pin [sta::endpoints] {
        set slack [get_property $pin slack_max]
        if {[string is double -strict $slack] && $slack < $eco_setup_margin} {
            incr under
        }
    }
    set figures [dict create \
        setup [worst_slack -max -corner slow] setup_total [total_negative_slack -max -corner slow] under $under \
        hold [worst_slack -min -corner fast] hold_total [total_negative_slack -min -corner fast] \
        hold_slow [worst_slack -min -corner slow] \
        slew [sta::max_slew_violation_count] capacitance [sta::max_capacitance_violation_count] \
        fanout [sta::max_fanout_violation_count]]
    report_line $report [format "%s %-6s setup %.1f ps, TNS %.1f ps (slow), %d endpoints under %.1f ps; hold %.1f ps, TNS %.1f ps (fast), %.1f ps (slow); slew %d, cap %d, fanout %d" \
        $design $label [dict get $figures setup] [dict get $figures setup_total] $under $eco_setup_margin \
        [dict get $figures hold] [dict get $figures hold_total] [dict get $figures hold_slow] \
        [dict get $figures slew] [dict get $figures capacitance] [dict get $figures fanout]]
    return $figures
}

extract_corners $out_dir/8_eco.spef
set before [eco_figures before]

proc hold_worst {} {
    expr {min([worst_slack -min -corner fast], [worst_slack -min -corner slow])}
}

# A clean layout is passed on as routed, byte for byte, so that its DEF and GDS do not change.
set limits [expr {[dict get $before slew] + [dict get $before capacitance] + [dict get $before fanout]}]
if {$limits == 0 && [dict get $before setup] >= $eco_setup_margin && [hold_worst] >= $hold_margin_routed} {
    # the copies take the time of now, which make compares with the stage's stamp
    foreach suffix {odb def} {
        file copy -force $out_dir/7_route.$suffix $out_dir/8_eco.$suffix
        file mtime $out_dir/8_eco.$suffix [clock seconds]
    }
    report_line $report "$design eco: nothing to repair, the routed database is kept"
    exit
}

set block [ord::get_db_block]
set state [layout_state]
set cells_before [dict get $state cells]

# Each repair runs only where its own figure misses, because hold repair also pads endpoints that meet the
# margin narrowly. That costs setup and reroutes nets that need no change.
run_hook pre_global_route
global_route -start_incremental
run_hook pre_repair
if {$limits > 0} {
    repair_design -max_utilization $max_utilization
}
if {[worst_slack -max -corner slow] < $eco_setup_margin} {
    repair_timing -setup -setup_margin $eco_setup_margin -max_utilization $max_utilization
}
if {[hold_worst] < $hold_margin_routed} {
    repair_timing -hold -hold_margin $hold_margin_routed -max_utilization $max_utilization
}

# only new and resized cells are legalized; the others are held where they were routed
set held {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $cells_before $name]
            && [dict get $cells_before $name] eq [cell_state $inst]} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
}
detailed_placement
foreach inst $held {
    $inst setPlacementStatus PLACED
}
check_placement

set change [changed_cells $state]
set counts [dict get $change counts]
clear_touched_wires $state [dict get $change changed]
global_route -end_incremental -congestion_report_file $out_dir/eco.congestion.rpt
set rerouted [rerouted_nets $state]
lassign [route_touched_nets $out_dir/eco.drc.rpt] retried markers
lappend rerouted {*}$retried

save_stage 8_eco

extract_corners $out_dir/8_eco.spef
eco_figures after
report_line $report [format "%s eco: cells %d added, %d resized, %d moved, %d removed; %d nets rerouted; %d router markers" \
    $design [dict get $counts added] [dict get $counts resized] [dict get $counts moved] [dict get $counts removed] \
    [llength [lsort -unique $rerouted]] $markers]
