Crosstalk fixes in the row's stages
===================================

The estimate's cause record (*Crosstalk cause report*, section Cause on
release 1.4) puts the worst row failures on the descriptor bus, whose path
from ``u_sequencer.bus_data[48]`` to the context slices runs through ten
BUFx2 and BUFx3 stages with 50 to 62% of their wires' capacitance in
coupling, so that a weak driver turns every femtofarad of doubled coupling
into delay. Three fixes were tried in the row's stages. The first two, on
the layout of the pre-placed clock distribution (commit fe64a03 with the ECO
of ad03706), each in a build of its own at five threads, did not route; their
figures are from those builds (``/var/cache`` folders kept outside the
repository), their settings are described here, and neither is in the flow.
The third, a setup repair on the routed row against its extraction with
every coupling counted twice, routed and took the estimate's row setup from
-181 to -79 ps; it is in the ECO stage but off in release 1.5, whose first
build with it failed the sign-off command's electrical check (section
Attempt 3). The estimate still fails, and stays open on
``signoff/pending``.

.. list-table::
   :header-rows: 1
   :widths: 8 40 52

   * - Attempt
     - Change
     - Result
   * - 1
     - In the global route stage, after the repairs, every buffer and
       inverter that drives a row net whose pins span more than 40 um and
       has less than a drive of 6 takes the BUFx6f or INVx6 of its flavour
     - 1,131 cells resized; detailed routing left shorts, and the ECO
       stage's first extraction stopped on 337 faults of the layout, so no
       timing and no estimate
   * - 1b
     - The same above 100 um
     - No cell resized: the repairs already buffer every net over 100 um
       with stronger cells, so the layout is the plain one
   * - 2
     - In the route stage, before the global route, the 40 row data nets
       with the widest pins' span (74.0 um and up) take a rule of double
       spacing
     - The detailed router stopped with 1,600 violations after four rounds
       and the extraction on 452 faults; the strip has no
       tracks for them at the worst cuts, where the cut report already reads
       0.90 with the clock's rules counted (*Row clock distribution*)

A middle span for attempt 1 (between 40 and 100 um) and a count for attempt 2
that the cut report allows (review R24: 0.80 at most) were not tried. Delay
at the row's inputs for the hold failures (the lanes' ``col_store_valid``
and ``col_store_data`` into the tiles, ``scan_in``) was not tried either.

Attempt 3: setup repaired against doubled coupling
--------------------------------------------------

The first two attempts changed cells and rules before the route, by rule of
thumb, and the strip had no tracks for them. The third works on the routed
row, where the coupling is known: the timer reads the row's extraction with
every coupling capacitance counted twice for setup at the slow corner
(``read_spef -max -coupling_reduction_factor 2``), which bounds the
estimate's doubling of overlapping windows from above, and the setup repair
runs once against it; hold stays on the plain extraction. The repaired cells
are legalized with every other cell held, their nets routed again and the
row extracted again, as the ECO stage does.

It was first run by a script outside the flow on layout run 26 of *Row
clock distribution* (its routed and trimmed ECO database), then finished
and judged by ``make check-crosstalk CHECK_FLAT_JOBS=2 CHECK_THREADS=3``
(3 min 21 s)::

   before: setup -180.9 ps TNS -10345.4 ps (slow, couplings twice); hold 3.1 ps (fast), 21.1 ps (slow)
   repaired: setup -23.6 ps TNS -972.1 ps (slow, couplings twice); hold 3.1 ps (fast), 21.1 ps (slow)
   changed: added 290 resized 213 moved 14 removed 0
   router markers 0
   routed, couplings twice: setup -24.7 ps TNS -399.3 ps (slow, couplings twice); hold 2.4 ps (fast), 21.1 ps (slow)

   FAIL crosstalk: row setup func slow: WNS -96.1 ps, TNS -51807.9 ps, worst g_tile[3].u_stream_slice.fp_valid$_SDFFE_PP0P_/QN to g_tile[3].u_tile/u_tile_gate.u_icg/ENA
   FAIL crosstalk: row hold func fast: WNS -21.6 ps, TNS -468.5 ps, worst col_store_valid[9] to g_tile[2].u_tile/g_gen[1].u_agen.drop_event$_SDFF_PP0_/D
   FAIL crosstalk: tile setup func slow: WNS -8.6 ps, TNS -8.6 ps, worst u_fill.fp_rdata[3]$_DFFE_PP_/QN to fp_rdata[3]
   FAIL crosstalk: tile hold func fast: WNS -2.8 ps, TNS -5.8 ps, worst col_store_data[13] to g_gen[0].u_agen.issue_wdata[13]$_DFFE_PP_/D

The row routed without a marker, and the estimate's row setup went from
-181.1 to -96.1 ps (TNS from -121.0 to -51.8 ns); the coupling bound beside
it went to -78.5 ps (TNS -1.18 ns). The descriptor bus no longer heads the
list: the worst row endpoint is now a path from a stream slice into tile
3's clock gate enable, whose share of the delay lies in the tile's own wires
at the row level and in the clock-path derates that the estimate adds for
the tree's crosstalk (review R26), which a repair of the row's data paths
does not reach. The many small failures behind the TNS come from the same
derates. Hold (the lanes into tiles 2 and 3 at the fast corner) and the
tile's own figures are unchanged, since the attempt touched neither.

The step went into the row's ECO stage (``crosstalk_setup_repair``, commit
b26a938), after the ECO's own repairs and before the threshold flavours on
the final extraction. Its first layout (layout run 32 of *Row clock
distribution*) stopped on 21 router markers in the step's reroute; the
ECO's reroutes now go on while markers are left, twice at most. On layout
run 36 the step read setup with every coupling
counted twice at -180.5 ps, repaired it to -17.8 ps, and -32.4 ps once
routed (203 cells added, 248 resized, no marker); ``make check-crosstalk``
(3 min 4 s) then gave::

   FAIL crosstalk: row setup func slow: WNS -79.0 ps, TNS -45332.8 ps, worst g_tile[0].u_stream_slice.fp_valid$_SDFFE_PP0P_/QN to g_tile[0].u_tile/u_tile_gate.u_icg/ENA
   FAIL crosstalk: row hold func fast: WNS -19.5 ps, TNS -380.0 ps, worst col_store_valid[9] to g_tile[2].u_tile/g_gen[1].u_agen.drop_event$_SDFF_PP0_/D
   FAIL crosstalk: tile setup func slow: WNS -8.6 ps, TNS -8.6 ps, worst u_fill.fp_rdata[3]$_DFFE_PP_/QN to fp_rdata[3]
   FAIL crosstalk: tile hold func fast: WNS -2.8 ps, TNS -5.8 ps, worst col_store_data[13] to g_gen[0].u_agen.issue_wdata[13]$_DFFE_PP_/D

with the coupling bound beside it at -58.6 ps of setup (TNS -846.4 ps).

The release build of that layout (commit bd77122) then failed the sign-off
command's electrical check: the step's reroute had lengthened a scan enable
net behind a BUFx2 of the kept enable tree (``net69``, from 78.1 to
93.4 um), and 21 enable pins of the stream slices reached 329.7 ps of slew
against 320 ps. The ECO's own view holds the enable by case analysis and
sees no slew there. The step is therefore off in release 1.5 (commit
aa706fe). With the registers held through the step's repair (commit
90626d7, layout run 38 on layout 36's route) the electrical check passes,
the slack check reads setup +7.2 ps and hold +1.8 ps, and the estimate's
row setup -75.6 ps and hold -18.5 ps; the rest of sign-off and the own
checks were not run on it, so it is not released. A second round of the
step, a span of repeaters on the row's long buses, delay at the row's
inputs for the lanes' hold, and fixes in the tile's stages for the tile's
two endpoints were not tried.

The estimate on the clock distribution's own layout (``make check-crosstalk
CHECK_FLAT_JOBS=2 CHECK_THREADS=3`` at commit 2871759 on layout run 24 of
*Row clock distribution*, 3 min 29 s) fails as on release 1.4's, a little
further::

   FAIL crosstalk: row setup func slow: WNS -181.1 ps, TNS -121020.9 ps, worst u_sequencer.bus_data[18]$_DFFE_PP_/QN to g_tile[0].u_ctx_slice.ctx_data[18]$_DFF_P_/D
   FAIL crosstalk: row hold func fast: WNS -19.1 ps, TNS -395.9 ps, worst col_store_valid[13] to g_tile[3].u_tile/g_gen[1].u_agen.drop_event$_SDFF_PP0_/D
   FAIL crosstalk: tile setup func slow: WNS -8.6 ps, TNS -8.6 ps, worst u_fill.fp_rdata[3]$_DFFE_PP_/QN to fp_rdata[3]
   FAIL crosstalk: tile hold func fast: WNS -2.8 ps, TNS -5.8 ps, worst col_store_data[13] to g_gen[0].u_agen.issue_wdata[13]$_DFFE_PP_/D

with the coupling bound beside it at -173.5 ps of setup and -3.1 ps of hold,
and the plain flat timing on the same extraction at -3.8 ps of setup, the
lane inputs' miss of that layout. The estimate therefore stays open on
``signoff/pending`` with these figures.
