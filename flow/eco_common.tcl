# bookkeeping shared by the timing ECO and the functional ECO on a routed database

proc cell_state {inst} {
    list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]
}

proc net_pins {net} {
    set pins [lmap term [$net getITerms] { $term getName }]
    lsort [concat $pins [lmap term [$net getBTerms] { $term getName }]]
}

proc unrouted_nets {} {
    set nets {}
    foreach net [[ord::get_db_block] getNets] {
        if {![$net isSpecial] && [$net getWire] eq "NULL" && [$net getITermCount] + [$net getBTermCount] > 1} {
            lappend nets [$net getName]
        }
    }
    return $nets
}

# state of every cell, the pins of every net and the nets without wires, before the change
proc layout_state {} {
    set cells [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set cells [$inst getName] [cell_state $inst]
    }
    set pins [dict create]
    foreach net [[ord::get_db_block] getNets] {
        dict set pins [$net getName] [net_pins $net]
    }
    dict create cells $cells pins $pins unrouted [unrouted_nets]
}

# cells added, resized, moved and removed against the state before, each changed cell's name, and a line
# for each moved cell
proc changed_cells {state} {
    set before [dict get $state cells]
    set counts [dict create added 0 resized 0 moved 0 removed 0]
    set changed [dict create]
    set moved {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {![dict exists $before $name]} {
            dict incr counts added
        } elseif {[lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
            dict incr counts resized
        } elseif {[dict get $before $name] ne [cell_state $inst]} {
            dict incr counts moved
            lappend moved "$name [dict get $before $name] -> [cell_state $inst]"
        } else {
            continue
        }
        dict set changed $name 1
    }
    dict for {name cell} $before {
        if {[[ord::get_db_block] findInst $name] eq "NULL"} {
            dict incr counts removed
        }
    }
    dict create counts $counts changed $changed moved $moved
}

# every net whose pins changed or moved loses its wires, so that the router routes it again
proc clear_touched_wires {state changed} {
    set pins_before [dict get $state pins]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
        set name [$net getName]
        set touched [expr {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]}]
        foreach term [$net getITerms] {
            if {$touched} break
            set touched [dict exists $changed [[$term getInst] getName]]
        }
        if {$touched} {
            odb::dbWire_destroy [$net getWire]
        }
    }
}

proc rerouted_nets {state} {
    set rerouted {}
    foreach name [unrouted_nets] {
        if {$name ni [dict get $state unrouted]} {
            lappend rerouted $name
        }
    }
    return $rerouted
}

# The router can stop on a pin that lost its access next to a new cell, on a net that was not touched
# (DRT-1231). The wires of the nets named in the message are then removed too and the route is run once more.
# Returns the nets so rerouted and the markers that the router leaves.
proc route_touched_nets {drc_report} {
    global route_iterations
    set rerouted {}
    if {[catch {detailed_route -output_drc $drc_report -droute_end_iter $route_iterations -verbose 1} message]} {
        if {![string match *DRT-1231* $message]} {
            error $message
        }
        foreach pin [regexp -all -inline {[^\s]+/[^\s/]+} $message] {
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
    list $rerouted $markers
}
