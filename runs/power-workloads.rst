Power and static drop of the workloads
======================================

``make power`` gives the standard-cell power of the row and of its tiles in
three runs of the row testbench, and the static drop of both supply rails at
that power. The runs are the full-load workload (32 accesses per cycle with
both streams running), the idle row with descriptors loaded and no requests,
and two tiles streaming with six idle.

The current figures are those of the row with the SRAM at the centre
(section Centre-gap row), from ``make power`` at commit 50de163 on the routed
tile of run 3 (62.694 x 124.740 um) and row run 35 of the run record *Row
floorplan with the SRAM at the centre* (540.702 x 141.210 um). The figures
of release 1.0 follow it as history (section Release 1.0 row). They come
from ``make power`` at commit 19c2f9e on the same tile and the routed row of
run 24 of the run record *Row outline at the area goal* (555.714 x 149.040
um). Both rows have M8 and M9 straps of 2.0 um on a 6.25 um pitch, and take
their bump points from ``build/mcol_row/bumps.toml``. Two earlier runs on
the first pass's row (M8 and M9 straps of 1.6 um on 12.5 um), at commits
3832dd7 and d9a9f9a, gave the same report and picture as each other, and
their drop figures are kept under *First pass* below.

Activity
--------

Each run simulates the testbench unchanged on the routed netlists of the row
and of all eight tile instances, with zero delay and from a random start, as
the sign-off's netlist runs do. The activity harness
(``power/power_activity.sv``), which the power-ratio check shares, dumps every
net of the design from the cycle in which the bench opens its measurement
window to the cycle in which it closes it. ``make power`` runs it with
``+activity_end=bench``, so the run goes on to the bench's end and must still
end with BENCH PASS. The timer then reads each dump onto the same netlists with
their extracted parasitics at the typical corner. The row's own logic is read
with each tile as its timing view, and every tile is read alone with the
activity of its own instance, because the timer needs about a minute per
window and tile and the nine sessions run four at a time.

.. list-table::
   :header-rows: 1

   * - Run
     - Window (ns)
     - Cycles
     - Pins from the dump
     - Pins without activity
   * - ``workload``
     - 1101.3 to 1463.8
     - 384
     - 994,375
     - 0
   * - ``idle``
     - 518.8 to 1085.2
     - 601
     - 994,375
     - 0
   * - ``two_tiles``
     - 944.6 to 1133.4
     - 200
     - 994,375
     - 0

The table gives the windows on the release 1.0 row. The centre-gap row's
runs open and close at the same times, and its dumps give 1,001,125 pins,
none without activity. Every pin of the row and its tiles takes its activity
from the dump, so nothing is propagated by the timer. Fill and tap cells draw no power and are
left out. Each window has as many cycles as the bench's own markers on the
RTL (``FIGURE workload_start_ns 1103.5``, ``workload_end_ns 1465.7``) and
opens about 2 ns earlier on the routed netlists; the earlier runs on the
first pass's row opened 0.3 ns earlier.

Release 1.0 row
---------------

Standard-cell power
~~~~~~~~~~~~~~~~~~~

The groups are the timer's: clock holds the clock buffers and gates,
sequential the registers with their clock pins. Figures are in mW at the
typical corner (0.7 V), averaged over each window.

.. list-table::
   :header-rows: 1

   * - Run and part
     - Clock
     - Sequential
     - Combinational
     - Standard cells
   * - workload, row logic
     - 4.710
     - 5.015
     - 2.265
     - 11.990
   * - workload, 8 tiles
     - 28.517
     - 29.656
     - 12.274
     - 70.447
   * - workload, row
     - 33.227
     - 34.671
     - 14.540
     - 82.438
   * - workload, busiest tile (2)
     - 3.565
     - 3.712
     - 1.538
     - 8.814
   * - idle, row logic
     - 1.964
     - 0.884
     - 0.068
     - 2.916
   * - idle, 8 tiles
     - 1.699
     - 0.796
     - 0.444
     - 2.939
   * - idle, row
     - 3.662
     - 1.680
     - 0.511
     - 5.854
   * - idle, busiest tile (7)
     - 0.212
     - 0.099
     - 0.056
     - 0.367
   * - two_tiles, row logic
     - 1.998
     - 0.936
     - 0.152
     - 3.086
   * - two_tiles, 8 tiles
     - 8.229
     - 6.979
     - 2.481
     - 17.689
   * - two_tiles, row
     - 10.227
     - 7.915
     - 2.633
     - 20.775
   * - two_tiles, busiest tile (0)
     - 3.477
     - 3.195
     - 1.080
     - 7.752

Idle is 7.1% and two tiles streaming 25.2% of the full load's standard-cell
power. In the idle row, half of the power is the row logic's clock tree and
registers, which run while the descriptors stay loaded.

The descriptor SRAM is the only macro. Its library view gives 2.98 mW in
every window, whether it is enabled or not, and it is enabled in 14.6% of the
workload's cycles, 3.9% of the two-tile run's and none of the idle window's.
For the drop it counts as 4 mW when read in every cycle (an estimate): in full
at full load, as the requirement states, and in its enabled share in the other
two runs. Every drop figure below rests on that estimate and on the SRAM's
typical-only view, so all of them are estimates.

Static drop
~~~~~~~~~~~

OpenROAD's ``analyze_power_grid`` solves each rail of the routed row with a
voltage source at every bump point of ``bumps.toml``, each as wide as the M9
strap under it. Each tile stands in the row as one instance whose power
enters at its M6 pins, and each cell of the row logic at its rails. The
busiest tile of each run is then solved alone, fed at the vias where the
row's M7 straps meet its M6 pins (276 points on each rail), so that its drop
is its own and adds to the row's. Sheet and cut resistances come from the
platform's wire models, M8 and M9 taking M7's 0.401 ohm per square, for which
the platform has no figure. The supply is 0.7 V, and a rail's drop is its worst
node against its bumps or feed points.

.. list-table::
   :header-rows: 1

   * - Case
     - Power (mW)
     - Rail
     - Row
     - Tile
     - Sum
   * - workload
     - 86.40
     - VDD
     - 0.52% (3.64 mV)
     - 0.34% (2.39 mV)
     - 0.86%
   * - workload
     - 86.40
     - VSS
     - 0.78% (5.43 mV)
     - 0.34% (2.40 mV)
     - 1.12%
   * - workload at 1.25
     - 108.00
     - VDD
     - 0.65% (4.54 mV)
     - 0.43% (2.99 mV)
     - 1.08%
   * - workload at 1.25
     - 108.00
     - VSS
     - 0.97% (6.78 mV)
     - 0.43% (3.00 mV)
     - 1.40%
   * - idle
     - 5.85
     - VDD
     - 0.31% (2.19 mV)
     - 0.16% (1.14 mV)
     - 0.47%
   * - idle
     - 5.85
     - VSS
     - 0.31% (2.16 mV)
     - 0.22% (1.51 mV)
     - 0.53%
   * - two_tiles
     - 20.90
     - VDD
     - 0.33% (2.33 mV)
     - 0.34% (2.40 mV)
     - 0.67%
   * - two_tiles
     - 20.90
     - VSS
     - 0.36% (2.50 mV)
     - 0.36% (2.52 mV)
     - 0.72%

The 3% limit at 1.25 times full load is 2.4% at full load, shared as 0.5% for
the tile and 1.9% for the row. At full load the tile takes 0.34% and the row
0.78% on VSS, and at 1.25 times full load the sum is 1.40% on VSS and 1.08% on
VDD. The drop is linear in the power, so the 1.25 case is the full-load case
scaled, which the solver confirms. The row's power in the table includes the
SRAM at 4 mW (5 mW at 1.25).

The drop map of this run (``doc/images/mcol_row_ir.png`` at commit
19c2f9e) showed the worst node of VSS at the SRAM, at the foot of the west
column. The voltage report's entries for the eight tile instances read at
most 0.25% on VDD and 0.32% on VSS, so a cell inside a tile saw about 0.75%
on VSS with the tile's own 0.43%. The sum of the two levels' worst figures
(1.40%) adds the SRAM's node to the tile's own and so overstates any one
place.

Report excerpts::

   $ make power
   activity workload: 1101.3 to 1463.8 ns, 384 cycles, build/power/activity/workload.vcd
   workload   row                       33.227        34.671        14.540   82.438    994375        0
   workload_125  1.25    5.00 VSS   108.00    6.78   0.97   11.00    3.00   0.43   1.40
   drop map: doc/images/mcol_row_ir.png, scale 0 to 6.78 mV

   build/power/ir/row.log, VSS at 1.25 times full load
   Worstcase IR drop: 6.78e-03 V
   Percentage drop  : 0.97 %

Reruns on the same layouts
~~~~~~~~~~~~~~~~~~~~~~~~~~

The runs below repeat ``make power`` on the same layouts after changes to its
scripts, and are compared with the run above, whose ``summary.txt`` was kept.

.. list-table::
   :header-rows: 1

   * - Commit
     - Change
     - Steps that ran
     - Result
   * - 529d779
     - The power-ratio check shares the activity harness, which gains
       ``+activity_end``
     - all: activity, power and drop (14 min)
     - The three dumps are byte for byte those of the run above after their
       date line, and ``summary.txt`` and the drop map are unchanged
   * - 1140547
     - The drop run reads the LEFs through the shared reader in
       ``flow/libraries.tcl``
     - drop only (4 min 32 s)
     - ``row.log`` and ``tile.log`` are byte for byte the same, and
       ``summary.txt`` and the drop map are unchanged
   * - b781a57
     - The summary judges the drop limits
     - summary only
     - The same report with four PASS verdicts at its end (section Limits)
   * - 633ffc6
     - The activity harness's comments (commit 00c2084)
     - all (14 min 51 s)
     - The three dumps byte for byte as in the run above, and the same
       report with four PASS verdicts

Centre-gap row
--------------

``make power`` at commit 50de163 ran every step on the tile of run 3 and
row run 35, with four threads (12 min 30 s). The testbench ended with BENCH
PASS in all three runs, the windows were those of release 1.0, and the tiles'
power is the same to the last digit, since the tile's layout and its
activity did not change. Only the row logic moved, by 2.6% at full load,
with its new clock tree and placement.

.. list-table:: Standard-cell power (mW, typical corner)
   :header-rows: 1

   * - Run and part
     - Clock
     - Sequential
     - Combinational
     - Standard cells
   * - workload, row logic
     - 4.910
     - 5.011
     - 2.377
     - 12.298
   * - workload, 8 tiles
     - 28.517
     - 29.656
     - 12.274
     - 70.447
   * - workload, row
     - 33.427
     - 34.667
     - 14.652
     - 82.745
   * - workload, busiest tile (2)
     - 3.565
     - 3.712
     - 1.538
     - 8.814
   * - idle, row logic
     - 2.110
     - 0.889
     - 0.057
     - 3.056
   * - idle, row
     - 3.808
     - 1.685
     - 0.501
     - 5.995
   * - idle, busiest tile (7)
     - 0.212
     - 0.099
     - 0.056
     - 0.367
   * - two_tiles, row logic
     - 2.137
     - 0.941
     - 0.128
     - 3.206
   * - two_tiles, row
     - 10.367
     - 7.920
     - 2.608
     - 20.895
   * - two_tiles, busiest tile (0)
     - 3.477
     - 3.195
     - 1.080
     - 7.752

The eight tiles give 2.939 mW idle and 17.689 mW with two tiles streaming,
as in release 1.0. Idle is 7.2% and two tiles streaming 25.3% of the full
load's standard-cell power. The SRAM is enabled in 14.6% of the workload's
cycles, 3.9% of the two-tile run's and none of the idle window's, as before.

The static drop was solved as for release 1.0, from 33 bumps (17 VDD and 16
VSS, 153 and 96 source points on the M9 straps). The busiest tile is fed at
253 points on VDD and 276 on VSS, because the row's M7 straps cross the
tile's M6 pins at other places now that the tiles stand on a 64.704 um
pitch.

.. list-table:: Static drop, release 1.0 row (run 24) and centre-gap row (run 35)
   :header-rows: 1

   * - Case, rail
     - Row
     - Tile
     - Sum
   * - workload, VDD
     - 0.52%, 0.52% (3.64 mV)
     - 0.34%, 0.35% (2.43 mV)
     - 0.86%, 0.87%
   * - workload, VSS
     - 0.78%, 0.53% (3.68 mV)
     - 0.34%, 0.36% (2.50 mV)
     - 1.12%, 0.89%
   * - workload at 1.25, VDD
     - 0.65%, 0.65% (4.54 mV)
     - 0.43%, 0.43% (3.04 mV)
     - 1.08%, 1.08%
   * - workload at 1.25, VSS
     - 0.97%, 0.66% (4.60 mV)
     - 0.43%, 0.45% (3.13 mV)
     - 1.40%, 1.11%
   * - idle, VDD
     - 0.31%, 0.26% (1.82 mV)
     - 0.16%, 0.17% (1.16 mV)
     - 0.47%, 0.43%
   * - idle, VSS
     - 0.31%, 0.23% (1.63 mV)
     - 0.22%, 0.22% (1.52 mV)
     - 0.53%, 0.45%
   * - two_tiles, VDD
     - 0.33%, 0.26% (1.84 mV)
     - 0.34%, 0.34% (2.40 mV)
     - 0.67%, 0.60%
   * - two_tiles, VSS
     - 0.36%, 0.28% (1.93 mV)
     - 0.36%, 0.35% (2.45 mV)
     - 0.72%, 0.63%

The row's worst VDD node is the SRAM's supply pin (266.742, 116.640 um), at
the same 3.64 mV as release 1.0's worst node, which was also at the SRAM. The
worst VSS node is no longer at the SRAM but in the strip under tile 2, at a
clock buffer (``clkbuf_3_3__f__05658_``, 127.764, 9.180 um). A VSS bump now
stands over the SRAM's east edge (275, 125 um), and the row's VSS drop falls
by a third. At 1.25 times full load the sum is 1.11% on VSS and 1.08% on VDD,
against the 3% limit.

.. image:: ../doc/images/mcol_row_ir.png
   :width: 600

The drop map (``doc/images/mcol_row_ir.png``, written by ``make power`` in
this run) shows the centre-gap row at 1.25 times full load, VDD above and VSS
below, on one scale from no drop (blue) to 4.60 mV (red). The tiles and the
SRAM are outlined in white and the bump points are black. Inside the tiles
the row sees only their pins, so the colour there is the worst of the
nearest pins. The voltage report's entries for the eight tile instances read
at most 0.27% on VDD and 0.30% on VSS, so a cell inside a tile sees about
0.75% on VSS with the tile's own 0.45%.

The row's power in the summary is the solver's total, printed to three
digits (86.70 mW for 86.745 mW, 108.00 mW for the 108.43 mW that the drop
run's ``IR POWER`` line gives at 1.25 times). The drop figures are solved on
the full value.

All four limits pass::

   $ make power
   activity workload: 1101.3 to 1463.8 ns, 384 cycles, build/power/activity/workload.vcd
   workload   row                       33.427        34.667        14.652   82.745   1001125        0
   workload_125  1.25    5.00 VSS   108.00    4.60   0.66   11.00    3.13   0.45   1.11
   PASS power_drop: row VDD 0.52% (3.64 mV) in case workload, at most 1.9%
   PASS power_drop: row VSS 0.53% (3.68 mV) in case workload, at most 1.9%
   PASS power_drop: tile VDD 0.35% (2.43 mV) in case workload, at most 0.5%
   PASS power_drop: tile VSS 0.36% (2.50 mV) in case workload, at most 0.5%
   drop map: doc/images/mcol_row_ir.png, scale 0 to 4.60 mV

First pass
----------

On the first pass's row, with M8 and M9 straps of 1.6 um on a 12.5 um pitch,
the same cases gave a row drop of 1.89% on VSS at full load (13.20 mV, 0.01
points under the row's share) and 2.36% at 1.25 times, and a sum of 2.79% on
VSS and 1.70% on VDD at 1.25 times. The widened straps halve the row's part.

Limits
------

``make power`` holds the static drop of each level at full load (case
``workload``) to its share of the limit, 1.9% for the row and 0.5% for the
tile, on each rail. The verdicts end ``summary.txt``, and a drop over its
limit makes ``make power`` fail and leaves the report as
``summary.txt.failed``, so the next run judges it again. ``make signoff``
runs ``make power`` after the own checks and fails with it. In ``make
power`` at commit b781a57 on the layouts above, where only the summary ran
again, all four verdicts pass::

   PASS power_drop: row VDD 0.52% (3.64 mV) in case workload, at most 1.9%
   PASS power_drop: row VSS 0.78% (5.43 mV) in case workload, at most 1.9%
   PASS power_drop: tile VDD 0.34% (2.39 mV) in case workload, at most 0.5%
   PASS power_drop: tile VSS 0.34% (2.40 mV) in case workload, at most 0.5%

Bad input
---------

The limits were seen to fail on a copy of the power folder whose drop steps
ran again with the SRAM at 60 mW when read in every cycle
(``POWER_SRAM_MW=60``, one thread a session). The row's worst nodes, at the SRAM, then dropped
7.20% on VDD and 9.60% on VSS at full load::

   $ make power POWER_DIR=build/power_bad POWER_SRAM_MW=60
   FAIL power_drop: row VDD 7.20% (50.40 mV) in case workload, at most 1.9%
   FAIL power_drop: row VSS 9.60% (67.20 mV) in case workload, at most 1.9%
   PASS power_drop: tile VDD 0.34% (2.39 mV) in case workload, at most 0.5%
   PASS power_drop: tile VSS 0.34% (2.40 mV) in case workload, at most 0.5%
   FAIL power: see build/power_bad/summary.txt.failed
   make: *** [power/power.mk:92: build/power_bad/summary.txt] Error 1

A second run on the same copy failed again at the summary without solving
again. Under ``make -k``, as ``make signoff`` calls it, the drop map of the
failing case is still drawn.

A bump point moved 3 um off its M9 strap stops the drop run before it
solves, and a missing layout file stops ``make power`` before it simulates::

   IR ERROR source M9 24.290 17.000 of VDD is on none of its M9 straps

   $ make power POWER_ROW_DIR=/tmp/norow
   power: a layout file is missing

Not covered
-----------

The figures are at the typical corner only, where the sign-off also reads
power. Only the busiest tile of each run is solved alone, and the other
tiles draw as much or less. The tile's drop assumes ideal feed points at the
row's vias, and the row's drop sees each tile's current spread evenly over its
pins, so the sum is an estimate of the drop at any one cell. The SRAM's 4 mW
is an estimate and its library view is typical only. The sign-off's own power
and ir checks read their own power (the whole workload run, not its window),
so their figures differ from these and were not compared. Current density and
dynamic drop were not analysed.

A full ``make power`` took 14 minutes on four cores on the first pass's
row, 18 minutes on run 24's, with the row's sign-off running beside it, and
12 min 30 s on run 35's, with the hand-off beside it during the drop
step. The simulation
takes 1 minute, the power 9 minutes in nine timer sessions, and the drop 4
minutes, most of it the row's eight solves.
