Release 1.6
===========

Release 1.6 repairs the load lanes in the reset window, a START on a running
generator with a full shadow and the tile's fill port in the tile's reset
(run record *Reset window and START repairs*), and makes the repairs as a
functional ECO on release 1.5's routed layouts (run record *Functional ECO
of release 1.6*, the document *Functional ECOs*). ``make signoff`` judges a
pending own check item by item against its rows.

It was built from commit 961b4c3 in a clean clone of the repository with
``build/`` empty, by ``make signoff`` at six layout threads and eight
sign-off threads (1 h 43 min of wall time). Every layout
stage's inputs are the same at the later commits, so ``make`` in that build
reruns none of them.

Layouts
-------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - File
     - SHA-256
   * - Tile base ``8_eco`` DEF
     - 2ff9cb4eaad8b042... (release 1.5's, rebuilt)
   * - Row base ``8_eco`` DEF
     - 74e58fed04480dab... (release 1.5's, rebuilt)
   * - Tile base final DEF (``build/mcol_tile/base``)
     - 3f8183d3de6935a2... (release 1.5's)
   * - Tile final DEF
     - 004f06a22c69c291...
   * - Tile GDS
     - 9019c386a4fc6bdc...
   * - Row final DEF
     - 8d438892d4639dd7...
   * - Row GDS
     - 32b04604762a1f1d...

The tile's base views in ``build/mcol_tile/base`` equal release 1.5's views
byte for byte, and the changed tile's LEF equals them too.

make signoff at commit 961b4c3
------------------------------

Its last lines (the pending gate's lines below the checks that it judged)::

   PASS  bump-check
   SIGNOFF PASS mcol_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS mcol_row: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   PASS  checks
   PASS  clock-check
   PASS  tile-check
   PASS  row-check
   PASS  tile-band-check
   OPEN  row-cut-report, see build/signoff/row-cut-report.log
         OPEN  checks:cut_ratio:ratio measures 0.9, its row records 0.9
   PASS  row-band-report
   PASS  check-flat-timing-tiles
   FAIL  check-crosstalk, see build/signoff/check-crosstalk.log
         OPEN  checks:crosstalk_estimate:tile_hold measures -2.7, its row records -2.8
         OPEN  checks:crosstalk_estimate:tile_setup measures -8.6, its row records -8.6
         FAIL  checks:crosstalk_estimate:row_hold measures -20.2, worse than its row's -19.8
         FAIL  checks:crosstalk_estimate:row_setup measures -181.1, worse than its row's -180.6
   OPEN  check-tile-model, see build/signoff/check-tile-model.log
         OPEN  checks:tile_model:tile measures 2.01, its row records 2.02
   PASS  check-row-model
   PASS  power
   make signoff: FAIL

The clone did not stand beside the locked limits, so the lock check was not
applicable there; the ``[frozen]`` sections came in commit 89be7eb. The
pending rows were release 1.5's, and the crosstalk estimate measured 0.5
and 0.4 ps worse on the row, so the gate failed it: the check seen to fail
on a worse figure in a real run. The gate failed on hand-made logs as well
(commit f769409): a missing log, a log without result lines, a tile setup
of -9.1 ps against -8.6 ps, a missing tile hold line, a rewrite failure
line, and the cut passing while its row stands.

Judged again at the release's commits
-------------------------------------

``signoff run --release`` ran on both levels in a second clone beside the
locked limits, checked out at commit 5570af2, with ``build/`` linked to the
release build and ``--out`` folders of its own. The clone moved to commit
98bf640 while the row's run went on; the two commits differ only in the
project's own rows of ``signoff/pending``, which the sign-off command does
not judge::

   SIGNOFF PASS mcol_tile: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS mcol_row: 31 passed; not applicable: antenna, rebuilt, faults

The lock (3 items), ``frozen`` (6 items at each level), ``equiv``, ``rtl``,
``levels`` and ``record`` (22 items, within 2% of release 1.5's recorded
figures) passed at both levels. Two of the row's 30 mutants survived, as many
as in release 1.5: ``data_op == OP_WORD1`` held true in the load select
of ``bus_data`` and the tiles' lane pointer left out of reset, neither of
which shows at a port by reasoning (``bus_data`` is read only behind
``bus_valid``, and the pointer's start value only renames the two return
slots).

``make signoff`` ran again on the same build in that clone, at commit
98bf640, whose pending rows carry this layout's figures. Its stamps
matched, so no layout stage ran again (53 min 39 s, the two sign-off runs
and the own checks), and it exited 0::

   PASS  bump-check
   SIGNOFF PASS mcol_tile: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS mcol_row: 31 passed; not applicable: antenna, rebuilt, faults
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
         OPEN  checks:crosstalk_estimate:row_hold measures -20.2, its row records -20.2
         OPEN  checks:crosstalk_estimate:row_setup measures -181.1, its row records -181.1
         OPEN  checks:crosstalk_estimate:tile_hold measures -2.7, its row records -2.7
         OPEN  checks:crosstalk_estimate:tile_setup measures -8.6, its row records -8.6
   OPEN  check-tile-model, see build/signoff/check-tile-model.log
         OPEN  checks:tile_model:tile measures 2.01, its row records 2.01
   PASS  check-row-model
   PASS  power
   make signoff: OPEN, 3 own checks fail under rows of signoff/pending

Release 1.6 is therefore not signed off: both levels give SIGNOFF PASS, but
three own checks fail, under their rows.

On the release build ``make checks`` proved the finished tile equivalent to
the present RTL (``eq-tile-final``; the verdict line is in
``tools/README.rst``). The new and changed checks' lines::

   PASS tile_reset round1_write_refused_in_last_reset_cycle (cycle 16)
   PASS tile_reset round2_write_refused_in_last_reset_cycle (cycle 72)
   PASS  frozen       6 of 6 items passed   (mcol_tile, and mcol_row)
   PASS  equiv        6 of 6 items passed   (mcol_row)
   PASS  rtl          6 of 6 items passed   (mcol_row)
   PASS mcol_row func slow tile clock pins: 364.8 to 382.3 ps, 17.6 ps apart (g_tile[7].u_tile/clk to g_tile[3].u_tile/clk), limit 20.0
   PASS flat_timing_tiles: setup func slow: WNS 1.0 ps, TNS 0.0 ps, worst u_sequencer.first[26]$_SDFFE_PP0P_/QN to u_sequencer.sram_address[1]$_SDFFE_PP0P_/D

Figures worse than release 1.5's
--------------------------------

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Figure
     - Release 1.5
     - Release 1.6
     - Cause
   * - Row sign-off hold (shift, fast)
     - +2.9 ps
     - +2.1 ps
     - the changed tile's views
   * - Row flat timing with the tiles' metal, setup / hold
     - +4.5 / +2.6 ps
     - +1.0 / +2.4 ps
     - the START change's gate on ``first`` to the refill request
   * - Crosstalk estimate, row setup / hold
     - -180.6 / -19.8 ps
     - -181.1 / -20.2 ps
     - as the row's flat timing
   * - Tile ``fp_ready`` and ``col_load_valid`` clock-to-output (slow,
       the tile's own timing)
     - 426.1 / 569.1 ps
     - 446.7 / 593.3 ps
     - the reset gate at each port

``make handoff`` ran last in the second clone, on the same build (22 min
37 s, exit 0): both levels' views were written and read back, and the
timer's figures on the row's hand-off SDC agree with those on the project's
own constraints within 0.1 ps in every mode and corner (``func`` slow setup
7.0 ps on both).

Not run for this release: the clock probe and the row's
own equivalence proof (undecided in its one run, run record *Functional ECO
of release 1.6*).
