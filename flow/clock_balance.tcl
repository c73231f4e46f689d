# The builder balances each tap's tree on its own and not against the tiles, whose flops lie behind their
# clock pins by the tile model's latency. Each tap's registers are therefore delayed, by buffers at the root of
# their tree, to the middle of the tiles' flop arrivals, and each gated branch after its gate the same way.
# Sourced by the clock tree stage once the tree is built, with the structure's nets in balance_roots.

source $flow_dir/clock_procs.tcl
set balance_report $out_dir/clock_structure.rpt
unset_timing_derate
estimate_parasitics -placement

balance_target

foreach root $balance_roots {
    lassign $root net kind branch
    if {$kind eq "floor"} {
        delay_root $net floor_needed
    }
}

# A branch behind a gate can only be delayed, so where one ends within a step of the tiles' latest flop or later,
# every tile's pin is delayed alike until none does. The pins stay equal, and the tiles' flops move to the gated
# branches. Where the settings fix the count (clock_tile_delays), the pins take that many and the branches follow
# the tiles' flops instead, so that a small change of the tile model does not move the pins by whole buffers.
set latest -1e9
foreach root $balance_roots {
    if {[lindex $root 2] ne "core"} continue
    lassign [tree_sinks [lindex $root 0]] registers gates
    if {[llength $registers]} {
        set latest [expr {max($latest, [arrival_middle $registers])}]
    }
}
set tile_delays 0
set fixed_tile_delays [info exists clock_tile_delays]
while {$fixed_tile_delays ? $tile_delays < $clock_tile_delays
        : $latest > [lindex $window 1] - $clock_delay_step && $tile_delays < $clock_delay_largest} {
    foreach pin $tile_clock_pins {
        set name [regsub -all {\W} [get_full_name [get_cells -of_objects $pin]] _]
        set tap_net [get_nets -of_objects $pin]
        unset_dont_touch $tap_net
        insert_buffer -buffer_cell $clock_structure_buffer -load_pins $pin \
            -buffer_name clock_tile_delay_${name}_$tile_delays -net_name clock_tile_delay_${name}_${tile_delays}_clk
        set_dont_touch [get_cells clock_tile_delay_${name}_$tile_delays]
        set_dont_touch [list $tap_net [get_nets -of_objects $pin]]
    }
    incr tile_delays
    estimate_parasitics -placement
    balance_target
}
report_line $balance_report [format "latest branch %.1f ps; %d delay buffers at each tile pin; tile flops %.1f to %.1f ps, target %.1f ps" \
    $latest $tile_delays {*}$window $target]

balance_branch core
