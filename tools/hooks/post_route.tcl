# mend the markers that the detailed route left, then repair setup and hold on extracted wires
finish_route
repair_routed_timing -extract_args [list -ext_model_file $::platform/rcx_patterns.rules] -hold_margin $::hold_margin_routed
finish_route
