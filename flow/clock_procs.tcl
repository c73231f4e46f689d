# measures and delays of the row's clock below its pre-placed distribution, shared by the stages

# late arrival of a pin's rising clock edge at the slow corner
proc pin_late {pin} {
    lindex [slow_arrival $pin] 1
}


# the tiles' flop arrivals at the slow corner: each pin's arrival plus the model's latency at its slew
set tile_model [dict get $macro_libs slow]
set tile_model [lindex $tile_model [lsearch -glob $tile_model *mcol_tile_slow.lib]]
set tile_clock_pins [get_pins -of_objects [get_cells -filter "ref_name == mcol_tile" *] -filter "name == clk"]
proc tile_window {} {
    global tile_model tile_clock_pins
    set tile_early {}
    set tile_late {}
    foreach pin $tile_clock_pins {
        lassign [model_latency $tile_model [get_property $pin slew_max]] inner_min inner_max
        lassign [slow_arrival $pin] early late
        lappend tile_early [expr {$early + $inner_min}]
        lappend tile_late [expr {$late + $inner_max}]
    }
    list [tcl::mathfunc::min {*}$tile_early] [tcl::mathfunc::max {*}$tile_late]
}

# the tiles' flop arrivals and the branches' target within them, as the pins give them now
proc balance_target {} {
    global window target clock_target_offset
    set window [tile_window]
    set target [expr {([lindex $window 0] + [lindex $window 1]) / 2.0 + $clock_target_offset}]
}

# register clock pins reached from a net through buffers and inverters, and the gates met on the way
proc tree_sinks {net} {
    set registers {}
    set gates {}
    set pending [list $net]
    while {[llength $pending]} {
        set current [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach term [$current getITerms] {
            if {![$term isInputSignal] && ![$term isClocked]} continue
            set inst [$term getInst]
            if {[$inst findITerm GCLK] ne "NULL"} {
                lappend gates [[$inst findITerm GCLK] getNet]
            } elseif {[is_buffer $inst] || [regexp {^INV} [[$inst getMaster] getName]]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend pending [$output getNet] }
                }
            } elseif {[$term isClocked] && ![[$inst getMaster] isBlock]} {
                lappend registers [sta::db_to_sta_pin $term]
            }
        }
    }
    list $registers $gates
}

# the earliest and the latest arrival over a set of register clock pins
proc arrival_span {pins} {
    set arrivals [lmap pin $pins { slow_arrival $pin }]
    list [tcl::mathfunc::min {*}[lmap arrival $arrivals { lindex $arrival 0 }]] \
        [tcl::mathfunc::max {*}[lmap arrival $arrivals { lindex $arrival 1 }]]
}

# middle of the earliest and the latest arrival over a set of register clock pins
proc arrival_middle {pins} {
    lassign [arrival_span $pins] early late
    expr {($early + $late) / 2.0}
}

# The delay that brings a set of register clock pins nearest to an aim for their middle while their earliest and
# latest arrivals stay inside the tiles' flop arrivals; where they are wider than those, it centres them.
proc fit_needed {pins aim} {
    global window
    lassign [arrival_span $pins] early late
    set want [expr {$aim - ($early + $late) / 2.0}]
    set low [expr {[lindex $window 0] + 1.0 - $early}]
    set high [expr {[lindex $window 1] - 1.0 - $late}]
    if {$low > $high} {
        return [expr {($low + $high) / 2.0}]
    }
    expr {min(max($want, $low), $high)}
}

# every register under a net, behind gates too
proc all_tree_registers {net} {
    lassign [tree_sinks $net] registers gates
    foreach gate $gates {
        lappend registers {*}[all_tree_registers $gate]
    }
    return $registers
}

# Delay buffers at the root of a net's tree until its registers, or the earliest of its gated branches, reach
# the target; a branch already later than the target keeps its time. After the tree each buffer is measured as
# it goes in; on routed wires, which a new buffer does not have yet, the count is taken from the nominal step,
# and buffers of the root's chain come out again where the branch ends late.
set delay_count 0
proc delay_root {net needed_proc {measure 1}} {
    global clock_delay_buffer clock_delay_largest delay_count balance_report clock_delay_step
    # a gate's own net also feeds its registers' buffer, which keeps its own delay on its own net
    set loads {}
    set gate_loads {}
    foreach term [$net getITerms] {
        if {![$term isInputSignal] || [string match clock_split_* [[$term getInst] getName]]} continue
        lappend loads [sta::db_to_sta_pin $term]
        if {[[$term getInst] findITerm GCLK] ne "NULL"} { lappend gate_loads [sta::db_to_sta_pin $term] }
    }
    if {$needed_proc eq "gates_needed" && [llength $gate_loads]} {
        set loads $gate_loads
    }
    set driver [$net getFirstOutput]
    lassign [[$driver getInst] getLocation] x y
    set name [$net getName]
    set needed [$needed_proc $net]
    set added 0
    set step $clock_delay_step
    set wanted [expr {$measure ? $clock_delay_largest : round($needed / $clock_delay_step)}]
    while {$needed > $step / 2.0 && $added < $wanted} {
        insert_buffer -buffer_cell $clock_delay_buffer -load_pins $loads -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
            -buffer_name clock_delay_$delay_count -net_name clock_delay_net_$delay_count
        set_dont_touch [get_cells clock_delay_$delay_count]
        incr delay_count
        incr added
        if {!$measure} continue
        # legal places first, since the wires between stacked buffers are what the chain adds on the routed row
        detailed_placement
        estimate_parasitics -placement
        set after [$needed_proc $net]
        set step [expr {$needed - $after}]
        set needed $after
    }
    set removed 0
    while {!$measure && $needed < -$clock_delay_step / 2.0 && $removed < round(-$needed / $clock_delay_step)} {
        set chain [lsearch -all -inline -glob [lmap term [$net getITerms] { [$term getInst] getName }] clock_delay_*]
        if {[llength $chain] != 1 || [llength [$net getITerms]] != 2} break
        unset_dont_touch [get_cells $chain]
        remove_buffers $chain
        incr removed
    }
    # On routed wires the head of the root's chain is then sized, the finer step, to bring the branch nearest
    # to the target.
    set sized 0
    set chain [lsearch -all -inline -glob [lmap term [$net getITerms] { [$term getInst] getName }] clock_delay_*]
    if {!$measure && $added == 0 && $removed == 0 && [llength $chain] == 1} {
        set cell [get_cells $chain]
        set original [get_property $cell ref_name]
        unset_dont_touch $cell
        set driven [get_pins -of_objects [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]] -filter "direction == input"]
        set master [lindex [best_master $cell $::clock_trim_masters [list apply {{net needed_proc driven} {
            list [expr {abs([$needed_proc $net])}] \
                [expr {[tcl::mathfunc::max {*}[lmap pin $driven { get_property $pin slew_max }]] <= $::clock_slew_target}]
        }} $net $needed_proc $driven]] 1]
        set_dont_touch $cell
        if {$master ne $original} {
            set sized 1
            set needed [$needed_proc $net]
        }
    }
    report_line $balance_report [format "%s: %d delay buffers put in, %d taken out, %d sized, %.1f ps short of the target%s" \
        $name $added $removed $sized $needed [expr {$measure || $added + $removed == 0 ? "" : " before"}]]
    return [expr {$added + $removed + $sized}]
}

proc registers_needed {net} {
    global target
    lassign [tree_sinks $net] registers gates
    if {![llength $registers]} { return 0.0 }
    fit_needed $registers $target
}

proc early_needed {net} {
    global window clock_early_margin
    lassign [tree_sinks $net] registers gates
    if {![llength $registers]} { return 0.0 }
    fit_needed $registers [expr {[lindex $window 0] + $clock_early_margin}]
}

# a gate's own net, or a net with gates: the delay that its earliest branch, its own registers counted or not, needs
proc gated_needed {net {own 1}} {
    global target
    lassign [tree_sinks $net] registers gates
    set needed {}
    if {$own && [llength $registers]} { lappend needed [fit_needed $registers $target] }
    foreach gate $gates {
        set pins [all_tree_registers $gate]
        if {[llength $pins]} { lappend needed [fit_needed $pins $target] }
    }
    expr {[llength $needed] ? [tcl::mathfunc::min {*}$needed] : 0.0}
}

proc gates_needed {net} {
    gated_needed $net 0
}

# the AXI clock gate first to its floor, since the trees behind it follow
proc floor_needed {net} {
    global gate_clock_floor
    lassign [tree_sinks $net] registers gates
    set needed 0.0
    foreach gate $gates {
        set clock [sta::db_to_sta_pin [[[$gate getFirstOutput] getInst] findITerm CLK]]
        set needed [expr {max($needed, $gate_clock_floor - [lindex [slow_arrival $clock] 0])}]
    }
    return $needed
}

# Outer nets first, so that each net is measured with the delays above it in place. The AXI gate's branches
# follow once the gate has its margin, which the clock stage gives it against the port budgets of this tree.
proc balance_branch {branch {measure 1}} {
    global balance_roots
    unset_timing_derate
    set changed 0
    foreach root $balance_roots {
        lassign $root net kind root_branch
        if {$kind ne "floor" && $root_branch eq $branch} {
            incr changed [delay_root $net ${kind}_needed $measure]
        }
    }
    read_sdc $::env(SDC)
    set_propagated_clock [all_clocks]
    return $changed
}

# the roots that the clock stage balanced, for the later stages' trims
proc save_roots {file} {
    global balance_roots
    set channel [open $file w]
    foreach root $balance_roots {
        lassign $root net kind branch
        puts $channel [list [$net getName] $kind $branch]
    }
    close $channel
}
