source [file join [file dirname [info script]] common.tcl]
source $flow_dir/report.tcl

file delete $out_dir/route.rpt
# the constraints are read once, with port budgets on the built tree's mean arrival
set ::clock_tree_built 1
load_stage 6_grt {slow fast}
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers

# the saved design keeps no guides, so the global route is made again from the repaired placement
run_hook pre_global_route
global_route -congestion_report_file $out_dir/route.congestion.rpt
route_touched_nets $out_dir/route.drc.rpt
run_hook post_route

save_stage 7_route

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
report_stage route 0
