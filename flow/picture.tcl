set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
if {$::env(DESIGN) eq "mcol_row"} {
    read_lef $::env(TILE_LEF)
    read_lef $platform/lef/fakeram_256x64.lef
}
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
set width [expr {$::env(DESIGN) eq "mcol_row" ? 1000 : 280}]
save_image -width $width {*}$options $::env(IMAGE)
