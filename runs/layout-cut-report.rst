Strip cut report
================

Under a tile only the strip carries a signal east or west, because the tiles
close M1 to M6, M7 runs north and south, and M8 and M9 carry power.
``make row-cut-report`` (``scripts/cut_report.py``) reads the placed row
(``build/mcol_row/4_place.def`` by default, any other DEF through
``CUT_REPORT_DEF``) with the technology, cell, tile and SRAM LEFs, and
compares the nets that cross each vertical cut of the strip with the
horizontal tracks there.

The strip runs from the core's bottom to the tiles' south edge. Under a
tile a net crosses a cut when its pins' x-extent spans it. Elsewhere a net
can cross above the strip, so only its pins in the strip count there, the
tiles' south-edge pins included. Macro pins are taken at the centre of their
LEF shapes and standard cells at the centre of their placement box. Clock
nets (a pin of use ``CLOCK`` or the ``clk`` pin of a tile or the SRAM) are
listed in a column of their own and not counted. Nets whose pins all lie
above the strip run in the west column, a channel or the port band, and are
also listed apart. Supply nets are not counted.

The free tracks are the M2, M4 and M6 tracks inside the strip less those
that a power rail, strap or via, a macro obstruction or a routing blockage
covers. A track is lost where its wire would come within the layer's
minimum spacing of the shape. Power vias stand on every rail at each M5
strap, 5.4 um apart, so power shapes are taken over a 5.4 um window about
the cut. Obstructions are taken at the cut itself.

Cuts lie every 5 um across the core and 0.1 um inside each tile's west and
east edge. Only cuts under a tile and cuts through a macro that stands in
the strip are judged, and the check fails when a judged cut has more nets
than free tracks. It also fails on a missing file, a master without a LEF,
a net that names an unknown component or pin, an unplaced cell on a net,
and any DEF statement of a section it reads that it cannot parse.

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

Besides the 30-row strip above, a copy of the placed DEF with one
parenthesis taken out of a net, and a LEF list without the SRAM's view,
each fail::

   $ make row-cut-report CUT_REPORT_DEF=build/checks/bad/4_place_edited.def
   FAIL strip_cut: build/checks/bad/4_place_edited.def: NETS _00005_: unparsed connection ( _18374_ A ( g_tile\[0\].u_ctx_slice.ctx_gen\[0\]$_DFF_P_ QN )
   make: *** [scripts/checks.mk:148: row-cut-report] Error 1
   $ make row-cut-report CUT_REPORT_LEFS="<technology and cell LEFs> build/mcol_tile/mcol_tile.lef"
   FAIL strip_cut: no LEF for master fakeram_256x64 of u_sequencer.u_sram.u_ram
   make: *** [scripts/checks.mk:148: row-cut-report] Error 1

Not checked
-----------

The report counts placed pins, not routed wires, and was not compared cut by
cut with the router's congestion map. A net with pins both in and above the
strip counts over its whole extent, although part of it could run in the
port band. M2 counts in full, though cell pin access takes part of it near
the rails. Straps take tracks at the layer's minimum spacing, not at the
wider spacing that its table gives to wide shapes. Nothing between the 5 um
cuts is judged.
