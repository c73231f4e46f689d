Strip cut report
================

Up to release 1.2 only the strip carries a signal east or west under a
tile, because the tiles close M1 to M6, M7 runs north and south, and M8 and
M9 carry power. From release 1.3 each tile leaves M6 open to the row in a
band along its south edge. ``make row-cut-report``
(``scripts/cut_report.py``) reads the placed row (``build/mcol_row/4_place.def``
by default, any other DEF through ``CUT_REPORT_DEF``, global-routed and
routed ones included) with the technology, cell, tile and SRAM LEFs, and
compares the nets that cross each vertical cut of the strip with the
horizontal tracks of the strip and of the band there.

The strip runs from the core's bottom to the tiles' south edge. Under a
tile a net crosses a cut when its pins' x-extent spans it. Elsewhere a net
can cross above the strip, so only its pins in the strip count there, the
tiles' south-edge pins included. Macro pins are taken at the centre of their
LEF shapes and standard cells at the centre of their placement box. Clock
nets (a pin of use ``CLOCK`` or the ``clk`` pin of a tile or the SRAM) are
listed in a column of their own and not counted. Nets whose pins all lie
above the strip run in the gap, a channel or the port band, and are also
listed apart. Supply nets are not counted.

The free tracks of the strip are the M2, M4 and M6 tracks inside it less
those that a power rail, strap or via, a macro obstruction or pin shape or a
routing blockage covers. A track is lost where its wire would come within
the layer's minimum spacing of the shape. Power vias stand on every rail at
each M5 strap, 5.4 um apart, so power shapes are taken over a 5.4 um window
about the cut. Obstructions, pin shapes and blockages are taken at the cut
itself.

The band is read from the tile's LEF, not set as a figure: it runs from the
tile's south edge up to the lowest point at which the tile's M6
obstructions cover its full width. Its free tracks are the M6 tracks wholly
inside it, less those that the tile's M6 obstructions and pin shapes (the
VDD and VSS straps), the row's power shapes and the row's routing
blockages take, by the same rules as in the strip. A tile whose LEF closes
M6 at its south edge has no band. Each cut under a tile reports the strip's
tracks and its tile's band tracks in columns of their own, and its ratio is
nets / (strip + band).

Cuts lie every 5 um across the core and 0.1 um inside each tile's west and
east edge. Only cuts under a tile and cuts through a macro that stands in
the strip are judged. The check fails when a judged cut's ratio is above
``--max-ratio``, which ``make row-cut-report`` sets to 0.80
(``CUT_REPORT_MAX_RATIO``), the acceptance limit for the floorplan of
release 1.3. The script's own default, 1.0, fails a cut with more nets
than free tracks, as the check did before the band. It also fails on a
missing file, a master without a LEF, a net that names an unknown component
or pin, an unplaced cell on a net, and any DEF statement of a section it
reads that it cannot parse.

The band of release 1.3
-----------------------

The tile of release 1.3 keeps its M6 obstruction from 21.6 um upward only
(``RECT 0 21.6 62.694 124.74``), with its M6 straps as ``VDD`` and ``VSS``
pins. The report was run on release 1.2's rows (``4_place.def``,
``6_grt.def`` and ``final.def`` of the release build of commit ed9a4b7)
once with release 1.2's tile LEF and once with that LEF's M6 obstruction
changed to the band's. The band LEF is byte for byte the abstract that the
tile of release 1.3 later wrote. The report finds the band at y = 12.690 to
34.290 um in every tile and 288 free tracks in it at every cut under a
tile (84 tracks a 5.4 um strap pitch, less 12 for each strap pair)::

   $ make row-cut-report CHECK_TILE_LEF=<band LEF>
   band of g_tile\[0\].u_tile: M6 open from y 12.690 to 34.290 um (21.600 um above the tile's south edge, from its LEF)
       x (um)   nets  clock  above    M2    M4    M6  strip   band  ratio  under a tile  judged
      240.000    495      3      0   270   168   153    591    288   0.56  yes g_tile\[3\].u_tile  yes
   PASS strip_cut: 118 judged cuts of 124, worst at x 240.000 um with 495 nets on 591 strip and 288 band tracks (0.56), 0 over 0.80

.. list-table::
   :header-rows: 1

   * - Row, tile LEF
     - Worst judged cut
     - Nets
     - Strip, band tracks
     - Ratio
     - Cuts over 0.80
     - Result
   * - release 1.2 placed, release 1.2 LEF
     - x = 240.0 um, tile 3
     - 495
     - 591, 0
     - 0.84
     - 2
     - FAIL
   * - release 1.2 placed, band LEF
     - x = 240.0 um, tile 3
     - 495
     - 591, 288
     - 0.56
     - 0
     - PASS
   * - release 1.2 global-routed, band LEF
     - x = 240.0 um, tile 3
     - 511
     - 591, 288
     - 0.58
     - 0
     - PASS
   * - release 1.2 routed (``final.def``), band LEF
     - x = 240.0 um, tile 3
     - 511
     - 591, 288
     - 0.58
     - 0
     - PASS
   * - release 1.3 first placement, 30-row strip, band LEF
     - x = 257.3 um, tile 3's east edge
     - 500
     - 394, 241
     - 0.79
     - 0
     - PASS

The strip's figures are those that the check gave before the band, and
with release 1.2's tile LEF the row of release 1.2 fails the new limit at
the two cuts of 0.84 and 0.82 under tile 3, as the plan expects: that row
routed at 0.84, and 0.80 leaves room for the detours of a real route.

The first placement of release 1.3 (outline 540.702 x 137.160 um, the
tiles' south edge at 8.640 um, a 30-row strip, ``4_place.def`` with SHA-256
b91786a8...) passes at 0.79, and its ``5_cts.def`` gives the same cut with
499 nets. Of its 118 cuts under a tile, 105 see 289 band tracks. The 13
cuts within 2.7 um of the centre gap or of the channels between tiles 4
and 7 see 241 (265 at x = 255 and 350 um), because the row draws M6 there,
the gap's straps and short strap pieces in those three channels, on its
own 5.4 um pitch between the tiles' straps, and those shapes fall into the
power window. A band wire that crosses the gap or one of those channels
meets them, so the figure is kept. Release 1.2's row shows the same pattern
with the band LEF (288, and 240 at those 13 cuts). The global route of that
placement overflowed, with its worst gcells near (254.2,
132.2) um at the north end of the gap, which the report does not judge.
That placement is run 1 of the run record *Row floorplan beside the tiles'
band*.

The row of release 1.3 draws its M6 straps in the gap and the channels on
the tiles' strap places, so the band keeps its tracks at those cuts too.
With a 29-row strip and a band of 21.6 um the global route read 553 nets
on 392 strip and 289 band tracks (0.81, two cuts over), so the band of
release 1.3 is 24.3 um. On its global route (``6_grt.def``, run 26 of that
record)::

   PASS strip_cut: 118 judged cuts of 124, worst at x 257.282 um with 530 nets on 392 strip and 319 band tracks (0.75), 0 over 0.80

The worst cut lies 0.1 um inside tile 3's east edge, where the report takes
the gap's straps within its 5.4 um power window; 0.80 is the floorplan's
acceptance on the global route, and ``make signoff`` runs the report there.

The row of today
----------------

The layouts in ``build/`` have the hand-off outline of 555.714 x
149.040 um with a 74-row strip. At commit c908e15 ``make tile-final
tile-abstract row-final`` found every layout stage current, after it had
synthesized both levels again to the same netlists. The report on the
placed row::

   strip from the core's bottom at 0.540 um to the tiles' south edge at 20.520 um (74 rows), core x 0.540 to 555.174 um, tiles' north edge 145.260 um
   horizontal tracks in the strip: M2 517, M4 416, M6 312; power shapes taken within 5.40 um about each cut
   macro in the strip: u_sequencer.u_sram.u_ram (fakeram_256x64 FN) x 0.540 to 17.260 um, y 0.576 to 42.576 um
   nets: 20993 signal nets counted by their pins' x-extent under a tile and by their strip pins' elsewhere (154 of them also reach above the strip), 2597 with every pin above the strip left out, 29 clock nets listed apart, 28 with one pin, 0 supply nets
      x (um)   nets  clock  above    M2    M4    M6   free  ratio  under a tile  judged
       5.000      0      0     40     0     0   264    264   0.00  no (strip under u_sequencer.u_sram.u_ram)  yes
      25.396    209      3      0   444   275   263    982   0.21  yes g_tile\[0\].u_tile  yes
      40.000    287      4      5   444   275   263    982   0.29  yes g_tile\[0\].u_tile  yes
      45.000    307      6      0   444   275   263    982   0.31  yes g_tile\[0\].u_tile  yes
     115.000    581     10      0   444   275   263    982   0.59  yes g_tile\[1\].u_tile  yes
   PASS strip_cut: 118 judged cuts of 127, worst at x 115.000 um with 581 nets on 982 free tracks (0.59), 0 over

The worst cut of today's row lies under tile 1, not at the column's mouth.
On the 74-row strip the mouth (x = 25.4 to 45 um) carries 209 to 307 nets.
The nets there are mostly short. Of the 591 nets with a strip pin that span
x = 115 um, clock nets included, 299 span less than 50 um, and most join
cells that synthesis left unnamed, the sequencer, and the slices of tiles 0
and 1 (a listing of those nets made by hand, not by the check). The three cuts through the SRAM see M6 alone and carry
no net, because the strip holds no pin west of the SRAM. Of the nets that
span them, 40 lie wholly above the strip (the AXI ports and logic in the
column over the SRAM), and 54 more join that logic to the strip down the
column.

Placement moves the figures little. On ``3_gpl.def`` the worst cut is at
the same place with 588 nets (0.60). The check reads the routed
``5_cts.def`` and ``final.def`` too (580 and 591 nets at x = 115 um).

The strip at the area goal
--------------------------

The outline at the area goal, with a 30-row strip (run 11 of the run record
*Row outline at the area goal*), was rebuilt from floorplan to placement
with the flow's own stage scripts and ``set strip_rows 30`` in a settings
file that every stage reads (``SETTINGS``), into ``build/strip30``::

   $ echo "set strip_rows 30" > build/strip30/settings.tcl
   $ for stage in floorplan_row pdn_row gpl place; do
       DESIGN=mcol_row OUT_DIR=build/strip30 SETTINGS=build/strip30/settings.tcl THREADS=4 CORNER=slow \
         SDC=constraints/mcol_row_func.sdc NETLIST=build/synth/mcol_row/synth.v PNR_HOOKS=tools/hooks \
         TILE_LEF=build/mcol_tile/mcol_tile.lef TILE_LIB=build/mcol_tile/mcol_tile_slow.lib \
         $PNR flow/$stage.tcl > build/strip30/$stage.log
     done

Placement gave +14.9 ps and 3,885 crowded gcells in its estimate, as run 11
did. The check fails on it, at the column's mouth::

   $ make row-cut-report CUT_REPORT_DEF=build/strip30/4_place.def
   horizontal tracks in the strip: M2 209, M4 168, M6 126; power shapes taken within 5.40 um about each cut
   worst judged cuts:
     x 25.396 um: 515 nets on 394 free tracks (1.31)
     x 45.000 um: 504 nets on 394 free tracks (1.28)
     x 40.000 um: 489 nets on 394 free tracks (1.24)
     x 35.000 um: 479 nets on 394 free tracks (1.22)
     x 30.000 um: 472 nets on 394 free tracks (1.20)
   FAIL strip_cut: 118 judged cuts of 127, worst at x 25.396 um with 515 nets on 394 free tracks (1.31), 26 over
   make: *** [scripts/checks.mk:148: row-cut-report] Error 1

The 26 crowded cuts run from tile 0's west edge to x = 115 um, with a few
more between 154 and 200 um. The run record *Row outline at the area goal*
estimated about 350 horizontal tracks in the 8.1 um strip, against the 394
free tracks counted here.

.. list-table::
   :header-rows: 1

   * - Layout
     - Strip
     - Free tracks under a tile (M2, M4, M6)
     - Worst judged cut
     - Nets
     - Ratio
     - Cuts over
     - Result
   * - 30-row strip, placed
     - 8.10 um
     - 180, 112, 102 (394)
     - x = 25.4 um, tile 0's west edge
     - 515
     - 1.31
     - 26
     - FAIL
   * - hand-off outline, placed
     - 19.98 um
     - 444, 275, 263 (982)
     - x = 115.0 um, under tile 1
     - 581
     - 0.59
     - 0
     - PASS

The centre gap
--------------

On the rows with the SRAM at the head of the centre gap (run record *Row
floorplan with the SRAM at the centre*) the worst cuts lie under tile 3 and
tile 2, just west of the gap, where the AXI ports, the descriptor bus and
the status of the four western tiles all cross. The report agreed with the
global route each time: the two strips that overflowed fail here, and the
one that routed passes.

.. list-table::
   :header-rows: 1

   * - Run, strip
     - Free tracks under a tile
     - Worst judged cut
     - Ratio
     - Cuts over
     - Global route
   * - 25, 29 rows, 4 um channels
     - 379
     - x = 260 um, 465 nets
     - 1.23
     - 12
     - overflow
   * - 27, 34 rows, 4 um channels
     - 449
     - x = 240 um, 498 nets
     - 1.11
     - 4
     - overflow
   * - 28 and 35, 45 rows, 2 um channels
     - 591
     - x = 240 um, 495 nets
     - 0.84
     - 0
     - no crowded gcell

Run 35's verdict line::

   PASS strip_cut: 118 judged cuts of 124, worst at x 240.000 um with 495 nets on 591 free tracks (0.84), 0 over

Counting against the earlier figure
-----------------------------------

The earlier figures (738 nets across x = 22 um on the 30-row strip, 207 on
the hand-off layout) counted every net with pins on both sides of the cut.
Counted that way, with each cell at its placement origin, the rebuilt 30-row
placement gives 738, and the hand-off placement in ``build/`` gives
213, against the 207 recorded. That difference is not explained. The cut at
x = 22 um lies in the west column, where a net can cross above the strip,
so this report counts only the nets with strip pins on both sides of it,
and does not judge it. The rest are clock nets (3 and 8), nets with every
pin above the strip (31 and 442, the column's own logic) and nets whose
pins on one side lie only above the strip.

.. list-table::
   :header-rows: 1

   * - x = 22 um (``CUT_REPORT_FLAGS="--cut 22"``)
     - Counted by this report
     - Every net across, cells at their centre
     - Every net across, cells at their origin
   * - 30-row strip
     - 57
     - 766
     - 738
   * - hand-off outline
     - 71
     - 216
     - 213

Bad input
---------

A LEF that closes the band is the first bad input: release 1.2's tile LEF
on release 1.2's placed row fails at 0.80, as the table above shows. A
limit below the worst ratio fails with the band LEF::

   $ make row-cut-report CHECK_TILE_LEF=<band LEF> CUT_REPORT_MAX_RATIO=0.50
   FAIL strip_cut: 118 judged cuts of 124, worst at x 240.000 um with 495 nets on 591 strip and 288 band tracks (0.56), 5 over 0.50
   make: *** [scripts/checks.mk:158: row-cut-report] Error 1

The earlier failures still hold with the band. A copy of release 1.2's
global-routed DEF with one parenthesis taken out of the first net, and a
LEF list without the SRAM's view, each fail::

   $ make row-cut-report CUT_REPORT_DEF=build/checks/bad/6_grt_edited.def CHECK_TILE_LEF=<band LEF>
   FAIL strip_cut: build/checks/bad/6_grt_edited.def: NETS _00001_: unparsed connection ( _18165_ A ( u_axi.axi_bresp\[0\]$_SDFFE_PP0P_ QN )
   $ make row-cut-report CUT_REPORT_LEFS="<technology and cell LEFs> <band LEF>"
   FAIL strip_cut: no LEF for master fakeram_256x64 of u_sequencer.u_sram.u_ram

Before the band, the 30-row strip above, a copy of the placed DEF with one
parenthesis taken out of a net, and a LEF list without the SRAM's view,
each failed::

   $ make row-cut-report CUT_REPORT_DEF=build/checks/bad/4_place_edited.def
   FAIL strip_cut: build/checks/bad/4_place_edited.def: NETS _00005_: unparsed connection ( _18374_ A ( g_tile\[0\].u_ctx_slice.ctx_gen\[0\]$_DFF_P_ QN )
   make: *** [scripts/checks.mk:148: row-cut-report] Error 1
   $ make row-cut-report CUT_REPORT_LEFS="<technology and cell LEFs> build/mcol_tile/mcol_tile.lef"
   FAIL strip_cut: no LEF for master fakeram_256x64 of u_sequencer.u_sram.u_ram
   make: *** [scripts/checks.mk:148: row-cut-report] Error 1

Not checked
-----------

The report counts placed pins, not routed wires, and was not compared cut by
cut with the router's congestion map. It judges the strip and the band
only, so congestion elsewhere (the north end of the gap on the first
placement of release 1.3) is left to the global route. A net with pins both in and above the
strip counts over its whole extent, although part of it could run in the
port band. M2 counts in full, though cell pin access takes part of it near
the rails. Straps take tracks at the layer's minimum spacing, not at the
wider spacing that its table gives to wide shapes (0.072 um on M6 against
0.032 um), so each strap pair in the band may take one or two tracks more
than counted. Nothing between the 5 um cuts is judged.
