Flat timing across the row
==========================

``make check-flat-timing`` links the row netlist with the tile netlist in
each of the eight tile instances, reads the row's parasitics and the tile's
parasitics once for each copy (``read_spef -path``), sources the row's
constraints with propagated clocks and reports setup and hold in ``func``
and ``shift`` at the slow and fast corners, one session each. It fails on
any negative slack, and on any driver of a loaded net that has no
parasitics. Unloaded drivers (the unread AXI address bits 1:0 and spare
adder outputs, 72 in all) are left out. Each session writes its worst paths
to ``build/checks/flat/MODE_CORNER.rpt``. Until a level is finished, the
row's netlist and parasitics are written from its latest DEF with wires
estimated from placement.

Results on the routed levels
----------------------------

Both levels were routed and extracted (``final.v`` and ``final.spef`` of
each): the tile of this pass and the row of run 24 of the run record *Row
outline at the area goal* (commit 1f110ef)::

   PASS flat_timing: setup func slow: WNS 16.4 ps, TNS 0.0 ps, worst u_stream.fill_address[0]$_DFFE_PP_/QN to u_stream.fill_address[14]$_DFFE_PP_/D
   PASS flat_timing: hold func slow: WNS 26.6 ps, TNS 0.0 ps, worst g_tile[7].u_ctx_slice.running[0]$_SDFF_PP0_/QN to g_tile[7].u_ctx_slice.running[3]$_SDFF_PP0_/SI
   PASS flat_timing: setup func fast: WNS 197.3 ps, TNS 0.0 ps, worst clk_axi_en to u_axi_clock_gate.u_icg/ENA
   PASS flat_timing: hold func fast: WNS 7.1 ps, TNS 0.0 ps, worst g_tile[1].u_tile/g_bank[1].u_bank.g_row[44].word[7]$_SDFF_PP0_/QN to g_tile[1].u_tile/g_bank[1].u_bank.g_row[33].word[7]$_SDFF_PP0_/SI
   PASS flat_timing: setup shift slow: WNS 6466.1 ps, TNS 0.0 ps
   PASS flat_timing: hold shift slow: WNS 26.6 ps, TNS 0.0 ps
   PASS flat_timing: setup shift fast: WNS 6680.7 ps, TNS 0.0 ps
   PASS flat_timing: hold shift fast: WNS 7.1 ps, TNS 0.0 ps

Every session also found every loaded driver annotated. The four sessions
took 57 s.

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup WNS (ps)
     - Hold WNS (ps)
   * - ``func``
     - slow
     - +16.4
     - +26.6
   * - ``func``
     - fast
     - +197.3
     - +7.1
   * - ``shift``
     - slow
     - +6,466.1
     - +26.6
   * - ``shift``
     - fast
     - +6,680.7
     - +7.1

The worst setup path is now the fill engine's address adder, and the worst
hold path a scan path inside a tile, whose own sign-off holds it at +7.1 ps.
The sequencer's path from the picked generator to the SRAM address register,
the worst of the first pass (-16.2 ps flat, +3.3 ps at the row's sign-off),
is fourth in the row's own report at +21.1 ps. It still ends in four hold
buffers, which the fast corner shows are no longer needed: the paths through
them, from the AXI block's window address registers (``clk_axi``, whose
registers arrive about 47 ps before the sequencer's), hold by 65 to 93 ps.
The row's sign-off on the same layout (release build of commit fccf0f5)
lists as its worst setup paths ``fill_valid`` into ``u_stream.fill_left``
(+18.6 to +20.9 ps) and the fill address adder (+22.0 ps), then paths from
the reset register (+84.9 ps and more); the sequencer's path is not among
them. The RTL was therefore left as it is, and the buffers in place, since no
ECO stage removes cells.

The first pass's routed levels missed setup by 16.2 ps in ``func`` at the
slow corner, on the same sequencer path, and hold by up to 11.5 ps on scan
paths in the row logic.

Earlier runs
------------

On the row after clock tree synthesis and global routing, with estimated
parasitics, hold in ``func`` missed by up to 267 ps on every path from
``clk_axi`` into ``clk``. The timer reported that ``clk_axi`` has a pin with
no way from its master clock, and the launch clock of those paths
started at the AXI gate's output with no source latency, about 380 ps short
of the real arrival. The routed layout gives no such warning and no such miss.

Capacitance under the row's wires over the tiles
------------------------------------------------

The row is extracted with each tile as its abstract, which has no metal
under the tile's M6 band, and the tile is extracted with nothing above its
M5. A row wire in the band therefore misses its capacitance to the tile's
M5 and M4 in both parasitic files, and a row wire on M7 over a tile misses
its capacitance to the tile's M6 (review finding R23 of the design review).
``make check-flat-timing-band`` times the row once more with that
capacitance added at its worst case, beside the plain flat timing.

It takes the nets and lengths from the band net report (``make
row-band-report`` on ``BAND_DEF``, the row's routed DEF by default), which
also fails when the clock, the stall broadcast, ``conflict_out`` or the row
reset has wire in a band. The capacitance per um comes from the extraction
rules of the kit (``rcx_patterns.rules`` of the ASAP7 platform). Each row of
an ``OVER`` table there gives the spacing to the neighbouring wires, the
coupling to them, the ground term to the plane below and the resistance,
for wires of minimum width (0.032 um on M6 and M7). The check takes the
largest ground term of any spacing in any ``OVER`` table of the layer:

.. list-table::
   :header-rows: 1

   * - Wire
     - Table
     - Spacing
     - Ground term (fF/um)
   * - M6 in a band
     - ``Metal 6 OVER 5`` (M6 over a full M5 plane)
     - 0.24 um
     - 0.0733
   * - M7 over a tile
     - ``Metal 7 OVER 6`` (M7 over a full M6 plane)
     - 0.288 um
     - 0.0639

The ground term grows as the neighbours move away, so the widest spacing
gives the largest figure, and the closest plane gives more than any lower
one. The figure is added to what the row's extraction already holds for
the wire, which includes a ground term of its own to the substrate, and
the coupling to neighbours is kept, although a plane underneath would take
part of it. Both make the added figure larger than the capacitance it
stands for.

``scripts/band_timing.py`` writes a copy of the row SPEF in which each
listed net gets its added capacitance (length in the band times 0.0733
fF/um, plus length over the tiles times 0.0639 fF/um) as one more ground
capacitor at the node farthest in resistance from its driver. The driver's
delay depends on the total load alone, and a load on the far branch sees
the added capacitance through the whole resistance to it, so this is the
worst place for both. A load on another branch would see more with the
capacitance at its own node, so for nets with several loads the placement
is not a strict bound. The four sessions then run again on the copy, with
``BAND_NETS`` naming the listed nets, and each reports the worst setup and
hold slack through every one of them. The report
(``build/checks/flat_band/band_timing.rpt``) lists the added capacitance,
the nets that take the most, and both runs' WNS per mode and corner. The
check fails on any negative slack of the run with the added capacitance,
on a net of the list that the SPEF or the netlist does not hold, and on a
session that gives no result.

Release 1.2's routed row (release build of commit ed9a4b7, with the band
LEF) has no net in a band, since its tiles close M6, and no row wire on M7
over a tile (its M7 lies in the strip, the centre gap and the port band). Nothing is added, and both runs agree:

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup WNS, plain / added (ps)
     - Hold WNS, plain / added (ps)
   * - ``func``
     - slow
     - +7.7 / +7.7
     - +11.5 / +11.5
   * - ``func``
     - fast
     - +198.8 / +198.8
     - +7.1 / +7.1
   * - ``shift``
     - slow
     - +6,211.2 / +6,211.2
     - +14.5 / +14.5
   * - ``shift``
     - fast
     - +6,586.4 / +6,586.4
     - +7.1 / +7.1

The plain figures are those of the release 1.2 build's own flat timing.
The whole target took 85 s.

The routed row of release 1.3 (run 26 of the run record *Row floorplan
beside the tiles' band*, release build of commit ecb1750) has 1,306 band
nets, every one of them with M7 over the tiles too. The check adds
2,765.3 fF (25,613.9 um of M6 at 0.0733 fF/um and 13,903.6 um of M7 at
0.0639 fF/um). The plain flat timing passes in every mode and corner; with
the capacitance added one path group falls below zero, the context
sequencer's descriptor bus (``u_sequencer.bus_data[48]``) to the slices,
which runs over the bands::

   check  mode   corner  plain WNS (ps)  added WNS (ps)   change
   setup  func   slow               5.2           -13.5    -18.7
   hold   func   slow              30.1            30.1      0.0
   setup  func   fast             198.7           198.7      0.0
   hold   func   fast               3.7             3.7      0.0
   setup  shift  slow            6223.1          6194.4    -28.7
   hold   shift  slow              35.7            35.7      0.0
   setup  shift  fast            6590.7          6583.6     -7.1
   hold   shift  fast               6.3             6.3      0.0
   RECORD flat_timing_band: setup WNS -13.5 ps, hold WNS 3.7 ps with the added capacitance; 1 of 8 checks below zero at that bound, worst setup func slow -13.5 ps

The figure is a bound, a full M5 plane under every band wire and a full
M6 plane under every M7 wire over the tiles, and it is recorded, not
judged, as design review R23 asks; until commit 8e87e32 the check failed
on any negative figure, and at commit 28c9252 it did so on this layout.
A session that did not run, parasitics left unannotated or a failing plain
flat timing still fail it (seen with one session's log taken away).

The row reset's branches to the row's own slices ran over the bands in run
10 of that record and gave its worst band path (-14.7 ps with the
capacitance added); in release 1.3 they are among the nets that stay on M2
to M5. In run 20 the worst figure was 8.5 ps with and without the
capacitance.

Trial route B of release 1.3 (run 3 of *Row floorplan beside the tiles'
band*, run record *Row nets over the tiles*), with
the routed tile of release 1.3 (``final.v`` and ``final.spef``, SPEF
SHA-256 90e8fb29...) and the row's netlist written from the trial's
database, has 1,158 band nets. The check adds 2,721.6 fF, at most 7.0 fF
on one net (``net10943``, 1,691 ohm from its driver), and the worst setup
slack falls by 8.2 ps at the slow corner:

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup WNS, plain / added (ps)
     - Hold WNS, plain / added (ps)
   * - ``func``
     - slow
     - -4.2 / -12.4
     - +26.3 / +26.3
   * - ``func``
     - fast
     - +164.2 / +164.2
     - +7.8 / +7.8
   * - ``shift``
     - slow
     - +6,170.6 / +6,167.7
     - +26.3 / +26.3
   * - ``shift``
     - fast
     - +6,555.0 / +6,553.6
     - +7.8 / +7.8

::

   setup func slow: -12.4 ps through net10268 (1140 of 1158 nets on a timed path)
   FAIL flat_timing_band: 1 of 8 checks below zero with the added capacitance, worst setup func slow -12.4 ps

The plain flat timing of that trial already misses by 4.2 ps (a tile's
return pointer to ``col_load_data[249]``). With the capacitance added the
worst path is the fill and drain engine's ``drain_token`` into tile 1's
slice (-12.4 ps, TNS -42.4 ps). The trial was not meant to close timing,
so the figure stands for the size of the effect, not for release 1.3.

A trial DEF shows what the check measures. A copy of release 1.2's
``final.def`` was given one M6 wire in the bands on two nets: 462 um on
``scan_out[94]`` (the port net of the worst setup path) and 231 um on
``net17264``, the stall branch to tile 0 (the case of finding R23). The
band net report fails on the stall net, and the timing runs on::

   FAIL band_nets: stall broadcast net net17264 has 231.34 um in the band of g_tile\[0\] g_tile\[1\] g_tile\[2\] g_tile\[3\]
   added capacitance: 50.79 fF on 2 nets, each at the node farthest from its driver
       33.844 fF  -         scan_out[94] at scan_out[94] (134.5 ohm from the driver)
       16.946 fF  stall     net17264 at *48458:stall_in (1300.1 ohm from the driver)
   setup  func   slow               7.7           -84.8    -92.5
   FAIL flat_timing_band: 1 of 8 checks below zero with the added capacitance, worst setup func slow -84.8 ps

The stall path to tile 0 drops from +55.1 ps to +15.6 ps in ``func`` at
the slow corner (slack through ``net17264``, plain SPEF and copy), which is
why the stall broadcast must stay out of the band.

Bad input
---------

The trial DEF above is the bad input of the band check. A tile SPEF that
cannot be read fails the plain session before timing::

   $ make check-flat-timing CHECK_FLAT_MODES=func CHECK_FLAT_CORNERS=slow CHECK_TILE_SPEF=build/mcol_tile/missing.spef
   FAIL flat_timing: cannot read build/mcol_tile/missing.spef

Not checked
-----------

The added capacitance stands for the band wire's own load only. The tile's
nets under the band gain the same capacitance from the row's wires, which
the tile's parasitics do not hold and the check does not add, and sign-off
has no crosstalk analysis. Vias and the wire's width beyond the minimum are
not counted. The same parasitics serve both corners, since ASAP7 has one set of
extraction rules. The descriptor SRAM has a typical view only and is timed
with the constraints' wider derate.
