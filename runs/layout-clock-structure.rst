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
   * - layout 26
     - Commit ab73625: threshold flavours on the final extraction
       (``flow/flavour_trim.tcl``): clock leaves whose registers lie outside
       the tiles' flops, then cells on paths under the setup margin, each
       kept only where setup and hold keep their floors (3 ps of hold for
       the data cells)
     - The routed database equals layout 25's byte for byte; 10 leaves and
       40 cells change flavour, no wire. Slack check setup +6.9 ps, hold
       +3.2 ps; strip registers 0 of 5,255 outside; flat timing +4.4 /
       +3.5 ps. The own checks then found the clock check failing in
       ``shift`` (it named ``clk``; commit fb974f4), the cut report at
       0.90, and both model checks failing: tile 1's pin at 45.6 ps of slew
       behind a BUFx3 read 2.2 to 2.4 ps kinder in the tile model than flat,
       and ``scan_in[204]`` 2.7 ps kinder in the row's model
   * - layout 27
     - No non-default rule on the builder's nets (``-apply_ndr none``)
     - Cut report 0.79 on the global route, but the clock gates' output
       wires reach 97 ps of slew, the trims put slew buffers on two gated
       nets twice, those branches end 54 and 81 ps late, and the ECO's
       repairs left 1,353 shorts for its extraction
   * - layout 28
     - The rule on the builder's root nets only (``root_only``)
     - Cut report 0.88; ECO setup -6.9 ps, hold +2.8 ps with 2,452 cells
       added
   * - layouts 29 and 30
     - No rule on the builder's nets, and ICGx8DC for the row's clock
       gates, which took the gates' output slews under the target; 30 adds
       flavours on the cells before each tile pin
     - Cut report 0.77 (pass). The structure's west half routed 14 ps
       slower than its east half: tile pins 26.1 ps apart (29) and 18.4 ps
       with the flavours (30), but then 279 strip clock pins before the
       tiles' earliest flop, and the slack check at setup -2.4 / -2.7 ps
       on the lane inputs, hold +1.2 / +1.1 ps. Not taken further
   * - layout 31
     - Layout 26 with the last buffer before each tile pin sized within
       35 ps of slew at the pin, flavours on the cells before each pin,
       and the row model's hold guard on the scan inputs too
     - Slack check setup +5.7 ps, hold +2.9 ps; tile pins 17.6 ps apart;
       strip registers inside; flat timing +4.5 / +2.6 ps; row model check
       passes; the tile model check fails by 0.02 ps (tile 6's
       ``rst_n``, 2.02 ps): pins at 24.6 to 32.9 ps of slew read 1.9 to
       2.0 ps kinder for setup, tile 2's at 16.7 ps 1.3 ps; cut report 0.90
   * - layout 32
     - Layout 31 with the crosstalk step of the ECO stage (setup repaired
       with every coupling counted twice)
     - The step's reroute left 21 router markers and the extraction
       stopped on them; the step routed once, without the retries of the
       trim rounds
   * - layout 33
     - Layout 32 with the tile pins' slew within 20 ps
     - Stopped in its ECO stage when the retries were added to the ECO's
       reroutes, which later layouts carry
   * - layouts 34 and 35
     - The tile pins' slew within 20 ps, with (34) and without (35) the
       crosstalk step, and the count of tile pin delay buffers fixed at
       three (the clock stage's tree the same as layout 31's byte for byte)
     - The trims could slow the pins only by flavours, which reached 7 ps;
       the ECO's repairs then resized 2,221 cells and moved 577, and ended
       at setup -3.7 / hold +2.3 ps (34) and setup +4.6 / hold -0.7 ps with
       a clock leaf 6.6 ps outside the tiles' flops and a slew miss (35)
   * - layout 36
     - Layout 31 with the crosstalk step (its reroutes retried on markers);
       the ECO stage run at four threads on layout 31's route
     - Crosstalk step: setup with every coupling twice -180.5 ps, -17.8 ps
       after its repair, -32.4 ps routed, 203 cells added and 248 resized,
       no marker. Slack check setup +7.6 ps, hold +1.4 ps; tile pins
       18.7 ps apart; strip registers inside; flat timing +3.9 / +3.8 ps in
       ``func``;
       row model check passes; tile model check 2.02 ps (fail by 0.02 ps);
       cut report 0.90; crosstalk estimate row setup -79.0 ps, hold
       -19.5 ps. Its release build then failed the sign-off command's
       electrical check: 21 scan enable pins at up to 329.7 ps of slew
       against 320 ps, where the step's reroute lengthened an enable net
       behind a BUFx2 of the kept enable tree from 78.1 to 93.4 um. Not
       released
   * - layout 37
     - Layout 31 with the tile pins' slew within 30 ps
     - Slack check setup -2.7 ps, hold -1.4 ps
   * - layout 38
     - Layout 36's ECO stage with the registers held through the step's
       repair (commit 90626d7), on layout 36's route
     - Electrical check passes; slack check setup +7.2 ps, hold +1.8 ps;
       crosstalk estimate row setup -75.6 ps, hold -18.5 ps. The clock
       check, flat timing, the model checks and the rest of sign-off were
       not run on it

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

Closing on the final extraction
-------------------------------

The tiles' flop arrivals span about 59 ps at the slow corner, the pins'
18 ps and the tile model's 38 ps between its minimum and maximum latency,
and every strip register takes about 27 ps between its early and late
arrival on its own, so a branch fits only if its middle lies within about
16 ps of the window's. The balance is taken on placement's estimate and
trimmed on extracted wires in steps of about 20 ps and a few ps of sizing,
and each trim round moves the routes that the next one measures, so the
branches land within a few ps of the window's edges. The lane inputs'
budget counts from the register at the registers' mean arrival, about
180 ps after the tile pins, with no path pessimism credit, and at the fast
corner the structure's long wires shrink less than the delay buffers do, so
the inputs need hold buffers that cost about three to four times their fast
delay in setup at the slow corner. Layouts 1 to 25 missed one or the other
by a few ps.

Both close on the final extraction by threshold flavours (layout 26 on,
``flow/flavour_trim.tcl``), which keep every cell's footprint and pins, so
no cell moves and no wire changes: a builder's leaf whose registers lie
outside the tiles' flops takes a faster or slower flavour, and a cell on a
path under the ECO's setup margin the first faster flavour that reaches it,
where every path through the cell keeps 3 ps of hold at both corners (the
ECO's hold read 0.2 ps under the sign-off command's on layout 25). The
cells before each tile pin take flavours too (layout 31 on), since the
trims' sizing of the last buffer is held to 35 ps of slew at the pin, above
which the tile's model read more than 2 ps kinder than flat timing.

The layouts stay sensitive to the pins' trims: with the pins' slew held to
20 or 30 ps instead of 35 (layouts 34, 35 and 37) the trims left the pins
elsewhere, the ECO's repairs took another course, and setup or hold missed
by up to 3.7 ps. Layouts 31 and 36 are the layouts of this placement that
pass the slack check, both clock checks, flat timing and the row model
check, 36 with the crosstalk step.

Layout 36's ECO stage, run again at six threads on the same routed
database, gave the same DEF byte for byte as at four threads, and a release
build of it at six threads from an empty ``build/`` gave the same files,
but failed the sign-off command's electrical check (layout 36 above).
Release 1.5 therefore takes layout 31, without the crosstalk step, whose
release build at six threads from an empty ``build/`` gave layout 31's files
byte for byte (run record *Release 1.5*). What stays open on it:

- The tile model check, by 0.02 ps: setup at ``g_tile[6].u_tile/rst_n``
  reads 2.02 ps kinder in the model than flat at the slow corner, with the
  pin's slew at 31.8 ps behind a BUFx5. All eight tiles read 1.93 to
  2.02 ps there, tile 2's pin at 16.7 ps behind a BUFx24 1.33 ps.
- The crosstalk estimate, with the crosstalk step off (run record
  *Crosstalk fixes in the row's stages*).
- The cut report at 0.90 at x 257.3 um, where 42 clock nets cross and the
  tracks of nets under rules make 78 of the 642 counted. Without
  the builder's rules the cut read 0.79 (layout 27) and 0.77 (layout 29),
  but the gates' output wires then needed slew buffers that left their
  branches 54 to 81 ps late (27), or, with ICGx8DC gates, the structure's
  west half routed 14 ps slower than the east and the slack check missed
  (29 and 30).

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
it; the pins within each layout stay equal, but not between layouts.

The count is therefore fixed at three in the row's settings (commit
47727bd; the clock stage's tree on layout 31's placement is the same byte
for byte). The probe ran again, ``make clock-probe LAYOUT_THREADS=6`` in the
working build of layout 36 (the flow of commit b26a938): the tile pins kept
their three buffers and the window moved by the 5 ps::

   latest branch 472.6 ps; 3 delay buffers at each tile pin; tile flops 492.9 to 544.3 ps, target 524.6 ps   (probe)

but the moved views gave another placement (setup +62.8 ps against
+56.6 ps after placement, -46.4 ps after the global route's repairs), and
its route stage ended with 228 router markers, on which the extraction
stopped with 86 faults, so neither the ECO stage nor the comparison of the
pins ran. The route stage, unlike the ECO stage, does not route again on
markers. The probe stands open on ``signoff/pending``.

After release 1.5
-----------------

The tile model check's 0.02 ps, the cut report and the clock probe each
need the row laid out again. Three layouts of release 1.5's flow were run
on the release build's synthesis and tile, each from the floorplan
(worktrees beside the working build, six threads each):

.. list-table::
   :header-rows: 1
   :widths: 10 45 45

   * - Run
     - Change
     - Result
   * - layout 39
     - Every setup check of the tile's three timing models made 0.5 ps
       larger (the excess of layout 31's 2.02 ps over the 2 ps that the
       model may be kinder, rounded up to half a ps), the same guard at the
       fast corner, which read 1.79 ps
     - Another placement (setup +47.6 ps after placement against +56.6),
       the tree stage +0.3 ps, the global route's repairs left -66.1 ps
       (TNS -2,069.7 ps) on the AXI clock gate's enable with 39,582 cells
       (layout 31: -48.4 ps, -281.3 ps, 38,410). The route stage's first
       detailed route left 1,333 markers, and the router's later calls in
       the stage ended with 56 faults, on which the extraction stopped
   * - layout 40
     - Layout 39 with no non-default rule on the builder's nets and ICGx8DC
       for the row's clock gates (layouts 29 and 30's change for the cut
       report)
     - The tree stage -18.1 ps, the global route -64.9 ps (TNS -520.1 ps);
       1,083 crowded gcells in the route stage's global route; the route
       stage ended with 59 faults
   * - layout 39 with the crosstalk step
     - Layout 39 with the ECO's crosstalk step
     - Stopped during its route stage, which is layout 39's up to the ECO

In both, the markers lie at x 218 to 240 um and y 8 to 10 um, across tile
3's south edge, 44 of 56 on M7 in layout 39. The router's warning says that
its count of markers falls too slowly and gives wires over
``g_tile[3].u_tile`` as the cause, with fewer wires over blocks, wider
channels or thinner supply straps as the cure (its lines stand in
``tools/README.rst``, section Layout).

Counting the M7 wires at x 215 to 242 um and y 7.8 to 11 um
(``7_route.def``): layout 39 has 163 nets whose pins all lie in the strip
(443 um of M7 there), 134 with a pin above the strip and 35 with a tile pin;
layout 31 has 126 (379 um), 140 and 24. The strip's own nets climb over
tile 3 where the strip next to the gap is full, and layout 31 routed with
about 15% fewer of them. The guard itself moves no wire: it changes the
setup checks that the placement's and the global route's repairs see, and
the repairs then take another course, as the 2 ps guard of release 1.4's
first layouts did (run record *Row layout on the corrected timing views*).
Layout 39's route stage run again on its own global route with the global
router's capacity on M6 and M7 cut by 0.3 over x 205 to 258 um and y 7.5
to 12 um: the global route then reported 454 crowded gcells against 5, the
first detailed route left 38 markers against 1,333, and the next calls
raised them to 138 at the same place (168 of the markers on M7, 58 on M6),
so the spot's own pins and wires, not the global route's choices, fill it.
That test was stopped there and is not in the flow. Neither layout was
taken further, and the guard is not in the flow; the tile model check stays
open by 0.02 ps, and the cut report at 0.90.

The route stage now routes again while the router leaves markers, twice
more at most, as the ECO stage does: the procedure moved from the ECO
stage into the shared procedures, and the trim rounds and the
legalize-and-route procedure of the ECO share one procedure that routes
what changed. On layouts 39 and 40 the further calls brought the markers
from 1,333 to 56 and from 123 to 59, not to none. On release 1.5's
database the row's stages give the same files: the route stage on the
release build's global route (the same ``7_route.def``, sha256 bb47ca63),
and the tree, global route, route and ECO stages on its placement (the same
``5_cts``, ``6_grt``, ``7_route`` and ``8_eco`` DEFs and ECO report).

The clock probe ran a third time, ``make clock-probe LAYOUT_THREADS=6`` in
a copy of the release build with this flow: placement +62.8 ps, the tree
stage +1.9 ps, the global route -46.4 ps (TNS -988.0 ps), and the route
stage's router calls went from 54 markers to 501 and 1,062, so the
extraction stopped again and neither its ECO stage nor the comparison of
the pins ran.

Three further layouts, on worktrees of commit 9db40e7 with the guard, put
soft placement blockages of 46 um (the tile's pin clusters, 10 to 56 um from
its west edge) over the strip's top six rows under the tiles, which the
global placer keeps clear (262 cells in that box under tile 3 after
placement in layout 31, 154 and 148 with the blockages); a blockage with
only a density cap stopped the placement check on the taps under it:

.. list-table::
   :header-rows: 1
   :widths: 10 45 45

   * - Run
     - Change
     - Result
   * - layout 41
     - Layout 39 with the blockages under tiles 3 and 4
     - The route stage routed with no marker (route -23.3 ps, TNS
       -982.9 ps, hold +5.3 ps); the ECO began at setup -37.6 ps and hold
       -11.1 ps, and its threshold flavour pass stopped on a cell without a
       database instance (in ``flow/flavour_trim.tcl``'s data path loop; the
       router's message stands in ``tools/README.rst``), after putting a clock
       leaf 1,065.9 ps outside the tiles' flops. The cell was the top level,
       which a path's output port names; the pass now goes by such points
       (commit 4ddee88; the ECO stage on release 1.5's route gives the
       same DEF and report byte for byte), and layout 41's ECO run again
       with that passing by ended at setup +0.1 ps, hold +3.6 ps, with two
       slew misses and no marker
   * - layout 42
     - Layout 39 with the blockages under all eight tiles
     - The route stage routed with no marker (route +0.7 ps, hold
       +8.0 ps); the ECO's third trim round left 541 markers at x 220 to
       250 um, y 2 to 9 um, and its extraction stopped: the blockages are
       soft, so the trim rounds' new and resized cells were legalized into
       them
   * - layout 43
     - Layout 41 without the builder's rules, with ICGx8DC gates
     - The route stage and the ECO routed with no marker; the ECO ended at
       setup -20.9 ps (TNS -80.7 ps) and hold +3.1 ps with 1,511 cells
       added. The cut report passes (0.78 at x 250.0 um) and the tile model
       check passes (at most 1.90 ps kinder, ``fp_rdata[7]`` hold), and so
       does the row model check; the clock check fails (tile pins 33.1 ps
       apart, 912 strip registers outside the tiles' flops, 66.3 ps of slew
       at ``clock_west_branch/A``, insertion 624.1 ps, skew 117.9 ps), as
       does flat timing (setup -20.2 ps on ``drain_ready`` into tile 0's
       drain clock gate). The sign-off command's slack check could not read
       its DEF: its reader rejects a placement blockage marked soft or
       partial (``DEFPARS-6543``), so such blockages would have to go
       before the final DEF is written

The blockages take the route stage past the spot on all three placements,
so the markers there come from the cells packed under the tiles' pins
rather than from the wires over the tile (layout 41 has 162 strip nets on
M7 there, as many as layout 39). They do not hold through the ECO's trims
where these add cells there (layout 42), and no layout closed timing and
the clock checks. Without the builder's rules the structure's west half
came out slow again, as in layouts 29 and 30: in layout 43's ECO database
the net from ``clock_west_branch`` to ``clock_west_group`` runs 16.5 um on
M2 (layout 31's: 0.1 um), under the rule of double spacing, and the foot's
net to the branch 16.0 um on M5 instead of 5.2 um, so the structure's wires
are not held to their layers and lengths from one layout to the next. Not
in the flow; the three layouts show where the next attempt starts:
blockages that hold through the ECO and leave the final DEF, and the west
half's wires.

Three more layouts on commit 4ddee88 took the blockages away once global
placement is done (only the global placer keeps them, so the later DEFs,
which the sign-off command reads, hold none) and held the structure's nets
to M3 to M5 in the global route, as layout 43 had put its west branch on M2:

.. list-table::
   :header-rows: 1
   :widths: 10 45 45

   * - Run
     - Change
     - Result
   * - layout 44
     - Layout 43 with those two changes
     - Routed with no marker; the structure's west branch on M4 and M5
       (0.0 um on M2). The sign-off command's slack check: setup -0.2 ps
       (``drain_ready`` into tile 0's drain clock gate), hold +3.3 ps. The
       cut report (0.79), both model checks and the band report pass; the
       clock check fails (104.2 ps of slew on a builder's net without its
       rule, 592 strip registers outside the tiles' flops, the AXI clock
       gate's enable -23.3 ps), and flat timing by 0.3 ps
   * - layout 45
     - Layout 44 with the builder's rules and ICGx3 gates, as in release 1.5
     - Routed with no marker; ECO setup +1.9 ps, hold +5.2 ps; the sign-off
       command's slack check passes (setup +5.3 ps, hold +0.5 ps). The
       clock check fails (81.6 ps of slew on a builder's net, 650 strip
       registers outside, insertion 645.5 ps, skew 160.0 ps; the tile pins
       18.3 ps apart pass), flat timing by 0.5 ps, the cut report reads
       0.87, and the tile model check fails on hold at the fast corner
       (+2.19 ps at tile 0's ``ctx_drop[2]``), which the setup guard does
       not cover
   * - layout 46
     - Layout 45 with the ECO's crosstalk step
     - The step's reroute left markers, and the extraction stopped on 36
       faults

The sign-off command's slack check (``signoff run signoff/mcol_row.toml
--only slack``) on layouts 44 and 45, each in its worktree's build::

   figures: period_ns=0.943 setup_slack_ns=-0.000212 hold_slack_ns=0.003253   (layout 44)
   figures: period_ns=0.943 setup_slack_ns=0.005256 hold_slack_ns=0.000466    (layout 45)

and the clock check's failing lines on layout 45 (slow corner, ``func``)::

   FAIL mcol_row func slow strip registers: 485.5 to 645.5 ps (g_tile[1].u_stream_slice.fill_queue[111]$_DFFE_PP_/CLK, g_tile[0].u_stream_slice.fill_queue[25]$_DFFE_PP_/CLK) within the tiles' flops at 522.3 to 578.8 ps, 650 of 5255 outside
   FAIL mcol_row func slow: clock slew at most 81.6 ps at clkbuf_2_1_0__05664_/A over 6769 pins, 9 over the limit of 60.0
   FAIL mcol_row func slow clk: insertion 645.5 ps at g_tile[0].u_stream_slice.fill_queue[25]$_DFFE_PP_/CLK, limit 595.0
   FAIL mcol_row func slow clk: skew 160.0 ps over 4687 sinks, earliest 485.5 ps at g_tile[1].u_stream_slice.fill_queue[111]$_DFFE_PP_/CLK, limit 100.0
   PASS mcol_row func slow tile clock pins: 362.4 to 380.7 ps, 18.3 ps apart (g_tile[6].u_tile/clk to g_tile[7].u_tile/clk), limit 20.0

Layout 45 as ``flow/picture.tcl`` draws it from its final DEF (the
``row-working-picture`` target's command with ``IMAGE`` set to this file):

.. image:: ../doc/images/mcol_row_layout45.png
   :width: 600

With the blockages and the structure's layers, every placement since
layout 41 routed, where layouts 39 and 40 and the probe did not; closure
then stops on the builder's leaf nets below the taps, whose slews and
registers' arrivals moved with the strip's new placement.

The clock probe ran a fourth time on layout 45's flow (``make clock-probe
LAYOUT_THREADS=6`` in its worktree, 35 min 27 s). Its route stage routed,
but its global route's repairs had put 16 hold buffers (about 580 ps) on
``u_stream.fill_address[10]`` to tile 0's stream slice
(``fill_queue[58]``), whose clock came late at the fast corner, which left
setup at -354.1 ps; the ECO began at -335.8 ps and its repair's reroute
left 5,552 markers in the strip at x 220 to 260 um, on which the
extraction stopped. Neither the ECO nor the comparison of the pins ran,
and the probe stands open.

Not run: the checks' own bad-input cases beyond release 1.4's layout.
