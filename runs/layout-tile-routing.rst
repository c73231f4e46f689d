Tile clock tree, routing and views
==================================

The tile was taken from the placement of the bank depth 48 netlist (run 3 of
the tile placement record, 20,316 cells) through the clock tree, global and
detailed routing, fill, GDS and its abstract and timing views. Setup and
hold are repaired with the slow and fast libraries loaded as two corners.
Timing is read at the slow corner for setup and at both corners for hold,
with 5% derates, 28 ps of setup and 8 ps of hold uncertainty, and the port
budgets on the built tree's mean arrival. Clock figures come from
``make tile-clock-check`` on the final layout, without derates.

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
   * - 1, M5 straps to the die edge
     - detailed route
     - not extracted
     - not extracted
     - not extracted
     - 0
     - 73
     - 4,778.8
   * - 2, leaves of BUFx12f to BUFx24, slew aim 60 ps
     - final
     - -6.9
     - -18.8
     - +7.9
     - 0
     - 0
     - 4,759.1
   * - 3, leaves of BUFx16f and BUFx24, slew aim 35 ps
     - final
     - +22.0
     - 0
     - +7.1
     - 0
     - 0
     - 4,783.2

Run 3 is the hand-off. Its global route had +15.5 ps and the clock tree
stage +1.3 ps, so routing and the repair on extracted wires gained rather
than lost. The core holds the cells at 62.8%, against 57.7% at the
floorplan, and the threshold share is 76.0% RVT, 9.8% LVT and 14.2% SLVT.

Pins on the supply straps
-------------------------

The first detailed route ended with 73 markers (metal spacing, shorts and
end-of-line rules on M4 to M6), all within 0.1 um of the north and south
edges, in clusters at x = 11.7, 17.0, 38.6 and 49.3 um. The M5 straps ran to the die edge, and the M5 pins, placed before the power
grid, sat on their ends (a strap at x = 49.38 to 49.50 um, a pin at 49.32 to
49.69 um). The tile's supply pins are its M6 straps, so the M5 straps now
stop at the core, 0.54 um inside the edge. The next route closed with no
marker.

Clock tree
----------

The tree starts at the south-centre pin and reaches the tile gate, which the
placer puts at the centre of the core (31.3, 64.0 um), then the 397 unit
gates and their registers. The tile gate and the 73 registers on the
ungated clock share the root. Clock wires are estimated on M5 and the tree
is bounded to 50 ps of skew.

In run 2 the builder drove 18 to 21 unit gates from each BUFx12f leaf, and
the slew at the gates' clock pins reached 77.7 ps at the slow corner, at 330
pins over 60 ps. The aim for the registers (60 ps) does not hold at the
gates. Lower aims alone helped little (45 ps: 73.7 ps, 112 pins over; 35 ps:
62.2 ps, 15 pins over; 30 ps: the tree deepened and setup fell to -10.4 ps).
Run 3 takes BUFx12f out of the list and aims at 35 ps.

.. list-table::
   :header-rows: 1

   * - Figure (slow corner)
     - Run 2
     - Run 3
     - Limit
   * - insertion, pin to latest register
     - 218.8 ps
     - 216.5 ps
     - 350 ps (target 300)
   * - skew over 8,325 registers
     - 44.3 ps
     - 32.6 ps
     - 80 ps
   * - largest clock slew
     - 77.7 ps
     - 52.4 ps
     - 60 ps

At the fast corner run 3 has 132.4 ps of insertion, 23.8 ps of skew and
41.7 ps of slew, and the shift mode gives the same figures as the functional
one. The sharper tree also brought the unit gates' clocks closer to their
registers, which is worth most on the stall path below.

Stall path
----------

Every worst path starts at ``stall_in``. In run 2 it ended at the enable of
a bank row gate, where the gate's clock arrives about 40 ps ahead of its
registers and the gate needs about 40 ps of setup::

   603.8 v input external delay
   606.3 v stall_in (in)
   ... 17 cells through the issue enable and arbitration ...
   1016.1 ^ g_bank[6].u_bank.g_row[8].u_gate.u_icg/ENA (ICGx3_ASAP7_75t_L)
   slack -6.9

In run 3 the worst path ends at a conflict queue entry with +22.0 ps, and the
row gate enables keep more than that. The stall still passes about 17 cells
on its way, against the buffer tree and two gates that the plan allows, so
it stays the path to watch when the row's tree or wires move the arrival at
``stall_in``.

Views
-----

The abstract closes every layer that the tile uses and keeps the signal pins
as placed (M5 on the north and south edges) and the M6 straps as supply
pins. The timing models are written from the routed and extracted tile, one
corner a session, from a copy of the constraints without
``set_driving_cell``. The slow model gives a clock tree delay of 193.8 to
233.7 ps (latest register) and 150.5 to 190.7 ps (earliest) over its range
of input slew. The pin-to-register insertion above is 216.5 ps because the
check counts from the clock port behind its driving cell.

Not checked
-----------

DRC and LVS of the GDS, IR drop and the sign-off timing were not run on
these layouts here. The fill is filler cells in every row gap; no metal
density fill is added.
