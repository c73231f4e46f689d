Integration
===========

The memory row is delivered as a hardened block, ``mcol_row``, for each of the
chip's four arrays. It contains eight copies of the hardened tile
``mcol_tile``, which the chip never instantiates directly. These notes cover
what the chip must provide around the row. Ports and registers are given in
the *Interface* document, and sizes and budgets in the *Specification*.

Hand-off views
--------------

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - View
     - Contents
   * - GDS
     - Layout of ``mcol_row`` with the eight tiles and the SRAM merged, and
       of ``mcol_tile`` alone
   * - LEF
     - Abstract of each level: outline, pins, routing obstructions on M1 to
       M7 (row) or M1 to M6 (tile), and the supply straps as pins
   * - Liberty
     - Timing model of each level, one file for each corner, each written
       with that corner alone loaded
   * - Netlist
     - Verilog netlist of each level after routing, scan chains stitched
   * - SPEF
     - Extracted parasitics of each level, one file for each corner
   * - SDC
     - Constraints of each level for ``func`` and ``shift``

The tile's views are needed only for a flat timing run across the row. The
chip times the row through the row's own Liberty.

Placement
---------

The row is placed directly under the compute columns of its array, with its
north edge abutting them. The lanes of tile *k* sit on the north edge above
tile *k*, in front of compute column *k*, and ``clk``, ``rst_n``,
``clk_axi_en`` and ``stall_out`` are at the north centre, where the array
spine enters. The fill and drain streams leave on the south edge towards
the network on chip, the bits of tile *k* below tile *k*, and the AXI4-Lite
port leaves on the west edge. The outline at the first placement is
530.982 x 149.040 um, about 3.6:1, and is fixed once the layouts are routed.

The row uses signal layers up to M7, and M8 and M9 carry its power grid.

Lanes and stall
---------------

The compute columns abut the row, so the lanes have 377 ps outside the row in
each direction. ``stall_out`` comes from the row's stall register with 472 ps
outside the row. The array must hold all its registers at the end of every
cycle in which ``stall_out`` is high, in the same cycle as the tiles, and
keep offering the same store beat, because the row ignores the store lanes
in stalled cycles.

Clock and reset
---------------

``clk`` must be driven from the array spine at the north centre, with the
same insertion as the compute columns: the row allows at most 595 ps from its
clock port to any flop at SS, and its port budgets count from the mean
arrival at its registers. Skew across the row is 100 ps at most.

``rst_n`` is active low and synchronous to ``clk``, with no synchronizer in
the row. The chip's reset controller must hold it low for at least 16
``clk`` cycles while ``clk_axi_en`` toggles, and must release it on a ``clk``
edge like any other input (472 ps budget). The row registers the reset twice,
so its ports accept transfers from the third cycle after ``rst_n`` rises.

AXI clock enable
----------------

``clk_axi_en`` must come from the chip's clock controller, from the same
divider that clocks the AXI master. It is high in every second ``clk``
cycle, and the ``clk`` edge at the end of a cycle in which it is high is a
rising edge of the row's ``clk_axi`` and of the master's clock. The enable
must keep toggling during reset, because the AXI logic is reset only on
those edges. The AXI ports are timed against ``clk_axi`` with 1,040 ps
outside the row in each direction, and ``clk_axi_en`` against ``clk`` with
472 ps.

Power
-----

The row has one supply, VDD, and one ground, VSS. It expects bumps on a
50 um array over its whole area, VDD and VSS alternating, each landing on
the row's M9 straps. The row's IR drop budget is 1.9% of the supply at full
load, which assumes those bump sources, and the tile's 0.5% comes on top of
it. The chip's own drop from package to bump is outside both.

Scan
----

The row has 206 scan chains of at most 400 flip-flops, 24 in each tile and
14 in the row logic, with one ``scan_en``. In ``shift`` the chip holds
``scan_en`` high and drives ``clk`` at 10 ns. Chains may invert, because the
ASAP7 scan flip-flops have only an inverted output.

Estimates
---------

The following figures are estimates until the layouts are measured:

* the outlines of the tile (62.694 x 124.740 um) and the row
  (530.982 x 149.040 um), taken from the first placements, before clock
  tree and routing;
* the cell counts (20,316 per tile and 16,753 for the row logic, at
  synthesis);
* the row tree's insertion delay (about 230 ps to the tile pins);
* the SRAM's power (4 mW when read every cycle);
* full-load, idle and partial-load power, and with them the IR drop.
