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

# Routes what changed since the state was taken, inside an incremental global route that the caller began: the
# wires of every net whose pins changed or that reaches a changed cell go, the global route ends, and the router
# routes those nets and the ones that lost their wires. Returns the cells' change counts, the nets so routed and
# the markers that the router leaves.
proc route_changes {state} {
    global out_dir
    set change [changed_cells $state]
    clear_touched_wires $state [dict get $change changed]
    global_route -end_incremental -congestion_report_file $out_dir/eco.congestion.rpt
    set rerouted [rerouted_nets $state]
    lassign [route_touched_nets $out_dir/eco.drc.rpt] retried markers
    list [dict get $change counts] [concat $rerouted $retried] $markers
}

# Only new and resized cells are legalized; the others are held where they were routed. The nets that the change
# touched are routed again. Returns the counts of changed cells, the nets rerouted and the router's markers.
proc legalize_and_route {state} {
    set cells_before [dict get $state cells]
    set held {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $cells_before $name]
                && [dict get $cells_before $name] eq [cell_state $inst]} {
            $inst setPlacementStatus LOCKED
            lappend held $inst
        }
    }
    detailed_placement
    foreach inst $held {
        $inst setPlacementStatus PLACED
    }
    check_placement
    route_changes $state
}

# worst slack of the paths through a pin, large where none passes
proc through_slack {pin delay corner} {
    set path [lindex [find_timing_paths -through $pin -path_delay $delay -corner $corner] 0]
    expr {$path eq "" ? 1e9 : [get_property $path slack]}
}
