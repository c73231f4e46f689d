# shared set-up of every stage: libraries, the level's settings and checkpoints

set flow_dir [file dirname [file normalize [info script]]]
set design $::env(DESIGN)
set out_dir $::env(OUT_DIR)
set platform $::env(FLOW_HOME)/platforms/asap7
file mkdir $out_dir

source $flow_dir/$design.cfg.tcl
if {[info exists ::env(SETTINGS)] && $::env(SETTINGS) ne ""} {
    source $::env(SETTINGS)
}

set_thread_count $::env(THREADS)

# setup margin of the repairs once the tree is built, where a level's settings ask for one
set setup_margin_option [expr {[info exists setup_margin] ? [list -setup_margin $setup_margin] : {}}]

# one corner unless a stage names several; CORNER picks the single one, the slow one by default
proc read_libraries {{corners {}}} {
    global platform lib_vts macro_lefs macro_libs
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach vt $lib_vts {
        read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    foreach lef $macro_lefs {
        read_lef $lef
    }

    if {![llength $corners]} {
        set corners [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]
    }
    if {[llength $corners] > 1} {
        define_corners {*}$corners
    }
    set tag [dict create R RVT L LVT SL SLVT]
    set process [dict create slow SS fast FF typical TT]
    foreach corner $corners {
        set option [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
        foreach vt $lib_vts {
            set v [dict get $tag $vt]
            foreach group {AO INVBUF OA SIMPLE SEQ} {
                read_liberty {*}$option [lindex [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${v}_[dict get $process $corner]_nldm_2*.lib*] 0]
            }
        }
        foreach lib [dict get $macro_libs $corner] {
            read_liberty {*}$option $lib
        }
    }

    # cells that synthesis leaves out stay out of repairs too, but scan flops and clock gates may be resized
    set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* DFFL* DHL* DLL* SDFL* ASYNC_DFF* *DFFHQNV* *DFFHQNH*}
}

proc load_stage {stage {corners {}}} {
    global out_dir
    read_libraries $corners
    read_db $out_dir/$stage.odb
    read_sdc $::env(SDC)
    source $::platform/setRC.tcl
}

proc save_stage {stage} {
    global out_dir
    write_db $out_dir/$stage.odb
    write_def $out_dir/$stage.def
}

# ASAP7 has one set of extraction rules, so both corners read the same parasitics
proc extract_corners {spef} {
    global platform
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $spef
    foreach corner {slow fast} {
        read_spef -corner $corner $spef
    }
}

# area of the standard cells, taps and fill left out
proc standard_cell_area {{swap {}}} {
    set area 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP" || [$master getType] eq "CORE_SPACER"} continue
        set name [$master getName]
        if {[dict exists $swap $name]} {
            set master [[ord::get_db] findMaster [dict get $swap $name]]
        }
        set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    }
    return $area
}

# Nets that stay out of the band over the tiles: every clock net, gated ones included, and each named tile pin's
# net with all that its source drives through buffers and inverters, the row's own loads included.
proc band_free_nets {} {
    global band_free_pins
    set block [ord::get_db_block]
    set visited [dict create]
    foreach net [$block getNets] {
        set clock [expr {[$net getSigType] eq "CLOCK"}]
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [regexp {^(CLK|clk)$} [[$iterm getMTerm] getName]]} { set clock 1 }
        }
        if {$clock} {
            dict set visited [$net getName] 1
        }
    }
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach name $band_free_pins {
            set iterm [$inst findITerm $name]
            if {$iterm eq "NULL" || $iterm eq "" || [$iterm getNet] eq "NULL"} continue
            set net [$iterm getNet]
            if {[$iterm isInputSignal]} {
                set net [buffered_source $net]
                dict unset visited [$net getName]
            }
            buffered_fanout $net visited
        }
    }
    dict keys $visited
}

proc is_buffer {inst} {
    regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]
}

# the net that drives this one through a chain of buffers and inverters
proc buffered_source {net} {
    while {1} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq "" || ![is_buffer [$driver getInst]]} {
            return $net
        }
        foreach input [[$driver getInst] getITerms] {
            if {[$input isInputSignal] && [$input getNet] ne "NULL"} { set net [$input getNet] }
        }
    }
}

# a net and every net that it drives through buffers and inverters
proc buffered_fanout {net visited_name} {
    upvar 1 $visited_name visited
    if {[dict exists $visited [$net getName]]} return
    dict set visited [$net getName] 1
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] || ![is_buffer [$iterm getInst]]} continue
        foreach output [[$iterm getInst] getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { buffered_fanout [$output getNet] visited }
        }
    }
}

# early and late arrival of a pin's rising clock edge at the slow corner
proc slow_arrival {pin} {
    with_output_to_variable text { report_arrival -scene slow -digits 3 $pin }
    if {![regexp {\(\S+ \^\) r ([-\d.]+):([-\d.]+)} $text -> early late]} {
        error "no clock arrival at [get_full_name $pin]"
    }
    list $early $late
}

# late clock arrival at the slow corner of every tile's clock pin, as a list of pin and arrival
proc tile_clock_arrivals {} {
    lmap pin [get_pins -of_objects [get_cells -filter "ref_name == mcol_tile" *] -filter "name == clk"] {
        list $pin [lindex [slow_arrival $pin] 1]
    }
}

# Tries each of a list of masters on a cell and leaves it on the one of least cost, its own master first, which
# is kept unless another does better. cost_command, called after each trial with no arguments, returns the cost
# and whether that master may be kept; the cell's own master is kept whatever the second says. Returns the cost
# and the master kept.
proc best_master {cell masters cost_command} {
    set best [list [lindex [{*}$cost_command] 0] [get_property $cell ref_name]]
    foreach master $masters {
        replace_cell $cell $master
        lassign [{*}$cost_command] cost allowed
        if {$allowed && $cost < [lindex $best 0]} {
            set best [list $cost $master]
        }
    }
    replace_cell $cell [lindex $best 1]
    return $best
}

# clock tree latency of a hardened block at a given slew at its clock pin, from its timing model of this corner
proc model_latency {lib_file slew} {
    set channel [open $lib_file]
    set text [read $channel]
    close $channel
    set latency {}
    foreach kind {min max} {
        set start [string first "timing_type : ${kind}_clock_tree_path" $text]
        if {$start < 0 || ![regexp {cell_rise\(([^)]*)\)\s*\{\s*values\("([^"]*)"\)} \
                [string range $text $start [expr {$start + 1000}]] -> template numbers]} {
            error "no ${kind}_clock_tree_path in $lib_file"
        }
        set values [split [string map {" " ""} $numbers] ,]
        if {[llength $values] == 1} {
            lappend latency [lindex $values 0]
            continue
        }
        set pattern [string map [list TEMPLATE $template] {lu_table_template\(TEMPLATE\)\s*\{[^\}]*index_1\("([^"]*)"\)}]
        regexp $pattern $text -> slews
        set slews [split [string map {" " ""} $slews] ,]
        set index 0
        while {$index < [llength $slews] - 2 && $slew > [lindex $slews [expr {$index + 1}]]} {
            incr index
        }
        lassign [lrange $slews $index $index+1] x0 x1
        lassign [lrange $values $index $index+1] y0 y1
        lappend latency [expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}]
    }
    return $latency
}

# the measured pessimism that a level's settings give its timing model of one corner: early_output PS,
# input_hold PS and hold_pins REGEXP, as the model's comparison with flat timing found them
proc model_guard {lib settings} {
    set arguments [list --lib $lib]
    dict for {name value} $settings {
        lappend arguments --[string map {_ -} $name] $value
    }
    puts [exec python3 [file join $::flow_dir model_guard.py] {*}$arguments]
}

# Detailed routing of the route stage, and of an ECO once its touched nets' wires are removed. The router can stop
# on a pin that lost its access next to a new cell, on a net that was not touched. Where the router's hook tells so
# from its error, the wires of the nets of the pins that the error names are then removed too and the route is run
# once more; any other error stops the stage. The extraction stops on a short, so the router goes on while it
# leaves markers, twice more at most. Returns the nets so rerouted and the markers that the router leaves.
proc route_touched_nets {drc_report} {
    global route_iterations
    set rerouted {}
    for {set round 0} {$round < 3} {incr round} {
        if {[catch {detailed_route -output_drc $drc_report -droute_end_iter $route_iterations -verbose 1} message]} {
            set ::route_error $message
            set ::route_lost_access 0
            set ::route_access_pins {}
            run_hook route_error
            if {!$::route_lost_access} {
                error $message
            }
            foreach pin $::route_access_pins {
                set term [[ord::get_db_block] findITerm $pin]
                if {$term ne "NULL" && [$term getNet] ne "NULL" && [[$term getNet] getWire] ne "NULL"} {
                    odb::dbWire_destroy [[$term getNet] getWire]
                    lappend rerouted [[$term getNet] getName]
                }
            }
            detailed_route -output_drc $drc_report -droute_end_iter $route_iterations -verbose 1
        }
        set markers 0
        if {[file exists $drc_report]} {
            set channel [open $drc_report]
            set markers [regexp -all -line {^violation type} [read $channel]]
            close $channel
        }
        if {$markers == 0} break
    }
    list $rerouted $markers
}

# steps that only the installed router has stand in tools/hooks
proc run_hook {name} {
    if {[info exists ::env(PNR_HOOKS)] && $::env(PNR_HOOKS) ne "" && [file exists $::env(PNR_HOOKS)/$name.tcl]} {
        source $::env(PNR_HOOKS)/$name.tcl
    }
}

proc report_line {file text} {
    puts $text
    set channel [open $file a]
    puts $channel $text
    close $channel
}
