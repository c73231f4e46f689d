source [file join [file dirname [info script]] common.tcl]

set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]
read_libraries
read_db $out_dir/final.odb

# the level above routes over the block only on layers that it leaves free, so every layer in use is closed
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $out_dir/$design.lef
}

# The model is written from a copy of the constraints without set_driving_cell, because the model would
# otherwise count the clock port's driver into every arc. One corner is loaded, so arcs are not mixed.
set source [open $::env(SDC)]
set lines [lsearch -all -inline -not -regexp [split [read $source] \n] {^\s*set_driving_cell}]
close $source
set copy [open $out_dir/abstract_$corner.sdc w]
puts $copy [join $lines \n]
close $copy

# the routed tree and its extracted wires give the model its clock latency at the clock pin
set ::clock_tree_built 1
read_sdc $out_dir/abstract_$corner.sdc
set_propagated_clock [all_clocks]
read_spef $out_dir/final.spef
write_timing_model -library_name ${design}_$corner $out_dir/${design}_$corner.lib
