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

Checks
------

``make clock-check`` gains two lines at the slow corner in both modes: the
tile clock pins within 20 ps of each other (the row's 100 ps less the tiles'
80 ps), latest late arrival less earliest early arrival, and every strip
register's clock pin and the SRAM's within the tiles' flop arrivals, the
earliest pin arrival plus the model's minimum latency to the latest plus its
maximum, not widened (review R25). ``make row-cut-report`` counts the tracks
of every net under a non-default rule (review R24). Release 1.4's layout
fails both clock lines (the working build of 815144c, copied from the
release build)::

   FAIL mcol_row func slow tile clock pins: 269.8 to 294.5 ps, 24.7 ps apart (g_tile[1].u_tile/clk to g_tile[7].u_tile/clk), limit 20.0
   FAIL mcol_row func slow strip registers: 436.6 to 512.8 ps (g_tile[1].u_ctx_slice.shadow_free[2]$_SDFF_PP0_/CLK, g_tile[3].u_ctx_slice.ctx_data[12]$_DFF_P_/CLK) within the tiles' flops at 426.9 to 491.3 ps, 189 of 5255 outside

and reads 0.76 in the cut report with the builder's clock rules counted
(0.73 in release 1.4's record, which counted none).

Runs
----

The balance was worked out on release 1.4's placed row (``4_place``), one
clock stage at a time, before whole layouts. Every layout below ran from the
floorplan at commit fe64a03's state of the flow or the change named, in the
working build; figures are ``make clock-check``'s slow ``func`` lines and
timing sessions at one corner on the final database (setup slow, hold fast).

.. list-table::
   :header-rows: 1
   :widths: 10 45 45

   * - Run
     - Change
     - Result
   * - clock 1 to 3
     - Structure and ``-clk_nets`` on the tile and centre taps; then the
       builder left free below a kept structure
     - Nets behind gates get no tree unless listed (slews to 2.7 ns); the
       builder balances each listed net on its own; free, it spreads the
       strip from 305 to 538 ps against tiles' flops at about 407 to 455 ps
   * - clock 4 to 12
     - Delay buffers at each root to the window, registers and gates split,
       gated nets split, the AXI gate on its own tap up the gap with its
       inner gate beside it
     - Tile pins within 1 ps at the tree; the AXI gate's config branch 45 to
       180 ps late until its gate and split were moved
   * - clock 13 to 23
     - Gates' own taps at the foot, the SRAM on its neighbours' leaf, the
       AXI margin after the setup repair, nearest versus centre taps
     - All strip registers inside 433.8 to 490.1 ps on placement's estimate
   * - layouts 1 to 8
     - Whole layouts of that balance
     - Routed tile pins 22 to 34 ps apart, foot slew 70 to 111 ps, strip
       registers 30 to 60 ps late; the router keeps the structure on M4 and
       M5 with jogs, and ``set_net_routing`` changed nothing
   * - layout 9
     - Double width on every structure net
     - Global route overflow 2.4 times the spaced rule's; pins 29 ps apart;
       back to double spacing
   * - layouts 10 to 13
     - Trims on the global route's wires, then on the extracted wires in the
       ECO stage with whole buffers at the pins
     - The global route reads the pins 120 ps later than the extraction;
       whole buffers at the pins overshoot once routed; a buffer for each
       half at the foot brings the foot's slew under 60 ps
   * - layouts 14 to 20
     - Sizing trims, three rounds, the branches' fit to the window, the
       target moved by -10 to +6 ps, hold margin 5 ps before routing
     - Pins 15 to 21 ps apart, insertion 585 to 618 ps, strip registers 56
       to 1,199 pins outside, lane inputs -24.4 to +0.9 ps; no run met all
   * - layout 22
     - The ECO gives hold buffers on paths that miss setup faster cells
     - Pins 18.3 ps, insertion 586.9 ps, skew 63.0 ps, slew 57.0 ps, AXI
       enable +21.5 ps; 106 strip pins up to 4.3 ps late; lane inputs
       -3.0 ps; hold +6.6 ps (``func``), +3.2 ps (``shift``)
   * - layout 24
     - Layout 22's settings again at commit 2871759 (five threads), which adds
       the router's retries in the trim rounds and the hold recovery's own
       margin
     - The same figures as layout 22, byte for byte in the clock check; the
       cut report on its global route reads 0.90 at x 257.3 um (642 nets,
       78 of them the tracks of nets under rules) against 0.80; the sign-off
       command's slack check: setup -0.98 ps on three lane inputs into tile
       3, hold +5.7 ps
   * - layout 25
     - Commit a2a8ab4: input buffers too may take faster cells in the ECO
     - No input buffer qualifies; the same figures as layout 24, and the
       sign-off command's slack check the same (``signoff run --only slack``
       into ``build/signoff/s7_slack25``)

Two further layouts of commit 2871759's flow with the hold recovery's margin
at 2 ps and with the target moved by +9 ps: the first gave layout 24's
figures, the second stopped in the ECO's first trim round on 323 shorts
that the router left, which the router's retries in the trim rounds now
address (not run again).

The flow's later changes to the row's tree and ECO stages were not judged by
a whole layout. At commit b22600c, which moves an option of the tree stage
into a hook, the tree stage run again on layout 25's placed database gave
the same DEF byte for byte; at commits 7ff2be7 and 4c8fd66 the tree stage
on the placed database and the ECO stage on the routed one did too (at
4c8fd66 at six threads, with the tile's ECO stage as well and the reports
of both ECO stages alike). Layout 25's figures therefore stand for the head
of the branch.

The clock check's lines on layout 24 (slow corner, ``func``)::

   PASS mcol_row func slow tile clock pins: 365.2 to 383.5 ps, 18.3 ps apart (g_tile[7].u_tile/clk to g_tile[4].u_tile/clk), limit 20.0
   FAIL mcol_row func slow strip registers: 526.8 to 586.9 ps (u_stall.stall$_SDFF_PP0_/CLK, g_tile[0].u_ctx_slice.access[0]$_SDFF_PP0_/CLK) within the tiles' flops at 523.9 to 582.6 ps, 106 of 5255 outside
   PASS mcol_row func slow clk: insertion 586.9 ps at g_tile[0].u_ctx_slice.access[0]$_SDFF_PP0_/CLK, limit 595.0
   PASS mcol_row func slow clk: skew 63.0 ps over 4687 sinks, earliest 523.9 ps at g_tile[2].u_tile/clk, limit 100.0
   PASS mcol_row func slow: clock slew at most 57.0 ps at clock_west_foot/A over 6801 pins, 0 over the limit of 60.0
   PASS mcol_row func slow clk_axi_en: setup slack 21.5 ps at u_axi_clock_gate.u_icg/ENA, gate clocked at 305.2 to 314.0 ps, floor 190.0

The sign-off command's slack check on layout 25 (``signoff run --only
slack`` at commit a2a8ab4; the second line is cut before the pending row's
reason, which the command repeats)::

   OPEN  slack        35 of 36 items passed, 131 s
           fail setup/func/SS: -0.000979 ns (at least 0), col_store_valid[15] to g_tile[3].u_tile/col_store_valid[3]; 3 of 12216 endpoints miss, by 0.002041 ns in all [open: ...]
   figures: period_ns=0.943 setup_slack_ns=-0.000979 hold_slack_ns=0.005702

Layout 25 as ``make row-working-picture`` draws it from the working build
(cells, the tiles and the SRAM, and the routed clock nets; the trunk runs
down the gap beside the SRAM, the binary tree along the strip at the
bottom):

.. image:: ../doc/images/mcol_row_working.png
   :width: 600

Cause of what stays open
------------------------

The tiles' flop arrivals span about 59 ps at the slow corner, the pins'
18 ps and the tile model's 38 ps between its minimum and maximum latency,
and every strip register takes about 27 ps between its early and late
arrival on its own, so a branch fits only if its middle lies within about
16 ps of the window's. The balance is taken on placement's estimate and
trimmed on extracted wires in steps of about 20 ps and a few ps of sizing,
and each trim round moves the routes that the next one measures, so the
branches land within a few ps of the window's edges and not reliably inside.

The lane inputs' budget counts from the register at the registers' mean
arrival, about 180 ps after the tile pins when the strip lies in the tiles'
flop window, and reaches the tile pins with no path pessimism credit, so
the 5% derates act on a reference clock path of about 600 ps. At the fast
corner the structure's long wires shrink less than the delay buffers do,
the tile pins come relatively late, and the inputs need hold buffers that
cost about three times their fast delay in setup at the slow corner. The
ECO gives such buffers faster cells where hold allows (one on layout 24);
the remaining 22 inputs miss by up to 3.0 ps. Moving the branches' target
earlier or later by up to 10 ps traded this against the strip window and
the lanes' hold, and no setting met all three.

The clock probe
---------------

``make clock-probe LAYOUT_THREADS=5`` at commit a2a8ab4 laid the row out
again in ``build/probe`` on a copy of the tile's views whose clock tree
latency tables are moved by +5 ps (``scripts/shift_model_latency.py``, four
tables a view). The structure does not hold. The clock stage's count of
delay buffers at every tile pin, which follows the latest gated branch
against the tiles' window, fell from 3 to 1::

   latest branch 507.6 ps; 3 delay buffers at each tile pin; tile flops 487.9 to 539.3 ps, target 519.6 ps   (plain)
   latest branch 472.6 ps; 1 delay buffers at each tile pin; tile flops 445.4 to 496.1 ps, target 476.7 ps   (probe)

which moves every tile pin by about 50 ps, and the probe's ECO stage, which
began at -68.8 ps of setup and -70.5 ps of hold, stopped in its final
extraction on 22 shorts that the router left, so the
comparison of the pins' arrivals did not run. The count is a whole-buffer
decision on placement's estimate, and a 5 ps change in the model crosses
it; the pins within each layout stay equal, but not between layouts. The
probe stands open on ``signoff/pending``.

Not run: the checks' own bad-input cases beyond release 1.4's layout.
