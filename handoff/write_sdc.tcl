set design $::env(DESIGN)
set corner $::env(CORNER)
set source_sdc $::env(SDC)
set target $::env(HANDOFF_SDC)

proc fail {text} {
    puts "FAIL write_sdc: $text"
    exit 1
}

# The routed netlist and its parasitics at this corner alone, with the abstracts of cells and macros, so that the
# project's constraints pick the same register as sign-off does, which leaves macros out.
source [file join [file dirname [info script]] .. flow libraries.tcl]
read_cell_lefs $::env(MACRO_LEFS)
read_cell_libraries $corner $::env(MACRO_LIBS)
if {[catch {read_verilog $::env(NETLIST)} message]} { fail "read_verilog $::env(NETLIST): $message" }
if {[catch {link_design $design} message]} { fail "link_design $design: $message" }
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $source_sdc
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

# Each 'set NAME [at_mean_arrival CLOCK]' of the source times the ports that use NAME from the clock's arrival at
# the register nearest the mean. That register's arrival is folded in here as the timer applies it: the late one
# into -max and the early one into -min delays, added to input delays and taken from output delays.
# A generated clock's ports would also get its source latency up to the generating pin, which the folded
# arrival already holds, so their delays are marked -source_latency_included.
set channel [open $source_sdc]
set lines [split [string trimright [read $channel]] \n]
close $channel

set arrivals [dict create]
foreach line $lines {
    if {![regexp {^\s*set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$} $line -> name clock]} continue
    set words [at_mean_arrival $clock]
    if {[llength $words] != 4 || [lindex $words 2] ne "-reference_pin"} {
        fail "$clock has no register arrival at $corner; the tree is not built or not propagated"
    }
    set pin [lindex $words 3]
    set generated [get_property [get_clocks $clock] is_generated]
    dict set arrivals $name [dict create clock $clock pin [get_full_name $pin] generated $generated \
        max [get_property $pin arrival_max_rise] min [get_property $pin arrival_min_rise] \
        mean [mean_clock_arrival $clock]]
}
if {![dict size $arrivals]} { fail "$source_sdc takes no port delay from the mean clock arrival" }

# scan_en held at 1 on its port becomes the same constant on the scan flops' select pins alone
set channel [open [file join [file dirname [info script]] scan_enable.sdc]]
set scan_enable [split [string trimright [read $channel]] \n]
close $channel

set output {}
set pattern {^(\s*)(set_input_delay|set_output_delay)\s+\{\*\}\$(\w+)\s+-(max|min)\s+([-0-9.]+)\s+(.*)$}
foreach line $lines {
    if {[regexp {^\s*source\s+\S*/opt/signoff/} $line] || [regexp {^\s*set\s+\w+\s+\[at_mean_arrival\s} $line]} continue
    if {[regexp {^\s*set_case_analysis\s+1\s+\[get_ports\s+\{?scan_en\}?\]\s*$} $line]} {
        lappend output {*}$scan_enable
        continue
    }
    if {[regexp $pattern $line -> indent command name side delay objects]} {
        if {![dict exists $arrivals $name]} { fail "unknown clock variable in: $line" }
        set arrival [dict get $arrivals $name $side]
        set folded [expr {$command eq "set_input_delay" ? $delay + $arrival : $delay - $arrival}]
        set clock [dict get $arrivals $name clock]
        if {[dict get $arrivals $name generated]} { append clock " -source_latency_included" }
        lappend output [format "%s%s -clock %s -%s %.1f %s" $indent $command $clock $side $folded $objects]
        continue
    }
    if {[regexp {at_mean_arrival|mean_clock_arrival|/opt/signoff/} $line]} { fail "cannot fold: $line" }
    foreach name [dict keys $arrivals] {
        if {[string first "\$$name" $line] >= 0} { fail "cannot fold: $line" }
    }
    lappend output $line
}

set channel [open $target w]
puts $channel "# written by handoff/write_sdc.tcl from $source_sdc and the routed $design at the $corner corner"
foreach name [dict keys $arrivals] {
    dict with arrivals $name {
        set text [format "%s at %s, early %.1f ps, late %.1f ps (mean of the registers %.1f ps)" $clock $pin $min $max $mean]
    }
    puts $channel "# $text"
    puts $text
}
puts $channel "# the port delays below include that arrival: the late one in -max and the early one in -min"
if {[llength [lmap name [dict keys $arrivals] { if {[dict get $arrivals $name generated]} { set name } else continue }]]} {
    puts $channel "# a generated clock's arrival holds its source latency, so its port delays are marked -source_latency_included"
}
puts $channel [join $output \n]
puts $channel ""
puts $channel "# routed clock tree"
puts $channel "set_propagated_clock \[all_clocks\]"
close $channel
puts "wrote $target"
