# Flat timing of the row with every tile copy as its own netlist and parasitics, one corner and mode a session.
# Usage: MODE=func CORNER=slow ROW_NETLIST=... ROW_SPEF=... TILE_NETLIST=... TILE_SPEF=... PORT_SDC=... REPORT=...
# With FLAT_SPEF set it reads that one file, extracted with the tiles' metal in place, for every net of the row and
# its tile copies instead of ROW_SPEF and TILE_SPEF, and COUPLING_FACTOR scales its coupling capacitance.
# With ESTIMATE_DEF set it instead writes the row's netlist and placement-estimated parasitics from that DEF.
# With BAND_NETS set to a table of nets it also reports the worst setup and hold slack through each of them.
# With TILE_SDC set it times the tile alone on TILE_NETLIST and TILE_SPEF, as the tile's own flow does.
# SETUP_SPEF and HOLD_SPEF, where set, replace the one parasitic file for late and early timing, and the settings
# that scripts/crosstalk.mk passes write switching windows, clock sink arrivals, clock stage delays and failing
# paths, or fix the port budgets at their reference pins' arrivals and apply clock derates per stage.

set platform $::env(FLOW_HOME)/platforms/asap7
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]
set sram_lib $platform/lib/NLDM/fakeram_256x64.lib

set check_name [expr {[info exists ::env(CHECK_NAME)] ? $::env(CHECK_NAME) : "flat_timing"}]

proc fail {text} {
    puts "FAIL $::check_name: $text"
    exit 1
}

source [file join [file dirname [info script]] .. flow libraries.tcl]
read_cell_libraries $corner [list $sram_lib]

# row netlist and estimated parasitics, until the row is routed
if {[info exists ::env(ESTIMATE_DEF)]} {
    read_cell_lefs [list $::env(TILE_LEF) $platform/lef/fakeram_256x64.lef]
    read_liberty $::env(TILE_LIB)
    if {![file readable $::env(ESTIMATE_DEF)]} { fail "cannot read $::env(ESTIMATE_DEF)" }
    read_def $::env(ESTIMATE_DEF)
    source $platform/setRC.tcl
    # clock nets as the tree was built, on M5
    set_wire_rc -clock -layer M5
    write_verilog $::env(ROW_NETLIST)
    estimate_parasitics -placement -spef_file $::env(ROW_SPEF)
    exit 0
}

set flat [info exists ::env(FLAT_SPEF)]
set tile_alone [info exists ::env(TILE_SDC)]
set split [info exists ::env(SETUP_SPEF)]
if {$tile_alone} {
    set inputs [expr {$split ? {TILE_NETLIST SETUP_SPEF HOLD_SPEF TILE_SDC} : {TILE_NETLIST TILE_SPEF TILE_SDC}}]
} elseif {$split} {
    set inputs {ROW_NETLIST TILE_NETLIST SETUP_SPEF HOLD_SPEF PORT_SDC}
} else {
    set inputs [expr {$flat ? {ROW_NETLIST TILE_NETLIST FLAT_SPEF PORT_SDC} : {ROW_NETLIST ROW_SPEF TILE_NETLIST TILE_SPEF PORT_SDC}}]
}
foreach name [concat $inputs MODE REPORT] {
    if {![info exists ::env($name)]} { fail "$name is not set" }
}
foreach name $inputs {
    if {![file readable $::env($name)]} { fail "cannot read $::env($name)" }
}
set mode $::env(MODE)
set tag "$mode $corner"

read_verilog $::env(TILE_NETLIST)
if {$tile_alone} {
    if {[catch {link_design mcol_tile} message]} { fail "$tag: link: $message" }
    set ::clock_tree_built 1
    if {[catch {read_sdc $::env(TILE_SDC)} message]} { fail "$tag: read_sdc: $message" }
    set_propagated_clock [all_clocks]
} else {
    read_verilog $::env(ROW_NETLIST)
    if {[catch {link_design mcol_row} message]} { fail "$tag: link: $message" }

    set tiles [get_cells -filter "ref_name == mcol_tile" *]
    if {[llength $tiles] != 8} { fail "$tag: [llength $tiles] tile instances, 8 expected" }

    # The port budgets count from the reference pins that the level's own timing chose with the tiles as their
    # models (scripts/port_constraints.tcl), as sign-off times them.
    set ::clock_tree_built 1
    read_sdc $::env(PORT_SDC)
    set_propagated_clock [all_clocks]
}

# The flat file names each tile copy's nets under the copy's path, and a net that crosses a tile pin under the
# row's name.
if {$split} {
    # each coupling is grounded capacitance already, so the default factor of 1 reads the files as written
    foreach {side name} {-max SETUP_SPEF -min HOLD_SPEF} {
        if {[catch {read_spef $side $::env($name)} message]} { fail "$tag: read_spef $side: $message" }
    }
} elseif {$flat || $tile_alone} {
    set factor [expr {[info exists ::env(COUPLING_FACTOR)] ? $::env(COUPLING_FACTOR) : 1.0}]
    set spef [expr {$flat ? $::env(FLAT_SPEF) : $::env(TILE_SPEF)}]
    if {[catch {read_spef -coupling_reduction_factor $factor $spef} message]} {
        fail "$tag: read_spef: $message"
    }
} else {
    read_spef $::env(ROW_SPEF)
    foreach tile $tiles {
        read_spef -path [get_full_name $tile] $::env(TILE_SPEF)
    }
}

# nets that no parasitics cover would be timed as ideal wires
# Unannotated drivers on nets without loads (unread address bits, spare adder outputs) are left out,
# and any other one fails, since it would be timed as an ideal wire.
sta::with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
puts [join [regexp -all -inline -line {^Found.*$} $annotation] \n]

# Every net of the flat file is one network from its driver to all its loads, so a driver whose network misses a
# load means that the file and the netlists differ.
if {($flat || $tile_alone || $split) && [regexp {Found (\d+) partially unannotated drivers} $annotation -> partial] && $partial > 0} {
    fail "$tag: $partial drivers whose parasitics miss some of their loads; the flat parasitics do not match the netlists"
}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> listed]} {
    fail "$tag: no parasitic annotation summary"
}
set unannotated {}
foreach line [lrange [split [lindex [regexp -inline {unannotated drivers\.\n(.*?)Found} $annotation] 1] \n] 0 end] {
    set name [string trim $line]
    if {$name eq ""} continue
    set object [expr {[string match */* $name] ? [get_pins -quiet $name] : [get_ports -quiet $name]}]
    if {$object eq ""} { fail "$tag: unparsed annotation line: $name" }
    set net [expr {[string match */* $name] ? [get_nets -quiet -of_objects $object] : [get_nets -quiet $name]}]
    if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
        lappend unannotated $name
    }
}

set crosstalk [expr {[info exists ::env(WINDOWS)] || [info exists ::env(SINKS)] || [info exists ::env(STAGES)]
    || [info exists ::env(CLOCK_LATE)] || [info exists ::env(PATHS)]}]
if {$crosstalk} {
    source [file join [file dirname [info script]] crosstalk.tcl]
}
if {[info exists ::env(CLOCK_LATE)]} {
    foreach name {CLOCK_EARLY CLOCK_LATE_STAGES CLOCK_EARLY_STAGES STAGE_TABLE PORT_TABLE} {
        if {![info exists ::env($name)]} { fail "$name is not set" }
    }
    fix_port_references $tag $::env(PORT_TABLE) [file rootname $::env(PORT_TABLE)].sdc
    level_clock_factors $::env(CLOCK_LATE) $::env(CLOCK_EARLY) $tag
    apply_clock_derates $::env(CLOCK_LATE_STAGES) $::env(CLOCK_EARLY_STAGES) \
        [expr {$tile_alone ? $::env(TILE_SDC) : $::env(PORT_SDC)}] $tag $::env(STAGE_TABLE)
    report_port_references $tag
}
if {[info exists ::env(WINDOWS)]} {
    write_windows $::env(WINDOWS)
}
if {[info exists ::env(SINKS)]} {
    write_sinks $::env(SINKS)
}
if {[info exists ::env(STAGES)]} {
    write_stages $::env(STAGES)
}

set report [open $::env(REPORT) w]
puts $report "flat timing, $tag, [llength $unannotated] loaded drivers without parasitics of $listed listed"
foreach delay {max min} {
    sta::with_output_to_variable paths {
        report_checks -path_delay $delay -group_path_count 5 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1
    }
    puts $report $paths
}
close $report

# worst slack through each net that carries added capacitance
if {[info exists ::env(BAND_NETS)]} {
    set table [open $::env(BAND_NETS)]
    gets $table
    set band_nets {}
    while {[gets $table line] >= 0} {
        set name [string map {\\ {}} [lindex [split $line \t] 0]]
        if {[lsearch -exact $band_nets $name] < 0} { lappend band_nets $name }
    }
    close $table
    foreach name $band_nets {
        set net [get_nets -quiet [string map {[ \\[ ] \\] * \\* ? \\?} $name]]
        if {$net eq ""} { fail "$tag: band net $name is not in the netlist" }
        set slacks {}
        foreach delay {max min} {
            set path [lindex [find_timing_paths -through $net -path_delay $delay -group_path_count 1] 0]
            lappend slacks [expr {$path eq "" ? "none" : [format %.1f [get_property $path slack]]}]
        }
        puts "band net $name: setup [lindex $slacks 0] ps, hold [lindex $slacks 1] ps"
    }
}

set failed 0
foreach {check delay} {setup max hold min} {
    set worst [expr {[sta::worst_slack_cmd $delay] * 1e12}]
    set total [expr {[sta::total_negative_slack_cmd $delay] * 1e12}]
    set path [lindex [find_timing_paths -path_delay $delay -group_path_count 1] 0]
    set endpoint [expr {$path eq "" ? "none" : [get_full_name [get_property $path endpoint]]}]
    set startpoint [expr {$path eq "" ? "none" : [get_full_name [get_property $path startpoint]]}]
    set line [format "%s %s %s: WNS %.1f ps, TNS %.1f ps, worst %s to %s" $check $mode $corner $worst $total $startpoint $endpoint]
    if {$path eq "" || $worst < 0} {
        puts "FAIL $check_name: $line"
        incr failed
    } else {
        puts "PASS $check_name: $line"
    }
}
if {[llength $unannotated]} {
    puts "FAIL $check_name: parasitics $tag: [llength $unannotated] loaded drivers without parasitics, first [lindex $unannotated 0]"
    incr failed
} else {
    puts "PASS $check_name: parasitics $tag: every loaded driver annotated ($listed unloaded left out)"
}
if {[info exists ::env(PATHS)]} {
    write_failing_paths $::env(PATHS) 200
}
if {$crosstalk} {
    puts "END $check_name: $tag"
}
exit [expr {$failed ? 1 : 0}]
