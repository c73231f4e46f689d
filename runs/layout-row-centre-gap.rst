Row floorplan with the SRAM at the centre
=========================================

The row's SRAM stands at the head of a gap between tile 3 and tile 4, under
the port band, with its pins facing east into an 8 um escape channel. The
sequencer, the status collection and the stall and reset registers sit below
it, and the strip under the tiles is cut by no macro (design review R15). The
AXI clock gate is fixed in the strip at the gap's foot (R16). These runs
judged the outline at global route, with the cut report of the placed row
(``make row-cut-report``) and the router's congestion report, before any
detailed route. All runs are on the routed tile of release 1.0 (setup
+22.0 ps, hold +7.0 ps) and the row netlist of that release.

The specification derives the strip at 54% over the strip and the gap: the
row logic's placed cell area (3,364 um2) and the SRAM (702 um2) need about
7,530 um2 of rows, the gap gives about 3,210 um2 of it, and 29 placement
rows (7.83 um) of full-width strip are left. Runs 25 to 27 tried that strip
and the tallest that the die area goal allows with 4 um channels. None
routed. Run 28 narrows the channels to 2 um and spends the width on strip
rows, 45 in all, which routes within the goal and leaves the strip and gap
42.3% used.

Runs
----

Slack is the flow's own report at the slow corner, in ps. The cut report
counts the signal nets whose pins span each vertical cut under a tile against
the free M2, M4 and M6 tracks of the strip there.

.. list-table::
   :header-rows: 1
   :widths: 24 18 10 24 24

   * - Run and change
     - Outline (um), strip
     - Strip and gap used
     - Cut report, worst cut
     - Global route
   * - 25, strip 29 rows, channels 4 um
     - 552.690 x 136.890 (75,658 um2), 7.83 um
     - 50.1% at floorplan
     - 465 nets on 379 tracks (1.23) at x = 260 um, 12 cuts over
     - Failed: the global route overflowed. Crowding at x = 240 to 280 um, the gap's west
       mouth; 491 nets cross into the west half against 585 tracks
   * - 26, stream and scan ports under the tile's own pins
     - as run 25
     - 50.1% at floorplan
     - not kept
     - Failed. Up to 181% of capacity near (242.8, 8.0) um; 546 nets
       against 633 tracks into the west half
   * - 27, strip 34 rows, the most that the goal allows at 4 um channels
     - 552.690 x 138.240 (76,404 um2), 9.18 um
     - 45.6% at floorplan
     - 498 nets on 449 tracks (1.11) at x = 240 um, 4 cuts over
     - Failed. 700 crowded gcells estimated at placement, 749 after the
       clock tree
   * - 28, channels 2 um, strip 45 rows
     - 540.702 x 141.210 (76,353 um2), 12.15 um
     - 38.7% at floorplan, 42.3% placed
     - 495 nets on 591 tracks (0.84) at x = 240 um, none over
     - No crowded gcell. Setup -19.9 ps on the AXI clock gate's enable,
       then -0.2 ps with the gate's clock delayed; routed +0.7 ps, hold
       +11.1 ps, no marker left by the detailed route

Cause
-----

Every cut under tiles 2 and 3 carries about 450 to 500 nets: the
descriptor bus to every slice (74), the generators' status into the gap
(about 90 a side), the AXI ports into the register block in the gap (about
100 on the west side), the stream control and, at each tile, the nets between
its pins and its own slices. The derived strip has about 380 free tracks, so
the strip would need about 42 rows at the worst cut with the placement's
spread, against the 29 that 54% allows. Moving stream and scan ports under
the tile's pins (run 26) shortens the nets inside each tile's span but not
the long ones, which set the worst cut. A change of the RTL that collects
each tile's status under that tile would take off at most the status nets
(about 90 at the worst cut), which leaves the cut over its tracks at 29
rows, so it was not made. The strip's 54% and routing cannot both be met in
this outline, and the row keeps run 28: the die area goal is met and the
strip utilization stays a listed miss with this cause.

AXI clock gate
--------------

The tree builder balances a gated branch below its gate, so in run 28 the
gate was clocked at 264.2 ps while the registers' mean arrival, from which
``clk_axi_en`` takes its 472 ps budget, was 557.5 ps::

   472.0 1029.5 ^ input external delay
          1135.1 ^ u_axi_clock_gate.u_icg/ENA (ICGx1_ASAP7_75t_R)
   264.2 1207.2   clock network delay (propagated)
  -64.0 1115.2   library setup time
          -19.9   slack (VIOLATED)

Delay buffers (``BUFx4_ASAP7_75t_R``) put ahead of the gate's clock pin after
the tree met the enable (two buffers, +38.7 ps at the tree), but they moved
every AXI register about 45 ps later than the rest, and the clock check's
skew in ``shift``, where one clock reaches every register, rose to 119.0 ps
against 100 ps. Run 29 puts two buffers ahead of the gate before the tree,
which the builder balances against the rest, and adds one after the tree
only while the enable's slack is under 15 ps::

   AXI clock gate enable slack -4.2 ps with 0 delay buffers after the tree
   AXI clock gate enable slack 25.3 ps with 1 delay buffers after the tree

Tile clock pins and setup margin
--------------------------------

Run 29's global route left tiles 2 and 3 clocked about 45 ps ahead of the
other tiles, and their lane inputs, whose 377 ps budget is set against the
row registers' mean arrival, missed by 26.8 ps at the global route. The tree
had them within 16 ps on placement's wire estimate. Run 31 adds one delay
buffer ahead of the clock pin of each tile that the global route leaves more
than 20 ps ahead of the latest tile, before the repairs of that stage, and
repairs setup with a 10 ps margin once the tree is built, since sign-off
read run 28's stream input paths 9.8 ps worse than the router (-9.1 ps
against +0.7 ps).

.. list-table::
   :header-rows: 1

   * - Run
     - Tile clock pins, global route, latest arrival
     - Global route WNS
     - Routed WNS, hold
     - Clock check, ``shift`` skew
   * - 28, delay after the tree
     - 335.3 to 373.9 ps
     - -0.2 ps
     - +0.7 ps, +11.1 ps
     - 119.0 ps, fails
   * - 29, delay before the tree
     - 292.5 to 341.8 ps
     - -26.8 ps (lanes of tiles 2, 3, 5)
     - not routed
     - 91.3 ps at the tree
   * - 30, tiles balanced at the tree, 10 ps tolerance
     - 372.5 to 419.2 ps
     - +5.4 ps
     - not routed
     - not run; each round's buffer (about 30 ps) overshot the tolerance and
       four rounds moved every tile about 70 ps later
   * - 31, tiles delayed at the global route, 10 ps margin
     - 296.0 to 344.9 ps, 4 tiles delayed
     - +6.7 ps
     - +5.4 ps, +9.9 ps
     - 82.1 ps

Run 31's clock check at the slow corner passes: insertion 504.2 ps, skew
82.1 ps in both modes, and the AXI clock gate's enable +68.4 ps with the
gate clocked at 257.0 to 265.5 ps.

Closure
-------

Runs 32 to 35 add the ECO stage after the detailed route, whose setup margin
was raised in steps until flat timing of the row with eight tiles passed
(run record *ECO stage on the routed layouts*). Run 35 is the row of release
1.1: routed with no marker left, setup +29.6 ps and hold +9.9 ps in the
flow's own report, flat timing +7.7 ps and +7.1 ps, and SIGNOFF PASS at
+34.0 ps setup and +5.2 ps hold (row sign-off run 5 of the run record
*Sign-off runs*). Its floorplan check fails the strip utilization alone::

   PASS sram_place: SRAM 258.38 to 275.10 um in the gap 257.38 to 283.30 um, foot 95.47 um over the strip's top 12.69 um
   PASS keep_outs: 0 cells beside or between the tiles outside the gap
   FAIL strip_utilization: strip and gap 42.3% (cells 3441 um2 and SRAM 702 um2 over 9789 um2), target 54%

Not done
--------

- Run 26's placed DEF was overwritten before its cut report was written.
- The cut report counts placed pins, not routed wires, and was compared
  with the router's congestion report by location only.
