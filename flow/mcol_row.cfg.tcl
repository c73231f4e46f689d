# libraries
set lib_vts {R L SL}
set macro_lefs [list $::env(TILE_LEF) $platform/lef/fakeram_256x64.lef]
set tile_views [file dirname $::env(TILE_LEF)]
set sram_lib $platform/lib/NLDM/fakeram_256x64.lib
set macro_libs [dict create \
    slow [list $tile_views/mcol_tile_slow.lib $sram_lib] \
    fast [list $tile_views/mcol_tile_fast.lib $sram_lib] \
    typical [list $tile_views/mcol_tile_typical.lib $sram_lib]]

# floorplan
set tiles 8
set channel 2.0
set band_rows 12
set strip_rows 29
set sram_spacing 1.0
set sram_gap 8.0
set core_margin_rows 2
set core_margin_sites 10
set sram_orientation MY
set axi_gate_pattern u_axi_clock_gate*
set pin_layer M5
set side_pin_layers {M4 M6}
set pin_spacing_tracks 2
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25

# power grid
set rail_width 0.018
set m5_straps {-width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3}
set m6_straps {-width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513}
set m7_straps {-width 0.544 -spacing 0.544 -pitch 5.44 -offset 1.0}
set m8_straps {-width 2.0 -spacing 1.125 -pitch 6.25 -offset 2.0}
set m9_straps {-width 2.0 -spacing 1.125 -pitch 6.25 -offset 2.0}
set bump_pitch 50.0
set bump_size 16.0

# scan
set package [read [open [file join $flow_dir .. rtl mcol_pkg.sv]]]
regexp {\mTILE_SCAN_CHAINS\s*=\s*(\d+)} $package -> tile_scan_chains
regexp {\mROW_SCAN_CHAINS\s*=\s*(\d+)} $package -> scan_chains
set scan_first [expr {$tiles * $tile_scan_chains}]
set scan_limit 400
set scan_band 2.16
set scan_buffer BUFx2_ASAP7_75t_R

# placement
set signal_layers M2-M7
set clock_layers M4-M7
# the strip and gap hold 54% of cells, so a lower target spreads them into the port band
set density 0.70
set max_utilization 95

# clock tree
set clock_rc_layer M5
set clock_root_buffer BUFx24_ASAP7_75t_L
set clock_buffers {BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
set clock_max_skew 30
set clock_max_slew 35
# the ECO stage gives clock loads that see more than this on the extracted wires a buffer of their own
set clock_slew_target 55
# The trims size the last buffer before each tile clock pin within this slew at the pin, and the flavours on the
# final extraction move the pins further. The tile's timing model is kinder than its flat timing by more as the
# pin's slew grows, against the model check's 2 ps: on layout run 26 of the run record Row clock distribution, tile
# 1's pin at 45.6 ps behind a BUFx3 read 2.2 to 2.4 ps. With 35 ps (layout run 31) pins at 24.6 to 32.9 ps read 1.9
# to 2.0 ps; with 20 and 30 ps (layout runs 34, 35 and 37) the pins came out elsewhere and the ECO stage missed
# setup or hold.
set tile_pin_slew_target 35
set clock_cluster_size 24
set clock_cluster_diameter 20
set clock_buffer_distance 60
set clock_detached_pins {fakeram_256x64 clk}
set clock_structure_buffer BUFx24_ASAP7_75t_L
set clock_structure_strip_y 4.2
set clock_delay_buffer BUFx16f_ASAP7_75t_L
set clock_delay_largest 24
set clock_delay_step 20
# Whole delay buffers at every tile clock pin, part of the structure. The clock stage chose three from the gated
# branches' latency on the layouts of this placement (layout runs 24 to 28 and 31 to 33 of the run record Row clock
# distribution); with the tile model's clock latency moved by 5 ps it chose one and moved every pin by about 50 ps
# (the clock probe). The count is fixed here, and the branches follow the tiles' flops instead.
set clock_tile_delays 3
# sizes tried, strongest first, for the last buffer before each tile clock pin when the later stages trim them
set clock_trim_masters {BUFx24_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx8_ASAP7_75t_L
    BUFx6f_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx2_ASAP7_75t_L}
# The row's registers are delayed towards the middle of the tiles' flop arrivals moved by this much, as far as
# each branch stays inside those arrivals. The lane inputs' port budgets count from the registers' mean arrival
# and reach the tile pins, which the structure's long wires clock relatively late at the fast corner. A later
# mean gives their hold at the fast corner about half what it takes from their setup at the slow one, and each
# ps of hold padding that it spares costs about three at the slow corner.
set clock_target_offset 6
# The stall register's broadcast to every tile gets no extra stage, so it is clocked near the tiles' earliest
# flop instead, within their range as well.
set clock_early_registers {u_stall.*}
set clock_early_margin 12
# review R16: the AXI clock gate's enable comes down the gap, so the gate is clocked no earlier than this
set gate_clock_floor 195
# the row's clock gates drive trees that reach across the strip, and the smallest gate left 66 ps of slew at the first buffer
set clock_gate_master ICGx3_ASAP7_75t_R
# The hold padding that the lane inputs take at the fast corner costs about three times its delay in setup at
# the slow one, so the repairs before routing keep no more margin than the routed stage does.
set hold_margin 5
set gate_delay_buffer BUFx16f_ASAP7_75t_L
set gate_delay_before_tree 0
set gate_delay_margin 15
set gate_delay_largest 40
set gate_delay_steps 8
# the router's parasitics after the tree read about 10 ps kinder than sign-off's extraction on the row's port paths
set setup_margin 10

# routing
set route_iterations 64
set hold_margin_routed 5

# The clock, the stall broadcast, conflict_out and the row reset keep out of the tiles' band, whose metal under it
# is in neither level's parasitics. On M2 to M5 they stay in the strip, because the tiles close those layers.
set band_free_layers M2-M5
set band_free_pins {clk stall_in conflict_out rst_n}

# The scan enable tree is kept as placement built it: case analysis holds the enable in both modes, so the later
# repairs saw no timing on it and shrank a BUFx8 of the tree to a BUFx2, which left 39 enable pins at 344.5 ps.
set keep_scan_enable_tree 1

# finish
set fill_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# eco
set eco_setup_margin 10
# Setup repaired once more on the routed row with every coupling counted twice at the slow corner (run record
# Crosstalk fixes in the row's stages, attempt 3) is off. On layout run 36 of the run record Row clock distribution it
# took the crosstalk estimate's row setup from about -181 ps to -79.0 ps, but its repair left 21 scan enable pins
# of the stream slices at up to 329.7 ps of slew against the 320 ps limit, which the sign-off command's electrical
# check fails and the ECO's own view, with the enable held by case analysis, does not see.
set crosstalk_setup_repair 0
# faster cells that the ECO tries for hold buffers on paths that miss setup, and the hold they must keep
set hold_recovery_margin 5
set hold_recovery_masters {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx2_ASAP7_75t_SL BUFx3_ASAP7_75t_SL
    BUFx4f_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL}
# The hold that a path keeps when a cell on it takes a faster threshold flavour on the final extraction. The lane
# inputs into the tiles trade about 4 ps of setup at the slow corner for each ps of hold at the fast one, and the
# ECO's hold on its final extraction read 0.2 ps under the sign-off command's on the same layout (layout run 25 of
# the run record Row clock distribution: 5.5 against 5.7 ps).
set flavour_hold_margin 3
# The coupling stage (flow/coupling_eco.tcl). Setup: combinational cells on the paths that miss this target with
# every coupling counted twice at the slow corner, the worst path of each endpoint up to the count, take faster
# flavours where every path through them keeps coupling_hold_margin at the fast corner without coupling.
set coupling_setup_target 0
set coupling_setup_paths 2000
set coupling_hold_margin 3
# Hold: cells on the paths under this target at the fast corner without coupling take slower flavours where every
# path through them keeps the floor of setup at the slow corner. The lane inputs trade about 4.2 ps of setup for
# each ps of hold, and they read about 4 ps less setup here than in sign-off (col_store_valid[9] 3.4 ps here and
# 7.3 ps in sign-off on release 1.6's layout), so the floor of -1 ps keeps about 3 ps in sign-off.
set coupling_hold_target 0
set coupling_hold_paths 200
set coupling_hold_setup_floor -1
# the stage reports the signal nets that couple onto a clock net by more than this many fF over the routed base
set clock_coupling_threshold 0.02

# views
# Flat timing of the row extracted with the tiles' metal reads the AXI inputs' hold up to 5.0 ps worse at the slow
# corner, and 2.8 ps at the fast one, than the row's model does, because the model lumps each input's wire into its
# pin capacitance, on which the port's driver is timed. Those wires run in from the west edge and are the longest.
# The model carries the difference, rounded up to half a ps, on those pins' hold checks; the typical view, which
# the comparison does not time, takes the slow corner's.
# On layout run 26 of the run record Row clock distribution the comparison read scan_in[204]'s hold 2.7 ps worse
# flat than in the model at both corners, so the scan inputs carry the same guard.
set model_guard [dict create \
    slow {input_hold 5.5 hold_pins {axi_.*|scan_in.*}} \
    fast {input_hold 3.0 hold_pins {axi_.*|scan_in.*}} \
    typical {input_hold 5.5 hold_pins {axi_.*|scan_in.*}}]
