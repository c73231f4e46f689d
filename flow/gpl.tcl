source [file join [file dirname [info script]] common.tcl]
source $flow_dir/scan.tcl

file delete $out_dir/gpl.rpt
load_stage 2_pdn
set_routing_layers -signal $signal_layers -clock $clock_layers

global_placement -timing_driven -density $density

# chains by location, then a short incremental placement pulls the scan nets in
set lengths [stitch_scan_chains $scan_first $scan_chains $scan_limit $scan_band $scan_buffer]
global_connect
report_line $out_dir/gpl.rpt "scan chains [llength $lengths], flops [tcl::mathop::+ {*}$lengths], longest [tcl::mathfunc::max {*}$lengths]"
global_placement -incremental -timing_driven -density $density

save_stage 3_gpl

# hand-off checks
set problems {}
with_output_to_variable unconstrained { check_setup -unconstrained_endpoints }
if {[string trim $unconstrained] ne ""} {
    lappend problems "unconstrained endpoints:\n$unconstrained"
}
foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            lappend problems "supply pin [$inst getName]/[[$iterm getMTerm] getName] unconnected"
        }
    }
}
foreach problem [lrange $problems 0 20] {
    report_line $out_dir/gpl.rpt $problem
}
if {[llength $problems]} {
    error "[llength $problems] hand-off problems after global placement"
}
