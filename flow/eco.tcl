source [file join [file dirname [info script]] common.tcl]
source $flow_dir/eco_procs.tcl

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

# Clock loads that see more slew than the target on the extracted wires get a buffer of their own, halfway
# between their driver and their centre, so that each half of the long wire has a driver.
proc find_slow_clock_loads {} {
    global clock_slew_target
    set slow_clock_loads [dict create]
    if {![info exists clock_slew_target]} {
        return $slow_clock_loads
    }
    foreach pin [get_pins -hierarchical *] {
        if {![sta::is_clock $pin] || [get_property $pin direction] ne "input" || [get_property $pin slew_max] <= $clock_slew_target} continue
        set net [get_nets -of_objects $pin]
        if {[llength [get_pins -quiet -of_objects $net -filter "direction == output"]] != 1} continue
        # the pre-placed clock distribution keeps its cells and wires, and the clock check judges its slew
        if {[[sta::sta_to_db_net $net] isDoNotTouch] || [[sta::sta_to_db_inst [$pin instance]] isDoNotTouch]} continue
        dict lappend slow_clock_loads [get_full_name $net] [get_full_name $pin]
    }
    return $slow_clock_loads
}

proc buffer_slow_clock_loads {slow_clock_loads} {
    global clock_buffers
    dict for {net_name loads} $slow_clock_loads {
        set driver [get_pins -of_objects [get_nets $net_name] -filter "direction == output"]
        set driver_box [[[ord::get_db_block] findITerm [get_full_name $driver]] getBBox]
        set x [expr {([$driver_box xMin] + [$driver_box xMax]) / 2.0}]
        set y [expr {([$driver_box yMin] + [$driver_box yMax]) / 2.0}]
        set load_x 0.0
        set load_y 0.0
        foreach load $loads {
            set box [[[ord::get_db_block] findITerm $load] getBBox]
            set load_x [expr {$load_x + ([$box xMin] + [$box xMax]) / 2.0 / [llength $loads]}]
            set load_y [expr {$load_y + ([$box yMin] + [$box yMax]) / 2.0 / [llength $loads]}]
        }
        insert_buffer -buffer_cell [lindex $clock_buffers end] -load_pins [get_pins $loads] \
            -location [list [ord::dbu_to_microns [expr {round(($x + $load_x) / 2)}]] [ord::dbu_to_microns [expr {round(($y + $load_y) / 2)}]]] \
            -buffer_name clock_slew_buffer -net_name clock_slew
    }
}

extract_corners $out_dir/8_eco.spef

# The row's clock below its pre-placed distribution was balanced on placement's estimate. It is trimmed here on
# the extracted wires, routed and extracted again, three times, since a new buffer's wires are only known once
# routed.
if {[info exists clock_structure_buffer]} {
    for {set round 1} {$round <= 3} {incr round} {
        set trim_state [layout_state]
        global_route -start_incremental
        set trim_stage "ECO, round $round"
        set trim_loads [find_slow_clock_loads]
        buffer_slow_clock_loads $trim_loads
        if {[dict size $trim_loads]} {
            report_line $report "$design eco: clock buffers put in for slew before trim round $round on [join [dict keys $trim_loads] {, }]"
        }
        source $flow_dir/clock_trim.tcl
        route_changes $trim_state
        extract_corners $out_dir/8_eco.spef
    }
}
set before [eco_figures before]

proc hold_worst {} {
    expr {min([worst_slack -min -corner fast], [worst_slack -min -corner slow])}
}

# The AXI clock gate's delay buffers after the tree were chosen on placement's wire estimate. A buffer whose
# delay the extracted enable slack can spare above the margin goes again, which brings the AXI registers back
# towards the rest of the tree; each is taken at the largest delay that one gives there.
set spare_gate_delays {}
if {[info exists axi_gate_pattern] && ![info exists clock_structure_buffer]} {
    set enable_slack [get_property [find_timing_paths -to [get_pins $axi_gate_pattern/ENA] -path_delay max] slack]
    foreach name [lsort -decreasing [lmap inst [get_cells axi_gate_delay_*] { get_full_name $inst }]] {
        if {$enable_slack - $gate_delay_largest < $gate_delay_margin} break
        set enable_slack [expr {$enable_slack - $gate_delay_largest}]
        lappend spare_gate_delays $name
    }
}

# Tile clock pins are balanced again on the extracted wires. The global route stage chose its delay buffers on its
# own estimate, which spreads the pins wider than the routed tree does, so a buffer whose tile now ends more than half
# the tolerance after the latest tile without one goes again.
set spare_tile_delays {}
if {[info exists tile_clock_tolerance]} {
    set plain {}
    set delayed {}
    foreach tile [tile_clock_arrivals] {
        lassign $tile pin late
        set driver [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]]
        if {[string match tile_clock_delay_* [get_full_name $driver]]} {
            lappend delayed [list [get_full_name $driver] $late]
        } else {
            lappend plain $late
        }
    }
    if {[llength $plain]} {
        set latest_plain [tcl::mathfunc::max {*}$plain]
        foreach tile $delayed {
            lassign $tile name late
            if {$late > $latest_plain + $tile_clock_tolerance / 2.0} { lappend spare_tile_delays $name }
        }
    }
}

# below a pre-placed distribution the trim rounds have put these in already, each before its trim
set slow_clock_loads [expr {[info exists clock_structure_buffer] ? [dict create] : [find_slow_clock_loads]}]

# A clean layout is passed on as routed, byte for byte, so that its DEF and GDS do not change. A row with a
# pre-placed clock distribution always has its clock trimmed on the extracted wires first.
set limits [expr {[dict get $before slew] + [dict get $before capacitance] + [dict get $before fanout]}]
if {$limits == 0 && [dict get $before setup] >= $eco_setup_margin && [hold_worst] >= $hold_margin_routed
        && ![info exists clock_structure_buffer]
        && ![llength $spare_gate_delays] && ![llength $spare_tile_delays] && ![dict size $slow_clock_loads]} {
    # the copies take the time of now, which make compares with the stage's stamp
    foreach suffix {odb def} {
        file copy -force $out_dir/7_route.$suffix $out_dir/8_eco.$suffix
        file mtime $out_dir/8_eco.$suffix [clock seconds]
    }
    report_line $report "$design eco: nothing to repair, the routed database is kept"
    exit
}

set state [layout_state]

# Each repair runs only where its own figure misses, because hold repair also pads endpoints that meet the
# margin narrowly. That costs setup and reroutes nets that need no change.
run_hook pre_global_route
global_route -start_incremental
if {[llength $spare_gate_delays]} {
    remove_buffers $spare_gate_delays
    report_line $report "$design eco: AXI clock gate delay buffers taken out: $spare_gate_delays"
}
if {[llength $spare_tile_delays]} {
    remove_buffers $spare_tile_delays
    report_line $report "$design eco: tile clock delay buffers taken out: $spare_tile_delays"
}
buffer_slow_clock_loads $slow_clock_loads
if {[dict size $slow_clock_loads]} {
    report_line $report "$design eco: clock buffers put in for slew on [join [dict keys $slow_clock_loads] {, }]"
}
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

# A hold or input buffer on a path that misses setup takes a faster cell where every path through it keeps the
# hold margin at both corners: hold padding costs about three times its fast-corner delay at the slow corner.
# One at a time, each judged on the timing that the last one left.
set recovered [dict create]
set recovery_paths [expr {[info exists hold_recovery_masters] ? [find_timing_paths -path_delay max -corner slow \
    -group_path_count 200 -endpoint_path_count 1 -slack_max 0] : {}}]
foreach path $recovery_paths {
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] ne "output"} continue
        set cell [get_cells -quiet -of_objects $pin]
        if {$cell eq "" || ![regexp {^(hold|input)\d+$} [get_full_name $cell]] || [dict exists $recovered [get_full_name $cell]]} continue
        set original [get_property $cell ref_name]
        # the least cost is the best setup through the buffer
        set master [lindex [best_master $cell $hold_recovery_masters [list apply {{pin margin} {
            list [expr {-[through_slack $pin max slow]}] \
                [expr {min([through_slack $pin min fast], [through_slack $pin min slow]) >= $margin}]
        }} $pin $hold_recovery_margin]] 1]
        if {$master ne $original} {
            dict set recovered [get_full_name $cell] $master
        }
    }
}
if {[dict size $recovered]} {
    set given [lmap {name master} $recovered { string cat $name " " $master }]
    report_line $report "$design eco: [llength $given] hold and input buffers on paths that miss setup given faster cells: [join $given {, }]"
}

lassign [legalize_and_route $state] counts rerouted markers

save_stage 8_eco

extract_corners $out_dir/8_eco.spef

# The crosstalk estimate doubles the coupling between two nets whose switching windows overlap, for setup at the
# slow corner. Setup is repaired once more on the extracted wires with every coupling counted twice there, which
# bounds the estimate's doubling from above, and the repaired cells are routed and extracted again. Hold stays on
# the plain extraction.
if {[info exists crosstalk_setup_repair] && $crosstalk_setup_repair} {
    read_spef -corner slow -max -coupling_reduction_factor 2.0 $out_dir/8_eco.spef
    set coupled_before [worst_slack -max -corner slow]
    set coupled_state [layout_state]
    run_hook pre_global_route
    global_route -start_incremental
    run_hook pre_repair
    # The registers keep their cells, so that the nets of the scan enable, which the repair sees held by case
    # analysis, are not routed again: on layout run 36 a rerouted enable net behind a BUFx2 of the kept enable tree
    # grew from 78.1 to 93.4 um and left 21 enable pins at up to 329.7 ps of slew against 320 ps.
    set registers_held {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isSequential] && ![$inst isDoNotTouch]} {
            $inst setDoNotTouch 1
            lappend registers_held $inst
        }
    }
    repair_timing -setup -setup_margin 0 -max_utilization $max_utilization
    foreach inst $registers_held {
        $inst setDoNotTouch 0
    }
    set coupled_after [worst_slack -max -corner slow]
    if {[hold_worst] < $hold_margin_routed} {
        repair_timing -hold -hold_margin $hold_margin_routed -max_utilization $max_utilization
    }
    lassign [legalize_and_route $coupled_state] coupled_counts coupled_rerouted coupled_markers
    save_stage 8_eco
    extract_corners $out_dir/8_eco.spef
    read_spef -corner slow -max -coupling_reduction_factor 2.0 $out_dir/8_eco.spef
    set coupled_routed [worst_slack -max -corner slow]
    read_spef -corner slow $out_dir/8_eco.spef
    report_line $report [format "%s eco: setup with every coupling twice %.1f ps, %.1f ps after its repair, %.1f ps routed; cells %d added, %d resized; %d nets rerouted; %d router markers" \
        $design $coupled_before $coupled_after $coupled_routed [dict get $coupled_counts added] [dict get $coupled_counts resized] \
        [llength [lsort -unique $coupled_rerouted]] $coupled_markers]
    set markers [expr {$markers + $coupled_markers}]
}
# threshold flavours on the final extraction, which they leave as it is
if {[info exists flavour_hold_margin]} {
    source $flow_dir/flavour_trim.tcl
    if {$flavour_changed} {
        save_stage 8_eco
    }
}
eco_figures after
report_line $report [format "%s eco: cells %d added, %d resized, %d moved, %d removed; %d nets rerouted; %d router markers" \
    $design [dict get $counts added] [dict get $counts resized] [dict get $counts moved] [dict get $counts removed] \
    [llength [lsort -unique $rerouted]] $markers]
