source [file join [file dirname [info script]] common.tcl]
source $flow_dir/report.tcl

file delete $out_dir/grt.rpt
# the constraints are read once, with port budgets on the built tree's mean arrival
set ::clock_tree_built 1
load_stage 5_cts {slow fast}
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers

# The route must end without overflow, because detailed routing does not start on an overfull one.
run_hook pre_global_route
global_route -congestion_report_file $out_dir/grt.congestion.rpt
estimate_parasitics -global_routing

global_route -start_incremental

# The tree is balanced on placement's wire estimate, and on the global route the tiles' clock pins come out up to
# 50 ps apart. A tile clocked early loses that much of its lanes' input budget, which is set against the row
# registers' mean arrival, so a tile further than the tolerance ahead of the latest gets one delay buffer.
if {[info exists tile_clock_tolerance]} {
    set tile_clocks [tile_clock_arrivals]
    set arrivals [lmap tile $tile_clocks { lindex $tile 1 }]
    set latest [tcl::mathfunc::max {*}$arrivals]
    set delayed 0
    foreach tile $tile_clocks {
        lassign $tile pin time
        if {$time < $latest - $tile_clock_tolerance} {
            set name [regsub -all {\W} [get_full_name [get_cells -of_objects $pin]] _]
            insert_buffer -buffer_cell $tile_clock_buffer -load_pins $pin \
                -buffer_name tile_clock_delay_$name -net_name tile_clock_$name
            incr delayed
        }
    }
    report_line $out_dir/grt.rpt [format "tile clock pins %.1f to %.1f ps at the slow corner, %d delayed" \
        [tcl::mathfunc::min {*}$arrivals] $latest $delayed]
    estimate_parasitics -global_routing
}

run_hook pre_repair
repair_design -max_utilization $max_utilization
repair_timing -setup {*}$setup_margin_option -max_utilization $max_utilization
repair_timing -hold -hold_margin $hold_margin -max_utilization $max_utilization
detailed_placement
global_route -end_incremental -congestion_report_file $out_dir/grt.congestion.rpt
check_placement

save_stage 6_grt

estimate_parasitics -global_routing
report_stage grt 0
