set platform $::env(FLOW_HOME)/platforms/asap7
source [file join [file dirname [info script]] libraries.tcl]
set macro_lefs {}
if {$::env(DESIGN) eq "mcol_row"} {
    set macro_lefs [list $::env(TILE_LEF) $platform/lef/fakeram_256x64.lef]
}
read_cell_lefs $macro_lefs
read_def $::env(DEF)

# cells, macros and the routed clock tree; signal wires and supplies are left out
set options {}
foreach {control value} {
    Layers/M1 false Layers/V1 false Layers/M2 false Layers/V2 false
    Nets/Signal false Nets/Power false Nets/Ground false
    Misc/Instances/Names false Misc/Instances/Pins false
} {
    lappend options -display_option [list $control $value]
}
# the band view draws the signal wires on M6 alone, so that the row's wires over the tiles' bands show
if {[info exists ::env(VIEW)] && $::env(VIEW) eq "band"} {
    set options {}
    foreach layer [[ord::get_db_tech] getLayers] {
        if {[$layer getType] in {ROUTING CUT}} {
            lappend options -display_option [list Layers/[$layer getName] [expr {[$layer getName] eq "M6"}]]
        }
    }
    foreach {control value} {
        Nets/Power false Nets/Ground false Nets/Clock false Misc/Instances/Names false Misc/Instances/Pins false
    } {
        lappend options -display_option [list $control $value]
    }
}
set width [expr {$::env(DESIGN) eq "mcol_row" ? 1000 : 280}]
save_image -width $width {*}$options $::env(IMAGE)
