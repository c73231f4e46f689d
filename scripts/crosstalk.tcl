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

# Every clock net as a stage, its driving cell's delay plus the wire to each load, late and early for a rising
# and a falling load. The cell part takes only arcs from clock pins, so a clock gate's enable does not count.
proc clock_stages {} {
    set drivers {}
    foreach pin [get_pins -hierarchical -filter "direction == output"] {
        if {![get_property $pin is_hierarchical] && [sta::is_clock $pin]} { lappend drivers $pin }
    }
    foreach port [all_inputs] {
        set pin [sta::get_port_pin $port]
        if {[sta::is_clock $pin]} { lappend drivers $pin }
    }
    set stages {}
    foreach driver $drivers {
        # an edge without an arc for a transition (a clock gate's conditional arcs) reports 0 for it
        set cell {}
        foreach edge [get_timing_edges -to $driver] {
            if {![sta::is_clock [get_property $edge from_pin]]} continue
            foreach key {delay_max_rise delay_max_fall delay_min_rise delay_min_fall} {
                set value [get_property $edge $key]
                if {$value <= 0} continue
                if {![dict exists $cell $key]} {
                    dict set cell $key $value
                } elseif {[string match delay_max* $key]} {
                    dict set cell $key [expr {max($value, [dict get $cell $key])}]
                } else {
                    dict set cell $key [expr {min($value, [dict get $cell $key])}]
                }
            }
        }
        set cell [lmap key {delay_max_rise delay_max_fall delay_min_rise delay_min_fall} {
            expr {[dict exists $cell $key] ? [dict get $cell $key] : 0.0}
        }]
        set loads {}
        foreach edge [get_timing_edges -from $driver] {
            set wire {}
            foreach key {delay_max_rise delay_max_fall delay_min_rise delay_min_fall} offset $cell {
                lappend wire [expr {$offset + [get_property $edge $key]}]
            }
            set load [get_property $edge to_pin]
            set ::stage_pins([get_full_name $load]) $load
            dict set loads [get_full_name $load] $wire
        }
        set ::stage_pins([get_full_name $driver]) $driver
        dict set stages [get_full_name $driver] $loads
    }
    return $stages
}

proc write_stages {path} {
    set out [open $path w]
    set count 0
    dict for {driver loads} [clock_stages] {
        dict for {load delays} $loads {
            puts $out "stage\t$driver\t$load\t[join [lmap value $delays {format %.4f $value}] \t]"
            incr count
        }
    }
    puts $out "end\t$count"
    close $out
}

proc read_stages {path} {
    if {![file readable $path]} { fail "cannot read clock stage file $path" }
    set handle [open $path]
    set stages {}
    set count 0
    set ended 0
    while {[gets $handle line] >= 0} {
        set fields [split $line \t]
        set numbers 0
        foreach value [lrange $fields 3 6] {
            if {[finite $value]} { incr numbers }
        }
        if {!$ended && [lindex $fields 0] eq "stage" && [llength $fields] == 7 && $numbers == 4} {
            dict set stages [lindex $fields 1] [lindex $fields 2] [lrange $fields 3 6]
            incr count
        } elseif {!$ended && [lindex $fields 0] eq "end" && [llength $fields] == 2 && [lindex $fields 1] eq $count} {
            set ended 1
        } else {
            fail "unparsed line in $path: $line"
        }
    }
    close $handle
    if {!$ended} { fail "$path has no end line or misses stages" }
    return $stages
}

# The widest ratio over every register clock pin, as one factor for the whole level; reported beside the stage
# derates and not applied.
proc level_clock_factors {late_path early_path tag} {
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
    puts [format "clock level %s: late %.4f at %s, early %.4f at %s, over %d sinks (%d without arrival); not applied" \
        $tag {*}$late {*}$early $counted $skipped]
}

# The tree keeps its extracted couplings here, so its delays are the nominal ones. Each clock stage's widest ratio
# over its loads, from the sessions with the couplings doubled and dropped, becomes a derate on its driving cell
# and its net on top of the constraints' own, and path pessimism removal takes off the part that launch and
# capture share.
proc apply_clock_derates {late_path early_path sdc tag table} {
    set doubled [read_stages $late_path]
    set dropped [read_stages $early_path]
    set derates [constraint_derates $sdc]
    set out [open $table w]
    puts $out "driver\tnet\tloads\tlate\tlate_load\tnominal_late_ps\tdoubled_ps\tearly\tearly_load\tnominal_early_ps\tdropped_ps"
    set worst_late {1.0 none none none}
    set worst_early {1.0 none none}
    set stage_count 0
    set load_count 0
    set flat 0
    dict for {driver loads} [clock_stages] {
        if {![dict size $loads]} continue
        if {![dict exists $doubled $driver] || ![dict exists $dropped $driver]} {
            fail "$tag: clock net driven by $driver has no measured stage with the couplings doubled or dropped"
        }
        set late {1.0 none 0 0}
        set early {1.0 none 0 0}
        dict for {load nominal} $loads {
            if {![dict exists $doubled $driver $load] || ![dict exists $dropped $driver $load]} {
                fail "$tag: clock stage $driver to $load is not measured with the couplings doubled or dropped"
            }
            foreach index {0 1} {
                set base [lindex $nominal $index]
                set value [lindex [dict get $doubled $driver $load] $index]
                if {$base > 0} {
                    if {$value / $base > [lindex $late 0]} { set late [list [expr {$value / $base}] $load $base $value] }
                } elseif {$value > 0} {
                    fail "$tag: clock stage $driver to $load has no nominal delay"
                }
                set base [lindex $nominal [expr {$index + 2}]]
                set value [lindex [dict get $dropped $driver $load] [expr {$index + 2}]]
                if {$base > 0 && $value / $base < [lindex $early 0]} { set early [list [expr {$value / $base}] $load $base $value] }
            }
            incr load_count
        }
        if {[lindex $late 1] eq "none" && [lindex $early 1] eq "none"} { incr flat }

        # a net that crosses into a tile is one net object on each side of the tile pin, and each takes the derate
        set pin $::stage_pins($driver)
        set port [$pin is_top_level_port]
        set nets [list [get_nets -of_objects $pin]]
        foreach load [dict keys $loads] {
            set net [get_nets -of_objects $::stage_pins($load)]
            if {[lsearch -exact $nets $net] < 0} { lappend nets $net }
        }
        foreach side {late early} {
            set factor [lindex [set $side] 0]
            if {!$port} {
                set_timing_derate -clock -$side [expr {[dict get $derates $side cell_delay] * $factor}] -cell_delay \
                    [get_cells -of_objects $pin]
            }
            set_timing_derate -clock -$side [expr {[dict get $derates $side net_delay] * $factor}] -net_delay $nets
        }

        set name [get_full_name [lindex $nets 0]]
        puts $out [format "%s\t%s\t%d\t%.4f\t%s\t%.2f\t%.2f\t%.4f\t%s\t%.2f\t%.2f" $driver $name [dict size $loads] \
            {*}$late {*}$early]
        if {[lindex $late 0] > [lindex $worst_late 0]} { set worst_late [list [lindex $late 0] $driver $name [lindex $late 1]] }
        if {[lindex $early 0] < [lindex $worst_early 0]} { set worst_early [list [lindex $early 0] $driver $name] }
        incr stage_count
    }
    close $out
    if {!$stage_count} { fail "$tag: no clock stage" }
    puts [format "clock stages %s: late %.4f at %s (net %s), early %.4f at %s (net %s), over %d stages and %d loads (%d unchanged); constraint derates late %s / %s, early %s / %s" \
        $tag {*}[lrange $worst_late 0 2] {*}$worst_early $stage_count $load_count $flat \
        [dict get $derates late cell_delay] [dict get $derates late net_delay] \
        [dict get $derates early cell_delay] [dict get $derates early net_delay]]
    if {[lindex $worst_late 1] ne "none"} {
        check_stage_derate $tag {*}[lrange $worst_late 1 end] $derates [lindex $worst_late 0]
    }
}

# The derated stage as the timer sees it: the arrival across the driving cell and across the wire to the load,
# against each edge's own delay times the derate that was set on it.
proc check_stage_derate {tag driver net load derates factor} {
    set driver_pin $::stage_pins($driver)
    set load_pin $::stage_pins($load)
    set wire_edge [get_timing_edges -from $driver_pin -to $load_pin]
    set expected [expr {[get_property $wire_edge delay_max_rise] * [dict get $derates late net_delay] * $factor}]
    set seen [expr {[get_property $load_pin arrival_max_rise] - [get_property $driver_pin arrival_max_rise]}]
    set text [format "wire to %s %.2f ps, expected %.2f ps" $load $seen $expected]
    set good [expr {abs($seen - $expected) <= 0.001 * $expected + 0.01}]
    # a clock gate's conditional arcs report 0 for the rising output they do not have
    if {![$driver_pin is_top_level_port]} {
        set arcs {}
        foreach edge [get_timing_edges -to $driver_pin] {
            set from [get_property $edge from_pin]
            set sense [get_property $edge sense]
            set delay [get_property $edge delay_max_rise]
            if {![sta::is_clock $from] || $sense ni {positive_unate negative_unate} || $delay <= 0} continue
            set key [list $from [expr {$sense eq "positive_unate" ? "rise" : "fall"}]]
            if {![dict exists $arcs $key] || $delay > [dict get $arcs $key]} { dict set arcs $key $delay }
        }
        dict for {key delay} $arcs {
            lassign $key from edge_in
            set expected [expr {$delay * [dict get $derates late cell_delay] * $factor}]
            set seen [expr {[get_property $driver_pin arrival_max_rise] - [get_property $from arrival_max_$edge_in]}]
            append text [format ", cell from %s %.2f ps, expected %.2f ps" [get_full_name $from] $seen $expected]
            set good [expr {$good && abs($seen - $expected) <= 0.001 * $expected + 0.01}]
        }
    }
    if {!$good} { fail "$tag: clock derate on $driver not applied as set: $text" }
    puts [format "clock stage check %s: %s (net %s) late %.4f, rising %s" $tag $driver $net $factor $text]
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

# The reference pin's clock arrival as the timer takes it for a port delay: a budget counts from the earliest
# arrival where it bounds the fastest path (an input's -min, an output's -max) and from the latest otherwise.
proc reference_arrival {pin clock side} {
    sta::with_output_to_variable text { report_arrival -digits 6 $pin }
    set found {}
    foreach line [split $text \n] {
        if {[regexp {^\s*\((\S+) \^\) r (\S+):(\S+) f \S+:\S+\s*$} $line -> name early late] && $name eq $clock} {
            lappend found [expr {$side eq "early" ? $early : $late}]
        }
    }
    if {[llength $found] != 1 || ![finite [lindex $found 0]]} { return {} }
    return [lindex $found 0]
}

# A port budget stands for a register outside the block, whose clock the crosstalk on this block's tree does not
# move. Every port delay that counts from a reference pin is fixed at that pin's arrival before the clock derates
# go on, so that the derates still act on the register inside the block and not on the budget. The timer gives an
# output no path pessimism credit against a fixed number, so an output may lose up to the reference's own spread.
proc fix_port_references {tag table written} {
    write_sdc -digits 6 $written
    set handle [open $written]
    set delays {}
    set plain {}
    while {[gets $handle line] >= 0} {
        if {![regexp {^set_(input|output)_delay (\S+) (.*)$} $line -> direction value rest]} continue
        if {![string match "*-reference_pin*" $rest]} {
            # a budget against the clock's own edge stays, and is not moved by the tree
            if {[regexp {\[get_ports \{([^\}]*)\}\]$} $rest -> ports]} { lappend plain {*}$ports }
            continue
        }
        if {![string is double -strict $value]
            || ![regexp {^(.*)-clock \[get_clocks \{([^\}]*)\}\](.*)-reference_pin \[get_pins \{([^\}]*)\}\] \[get_ports \{([^\}]*)\}\]$} \
                $rest -> before clock between reference ports]} {
            fail "$tag: port delay not resolved: $line"
        }
        set flags [concat $before $between]
        set sides [lmap flag $flags { if {$flag in {-min -max}} { string range $flag 1 end } else continue }]
        foreach flag $flags {
            if {$flag ni {-min -max -rise -fall -add_delay}} { fail "$tag: port delay with $flag not resolved: $line" }
        }
        if {![llength $sides]} { set sides {min max} }
        set edges [lmap flag $flags { if {$flag in {-rise -fall}} { set flag } else continue }]
        set pins [get_pins -quiet $reference]
        if {[llength $pins] != 1} { fail "$tag: reference pin $reference of $direction delay at $ports does not exist" }
        if {![sta::is_clock $pins]} { fail "$tag: reference pin $reference of $direction delay at $ports is not on a clock network" }
        foreach port $ports {
            if {[get_ports -quiet $port] eq ""} { fail "$tag: port $port of a $direction delay does not exist" }
            foreach side $sides {
                lappend delays [list $direction $port $side $edges $clock $reference $value]
            }
        }
    }
    close $handle
    foreach delay $delays {
        if {[lindex $delay 1] in $plain} { fail "$tag: port [lindex $delay 1] has budgets with and without a reference pin" }
    }

    # the arrivals and port slacks as the constraints give them, before any change
    set resolved {}
    set slacks {}
    set references {}
    foreach delay $delays {
        lassign $delay direction port side edges clock reference value
        set fastest [expr {($direction eq "input") == ($side eq "min")}]
        set key [list $reference $clock [expr {$fastest ? "early" : "late"}]]
        if {![dict exists $references $key]} {
            set arrival [reference_arrival [get_pins $reference] $clock [lindex $key 2]]
            if {$arrival eq ""} { fail "$tag: reference pin $reference has no single rising arrival of $clock" }
            dict set references $key $arrival
        }
        set clock_object [get_clocks -quiet $clock]
        if {$clock_object eq ""} { fail "$tag: clock $clock of the budget at $port does not exist" }
        set arrival [expr {[dict get $references $key] - [sta::time_sta_ui [lindex [$clock_object waveform] 0]]}]
        # an input arrives later and an output is required earlier by the reference's latency
        set fixed [expr {$direction eq "input" ? $value + $arrival : $value - $arrival}]
        lappend resolved [list {*}$delay $arrival $fixed]
        if {![dict exists $slacks $port]} {
            set object [get_ports $port]
            dict set slacks $port [list [get_property $object slack_max] [get_property $object slack_min]]
        }
    }

    # each port's budgets again, as numbers against the clock's own edge
    set cleared {}
    foreach delay $resolved {
        lassign $delay direction port side edges clock reference value arrival fixed
        if {[lsearch -exact $cleared [list $port $clock]] < 0} {
            unset_${direction}_delay -clock [get_clocks $clock] [get_ports $port]
            lappend cleared [list $port $clock]
        }
        set_${direction}_delay $fixed -clock [get_clocks $clock] -$side {*}$edges -add_delay -source_latency_included \
            [get_ports $port]
    }
    write_sdc -digits 6 $written
    set handle [open $written]
    set left 0
    set count 0
    while {[gets $handle line] >= 0} {
        if {![regexp {^set_(input|output)_delay } $line]} continue
        if {[string match "*-reference_pin*" $line]} { incr left }
        if {[string match "*-source_latency_included*" $line]} { incr count }
    }
    close $handle
    if {$left || $count != [llength $resolved]} {
        fail "$tag: $left port delays still against a reference pin and $count of [llength $resolved] fixed after the change"
    }

    # an input must time exactly as before, and an output lose no more than its reference's spread
    set out [open $table w]
    puts $out "direction\tport\tside\tclock\treference\tbudget_ps\treference_ps\tfixed_ps\tsetup_before_ps\tsetup_after_ps\thold_before_ps\thold_after_ps"
    set worst_loss {0.0 none}
    set inputs 0
    set outputs 0
    foreach delay $resolved {
        lassign $delay direction port side edges clock reference value arrival fixed
        set object [get_ports $port]
        set before [dict get $slacks $port]
        set after [list [get_property $object slack_max] [get_property $object slack_min]]
        set spread [expr {[dict get $references [list $reference $clock late]] - [dict get $references [list $reference $clock early]]}]
        foreach old $before new $after check {setup hold} {
            if {![finite $old] && ![finite $new]} continue
            if {![finite $old] || ![finite $new]} { fail "$tag: $direction $port $check slack $old before, $new with the budget fixed" }
            set loss [expr {$old - $new}]
            if {$direction eq "input" && abs($loss) > 0.01} {
                fail "$tag: input $port $check slack [format %.2f $old] ps before, [format %.2f $new] ps with the budget fixed"
            }
            if {$direction eq "output" && ($loss < -0.01 || $loss > $spread + 0.01)} {
                fail "$tag: output $port $check slack [format %.2f $old] ps before, [format %.2f $new] ps with the budget fixed"
            }
            if {$loss > [lindex $worst_loss 0]} { set worst_loss [list $loss "$port $check"] }
        }
        puts $out [format "%s\t%s\t%s\t%s\t%s\t%.3f\t%.3f\t%.3f\t%.3f\t%.3f\t%.3f\t%.3f" $direction $port $side $clock \
            $reference $value $arrival $fixed {*}[concat {*}[lmap old $before new $after { list $old $new }]]]
        incr ${direction}s
    }
    close $out
    if {![llength $resolved]} { fail "$tag: no port delay against a reference pin" }
    set ::port_references $references
    set pins [llength [lsort -unique [lmap key [dict keys $references] { lindex $key 0 }]]]
    puts [format "port references %s: %d input and %d output delays against %d reference %s fixed at their arrivals before the clock derates; inputs time as before, outputs lose at most %.2f ps (%s)" \
        $tag $inputs $outputs $pins [expr {$pins == 1 ? "pin" : "pins"}] {*}$worst_loss]
}

# the reference arrivals that the budgets no longer follow, as the derated tree now puts them
proc report_port_references {tag} {
    set widest {0.0 none}
    dict for {key arrival} $::port_references {
        lassign $key reference clock side
        set derated [reference_arrival [get_pins $reference] $clock $side]
        if {$derated eq ""} { fail "$tag: reference pin $reference has no arrival of $clock with the clock derates" }
        if {abs($derated - $arrival) > abs([lindex $widest 0])} {
            set widest [list [expr {$derated - $arrival}] "$side arrival of $reference, [format %.2f $arrival] ps fixed"]
        }
    }
    puts [format "port references %s with the clock derates: references would move by up to %+.2f ps (%s)" $tag {*}$widest]
}
