source [file join [file dirname [info script]] common.tcl]
source $flow_dir/report.tcl
source $flow_dir/scan.tcl

file delete $out_dir/cts.rpt
load_stage 4_place {slow fast}
set_routing_layers -signal $signal_layers -clock $clock_layers

# The tree is routed on the upper layers, so its wires are estimated on one of them. The platform's
# clock estimate is about 2.7 times M5's resistance and would size the tree for wires it never gets.
set_wire_rc -clock -layer $clock_rc_layer
estimate_parasitics -placement

# The builder would put a macro's clock pin on a tree of its own ahead of the registers, so such pins are taken
# off the clock for the build and hung on the ungated leaf net of the nearest register of the same clock afterwards.
set block [ord::get_db_block]
set detached {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[dict exists $clock_detached_pins $master]} {
        set iterm [$inst findITerm [dict get $clock_detached_pins $master]]
        set clocks [lmap clock [get_property [sta::db_to_sta_pin $iterm] clocks] { get_name $clock }]
        lappend detached [list $iterm $clocks]
        $iterm disconnect
    }
}

# A generated clock on a clock gate's output gets a tree of its own, which the builder does not balance against
# its master's. The tree is therefore built on the port clocks alone, with every gate as a branch of its clock.
set port_clocks {}
foreach clock [all_clocks] {
    set sources [get_property $clock sources]
    if {[llength $sources] && [get_property [lindex $sources 0] is_port]} {
        lappend port_clocks [list [get_name $clock] [get_property $clock period] [lmap pin $sources { get_full_name $pin }]]
    }
}
if {[llength $port_clocks] < [llength [all_clocks]]} {
    delete_clock -all
    foreach clock $port_clocks {
        lassign $clock name period ports
        create_clock -name $name -period $period [get_ports $ports]
    }
}

if {[info exists clock_structure_buffer]} {
    source $flow_dir/clock_structure.tcl
}

# The AXI clock gate is clocked about 300 ps ahead of the registers, because the builder balances a gated branch
# below its gate, while the gate's enable comes from the north centre at the port budget after their mean
# arrival. Delay buffers put ahead of its clock pin before the tree are balanced by the builder, which keeps
# the AXI registers in step with the rest; those put in after the tree, below, only add margin to the enable.
if {[info exists axi_gate_pattern]} {
    set gate_clock [get_pins -quiet $axi_gate_pattern/CLK]
    set gate_enable [get_pins -quiet $axi_gate_pattern/ENA]
    if {[llength $gate_clock] != 1 || [llength $gate_enable] != 1} {
        error "no single clock gate matches $axi_gate_pattern"
    }
    for {set step 0} {$step < $gate_delay_before_tree} {incr step} {
        insert_buffer -buffer_cell $gate_delay_buffer -load_pins $gate_clock \
            -buffer_name axi_gate_tree_delay_$step -net_name axi_gate_tree_clock_$step
    }
    detailed_placement
}

run_hook pre_cts
set spacing [expr {$clock_buffer_distance eq "" ? {} : [list -distance_between_buffers $clock_buffer_distance]}]
set tap_nets [expr {[info exists builder_nets] ? [list -clk_nets [lmap net $builder_nets { $net getName }]] : {}}]
set hook_options [expr {[info exists ::clock_tree_options] ? $::clock_tree_options : {}}]
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
    -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter \
    -max_skew $clock_max_skew -max_slew $clock_max_slew {*}$spacing {*}$tap_nets {*}$hook_options
run_hook post_cts

# port budgets move to the mean arrival of the built tree
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# A leaf behind a clock gate passes edges only while its gate is open, so a macro's clock pin goes on a leaf that
# reaches the clock port through buffers and inverters alone.
proc ungated_leaf {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return [expr {[llength [$net getBTerms]] > 0}]
        }
        set inst [$driver getInst]
        if {![regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} {
            return 0
        }
        set input ""
        foreach term [$inst getITerms] {
            if {[$term isInputSignal]} {
                set input [$term getNet]
            }
        }
        if {$input eq "" || $input eq "NULL"} {
            return 0
        }
        set net $input
    }
    return 0
}

foreach item $detached {
    lassign $item iterm clocks
    lassign [$iterm getAvgXY] found x y
    set nearest {}
    foreach pin [all_registers -edge_triggered -clock_pins] {
        set clock_pin [sta::sta_to_db_pin $pin]
        set inst [$clock_pin getInst]
        if {[[$inst getMaster] isBlock]} continue
        if {[lsort [lmap clock [get_property $pin clocks] { get_name $clock }]] ne [lsort $clocks]} continue
        if {![ungated_leaf [$clock_pin getNet]]} continue
        lassign [$inst getLocation] inst_x inst_y
        set distance [expr {abs($inst_x - $x) + abs($inst_y - $y)}]
        if {![llength $nearest] || $distance < [lindex $nearest 0]} {
            set nearest [list $distance [$clock_pin getNet] [$inst getName]]
        }
    }
    if {![llength $nearest]} {
        error "no register on an ungated leaf of [join $clocks] for [[$iterm getInst] getName]"
    }
    $iterm connect [lindex $nearest 1]
    report_line $out_dir/cts.rpt "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] on [[lindex $nearest 1] getName] with [lindex $nearest 2]"

    # The macro's clock pin gets a buffer of its own, so that the leaf's slew and load stay as the tree built
    # them. Below the pre-placed distribution it shares its neighbours' leaf instead, because the buffer would
    # clock it a stage after them and outside the tiles' flop arrivals.
    if {![info exists balance_roots]} {
        insert_buffer -buffer_cell [lindex $clock_buffers 0] -load_pins [sta::db_to_sta_pin $iterm] \
            -buffer_name macro_clock_buffer -net_name macro_clock
    }
}
if {[llength $detached]} {
    repair_clock_nets
}
estimate_parasitics -placement

if {[info exists balance_roots]} {
    source $flow_dir/clock_balance.tcl
}

# margin for the AXI clock gate's enable, one delay buffer at a time
proc axi_gate_margin {} {
    global axi_gate_pattern gate_delay_steps gate_enable gate_delay_margin gate_delay_buffer gate_clock out_dir
    if {![info exists axi_gate_pattern]} return
    for {set step 0} {$step <= $gate_delay_steps} {incr step} {
        set slack [get_property [find_timing_paths -to $gate_enable -path_delay max] slack]
        report_line $out_dir/cts.rpt [format "AXI clock gate enable slack %.1f ps with %d delay buffers after the tree" $slack $step]
        if {$slack >= $gate_delay_margin || $step == $gate_delay_steps} break
        insert_buffer -buffer_cell $gate_delay_buffer -load_pins $gate_clock \
            -buffer_name axi_gate_delay_$step -net_name axi_gate_clock_$step
        estimate_parasitics -placement
    }
}

# Below the pre-placed distribution the gate's margin is taken once the setup repair has shortened the
# enable's path, and the gate's branches are balanced after it, since each delay buffer moves them too.
set structure [info exists balance_roots]
if {!$structure} {
    axi_gate_margin
}

if {[info exists keep_scan_enable_tree] && $keep_scan_enable_tree} {
    report_line $out_dir/cts.rpt "kept [keep_scan_enable_tree scan_en] cells of the scan enable tree"
}
run_hook pre_repair
repair_design -max_utilization $max_utilization
repair_timing -setup {*}$setup_margin_option -max_utilization $max_utilization
if {$structure} {
    axi_gate_margin
    balance_branch axi
    save_roots $out_dir/clock_roots.txt
}
repair_timing -hold -hold_margin $hold_margin -max_utilization $max_utilization
detailed_placement
check_placement

save_stage 5_cts

estimate_parasitics -placement
report_stage cts
report_clock_skew -digits 1
report_clock_latency -digits 1
