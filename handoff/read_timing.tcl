set design $::env(DESIGN)
set corner $::env(CORNER)
set mode $::env(MODE)
set report_file $::env(REPORT)
set tag "$design $mode $corner"
file delete $report_file

proc fail {text} {
    puts "FAIL read_timing: $::tag: $text"
    exit 1
}

proc note {text} {
    puts $text
    set channel [open $::report_file a]
    puts $channel $text
    close $channel
}

proc picoseconds {seconds} {
    format %.1f [expr {$seconds * 1e12}]
}

# abstracts only where the session has a layout database, whose macros the project's constraints leave out
source [file join [file dirname [info script]] .. flow libraries.tcl]
if {[info exists ::env(MACRO_LEFS)]} {
    read_cell_lefs $::env(MACRO_LEFS)
}
read_cell_libraries $corner $::env(MACRO_LIBS)
note "read_liberty: cells at $corner[join [lmap lib $::env(MACRO_LIBS) { set lib ", $lib" }] {}]"

if {[catch {read_verilog $::env(NETLIST)} message]} { fail "read_verilog: $message" }
if {[catch {link_design $design} message] || $message eq "0"} { fail "link_design $design failed: $message" }
note "read_verilog $::env(NETLIST), link_design $design: [llength [get_cells *]] instances, [llength [get_ports *]] ports"

if {[catch {read_spef $::env(SPEF)} message] || $message eq "0"} { fail "read_spef $::env(SPEF) failed: $message" }
note "read_spef $::env(SPEF)"

# the project's own constraints take their port delays from the helper, after the tree is built
if {[info exists ::env(PROJECT_SDC)] && $::env(PROJECT_SDC)} {
    set ::clock_tree_built 1
}
if {[catch {read_sdc $::env(SDC)} message]} { fail "read_sdc $::env(SDC): $message" }
if {[info exists ::env(PROJECT_SDC)] && $::env(PROJECT_SDC)} {
    set_propagated_clock [all_clocks]
}

# The project's shift constraints get the hand-off's scan_en, so that both sessions time the same paths.
if {[info exists ::env(PROJECT_SDC)] && $::env(PROJECT_SDC) && $mode eq "shift"} {
    unset_case_analysis [get_ports scan_en]
    if {[catch {read_sdc [file join [file dirname [info script]] scan_enable.sdc]} message]} { fail "scan_enable.sdc: $message" }
}
note "read_sdc $::env(SDC): clocks [lsort [lmap clock [all_clocks] { get_name $clock }]]"

# drivers without parasitics: those on nets without loads are listed apart, any other would be an ideal wire
sta::with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers} $annotation -> listed]} { fail "no parasitic annotation summary" }
set loaded {}
set unloaded {}
foreach line [split [lindex [regexp -inline {unannotated drivers\.\n(.*?)Found} $annotation] 1] \n] {
    set name [string trim $line]
    if {$name eq ""} continue
    set object [expr {[string match */* $name] ? [get_pins -quiet $name] : [get_ports -quiet $name]}]
    if {$object eq ""} { fail "unparsed annotation line: $name" }
    set net [expr {[string match */* $name] ? [get_nets -quiet -of_objects $object] : [get_nets -quiet $name]}]
    if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
        lappend loaded $name
    } else {
        lappend unloaded $name
    }
}
note "unannotated drivers: [llength $loaded] with loads, [llength $unloaded] without ([join [lrange $unloaded 0 4] {, }][expr {[llength $unloaded] > 5 ? ", ..." : ""}])"
foreach name $loaded { note "  loaded, unannotated: $name" }

# constraint coverage
sta::with_output_to_variable setup_text { check_setup -verbose }
set unconstrained 0
regexp {There (?:is|are) (\d+) unconstrained endpoints?} $setup_text -> unconstrained
note "check_setup: [expr {[string trim $setup_text] eq "" ? "clean" : "[llength [split [string trim $setup_text] \n]] lines, $unconstrained unconstrained endpoints"}]"
if {[string trim $setup_text] ne ""} { note [string trimright $setup_text] }

sta::with_output_to_variable types { report_check_types -violators -digits 1 }
if {[string trim $types] eq "" || [regexp {^Group\s+Slack\s+-+\s+No paths found\.$} [string trim $types]]} {
    note "report_check_types -violators: none"
} else {
    set sections [lsearch -all -inline -regexp [split $types \n] {^[a-z][a-z ]*$}]
    set paths [regexp -all -line {^\S+\s+-[0-9.]+$} $types]
    note "report_check_types -violators: $paths failing paths, [regexp -all {VIOLATED} $types] pins\
          [expr {[llength $sections] ? "in [join $sections {, }]" : ""}]"
    note [string trimright $types]
}

# worst paths and the port paths on their own; the report runs inside a proc, so its words are built here
foreach delay {max min} {
    sta::with_output_to_variable paths [list report_checks -path_delay $delay -group_path_count 3 -endpoint_path_count 1 -digits 1]
    if {![string match *Startpoint* $paths]} { fail "report_checks -path_delay $delay found no path" }
    note $paths
}
proc worst {delay args} {
    set path [lindex [find_timing_paths -path_delay $delay -group_path_count 1 {*}$args] 0]
    if {$path eq ""} { return "none" }
    format "%.1f ps (%s to %s)" [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]
}
set inputs [all_inputs -no_clocks]
note "FIGURE setup [picoseconds [sta::worst_slack_cmd max]] ps, TNS [picoseconds [sta::total_negative_slack_cmd max]] ps"
note "FIGURE hold [picoseconds [sta::worst_slack_cmd min]] ps, TNS [picoseconds [sta::total_negative_slack_cmd min]] ps"
note "FIGURE setup from inputs [worst max -from $inputs]"
note "FIGURE setup to outputs [worst max -to [all_outputs]]"
note "FIGURE hold from inputs [worst min -from $inputs]"
note "FIGURE hold to outputs [worst min -to [all_outputs]]"
note "FIGURE unconstrained $unconstrained, loaded unannotated [llength $loaded]"

# the SDC's loads come after the parasitics here: the figures must not move once these are read again
set before [list [sta::worst_slack_cmd max] [sta::worst_slack_cmd min] [worst max -to [all_outputs]]]
read_spef $::env(SPEF)
set after [list [sta::worst_slack_cmd max] [sta::worst_slack_cmd min] [worst max -to [all_outputs]]]
note "parasitics read again: [expr {$before eq $after ? "figures unchanged" : "figures moved: $before to $after"}]"
if {[llength $loaded]} { fail "[llength $loaded] loaded drivers without parasitics" }
puts "DONE read_timing: $tag"
exit 0
