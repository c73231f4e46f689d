# The row's clock trimmed on the extracted wires: the balance after the tree was taken on placement's estimate,
# and the routes of the pre-placed distribution and of the delay chains come out longer, and not alike in the two
# halves. Sourced by the ECO stage once the extraction is read; sets clock_trimmed to the number of cells put in,
# resized or taken out.

source $flow_dir/clock_procs.tcl
set balance_report $out_dir/clock_structure.rpt
set block [ord::get_db_block]

set balance_roots {}
set channel [open $out_dir/clock_roots.txt]
foreach line [split [read $channel] \n] {
    if {$line eq ""} continue
    lassign $line name kind branch
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "clock trim: no net $name of the clock's roots"
    }
    lappend balance_roots [list $net $kind $branch]
}
close $channel
set clock_trimmed 0
unset_timing_derate
report_line $balance_report "trim on the wires of the $trim_stage stage"

# Tile pins: the last buffer before each pin is sized to bring the pin nearest to the latest without passing
# it, and without more slew at the pin than the tile pins' target, within which the tile's timing model holds. Whole
# buffers are not put in here, because their wires are not known until routed and the next round would see the
# pins overshoot.
set latest [tcl::mathfunc::max {*}[lmap pin $tile_clock_pins { pin_late $pin }]]
foreach pin $tile_clock_pins {
    set driver [[sta::sta_to_db_pin [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]] getInst]
    set original [[$driver getMaster] getName]
    set cell [get_cells [$driver getName]]
    unset_dont_touch $cell
    lassign [best_master $cell $clock_trim_masters [list apply {{pin latest} {
        set late [pin_late $pin]
        list [expr {abs($latest - $late)}] [expr {$late <= $latest + 1.0 && [get_property $pin slew_max] <= $::tile_pin_slew_target}]
    }} $pin $latest]] distance master
    set_dont_touch $cell
    if {$master ne $original} {
        incr clock_trimmed
    }
    report_line $balance_report [format "%s: last buffer %s, %.1f ps before the latest pin" \
        [get_full_name $pin] $master $distance]
}
if {$clock_trimmed} {
    detailed_placement
}

# the registers and gated branches against the tiles' flops as the trimmed pins give them
balance_target
report_line $balance_report [format "tile flops %.1f to %.1f ps, target %.1f ps" {*}$window $target]
incr clock_trimmed [balance_branch core 0]

# the AXI clock gate's enable margin, then its branches
set gate_clock [get_pins $axi_gate_pattern/CLK]
set slack [get_property [find_timing_paths -to [get_pins $axi_gate_pattern/ENA] -path_delay max] slack]
set needed [expr {int(ceil(($gate_delay_margin - $slack) / $clock_delay_step))}]
report_line $balance_report [format "AXI clock gate enable slack %.1f ps, %d delay buffers put in" $slack [expr {max($needed, 0)}]]
for {set step 0} {$step < $needed} {incr step} {
    insert_buffer -buffer_cell $gate_delay_buffer -load_pins $gate_clock \
        -buffer_name axi_gate_trim_$step -net_name axi_gate_trim_clock_$step
    incr clock_trimmed
}
incr clock_trimmed [balance_branch axi 0]
if {$clock_trimmed} {
    detailed_placement
}
