# figures of a stage: setup and hold at the slow corner, area, utilization and routing overflow

proc picoseconds {seconds} {
    expr {$seconds * 1e12}
}

proc report_stage {stage {congestion 1}} {
    global out_dir design
    set file $out_dir/$stage.rpt
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
    set cells [standard_cell_area]
    set macros 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} {
            set macros [expr {$macros + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
        }
    }
    report_line $file [format "%s %s: WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" $design $stage \
        [picoseconds [sta::worst_slack_cmd max]] [picoseconds [sta::total_negative_slack_cmd max]] \
        [picoseconds [sta::worst_slack_cmd min]]]
    report_line $file [format "cells %d, cell area %.1f um2, macro area %.1f um2, core %.1f um2, utilization %.1f%%" \
        [llength [$block getInsts]] $cells $macros $core_area [expr {100 * ($cells + $macros) / $core_area}]]
    set flavours [dict create R 0 L 0 SL 0]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] in {CORE_WELLTAP CORE_SPACER}} continue
        if {[regexp {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> flavour]} {
            dict incr flavours $flavour
        }
    }
    set standard [tcl::mathop::+ {*}[dict values $flavours]]
    report_line $file [format "threshold share: RVT %.1f%%, LVT %.1f%%, SLVT %.1f%%" \
        {*}[lmap flavour {R L SL} { expr {100.0 * [dict get $flavours $flavour] / $standard} }]]
    with_output_to_variable paths {
        report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1
    }
    set channel [open $out_dir/$stage.paths.rpt w]
    puts $channel $paths
    close $channel

    if {!$congestion} return

    # routing demand on a throw-away global route; the report lists each crowded gcell
    set congestion $out_dir/$stage.congestion.rpt
    file delete $congestion
    run_hook pre_global_route
    global_route -allow_congestion -congestion_report_file $congestion
    set crowded 0
    if {[file exists $congestion]} {
        set channel [open $congestion]
        set crowded [regexp -all -line {^violation type} [read $channel]]
        close $channel
    }
    report_line $file "global route: $crowded crowded gcells"
}
