Runs
====

Every run that decided something, in order. Slack is at the slow corner for
setup and the worse of the slow and fast corners for hold, in ps. Overflow
counts crowded gcells at global route; DRC counts router markers after
detailed routing; area is standard-cell area in um2. Each run has its record,
named in the last column, with the failing paths or report lines, the cause
and the fix that followed.

.. list-table::
   :header-rows: 1
   :widths: 18 20 9 9 9 8 7 10 20

   * - Run
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area
     - Record
   * - tile synthesis, depth 16, 32, 48
     - synthesis
     - -7, -6, -6 (estimate)
     -
     -
     -
     -
     - 2,145, 2,964, 3,796
     - Tile sizing by bank depth
   * - tile place 1, depth 32
     - placement
     - +24.7
     - 0
     - +15.8
     - 0
     -
     - 3,590.5
     - Tile placement at the slow corner
   * - tile place 2, generators held north
     - placement
     - +24.9
     - 0
     - +15.8
     - 637
     -
     - 3,588.4
     - Tile placement at the slow corner
   * - tile place 3, depth 48
     - placement
     - +27.1
     - 0
     - +16.4
     - 0
     -
     - 4,572.3
     - Tile placement at the slow corner
   * - row place 1
     - placement
     - +52.1
     - 0
     - +19.7
     - 0
     -
     - 3,249
     - Row placement with the tile's abstract and timing model
   * - tile route 1
     - detailed route
     -
     -
     -
     - 0
     - 73
     - 4,778.8
     - Tile clock tree, routing and views
   * - tile route 2
     - final
     - -6.9
     - -18.8
     - +7.9
     - 0
     - 0
     - 4,759.1
     - Tile clock tree, routing and views
   * - tile route 3 (hand-off)
     - final
     - +22.0
     - 0
     - +7.1
     - 0
     - 0
     - 4,783.2
     - Tile clock tree, routing and views
   * - row route 1 and 2
     - clock tree
     - -7.1, -6.3
     - -18.8, -10.7
     - -212.3, -294.9
     - 0
     -
     - 3,682.9, 3,659.6
     - Row clock tree, routing and GDS
   * - row route 3 and 4
     - detailed route, no pin access
     - +22.3 (global route)
     - 0
     - +11.1
     - 0
     - not routed
     - 4,032.8
     - Row clock tree, routing and GDS
   * - row route 5 to 7
     - final
     - +20.5, +2.7, -112.9
     - 0, 0, -5,520.9
     - +10.6, +5.4, -111.4
     - 0
     - 0
     - 4,264.3, 4,144.8, 4,819.6
     - Row clock tree, routing and GDS
   * - row route 8
     - final, row views
     - +5.2
     - 0
     - +10.2
     - 0
     - 0
     - 4,223.1
     - Row clock tree, routing and GDS
   * - row route 9
     - final
     - +3.1
     - 0
     - +10.7
     - 0
     - 0
     - 4,251.4
     - Row clock tree, routing and GDS
   * - row route 10 (hand-off)
     - final
     - +3.0
     - 0
     - +7.0
     - 0
     - 0
     - 4,189.0
     - Row clock tree, routing and GDS
   * - tile sign-off 1, stale synthesized netlist
     - sign-off
     - +22.0
     - 0
     - +7.0
     - 0
     - 0
     - 4,783.2
     - Sign-off runs
   * - tile sign-off 2 and 3
     - sign-off
     - +22.0
     - 0
     - +7.0
     - 0
     - 0
     - 4,783.2
     - Sign-off runs
   * - row sign-off 1
     - sign-off
     - +12.0
     - 0
     - +9.9
     - 0
     - 0
     - 4,251.4
     - Sign-off runs
   * - row sign-off 2
     - sign-off
     - +3.3
     - 0
     - +9.3
     - 0
     - 0
     - 4,189.0
     - Sign-off runs
   * - tile sign-off 4 and 5
     - sign-off
     - +22.0
     - 0
     - +7.0
     - 0
     - 0
     - 4,783.2
     - Sign-off runs
   * - row outline 11 to 13, derived 30-row strip
     - global route
     - +14.9 to +44.4 at placement
     -
     -
     - 410 to 602
     -
     - 3,467
     - Row outline at the area goal
   * - row outline 14 to 23, 2 um channels, taller strip
     - detailed route (23)
     - -178.0
     - -4,531.6
     - +5.7
     - 0
     - 1
     - 4,490
     - Row outline at the area goal
   * - row outline 24, hand-off outline, wider M8 and M9
     - final
     - +16.4
     - 0
     - +10.4
     - 0
     - 0
     - 4,226.0
     - Row outline at the area goal
   * - mutants, tile and row
     - sign-off ``mutants``
     -
     -
     -
     -
     -
     -
     - Mutants at both levels
   * - power workloads, tile and row 24
     - routed, power and drop
     -
     -
     -
     -
     -
     -
     - Power and static drop of the workloads
   * - hand-off views, tile and row 24
     - views read back
     -
     -
     -
     -
     -
     -
     - Hand-off views
   * - tile sign-off 6, row sign-off 3
     - sign-off
     - +22.0, +18.6
     - 0
     - +7.0, +9.9
     - 0
     - 0
     - 4,783.2, 4,226.0
     - Sign-off runs
   * - release build, tile and row
     - sign-off and ``--release``
     - +22.0, +18.6
     - 0
     - +7.0, +9.9
     - 0
     - 0
     - 4,783.2, 4,226.0
     - Release 1.0
   * - strip cut report, row outline 11 and hand-off row 24
     - placement
     -
     -
     -
     -
     -
     -
     - Strip cut report
   * - row centre gap 25 to 27, strip 29 and 34 rows
     - global route
     -
     -
     -
     - failed
     -
     -
     - Row floorplan with the SRAM at the centre
   * - row centre gap 28, channels 2 um, strip 45 rows
     - final
     - +0.7
     - 0
     - +11.1
     - 0
     - 0
     - 4,378.1
     - Row floorplan with the SRAM at the centre
   * - row centre gap 29 to 31, AXI gate and tile clock delays, 10 ps margin
     - final
     - +5.4
     - 0
     - +9.9
     - 0
     - 0
     -
     - Row floorplan with the SRAM at the centre
   * - row ECO 32, 34, 35, margins 10, 20, 30 ps
     - ECO and final
     - +10.6, +21.6, +29.6
     - 0
     - +9.9
     - 0
     - 0
     - 4,521.9 (35)
     - ECO stage on the routed layouts
   * - release build 1.1, tile and row 35
     - sign-off and ``--release``
     - +22.0, +34.0
     - 0
     - +7.0, +5.2
     - 0
     - 0
     - 4,783.2, 4,521.9
     - Release 1.1
   * - functional ECO E1, E2
     - ECO stage, stopped
     - -435.4, -93.2 (estimate)
     -
     -
     -
     -
     -
     - Functional ECO of the counters
   * - functional ECO E3, E4
     - ECO and final
     - -82.3, -51.7
     -
     - +9.9
     - 0
     - 0
     -
     - Functional ECO of the counters
   * - functional ECO E5, E6
     - ECO, final and sign-off
     - +4.8, +6.8 (ECO stage); +33.5 sign-off (E6)
     - 0
     - +9.9; +5.6 sign-off (E6)
     - 0
     - 0
     - 4,585.9 (E6)
     - Functional ECO of the counters
   * - release build 1.2, tile, row and ECO row E6
     - sign-off and ``--release``
     - +22.0, +34.0, +33.5
     - 0
     - +7.0, +5.2, +5.6
     - 0
     - 0
     - 4,783.2, 4,521.9, 4,585.9
     - Release 1.2
   * - strip and band cut report, release 1.2 row with the band abstract, first placed row of release 1.3
     - placement
     -
     -
     -
     -
     -
     -
     - Strip cut report
   * - band net report, release 1.2 routed row with the band abstract, trial routes B and D of release 1.3 (D failed)
     - final
     -
     -
     -
     -
     -
     -
     - Row nets over the tiles
   * - band flat timing, release 1.2 routed row, a trial DEF with two band nets, trial route B of release 1.3
     - final
     - +7.7, -84.8, -12.4
     - 0, -84.8, -42.4
     - +7.1, +7.1, +7.8
     -
     -
     -
     - Flat timing across the row
   * - row RTL with the counters (release 1.3), synthesis
     - synthesis
     - -86.3 (estimate)
     - -1,484.8 (estimate)
     -
     -
     -
     - 2,721.2
     - Counters in the row RTL
   * - tile T1, band 21.6 um
     - final and sign-off
     - +8.1; +12.3 sign-off
     - 0
     - +7.8; +7.3 sign-off
     - 0
     - 0
     - 4,804.1
     - Row floorplan beside the tiles' band
   * - tile T5, band 27.0 um
     - final and sign-off ``slack``
     - 0.0; +1.0 sign-off
     - 0
     - +10.7; +10.6 sign-off
     - 0
     - 0
     - 4,983.2
     - Row floorplan beside the tiles' band
   * - tile T7, band 24.3 um, leaves of 16 sinks at 30 ps
     - final
     - +4.2
     - 0
     - +7.5
     - 0
     - 0
     - 4,988.3
     - Row floorplan beside the tiles' band
   * - row 1 and 2, 30 rows at density 0.60, with and without the layer range
     - global route
     -
     -
     -
     - 42, 52 edges short
     -
     -
     - Row floorplan beside the tiles' band
   * - row 3, 30 rows at density 0.70, classes on M2 to M5
     - final
     - -8.4
     -
     -
     - 0
     - 0
     -
     - Row floorplan beside the tiles' band
   * - row 5, as 3 without the layer range (38 class nets in the band)
     - final
     - +2.9
     - 0
     -
     - 0
     - 0
     -
     - Row floorplan beside the tiles' band
   * - row 9, 31 rows on tile T1
     - final
     - +5.0
     - 0
     - +8.8
     - 0
     - 0
     - 4,611.2
     - Row floorplan beside the tiles' band
   * - row 12, 29 and 30 rows on tile T3, band 21.6 um
     - final
     - +6.9, +15.9
     - 0
     - +6.5, +10.3
     - 0
     - 0
     -
     - Row floorplan beside the tiles' band
   * - row 14, 29 rows on tile T5, band 27.0 um
     - final
     - +4.1
     - 0
     - +10.0
     - 0
     - 0
     -
     - Row floorplan beside the tiles' band
   * - row 20, 29 rows on tile T7, band 24.3 um
     - final
     - +18.8
     - 0
     - +10.7
     - 0
     - 0
     - 4,613.0
     - Row floorplan beside the tiles' band
   * - tile T8, band 24.3 um, leaves of 14 sinks (release 1.3)
     - final and sign-off
     - +17.6; +21.6 sign-off
     - 0
     - +6.3; +6.2 sign-off
     - 0
     - 0
     - 4,939.2
     - Row floorplan beside the tiles' band
   * - row 21 to 23, tile T8, tree settings and synthesis without tile timing
     - final
     - -51.1 to +28.9
     -
     -
     - 0
     - 0
     -
     - Row floorplan beside the tiles' band
   * - row 24 to 26, 30 ps skew aim, hold and tile output margins (26 is release 1.3)
     - final
     - +11.1, +8.2, +8.2
     - 0
     - +9.6, +14.8, +14.9
     - 0
     - 0
     - 4,588.3 (26)
     - Row floorplan beside the tiles' band
   * - release build 1.3, tile and row
     - sign-off and ``--release``
     - +21.6, +13.3
     - 0
     - +6.2, +13.7
     - 0
     - 0
     - 4,939.2, 4,706.8
     - Release 1.3
   * - flat timing on the row extracted with the tiles' metal, release 1.3 layout (judged, then the coupling bound)
     - final
     - +7.4, -138.8
     - 0, -10,830.2
     - +4.8, -9.3
     -
     -
     -
     - Flat extraction of the row with the tiles' metal
   * - model check, tile and row models of release 1.3 (commit 8b9d983)
     - final, hand-off views
     - +42.0 tile, +14.9 row (model less flat, failed)
     -
     - -69.7 tile (largest pessimism)
     -
     -
     -
     - Timing models against flat timing
   * - row layout runs 1 and 2 on the guarded tile model, margins retired (failed)
     - timing ECO
     - -113.6, -7.3
     - -3,844.0, -30.8
     - -62.6, -1.3
     - 0
     - 0
     -
     - Row layout on the corrected timing views
   * - row layout runs 3 to 5, release 1.3's tree, margins retired
     - final
     - +10.1
     - 0
     - +9.6
     - 0
     - 0
     - 4,632.8
     - Row layout on the corrected timing views
   * - model check with shared reference pins, release 1.3 views (failed at 2.11 and 9.05 ps)
     - final, hand-off views
     - +2.11 tile, +9.05 row (model less flat)
     -
     - -2.79 tile (largest pessimism)
     -
     -
     -
     - Timing models against flat timing
   * - release build of commit bf92f1d (failed: no row model for its check)
     - sign-off
     - +21.6, +15.1
     - 0
     - +6.2, +7.3
     - 0
     - 0
     - 4,939.2, 4,632.8
     - Release 1.4
   * - release build 1.4, commit 815144c, tile and row
     - sign-off and ``--release``
     - +21.6, +15.1
     - 0
     - +6.2, +7.3
     - 0
     - 0
     - 4,939.2, 4,632.8
     - Release 1.4
   * - flat timing on the extraction with the tiles' metal, release 1.4 layout (judged, then the coupling bound)
     - final
     - +4.4, -134.0
     - 0, -10,589.7
     - +6.3, -4.6
     -
     -
     -
     - Flat extraction of the row with the tiles' metal
   * - model check, release 1.4 models
     - final
     - +1.55 tile, +1.21 row (model less flat)
     -
     - -2.79 tile, -6.69 row (largest pessimism)
     -
     -
     -
     - Timing models against flat timing
   * - crosstalk estimate on the release 1.4 layout, one clock factor per level (run 1, failed), row and tile
     - final
     - -159.8, -11.4
     - -91,255.3, -2,130.5
     - -46.3, -14.0
     -
     -
     -
     - Crosstalk estimate
   * - crosstalk estimate on the release 1.4 layout, clock derates per stage (run 4, failed), row and tile
     - final
     - -143.3, -7.9
     - -50,508.1, -610.2
     - -38.0, -9.1
     -
     -
     -
     - Crosstalk estimate
   * - crosstalk cause report on the failing endpoints of the estimate's run 4 (runs C1 and C2)
     - final
     -
     -
     -
     -
     -
     -
     - Crosstalk cause report
   * - crosstalk estimate on the release 1.4 layout, port budgets fixed at their reference arrivals before the clock derates (run 7, failed), row and tile
     - final
     - -143.3, -8.6
     - -36,977, -8.6
     - -25.1, -2.8
     -
     -
     -
     - Crosstalk estimate
   * - crosstalk cause report on the estimate's run 7 (runs C3 and C4)
     - final
     -
     -
     -
     -
     -
     -
     - Crosstalk cause report
   * - clock checks on the release 1.4 layout (tile pins 24.7 ps apart, 189 strip clock pins outside the tiles' flops, failed)
     - final
     -
     -
     -
     -
     -
     -
     - Row clock distribution
   * - row layouts of the pre-placed clock distribution, runs 1 to 25 (working build, none closed; sign-off slack check on run 25: setup -0.98, hold +5.7)
     - final
     - -46.2 to +0.9
     -
     - -12.6 to +7.9
     -
     - 0
     -
     - Row clock distribution
   * - crosstalk fixes 1, 1b and 2 on the clock distribution's layout (1 and 2 did not route, 1b changed nothing)
     - route
     -
     -
     -
     -
     - 1,600 (2)
     -
     - Crosstalk fixes in the row's stages
   * - clock probe, tile model latency +5 ps (failed: 1 delay buffer at each tile pin instead of 3, ECO stopped on 22 shorts)
     - ECO
     - -68.8 (before the ECO)
     - -354.2
     - -70.5
     -
     -
     -
     - Row clock distribution
   * - row layouts 26 to 38 of the clock distribution: flavours on the final extraction (26 on), builder rules off (27, 29, 30) or on roots only (28), tile pins' slew held and their flavours (31 on), the crosstalk step (32, 34, 36, 38); 31 and 36 close the slack check and both clock checks, 36 fails the electrical check, 31 taken for release 1.5
     - final
     - -2.7 to +7.6 (sign-off slack check, where run)
     -
     - -1.4 to +3.2
     -
     - 0 (21 in 32)
     -
     - Row clock distribution
   * - crosstalk fix 3: setup repaired against every coupling counted twice, on layout 26 and then in the ECO stage (layout 36: estimate row setup -79.0, hold -19.5, electrical check failed; layout 38 with the registers held: -75.6, -18.5, electrical passes); off in release 1.5
     - final
     - -96.1 (26), -79.0 (36), -75.6 (38) in the estimate
     - -51,807.9 (26), -45,332.8 (36), -44,780.3 (38)
     - -21.6 (26), -19.5 (36), -18.5 (38)
     -
     - 0
     -
     - Crosstalk fixes in the row's stages
   * - release build of commit bd77122, layout 36 with the crosstalk step (failed: the row's electrical check, 21 scan enable pins over the slew limit)
     - sign-off
     - +21.6, +7.6
     - 0
     - +6.2, +1.4
     - 0
     - 0
     - 4,939.2, 5,111.2
     - Release 1.5
   * - release build 1.5, commit aa706fe (layout 31), tile and row
     - sign-off and ``--release``
     - +21.6, +5.7
     - 0
     - +6.2, +2.9
     - 0
     - 0
     - 4,939.2, 5,095.8
     - Release 1.5
   * - row layouts 39 and 40 after release 1.5: the tile model's setup checks guarded by 0.5 ps (39), and without the builder's rules with ICGx8DC gates (40); both stopped in the route stage on markers over tile 3's south edge; 39's route stage again with the global router's M6 and M7 capacity cut there (stopped, 138 markers)
     - route
     - -66.1, -64.9 (global route)
     - -2,069.7, -520.1
     - -15.9, -32.5
     - 5, 1,083
     - 56, 59 faults
     - 5,004.2, 4,998.9
     - Row clock distribution
   * - row layouts 41 to 43: layout 39 with soft placement blockages over the strip's top rows under the pins of the tiles beside the gap (41), under every tile (42), and 41 without the builder's rules with ICGx8DC gates (43); all three route; 41's flavour pass stopped on a cell without a database instance, 42's ECO trims left 541 markers, 43 ends at setup -20.9 ps with the cut report (0.78) and tile model check passing but the clock check failing
     - ECO
     - -37.6 (41, ECO's start), -20.9 (43, ECO's end); 42 stopped in the trims
     - -473.3 (41), -80.7 (43)
     - -11.1 (41), +3.1 (43)
     - 6, 0, none reported
     - 0, 0, 0 (route); 541 (42's ECO)
     - 4,956.6, 4,921.3, 4,939.6 (global route)
     - Row clock distribution
   * - row layouts 44 to 46: the blockages only during global placement and the structure's nets held to M3 to M5, without the builder's rules (44), with them as in release 1.5 (45), and 45 with the crosstalk step (46); 44 and 45 route, 45 passes the sign-off slack check, both fail the clock check; 46's crosstalk reroute left 36 faults
     - final
     - -0.2 (44), +5.3 (45) sign-off slack check
     -
     - +3.3 (44), +0.5 (45)
     -
     - 0, 0 (route and ECO); 36 faults (46)
     - 4,920.9, 4,858.4 (global route)
     - Row clock distribution
   * - clock probe 3, the route stage routing again on markers (failed: 54 markers rose to 501 and 1,062 in the further calls, extraction stopped on 92 faults)
     - route
     - -46.4 (global route)
     - -988.0
     - -54.4
     -
     - 92 faults
     -
     - Row clock distribution
   * - clock probe 4, on layout 45's flow (failed: 16 hold buffers on one strip path at the global route, ECO stopped on 5,552 markers)
     - ECO
     - -354.1 (global route), -335.8 (ECO's start)
     - -5,950.1
     - -48.4
     -
     - 5,552 (ECO)
     -
     - Row clock distribution
   * - both levels laid out from the repaired RTL at commit cb85ad2 with release 1.5's flow (failed: the row's lanes short, ECO stopped on router markers)
     - ECO
     - +12.8 (tile), -21.1 (row route stage), -51.8 (row ECO's start)
     - -1,047.4 (row ECO's start)
     - +6.6 (tile), -17.7 (row ECO's start)
     - 0 (row global route)
     - 1,014 (row ECO), 333 faults
     - 4,893.5, 4,981.4 (route)
     - Functional ECO of release 1.6
   * - release 1.5 rebuilt at commit aa706fe on this machine (the functional ECO's base)
     - final
     - -3.3 (row route stage), -11.6 (row ECO's start)
     - -45.6 (row ECO's start)
     - +0.2 (route), -1.7 (ECO's start)
     - 0
     - 0
     - 4,939.2, 5,095.8
     - Functional ECO of release 1.6
   * - functional ECO runs F1 to F5 on copies of the rebuilt base's 8_eco databases
     - function
     - -225.3 (F1 tile) to +1.0 (F5 row)
     -
     - +3.0 (F5 row)
     -
     - 0
     - 4,940.7, 5,098.6
     - Functional ECO of release 1.6
   * - release build 1.6, commit 961b4c3 (release 1.5's layouts with the functional ECO), tile and row
     - sign-off and ``--release``
     - +21.4, +5.7
     - 0
     - +6.2, +2.1
     - 0
     - 0
     - 4,940.7, 5,098.6
     - Release 1.6
   * - crosstalk runs C0 to C5 on copies of release 1.6's row (release 1.5's base finished again; reroute under double spacing; threshold flavours)
     - coupling
     - -10.7 (C3, round 4), -1.0 (C5, the stage's own timing), +3.1 (C5, sign-off)
     -
     - +2.6 (C5, sign-off)
     -
     - 0
     - 5,098.6
     - Crosstalk estimate of release 1.7
   * - release build 1.7, commit 1cc8a10 (release 1.6's layouts with the row's threshold flavours), tile and row
     - sign-off and ``--release``
     - +21.4, +3.1
     - 0
     - +6.2, +2.6
     - 0
     - 0
     - 4,940.7, 5,098.6
     - Release 1.7
   * - release build 1.7 made again at commit 8d066a8 (coupling stage onward), ``--release`` at commit f0e747f
     - sign-off and ``--release``
     - +21.4, +3.1
     - 0
     - +6.2, +2.6
     - 0
     - 0
     - 4,940.7, 5,098.6
     - Release 1.7
