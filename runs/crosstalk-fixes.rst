Crosstalk fixes in the row's stages
===================================

The estimate's cause record (*Crosstalk cause report*, section Cause on
release 1.4) puts the worst row failures on the descriptor bus, whose path
from ``u_sequencer.bus_data[48]`` to the context slices runs through ten
BUFx2 and BUFx3 stages with 50 to 62% of their wires' capacitance in
coupling, so that a weak driver turns every femtofarad of doubled coupling
into delay. Two fixes were tried in the row's stages on the layout of the
pre-placed clock distribution (commit fe64a03 with the ECO of ad03706), each
in a build of its own at five threads, and neither routed. The figures are
from those builds (``/var/cache`` folders kept outside the repository); the
settings are described here, and neither is in the flow.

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
that the cut report allows (review R24: 0.80 at most) were not tried in the
session's time. Delay at the row's inputs for the hold failures (the lanes'
``col_store_valid`` and ``col_store_data`` into the tiles, ``scan_in``) was
not tried either.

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
