ECO stage on the routed layouts
===============================

Stage ``8_eco`` (``flow/eco.tcl``) stands between the detailed route and the
finish stage at both levels, and the finish stage reads its database. It
loads ``7_route.odb`` with the slow and fast corners, extracts with the
platform's rules, reads the parasitics for each corner and writes the
"before" line of ``eco.rpt``. A layout that meets the setup margin
(``eco_setup_margin``, 0 ps at the tile and 30 ps at the row), the routed hold margin (``hold_margin_routed``,
5 ps) at both corners and every slew, load and fanout limit is copied on as
it is, with no repair and no route.

Otherwise each repair runs where its own figure misses: ``repair_design``,
``repair_timing -setup`` to the setup margin, then ``repair_timing -hold``
to the routed hold margin, inside an incremental global route. Cells whose
master and place did not change are locked around ``detailed_placement``
and set back to placed after it, so only new and resized cells are
legalized. The wires of every net whose pins changed, or whose cells were
resized or moved, are removed before the incremental route ends, and
``detailed_route`` routes them again. The database is saved ahead of the
second extraction, which gives the "after" line and the cell, net and router
marker counts.

Runs were made with ``make`` at commit 0c6f070 unless named otherwise.

Layouts as built
----------------

Neither level needs a repair, so the stage changes nothing::

   mcol_tile before setup 22.0 ps, TNS 0.0 ps (slow), 0 endpoints under 0.0 ps; hold 7.1 ps, TNS 0.0 ps (fast), 33.1 ps (slow); slew 0, cap 0, fanout 0
   mcol_tile eco: nothing to repair, the routed database is kept
   mcol_row before setup 16.4 ps, TNS 0.0 ps (slow), 0 endpoints under 0.0 ps; hold 10.4 ps, TNS 0.0 ps (fast), 26.6 ps (slow); slew 0, cap 0, fanout 0
   mcol_row eco: nothing to repair, the routed database is kept

The final files were hashed before the stage was added (the routed builds
of release 1.0, made current by ``make tile-final tile-abstract row-final``
at commit c908e15) and again after every level had been rebuilt from its
floorplan through the new stage. Each hash is the same:

.. list-table::
   :header-rows: 1

   * - File
     - sha256, before and after
   * - ``mcol_tile/final.gds``
     - ``1f012df11849baa439a47f85b503a6abd52872f3780f92c6f5a5987795517529``
   * - ``mcol_tile/final.def``
     - ``16ed99e69037f0f511ceacb2fc83c22d24758f2cfe55cfd45c7c952f4126d5fa``
   * - ``mcol_row/final.def``
     - ``8d84e2765a6d6259475a83fb8a64b155907941edc4e3dd04143e1bab883f4820``
   * - ``mcol_row/final.gds``
     - ``c260a107a7372610c645f20a81e69368729554021b8a0c0a8b3f83a37d130a5c``

The tile's GDS, which the row's sign-off reads, is therefore unchanged. A
second ``make`` runs no stage.

Row with a raised setup margin
------------------------------

To make the stage repair and route, the row was built with
``eco_setup_margin`` at 30 ps in its settings file, and the value was set
back to 0 ps afterwards. The setup repair resized 11 cells (8 threshold
swaps, 1 up, 2 down) and added none. Hold met its margin, so no hold repair
ran::

   mcol_row before setup 16.4 ps, TNS 0.0 ps (slow), 19 endpoints under 30.0 ps; hold 10.4 ps, TNS 0.0 ps (fast), 26.6 ps (slow); slew 0, cap 0, fanout 0
   mcol_row after  setup 26.3 ps, TNS 0.0 ps (slow), 5 endpoints under 30.0 ps; hold 10.4 ps, TNS 0.0 ps (fast), 26.6 ps (slow); slew 0, cap 0, fanout 0
   mcol_row eco: cells 0 added, 11 resized, 0 moved, 0 removed; 291 nets rerouted; 0 router markers

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - setup WNS at the slow corner (stage)
     - +16.4 ps
     - +26.3 ps
   * - setup TNS
     - 0
     - 0
   * - endpoints under 30 ps
     - 19
     - 5
   * - hold WNS, fast and slow corner
     - +10.4, +26.6 ps
     - +10.4, +26.6 ps
   * - slew, load and fanout violations
     - 0
     - 0
   * - router markers
     - 0
     - 0
   * - cell area
     - 4,226.0 um2
     - 4,226.0 um2
   * - sign-off setup, ``slack``
     - +18.6 ps (release 1.0)
     - +23.9 ps
   * - sign-off hold, ``slack``
     - +9.9 ps (release 1.0)
     - +9.9 ps

The ECO stage took 10.8 s of wall time (``make row-eco``), of which the
detailed route took 3.9 s. The legalization moved no cell. The rebuild of
the row from its floorplan to the routed database took 91 s, and the finish
stage with the GDS 61 s.

``signoff run signoff/mcol_row.toml --only slack,electrical -j 4`` judged the
perturbed layout in 143 s::

   PASS  electrical   13 of 13 items passed, 141 s
   PASS  slack        36 of 36 items passed, 141 s
   figures: period_ns=0.943 setup_slack_ns=0.023859 hold_slack_ns=0.00991

Tile with a raised setup margin
-------------------------------

A scratch run of the same script on a copy of the tile's ``7_route.odb``,
with a margin of 40 ps given through ``SETTINGS``, resized 168 cells and
moved 9, rerouted 651 nets and ended with no marker. Setup was +22.6 ps on
the repair's own estimate, but +21.1 ps after extraction, against +22.0 ps
before, while the endpoints under 40 ps went from 624 to 564. In this run
the sizing gained nothing on the tile once its wires were extracted.

An earlier version of the stage (commit 14704c4) ran every repair. On the
same copy, hold repair found no violation but padded 417 endpoints that met
hold narrowly with 340 buffers. Hold rose from +7.1 to +11.0 ps and setup
fell to +21.2 ps. Each repair now runs only where its own figure misses.

Open points
-----------

- The repair removes the wires of every net that it changed on the way,
  including changes that it took back. In the row run 11 resized cells
  left 291 nets to route again, and the router also reworked parts of 180
  further nets, as the router reported.
- The stage retries the detailed route once when it stops on a pin without
  access next to a new cell, after removing the wires of the nets that the message
  names. No run has met that error, so the retry is untried.
- The stage times the functional mode only, as the other stages do. The
  scan shift mode is judged by the sign-off alone.
- The settings file is an input of each level's floorplan stage, so a
  change to its ECO settings rebuilds the level from the floorplan.
- Only ``slack`` and ``electrical`` were run on the perturbed row. DRC,
  LVS, antenna and routing checks were not run on it.

Row with the SRAM at the centre
-------------------------------

On the centre-gap row (run record *Row floorplan with the SRAM at the
centre*) the stage does the closure's last step. Sign-off read run 28's
stream input paths 9.8 ps worse than the router (-9.1 ps), and flat timing
reads some tiles' output paths up to 24 ps worse than the tile's timing
model, which the router and sign-off time. The row's margin was therefore
raised in two steps, each judged by flat timing of the routed row:

.. list-table::
   :header-rows: 1

   * - Run, margin
     - Cells resized, nets rerouted
     - Stage setup, before and after
     - Flat setup, slow corner
   * - 32, 10 ps
     - 5, 17
     - +5.4 ps, +10.6 ps
     - -7.3 ps at ``scan_out[93]`` (tile 3)
   * - 34, 20 ps
     - 9, 31
     - +5.4 ps, +21.6 ps
     - -2.1 ps at ``scan_out[93]``
   * - 35, 30 ps
     - 16, 111
     - +5.4 ps, +29.6 ps
     - +7.7 ps at ``scan_out[94]``

Run 35's lines::

   mcol_row before setup 5.4 ps, TNS 0.0 ps (slow), 17 endpoints under 30.0 ps; hold 9.9 ps, TNS 0.0 ps (fast), 14.5 ps (slow); slew 0, cap 0, fanout 0
   mcol_row after  setup 29.6 ps, TNS 0.0 ps (slow), 2 endpoints under 30.0 ps; hold 9.9 ps, TNS 0.0 ps (fast), 14.5 ps (slow); slew 0, cap 0, fanout 0
   mcol_row eco: cells 0 added, 16 resized, 0 moved, 0 removed; 111 nets rerouted; 0 router markers

No cell was added and no hold repair ran. The tile still needs none, and its
final GDS keeps the hash above.
