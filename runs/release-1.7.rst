Release 1.7
===========

Release 1.7 keeps release 1.6's function, RTL, tile and the row's placement,
routing and clock distribution, and gives cells of the row other threshold
flavours in place against the crosstalk estimate (run record *Crosstalk
estimate of release 1.7*, the document *Functional ECOs*, section Threshold
flavours against coupling): 686 cells faster, 16 slower, no cell moved and
no wire changed.

It was built from commit 1cc8a10 in a clean clone of the repository with
``build/`` empty, by ``make signoff`` at six layout threads and eight
sign-off threads (68 min 50 s of wall time). The rows of ``signoff/pending``
for the row's crosstalk estimate carried release 1.5's figures there,
-180.6 and -19.8 ps (commit dc3b45f). After commit 8d066a8, which mended
the coupling stage's clock coupling reader and report lines, ``make
signoff`` ran again in the same build (section Made again at commit
8d066a8). Every layout stage's inputs are the same at the commits after
8d066a8.

Layouts
-------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - File
     - SHA-256
   * - Tile base ``8_eco`` DEF
     - 2ff9cb4eaad8b042... (release 1.5's and 1.6's)
   * - Row base ``8_eco`` DEF
     - 74e58fed04480dab... (release 1.5's and 1.6's)
   * - Tile base final DEF (``build/mcol_tile/base``)
     - 3f8183d3de6935a2... (release 1.5's)
   * - Tile final DEF
     - 004f06a22c69c291... (release 1.6's)
   * - Tile GDS
     - 9019c386a4fc6bdc... (release 1.6's)
   * - Row ``9_function`` DEF
     - 7b549f5096bcbf43... (release 1.6's)
   * - Row ``10_coupling`` DEF
     - 0ff792d644b47cf1...
   * - Row final DEF
     - 90ccfdb8faa9a3e4...
   * - Row GDS
     - 9cde333eaa76874e...

The row's ``10_coupling`` and final DEF equal those of run C5 of the run
record *Crosstalk estimate of release 1.7*, which worked on copies of
release 1.6's databases. The stage's report::

   mcol_row before  setup 1.0 ps (slow), hold 3.0 ps (fast), 27.8 ps (slow)
   mcol_row before  with every coupling twice setup -181.0 ps, TNS -12943.1 ps (slow); without coupling hold -8.4 ps, TNS -78.5 ps (fast); hold 22.5 ps (slow)
   mcol_row coupling: flavours R, L, SL of the standard cells: 32915 2482 3052
   mcol_row after   with every coupling twice setup -36.3 ps, TNS -637.9 ps (slow); without coupling hold -7.8 ps, TNS -58.0 ps (fast); hold 22.5 ps (slow)
   mcol_row after   setup -1.0 ps (slow), hold 3.7 ps (fast), 27.8 ps (slow)

The layout tool's own timing of the finished row reads -1.0 ps of setup
(TNS -2.8 ps) on ``col_store_valid[16]`` and ``[1]``, whose hold buffers
took slower flavours, by the stage's floor. The sign-off command reads
+3.1 ps on the same layout, and the project's flat timing +2.6 ps on the
row's own parasitics and +0.7 ps with the tiles' metal.

make signoff at commit 1cc8a10
------------------------------

Its last lines::

   PASS  bump-check
   SIGNOFF PASS mcol_tile: 28 passed; not applicable: lock, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS mcol_row: 30 passed; not applicable: lock, antenna, rebuilt, faults
   PASS  checks
   PASS  clock-check
   PASS  tile-check
   PASS  row-check
   PASS  tile-band-check
   OPEN  row-cut-report, see build/signoff/row-cut-report.log
         OPEN  checks:cut_ratio:ratio measures 0.9, its row records 0.9
   PASS  row-band-report
   PASS  check-flat-timing-tiles
   OPEN  check-crosstalk, see build/signoff/check-crosstalk.log
         OPEN  checks:crosstalk_estimate:row_hold measures -19.7, its row records -19.8
         OPEN  checks:crosstalk_estimate:row_setup measures -62.6, its row records -180.6
         OPEN  checks:crosstalk_estimate:tile_hold measures -2.7, its row records -2.7
         OPEN  checks:crosstalk_estimate:tile_setup measures -8.6, its row records -8.6
   OPEN  check-tile-model, see build/signoff/check-tile-model.log
         OPEN  checks:tile_model:tile measures 2.01, its row records 2.01
   PASS  check-row-model
   PASS  power
   make signoff: OPEN, 3 own checks fail under rows of signoff/pending

The clone did not stand beside the locked limits, so the lock check was not
applicable there. The same item gate on release 1.6's build, against the
same rows, fails (run record *Crosstalk estimate of release 1.7*, section
The item gate)::

   FAIL  checks:crosstalk_estimate:row_hold measures -20.2, worse than its row's -19.8
   FAIL  checks:crosstalk_estimate:row_setup measures -181.1, worse than its row's -180.6

The crosstalk estimate's table on this build::

   row   func   slow   setup      -62.6   -34730.3      -41.4  g_tile[0].u_stream_slice.fp_addr[8]$_DFFE_PP_/QN to g_tile[0].u_tile/u_fill.u_fifo.entries[68]$_DFFE_PP_/D
   row   func   fast   hold       -18.2     -377.9        2.2  col_store_valid[13] to g_tile[3].u_tile/g_gen[1].u_agen.drop_event$_SDFF_PP0_/D
   row   shift  fast   hold       -19.7     -442.1        2.2  col_store_valid[13] to g_tile[3].u_tile/g_gen[1].u_agen.drop_event$_SDFF_PP0_/D
   tile  func   slow   setup       -8.6       -8.6        8.7  u_fill.fp_rdata[3]$_DFFE_PP_/QN to fp_rdata[3]
   tile  func   fast   hold        -2.7       -5.8        3.9  col_store_data[13] to g_gen[0].u_agen.issue_wdata[13]$_DFFE_PP_/D

Judged beside the locked limits
-------------------------------

``signoff run --release`` ran on both levels, one after the other, in a
second clone beside the locked limits, checked out at commit 9e3399b, with
``build/`` linked to the release build and ``--out`` folders of its own
(9 min 51 s and 23 min 3 s). Commit 9e3399b differs from 1cc8a10 only in a
run record and the document *Functional ECOs*::

   SIGNOFF PASS mcol_tile: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS mcol_row: 31 passed; not applicable: antenna, rebuilt, faults

The lock (3 items), ``frozen`` (6 items at each level, placement and clock
tree among them), ``equiv``, ``rtl`` and ``record`` (22 items, within 2% of
release 1.5's recorded figures) passed at both levels, and ``levels`` at the
row (it does not apply to the tile). The control draws caught 19 of 20 at
both levels, their survivors those of the run record *Mutants at both
levels* (99 at the row, the sequencer's clock enable held at 1, and 101 at
the tile, a queue entry's write condition inverted). The row's draw over
all modules caught 28 of 30 (two more were equivalent and one set aside).
The two that survived the locked testbench:

- ``g_tile[3].u_tile.reset_n`` held at 1 in a lane's return pointer reset,
  as in release 1.6's draw: the pointer's start value only swaps the names of
  the two return slots, which writes and reads follow alike;
- bit 3 of the reset value of one bank word (``g_tile[2]``, bank 4, row 4)
  inverted, new in this draw. The *Interface* says reset clears every bank
  word, and the locked testbench reads no word before writing it. The tile
  reset test (``make check-tile-reset``) now reads every word of every bank
  after each of its two resets (commit 43a04ff, 16 items). The simulator run
  of the test on a copy of the RTL with row 4 of every bank reset to
  ``0008`` fails::

     FAIL tile_reset round1_every_word_cleared (384 words): 384 responses of 384, 8 of them wrong, first word 0020 reads 0008, expected 0000
     FAIL tile_reset round2_every_word_cleared (384 words): 384 responses of 384, 8 of them wrong, first word 0020 reads 0008, expected 0000

  and ``make check-tile-reset`` at commit 43a04ff passes its 16 items on
  the present RTL. ``make signoff`` at commit 1cc8a10 ran the test's
  earlier 14 items.

Hand-off
--------

``make handoff`` ran on the release build after the two sign-off runs, in
the clone of commit 1cc8a10 (16 min 44 s, exit 0). It read both levels'
views back (331 s and 369 s), with every comparison of the written
constraints within 0.1 ps at each mode and corner.

Made again at commit 8d066a8
----------------------------

Commit 8d066a8 changed ``flow/coupling_eco.tcl`` and
``flow/clock_coupling.py``: the reader takes a capacitor's pin nodes to
their nets and fails on a net section that does not end, and the stage
reports the reader's lines one by one. ``make signoff`` in the release
build, in the clone moved to that commit, reran ``10_coupling`` and every
stage after it (41 min 25 s, exit 0). The row's ``10_coupling`` DEF, final
DEF and GDS are byte for byte those above, and the run's lines equal the
first run's but for the rows that it judged, release 1.7's (commit 6f75224),
and the tile reset test's 16 items in ``checks``::

   SIGNOFF PASS mcol_tile: 28 passed; not applicable: lock, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS mcol_row: 30 passed; not applicable: lock, antenna, rebuilt, faults
   OPEN  check-crosstalk, see build/signoff/check-crosstalk.log
         OPEN  checks:crosstalk_estimate:row_hold measures -19.7, its row records -19.7
         OPEN  checks:crosstalk_estimate:row_setup measures -62.6, its row records -62.6
         OPEN  checks:crosstalk_estimate:tile_hold measures -2.7, its row records -2.7
         OPEN  checks:crosstalk_estimate:tile_setup measures -8.6, its row records -8.6
   make signoff: OPEN, 3 own checks fail under rows of signoff/pending

``signoff run --release`` then ran on both levels again in the clone beside
the locked limits, moved to commit f0e747f, on the same build (9 min 43 s
and 23 min 26 s)::

   SIGNOFF PASS mcol_tile: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS mcol_row: 31 passed; not applicable: antenna, rebuilt, faults

with the lock, ``frozen``, ``equiv``, ``rtl`` and ``record`` passing at both
levels and the same mutant survivors as the first run (10 and 32 over all
modules at the row, 99 and 101 in the control draws).

Figures against release 1.6 and 1.5
-----------------------------------

The tile is release 1.6's, byte for byte, so its figures are too. The row's,
each from this build's log of the check named:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Row figure
     - Release 1.7
     - Release 1.6
     - Release 1.5
   * - Sign-off setup / hold
     - +3.1 / +2.6 ps
     - +5.7 / +2.1 ps
     - +5.7 / +2.9 ps
   * - Flat timing on the row's own parasitics, setup / hold
     - +2.6 / +3.2 ps
     - +1.0 / +2.2 ps
     - +5.6 / +2.5 ps
   * - Flat timing with the tiles' metal, setup / hold
     - +0.7 / +3.3 ps
     - +1.0 / +2.4 ps
     - +4.5 / +2.6 ps
   * - Crosstalk estimate, setup / hold
     - -62.6 / -19.7 ps
     - -181.1 / -20.2 ps
     - -180.6 / -19.8 ps
   * - Couplings twice and none (the bound)
     - -41.4 / +2.2 ps
     - -172.9 / +2.2 ps
     - -172.4 / +2.0 ps
   * - Row model against flat timing, most kinder
     - +0.91 ps
     - +0.91 ps
     - +0.90 ps
   * - SLVT share
     - 7.9%
     - 6.7%
     - 6.7%
   * - Sign-off power
     - 45.23 mW
     - 45.22 mW
     - 45.21 mW (recorded)
   * - Idle and two tiles over full load
     - 9.8%, 27.4%
     - 9.8%, 27.4%
     - 9.8%, 27.4%

The clock checks read release 1.6's figures (insertion 580.1 ps, skew
57.6 ps, tile pins 17.6 ps apart, slew 54.4 ps), the cut report 0.90 on the
unchanged global route, sign-off's static drop VDD 1.59%, and the tile model
check 2.01 ps. The lanes' hold in the estimate is bought with their setup:
sign-off's worst setup is ``col_store_valid[9]`` into tile 2 at +3.1 ps,
whose input buffer took LVT, and flat timing's ``col_store_valid[16]`` into
tile 4 at +0.7 ps, whose hold buffer did. Sign-off's worst hold is
``col_store_valid[12]`` into tile 3 at +2.6 ps in ``shift`` (release 1.6:
``col_store_valid[8]`` into tile 2 at +2.1 ps).

The rows carried forward
------------------------

Commit 6f75224 gives the row's crosstalk rows release 1.7's figures. The
item gate, run again on this build's logs of the three keyed checks::

   OPEN  checks:crosstalk_estimate:row_hold measures -19.7, its row records -19.7
   OPEN  checks:crosstalk_estimate:row_setup measures -62.6, its row records -62.6
   OPEN  checks:crosstalk_estimate:tile_hold measures -2.7, its row records -2.7
   OPEN  checks:crosstalk_estimate:tile_setup measures -8.6, its row records -8.6
   OPEN  checks:tile_model:tile measures 2.01, its row records 2.01
   OPEN  checks:cut_ratio:ratio measures 0.9, its row records 0.9

and on release 1.6's crosstalk log::

   FAIL  checks:crosstalk_estimate:row_hold measures -20.2, worse than its row's -19.7
   FAIL  checks:crosstalk_estimate:row_setup measures -181.1, worse than its row's -62.6

No layout stage or check ran again for this. ``make signoff`` at commit
8d066a8 (section Made again at commit 8d066a8) judged the same rows in full.
