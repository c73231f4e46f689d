# clock insertion, skew and slew of a final layout, one corner and mode a session; exits 1 where a limit is broken

source [file join [file dirname [file normalize [info script]]] .. flow common.tcl]

set corner $::env(CORNER)
set mode $::env(MODE)
set report $::env(REPORT)
set insertion_limit $::env(INSERTION_LIMIT)
set skew_limit $::env(SKEW_LIMIT)
set slew_limit $::env(SLEW_LIMIT)

read_libraries
read_db $out_dir/final.odb
set ::clock_tree_built 1
read_sdc $::env(SDC)

# OpenSTA passes no edge through a clock gate whose test enable is held at 1, so in shift mode scan_en is
# left free here. The gates pass the clock either way, and the tree is the same in both modes.
if {$mode eq "shift"} {
    unset_case_analysis [get_ports scan_en]
}
set_propagated_clock [all_clocks]
read_spef $out_dir/final.spef

# axi clock gate enable
# Its path is timed before the derates come off, so that the slack is the one that sign-off judges. The
# gate's arrival is read with the rest of the tree below.
set axi_gate_checked [expr {[info exists axi_gate_pattern] && $mode eq "func" && $corner eq "slow"}]
set axi_enable_path {}
if {$axi_gate_checked} {
    set axi_gate_cells [get_cells -quiet $axi_gate_pattern]
    set axi_gate [expr {[llength $axi_gate_cells] == 1 ? [get_full_name $axi_gate_cells] : ""}]
    set enable_pin [expr {$axi_gate eq "" ? {} : [get_pins -quiet $axi_gate/ENA]}]
    if {[llength $enable_pin]} {
        set axi_enable_path [lindex [find_timing_paths -from [get_ports clk_axi_en] -to $enable_pin -path_delay max] 0]
    }
}

# the tree is judged as built, without the derates that the timing checks add
unset_timing_derate

# latency of a pin's rising edge of clock, early and late
proc rise_arrival {pin clock} {
    with_output_to_variable text { report_arrival -digits 3 $pin }
    set head "([get_name $clock] ^) r "
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
        return {}
    }
    list $early $late
}

set failures 0
proc verdict {text pass} {
    global report failures
    if {!$pass} {
        incr failures
    }
    report_line $report "[expr {$pass ? {PASS} : {FAIL}}] $text"
}

set tile_model {}
if {[info exists ::env(TILE_LEF)]} {
    set tile_model [file dirname $::env(TILE_LEF)]/mcol_tile_$corner.lib
}

# Latency counts from the clock port, so the delay of the driving cell that the constraints put on the port
# stays out; a generated clock counts from its master's port.
set port_arrival 0.0
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        if {[get_property $source is_port]} {
            set port_arrival [lindex [rise_arrival $source $clock] 1]
        }
    }
}

foreach clock [all_clocks] {
    if {[$clock is_virtual]} continue
    set name [get_name $clock]
    set sinks {}
    foreach pin [all_registers -clock $clock -rise_clock $clock -edge_triggered -clock_pins] {
        set cell [$pin instance]
        if {1 in [lmap out [get_pins -of_objects $cell -filter "direction == output"] { sta::is_clock $out }]} continue
        set arrival [rise_arrival $pin $clock]
        set master [[sta::sta_to_db_inst $cell] getMaster]
        if {[$master isBlock]} {
            # a tile's flops lie behind its clock pin by the latency of its model; other macros are no flops
            if {[$master getName] ne "mcol_tile" || ![llength $arrival]} continue
            lassign [model_latency $tile_model [get_property $pin slew_max]] inner_min inner_max
            set arrival [list [expr {[lindex $arrival 0] + $inner_min}] [expr {[lindex $arrival 1] + $inner_max}]]
        }
        if {![llength $arrival]} {
            verdict "$design $mode $corner $name: no clock arrival at [get_full_name $pin]" 0
            continue
        }
        lappend sinks [list [get_full_name $pin] {*}[lmap time $arrival { expr {$time - $port_arrival} }]]
    }
    if {![llength $sinks]} continue
    set latest [lindex [lsort -real -decreasing -index 2 $sinks] 0]
    set earliest [lindex [lsort -real -increasing -index 1 $sinks] 0]
    set skew [expr {[lindex $latest 2] - [lindex $earliest 1]}]
    verdict [format "%s %s %s %s: insertion %.1f ps at %s, limit %.1f" $design $mode $corner $name \
        [lindex $latest 2] [lindex $latest 0] $insertion_limit] [expr {[lindex $latest 2] <= $insertion_limit}]
    verdict [format "%s %s %s %s: skew %.1f ps over %d sinks, earliest %.1f ps at %s, limit %.1f" $design $mode $corner $name \
        $skew [llength $sinks] [lindex $earliest 1] [lindex $earliest 0] $skew_limit] [expr {$skew <= $skew_limit}]
}

# The row's skew limit is the tiles' own and a share for the tile clock pins, so at the slow corner the pins
# must lie within that share of each other, and the strip's registers and the SRAM within the tiles' flop
# arrivals, the pins' arrivals plus the model's latency, not widened.
if {[info exists ::env(TILE_PIN_SKEW_LIMIT)] && $corner eq "slow"} {
    set tile_pins [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name == mcol_tile" *] -filter "name == clk"]
    set pins {}
    set flops {}
    foreach pin $tile_pins {
        # the mode's own clock: clk in func, clk_scan in shift
        set clocks [get_property $pin clocks]
        set arrival [expr {[llength $clocks] ? [rise_arrival $pin [lindex $clocks 0]] : {}}]
        if {![llength $arrival]} {
            verdict "$design $mode $corner tile clock pins: no clock arrival at [get_full_name $pin]" 0
            continue
        }
        lassign [lmap time $arrival { expr {$time - $port_arrival} }] early late
        lassign [model_latency $tile_model [get_property $pin slew_max]] inner_min inner_max
        lappend pins [list [get_full_name $pin] $early $late]
        lappend flops [list [expr {$early + $inner_min}] [expr {$late + $inner_max}]]
    }
    if {[llength $pins] != 8} {
        verdict "$design $mode $corner tile clock pins: [llength $pins] pins with an arrival, 8 expected" 0
    } else {
        set earliest [lindex [lsort -real -increasing -index 1 $pins] 0]
        set latest [lindex [lsort -real -decreasing -index 2 $pins] 0]
        set spread [expr {[lindex $latest 2] - [lindex $earliest 1]}]
        verdict [format "%s %s %s tile clock pins: %.1f to %.1f ps, %.1f ps apart (%s to %s), limit %.1f" $design $mode $corner \
            [lindex $earliest 1] [lindex $latest 2] $spread [lindex $earliest 0] [lindex $latest 0] $::env(TILE_PIN_SKEW_LIMIT)] \
            [expr {$spread <= $::env(TILE_PIN_SKEW_LIMIT)}]

        set low [tcl::mathfunc::min {*}[lmap flop $flops { lindex $flop 0 }]]
        set high [tcl::mathfunc::max {*}[lmap flop $flops { lindex $flop 1 }]]
        set strip {}
        foreach pin [concat [all_registers -edge_triggered -clock_pins] \
                [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name =~ fakeram*" *] -filter "name == clk"]] {
            set cell [$pin instance]
            if {[get_property $cell ref_name] eq "mcol_tile"} continue
            if {1 in [lmap out [get_pins -of_objects $cell -filter "direction == output"] { sta::is_clock $out }]} continue
            set clocks [get_property $pin clocks]
            set arrival [expr {[llength $clocks] ? [rise_arrival $pin [lindex $clocks 0]] : {}}]
            if {![llength $arrival]} {
                verdict "$design $mode $corner strip registers: no clock arrival at [get_full_name $pin]" 0
                continue
            }
            lappend strip [list [get_full_name $pin] {*}[lmap time $arrival { expr {$time - $port_arrival} }]]
        }
        set first [lindex [lsort -real -increasing -index 1 $strip] 0]
        set last [lindex [lsort -real -decreasing -index 2 $strip] 0]
        set outside [llength [lsearch -all -inline -not [lmap sink $strip {
            expr {[lindex $sink 1] >= $low && [lindex $sink 2] <= $high} }] 1]]
        verdict [format "%s %s %s strip registers: %.1f to %.1f ps (%s, %s) within the tiles' flops at %.1f to %.1f ps, %d of %d outside" \
            $design $mode $corner [lindex $first 1] [lindex $last 2] [lindex $first 0] [lindex $last 0] $low $high \
            $outside [llength $strip]] [expr {$outside == 0}]
    }
}

# slew at every pin of the clock network: the port, buffers, gates and clock pins of registers and macros
set worst {0 {}}
set over 0
set count 0
set clock_pins [lsearch -all -inline -not [lmap pin [get_pins -hierarchical *] { expr {[sta::is_clock $pin] ? $pin : ""} }] {}]
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        if {[get_property $source is_port]} {
            lappend clock_pins $source
        }
    }
}
foreach pin $clock_pins {
    incr count
    set slew [get_property $pin slew_max]
    if {$slew > [lindex $worst 0]} {
        set worst [list $slew [get_full_name $pin]]
    }
    if {$slew > $slew_limit} {
        incr over
    }
}
verdict [format "%s %s %s: clock slew at most %.1f ps at %s over %d pins, %d over the limit of %.1f" $design $mode $corner \
    {*}$worst $count $over $slew_limit] [expr {$over == 0}]

# axi clock gate arrival and enable slack
if {$axi_gate_checked} {
    set axi_gate_floor 190.0
    set gate_clock [expr {$axi_gate eq "" ? {} : [get_pins -quiet $axi_gate/CLK]}]
    set arrival [expr {[llength $gate_clock] ? [rise_arrival $gate_clock [get_clocks clk]] : {}}]
    set slack [expr {$axi_enable_path eq "" ? "" : [get_property $axi_enable_path slack]}]
    if {$axi_gate eq ""} {
        verdict "$design $mode $corner clk_axi_en: no single AXI clock gate matches $axi_gate_pattern" 0
    } elseif {![llength $arrival] || ![string is double -strict $slack] || abs($slack) > 1e6} {
        verdict "$design $mode $corner clk_axi_en: no clock arrival at $axi_gate/CLK or no constrained path from clk_axi_en to $axi_gate/ENA" 0
    } else {
        lassign [lmap time $arrival { expr {$time - $port_arrival} }] early late
        verdict [format "%s %s %s clk_axi_en: setup slack %.1f ps at %s/ENA, gate clocked at %.1f to %.1f ps, floor %.1f" \
            $design $mode $corner $slack $axi_gate $early $late $axi_gate_floor] [expr {$slack >= 0}]
    }
}

exit [expr {$failures ? 1 : 0}]
