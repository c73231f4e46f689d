Row outline at the area goal
============================

The row's outline is held to at most 76,500 um2 by the specification's goal,
which was derived with the strip at 54% over the strip and the west column.
The row logic's floorplan cell area (3,075 um2) and placed cell area
(3,467 um2) with the SRAM (702 um2) need about 7,580 um2 at 54%, and the
column above the strip holds 3,085 um2 of it, which leaves 30 placement rows
(8.10 um) of full-width strip and an outline of 555.714 x 137.160 um
(76,222 um2, 4.05:1). These runs took that outline from placement to global
route, and the three kinds of fix that followed to routing. None closed, so
the row keeps the outline of the routed hand-off (555.714 x 149.040 um,
82,824 um2) and the die area stands as a listed miss. All runs are on the
routed tile of this session (setup +22.0 ps, hold +7.1 ps) and the row
netlist with 5,247 scan flops, with the M8 and M9 straps at 2.0 um on a
6.25 um pitch (run 24 explains that change).

Runs
----

Slack is the flow's own report at the slow corner, in ps. Crowded gcells are
counted at global route; the column's cut is the number of signal nets with
pins on both sides of x = 22 um, read from the placed DEF.

.. list-table::
   :header-rows: 1
   :widths: 26 16 12 12 34

   * - Run and change
     - Outline (um)
     - Placement WNS
     - Global route
     - Result
   * - 11, strip 30 rows, density 0.60
     - 555.714 x 137.160
     - +14.9
     - failed
     - 3,885 crowded gcells estimated at placement; global route overflow at the mouth of
       the column (x = 27 to 43 um, y under 8 um). 738 nets cross the column's
       cut, against 207 in the hand-off layout
   * - 12, density 0.75
     - 555.714 x 137.160
     - +44.4
     - failed
     - 602 crowded gcells after the clock tree. The column still held
       1,184 um2 of logic (sequencer 210, AXI 208, status 58, the first two
       tiles' slices 169, unnamed glue 532)
   * - 13, each tile's slices held under their tile by a placement region
     - 555.714 x 137.160
     -
     - not reached
     - Detailed placement failed, 12,132 sites short: a region keeps every other cell out, so
       the glue and buffers found no room
   * - 14, channels 2 um, strip 45 rows, density 0.75
     - 541.728 x 141.210
     - +76.0
     - failed
     - 44 crowded gcells, all in columns at x = 49, 60, 108 and 114 um, under
       the first two tiles' ``ctx_`` pin clusters
   * - 15, density 0.62
     - 541.728 x 141.210
     - +83.7
     - failed
     - 9 crowded gcells, at x = 49 um under the first tile's ``ctx_`` pins
   * - 16, port band 6 rows, strip 51 rows
     - 541.728 x 141.210
     - +91.1
     - -114.6
     - Routes globally. The first tile's ``fill_word`` registers were placed
       in the column 80 um up, pulled by the AXI block, and the fill ports
       missed by 114.6 ps; ``scan_out`` -54.5, sequencer -34.5
   * - 17, soft blockage over the column 36 um above the SRAM
     - 541.728 x 141.210
     - +70.4
     - -371.7
     - The logic pushed back into the strip crowded it; the incremental
       route fell back to a full reroute, clock nets detoured and
       hold fell to -156.8 ps
   * - 18, SRAM at the head of the column, AXI below it
     - 541.728 x 141.210
     - +40.1
     - -107.1
     - The worst path is ``clk_axi_en`` to the AXI clock gate: the tree
       clocks the gate at 314 ps, 237 ps before the mean arrival that the
       port budget counts from, and the enable takes 230 ps across the row
   * - 19 to 21, the AXI clock gate fixed in the band under the pin, under
       the first tile, and at the column's foot
     - 541.728 x 141.210
     - +54 to +70
     - failed
     - The tree clocks the gate at 29 ps under the pin and at 202 ps in the
       west, so the gate's setup missed by 138 to 191 ps after the clock tree
   * - 22, AXI pins on the west edge level with the strip, gate at the foot
     - 541.728 x 141.210
     - +76.3
     - not reached
     - -227.1 ps after the clock tree, TNS -6,174 ps
   * - 23, as 22 with the gate left to the placer
     - 541.728 x 141.210
     - +50.6
     - -66.1
     - Routed: -178.0 ps, TNS -4,531.6 ps, hold +5.7 ps, one M6 spacing
       marker at the corner of the second tile in the 2 um channel. Paths
       inside a tile's own strip segment ran through up to 13 slew buffers
   * - 24, hand-off outline, M8 and M9 straps 2.0 um on 6.25 um
     - 555.714 x 149.040
     - +47.5
     - +9.2
     - Final: +16.4 ps, hold +10.4 ps, no overflow

Cause
-----

Nothing but the strip carries a signal east or west: M7 is vertical, M8 and
M9 carry power, and the tiles close M1 to M6. Everything that joins the
column to the tiles therefore turns into the strip at the column's mouth.
At 8.1 um the strip offers about 350 horizontal tracks there. The AXI block
and the sequencer, which the specification's floorplan puts in the column,
send the descriptor bus, the window write data to every fill port and the
status of every generator through that mouth, and at every strip height
tried the placer also drew the first tiles' slices toward the AXI block. The
2 um channels and the 6-row port band bought 5.7 um more strip within the
goal, which routed globally, but the strip at 13.77 um holds its logic at
about 70% after repair, and the detailed route paid for it in detours (run
23). The AXI clock gate adds a fault of its own at every outline tried: the
enable's 472 ps budget counts from the mean clock arrival, the gate is
clocked 200 to 250 ps before it, and the enable must cross from the north
centre to the west end.

Three kinds of fix were tried: the column's contents (runs 13, 17, 18), the
pin band and pin places (runs 16, 22), and the placement of the AXI block
and its clock gate (runs 19 to 23). The best outline within the goal is run
23's, which misses setup by 178.0 ps. The row keeps the hand-off outline,
which meets timing, and the die area is listed as a miss of 82,824 um2
against 76,500 um2 (8.3% over). A strip under the goal would need the AXI block
out of the column and the clock gate's enable entering at the west edge or
budgeted from the gate's own arrival, and even then more strip than the goal
leaves. Each of those changes the specification's floorplan or a port
budget, and none was made.

Static drop on the hand-off outline
-----------------------------------

The SRAM's 4 mW (an estimate) is drawn at the foot of the west column, and
its VSS current had to reach a bump 54 um away through M8 and M9 straps of
1.6 um every 12.5 um. The drop map placed the worst node on the SRAM's own
supply pins (16.3 mV), with 12.2 mV already on the rows just above it, so
most of the drop lay in the upper straps rather than in the SRAM's M4 to M5
vias. M8 and M9 carry no signals, so their straps were widened to the
layers' 2.0 um limit and set 1.125 um apart on a 6.25 um pitch, which gives
each rail 2.5 times the metal and puts two or three straps of each net under
every 16 um pad. ``scripts/bump_sources.py`` writes the new pad points into
the sign-off configuration, and ``make bump-check`` fails when they differ
from the power grid stage's (it failed on the old points before they were
rewritten). The sign-off command's ir check (``--only ir``, run 24):

.. list-table::
   :header-rows: 1

   * - Rail
     - Before (hand-off of the first pass)
     - Run 24
   * - VDD
     - 1.55% (10.9 mV)
     - 0.84% (5.88 mV) at the SRAM
   * - VSS
     - 2.33% (16.3 mV)
     - 1.16% (8.15 mV) at the SRAM

The floorplan check on run 24's placement passed 12 of 13 items and failed
``strip_utilization`` (28.7% against 54%).

Not checked
-----------

Runs 11 to 22 stopped at or before global route and were not extracted or
judged by the sign-off command. Run 23 was routed but not judged. The
column's cut counts nets by their pins' placed positions, not by routed
wires.
