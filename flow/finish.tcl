source [file join [file dirname [info script]] common.tcl]
source $flow_dir/report.tcl

file delete $out_dir/final.rpt
# the constraints are read once, with port budgets on the built tree's mean arrival
set ::clock_tree_built 1
# the ECO stage's database, or the functional ECO's where one follows it
set start [expr {[info exists ::env(FINISH_FROM)] ? $::env(FINISH_FROM) : "8_eco"}]
load_stage $start {slow fast}
set_propagated_clock [all_clocks]

# every gap in the rows gets a filler; decap cells are left out, because their metal can break spacing to routed wires
filler_placement $fill_cells
global_connect
check_placement

# the database and DEF are written ahead of extraction, which drops the router's patches
write_db $out_dir/final.odb
write_def $out_dir/final.def
write_verilog $out_dir/final.v

extract_corners $out_dir/final.spef
report_stage final 0
