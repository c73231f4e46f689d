Release 1.4
===========

Release 1.4 keeps release 1.3's RTL, floorplan, outline and tile layout and
makes the timing views agree with the layout: flat timing and the model
checks count the row's port budgets from the reference pins of the row's own
timing, each level's model carries the pessimism that its check measured,
the row's margins that covered the tile model retire, and the row is
extracted once more with the tiles' metal in place for a judged flat timing
and for its hand-off models (run records *Timing models against flat
timing*, *Flat extraction of the row with the tiles' metal* and *Row layout
on the corrected timing views*). It was built from commit 815144c in a clean
clone of the repository with ``build/`` empty. ``make signoff
SIGNOFF_FLAGS=--record`` built both levels from the RTL, judged the tile and
the row, and ran the project's own checks and ``make power``; ``make
handoff`` then wrote and read back the views of the tile and the row, and
``signoff run --release`` judged both configurations in a second clone of
commit 3ad3aec, which adds the figures that the build recorded, beside
the locked limits.

Layouts
-------

The release build gave the same files as the working build of commit
e1b12a6 (runs 4 and 5 of the layout record); the tile's are release 1.3's:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - File
     - SHA-256
   * - Tile final DEF
     - 3f8183d3de6935a2... (release 1.3's)
   * - Tile GDS
     - ec4929514e7593f9... (release 1.3's)
   * - Tile abstract (LEF)
     - 0e307f2568b2709f... (release 1.3's)
   * - Row final DEF
     - 5ad01d89003b8da3...
   * - Row GDS
     - dab15fd4f4852fc9...

make signoff
------------

The run took 52 min 55 s of wall time on up to 8 threads and exited 0. Its
last lines::

   PASS  bump-check
   SIGNOFF PASS mcol_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS mcol_row: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   PASS  checks
   PASS  clock-check
   PASS  tile-check
   PASS  row-check
   PASS  tile-band-check
   PASS  row-cut-report
   PASS  row-band-report
   PASS  check-flat-timing-tiles
   PASS  check-flat-timing-tiles-bound
   PASS  check-tile-model
   PASS  check-row-model
   PASS  power

The clean clone stands beside the locked limits, so the lock check ran and
passed at both levels; ``--record`` wrote the figures that commit 3ad3aec
adds to ``runs/signoff.csv``. The new checks' lines::

   PASS model_check: tile: 21440 pin checks within 2 ps, most kinder +1.55 ps at g_tile[6].u_tile/rst_n (setup func slow), 64 untimed in both views
   RECORD model_check: tile: largest pessimism -2.79 ps at g_tile[3].u_tile/ctx_wait[1], setup shift slow (model 9568.85, flat 9571.64 ps)
   PASS model_check: row: 14856 pin checks within 2 ps, most kinder +1.21 ps at fill_data[61] (setup shift fast), 0 untimed in both views
   RECORD model_check: row: largest pessimism -6.69 ps at axi_wdata[10], hold func slow (model -155.86, flat -149.17 ps)
   PASS flat_timing_tiles: setup func slow: WNS 4.4 ps, TNS 0.0 ps, worst g_tile[7].u_tile/g_gen[3].u_return.pointer$_SDFFE_PP0P_/QN to col_load_data[504]
   PASS flat_timing_tiles: hold func fast: WNS 6.3 ps, TNS 0.0 ps, worst g_tile[1].u_tile/g_bank[1].u_bank.g_row[32].word[3]$_SDFF_PP0_/QN to g_tile[1].u_tile/g_bank[1].u_bank.g_row[33].word[3]$_SDFF_PP0_/SI
   RECORD flat_timing_tiles_bound: couplings times 2, setup func slow: WNS -134.0 ps, TNS -10589.7 ps, worst u_sequencer.bus_data[48]$_DFFE_PP_/QN to g_tile[0].u_ctx_slice.ctx_data[48]$_DFF_P_/D
   RECORD flat_timing_tiles_bound: couplings times 0, hold shift fast: WNS -4.6 ps, TNS -6.5 ps, worst scan_in[201] to g_tile[2].u_stream_slice.return_read_pointer[1]$_SDFF_PP0_/SI

The own checks' figures, beside release 1.3's:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Check
     - Release 1.4
     - Release 1.3
   * - Sign-off setup / hold, tile
     - +21.6 / +6.2 ps
     - +21.6 / +6.2 ps
   * - Sign-off setup / hold, row
     - +15.1 / +7.3 ps
     - +13.3 / +13.7 ps
   * - Flat timing, levels' own parasitics, setup / hold
     - +8.9 / +6.3 ps
     - +5.2 / +3.7 ps (each session's own reference register)
   * - Flat timing, extraction with the tiles' metal, setup / hold
     - +4.4 / +6.3 ps
     - +7.4 / +4.8 ps (as above)
   * - Coupling bound, setup / hold (recorded)
     - -134.0 / -4.6 ps
     - -138.8 / -9.3 ps
   * - Tile model, most kinder / most harsher than flat timing
     - +1.55 / -2.79 ps
     - +2.11 / -2.79 ps (the same check on release 1.3's views)
   * - Row model, most kinder / most harsher than flat timing
     - +1.21 / -6.69 ps
     - +9.05 / -11.08 ps (as above)
   * - Clock insertion / skew / slew, row, slow corner
     - 512.8 / 85.9 / 50.7 ps
     - 511.2 / 84.4 / 50.7 ps
   * - Clock insertion / skew / slew, tile, slow corner
     - 217.2 / 39.1 / 54.9 ps
     - the same
   * - AXI clock gate enable
     - +42.8 ps
     - +42.9 ps
   * - Strip and gap used after placement
     - 56.1% (29 rows)
     - 56.1%
   * - Cut report, global route
     - 0.73
     - 0.73
   * - Band nets, none of the four classes
     - 1,301 (25,505.2 um of M6, 13,908.5 um of M7 over the tiles)
     - 1,306
   * - SLVT share, tile / row
     - 14.1% / 5.5%
     - 14.1% / 5.4%
   * - Scan chains, tile / row
     - 347 / 376 flops at most
     - the same
   * - Power ratios, idle / two tiles
     - 6.7% / 25.0%
     - the same
   * - Static drop, full load (``make power``), row / tile
     - VDD 0.65%, VSS 0.60% / VDD 0.42%, VSS 0.47%
     - VDD 0.65%, VSS 0.61% / the same
   * - Static drop at 1.25 times full load, both levels
     - VDD 1.34%, VSS 1.34%
     - the same
   * - Sign-off drop, row / tile
     - VDD 0.81%, VSS 0.69% / VDD 0.22%, VSS 0.19%
     - the same
   * - Mutants, row
     - 28 of 30, control 19 of 20
     - the same

Two figures end worse than release 1.3's. Sign-off hold at the row falls
from +13.7 to +7.3 ps, because the routed repairs keep 5 ps of hold again;
the 15 ps of release 1.3 covered the difference that the port budgets'
reference register made between flat timing and the tile's model. Flat
timing on the extraction with the tiles' metal falls from +7.4 to +4.4 ps,
because both timings now count the budgets from the same register; at
release 1.3 the flat sessions counted them from a register inside a tile,
2.2 ps later on the extraction than on the levels' own parasitics.

An earlier build of commit bf92f1d, in a clean clone as well, gave SIGNOFF
PASS at both levels and passed every own check and ``make power`` but
``check-row-model``, which found no row model: ``make signoff`` built the
tile's views but not the row's. Commit 815144c makes it build them, and the
build above was made afresh.

make handoff
------------

``make handoff`` took 18 min 26 s and read back every view of both levels
(18 of 18 read-back steps each: GDS, physical netlist, LEF and Liberty at
each corner, and the timing of each mode and corner from the stand-alone
SDC against the project's, within 0.1 ps). The row's models are the ones
written on the extraction with the tiles' metal; the read-back links each
of them in a one-instance top and finds a timed path through 1,857 of its
1,862 signal pins (the unread AXI address bits 1:0 and
``scan_en`` have none). The row's views in ``func`` give setup +10.2 ps at
the slow corner, hold +9.1 ps at the fast one (``scan_in[134]`` into tile
5's chain), and +59.2 ps of setup to the outputs (``doc/integration.rst``,
section *Release 1.4*).

signoff run --release
---------------------

The two runs, one after the other in a clone of commit 3ad3aec beside the
locked limits, with ``build/`` linked to the release build (10 min 38 s and
23 min 14 s)::

   SIGNOFF PASS mcol_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS mcol_row: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The lock check passed in each (3 of 3), and the record check found each
configuration's figures within its bounds of ``runs/signoff.csv`` (22 of
22). ``make handoff`` ran in the build's own clone at the same time as the
tile's run and the start of the row's.

Later commits
-------------

The commits after 815144c change the model check's way of reading the cell
libraries (commit 198bced, whose tables were the same cell for cell on the
release layout), a comment of the flat timing script, the recorded figures
and the documents. Commits 27fe991 and 8c90695 simplify the model check's
row sessions and let the checks share the flow's library procedure and two
helpers; on the release 1.4 layout flat timing, the flat extraction's
checks, both model checks and the row's scan shift gave the same results
after them as before. ``bash .ci/run`` passed in a fresh clone of commit
198bced with an empty ``HOME``: 10 passed, 0 failed, in 8 min 49 s, and
again at commit 7d38c74, which adds this record (8 min 35 s), and at
commit be083d6, after the check simplifications (9 min 1 s).
