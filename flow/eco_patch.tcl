source [file join [file dirname [info script]] common.tcl]
source $flow_dir/scan.tcl
source $flow_dir/eco_common.tcl

set report $out_dir/eco_patch.rpt
file delete $report $out_dir/eco_patch.drc.rpt
set ::clock_tree_built 1
read_libraries {slow fast}
read_db $::env(START_DB)
read_sdc $::env(SDC)
source $platform/setRC.tcl
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach corner {slow fast} {
    read_spef -corner $corner $::env(START_SPEF)
}

source $::env(PATCH)
set block [ord::get_db_block]
set db [ord::get_db]

# start slack of every endpoint, from the start database's own parasitics
proc endpoint_slacks {} {
    set slacks [dict create]
    foreach pin [sta::endpoints] {
        dict set slacks [get_full_name $pin] [list [get_property $pin slack_max] [get_property $pin slack_min]]
    }
    return $slacks
}
proc timing_line {label} {
    global design report
    report_line $report [format "%s %-6s setup %.1f ps (slow), hold %.1f ps (fast), %.1f ps (slow); slew %d, cap %d, fanout %d" \
        $design $label [worst_slack -max -corner slow] [worst_slack -min -corner fast] [worst_slack -min -corner slow] \
        [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]]
}
set start_slacks [endpoint_slacks]
timing_line start

set state [layout_state]
set cells_before [dict get $state cells]
set pins_before [dict get $state pins]

# The database keeps the netlist's escaped brackets in a name; a bare bracket reads as a bus bit in DEF.
proc database_name {name} {
    string map {[ \\[ ] \\]} $name
}
proc lookup_inst {name} {
    set inst [[ord::get_db_block] findInst [database_name $name]]
    if {$inst eq "NULL"} {
        set inst [[ord::get_db_block] findInst $name]
    }
    return $inst
}
proc find_inst {name} {
    set inst [lookup_inst $name]
    if {$inst eq "NULL"} {
        error "eco: the routed row has no instance $name"
    }
    return $inst
}
proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}
proc driver_of {net} {
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
            return $term
        }
    }
    return "NULL"
}
proc is_buffer {inst} {
    string match BUF* [[$inst getMaster] getName]
}
proc input_nets {inst} {
    set nets {}
    foreach term [$inst getITerms] {
        if {[$term isInputSignal] && [$term getNet] ne "NULL"} {
            lappend nets [$term getNet]
        }
    }
    return $nets
}
proc output_nets {inst} {
    set nets {}
    foreach term [$inst getITerms] {
        if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
            lappend nets [$term getNet]
        }
    }
    return $nets
}
proc has_loads {net} {
    if {[$net getBTermCount] > 0} {
        return 1
    }
    foreach term [$net getITerms] {
        if {[$term isInputSignal]} {
            return 1
        }
    }
    return 0
}

# The nets that carry one signal through the start's buffers, each with its depth in buffers. A new load
# takes the copy nearest to it, and each buffer counts as 20 um of wire, because a deep copy can sit behind
# a string of hold buffers.
proc signal_copies {net} {
    set copies {}
    set queue [list [list $net 0]]
    while {[llength $queue]} {
        lassign [lindex $queue 0] net depth
        set queue [lrange $queue 1 end]
        lappend copies [list $net $depth]
        foreach term [$net getITerms] {
            if {![$term isInputSignal]} continue
            set inst [$term getInst]
            if {![is_buffer $inst]} continue
            foreach output [output_nets $inst] {
                lappend queue [list $output [expr {$depth + 1}]]
            }
        }
    }
    return $copies
}
proc nearest_copy {copies x y} {
    set best ""
    set buffer_cost [ord::microns_to_dbu 20]
    foreach copy $copies {
        lassign $copy net depth
        set driver [driver_of $net]
        set cost [expr {$depth * $buffer_cost}]
        if {$driver ne "NULL"} {
            lassign [centre [$driver getInst]] cx cy
            set cost [expr {$cost + abs($cx - $x) + abs($cy - $y)}]
        }
        if {$best eq "" || $cost < $best_cost} {
            set best $net
            set best_cost $cost
        }
    }
    return $best
}

# The incremental global route starts ahead of every edit: a net whose pins change before it keeps its old
# guides, and the router then leaves the new pins open.
global_route -start_incremental

# new registers: the scan twin of the synthesized flop, on the clock and scan enable nets of the twin
set swap [scan_swap_map]
set new_registers {}
set anchors [dict create]
foreach register [dict get $patch registers] {
    set name [dict get $register name]
    set twin [find_inst [dict get $register twin]]
    set master [$db findMaster [dict get $swap [dict get $register cell]]]
    set inst [odb::dbInst_create $block $master [database_name $name]]
    foreach pin {CLK SE} {
        [$inst findITerm $pin] connect [[$twin findITerm $pin] getNet]
    }
    lassign [$twin getLocation] x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    lappend new_registers $inst
    dict set anchors $name [$twin getName]
}

# nets of the patch: the cone's own nets are new, a leaf maps to a start net near its loads
set cell_positions [dict create]
foreach cell [dict get $patch cells] {
    set points {}
    foreach anchor [dict get $cell anchors] {
        if {[dict exists $anchors $anchor]} {
            set anchor [dict get $anchors $anchor]
        }
        lappend points [centre [find_inst $anchor]]
    }
    set x [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]] / [llength $points]}]
    set y [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / [llength $points]}]
    dict set cell_positions [dict get $cell name] [list $x $y]
}
set leaf_loads [dict create]
foreach cell [dict get $patch cells] {
    dict for {pin net} [dict get $cell pins] {
        if {[dict exists $patch leaves $net]} {
            dict lappend leaf_loads $net [dict get $cell_positions [dict get $cell name]]
        }
    }
}
foreach register [dict get $patch registers] {
    set net [dict get $register pins D]
    if {[dict exists $patch leaves $net]} {
        dict lappend leaf_loads $net [centre [lookup_inst [dict get $register name]]]
    }
}

set nets [dict create]
dict for {name leaf} [dict get $patch leaves] {
    switch [dict get $leaf kind] {
        register {
            set inst [find_inst [dict get $leaf instance]]
            set root [[$inst findITerm [dict get $leaf pin]] getNet]
            if {$root eq "NULL"} {
                set root [odb::dbNet_create $block [database_name "eco_[dict get $leaf instance]_[dict get $leaf pin]"]]
                [$inst findITerm [dict get $leaf pin]] connect $root
            }
        }
        macro {
            set root [[[find_inst [dict get $leaf instance]] findITerm [dict get $leaf pin]] getNet]
        }
        port {
            set root [[$block findBTerm [dict get $leaf name]] getNet]
        }
        output {
            # back through the port's buffers to the net that the design's own logic drives
            set root [[$block findBTerm [dict get $leaf name]] getNet]
            set driver [driver_of $root]
            while {$driver ne "NULL" && [is_buffer [$driver getInst]]} {
                set root [lindex [input_nets [$driver getInst]] 0]
                set driver [driver_of $root]
            }
        }
        default {
            error "eco: leaf $name is [dict get $leaf kind]"
        }
    }
    if {$root eq "NULL"} {
        error "eco: leaf $name has no net in the routed row"
    }
    set copy $root
    if {[dict exists $leaf_loads $name] && !([dict exists $leaf new] && [dict get $leaf new])} {
        set points [dict get $leaf_loads $name]
        set x [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]] / [llength $points]}]
        set y [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / [llength $points]}]
        set copy [nearest_copy [signal_copies $root] $x $y]
    }
    dict set nets $name $copy
}
proc patch_net {name} {
    global nets block
    if {![dict exists $nets $name]} {
        dict set nets $name [odb::dbNet_create $block [database_name "eco_$name"]]
    }
    dict get $nets $name
}

# cells of the changed cones
set new_cells {}
foreach cell [dict get $patch cells] {
    set master [$db findMaster [dict get $cell cell]]
    if {$master eq "NULL"} {
        error "eco: no cell [dict get $cell cell]"
    }
    set inst [odb::dbInst_create $block $master [database_name "eco_[dict get $cell name]"]]
    dict for {pin net} [dict get $cell pins] {
        [$inst findITerm $pin] connect [patch_net $net]
    }
    lassign [dict get $cell_positions [dict get $cell name]] x y
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
    $inst setPlacementStatus PLACED
    lappend new_cells $inst
}
foreach register [dict get $patch registers] {
    set inst [lookup_inst [dict get $register name]]
    dict for {pin net} [dict get $register pins] {
        [$inst findITerm $pin] connect [patch_net $net]
    }
}

# endpoints move to their new cones; what their old cones leave unloaded is swept
set orphans {}
foreach endpoint [dict get $patch endpoints] {
    if {[dict exists $endpoint port]} {
        error "eco: output port [dict get $endpoint port] changes, which this stage does not rebuild"
    }
    set name [expr {[dict exists $endpoint register] ? [dict get $endpoint register] : [dict get $endpoint instance]}]
    set inst [find_inst $name]
    if {[lsearch -exact $new_registers $inst] >= 0} continue
    set term [$inst findITerm [dict get $endpoint pin]]
    if {[$term getNet] ne "NULL"} {
        lappend orphans [[$term getNet] getName]
        $term disconnect
    }
    $term connect [patch_net [dict get $endpoint net]]
}
set removed {}
while {[llength $orphans]} {
    set net [$block findNet [lindex $orphans 0]]
    set orphans [lrange $orphans 1 end]
    if {$net eq "NULL" || [has_loads $net]} continue
    set driver [driver_of $net]
    if {$driver eq "NULL"} continue
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(SDF|ICG)} [$master getName]]} continue
    set outputs [output_nets $inst]
    set live 0
    foreach output $outputs {
        set live [expr {$live || [has_loads $output]}]
    }
    if {$live} continue
    lappend orphans {*}[lmap input [input_nets $inst] { $input getName }]
    lappend removed [$inst getName]
    odb::dbInst_destroy $inst
    foreach output $outputs {
        odb::dbNet_destroy $output
    }
}
report_line $report [format "%s patch: %d cells and %d registers added, %d cells removed" \
    $design [llength $new_cells] [llength $new_registers] [llength $removed]]

# Scan: each new flop joins the end of the nearest row chain that stays within the limit, ahead of the
# last buffer before the chain's output port. Hold and repair buffers on a chain are passed through.
proc through_buffers {net} {
    set driver [driver_of $net]
    while {$driver ne "NULL" && [is_buffer [$driver getInst]]} {
        set net [lindex [input_nets [$driver getInst]] 0]
        set driver [driver_of $net]
    }
    return $driver
}
proc chain_end {index} {
    set net [[[ord::get_db_block] findBTerm "scan_out\[$index\]"] getNet]
    set driver [driver_of $net]
    if {$driver eq "NULL" || ![is_buffer [$driver getInst]]} {
        error "eco: scan_out\[$index\] has no buffer"
    }
    return [$driver getInst]
}
proc chain_length {index} {
    set count 0
    set driver [through_buffers [[[chain_end $index] findITerm A] getNet]]
    while {$driver ne "NULL" && [string match SDF* [[[$driver getInst] getMaster] getName]]} {
        incr count
        set driver [through_buffers [[[$driver getInst] findITerm SI] getNet]]
    }
    return $count
}
foreach flop $new_registers {
    lassign [centre $flop] x y
    set best ""
    for {set chain $scan_first} {$chain < $scan_first + $scan_chains} {incr chain} {
        set length [chain_length $chain]
        if {$length + 1 > $scan_limit} continue
        lassign [centre [[through_buffers [[[chain_end $chain] findITerm A] getNet]] getInst]] ex ey
        set distance [expr {abs($ex - $x) + abs($ey - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $chain
            set best_distance $distance
            set best_length $length
        }
    }
    if {$best eq ""} {
        error "eco: every row chain holds $scan_limit flops"
    }
    set buffer [chain_end $best]
    [$flop findITerm SI] connect [[$buffer findITerm A] getNet]
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect [[$flop findITerm QN] getNet]
    report_line $report [format "%s scan: %s ends chain %d, now %d flops" $design [$flop getName] $best \
        [expr {$best_length + 1}]]
}

# Every start cell is fixed where it was routed until the route, so that neither legalization nor the
# repairs move it; only the new cells are placed.
set fixed_cells {}
foreach inst [$block getInsts] {
    if {[dict exists $cells_before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus FIRM
        lappend fixed_cells $inst
    }
}
proc legalize_new_cells {} {
    detailed_placement
    check_placement
}
legalize_new_cells
foreach inst $fixed_cells {
    $inst setPlacementStatus PLACED
}
save_stage eco_1_patch
foreach inst $fixed_cells {
    $inst setPlacementStatus FIRM
}

# Repair touches only the new cells and the nets whose pins changed: every other start cell and net is held
# as it is, so that no path that the change did not touch is reworked.
estimate_parasitics -placement
timing_line patched
set touched_nets [dict create]
foreach net [$block getNets] {
    set name [$net getName]
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
        dict set touched_nets $name 1
    }
}
set held_cells {}
foreach inst [$block getInsts] {
    if {[dict exists $cells_before [$inst getName]] && ![$inst isDoNotTouch]} {
        lappend held_cells [$inst getName]
    }
}
set held_nets {}
foreach net [$block getNets] {
    if {![dict exists $touched_nets [$net getName]] && ![$net isSpecial] && ![$net isDoNotTouch]} {
        lappend held_nets [$net getName]
    }
}
set_dont_touch [get_cells $held_cells]
set_dont_touch [get_nets $held_nets]
repair_design -max_utilization $max_utilization
repair_timing -setup -setup_margin $eco_patch_setup_margin -skip_cell_moves -skip_placing_again -max_utilization $max_utilization
repair_timing -hold -hold_margin $hold_margin_routed -skip_cell_moves -skip_placing_again -max_utilization $max_utilization
unset_dont_touch [get_cells $held_cells]
unset_dont_touch [get_nets $held_nets]
legalize_new_cells
foreach inst $fixed_cells {
    $inst setPlacementStatus PLACED
}
timing_line repaired

# changed cells and the nets to route again
set change [changed_cells $state]
set counts [dict get $change counts]
clear_touched_wires $state [dict get $change changed]
global_route -end_incremental -congestion_report_file $out_dir/eco_patch.congestion.rpt
save_stage eco_2_grt
set rerouted [rerouted_nets $state]

lassign [route_touched_nets $out_dir/eco_patch.drc.rpt] retried markers
lappend rerouted {*}$retried
save_stage eco_3_route

report_line $report [format "%s eco: cells %d added, %d resized, %d moved, %d removed; %d nets rerouted; %d router markers" \
    $design [dict get $counts added] [dict get $counts resized] [dict get $counts moved] [dict get $counts removed] \
    [llength [lsort -unique $rerouted]] $markers]
set channel [open $out_dir/eco_patch.removed w]
puts $channel [join [lsort $removed] \n]
close $channel
set channel [open $out_dir/eco_patch.moved w]
puts $channel [join [dict get $change moved] \n]
close $channel

# endpoints against the start, on extracted wires
extract_corners $out_dir/eco_3_route.spef
timing_line routed
set lines {}
set worst [dict create new {} worse {}]
dict for {name slacks} [endpoint_slacks] {
    lassign $slacks setup hold
    if {![dict exists $start_slacks $name]} {
        lappend lines [format "new      %-60s setup %8.1f hold %8.1f" $name $setup $hold]
        dict lappend worst new $setup $hold
        continue
    }
    lassign [dict get $start_slacks $name] setup_start hold_start
    if {[string is double -strict $setup] && [string is double -strict $setup_start] && $setup < $setup_start - 1.0
            || [string is double -strict $hold] && [string is double -strict $hold_start] && $hold < $hold_start - 1.0} {
        lappend lines [format "worse    %-60s setup %8s -> %8s hold %8s -> %8s" $name \
            [format %.1f $setup_start] [format %.1f $setup] [format %.1f $hold_start] [format %.1f $hold]]
        dict lappend worst worse $setup $hold
    }
}
foreach kind {new worse} {
    set setups [lmap {setup hold} [dict get $worst $kind] { expr {[string is double -strict $setup] ? $setup : [continue]} }]
    set holds [lmap {setup hold} [dict get $worst $kind] { expr {[string is double -strict $hold] ? $hold : [continue]} }]
    report_line $report [format "%s %s endpoints: %d, least setup slack %s ps, least hold slack %s ps" $design $kind \
        [expr {[llength [dict get $worst $kind]] / 2}] \
        [expr {[llength $setups] ? [format %.1f [tcl::mathfunc::min {*}$setups]] : "none"}] \
        [expr {[llength $holds] ? [format %.1f [tcl::mathfunc::min {*}$holds]] : "none"}]]
}
set channel [open $out_dir/eco_patch.endpoints.rpt w]
puts $channel [join [lsort $lines] \n]
close $channel
report_line $report "$design endpoints: [llength $lines] new or worse by over 1 ps, listed in eco_patch.endpoints.rpt"

set through {}
foreach inst [$block getInsts] {
    if {![dict exists $cells_before [$inst getName]]} {
        lappend through [$inst getName]
    }
}
set channel [open $out_dir/eco_patch.added w]
puts $channel [join [lsort $through] \n]
close $channel
set channel [open $out_dir/eco_patch.paths.rpt w]
close $channel
foreach corner {slow fast} {
    foreach delay {max min} {
        report_checks -path_delay $delay -corner $corner -through [get_cells $through] -format full_clock_expanded \
            >> $out_dir/eco_patch.paths.rpt
    }
}
