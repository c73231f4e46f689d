set platform $::env(FLOW_HOME)/platforms/asap7
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]

proc fail {text} {
    puts "FAIL model_check: $text"
    exit 1
}

foreach name {LEVEL VIEW MODE SDC PINS TABLE} {
    if {![info exists ::env($name)]} { fail "$name is not set" }
}
set level $::env(LEVEL)
set view $::env(VIEW)
set mode $::env(MODE)
set tag "$level $view $mode $corner"
foreach name {SDC PINS} {
    if {![file readable $::env($name)]} { fail "$tag: cannot read $::env($name)" }
}

source [file join [file dirname [info script]] .. flow libraries.tcl]
read_cell_libraries $corner [list $platform/lib/NLDM/fakeram_256x64.lib]

# netlists of the view
# tile level: the row with the tile's model, or with the tile's netlist in every copy
# row level: a wrapper around the row's model, or the row with the tile's netlist in every copy
set top mcol_row
switch -- $level/$view {
    tile/model {
        set files [list TILE_LIB ROW_NETLIST ROW_SPEF]
    }
    tile/flat - row/flat {
        set files [list TILE_NETLIST TILE_SPEF ROW_NETLIST ROW_SPEF]
    }
    row/model {
        set files [list ROW_LIB WRAPPER]
        set top mcol_row_wrapper
    }
    default {
        fail "$tag: unknown level or view"
    }
}
foreach name $files {
    if {![info exists ::env($name)]} { fail "$tag: $name is not set" }
    if {![file readable $::env($name)]} { fail "$tag: cannot read $::env($name)" }
}
switch -- $level/$view {
    tile/model {
        read_liberty $::env(TILE_LIB)
        read_verilog $::env(ROW_NETLIST)
    }
    row/model {
        read_liberty $::env(ROW_LIB)
        read_verilog $::env(WRAPPER)
    }
    default {
        read_verilog $::env(TILE_NETLIST)
        read_verilog $::env(ROW_NETLIST)
    }
}
if {[catch {link_design $top} message]} { fail "$tag: link: $message" }

set tile_cell [expr {[info exists ::env(TILE_CELL)] ? $::env(TILE_CELL) : "mcol_tile"}]
set tiles [get_cells -quiet -filter "ref_name == $tile_cell" *]
if {$level eq "tile" && ![llength $tiles]} { fail "$tag: no instance of $tile_cell" }

# Tile pins are timed with the port budgets' reference pins of the row's own timing in both views. The row's
# ports are timed against the clocks' own edges in both views, because the wrapper has no register to refer to.
set ::clock_tree_built [expr {!([info exists ::env(PORT_BUDGETS)] && $::env(PORT_BUDGETS) eq "edge")}]
read_sdc $::env(SDC)
set ::clock_tree_built 1
set_propagated_clock [all_clocks]

# the row's model is written on the row extracted with the tiles' metal in place, and compared on the same
if {$view eq "flat" && [info exists ::env(FLAT_SPEF)]} {
    if {![file readable $::env(FLAT_SPEF)]} { fail "$tag: cannot read $::env(FLAT_SPEF)" }
    read_spef $::env(FLAT_SPEF)
} else {
    if {[info exists ::env(ROW_SPEF)]} {
        read_spef $::env(ROW_SPEF)
    }
    if {$view eq "flat"} {
        foreach tile $tiles {
            read_spef -path [get_full_name $tile] $::env(TILE_SPEF)
        }
    }
}

# Each session names the pin at each clock's mean arrival and its early and late arrival. The wrapper around
# the row's model counts its port budgets from the flat session's, since it has no registers. The pin is picked
# here with the parasitics read, and can differ from the one that the constraints picked while they were read.
if {[info exists ::env(REFERENCE_REPORT)]} {
    if {[info commands at_mean_arrival] eq ""} { source /opt/signoff/sdc.tcl }
    set references [open $::env(REFERENCE_REPORT) w]
    foreach clock $::env(REFERENCE_CLOCKS) {
        set reference [at_mean_arrival $clock]
        set index [lsearch -exact $reference -reference_pin]
        if {$index < 0} { fail "$tag: clock $clock has no reference pin" }
        set pin [lindex $reference $index+1]
        set early [get_property $pin arrival_min_rise]
        set late [get_property $pin arrival_max_rise]
        puts $references [join [list $clock [get_full_name $pin] $early $late] \t]
    }
    close $references
}

# pins under test, from the model's Liberty
set pins {}
set source [open $::env(PINS)]
gets $source
while {[gets $source line] >= 0} {
    lassign [split $line \t] name direction
    lappend pins $name $direction
}
close $source
if {![llength $pins]} { fail "$tag: no pins in $::env(PINS)" }

if {$level eq "tile"} {
    set places [lmap tile $tiles { get_full_name $tile }]
} else {
    set places [list ""]
}

# The boundary is the last point outside the instance on a path into it and the first one outside on a path
# out of it, a leaf pin in both views, so that the two arrivals can be set side by side. The leaf on the far
# side of the pin (first inside for an input, first outside for an output) gives the net of its loads.
proc inside {name place} {
    string equal -length [string length "$place/"] "$place/" $name
}

proc boundary {path place direction} {
    set points {}
    foreach point [get_property $path points] {
        if {[catch {get_property $point pin} pin] || $pin eq ""} continue
        lappend points [list $pin [get_property $point arrival]]
    }
    if {$place eq "" && $direction eq "output"} {
        return [list [get_full_name [get_property $path endpoint]] [get_property $path arrival] ""]
    }
    if {$place eq ""} {
        if {![llength $points]} { return [list - - ""] }
        lassign [lindex $points 0] pin arrival
        return [list [get_full_name $pin] $arrival $pin]
    }
    set last {}
    set was_inside 0
    foreach point $points {
        lassign $point pin arrival
        set name [get_full_name $pin]
        set within [inside $name $place]
        if {$direction eq "input" && $within && $last ne ""} {
            return [concat $last [list $pin]]
        }
        if {$direction eq "output" && !$within && $was_inside} {
            return [list $name $arrival $pin]
        }
        set was_inside $within
        if {!$within} { set last [list $name $arrival] }
    }
    return [list - - ""]
}

# worst slack over the leaf loads that only a path through the pin reaches: inside for an input, outside for
# an output; a load that is itself a module pin counts with its own slack
proc load_slack {pin place direction delay far} {
    if {$place eq "" || ![get_property $pin is_hierarchical]} {
        set value [get_property $pin slack_$delay]
        return [expr {abs($value) > 1e20 ? "" : $value}]
    }
    if {$far eq ""} { return "" }
    set net [get_nets -quiet -of_objects $far]
    if {$net eq ""} { return "" }
    set worst ""
    set loads {}
    foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
        if {[get_full_name $load] eq [get_full_name $pin]} continue
        if {[inside [get_full_name $load] $place] == ($direction eq "input")} { lappend loads $load }
    }
    if {$direction eq "output"} {
        foreach port [get_ports -quiet -of_objects $net -filter "direction == output"] { lappend loads $port }
    }
    foreach load $loads {
        set value [get_property $load slack_$delay]
        if {abs($value) > 1e20} continue
        if {$worst eq "" || $value < $worst} { set worst $value }
    }
    return $worst
}

proc pin_row {option pin place direction delay} {
    set path [lindex [find_timing_paths $option $pin -path_delay $delay -group_path_count 1 -endpoint_path_count 1] 0]
    if {$path eq ""} {
        set loads [load_slack $pin $place $direction $delay ""]
        set open [lindex [find_timing_paths $option $pin -path_delay $delay -unconstrained -group_path_count 1] 0]
        set reason [expr {$open eq "" ? "no timing path (constant, disabled or unconnected)" : "unconstrained"}]
        return [list none - - - - $loads $reason]
    }
    lassign [boundary $path $place $direction] edge arrival far
    set loads [load_slack $pin $place $direction $delay $far]
    return [list [get_property $path slack] $edge $arrival \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]] $loads -]
}

set only_paths [expr {[info exists ::env(ONLY_PATHS)] && $::env(ONLY_PATHS)}]
if {$only_paths} { set places {} }
set table [open $::env(TABLE) w]
puts $table [join {instance pin direction check slack boundary arrival startpoint endpoint load_slack reason} \t]
set written 0
foreach place $places {
    foreach {name direction} $pins {
        set full [expr {$place eq "" ? $name : "$place/$name"}]
        set escaped [string map {[ \\[ ] \\] * \\* ? \\?} $full]
        set pin [expr {$place eq "" ? [get_ports -quiet $escaped] : [get_pins -quiet $escaped]}]
        if {$pin eq ""} {
            puts $table [join [list [expr {$place eq "" ? "-" : $place}] $name $direction setup none - - - - - "not in the netlist"] \t]
            puts $table [join [list [expr {$place eq "" ? "-" : $place}] $name $direction hold none - - - - - "not in the netlist"] \t]
            incr written 2
            continue
        }
        # a path ends at an input of the model and at an output port of the row, and passes anything else
        set option -through
        if {$view eq "model" && $direction eq "input" && $level eq "tile"} { set option -to }
        if {$level eq "row"} { set option [expr {$direction eq "input" ? "-from" : "-to"}] }
        foreach {check delay} {setup max hold min} {
            if {[catch {pin_row $option $pin $place $direction $delay} row]} {
                puts "ERROR model_check: $tag: $full $check: $row"
                puts $::errorInfo
                set row [list error - - - - - "session error"]
            }
            puts $table [join [concat [list [expr {$place eq "" ? "-" : $place}] $name $direction $check] $row] \t]
            incr written
        }
    }
}
puts $table "# end of table, $written rows, $tag"
close $table

# full paths through chosen pins, for a comparison arc by arc
if {[info exists ::env(PATHS)] && [file readable $::env(PATHS)]} {
    set source [open $::env(PATHS)]
    gets $source
    while {[gets $source line] >= 0} {
        lassign [split $line \t] label place name direction path_mode path_corner check
        if {$path_mode ne $mode || $path_corner ne $corner} continue
        set full [expr {$place eq "-" ? $name : "$place/$name"}]
        set escaped [string map {[ \\[ ] \\] * \\* ? \\?} $full]
        set pin [expr {$place eq "-" ? [get_ports -quiet $escaped] : [get_pins -quiet $escaped]}]
        set option -through
        if {$view eq "model" && $direction eq "input" && $level eq "tile"} { set option -to }
        if {$level eq "row"} { set option [expr {$direction eq "input" ? "-from" : "-to"}] }
        set delay [expr {$check eq "setup" ? "max" : "min"}]
        set file [file join $::env(PATHS_DIR) ${label}_$view.rpt]
        set report [open $file w]
        puts $report "$label: $full, $check, $tag"
        close $report
        if {$pin eq ""} {
            set report [open $file a]
            puts $report "pin not in the netlist"
            close $report
            continue
        }
        report_checks $option $pin -path_delay $delay -format full_clock_expanded -fields {slew cap input_pins} -digits 2 >> $file
    }
    close $source
}
puts "DONE model_check: $tag, $written rows"
exit 0
