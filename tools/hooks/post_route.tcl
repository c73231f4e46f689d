# mend the markers that the detailed route left, then repair setup and hold on extracted wires
finish_route
set extract_args [list -ext_model_file $::platform/rcx_patterns.rules]
if {[info exists ::routed_extract_exact] && $::routed_extract_exact} {
    lappend extract_args -exact
}
repair_routed_timing -extract_args $extract_args -hold_margin $::hold_margin_routed
finish_route
