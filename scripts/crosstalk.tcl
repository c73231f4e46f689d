proc finite {value} {
    expr {[string is double -strict $value] && abs($value) < 1e20}
}

# A driver's switching window for each clock that launches it, from the 50% arrivals widened by the ramp on each
# side: the reported slew is its 10% to 90% time, so the whole ramp spans 0.625 slew either side of the arrival.
proc pin_windows {pin} {
    set domains [get_property $pin clock_domains]
    set windows {}
    if {[llength $domains] == 1} {
        set early {}
        set late {}
        foreach edge {rise fall} {
            set value [get_property $pin arrival_min_$edge]
            if {[finite $value]} { lappend early $value }
            set value [get_property $pin arrival_max_$edge]
            if {[finite $value]} { lappend late $value }
        }
        if {[llength $early] && [llength $late]} {
            dict set windows [get_name [lindex $domains 0]] [list [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late]]
        }
    } elseif {[llength $domains] > 1} {
        # report_arrival gives each clock's own arrivals, where the properties give only the extremes
        sta::with_output_to_variable text { report_arrival -digits 3 $pin }
        foreach line [split $text \n] {
            if {[string trim $line] eq ""} continue
            if {![regexp {^\s*\((\S+) [\^v]\) r (\S+):(\S+) f (\S+):(\S+)\s*$} $line -> clock rise_min rise_max fall_min fall_max]} {
                fail "unparsed arrival line at [get_full_name $pin]: $line"
            }
            set early {}
            set late {}
            foreach value [list $rise_min $fall_min] {
                if {[finite $value]} { lappend early $value }
            }
            foreach value [list $rise_max $fall_max] {
                if {[finite $value]} { lappend late $value }
            }
            if {![llength $early] || ![llength $late]} continue
            set early [tcl::mathfunc::min {*}$early]
            set late [tcl::mathfunc::max {*}$late]
            if {[dict exists $windows $clock]} {
                lassign [dict get $windows $clock] known_early known_late
                set early [expr {min($early, $known_early)}]
                set late [expr {max($late, $known_late)}]
            }
            dict set windows $clock [list $early $late]
        }
    }
    if {![dict size $windows]} { return {} }
    set slew_min [get_property $pin slew_min]
    set slew_max [get_property $pin slew_max]
    if {![finite $slew_min] || ![finite $slew_max]} { return {} }
    set result {}
    dict for {clock edges} $windows {
        lassign $edges early late
        lappend result $clock [format %.3f [expr {$early - 0.625 * $slew_min}]] [format %.3f [expr {$late + 0.625 * $slew_max}]]
    }
    return $result
}

# every driver: a clock net's, one held by case analysis, one with windows, or one without
proc write_windows {path} {
    set out [open $path w]
    foreach clock [all_clocks] {
        puts $out "clock\t[get_name $clock]\t[get_property $clock period]"
    }
    set drivers [get_pins -hierarchical -filter "direction == output"]
    foreach port [all_inputs] {
        lappend drivers [sta::get_port_pin $port]
    }
    set count 0
    foreach pin $drivers {
        if {[get_property $pin is_hierarchical]} continue
        set name [get_full_name $pin]
        if {[sta::is_clock $pin]} {
            puts $out "pin\t$name\tclock"
        } elseif {[sta::pin_sim_logic_value $pin] in {0 1}} {
            puts $out "pin\t$name\tquiet"
        } else {
            set windows [pin_windows $pin]
            if {[llength $windows]} {
                puts $out "pin\t$name\ttimed\t[join $windows \t]"
            } else {
                puts $out "pin\t$name\tnone"
            }
        }
        incr count
    }
    puts $out "end\t$count"
    close $out
}

# rising arrival at every register clock pin, latest and earliest
proc sink_arrivals {} {
    set arrivals {}
    foreach pin [all_registers -clock_pins] {
        dict set arrivals [get_full_name $pin] [list [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
    }
    return $arrivals
}

proc write_sinks {path} {
    set out [open $path w]
    set arrivals [sink_arrivals]
    dict for {name edges} $arrivals {
        puts $out "sink\t$name\t[join $edges \t]"
    }
    puts $out "end\t[dict size $arrivals]"
    close $out
}

proc read_sinks {path} {
    if {![file readable $path]} { fail "cannot read clock sink file $path" }
    set handle [open $path]
    set arrivals {}
    set ended 0
    while {[gets $handle line] >= 0} {
        set fields [split $line \t]
        if {[lindex $fields 0] eq "sink" && [llength $fields] == 4} {
            dict set arrivals [lindex $fields 1] [lrange $fields 2 3]
        } elseif {[lindex $fields 0] eq "end" && [llength $fields] == 2 && [lindex $fields 1] == [dict size $arrivals]} {
            set ended 1
        } else {
            fail "unparsed line in $path: $line"
        }
    }
    close $handle
    if {!$ended} { fail "$path has no end line or misses sinks" }
    return $arrivals
}

# Global derates that the constraints set on clock paths, {late cell_delay ...}; object derates do not touch the
# clock tree's cells and wires.
proc constraint_derates {path} {
    if {![file readable $path]} { fail "cannot read $path for its derates" }
    set handle [open $path]
    set derates {}
    while {[gets $handle line] >= 0} {
        if {![regexp {^\s*set_timing_derate\s+(.*)$} $line -> words]} continue
        if {[string match {*\[*} $words] || [string match {*\\} $words]} continue
        set side {}
        set kinds {}
        set value {}
        set paths {}
        foreach word $words {
            switch -- $word {
                -early - -late { set side [string range $word 1 end] }
                -cell_delay - -net_delay - -cell_check { lappend kinds [string range $word 1 end] }
                -clock - -data { lappend paths [string range $word 1 end] }
                default {
                    if {![string is double -strict $word] || $value ne ""} { fail "unparsed derate in $path: $line" }
                    set value $word
                }
            }
        }
        if {$side eq "" || $value eq ""} { fail "unparsed derate in $path: $line" }
        if {$paths eq "data"} continue
        if {![llength $kinds]} { set kinds {cell_delay net_delay} }
        foreach kind $kinds {
            if {$kind ne "cell_check"} { dict set derates $side $kind $value }
        }
    }
    close $handle
    foreach side {late early} {
        foreach kind {cell_delay net_delay} {
            if {![dict exists $derates $side $kind]} { fail "$path sets no $side $kind derate" }
        }
    }
    return $derates
}

# The tree keeps its extracted couplings here, so its arrivals are the nominal ones. The widest ratio over the
# sinks from the sessions with the couplings doubled and dropped becomes a clock derate on top of the constraints'
# own, which path pessimism removal then takes off the common part of launch and capture.
proc apply_clock_derates {late_path early_path sdc tag} {
    set late_sinks [read_sinks $late_path]
    set early_sinks [read_sinks $early_path]
    set late {1.0 none}
    set early {1.0 none}
    set counted 0
    set skipped 0
    dict for {name edges} [sink_arrivals] {
        lassign $edges nominal_late nominal_early
        if {![finite $nominal_late] || ![finite $nominal_early] || $nominal_late <= 0 || $nominal_early <= 0} {
            incr skipped
            continue
        }
        if {![dict exists $late_sinks $name] || ![dict exists $early_sinks $name]} { fail "$tag: clock sink $name missing in a session's sink file" }
        set doubled [lindex [dict get $late_sinks $name] 0]
        set dropped [lindex [dict get $early_sinks $name] 1]
        if {![finite $doubled] || ![finite $dropped]} { fail "$tag: clock sink $name has no arrival with the couplings doubled or dropped" }
        set ratio [expr {$doubled / $nominal_late}]
        if {$ratio > [lindex $late 0]} { set late [list $ratio $name] }
        set ratio [expr {$dropped / $nominal_early}]
        if {$ratio < [lindex $early 0]} { set early [list $ratio $name] }
        incr counted
    }
    if {!$counted} { fail "$tag: no clock sink with an arrival" }
    set derates [constraint_derates $sdc]
    set applied {}
    foreach {side factor} [list late [lindex $late 0] early [lindex $early 0]] {
        foreach kind {cell_delay net_delay} {
            set value [expr {[dict get $derates $side $kind] * $factor}]
            set_timing_derate -clock -$side $value -$kind
            lappend applied "$side $kind [format %.4f $value]"
        }
    }
    puts [format "clock derate %s: late %.4f at %s, early %.4f at %s, over %d sinks (%d without arrival); clock paths %s" \
        $tag {*}$late {*}$early $counted $skipped [join $applied ", "]]
}

# worst failing endpoints of each check with the drivers along the path, in order
proc write_failing_paths {path limit} {
    set out [open $path w]
    set count 0
    foreach {check delay} {setup max hold min} {
        set paths [find_timing_paths -path_delay $delay -group_path_count $limit -endpoint_path_count 1 -slack_max 0 -sort_by_slack]
        set written 0
        foreach timing_path $paths {
            set slack [get_property $timing_path slack]
            if {$slack >= 0 || $written >= $limit} continue
            set drivers {}
            foreach point [get_property $timing_path points] {
                set pin [get_property $point pin]
                set name [get_full_name $pin]
                set port [expr {[string first / $name] < 0}]
                set direction [get_property $pin direction]
                if {($port && $direction eq "input") || (!$port && $direction eq "output")} {
                    if {[lindex $drivers end] ne $name} { lappend drivers $name }
                }
            }
            puts $out "path\t$check\t[get_full_name [get_property $timing_path endpoint]]\t[format %.1f $slack]\t[join $drivers " "]"
            incr written
            incr count
        }
    }
    puts $out "end\t$count"
    close $out
}
