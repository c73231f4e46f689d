Row floorplan beside the tiles' band
====================================

Release 1.3 adds routing supply instead of moving blocks. Each tile keeps
its own wires off M6 in a band along its south edge, its abstract leaves M6
open there, and the row's strip shrinks to the most rows at which the placed
strip and gap are 54% used or more. Under a tile the row then has the
strip's horizontal tracks and the band's free M6 tracks (design review R22).
These runs took the tile and the row from the plan's floorplan (a band of
four strap pitches, 21.6 um, and a strip of about 30 rows) to the layout of
release 1.3: a band of 24.3 um and a strip of 29 rows. Slack is the flow's
own report at the slow corner in ps unless a line says sign-off.

Tile with the band
------------------

The band is a routing blockage on M6 over the tile's south edge, drawn after
the power grid so that the VDD and VSS strap pairs in it stay. Outline,
pins, utilization and netlist are those of release 1.2. The tile's
horizontal wires in the band moved to M2 and M4, and its clock, which
release 1.2 took up to M6 at the south-edge pin, climbs on M5 through the
band.

.. list-table::
   :header-rows: 1
   :widths: 34 14 14 38

   * - Tile run
     - Setup
     - Hold
     - Result
   * - T1, band 21.6 um, clock leaves of 24 sinks at a 35 ps target
     - +8.1 (sign-off +12.3)
     - +7.8 (sign-off +7.3)
     - No overflow, no router marker; clock slew 65.4 ps at the slow corner,
       113 pins over the 60 ps that the clock check holds at every corner
   * - T2, leaves of 16 sinks
     - +18.3
     - +9.4
     - Slew 63.3 ps, 57 pins over
   * - T3, leaves of 16 sinks at 30 ps
     - +4.6
     - +8.1
     - Slew 56.2 ps, passes
   * - T4, as T3 at 25 ps, 12 sinks, or 16 sinks at 28 ps
     - -6.7, +1.2, +1.4
     -
     - 25 ps costs setup; the others pass slew with less setup than T3
   * - T5, as T3 with a band of 27.0 um (five pitches)
     - 0.0 (sign-off +1.0)
     - +10.7 (sign-off +10.6)
     - The worst paths run from ``stall_in`` to the bank clock gates,
       whose east-west wires lost M6 over a fifth of the tile. Three
       clock settings on it gave -5.4 to -12.9 ps
   * - T6, as T3 with a band of 32.4 um (six pitches)
     - -7.4
     - +10.6
     - Dropped
   * - T7, as T3 with a band of 24.3 um
     - +4.2 (sign-off -0.9)
     - +7.5 (sign-off +7.4)
     - Slew 56.8 ps, but sign-off misses setup by 0.9 ps on ``stall_in``
       to the bank clock gates
   * - T8, band 24.3 um, leaves of 14 sinks at 35 ps (after three other
       leaf settings at -14.3 to +0.1 ps)
     - +17.6 (sign-off +21.6)
     - +6.3 (sign-off +6.2)
     - Slew 54.9 ps; the tile of release 1.3

``make tile-band-check`` passes on T7::

   PASS tile_band: band 24.30 um on M6, 10 supply strap shapes in it, 24626 routed signal nets read

On release 1.2's routed tile the same check fails, with 521 signal shapes
on M6 in the band, and with release 1.2's abstract also on the M6
obstruction that reaches into the band.

Row runs
--------

Runs 1 to 7 use the row netlist of release 1.2's patched RTL (the counters
in the exclusive-or form), because the RTL of release 1.3 was written at the
same time; from run 8 on the release 1.3 RTL. The four classes are the
clock, the stall broadcast, ``conflict_out`` and the row reset, which must
keep out of the band (design review R23).

.. list-table::
   :header-rows: 1
   :widths: 30 12 12 46

   * - Run and change
     - Global route
     - Routed
     - Result
   * - 1, tile T1, 30 rows, density 0.60, four classes on M2 to M5
     - overflow
     -
     - The global route overflowed, 42 gcell edges short at (254.2, 132.2) um in the port band
       at tile 3's north-east corner. 817 cells stand in the port band over
       the gap and tile 3's east end, against 120 in release 1.2
   * - 2, as 1 without the layer range
     - overflow
     -
     - 52 edges short at the same place: the layer range is not the cause
   * - 3, as 1 at density 0.70
     - -37.5
     - -8.4
     - No overflow, no router marker. The AXI gate's enable misses at global
       route, the lanes of tiles 2 and 3 after the ECO stage
   * - 4, density 0.66
     - -106.9
     -
     - Tile clock pins 216.6 to 381.2 ps, hold -110.4 ps; dropped
   * - 5, density 0.70, no layer range
     - +3.4
     - +2.9
     - 38 nets of the four classes have M6 in a band (22 clock, 6 stall,
       6 ``conflict_out``, 4 reset), so the band net report fails
   * - 6, layer range on the 31 stall, ``conflict_out`` and reset nets only
     - -6.4
     -
     - 22 clock nets would enter the band
   * - 7, as 5, the four classes on guides from a second global route with
       the bands blocked
     -
     - routed, not taken on
     - The detailed router leaves its guides by a few tracks: 18 nets of the
       classes keep M6 in a band, each within 0.8 um of the tile's edge and
       up to 42 um long. Dropped
   * - 8, release 1.3 RTL, 32 rows
     -
     -
     - Strip and gap 51.8% after placement
   * - 9, 31 rows, as 3
     - +2.4
     - +5.0
     - Strip and gap 54.1%, cut report 0.80 on the global route. Own checks
       fail: clock skew 102.4 ps (a tile delay buffer of about 50 ps took
       tiles 1 and 3 to the latest arrival), flat hold -20.1 ps in shift
       mode from ``scan_in`` into tile 1, and the tile's clock slew (T1)
   * - 10, as 9 with tile delay buffers only 40 ps ahead of the latest
     -
     - +5.9
     - Skew 85.7 ps, flat setup +6.6 ps, flat hold +7.8 ps. Without any
       delay buffer the skew is 71.4 ps but tile 2's lanes miss by 7.9 ps
       in flat timing
   * - 11, as 10 on tile T3
     -
     - +7.9
     - Strip and gap 52.8%: the new tile views leave fewer repair cells at
       placement (3,390 against 3,494 um2). 30 rows give 53.7% and 29 rows
       54.8%, so the strip is 29 rows
   * - 12, 29 and 30 rows on tile T3
     - no overflow
     - +6.9, +15.9
     - Both route with no router marker, but the cut report on the global
       route reads 0.92 at 29 rows and 0.81 at 30
   * - 13, 29 rows, the row's M6 straps on the tiles' places
     - no overflow
     -
     - Cut report 0.81: in the channels and the gap the row's straps no
       longer take band tracks of their own, but two cuts stay over 0.80
   * - 14, as 13 on tile T5 (band 27.0 um)
     - -42.3
     - +4.1
     - Cut report 0.71, strip 54.9%; the AXI registers' clock insertion is
       598.4 ps against 595
   * - 15, as 13 on tile T7 (band 24.3 um), tree segments of 60 um
     -
     - -11.0
     - Cut report 0.73 on placement. Clock skew 101.6 ps, slew 64.6 ps
   * - 16, as 15 with 65 um segments
     -
     - +25.9
     - Slew 62.7 ps at 9 pins; everything else passes
   * - 17, as 16 with a 30 or 25 ps slew target, 62 um segments, leaves of
       16 sinks or 15 um across
     -
     - -21.3 to +13.2
     - Each misses skew (109 to 114 ps) or slew (62.6 to 110 ps)
   * - 18, as 16 with leaves of 20 sinks
     - no overflow
     - +18.6
     - Every clock item in the functional mode passes; skew in shift mode
       116.2 ps, because the AXI registers (555 ps) are then the latest
       sinks of the scan clock
   * - 19, as 18 with the AXI gate's delay margin at 0 or 5 ps at the tree
       stage, or 64 um segments
     -
     - +1.5 to +18.6
     - Skew or slew misses again
   * - 20, as 18 with the ECO stage taking out one of the AXI gate's two
       delay buffers
     - no overflow
     - +18.8
     - The enable keeps 47.1 ps, the AXI registers are at 524.2 ps and the
       shift-mode skew is 91.2 ps; all own checks pass, but the row
       netlist had been synthesized against tile T1's timing view and a
       clean build differs
   * - 21, tile T8, the row synthesized against its view, tree settings of
       run 20, 55 to 65 um segments, ECO stage also taking out tile delay
       buffers that overshoot
     -
     - -51.1 to +13.2
     - Skew passes after the ECO stage's tile balance, but clock slew reaches
       150 to 220 ps on long trunk wires (a 304 um root net at 60 um
       segments); sizing the drivers up raised the slew at their inputs
   * - 22, as 21 with the clock on M4 to M7
     -
     - +21.9, +28.9
     - Slew 100.9 and 137.1 ps all the same; the layer range is not its
       cause
   * - 23, the row synthesized with the tiles as black boxes without
       timing, release 1.2's tree settings (60 um, 24 sinks)
     -
     - +1.1
     - With the ECO stage's slew buffers, slew 49.5 ps; skew 101.3 ps in
       the functional and 104.6 ps in the shift mode
   * - 24, as 23 with a skew aim of 30 ps at the tree stage
     - no overflow
     - +11.1
     - Every clock item passes at every corner: insertion 512.6 ps, skew
       85.8 ps, slew 50.7 ps, AXI enable +42.8 ps. Flat timing misses hold
       by 4.1 ps (``scan_in[134]`` into tile 5's chain) and setup by 3.4 ps
       (tile 5's lanes)
   * - 25, as 24 with 15 ps of hold kept by the routed repairs
     - no overflow
     - +8.2
     - Flat hold +3.7 ps; flat setup -4.3 ps on tile 7's lanes and a tile's
       scan output, which the tile's timing model gives later budget than
       flat timing
   * - 26, as 25 with the ECO stage timing the ports that tile outputs
       drive with 20 ps less budget
     - no overflow
     - +8.2
     - Flat setup +5.2 ps, hold +3.7 ps. The layout of release 1.3

Runs 1 and 2 show that the strip's rows alone did not decide the route. At
a density of 0.60 the placer spreads the row logic to 60%, and a strip and
gap that must hold 54% leave it only the port band, where it put 817 cells
over the gap and the east end of tile 3. Their wires to the gap run east
and west through the 3.24 um port band and overflow it. At 0.70 the cells
stay in the strip and gap.

Runs 3, 5, 6 and 7 weigh the layer range. Without it the router takes the
clock trunks, stall branches and reset wires into the band, which lies just
above the strip and is nearly empty. On M2 to M5 they stay in the strip,
where the tiles close those layers, at the cost of the thinner M4 for their
east-west runs. Guides from a route with the bands blocked do not hold the
detailed router closely enough at the band's edge. The layer range is set
by ``set_net_routing`` in the router's hook before each global route, on the
nets that ``band_free_nets`` finds: every clock net, gated ones included,
and all that the sources of the tile pins ``clk``, ``stall_in`` and
``rst_n`` drive through buffers and inverters, with ``conflict_out`` and its
buffers. From run 18 on that includes the row reset's branches to the row's
own slices (580 nets before repair); in run 10 those branches were on the
worst path of the band flat timing.

Runs 9 to 24 are the clock, and runs 25 and 26 the margins that flat
timing asks of the tile's timing model. On M4 and M5 the tree is slower and its
arrivals spread wider than release 1.2's on M6, the tile delay buffers of
the global route stage overshoot, and the limits of 595 ps insertion, 100 ps
skew and 60 ps slew at every corner leave little room. The tree's results
move by tens of ps with each setting and each netlist, so the last misses
are mended on the extracted row by the ECO stage: it takes out AXI gate and
tile delay buffers that the earlier stages chose on their estimates and the
routed tree does not need, and gives clock loads above 55 ps of slew a
buffer halfway along their wire. The row is synthesized with the tiles as
black boxes without timing since run 23, so its netlist no longer changes
with the tile's views.

Strip rows
----------

The strip is the most rows at which the placed strip and gap are 54% used
or more. On tile T7 the floorplan check on the placed row reads::

   PASS strip_utilization: strip and gap 54.9% (cells 3395 um2 and SRAM 702 um2 over 7458 um2), target 54%

at 29 rows, and 53.7% at 30 rows and 52.8% at 31 on tile T3. The placed
area includes the repair cells of the placement stage, so it follows the
tile's timing views and the netlist: on tile T1, 31 rows gave 54.1% (run
9). From run 23 on the check reads 56.1% at 29 rows and 53.7% at 30::

   PASS strip_utilization: strip and gap 56.1% (cells 3479 um2 and SRAM 702 um2 over 7458 um2), target 54% The plan's
30 rows came from release 1.1's 4,116 um2.

Band height and cut report
--------------------------

The strip's rows changed with the tile's views, so the band's height was
the one change left to the floorplan, by what the cut report showed at 29
rows: 553 nets on 392 strip and 289 band tracks at the worst cut (0.81,
run 13). Half a pitch more adds about 30 band tracks. Five pitches (T5)
pass the cut report at 0.71, but cost the tile its setup margin, so the
band is 24.3 um. The cut report on the global route of runs 24 to 26::

   PASS strip_cut: 118 judged cuts of 124, worst at x 250.000 um with 522 nets on 392 strip and 319 band tracks (0.73), 0 over 0.80

and on the routed row, with the repair cells of the route and ECO stages::

   PASS strip_cut: 118 judged cuts of 124, worst at x 250.000 um with 530 nets on 392 strip and 319 band tracks (0.75), 0 over 0.80

The band net report on the routed row::

   PASS band_nets: no clock, stall, conflict_out or reset net in a band; 1306 nets with 25613.9 um of M6 in the bands; 1306 nets with 13903.6 um of M7 over the tiles (0 of them of the four classes)

Not run or not judged
---------------------

- Run 7 was not taken to the ECO stage, and runs 2, 4 and 6 were stopped
  at global route.
- The tile was not tried with three strap pitches, because its global
  route has no overflow with four and more.
- The four classes' M7 wires over the tiles are listed by the band net
  report but not judged; on M2 to M5 they have none.
- The tree settings were tried one by one on one placement each; no
  setting was judged over several placements, and a new netlist or tile
  view may need the tree tuned again.
