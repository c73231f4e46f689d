Release 1.3
===========

Release 1.3 is a new layout of both levels: each tile leaves M6 open in a
band of 24.3 um along its south edge, and the row's strip is 29 placement
rows (run record *Row floorplan beside the tiles' band*, run 26). The
counter change of release 1.2 is in the row RTL. It was built from commit
ecb1750 in a clean clone of the repository with ``build/`` empty.
``make signoff SIGNOFF_FLAGS=--record`` built both levels from the RTL,
judged the tile and the row, and ran the project's own checks and
``make power``; ``make handoff`` then wrote and read back the views of the
tile and the row, and ``signoff run --release`` judged both configurations
in a second clone of commit 45e0cc1, which adds the figures that the
build recorded, beside the locked limits.

Layouts
-------

The release build gave the same files as the working build of commit
28c9252, whose layout the run record describes; the commits between change
scripts of the checks and documents only:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - File
     - SHA-256
   * - Tile final DEF
     - 3f8183d3de6935a2...
   * - Tile GDS
     - ec4929514e7593f9...
   * - Tile abstract (LEF)
     - 0e307f2568b2709f...
   * - Row final DEF
     - 22e641f6a7d22c71...
   * - Row GDS
     - c40c4347400c583f...

make signoff
------------

The run took 48 min 50 s of wall time on up to 8 threads and exited 0. Its
last lines::

   PASS  bump-check
   SIGNOFF PASS mcol_tile: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS mcol_row: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
   PASS  checks
   PASS  clock-check
   PASS  tile-check
   PASS  row-check
   PASS  tile-band-check
   PASS  row-cut-report
   PASS  row-band-report
   PASS  check-flat-timing-band
   PASS  power

The clean clone has no locked limits beside it, so the lock and record
checks had nothing to compare there; ``--record`` wrote the figures that
commit 45e0cc1 adds to ``runs/signoff.csv``. The band flat timing passes as
a run and records its bound::

   RECORD flat_timing_band: setup WNS -13.5 ps, hold WNS 3.7 ps with the added capacitance; 1 of 8 checks below zero at that bound, worst setup func slow -13.5 ps

The own checks' figures:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Check
     - Tile
     - Row
   * - Sign-off setup / hold
     - +21.6 / +6.2 ps
     - +13.3 / +13.7 ps
   * - Flat timing with eight tiles, setup / hold
     -
     - +5.2 / +3.7 ps
   * - Clock insertion / skew / slew, slow corner
     - 217.2 / 39.1 / 54.9 ps
     - 511.2 / 84.4 / 50.7 ps
   * - AXI clock gate enable
     -
     - +42.9 ps, gate clocked at 237.0 to 245.7 ps
   * - Strip and gap used after placement
     -
     - 56.1% (29 rows)
   * - Cut report, global route / routed
     -
     - 0.73 / 0.75
   * - Band nets, none of the four classes
     -
     - 1,306 (25,613.9 um of M6, 13,903.6 um of M7 over the tiles)
   * - SLVT share
     - 14.1%
     - 5.4%
   * - Scan chains
     - 347 flops at most
     - 376 flops at most
   * - Power ratios, idle / two tiles
     -
     - 6.7% / 25.0%
   * - Static drop, full load (``make power``)
     - VDD 0.42%, VSS 0.47%
     - VDD 0.65%, VSS 0.61%
   * - Static drop at 1.25 times full load, both levels
     -
     - VDD 1.34%, VSS 1.34%

A first attempt at this build stopped at the row's sign-off with
``SIGNOFF ERROR`` (a folder left in ``build/signoff`` by a stopped earlier
run); this clone was made afresh with ``build/`` empty.

signoff run --release
---------------------

The two runs, one after the other in a clone of commit 45e0cc1 beside the
locked limits, with ``build/`` linked to the release build::

   SIGNOFF PASS mcol_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS mcol_row: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The lock check passed in each, and the record check found each
configuration's figures within its bounds of ``runs/signoff.csv``. The
row's run was started a second time after the first was stopped with the
shell that ran it, before any verdict.

make handoff
------------

``make handoff`` took 18 min 47 s and read back every view of both levels
(18 of 18 read-back steps each: GDS, physical netlist, LEF and Liberty at
each corner, and the timing of each mode and corner from the stand-alone
SDC against the project's, within 0.1 ps). The row's views in ``func`` give
setup +11.8 ps at the slow corner (``col_store_valid[12]`` into tile 3),
hold +15.3 ps at the fast one, and +66.7 ps of setup to the outputs
(``doc/integration.rst``, section *Release 1.3*).

Figures worse than release 1.2's
--------------------------------

- Tile sign-off setup is +21.6 ps against +22.0 ps and hold +6.2 ps against
  +7.0 ps. The band takes M6 from the tile's south sixth, where
  ``stall_in`` fans out to the bank clock gates; with 24.3 um that path was
  at -0.9 ps with the clock leaves of release 1.2's sizes, and leaves of 14
  sinks brought it back (tile runs T7 and T8).
- Tile clock skew is 39.1 ps against 32.6 ps and insertion 217.2 ps against
  216.5 ps, from the smaller leaves that hold the clock slew at 60 ps at
  the slow corner with M6 closed in the band.
- Row clock insertion is 511.2 ps against 504.5 ps and skew 84.4 ps against
  82.1 ps: the clock, kept out of the band, runs east and west on M4.
- Flat timing is +5.2 ps setup and +3.7 ps hold against +6.8 and +7.1 ps.
  The tile's timing model reads its outputs and scan inputs kinder than
  flat timing; the row's ECO stage keeps margins for both (runs 25 and 26).
- The tile's own static drop in ``make power`` is 0.42% (VDD) and 0.47%
  (VSS) at full load, and both levels at 1.25 times full load 1.34% per
  rail against 1.08% and 1.11%: the tile draws 3.48 mW against 3.13 mW,
  with more clock buffers for the smaller leaves, and the row 95.2 mW. Both
  stay within their limits.
- Row sign-off setup is +13.3 ps against +33.5 ps on the ECO row, at the
  lane input ``col_store_valid[12]`` into tile 3. The strip has 29 rows
  instead of 45, its logic is 56% dense, and the clock runs on M4 and M5,
  so the row's paths are longer and its tile clock pins less even. Hold is
  +13.7 ps against +5.6 ps, with 15 ps kept by the routed repairs.
- With a full plane's capacitance added under each of about 1,300 row
  wires over the tiles, setup falls to -13.5 ps on the sequencer's
  descriptor bus; the figure is recorded as design review R23 asks.

CI
--

``bash .ci/run`` passed in a fresh clone of commit 45e0cc1 with an empty
``HOME``: 10 passed, 0 failed, in 531 s, the row's equivalence proof
(``eq-row``) among them; it had passed at commit 28c9252 too (506 s). The
commits after 45e0cc1 change documents and records only.

Later commits
-------------

Commit f10de6c lets the global route stage and the timing ECO stage read the
tiles' clock pin arrivals through one procedure. ``make layout`` rebuilt
both levels with the hashes above, and the clock, floorplan, band, cut
report and band flat timing checks gave the same figures. ``bash .ci/run``
passed again in a fresh clone of f10de6c with an empty ``HOME``: 10 passed,
0 failed, in 507 s.
