Release 1.5
===========

Release 1.5 keeps release 1.4's function, RTL, outline, pins and tile layout.
The row's built clock tree gives way to a pre-placed distribution, whose
layout closes on the final extraction by threshold flavours, and the
project's own checks gain a crosstalk estimate and two clock lines (run
records *Row clock distribution*, *Crosstalk estimate*, *Crosstalk cause
report* and *Crosstalk fixes in the row's stages*). It was built from commit
aa706fe in a clean clone of the repository beside the locked limits, with
``build/`` empty. ``make signoff SIGNOFF_FLAGS=--record`` built both levels
from the RTL, judged the tile and the row, and ran the project's own checks
and ``make power``; ``make handoff`` then wrote and read back the views of
the tile and the row, and ``signoff run --release`` judged both
configurations in a second clone of commit 998eab4, which adds the figures
that the build recorded, beside the locked limits.

An earlier release build of commit bd77122, with the ECO's setup repair
against doubled coupling on (layout run 36), gave SIGNOFF PASS at the tile
and SIGNOFF FAIL at the row on the electrical check alone: 21 scan enable
pins of the stream slices at up to 329.7 ps of slew against 320 ps. The
step is off from commit aa706fe, and the build below was made afresh.

Layouts
-------

The release build gave the same files as the working build of layout run 31
(row, byte for byte from ``8_eco`` on) and release 1.4's tile:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - File
     - SHA-256
   * - Tile final DEF
     - 3f8183d3de6935a2... (release 1.4's and 1.3's)
   * - Tile GDS
     - ec4929514e7593f9... (release 1.4's and 1.3's)
   * - Row final DEF
     - cea7c7e693d5cf79...
   * - Row GDS
     - adaa2e681ae39c6e...

make signoff
------------

The run took 65 min 26 s of wall time at six layout threads and eight
sign-off threads, and exited 0. Its last lines (the pending rows cut after
their first words; they are the rows of commit aa706fe, which later commits
reword)::

   PASS  bump-check
   SIGNOFF PASS mcol_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS mcol_row: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   PASS  checks
   PASS  clock-check
   PASS  tile-check
   PASS  row-check
   PASS  tile-band-check
   OPEN  row-cut-report, see build/signoff/row-cut-report.log [pending: checks:cut_ratio  The cut report reads 0.90 at ...]
   PASS  row-band-report
   PASS  check-flat-timing-tiles
   OPEN  check-crosstalk, see build/signoff/check-crosstalk.log [pending: checks:crosstalk_estimate  The crosstalk estimate (make check-crosstalk) fails ...]
   OPEN  check-tile-model, see build/signoff/check-tile-model.log [pending: checks:tile_model  The tile model check fails by 0.02 ps ...]
   PASS  check-row-model
   PASS  power
   make signoff: OPEN, 3 own checks fail under rows of signoff/pending

The clean clone stands beside the locked limits, so the lock check ran and
passed at both levels; ``--record`` wrote the figures that commit 998eab4
adds to ``runs/signoff.csv`` (the tile's are release 1.4's). The new and
changed checks' lines::

   PASS mcol_row func slow tile clock pins: 364.7 to 382.3 ps, 17.6 ps apart (g_tile[7].u_tile/clk to g_tile[3].u_tile/clk), limit 20.0
   PASS mcol_row func slow strip registers: 525.2 to 578.1 ps (g_tile[1].u_stream_slice.fill_queue[76]$_DFFE_PP_/CLK, g_tile[6].u_ctx_slice.ctx_start[1]$_SDFF_PP0_/CLK) within the tiles' flops at 522.4 to 580.0 ps, 0 of 5255 outside
   PASS mcol_row func slow clk: insertion 580.0 ps at g_tile[4].u_tile/clk, limit 595.0
   PASS mcol_row func slow clk_axi_en: setup slack 24.8 ps at u_axi_clock_gate.u_icg/ENA, gate clocked at 304.9 to 313.7 ps, floor 190.0
   FAIL strip_cut: 118 judged cuts of 124, worst at x 257.282 um with 642 nets on 392 strip and 319 band tracks (0.90), 5 over 0.80
   FAIL crosstalk: row setup func slow: WNS -180.6 ps, TNS -107584.5 ps, worst u_sequencer.bus_data[18]$_DFFE_PP_/QN to g_tile[0].u_ctx_slice.ctx_data[18]$_DFF_P_/D
   FAIL crosstalk: row hold func fast: WNS -18.6 ps, TNS -366.4 ps, worst col_store_valid[9] to g_tile[2].u_tile/g_gen[1].u_agen.drop_event$_SDFF_PP0_/D
   FAIL crosstalk: row hold shift fast: WNS -19.8 ps, TNS -418.0 ps, worst col_store_valid[9] to g_tile[2].u_tile/g_gen[1].u_agen.drop_event$_SDFF_PP0_/D
   FAIL crosstalk: tile setup func slow: WNS -8.6 ps, TNS -8.6 ps, worst u_fill.fp_rdata[3]$_DFFE_PP_/QN to fp_rdata[3]
   FAIL crosstalk: tile hold func fast: WNS -2.8 ps, TNS -5.8 ps, worst col_store_data[13] to g_gen[0].u_agen.issue_wdata[13]$_DFFE_PP_/D
   RECORD flat_timing_tiles_bound: couplings times 2, setup func slow: WNS -172.4 ps, TNS -18045.1 ps, worst u_sequencer.bus_data[18]$_DFFE_PP_/QN to g_tile[0].u_ctx_slice.ctx_data[18]$_DFF_P_/D
   FAIL model_check: tile setup func slow: the model is kinder than flat timing by more than 2 ps at 3 pin checks, most +2.02 ps at g_tile[6].u_tile/rst_n (model 118.48, flat 116.46 ps)
   PASS model_check: row: 14856 pin checks within 2 ps, most kinder +0.90 ps at scan_in[204] (hold func fast), 0 untimed in both views
   PASS flat_timing_tiles: setup func slow: WNS 4.5 ps, TNS 0.0 ps, worst col_store_valid[20] to g_tile[5].u_tile/g_gen[0].u_agen.outer_base[3]$_DFFE_PP_/D
   PASS flat_timing_tiles: hold shift fast: WNS 2.6 ps, TNS 0.0 ps, worst col_store_valid[8] to g_tile[2].u_tile/g_gen[0].u_agen.drop_event$_SDFF_PP0_/D

The own checks' figures, beside release 1.4's:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Check
     - Release 1.5
     - Release 1.4
   * - Sign-off setup / hold, tile
     - +21.6 / +6.2 ps
     - the same
   * - Sign-off setup / hold, row
     - +5.7 / +2.9 ps
     - +15.1 / +7.3 ps
   * - Flat timing, levels' own parasitics, setup / hold
     - +5.6 / +2.5 ps
     - +8.9 / +6.3 ps
   * - Flat timing, extraction with the tiles' metal, setup / hold
     - +4.5 / +2.6 ps
     - +4.4 / +6.3 ps
   * - Crosstalk estimate, row setup / hold (open)
     - -180.6 / -19.8 ps
     - -143.3 / -25.1 ps (run 7 of *Crosstalk estimate*)
   * - Crosstalk estimate, tile setup / hold (open)
     - -8.6 / -2.8 ps
     - the same
   * - Coupling bound, setup / hold (recorded)
     - -172.4 / +2.0 ps
     - -134.0 / -4.6 ps
   * - Tile model, most kinder / most harsher than flat timing
     - +2.02 (open) / -3.41 ps
     - +1.55 / -2.79 ps
   * - Row model, most kinder / most harsher than flat timing
     - +0.90 / -5.75 ps
     - +1.21 / -6.69 ps
   * - Clock insertion / skew / slew, row, slow corner
     - 580.0 / 57.6 / 54.4 ps
     - 512.8 / 85.9 / 50.7 ps
   * - Tile clock pins apart / strip clock pins outside the tiles' flops
     - 17.6 ps / 0 of 5,255
     - 24.7 ps / 189
   * - Clock insertion / skew / slew, tile, slow corner
     - 217.2 / 39.1 / 54.9 ps
     - the same
   * - AXI clock gate enable
     - +24.8 ps, gate at 304.9 ps
     - +42.8 ps
   * - Strip and gap used after placement
     - 56.1% (29 rows)
     - 56.1%
   * - Cut report, global route (open)
     - 0.90 with every rule counted
     - 0.73 (0.76 with every rule counted)
   * - Band nets, none of the four classes
     - 1,535 (31,899.6 um of M6, 19,244.4 um of M7 over the tiles)
     - 1,301
   * - SLVT share, tile / row
     - 14.1% / 6.7%
     - 14.1% / 5.5%
   * - Scan chains, tile / row
     - 347 / 376 flops at most
     - the same
   * - Power ratios, idle / two tiles
     - 9.8% / 27.4%
     - 6.7% / 25.0%
   * - Static drop, full load (``make power``), row / tile
     - VDD 1.81%, VSS 1.47% / VDD 0.42%, VSS 0.47%
     - VDD 0.65%, VSS 0.60% / the same
   * - Static drop at 1.25 times full load, both levels
     - VDD 2.80%, VSS 2.42%
     - VDD 1.34%, VSS 1.34%
   * - Sign-off drop, row / tile
     - VDD 1.59%, VSS 1.31% / VDD 0.22%, VSS 0.19%
     - VDD 0.81%, VSS 0.69% / the same
   * - Mutants, row
     - 28 of 30, control 19 of 20
     - the same

Figures worse than release 1.4's, and why:

- Sign-off setup and hold at the row (+5.7 / +2.9 ps against +15.1 /
  +7.3 ps), and flat timing's hold: the lane inputs into the tiles, whose
  port budgets count from the registers' mean arrival, now about 180 ps
  after the tile pins, because the strip's registers are held within the
  tiles' flop arrivals (review R25). The threshold flavours on the final
  extraction trade their setup and hold down to the ECO's margins (run
  record *Row clock distribution*, section Closing on the final
  extraction).
- The crosstalk estimate's row setup (-180.6 against -143.3 ps) on the
  descriptor bus, on a layout whose strip reads 0.90 in the cut report; the
  repair that took it to -79.0 ps is off (run record *Crosstalk fixes in
  the row's stages*, attempt 3).
- Clock insertion (580.0 against 512.8 ps) and the AXI enable's slack
  (+24.8 against +42.8 ps): every register follows the tiles' flops, and
  the AXI gate is delayed to 195 ps or more (review R29) and clocked at
  304.9 ps.
- Power and drop: the distribution's BUFx24 cells, its three delay buffers
  before every tile pin and the delay chains at the gap's foot draw the
  row's clock power in sign-off to 6.4 mW (3.1 mW), which lifts the idle
  and two-tile ratios, and the drop, worst at the gap's foot among the
  stacked delay buffers (sign-off: ``clkbuf_leaf_0_clock_centre_gates_clk``
  at 268.9, 3.5 um for VDD, ``clock_delay_865410`` for VSS). All stay within
  their limits.
- The tile model check, over by 0.02 ps: the tile pins' slew behind the
  trims' last buffers (24.6 to 32.9 ps against release 1.4's 17.8 to
  32.8 ps).
- The cut report: the tree builder's clock rules, counted since release 1.5
  (release 1.4's layout reads 0.76 with them counted).

make handoff
------------

``make handoff`` took 17 min 37 s and read back every view of both levels
(18 of 18 read-back steps each: GDS, physical netlist, LEF and Liberty at
each corner, and the timing of each mode and corner from the stand-alone
SDC against the project's, within 0.1 ps). The row's models are the ones
written on the extraction with the tiles' metal; the read-back links each
of them in a one-instance top and finds a timed path through 1,857 of its
1,862 signal pins (the unread AXI address bits 1:0 and ``scan_en`` have
none). The row's views in ``func`` give setup +7.5 ps at the slow corner
(``col_store_valid[20]`` into tile 5), hold +2.0 ps at the fast one
(``col_store_valid[8]`` into tile 2), and +118.8 ps of setup to the outputs
(``doc/integration.rst``, section *Release 1.5*). The hand-off SDC of the
slow corner counts the port budgets of ``clk`` from
``g_tile[3].u_stream_slice.drain_increment[1]``, early 512.9 ps and late
594.7 ps (the registers' mean 553.8 ps; release 1.4: 459.3 ps).

signoff run --release
---------------------

The tile's run, in a clone of commit 998eab4 beside the locked limits with
``build/`` linked to the release build (12 min 56 s)::

   SIGNOFF PASS mcol_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

The row's run was first started at the same time as the tile's, in the same
build, and failed two checks that read the tile's own run: ``levels`` (``no
run of its own has judged this GDS``) and ``record`` (``power_mw: 17.37,
recorded as 45.214``, the row's power without its eight tiles'), since the
tile's run empties its folder when it starts. Run again after the tile's,
as at release 1.4 (18 min 26 s)::

   SIGNOFF PASS mcol_row: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The lock check passed in each (3 of 3), and the record check found each
configuration's figures within its bounds of ``runs/signoff.csv``
(22 of 22 each). ``make handoff`` ran in the build's own clone after ``make
signoff``.

Later commits
-------------

The commits after 998eab4 add this record and the documents. Between the
build's commit aa706fe and 998eab4, commit 90626d7 holds the registers
through the ECO's crosstalk step; the row keeps the step off and the tile
does not set it, so the release layout was not made again at the later
commits. ``bash .ci/run`` passed in a fresh clone of commit bd77122 with an
empty ``HOME``: 10 passed, 0 failed, in 8 min 11 s, and again at commit
e76a869, which adds the run records and integration notes of this release
(9 min 43 s), and at commit b2ca922 (9 min 32 s), which puts the router's
retry on markers in one procedure of the ECO stage and shares the late pin
arrival among the clock procedures; the row's clock tree stage on the
release's placed database and its ECO stage on the release's routed
database gave the same DEFs and ECO report byte for byte at that commit.

Commit 9db40e7 gives the route stage the router's retry on markers and
shares two more procedures. In a worktree of it, with the release build's
synthesis, tile and placed row copied and their stamps renewed, the row's
tree, global route, route and ECO stages gave the release build's
``5_cts``, ``6_grt``, ``7_route`` and ``8_eco`` DEFs and its ECO report byte
for byte (17 min 11 s at six threads), and the tile's whole layout and views
from its synthesis gave the release's DEFs, GDS, abstract and three timing
models byte for byte (83 s). ``bash .ci/run`` passed in a fresh clone of
commit 172128c with an empty ``HOME``: 10 passed, 0 failed, in 9 min 38 s.

Commit 4ddee88 lets the threshold flavour pass go by a path's output port,
whose pin names the top level, on which the pass stopped in layout run 41 of
the run record *Row clock distribution*. The row's ECO stage, run again on
the release build's route in a worktree of that commit, gave the release's
``8_eco`` DEF and ECO report byte for byte (10 min 55 s). ``bash .ci/run`` passed in a fresh clone of commit
4d4f8d7 with an empty ``HOME``: 10 passed, 0 failed, in 8 min 59 s, and
at commit bf88489 in 10 min 13 s.

Commit 3017c3f has the route stage call the shared routing procedure
without keeping its result, which nothing read; the route stage on the
release build's global route gave the same ``7_route.def`` (4 min 35 s).
``bash .ci/run`` passed in a fresh clone of commit b17be73 with an empty
``HOME``: 10 passed, 0 failed, in 10 min 51 s.
