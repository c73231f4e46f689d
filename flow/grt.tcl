source [file join [file dirname [info script]] common.tcl]
source $flow_dir/report.tcl

file delete $out_dir/grt.rpt
# the constraints are read once, with port budgets on the built tree's mean arrival
set ::clock_tree_built 1
load_stage 5_cts {slow fast}
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers

# The route must end without overflow, because detailed routing does not start on an overfull one.
global_route -congestion_report_file $out_dir/grt.congestion.rpt
estimate_parasitics -global_routing

global_route -start_incremental
run_hook pre_repair
repair_design -max_utilization $max_utilization
repair_timing -setup -max_utilization $max_utilization
repair_timing -hold -hold_margin $hold_margin -max_utilization $max_utilization
detailed_placement
global_route -end_incremental -congestion_report_file $out_dir/grt.congestion.rpt
check_placement

save_stage 6_grt

estimate_parasitics -global_routing
report_stage grt 0
