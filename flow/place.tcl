source [file join [file dirname [info script]] common.tcl]

file delete $out_dir/place.rpt
load_stage 3_gpl
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

# port buffers, then the scan enable gets its own tree although case analysis holds it
buffer_ports -inputs -outputs
repair_design -case_ports -max_utilization $max_utilization
detailed_placement
estimate_parasitics -placement
repair_timing -setup -max_utilization $max_utilization
detailed_placement
check_placement

save_stage 4_place

estimate_parasitics -placement
source $flow_dir/report.tcl
report_stage place
run_hook report_place
