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

# cells and macros over a faint grid, without the routing layers that hide them
gui::set_display_controls "Layers/*" visible false
foreach layer {M1 M2 M5 M6 M7 M8 M9} {
    gui::set_display_controls "Layers/$layer" visible true
}
gui::set_display_controls "Nets/Power" visible true
gui::set_display_controls "Nets/Ground" visible true
gui::set_display_controls "Nets/Signal" visible false
gui::set_display_controls "Nets/Clock" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Misc/Instances/*" visible true
set width [expr {$::env(DESIGN) eq "mcol_row" ? 1800 : 600}]
save_image -width $width $::env(IMAGE)
