source [file join [file dirname [info script]] common.tcl]

set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]
read_libraries
read_db $out_dir/final.odb

# the level above routes over the block only on layers that it leaves free, so every layer in use is closed
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $out_dir/$design.lef
}

# The writer closes the band's layer over the whole block as well. Its obstruction there is redrawn from the
# band's top edge, so that the level above can route over the band between the straps, which stay as pins.
if {$corner eq "slow" && [info exists band_height]} {
    set die [[ord::get_db_block] getDieArea]
    set band_obstruction [format "     RECT  %g %g %g %g ;" [ord::dbu_to_microns [$die xMin]] \
        [expr {[ord::dbu_to_microns [$die yMin]] + $band_height}] [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]
    set source [open $out_dir/$design.lef]
    set lines [split [read $source] \n]
    close $source
    set edited {}
    set section ""
    set layer ""
    set redrawn 0
    foreach line $lines {
        if {[regexp {^\s*(OBS|PIN|MACRO)\M} $line -> word]} {
            set section $word
        }
        if {[regexp {^\s*LAYER\s+(\S+)} $line -> name]} {
            set layer $name
            lappend edited $line
            if {$section eq "OBS" && $layer eq $band_layer} {
                lappend edited $band_obstruction
                incr redrawn
            }
            continue
        }
        if {[regexp {^\s*END\M} $line]} {
            set layer ""
        }
        if {$section eq "OBS" && $layer eq $band_layer && [regexp {^\s*(RECT|POLYGON)\M} $line]} continue
        lappend edited $line
    }
    if {$redrawn != 1} {
        error "the abstract has $redrawn obstruction groups on $band_layer, one expected"
    }
    set target [open $out_dir/$design.lef w]
    puts -nonewline $target [join $edited \n]
    close $target
}

# The model is written from a copy of the constraints without set_driving_cell, because the model would
# otherwise count the clock port's driver into every arc. One corner is loaded, so arcs are not mixed.
set source [open $::env(SDC)]
set lines [lsearch -all -inline -not -regexp [split [read $source] \n] {^\s*set_driving_cell}]
close $source
set copy [open $out_dir/abstract_$corner.sdc w]
puts $copy [join $lines \n]
close $copy

# the row's model is written from its flat parasitics by row_model.tcl
if {[info exists ::env(SKIP_MODEL)] && $::env(SKIP_MODEL)} {
    exit
}

# the routed tree and its extracted wires give the model its clock latency at the clock pin
set ::clock_tree_built 1
read_sdc $out_dir/abstract_$corner.sdc
set_propagated_clock [all_clocks]
read_spef $out_dir/final.spef
write_timing_model -library_name ${design}_$corner $out_dir/${design}_$corner.lib

if {[info exists model_guard] && [dict exists $model_guard $corner]} {
    model_guard $out_dir/${design}_$corner.lib [dict get $model_guard $corner]
}
