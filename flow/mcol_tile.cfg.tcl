# libraries
set lib_vts {R L SL}
set macro_lefs {}
set macro_libs {slow {} fast {} typical {}}

# floorplan
set utilization 0.58
set aspect 2.0
set core_margin_rows 2
set core_margin_sites 10
set pin_layer M5
set pin_spacing_tracks 2
set south_segments {
    ctx     {0.03 0.44}
    control {0.45 0.55}
    fp      {0.56 0.80}
    scan    {0.03 0.97}
}
# Placement guides, as register patterns and core fractions {x0 y0 x1 y1}. None are set: generators held
# along the north edge crowded the wires at the edge of their regions (layout run record on the tile's guides).
set guides {}
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25

# power grid
set rail_width 0.018
set m5_straps {-width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3}
set m6_straps {-width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513}

# Band along the south edge that the row routes over on M6. Four strap pitches left the row's worst cut at 0.81 of
# its tracks on a 29-row strip; four and a half give it 0.73.
set band_layer M6
set band_height 24.3

# scan
set package [read [open [file join $flow_dir .. rtl mcol_pkg.sv]]]
regexp {TILE_SCAN_CHAINS\s*=\s*(\d+)} $package -> scan_chains
set scan_first 0
set scan_limit 400
set scan_band 2.16
set scan_buffer BUFx2_ASAP7_75t_R

# placement
set signal_layers M2-M6
set clock_layers M4-M6
set density 0.70
set max_utilization 80

# clock tree
set clock_rc_layer M5
set clock_root_buffer BUFx24_ASAP7_75t_L
set clock_buffers {BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
set clock_max_skew 50
# With M6 closed in the band the leaf nets of 24 sinks reached 65 ps of slew at the slow corner, against the
# 60 ps held at every corner; leaves of 14 keep them under it.
set clock_max_slew 35
set clock_cluster_size 14
set clock_cluster_diameter 20
set clock_buffer_distance {}
set clock_detached_pins {}
set hold_margin 10

# routing
set route_iterations 64
set hold_margin_routed 5

# finish
set fill_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# eco
set eco_setup_margin 0

# views
# In the routed row the model's early clock-to-output arcs read up to 2.1 ps later than flat timing of the tile's
# netlist at the slow corner, and 1.0 ps at the fast corner. The model times each arc into a lumped load, where
# flat timing drives the tile's own output wire and the row's wire as one network.
# The slow model carries the difference, rounded up to half a ps, on every early clock-to-output arc, so that hold
# at the row reads no kinder than flat timing; the typical view, which the comparison does not time, takes the slow
# corner's. Setup checks read at most 1.6 ps kinder and stay as written.
set model_guard {slow {early_output 2.5} typical {early_output 2.5}}
