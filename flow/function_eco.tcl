source [file join [file dirname [info script]] common.tcl]
source $flow_dir/eco_procs.tcl
source $flow_dir/report.tcl

set report $out_dir/function.rpt
file delete $report $out_dir/eco.drc.rpt
# the constraints are read once, with port budgets on the built tree's mean arrival
set ::clock_tree_built 1
load_stage 8_eco {slow fast}
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach corner {slow fast} {
    read_spef -corner $corner $out_dir/8_eco.spef
}

set block [ord::get_db_block]
set added {}

proc timing_line {label} {
    global design report
    report_line $report [format "%s %-6s setup %.1f ps (slow), hold %.1f ps (fast), %.1f ps (slow)" $design $label \
        [worst_slack -max -corner slow] [worst_slack -min -corner fast] [worst_slack -min -corner slow]]
}

proc find_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "function eco: no instance $name"
    }
    return $inst
}

proc output_net {inst} {
    foreach term [$inst getITerms] {
        if {[$term isOutputSignal]} { return [$term getNet] }
    }
    error "function eco: [$inst getName] drives no net"
}

proc driver_term {net} {
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} { return $term }
    }
    return ""
}

proc term_point {term} {
    set box [[$term getInst] getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Every net of a signal's buffer and inverter tree with its polarity against the root, 0 for the same value,
# and its depth in buffers.
proc polarity_tree {root} {
    set found [dict create]
    set queue [list [list $root 0 0]]
    while {[llength $queue]} {
        set queue [lassign $queue item]
        lassign $item net polarity depth
        if {[dict exists $found [$net getName]]} continue
        dict set found [$net getName] [list $net $polarity $depth]
        foreach term [$net getITerms] {
            if {![$term isInputSignal] || ![is_buffer [$term getInst]]} continue
            set flip [regexp {^(INV|CKINV)} [[[$term getInst] getMaster] getName]]
            lappend queue [list [output_net [$term getInst]] [expr {$polarity ^ $flip}] [expr {$depth + 1}]]
        }
    }
    return $found
}

# The earliest net of the tree with the wanted polarity, the nearest to the point among those as early, or an
# inverter put in for it when the tree has none, which later calls take too. A port's own net is never taken,
# so that no port gains a load.
set inverters [dict create]
proc nearest_net {tree polarity point} {
    global inverters
    set root [lindex [dict get $tree [lindex [dict keys $tree] 0]] 0]
    if {$polarity == 1 && [dict exists $inverters [$root getName]]} {
        return [dict get $inverters [$root getName]]
    }
    set best ""
    set source ""
    dict for {name item} $tree {
        lassign $item net net_polarity depth
        if {[llength [$net getBTerms]]} continue
        if {$net_polarity != $polarity} {
            if {$source eq ""} { set source $net }
            continue
        }
        lassign [term_point [driver_term $net]] x y
        set cost [list $depth [expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}]]
        if {$best eq "" || [lindex $cost 0] < [lindex $best_cost 0]
                || ([lindex $cost 0] == [lindex $best_cost 0] && [lindex $cost 1] < [lindex $best_cost 1])} {
            set best $net
            set best_cost $cost
        }
    }
    if {$best eq ""} {
        if {$source eq ""} {
            error "function eco: the tree of [$root getName] has no net to take"
        }
        set best [new_inverter $source $point]
        dict set inverters [$root getName] $best
    }
    return $best
}

proc new_inverter {net point {master INVx2_ASAP7_75t_R}} {
    global added
    set name function_inv_[llength $added]
    set inst [new_cell $master $name $point]
    [$inst findITerm A] connect $net
    set output [odb::dbNet_create [ord::get_db_block] ${name}_y]
    [$inst findITerm Y] connect $output
    return $output
}

proc new_cell {master_name name point} {
    global added
    set master [[ord::get_db] findMaster $master_name]
    set inst [odb::dbInst_create [ord::get_db_block] $master $name]
    $inst setLocation {*}$point
    $inst setPlacementStatus PLACED
    lappend added $name
    return $inst
}

# A gate of the change: its inputs on the given nets in pin order, its output on a new net, placed at the point.
proc new_gate {master_name name point inputs} {
    set inst [new_cell $master_name $name $point]
    foreach pin {A B C D E} net $inputs {
        if {$net ne ""} { [$inst findITerm $pin] connect $net }
    }
    set output [odb::dbNet_create [ord::get_db_block] ${name}_y]
    [$inst findITerm Y] connect $output
    return $output
}

# moves a load to another net
proc move_term {term net} {
    $term disconnect
    $term connect $net
}

proc register_output {name} {
    [[find_inst $name] findITerm QN] getNet
}

proc port_tree {port} {
    polarity_tree [[[ord::get_db_block] findBTerm $port] getNet]
}

timing_line before
set state [layout_state]
run_hook pre_global_route
global_route -start_incremental

if {$design eq "mcol_tile"} {
    # The reset tree reaches its far registers after most of a cycle, so the gates of the ports take the reset
    # register's value from inverters of their own at the register, one for the lanes on the north edge and one
    # for the fill port. The row times the tile's outputs against budgets that the tile does not see, so those
    # gates take the fastest flavour and keep the ports' clock-to-output near what it was.
    set reset_output [[[find_inst {reset_n$_DFF_P_}] findITerm QN] getNet]
    set reset_point [term_point [driver_term $reset_output]]
    set lanes_reset [new_inverter $reset_output $reset_point INVx4_ASAP7_75t_R]
    set ready_reset [new_inverter $reset_output $reset_point INVx4_ASAP7_75t_R]
    set pending_tree [polarity_tree [register_output {ctx_pending$_SDFF_PP0_}]]
    set load_tree [port_tree ctx_load]
    set word_tree [port_tree ctx_word]
    set gen_trees [list [port_tree {ctx_gen[0]}] [port_tree {ctx_gen[1]}]]

    for {set gen 0} {$gen < 4} {incr gen} {
        # lane valid gated by the reset register, ahead of the port's output buffer
        set port_net [[$block findBTerm "col_load_valid\[$gen\]"] getNet]
        set buffer [[driver_term $port_net] getInst]
        if {![is_buffer $buffer]} {
            error "function eco: col_load_valid\[$gen\] has no output buffer"
        }
        set lane_term [$buffer findITerm A]
        set point [term_point $lane_term]
        set gated [new_gate AND2x2_ASAP7_75t_SL function_lane_$gen $point \
            [list [$lane_term getNet] $lanes_reset]]
        move_term $lane_term $gated

        # Word 0 empties the shadow: its next state loses the load of word 0, which is pending, load, generator
        # and not word 1, so the register's input is ANDed with the inverse of that.
        set register [find_inst "g_gen\\\[$gen\\\].u_agen.shadow_valid\$_SDFFE_PP0P_"]
        set data_term [$register findITerm D]
        set point [term_point $data_term]
        set terms [list [nearest_net $pending_tree 0 $point] [nearest_net $load_tree 1 $point] \
            [nearest_net $word_tree 0 $point]]
        for {set bit 0} {$bit < 2} {incr bit} {
            lappend terms [nearest_net [lindex $gen_trees $bit] [expr {($gen >> $bit) & 1}] $point]
        }
        set no_word0 [new_gate OR5x1_ASAP7_75t_R function_word0_$gen $point $terms]
        set next [new_gate AND2x2_ASAP7_75t_R function_shadow_$gen $point [list [$data_term getNet] $no_word0]]
        move_term $data_term $next
    }

    # fill port ready gated by the reset register, for the port and for the queue's own accept
    set port_net [[$block findBTerm fp_ready] getNet]
    set buffer [[driver_term $port_net] getInst]
    if {![is_buffer $buffer]} {
        error "function eco: fp_ready has no output buffer"
    }
    set ready_net [[$buffer findITerm A] getNet]
    # at the queue's full register, whose weak output had driven the long wire to the port by itself
    set point [term_point [driver_term $ready_net]]
    set gated [new_gate AND2x4_ASAP7_75t_SL function_ready $point [list $ready_net $ready_reset]]
    foreach term [$ready_net getITerms] {
        if {[$term isInputSignal] && [[$term getMTerm] getName] ne "SI" && [[$term getInst] getName] ne "function_ready"} {
            move_term $term $gated
        }
    }
} else {
    # A start's first descriptor is loaded into a full shadow as well: every gate that read a generator's free
    # flag reads the flag ORed with its first flag. The flag's buffers and the scan chain keep the register's own
    # value, and each net of the flag's tree that reaches gates gets one gate of the change.
    for {set gen 0} {$gen < 32} {incr gen} {
        set free_tree [polarity_tree [register_output "u_sequencer.free_q\\\[$gen\\\]\$_SDFF_PP0_"]]
        set first_tree [polarity_tree [register_output "u_sequencer.first\\\[$gen\\\]\$_SDFFE_PP0P_"]]
        set changed 0
        dict for {name item} $free_tree {
            lassign $item net polarity
            set loads {}
            foreach term [$net getITerms] {
                if {[$term isInputSignal] && ![is_buffer [$term getInst]] && [[$term getMTerm] getName] ne "SI"} {
                    lappend loads $term
                }
            }
            if {![llength $loads]} continue
            set point [term_point [driver_term $net]]
            # both registers' outputs are inverted: polarity 0 carries not free, and the AND with not first is the
            # inverse of the OR
            set master [expr {$polarity == 0 ? "AND2x2_ASAP7_75t_R" : "OR2x2_ASAP7_75t_R"}]
            set loadable [new_gate $master function_loadable_${gen}_$changed $point \
                [list $net [nearest_net $first_tree $polarity $point]]]
            foreach term $loads {
                move_term $term $loadable
            }
            incr changed
        }
        if {!$changed} {
            error "function eco: the free flag of generator $gen reaches no gate"
        }
    }
}

report_line $report "$design function: [llength $added] cells added: [join $added {, }]"
lassign [legalize_and_route $state] counts rerouted markers
report_line $report [format "%s function: cells %d added, %d resized, %d moved, %d removed; %d nets rerouted; %d router markers" \
    $design [dict get $counts added] [dict get $counts resized] [dict get $counts moved] [dict get $counts removed] \
    [llength [lsort -unique $rerouted]] $markers]

save_stage 9_function
extract_corners $out_dir/9_function.spef
timing_line routed

# A new gate on a path under the setup margin takes a faster flavour of its footprint where every path through it
# keeps the hold margin at both corners. The flavours share footprint and pins, so no wire changes.
set flavoured {}
foreach name $added {
    set cell [get_cells $name]
    set pin [get_pins -of_objects $cell -filter "direction == output"]
    if {[through_slack $pin max slow] >= $eco_setup_margin} continue
    regexp {^(.*)_ASAP7_75t_(R|L|SL)$} [get_property $cell ref_name] -> footprint flavour
    set master [lindex [best_master $cell [list ${footprint}_ASAP7_75t_L ${footprint}_ASAP7_75t_SL] [list apply {{pin margin} {
        list [expr {-[through_slack $pin max slow]}] \
            [expr {min([through_slack $pin min fast], [through_slack $pin min slow]) >= $margin}]
    }} $pin $hold_margin_routed]] 1]
    if {$master ne "${footprint}_ASAP7_75t_$flavour"} {
        lappend flavoured "$name $master"
    }
}
if {[llength $flavoured]} {
    report_line $report "$design function: [llength $flavoured] new gates given faster flavours: [join $flavoured {, }]"
    save_stage 9_function
}
timing_line after
report_stage function 0
