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

# hand-off checks: every constraint matches, every endpoint is constrained, macros are legal, supplies are joined
set problems {}
set unmatched {}
foreach command {get_ports get_pins get_cells get_nets get_clocks} {
    rename ::$command ::matched_$command
    proc ::$command {args} [string map [list COMMAND $command] {
        set found [::matched_COMMAND {*}$args]
        if {![llength $found] && "-quiet" ni $args} {
            lappend ::unmatched "COMMAND $args"
        }
        return $found
    }]
}
read_sdc $::env(SDC)
foreach command {get_ports get_pins get_cells get_nets get_clocks} {
    rename ::$command {}
    rename ::matched_$command ::$command
}
foreach query $unmatched {
    lappend problems "constraint matches nothing: $query"
}

with_output_to_variable unconstrained { check_setup -unconstrained_endpoints }
if {[string trim $unconstrained] ne ""} {
    lappend problems "unconstrained endpoints:\n$unconstrained"
}
set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros [lsearch -all -inline -not [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : ""} }] {}]
foreach inst $macros {
    set box [$inst getBBox]
    if {![$inst isFixed]} {
        lappend problems "macro [$inst getName] not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend problems "macro [$inst getName] outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
        lappend problems "macro [$inst getName] off the manufacturing grid"
    }
    foreach other $macros {
        set rect [$other getBBox]
        if {$other ne $inst && [$box xMin] < [$rect xMax] && [$rect xMin] < [$box xMax] &&
            [$box yMin] < [$rect yMax] && [$rect yMin] < [$box yMax]} {
            lappend problems "macro [$inst getName] overlaps [$other getName]"
        }
    }
}
foreach inst [$block getInsts] {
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
