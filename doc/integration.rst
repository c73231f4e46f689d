Integration
===========

The memory row ``mcol_row`` is delivered as a hardened block, one for each
of the chip's four arrays. It contains eight copies of the hardened tile
``mcol_tile`` and one 256 x 64 descriptor SRAM (``fakeram_256x64``). The
chip instantiates the row alone. Ports and registers are specified in the
*Interface* document, and sizes and budgets in the *Specification*.

These notes describe the layout of release 1.3, in which each tile leaves M6
open in a band along its south edge and the strip under the tiles is 29
placement rows (run record *Row floorplan beside the tiles' band*, run 26).
Both levels give SIGNOFF PASS in the release build (run record *Release
1.3*). The section *Release 1.3* below lists what changes for the chip
against release 1.2. Figures in the sections on pins, clocks, port budgets
and power that name no release 1.3 run are those of release 1.1's layout,
which the sections say where they differ.

Outline and placement
---------------------

The row is 540.702 x 136.890 um (74,017 um2). It is placed directly under
the compute columns of its array, with its north edge abutting them, and the
network on chip is reached from its south edge. The eight tiles stand in one
row along the north edge at y = 8.370 um. Tiles 0 to 3 start at x = 0.576,
65.280, 129.984 and 194.688 um, and tiles 4 to 7 at x = 283.296, 348.000,
412.704 and 477.408 um. Each tile is 62.694 um wide, on a pitch of 64.704 um
with channels of 2.010 um, and a gap of 25.914 um separates tile 3 from
tile 4. Tile *k* and its lanes sit under compute column *k*, so the columns
above must follow the same pitch and gap.

The SRAM stands upright at the head of the gap (x = 258.382 um,
y = 91.152 um), under a port band of 3.24 um above the tiles. The row logic
fills the gap below it and a strip of 7.83 um along the south edge.

The abstract obstructs every layer from M1 to M9 over the whole outline.
The chip routes no signal across the row, and reaches its power grid only
through the M9 pins.

Pins
----

The pins were read from the row's final DEF by ``handoff/pins.py``, which
``make handoff`` runs into ``build/handoff/mcol_row/pins.rst``. Positions
are pin centres along the edge, in um from the south-west corner.

.. list-table::
   :header-rows: 1
   :widths: 10 26 12 8 10 34

   * - Edge
     - Port
     - Dir
     - Pins
     - Layer
     - Position (um)
   * - North
     - ``col_store_valid``
     - in
     - 32
     - M5
     - 12.444 to 528.252
   * - North
     - ``col_store_data``
     - in
     - 512
     - M5
     - 12.540 to 528.156
   * - North
     - ``col_load_valid``
     - out
     - 32
     - M5
     - 14.076 to 526.620
   * - North
     - ``col_load_data``
     - out
     - 512
     - M5
     - 14.172 to 526.524
   * - North
     - ``rst_n``
     - in
     - 1
     - M5
     - 270.060
   * - North
     - ``clk``
     - in
     - 1
     - M5
     - 270.252
   * - North
     - ``stall_out``
     - out
     - 1
     - M5
     - 270.444
   * - North
     - ``clk_axi_en``
     - in
     - 1
     - M5
     - 270.636
   * - South
     - ``drain_data``
     - out
     - 128
     - M5
     - 35.580 to 517.692
   * - South
     - ``fill_data``
     - in
     - 128
     - M5
     - 40.188 to 513.852
   * - South
     - ``scan_in``
     - in
     - 206
     - M5
     - 50.460 to 531.900
   * - South
     - ``scan_out``
     - out
     - 206
     - M5
     - 50.556 to 531.804
   * - South
     - ``drain_valid``, ``drain_ready``, ``scan_en``, ``fill_ready``,
       ``fill_valid``
     - in, out
     - 5
     - M5
     - 265.596 to 267.324
   * - West
     - ``axi_*``
     - in, out
     - 98
     - M4, M6
     - 1.104 to 12.636

The north edge carries 1,092 pins, the south edge 673 and the west edge 98,
1,863 signal pins in all. The clock, reset, enable and stall pins stand at
the north centre over the gap, and the AXI pins on the west edge beside the
strip. The lanes of tile *k* (lane *n* = 4 *k* + *g*), and its stream bits
(``16k+15:16k``) and scan bits (``24k+23:24k``) on the south edge, lie
within the span of that tile, under the tile's own pins for them: a script
kept outside the repository read the 1,728 pins from the final DEF and found
none outside. The row's own scan bits 205:192 and the stream handshakes lie
at the south centre. Note that ``clk`` is declared in the abstract as a
signal pin, so the chip's clock tree must be told of it by its constraints.

Clocks
------

The figures of this section are release 1.4's built tree; release 1.5's
distribution and its figures are in the section Release 1.5 below.

``clk`` enters at the north centre (x = 270.252 um, M5) and must be driven
from the array spine with the same insertion as the compute columns. The
row's tree runs down the gap and then east and west along the strip to the
eight tile clock pins and the strip's registers. The row allows at most
595 ps from its clock port to any flip-flop at the slow corner, and 100 ps of
skew. ``make clock-check`` gives 504.2 ps to the latest register (in tile 4)
and 82.1 ps of skew at the slow corner, in ``func`` and ``shift`` alike,
counting a tile's registers as the arrival at its clock pin plus the clock
tree delay of the tile's model, which is 216.5 ps to its latest register at
the slow corner.

The arrivals at the tile clock pins, from the clock port and without
derates, were read on the same layout and constraints in a session of the
router kept outside the repository. Its arrival at the AXI clock gate is the
clock check's to 0.1 ps.

.. list-table:: Clock arrival at the tile pins, early to late (ps)
   :header-rows: 1

   * - Tile
     - Slow
     - Typical
     - Fast
   * - 0
     - 264.9 to 274.3
     - 206.1 to 213.7
     - 173.3 to 179.7
   * - 1
     - 264.9 to 274.1
     - 206.0 to 213.6
     - 173.2 to 179.5
   * - 2
     - 287.8 to 296.9
     - 216.0 to 223.1
     - 176.1 to 181.8
   * - 3
     - 287.3 to 296.2
     - 213.7 to 220.4
     - 172.8 to 178.2
   * - 4
     - 292.4 to 302.2
     - 221.5 to 229.2
     - 181.7 to 188.1
   * - 5
     - 290.5 to 299.2
     - 218.8 to 225.4
     - 178.3 to 183.8
   * - 6
     - 255.7 to 264.7
     - 197.8 to 205.0
     - 165.4 to 171.5
   * - 7
     - 256.2 to 265.3
     - 198.3 to 205.5
     - 165.9 to 172.1
   * - AXI clock gate
     - 257.0 to 265.5
     - 188.1 to 194.3
     - 149.5 to 154.4

The tiles next to the gap (2 to 5) are clocked up to 37.5 ps later than the
outer ones at the slow corner. The clock check's skew includes this spread.
The AXI clock gate is clocked at 257.0 to 265.5 ps, above the floor of 190 ps
that its enable needs, and the path from ``clk_axi_en`` to its enable keeps
+68.4 ps of setup slack.

Port budgets count from the mean clock arrival at the row's registers. The
hand-off SDC of each corner names the register nearest that mean and holds
its early and late arrival, with the 5% derates applied. The functional
files give the following.

.. list-table::
   :header-rows: 1
   :widths: 16 12 12 12 48

   * - Corner
     - Mean
     - Early
     - Late
     - Register
   * - Slow
     - 459.3 ps
     - 426.5 ps
     - 492.1 ps
     - ``g_tile[4].u_stream_slice.drain_address[5]``
   * - Typical
     - 353.1 ps
     - 327.8 ps
     - 378.3 ps
     - ``g_tile[4].u_stream_slice.drain_address[11]``
   * - Fast
     - 293.4 ps
     - 272.5 ps
     - 314.4 ps
     - ``u_sequencer.bus_data[38]``

The AXI registers on ``clk_axi`` have their own mean, 26.7 ps later than
these at the slow corner (486.0 ps, with 449.9 ps early and 522.1 ps late
at ``u_axi.gen_ptr[125]``), 4.1 ps later at the typical corner and 7.7 ps
earlier at the fast corner.

``clk_axi`` is ``clk`` through the row's AXI clock gate, whose enable is the
input ``clk_axi_en``. The chip's clock controller must drive ``clk_axi_en``
from the divider that clocks the AXI master, high in every second ``clk``
cycle. When it is high in cycle *t*, the rising edge of ``clk`` at the end of
*t* is a rising edge of ``clk_axi`` and of the master's clock. The enable must
keep toggling during reset, because the AXI registers are reset only on those
edges.

In scan shift the chip holds ``scan_en`` high and drives ``clk`` at 10 ns
(``clk_scan``). Every clock gate of the row is then open through its test
enable. The row has 206 chains of at most 400 flip-flops (the row logic's
14 chains hold 5,247 flip-flops, at most 375 each, in the scan stitching
log of this layout): bits
``24k+23:24k`` of ``scan_in`` and ``scan_out`` belong to tile *k* and bits
205:192 to the row logic. Chains may invert, because the ASAP7 scan
flip-flops have only an inverted output.

Reset
-----

.. list-table::
   :header-rows: 1
   :widths: 14 26 30 30

   * - Reset
     - Minimum length
     - Clears
     - Does not clear
   * - ``rst_n``, active low, synchronous to ``clk``
     - 16 cycles of ``clk`` with ``clk_axi_en`` toggling, which gives the
       AXI registers eight ``clk_axi`` edges
     - Every control register of the row and the tiles, every register in
       the map and every bank word
     - Descriptors, addresses, queue entries, read registers, return slots
       and the descriptor SRAM

There is one reset for both clocks, with no synchronizer in the row, so the
chip must assert and release it on ``clk`` like any other input. The row
registers it twice. From two cycles after ``rst_n`` falls until two cycles
after it rises, no port accepts a transfer, and the ports accept transfers
from the third cycle after ``rst_n`` rises.

Port budgets
------------

The specification's budgets below are the delays outside the row, counted
from the mean clock arrival at the row's registers. Minimum delays are 0.
Every input is driven by ``BUFx4_ASAP7_75t_R``, and outputs carry 4 fF on
the lanes and 8 fF elsewhere. The last column gives the maximum delays of
the slow ``func`` hand-off SDC, in which the late arrival is added to the
input budgets and taken from the output budgets.

.. list-table::
   :header-rows: 1
   :widths: 30 14 10 22 24

   * - Ports
     - ``func``
     - ``shift``
     - Clock
     - Slow SDC, in / out
   * - ``col_*`` in and out
     - 377 ps
     - 3 ns
     - ``clk``
     - 869.1 / -115.1 ps
   * - ``stall_out``
     - 472 ps
     - 3 ns
     - ``clk``
     - -20.1 ps
   * - ``fill_*``, ``drain_*`` in and out
     - 472 ps
     - 3 ns
     - ``clk``
     - 964.1 / -20.1 ps
   * - ``axi_*`` in and out
     - 1,040 ps
     - 3 ns
     - ``clk_axi`` (``clk_scan`` in ``shift``)
     - 1,562.1 / 517.9 ps
   * - ``rst_n``, ``clk_axi_en``, ``scan_*``
     - 472 ps
     - 3 ns
     - ``clk``
     - 964.1 / -20.1 ps

The array must hold all its registers at the end of every cycle in which
``stall_out`` is high, and keep offering the same store beat, because the
row ignores the store lanes in stalled cycles.

Power
-----

The row has one supply, VDD, and one ground, VSS. Its pins are M9 straps
2.0 um wide on a 6.25 um pitch, VDD and VSS alternating, which run north to
south over the full height of the row. M8 straps of the same width and pitch
run east to west under them and are not pins. Under them, M7 straps 0.544 um
wide on a 5.44 um pitch run north to south over the whole row, tiles
included, and feed each tile through its M6 strap pins. The strip, the gap
and the port band have M5 and M6 straps of their own.

.. list-table::
   :header-rows: 1
   :widths: 12 12 12 20 44

   * - Net
     - Layer
     - Straps
     - Width, pitch
     - Centres (um)
   * - VDD
     - M9
     - 86
     - 2.0 um, 6.25 um
     - 5.665 to 536.915
   * - VSS
     - M9
     - 86
     - 2.0 um, 6.25 um
     - 2.540 to 533.790

The chip places VDD and VSS bumps on a 50 um array over the whole row,
alternating, each landing on the row's M9 straps of its own net. The row's
drop figures assume each bump as a 16 um square pad on M9, with the array
starting 25 um from the south-west corner: 33 bumps at x = 25 to 525 um and
y = 25, 75 and 125 um, VDD where the column and row numbers add to an even
number (17 bumps, 153 points on its straps) and VSS elsewhere (16 bumps, 96
points). The points are written by the layout's power grid stage into
``build/mcol_row/bumps.toml`` and are the same as the sign-off
configuration's.

Static IR drop must stay within 3% per rail at 1.25 times full-load power,
which is 2.4% at full load. The tile's drop adds to the row's, and the budget
is shared as 0.5% for the tile and 1.9% for the row. The chip's own drop from
the package to the bumps is outside both.

.. list-table::
   :header-rows: 1
   :widths: 28 12 20 20

   * - Level
     - Share
     - VDD
     - VSS
   * - ``mcol_tile``, full load
     - 0.5%
     - 0.35% (2.43 mV)
     - 0.36% (2.50 mV)
   * - ``mcol_row``, full load
     - 1.9%
     - 0.52% (3.64 mV)
     - 0.53% (3.68 mV)
   * - Sum at full load
     - 2.4%
     - 0.87%
     - 0.89%
   * - Sum at 1.25 times full load
     - 3%
     - 1.08%
     - 1.11%

The figures are from ``make power`` at commit 50de163, with the full-load
workload's activity, and add the row's drop to that of its busiest tile,
solved alone from the points where the row's M7 straps feed it. The row's
worst node on VDD is the SRAM's supply pin, and on VSS a clock buffer in the
strip under tile 2. Every drop figure rests on the SRAM's power of 4 mW when
read every cycle, which is an estimate. ``make power`` holds each level's
drop at full load to its share on both rails, and ``make signoff`` fails
when it does not. The drop map of the row is ``doc/images/mcol_row_ir.png``,
which ``make power`` draws.

Views
-----

``make handoff`` writes the views of both levels into
``build/handoff/<level>/`` from the final layouts, and reads each set back
(run record *Hand-off views*). Only the row's views are needed by the chip.
The tile's are for timing across the row's hierarchy. The tile's GDS is the
file that release 1.0's sign-off judged (the same SHA-256). The row's GDS is
judged by the sign-off command's DRC and LVS in each release build. ASAP7
has no LVS deck, so the sign-off's LVS traces the metal to the cells' pins
without extracting devices, and takes the tiles and the SRAM by their pins.

.. list-table::
   :header-rows: 1
   :widths: 30 18 52

   * - File
     - Corner, mode
     - Contents and use
   * - ``<level>.gds``
     - all
     - Layout. The row's contains the tiles' layout, but the SRAM is an
       empty cell, because the memory ships as an abstract only.
   * - ``<level>.lef``
     - all
     - Abstract: outline, pins, supply straps as pins, every layer
       obstructed
   * - ``<level>_slow.lib``, ``_fast.lib``, ``_typical.lib``
     - one each, ``func``
     - Timing model, written with that corner alone loaded, from the
       functional constraints without driving cells, on the routed tree
       and extracted wires (the row's from its netlist with the tiles'
       netlists, on the row extracted with the tiles' metal in place).
       Setup at slow, hold at slow and fast, and the typical model for
       estimates. See *Timing models* for how close each is.
   * - ``<level>.v``
     - all
     - Routed netlist without physical-only cells or supplies, for timing
       and simulation
   * - ``<level>_physical.v``
     - all
     - Routed netlist with fill and tap cells and the VDD and VSS
       connections, for LVS and power
   * - ``<level>.spef``
     - all
     - Extracted parasitics of the level's own nets. ASAP7 has one set of
       extraction rules, so one file serves every corner.
   * - ``<level>_<mode>_<corner>.sdc``
     - each mode and corner
     - Constraints of ``func`` and ``shift`` that stand alone

The SDC files are written by ``handoff/write_sdc.tcl`` from the project's
constraints, which take their port delays from the mean clock arrival
through the sign-off command's helper. Each file names the register it took
as the mean and holds its arrival at that corner in the port delays: the
late arrival in ``-max`` and the early one in ``-min``, added to input delays
and taken from output delays. The AXI ports' delays are marked
``-source_latency_included``, because ``clk_axi`` is generated on the gate's
output and the timer would otherwise add its latency up to the gate a second
time. Read with the netlist and SPEF, these files give the same slack as the
project's own constraints to within 0.1 ps at every mode and corner of both
levels, the project's ``shift`` constraints being read with ``scan_en`` held
as below. The row's worst slack on them in ``func`` is +34.4 ps for setup at
the slow corner and +4.8 ps for hold at the fast corner, the latter on
``scan_in[106]`` into tile 4. The row's files
need the SRAM's Liberty and the tile's models to be loaded, since they
derate the SRAM by its library cell.

In the ``shift`` files ``scan_en`` is held at 1 on the select pins of the
scan flip-flops (``SE`` of every ``SDFH*`` cell), not on its port as in the
project's own ``shift`` constraints. The ICG cell's Liberty has three arcs
from ``CLK`` to ``GCLK``: one without a condition that passes both edges, and
two that pass the falling edge alone under the conditions ``ENA + !ENA*SE``
and ``!ENA*!SE``. OpenSTA takes the first as the default of the other two
and disables it once one of their conditions is true under case analysis.
With ``SE`` held at 1, only the falling edge reaches ``GCLK``, and every
register behind a gate has no clock. Held on the select pins instead, the
constant keeps every chain on its scan input and leaves the gates' test
enables to ``scan_en`` as an ordinary input at the shift port delays (3 ns),
so every register is clocked. The row's worst slack in ``shift`` is then
+5,905.1 ps for setup at the slow corner, the gating check from ``scan_en``
to a stream slice's drain clock gate, and +5.0 ps for hold at the fast
corner, with no endpoint unconstrained at either level. A chip that
reads these files needs nothing more. A chip that writes its own ``shift``
constraints for the row, and times them in OpenSTA or a timer that treats
the arcs alike, must hold neither ``scan_en`` on the port nor any gate's
``ENA`` at 1, and should hold the flip-flops' select pins as these files do.
Left free altogether, ``scan_en`` is timed into every select pin, where
release 1.0's row missed hold by 58.8 ps on a transition that shift never
makes. That treatment was not tried on this layout.

The timing model relates every port to ``clk``, since ``clk_axi`` is generated
inside the row. Chip timing on the model must therefore give AXI paths into
and out of the row two ``clk`` cycles, as a multicycle path of 2 for setup
and 1 for hold, counted from the ``clk`` edges that ``clk_axi_en`` selects.
The model is built in ``func``, so ``scan_en`` has no arc in it, and neither
have ``axi_awaddr[1:0]`` and ``axi_araddr[1:0]``, which the row ignores.
Shift timing at the chip needs the netlist and the ``shift`` SDC.

Timing models
-------------

Each model is written by the place-and-route tool's timing model writer in
a session with one corner loaded, from the level's functional constraints
without ``set_driving_cell``, so that the clock port's driver counts into
no arc. The tile's model comes from the routed tile and its own extraction.
The row's model comes from the row's routed netlist with every tile as its
own routed netlist, on the parasitics of the row extracted once more with
the eight tiles' routed metal in place (``flow/row_model.tcl``), so its arcs
hold the tiles' own paths and the coupling between the row's wires and the
tiles' metal.

Each model is held against flat timing on the same parasitics at every pin
where it has an arc or a check, setup and hold, in ``func`` and ``shift``,
at the slow and fast corners (``make check-tile-model``, ``make
check-row-model``, run record *Timing models against flat timing*). It may
be kinder than flat timing by 2 ps at most at any pin. Where the table
model cannot follow the layout, the model carries the measured difference
as added pessimism, applied by ``flow/model_guard.py`` when it is written:

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Model
     - Carried pessimism
     - Reason
   * - tile, slow and typical
     - every early clock-to-output arc 2.5 ps earlier
     - In the row the model read those arcs up to 2.1 ps late against the
       tile's netlist, because it times each arc into a lumped load
   * - row, slow and typical
     - hold checks of the AXI inputs 5.5 ps larger
     - The model lumps each input's wire into the pin's capacitance, on
       which the chip's driver is timed; the AXI wires from the west edge
       read up to 5.0 ps kinder
   * - row, fast
     - hold checks of the AXI inputs 3.0 ps larger
     - As above, up to 2.8 ps

The row's model is compared at the ports with every budget counted from its
clock's own edge and with ``clk_axi`` as ``clk`` with a multicycle of 2 for
setup and 1 for hold on the AXI ports, as the chip times it (see Views). The
closest figures of the release 1.4 build stand in section *Release 1.4*.

The row's own SPEF (``mcol_row.spef``) holds the row's nets with each tile as
its abstract, and the tile's SPEF the tile's nets with nothing over them, so
neither holds the capacitance between the row's M6 wires in the tiles' bands
and M7 wires over the tiles and the tiles' metal under them (327 fF on the
row's 1,301 such nets, and 1,280 fF on the 45,624 tile nets under the bands
in release 1.4). A chip that times the row flat from its netlists must
extract those wires with the tiles' routed metal in place, as ``make
flat-extraction`` does; the row's models already hold it. The row's abstract
obstructs every layer over the whole outline, so the chip routes nothing
across the row. The tile's
abstract leaves M6 open in a band of 24.3 um along the tile's south edge;
a level that places the tile and routes there, as the row does, must
extract those wires with the tile's M4 and M5 under them, and its M7 wires
over the tile with the tile's M6 straps and M5 under them, as the row's
flat extraction does (``make flat-extraction``). Sign-off has no crosstalk
analysis; the row's flat timing with every coupling counted twice for setup
and none for hold is recorded as a bound in *Release 1.4*.

Release 1.7
-----------

Release 1.7 keeps release 1.6's function, outline, pins, tile, power grid,
clock distribution and the row's placement and routing. Cells of the row
take other threshold flavours in place (the document *Functional ECOs*,
section Threshold flavours against coupling): 686 faster ones on paths that
the crosstalk estimate's coupling slows, 16 slower ones on the lanes' and a
few other inputs' hold paths. For the chip it differs from release 1.6 as
follows:

- Lane setup. The lanes' inputs keep less setup inside the row: sign-off
  reads +3.1 ps on ``col_store_valid[9]`` into tile 2 against the 377 ps
  input budget (release 1.6: +5.7 ps, on ``scan_in[205]``), flat timing with
  the tiles' metal +0.7 ps on ``col_store_valid[16]``. Their hold gains:
  sign-off's worst is +2.6 ps on ``col_store_valid[12]`` (release 1.6:
  +2.1 ps). The budgets are unchanged, and the row's views carry the new
  figures.
- Crosstalk margin. The project's estimate reads -62.6 ps of row setup at
  the slow corner, on a stream slice's fill address into tile 0's fill
  queue, and -19.7 ps of row hold at the fast corner on
  ``col_store_valid[13]`` into tile 3 (``shift``; -18.2 ps in ``func``),
  against release 1.6's -181.1 and -20.2 ps. The advice on the lanes' hold
  budget stands: the lanes' input delays count from the register nearest
  the strip's mean clock arrival, which moves with any change near the
  strip's clock nets.
- Power. The row's SLVT share rises from 6.7% to 7.9%; sign-off's power
  estimate reads 45.23 mW against 45.22 mW, and the idle and two-tile
  ratios and the static drop are release 1.6's.

Release 1.6
-----------

Release 1.6 keeps release 1.5's outline, pins, tile positions, power grid,
clock distribution and register map, and changes both levels' routed
databases by a functional ECO (the document *Functional ECOs*, section
Release 1.6): 16 cells in each tile and 32 in the row, no other cell moved.
For the chip it differs from release 1.5 as follows:

- Reset. The load lanes are low from two cycles after ``rst_n`` falls, as
  the *Interface* document gives it; release 1.5 left ``col_load_valid``
  high for one more cycle with generators running, and ``stall_out`` could
  be low in that cycle. The tile's ``fp_ready`` is low while the tile's
  reset register is asserted, which the row never relied on.
- START. A START that selects a running generator loads its first
  descriptor into that generator's shadow at once, full or not, and the
  other selected generators start within the load latency. Software that
  restarts running generators no longer waits for their active descriptors
  to end (*Interface*, Starting and chaining).
- Tile views. The tile's ``col_load_valid`` and ``fp_ready`` leave through
  one more gate: their clock-to-output at the slow corner is about 21 to
  24 ps later than release 1.5's inside the tile, and the row's timing
  includes it. The abstract is release 1.5's byte for byte; the timing
  views are written again from the changed tile.
- Row figures. The clock distribution and its arrivals are release 1.5's
  (pins 364.8 to 382.3 ps at the slow corner, 17.6 ps apart, insertion
  580.1 ps, skew 57.6 ps). The sign-off command reads the row's setup at +5.7 ps and hold
  at +2.1 ps (release 1.5: +5.7 and +2.9 ps), flat timing on the extraction
  with the tiles' metal +1.0 / +2.4 ps, the worst setup on a path through
  the START change inside the row (``first[26]`` to ``sram_address[1]``).
  The crosstalk estimate reads -181.1 ps of row setup and -20.2 ps of row
  hold (``col_store_valid[9]`` into tile 2, ``shift``), against release
  1.5's -180.6 and -19.8 ps; the advice on the lanes' hold budget stands.

Release 1.5
-----------

Release 1.5 keeps release 1.4's function, outline, pins and tile (its
layout, abstract, GDS and models are release 1.4's, byte for byte). The
row's clock tree is replaced by a pre-placed distribution and the row's
layout by a new one (run records *Row clock distribution*, layout run 31,
and *Release 1.5*). For the chip it differs from release 1.4 as follows:

- Clock pins. The eight tile clock pins are reached from ``clk`` through the
  same cells and wire, about 370 um from the port, and are held within
  20 ps of each other at the slow corner; the strip's registers and the
  SRAM are clocked within the tiles' flop arrivals, the pins' arrivals plus
  the tile model's clock latency, so the row's skew is the tiles' 80 ps and
  the pins' 20 ps at most. The chip's tree need not balance anything inside
  the row, only drive ``clk`` as before. The row's insertion rises, since
  every register now follows the tiles' flops: 580.0 ps against 595 ps at
  the slow corner (release 1.4: 512.8 ps), skew 57.6 ps (85.9 ps). The
  arrivals at the tile clock pins, from the clock port and without
  derates, each corner in a session of the router of its own on the
  release layout's extraction:

  .. list-table:: Clock arrival at the tile pins, early to late (ps)
     :header-rows: 1

     * - Tile
       - Slow
       - Typical
       - Fast
     * - 0
       - 367.3 to 380.7
       - 292.6 to 303.5
       - 248.6 to 258.0
     * - 1
       - 365.3 to 378.6
       - 290.8 to 301.6
       - 247.0 to 256.2
     * - 2
       - 366.3 to 379.6
       - 293.6 to 304.5
       - 250.8 to 260.3
     * - 3
       - 368.9 to 382.3
       - 294.8 to 305.7
       - 251.1 to 260.5
     * - 4
       - 368.7 to 381.9
       - 294.3 to 304.9
       - 250.2 to 259.4
     * - 5
       - 368.0 to 381.3
       - 293.7 to 304.4
       - 249.8 to 258.9
     * - 6
       - 367.0 to 379.9
       - 290.0 to 300.5
       - 244.6 to 253.6
     * - 7
       - 364.7 to 377.6
       - 287.7 to 298.2
       - 242.5 to 251.5
     * - AXI clock gate
       - 304.9 to 313.7
       - 231.2 to 237.7
       - 189.6 to 194.8

  The pins lie 17.6 ps apart at the slow corner (``make clock-check``),
  against release 1.4's 24.7 ps with the tiles by the gap 37.5 ps later than
  the outer ones. The AXI clock gate is clocked at 304.9 to 313.7 ps, above
  the floor of 190 ps that its enable needs, with 24.8 ps of setup slack on
  the enable. At the fast corner the pins spread over 242.5 to 260.5 ps,
  tiles 6 and 7 earliest.
- Port budgets. They still count from the registers' mean arrival, which
  now stands about 180 ps after the tile pins: the hand-off SDC names
  ``g_tile[3].u_stream_slice.drain_increment[1]`` at the slow corner, early
  512.9 ps and late 594.7 ps (mean 553.8 ps, against release 1.4's
  459.3 ps), ``u_stream.avail[8]`` at the typical corner (mean 426.3 ps) and
  ``u_sequencer.pointer[44]`` at the fast one (mean 354.4 ps); ``clk_axi``
  has its own at ``u_axi.gen_ptr[83]`` (mean 561.6 ps at the slow corner).
  The lane inputs into the tiles (``col_store_*``) are the tightest ports of
  the row: the sign-off command reads the row's setup at +5.7 ps and hold at
  +2.9 ps on the release layout, flat timing on the extraction with the
  tiles' metal +4.5 / +2.6 ps, and the row's views in ``func`` with the
  stand-alone SDC +7.5 ps of setup (``col_store_valid[20]`` into tile 5,
  slow) and +2.0 ps of hold (``col_store_valid[8]`` into tile 2, fast), with
  +118.8 ps of setup to the outputs.
- Crosstalk margin. Sign-off has no crosstalk analysis. The project's
  estimate (specification, *Crosstalk estimate*) fails on the release
  layout: the row's setup reads -180.6 ps at the slow corner on the
  descriptor bus inside the row (``bus_data[18]`` into tile 0's context
  slice), the row's hold -18.6 ps at the fast corner on the lanes'
  ``col_store_valid`` into tile 2 (``func``; -19.8 ps in ``shift``), the
  tile's own setup -8.6 ps on ``fp_rdata[3]`` and hold -2.8 ps on
  ``col_store_data[13]``. Release 1.4's layout read -143.3 ps of row setup
  and -25.1 ps of hold. A chip that needs crosstalk margin on the row's
  ports should keep the hold budget of the lanes' inputs above 20 ps at the
  fast corner and read the row's port figures as without crosstalk. The
  estimate assumes nothing about the wires outside the row.

Release 1.4
-----------

Release 1.4 delivers release 1.3's function, outline, pins, tile positions
and register map. For the chip it differs from release 1.3 as follows:

- The tile's layout, abstract and GDS are release 1.3's, byte for byte. Its
  slow and typical models carry 2.5 ps on every early clock-to-output arc
  (*Timing models*).
- The row's models are written from the row with the tiles' netlists on the
  parasitics of the row extracted with the tiles' metal in place, and their
  AXI inputs' hold checks carry 5.5 ps (slow, typical) and 3.0 ps (fast).
  Held against flat timing on those parasitics, the row's model is at most
  1.21 ps kinder at any port (``fill_data[61]``, setup, ``shift``, fast) and
  at most 6.69 ps harsher (``axi_wdata[10]``, hold, ``func``, slow); the
  tile's model at most 1.55 ps kinder at any tile pin (``rst_n`` of tile 6,
  setup, ``func``, slow) and 2.79 ps harsher (``ctx_wait[1]`` of tile 3).
- The row's own SPEF is still the row with the tiles as abstracts. Flat
  timing on the extraction with the tiles' metal reads the row's setup at
  +4.4 ps (a lane of tile 7 to ``col_load_data[504]``), 4.5 ps under flat
  timing on the levels' own parasitics. The chip routes nothing across the row, whose
  abstract obstructs every layer, so no chip wire lies over the row's metal.
- Timing at the ports, from the read-back of the row's views (``func``,
  stand-alone SDC), against release 1.3:

  .. list-table::
     :header-rows: 1
     :widths: 40 30 30

     * - ``func``, stand-alone SDC
       - Release 1.3
       - Release 1.4
     * - Setup, slow corner
       - +11.8 ps
       - +10.2 ps
     * - Hold, fast corner
       - +15.3 ps
       - +9.1 ps (``scan_in[134]`` into tile 5's chain)
     * - Setup from inputs, slow corner
       - +11.8 ps
       - +13.4 ps (``col_store_valid[19]`` to tile 4)
     * - Setup to outputs, slow corner
       - +66.7 ps
       - +59.2 ps

  These read the row's own netlist and SPEF with the tiles' models, as
  sign-off does. Hold at the fast corner is 6.2 ps lower than release
  1.3's, because the row's routed repairs keep 5 ps of hold instead of the
  15 ps that covered the tile model's difference from flat timing.

Release 1.3
-----------

Release 1.3 delivers a new layout of both levels with release 1.2's
function. For the chip it differs from release 1.2 as follows:

- The row is 540.702 x 136.890 um instead of 540.702 x 141.210 um, 4.32 um
  lower, and the tiles stand 4.32 um further south (y = 8.370 um instead
  of 12.690 um); their x positions, the pitch, the channels and the gap
  are unchanged, so the compute columns above keep their places. The pins
  keep their edges and order; those on the west edge (AXI) lie within the
  shorter strip, and the north-edge pins move down with the outline.
- The row's abstract still obstructs M1 to M9 over the whole outline, and
  the chip routes nothing across the row.
- The tile's abstract obstructs M1 to M5 over the whole tile and M6 from
  24.3 um above its south edge; in the band below that only its M6 VDD and
  VSS straps are drawn, as pins. A level that places the tile may route
  east and west on M6 in the band between the straps, at the layer's
  spacing. The row does so with 1,300 or so of its nets; the clock, the
  stall broadcast, ``conflict_out`` and the row reset stay off the band.
  The tile's own metal under the band (M4 and M5) is not in the row's
  parasitics (design review R23).
- The register map is release 1.2's: ``STALL_COUNT``, ``ACCESS_COUNT`` and
  ``CYCLE_COUNT`` stop at 0xFFFFFFFF and are writable, and ``STATUS`` bits
  5 to 7 show a stopped counter (*Interface*, section *Performance
  counters*). The change is now in the RTL, not an ECO.
- ``make handoff`` writes the tile's and the row's views into
  ``build/handoff/mcol_tile/`` and ``build/handoff/mcol_row/`` and reads
  them back; there is no ECO row.
- Timing at the ports, from the read-back of the row's views (``func``,
  stand-alone SDC) of the layout of commit 28c9252, which the release build
  rebuilds unchanged, against the ECO row of release 1.2:

  .. list-table::
     :header-rows: 1
     :widths: 40 30 30

     * - ``func``, stand-alone SDC
       - Release 1.2 (ECO row)
       - Release 1.3
     * - Setup, slow corner
       - +7.5 ps
       - +11.8 ps
     * - Hold, fast corner
       - +5.1 ps
       - +15.3 ps
     * - Setup from inputs, slow corner
       - +36.4 ps
       - +11.8 ps (``col_store_valid[12]`` to tile 3)
     * - Setup to outputs, slow corner
       - +73.5 ps
       - +66.7 ps

  The clock check reads the row's insertion at 511.2 ps and its skew at
  84.4 ps (504.5 ps and 82.1 ps in release 1.2). The tile's views are new:
  its outline and pins are release 1.2's, its abstract opens the band.

Open items
----------

In release 1.7 the crosstalk estimate (row setup -62.6 ps, row hold
-19.7 ps, tile setup -8.6 ps and hold -2.7 ps), the cut report (0.90) and
the tile model check (2.01 ps) stand open on ``signoff/pending``, as they
did in releases 1.5 and 1.6 with their figures; release 1.4 had no pending
item. The strip utilization that releases 1.0 to 1.2 missed is 56.1% after
placement. Sign-off has no crosstalk analysis; the row's flat timing on the
extraction with the tiles' metal, with every coupling counted twice for
setup and none for hold, reads -41.4 ps of setup on a stream slice's fill
valid into tile 0's clock gate and +2.2 ps of hold in release 1.7 (release
1.6: -172.9 ps on the sequencer's descriptor bus; release 1.4: -134.0 and
-4.6 ps), and stands as a recorded bound beside the estimate.

The die area is 74,017 um2, within its goal of 76,500 um2, which release
1.0's outline (555.714 x 149.040 um, 82,824 um2) missed. The sign-off
command's mutant draws (28 of 30 at the row) and its port budget and skew
checks pass on this layout (run record *Sign-off runs*, row run 5).

The hand-off ``shift`` SDC times the flip-flops behind the clock gates (see
Views). In ``make handoff`` at commit 2ee2fe6 on release 1.0's layouts, and
again at commit 50de163 on the centre-gap row, it leaves no endpoint
unconstrained in ``shift``, where holding ``scan_en`` on its port left 6,511
of release 1.0's row and 8,336 of the tile (run record *Hand-off views*,
section Shift timing behind clock gates). The
project's own ``shift`` constraints still hold ``scan_en`` on its port. The
clock check and the flat timing check run in the router's shell, whose
timer keeps the unconditional arc of the ICG cell and so clocks the
registers behind the gates with the test enable held. Neither has the gap:
the row's clock check counts the same 5,255 clock sinks in ``shift`` at the
slow corner whether ``scan_en`` is held on its port or left free, as it is
in that check.
