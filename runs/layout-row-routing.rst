Row clock tree, routing and GDS
===============================

The row was taken from placement through the clock tree, routing, fill and
the GDS merge, on the abstract and timing models of the routed tile (run 3 of
the tile routing record). The row netlist has 14 scan chains. The RTL of the
row changed between runs, so each figure below names the netlist it comes
from by its scan flop count.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cell area (um2)
   * - 1, clk_axi on a tree of its own
     - clock tree
     - -7.1
     - -18.8
     - -212.3
     - 0
     -
     - 3,682.9
   * - 2, one tree, constraints as committed
     - clock tree
     - -6.3
     - -10.7
     - -294.9
     - 0
     -
     - 3,659.6
   * - 3, one tree, clk stopped at the AXI gate's loads
     - detailed route, stopped with no access to 2,835 macro pins
     - +22.3 at global route
     - 0
     - +11.1
     - 0
     - not routed
     - 4,032.8
   * - 4, tiles on the M5 track pitch, SRAM on its side
     - detailed route, stopped with no access to 139 SRAM pins
     - 
     - 
     - 
     - 0
     - not routed
     - 
   * - 5, SRAM upright in a west column
     - final
     - +20.5
     - 0
     - +10.6
     - 0
     - 0
     - 4,264.3
   * - 6, clock repeaters at most 60 um apart, SRAM clock buffered
     - final
     - +2.7
     - 0
     - +5.4
     - 0
     - 0
     - 4,144.8
   * - 7, as 6 with the constraints as committed
     - final
     - -112.9
     - -5,520.9
     - -111.4
     - 0
     - 0
     - 4,819.6
   * - 8, committed constraints with the stop on the gate's loads
     - final, and row views
     - +5.2
     - 0
     - +10.2
     - 0
     - 0
     - 4,223.1
   * - 9, SRAM clock on an ungated leaf
     - final
     - +3.1
     - 0
     - +10.7
     - 0
     - 0
     - 4,251.4
   * - 10, scan enable tree kept from the clock tree stage on
     - final
     - +3.0
     - 0
     - +7.0
     - 0
     - 0
     - 4,189.0

Runs 1 to 5 used the netlist with 4,719 scan flops, runs 6 to 8 the one
with 5,247. Runs 3 to 6 read the functional constraints with the change
described below, which the committed constraints took after run 7. Run 8
is the hand-off, built by ``make layout`` from the committed files. A
rebuild of run 7 that was under way when the constraints changed read the
new ones only in its final session and reported -426.2 ps there; it is
not counted.

The AXI clock's latency
-----------------------

The functional constraints stop ``clk`` at the AXI clock gate's output with
``set_sense -stop_propagation`` on ``u_axi_clock_gate.u_icg/GCLK``. The
timer then gives ``clk_axi`` no source latency: it starts at 0 ps on the
gate's output, in the router's timer and in OpenROAD alike, while ``clk``
reaches the gate's input at 267 to 307 ps. In run 1 the builder gave
``clk_axi`` a tree of its own from that zero, and the crossings into the
sequencer read 212 ps of hold violation::

   0.0    0.0   clock clk_axi (rise edge)
   177.9  177.9 clock network delay (propagated)
   254.6        u_sequencer.bus_data[56]$_DFFE_PP_/SI
   455.5  455.5 clock network delay (propagated), clk at the capture
   slack -212.3

The tree is therefore built on the port clocks alone, with the AXI gate as a
branch of ``clk``, so that the AXI registers are balanced against the rest
of the row in the layout. With the committed constraints the timer still
reads them 300 ps early (run 2). Stopping ``clk`` on the loads of the gate's
output net instead of on the output pin keeps the AXI registers off ``clk``
and lets the timer carry the source latency through the gate::

   set_sense -type clock -stop_propagation -clocks [get_clocks clk] \
       [get_pins -of_objects [get_nets -of_objects [get_pins u_axi_clock_gate.u_icg/GCLK]] -filter "direction == input"]

With that line the gate's output reads 289 to 334 ps and the AXI registers
382 to 445 ps, against 385 to 449 ps for the sequencer's. On the same
netlist, run 6 needs 4,864 hold buffers and closes, while run 7, with the
old line, takes 12,169 hold buffers, 675 um2 more cell area, and still
misses setup and hold by 112 ps on the AXI window into the sequencer. The
functional constraints of the row now stop ``clk`` on the gate's loads, and
run 8 closes with 5,518 hold buffers.

Macro pin access
----------------

The first detailed route stopped before routing, with no access point on
2,835 macro pins. The tiles stood at a pitch of 66.744 um from x = 0.54 um,
off the 48 nm M5 track pitch on which the tile's pins lie, so the floorplan
now starts the tiles on whole track pitches (0.576 um and 66.720 um). The
SRAM, turned to R270 so that its pins faced north, still had 139 pins
without access. Its pins are 24 nm squares of M4 on the edge of an M4
obstruction over the whole macro, and on a north edge the router can
neither leave them along M4 nor drop a via on them. No orientation on its
side gives access, and upright the SRAM is 42 um tall against a 20 um strip.
It therefore stands upright (MY) at the foot of a 24.7 um column at the
west end, pins facing east into the column's rows, with the AXI pins on the
west edge above it. Its supply pins run east and west and meet the M5
straps. The outline grows from 530.982 to 555.714 um, 3.73:1.

This departs from the plan, which puts the SRAM on its side in the strip
with its pins facing north. The strip keeps its 19.98 um.

Clock tree
----------

The row's tree runs from the north-centre port down the centre channel,
which has no rows, into the strip band, and from there to the eight tile
clock pins and the strip's registers. The builder balances the tiles by
the clock tree delay of their timing model. In run 5 single BUFx24 cells
drove leaves up to 200 um apart along the strip band, and four leaf inputs
reached 68.1 ps of slew at the slow corner. Run 6 limits the distance between
clock cells to 60 um, which the builder keeps except on the channel trunk
(126 um), and gives the SRAM's clock pin, hung on the nearest ``clk`` leaf,
a buffer of its own. Figures from ``make row-clock-check`` at the slow
corner, without derates; the tiles' registers count as the tile pin's
arrival plus the model's delay at that pin's slew:

.. list-table::
   :header-rows: 1

   * - Figure (slow corner)
     - Run 6
     - Run 7
     - Run 8
     - Limit
   * - insertion, port to latest register
     - 453.3 ps
     - 470.6 ps
     - 490.5 ps
     - 595 ps
   * - skew across the row, tiles' registers included
     - 54.9 ps
     - 65.0 ps
     - 59.3 ps
     - 100 ps
   * - skew of the AXI registers
     - 30.0 ps
     - 24.6 ps
     - 34.7 ps
     -
   * - AXI clock insertion as the timer reads it
     - 450.3 ps
     - 146.4 ps
     - 488.7 ps
     - 595 ps
   * - largest clock slew
     - 58.5 ps
     - 45.5 ps
     - 49.6 ps
     - 60 ps

The AXI insertion of run 7 leaves out about 300 ps ahead of the gate, for the
reason above, so that run's clock check passed on a figure that was not the
layout's. The tree is built on the port clocks alone, so it is built the same way
under either line; runs 7 and 8 differ by the repairs that follow, which
also move a few clock cells.

Not checked
-----------

DRC and LVS of the merged GDS, IR drop with the new outline's bumps, and the
sign-off timing were not run on these layouts here. The SRAM ships no GDS,
so it stays an abstract in the merged GDS. The strip and column reach 29.1%
utilization against 54% (design review finding R5).

The SRAM's clock pin on a gated leaf
------------------------------------

In run 8 the SRAM's clock pin went back onto the leaf of the nearest
``clk`` register, ``g_tile[0].u_stream_slice``, which is behind that
slice's clock gate. The SRAM then saw edges only while the slice was busy,
descriptor reads returned stale words, and the row testbench failed on every
netlist from the clock tree on (``col_load_valid[2] high with no load
outstanding``), while the placed netlist ran clean. The clock tree stage
now traces a candidate leaf back to the clock port and takes it only if the
path holds buffers and inverters alone. Run 9 hangs the pin on
``clknet_leaf_27_clk`` with ``g_tile[0].u_ctx_slice.running[0]``, an
ungated register, and closes with +3.1 ps of setup and +10.7 ps of hold.
The first sign-off run of the row judged run 9.

The scan enable tree
--------------------

That run found 39 pins of the row logic's scan enable tree at 344.5 ps
against the library's 320 ps at the slow corner. In the placed row
``rebuffer35`` is a BUFx8 that drives 38 enable pins; in run 9's final
layout it is a BUFx2. Case analysis holds the enable in both modes, so the
repairs after placement saw no transition on the tree and took its
buffers for area. A first try priced every net exactly in the routed repair,
which changed nothing, because the timer still saw a constant net. Run 10
marks the tree's 236 cells to be kept from the clock tree stage on, and the
buffer stays a BUFx8. Run 10 is the hand-off layout.
