lassign $argv top out sdc
set sources [lrange $argv 3 end]
file mkdir $out

set threads 4
if {[info exists ::env(SYNTH_THREADS)]} { set threads $::env(SYNTH_THREADS) }
set_thread_count $threads

# slow corner libraries, three threshold flavours, regular first for the units
set platform $::env(FLOW_HOME)/platforms/asap7
foreach flavour {RVT LVT SLVT} {
  foreach group {INVBUF SIMPLE AO OA SEQ} {
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_SS_nldm_2*.lib*]
  }
}
read_liberty $platform/lib/NLDM/fakeram_256x64.lib
if {[info exists ::env(SYNTH_MACRO_LIBS)]} {
  foreach lib $::env(SYNTH_MACRO_LIBS) { read_liberty $lib }
}

read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
read_lef [glob $platform/lef/asap7sc7p5t_28_{R,L,SL}_1x_220121a.lef] $platform/lef/fakeram_256x64.lef

# cells the flow must not meet
# DFFHQx4 has no scan twin, so flops stay on DFFHQN, which the floorplan step swaps to SDFH
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* DFFL* DHL* DLL* SDF* ICG* ASYNC_DFF* *DFFHQNV* *DFFHQNH*}

# registers keep the source's names and polarity until the outline is frozen
set_reset_inputs rst_n
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set rtl_options {}
foreach module [expr {[info exists ::env(SYNTH_BLACKBOX)] ? $::env(SYNTH_BLACKBOX) : {}}] {
  lappend rtl_options -blackbox $module
}
foreach parameter [expr {[info exists ::env(SYNTH_PARAMETERS)] ? $::env(SYNTH_PARAMETERS) : {}}] {
  lappend rtl_options -parameter $parameter
}
read_rtl -top $top {*}$rtl_options $sources

read_sdc -read_dir /opt/signoff $sdc

synthesize -stages $out/stages

write_netlist $out/synth.v
report_results > $out/results.rpt
report_cell_usage -flat > $out/cells.rpt
report_checks -path_count 20 > $out/paths.rpt

# threshold share, counted on standard cells only
set counts [dict create R 0 L 0 SL 0 other 0]
foreach cell [get_cells *] {
  set name [get_property $cell ref_name]
  if {[regexp {_ASAP7_75t_(R|L|SL)$} $name -> flavour]} {
    dict incr counts $flavour
  } else {
    dict incr counts other
  }
}
set standard [expr {[dict get $counts R] + [dict get $counts L] + [dict get $counts SL]}]
set report [open $out/flavours.rpt w]
puts $report [format "%-8s %8s %7s" flavour cells share]
foreach flavour {R L SL} {
  set cells [dict get $counts $flavour]
  puts $report [format "%-8s %8d %6.1f%%" $flavour $cells [expr {100.0 * $cells / max($standard, 1)}]]
}
puts $report [format "%-8s %8d" standard $standard]
puts $report [format "%-8s %8d" macros [dict get $counts other]]
close $report
