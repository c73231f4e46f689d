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
the network on chip, the bits of tile *k* below tile *k*. The AXI4-Lite port
leaves on the west edge between y = 43.6 and 145.2 um, above the descriptor
SRAM, which stands upright at the foot of a 24.7 um column at the west end.

The routed outline is 555.714 x 149.040 um, 3.73:1 (run record *Row clock
tree, routing and GDS*, run 8). The tiles start at x = 25.296 um on a pitch of
66.720 um, both on the 48 nm M5 track pitch, with channels of 4.026 um, and
the strip under them is 19.98 um tall. The requirement's aspect of about 4:1
is not reached, because the tile's 1:2 outline at 58% sets the row's height,
and 4:1 would need channels at their 10 um limit with nothing in them. The
derivation is in the *Specification*, section Outlines.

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
same insertion as the compute columns. The row allows at most 595 ps from its
clock port to any flop at SS, and its port budgets count from the mean
arrival at its registers. Skew across the row is 100 ps at most. The routed
row reaches its latest register at 490.5 ps with 59.3 ps of skew at SS,
without derates (run record *Clock check on the final layouts*). One tree
serves ``clk`` and ``clk_scan``, and the AXI clock gate is a branch of it.

The row's functional constraints stop ``clk`` at the loads of the AXI gate's
output, not on the gate's output pin, so that ``clk_axi`` keeps its source
latency through the gate. Chip-level timing that reads the row's netlist
and constraints must keep that stop as it is.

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

Estimates and open items
------------------------

The following figures are still estimates:

* the row tree's share of the insertion up to the tile pins (about 230 ps),
  which the clock check does not report apart from the whole 490.5 ps;
* the SRAM's power (4 mW when read every cycle);
* full-load, idle and partial-load power, which rest on the row's placement
  parasitics (run record *Idle and partial-load power ratios*), and with them
  the IR drop.

The hand-off layout of the row has these open items:

* the descriptor SRAM's clock pin hangs on a leaf behind the clock gate of
  tile 0's stream slice, so the SRAM is clocked only while that slice is
  enabled (*Specification*, section Clock trees), the fault under which the
  testbench failed on an earlier routed row;
* the latest recorded flat timing across the routed row misses setup at the slow corner by
  16.2 ps in the sequencer and hold by up to 11.5 ps on scan paths of the row
  logic (run record *Flat timing across the row*);
* DRC and LVS of the merged GDS, static IR drop on the routed outline and the
  sign-off timing have no recorded result, and the SRAM ships no GDS, so it
  stays an abstract in the merged layout.
