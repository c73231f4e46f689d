# The row's timing model of one corner, from the row with every tile as its own netlist and the parasitics of
# the row extracted with the tiles' routed metal in place, so that the model holds the tiles' own paths and the
# coupling between the row's wires and the tiles' metal. The constraints are the copy that abstract.tcl writes
# for the corner, without set_driving_cell.
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] libraries.tcl]

proc fail {text} {
    puts "FAIL row_model: $text"
    exit 1
}

set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]
foreach name {FLAT_SPEF TILE_NETLIST ROW_NETLIST} {
    if {![info exists ::env($name)] || ![file readable $::env($name)]} { fail "cannot read $name" }
}
read_cell_libraries $corner [list $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x64.lib]
read_verilog $::env(TILE_NETLIST)
read_verilog $::env(ROW_NETLIST)
if {[catch {link_design mcol_row} message]} { fail "link: $message" }

set ::clock_tree_built 1
read_sdc $out_dir/abstract_$corner.sdc
set_propagated_clock [all_clocks]
if {[catch {read_spef $::env(FLAT_SPEF)} message]} { fail "read_spef: $message" }

sta::with_output_to_variable annotation { report_parasitic_annotation }
puts $annotation
write_timing_model -library_name mcol_row_$corner $out_dir/mcol_row_$corner.lib
if {[info exists model_guard] && [dict exists $model_guard $corner]} {
    model_guard $out_dir/mcol_row_$corner.lib [dict get $model_guard $corner]
}
puts "PASS row_model: mcol_row_$corner.lib written"
