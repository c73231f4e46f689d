Row nets over the tiles
=======================

From release 1.3 each tile leaves M6 open to the row in a band along its
south edge, and row nets reach the band from the strip on M7. The row is
extracted with each tile as its abstract, so neither parasitic file holds
the capacitance between such a wire and the tile's metal under it. The
clock, the stall broadcast, each tile's ``conflict_out`` and the row reset
to the tiles must therefore stay out of the band, and every other band net
is timed with that capacitance added (run record *Flat timing across the
row*).

``make row-band-report`` (``scripts/band_nets.py``) reads a routed row DEF
(``BAND_DEF``, the row's final DEF by default) with the technology, cell,
tile and SRAM LEFs. It finds each tile's band from the tile's LEF, as the
cut report does, and lists every row net with M6 wire in a band, with its
length there, and every row net with M7 wire over a tile, with its length
over the tiles. A wire counts where its body overlaps the band or the tile,
for the part of its centre line inside them. The table of nets, layers and
lengths goes to ``build/checks/band/band_nets.tsv`` for the band flat
timing, and the report to ``build/checks/band/band_nets.rpt``.

The four classes are traced from the tile pins, not taken from net names:

.. list-table::
   :header-rows: 1

   * - Class
     - Traced from
     - Direction
   * - clock tree
     - every net with a clock pin (``CLK`` of the cells, ``clk`` of the tiles and the SRAM) or of use ``CLOCK``
     - back to the clock port or a clock gate's output
   * - stall broadcast
     - ``stall_in`` of each tile
     - back to the stall register
   * - ``conflict_out``
     - ``conflict_out`` of each tile
     - forward to the first gate that is not a buffer
   * - row reset
     - ``rst_n`` of each tile
     - back to the reset register

A trace passes through every cell with exactly one signal input and one
signal output (the kit's buffers, inverters, clock inverters and hold
buffers) and stops at any other cell or at a port. The check fails when a
net of a class has band wire, and when the DEF holds no routing on M6 or
M7, a tile pin is on no net, a net has no driver, or anything it reads
cannot be parsed. M7 over the tiles is listed, with the class of each net,
but is not a failure.

Release 1.2's row
-----------------

On release 1.2's routed row (``final.def`` of the release build of commit
ed9a4b7) with the band LEF of release 1.3, the traces end where the RTL
puts them::

   clock tree: 441 nets, starts at PIN/clk, g_tile\[0\].u_ctx_slice.u_data_clock_gate.u_icg/GCLK, ... and 25 more
   stall broadcast: 18 nets, starts at u_stall.stall$_SDFF_PP0_/QN
   conflict_out: 22 nets, ends at _30224_/A, _30224_/B, _30224_/C, _30224_/D and 4 more
   row reset to the tiles: 35 nets, starts at u_reset.row_rst_n$_DFF_P_/QN
   PASS band_nets: no clock, stall, conflict_out or reset net in a band; 0 nets with 0.0 um of M6 in the bands; 0 nets with 0.0 um of M7 over the tiles (0 of them of the four classes)

That row was routed with the tiles closed on M6, so no band net is
expected. No row wire lies on M7 over a tile either: of the row's 1,953 M7
wire segments, 1,322 lie in the strip, 630 in the centre gap and one in
the port band. With release 1.2's tile LEF
the report finds no band and also passes. It took 7 s.

Trial routes of release 1.3
---------------------------

Two trial routes of the release 1.3 floorplan (30-row strip, tiles' south
edge at 8.640 um, the first tile with the band), routed before the
floorplan was settled, were read as they stood (``8_eco.def``, SHA-256
4f6cd79c... for trial B and a5847930... for trial D). They are runs 3 and 5
of the run record *Row floorplan beside the tiles' band*. The report finds each band at y =
8.640 to 30.240 um:

.. list-table::
   :header-rows: 1

   * - Trial
     - Routed setup WNS
     - Band nets
     - M6 in the bands
     - M7 over the tiles
     - Class nets in a band
     - Result
   * - B
     - -8.4 ps
     - 1,158
     - 25,870 um
     - 12,927 um
     - none
     - PASS
   * - D
     - +2.5 ps
     - 1,091
     - 24,105 um
     - 12,230 um
     - 38 (22 clock, 6 stall, 6 ``conflict_out``, 4 reset)
     - FAIL

Every band net reaches the band on M7 over the tiles, so both lists hold
the same nets. The most band wire on one net is 67 um, over two tiles, and
the most M7 over the tiles 43 um, up from the strip and back. In trial D
the router put 22 clock nets (``clknet_leaf_23_clk`` with 69 um), six nets
of the stall broadcast (``net11242`` with 40 um), six of ``conflict_out``
and four of the reset tree in the band::

   FAIL band_nets: clock tree net clknet_leaf_23_clk has 69.09 um in the band of g_tile\[2\] g_tile\[3\]
   FAIL band_nets: stall broadcast net net11242 has 40.23 um in the band of g_tile\[6\] g_tile\[7\]
   FAIL band_nets: 38 nets of the clock, stall, conflict_out and reset classes in a band; 1091 nets with 24104.6 um of M6 in the bands; 1091 nets with 12229.7 um of M7 over the tiles (38 of them of the four classes)

Trial B keeps the four classes out. Its band flat timing is in the run
record *Flat timing across the row*.

Release 1.3
-----------

The routed row of release 1.3 (run 26 of *Row floorplan beside the tiles'
band*: 29-row strip, band of 24.3 um, the four classes on M2 to M5, release
build of commit ecb1750) passes::

   PASS band_nets: no clock, stall, conflict_out or reset net in a band; 1306 nets with 25613.9 um of M6 in the bands; 1306 nets with 13903.6 um of M7 over the tiles (0 of them of the four classes)

The classes it traced: 520 clock nets, 17 of the stall broadcast from
``u_stall.stall``, 21 of ``conflict_out`` and 27 of the row reset to the
tiles from ``u_reset.row_rst_n``. The flow keeps more nets out than the
report judges: every net that those sources drive through buffers and
inverters, the reset's branches to the row's own slices included.

Bad input
---------

A copy of the routed DEF with 25 um of M6 added in tile 0's band to
``net17264``, the stall branch to that tile, fails::

   $ make row-band-report CHECK_TILE_LEF=<band LEF> BAND_DEF=build/checks/bad/final_stall_band.def
       24.99  stall     g_tile\[0\]              net17264
   FAIL band_nets: stall broadcast net net17264 has 24.99 um in the band of g_tile\[0\]
   FAIL band_nets: 1 nets of the clock, stall, conflict_out and reset classes in a band; 1 nets with 25.0 um of M6 in the bands; 0 nets with 0.0 um of M7 over the tiles (0 of them of the four classes)
   make: *** [scripts/checks.mk:170: row-band-report] Error 1

The placed DEF, which holds no routing, fails too::

   $ make row-band-report CHECK_TILE_LEF=<band LEF> BAND_DEF=build/mcol_row/4_place.def
   FAIL band_nets: no routed wires on M6 or M7; the DEF holds no routing

Not checked
-----------

Vias are not counted,
so a class net that only lands a via in the band passes. The clock class
takes every net with a clock pin, the AXI clock's included, and so is
wider than the ``clk`` tree alone. A trace stops at any cell with more than
one input, so a stall or reset path through a gate on its way to the tiles
counts only up to that gate. M7 wires of the four classes over the tiles
are listed and not judged, although the same extraction limit applies to
them.
