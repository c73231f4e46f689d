Row clock distribution
======================

Release 1.5 replaces the row's built clock tree above the tiles by a
pre-placed structure. The clock port at the north centre drives a root
buffer in the port band, one buffer half way down the centre gap and the
foot in the strip at the gap's foot. Two buffers beside the foot start the
west and east halves, and each half runs along the strip through a repeater
half way to its group's middle, the group's buffer (the middle of four
tiles), a pair's buffer (the middle of two) and a tap below each tile's
clock pin. Every pin is reached through the same cells and the same wire,
about 370 um from the port. The cells are BUFx24 on sites found by query
from the tile pins' positions, fixed and kept from every repair, and their
nets take a non-default rule of double spacing, whose tracks the cut report
counts (review R24). The positions of one layout stand in
``build/mcol_row/clock_structure.rpt``.

Below the structure the tree builder works only on listed nets: the centre
tap's registers, the stall register on a net of its own, one net for each
clock gate and each gate's output, and the AXI clock gate's own tap half way
up the gap. The builder balances each net on its own and not against the
tiles, whose flops lie behind their pins by the tile model's clock latency,
so the clock stage then balances them itself (``flow/clock_balance.tcl``).
The tiles' flop arrivals at the slow corner, each pin's arrival plus the
model's minimum and maximum latency at the pin's slew, set a window, and
each root's registers are delayed by BUFx16f buffers at the root to its
middle moved by ``clock_target_offset``, as far as each branch stays inside
the window. A gate's branch is delayed after the gate and a gate before it,
and where a gated branch ends later than the window's end less one step,
every tile pin gets the same delay buffers until none does. The AXI clock
gate is first delayed to 195 ps or more (review R29), then by the flow's
enable margin once the setup repair has shortened the enable's path, and
its two branches are balanced last.

The balance is taken on placement's wire estimate. The routed structure
comes out a few ps apart between the two halves, and the delay chains'
wires add to them, so the ECO stage trims the clock on the extracted wires
three times, routing and extracting again after each round
(``flow/clock_trim.tcl``): clock loads over the slew target get a buffer of
their own first, the last buffer before each tile pin is sized to bring the
pin nearest to the latest without passing it or the slew target, and each
root's chain gains or loses whole buffers and has its first buffer sized.
The clock's cells then keep their sizes through the ECO's repairs.

The sinks were at first assigned by the plan, each tile's slices on its
tile's tap. Placement spreads a slice's registers from the gap out to its
tile, most of them by the gap, and they must be clocked with the tiles'
flops, about 190 ps after the pin, so a tile's tap gives them nothing that
the centre tap does not, and its gates' branches came out up to 900 ps
wide. Every sink but the tile pins hangs below the centre tap instead.
