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

# cells and macros with the M5 and M6 straps, without the rails, the signal wires and the straps above M6
set options {}
foreach {control value} {
    Layers/M1 false Layers/M2 false Layers/M3 false Layers/M4 false Layers/V1 false Layers/V2 false
    Layers/V3 false Layers/V4 false Layers/V5 false Layers/V6 false
    Layers/M7 false Layers/M8 false Layers/M9 false Layers/V7 false Layers/V8 false Layers/V9 false
    Nets/Signal false Nets/Clock false Misc/Instances/Names false Misc/Instances/Pins false
} {
    lappend options -display_option [list $control $value]
}
set width [expr {$::env(DESIGN) eq "mcol_row" ? 1000 : 280}]
save_image -width $width {*}$options $::env(IMAGE)
