# late arrival of each tile clock pin at the slow corner on a routed row, one line a pin
source [file join [file dirname [file normalize [info script]]] .. flow common.tcl]

read_libraries slow
read_db $out_dir/8_eco.odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
if {![file readable $out_dir/8_eco.spef]} {
    puts "FAIL clock_probe: no parasitics $out_dir/8_eco.spef"
    exit 1
}
read_spef $out_dir/8_eco.spef
unset_timing_derate

set count 0
foreach pin [get_pins -of_objects [get_cells -filter "ref_name == mcol_tile" *] -filter "name == clk"] {
    with_output_to_variable text { report_arrival -digits 3 $pin }
    if {![regexp {\(clk \^\) r [-\d.]+:([-\d.]+)} $text -> late]} {
        puts "FAIL clock_probe: no clock arrival at [get_full_name $pin]"
        exit 1
    }
    puts "pin [get_full_name $pin] $late"
    incr count
}
if {$count != 8} {
    puts "FAIL clock_probe: $count tile clock pins, 8 expected"
    exit 1
}
