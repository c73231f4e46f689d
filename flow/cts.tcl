source [file join [file dirname [info script]] common.tcl]
source $flow_dir/report.tcl

file delete $out_dir/cts.rpt
load_stage 4_place {slow fast}
set_routing_layers -signal $signal_layers -clock $clock_layers

# The tree is routed on the upper layers, so its wires are estimated on one of them. The platform's
# clock estimate is about 2.7 times M5's resistance and would size the tree for wires it never gets.
set_wire_rc -clock -layer $clock_rc_layer
estimate_parasitics -placement

# The builder would put a macro's clock pin on a tree of its own ahead of the registers, so such pins are taken
# off the clock for the build and hung on the leaf net of the nearest register afterwards.
set block [ord::get_db_block]
set detached {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[dict exists $clock_detached_pins $master]} {
        set iterm [$inst findITerm [dict get $clock_detached_pins $master]]
        lappend detached $iterm
        $iterm disconnect
    }
}

run_hook pre_cts
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
    -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter \
    -max_skew $clock_max_skew -max_slew $clock_max_slew
run_hook post_cts

foreach iterm $detached {
    lassign [$iterm getAvgXY] found x y
    set nearest {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} continue
        set clock_pin [$inst findITerm CLK]
        if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} continue
        lassign [$inst getLocation] inst_x inst_y
        set distance [expr {abs($inst_x - $x) + abs($inst_y - $y)}]
        if {![llength $nearest] || $distance < [lindex $nearest 0]} {
            set nearest [list $distance [$clock_pin getNet] [$inst getName]]
        }
    }
    $iterm connect [lindex $nearest 1]
    report_line $out_dir/cts.rpt "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] on [[lindex $nearest 1] getName] with [lindex $nearest 2]"
}

# port budgets move to the mean arrival of the built tree
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

run_hook pre_repair
repair_design -max_utilization $max_utilization
repair_timing -setup -max_utilization $max_utilization
repair_timing -hold -hold_margin $hold_margin -max_utilization $max_utilization
detailed_placement
check_placement

save_stage 5_cts

estimate_parasitics -placement
report_stage cts
report_clock_skew -digits 1
report_clock_latency -digits 1
