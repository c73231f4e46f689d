Crosstalk estimate
==================

Sign-off times each net with its coupling capacitance as grounded capacitance
at its extracted value, which is right only where a net's neighbours are
quiet or switch with it. ``make check-crosstalk`` estimates the delay that
neighbours switching against a net add or take away. It times the row flat
on its extraction with the tiles' metal (``check-flat-timing-tiles``, with
the row and tile netlists and the port constraints of the row's own timing)
and the tile alone on its own extraction (``build/mcol_tile/final.v`` and
``final.spef``, ``constraints/mcol_tile_{func,shift}.sdc`` with the clock
tree built and clocks propagated, as the tile's flow times it). Both modes
are timed at the slow and fast corners. Setup and hold must be at least zero
at every level, mode and corner. Read this way with every coupling once, the
tile gives setup +20.1 ps and hold +24.6 ps in ``func`` at the slow corner
(one session by hand at commit b79ee7c), against +21.6 ps setup in the
tile's sign-off, which extracts the layout afresh.

Every figure below comes from the release 1.4 layout, that is the release
build of commit 815144c (row final DEF SHA-256 ``5ad01d89...``, tile final
DEF ``3f8183d3...``, flat SPEF ``812c2afe...`` from that build's flat
extraction, tile SPEF ``2ceb83e9...``). Run 1 is ``make check-crosstalk
CHECK_FLAT_JOBS=2 CHECK_THREADS=3`` at commit 402b9f1, with one clock factor
per level. The same target at commit b79ee7c, whose scripts differ only in
comments and in the closing line of the bound, wrote the identical report,
and the runs by hand on run 1's results were made at that commit. Run 4 is
the same command at commit f8570b9, with the clock derates per stage. Its
report is identical to that of the first run with per-stage derates at commit
e842274, whose scripts differ only in the header of the endpoint table. Run 7
is the same command at commit 48573ee, with the port budgets fixed at their
reference pins' arrivals (section *Port budgets*), and is the estimate as it
now stands. A first run at commit fefc2ab, whose scripts differ only in the
wording of the port line and in a guard that no budget of this layout meets,
wrote the same figures.

Method
------

Each coupling capacitor between two data nets becomes grounded capacitance
on both nets. Where the two nets' switching windows overlap it counts twice
for setup and not at all for hold. Where they do not overlap it counts once
for both. ``scripts/crosstalk.py`` rewrites the SPEF that way, one file for
setup and one for hold, and the timing session reads them with ``read_spef
-max`` and ``read_spef -min``. In the SPEF each coupling is listed in both
nets' ``*CAP`` sections, each time from the net's own node, so each listing
becomes a grounded capacitor on its own node and the net's ``*D_NET`` total
changes by the same amount. The script stops on a coupling that does not
start on the net's own node, on a node of no net and on any capacitor line
that it cannot read.

A net's window runs from its earliest to its latest transition at its
driver pin, per clock that launches it. The reported slew is the 10% to 90%
time of a linear ramp centred on the 50% arrival, so the ramp spans the
arrival plus and minus 0.625 times the slew. The latest edge (latest
arrival and largest slew) is read in the session with every coupling doubled
(``read_spef -coupling_reduction_factor 2``), and the earliest edge in the
session without coupling (factor 0), so that each window already holds the
delay that crosstalk moves it by. For the row these two sessions are the
coupling bound's own (``check-flat-timing-tiles-bound``), which now also
write the windows and the clock sink arrivals, so that no session runs twice
and the bound stays recorded beside the estimate. Where a pin has more than
one clock, each clock's arrivals come from ``report_arrival``.

Windows are compared over the common period of the mode's clocks. Each
clock's windows are repeated at each of its launch edges within that period
and compared on the circle, so that a window that ends after the period
wraps to its start. A window longer than the period covers all of it.

.. list-table::
   :header-rows: 1

   * - Mode
     - Clocks
     - Period compared
   * - ``func``, row
     - ``clk`` 943 ps, ``clk_axi`` 1,886 ps
     - 1,886 ps (``clk`` windows at 0 and 943 ps)
   * - ``func``, tile
     - ``clk`` 943 ps
     - 943 ps
   * - ``shift``, both levels
     - ``clk_scan`` 10,000 ps
     - 10,000 ps

A net held by case analysis is quiet, and a coupling to it counts once. A
net whose window cannot be found (no arrival) counts as overlapping. Clock
nets keep their extracted coupling on both sides, since one grounded value
would move launch and capture alike. The tree's own crosstalk enters as
clock path derates instead, one pair for each clock stage. A stage is a
clock net with the cell that drives it (an input port has no cell), and its
delay to a load is the cell's delay from its clock input plus the wire's
delay to that load, for a rising and a falling load. The doubled and the
uncoupled sessions write these delays for every stage
(``*_coupling2.stages`` and ``*_coupling0.stages``). The estimate session,
where the tree keeps its couplings at 1x, computes its own. A stage's late
factor is the largest ratio of doubled to own late delay over its loads and
both transitions, and its early factor the smallest ratio of uncoupled to
own early delay, and a late factor under one or an early one over one
counts as one. Each factor is multiplied onto the constraints' own derate
(1.05 late, 0.95 early) and set with ``set_timing_derate -clock -late`` (or
``-early``) ``-cell_delay`` on the driving cell and ``-net_delay`` on the
net. A net that crosses a tile pin is
two net objects, and both take it. Common path pessimism removal then takes
the shared part of launch and capture off again, stage by stage. The factors
are listed per stage in ``*_estimate.stages.tsv``.

The session stops on a clock net whose driver or any of whose loads has no
line in either stage file, on any line of a stage file that it cannot read,
and on a constraint file without a readable early or late cell and net
derate. It then checks on the stage with the largest late factor that the
timer applies what was set: the rising arrival across the wire and across
each clock arc of the cell must equal the edge's own delay times the derate
within 0.1%. The one factor per level of run 1 (largest and smallest ratio
of clock pin arrivals over all register clock pins) is still computed and
reported beside the stage derates, and is not applied.

The target fails on a missing session result, window file, sink file, stage
file, rewrite or path file, on any line of these that it cannot parse, on a
session that crashes or exceeds ``CHECK_FLAT_TIMEOUT``, on an estimate
session without its clock stage, level factor, derate check or two port
lines, and on a setup or hold WNS below zero. It writes ``build/checks/crosstalk/crosstalk.rpt`` and
``failing_endpoints.tsv``, which lists up to the 200 worst failing endpoints
of each check and session with the nets along the worst path to each, in
order, under their names in the SPEF and the netlist.

Self-check
----------

The same rewrite with every factor at 1, read as both the late and the
early file, must time exactly as the flat SPEF read plainly. It runs in
every ``make check-crosstalk`` for ``func`` at the slow corner::

   PASS crosstalk_unity: setup func slow: rewrite with every factor 1 WNS 4.4 ps, TNS 0.0 ps; plain flat file WNS 4.4 ps, TNS 0.0 ps
   PASS crosstalk_unity: hold func slow: rewrite with every factor 1 WNS 26.2 ps, TNS 0.0 ps; plain flat file WNS 26.2 ps, TNS 0.0 ps

Runs 4 and 7 wrote the same two lines. The plain flat timing is not
changed by the estimate's port step. Its ``func`` slow session, run by hand
at commit 48573ee as ``check-flat-timing-tiles`` runs it, wrote a report
identical byte for byte to that of the release 1.4 build.

Couplings by category
---------------------

.. list-table::
   :header-rows: 1

   * - Level, mode, corner
     - Overlap (net pairs / capacitors / fF)
     - No overlap
     - Quiet
     - No window
     - Clock kept
   * - row ``func`` slow
     - 89,258 / 1,011,328 / 24,744.6
     - 1,968 / 14,400 / 538.1
     - 6,966 / 77,728 / 1,448.2
     - 0
     - 6,823 / 99,331 / 1,192.8
   * - row ``func`` fast
     - 89,272 / 1,010,470 / 24,706.8
     - 1,954 / 15,258 / 575.8
     - 6,966 / 77,728 / 1,448.2
     - 0
     - 6,823 / 99,331 / 1,192.8
   * - row ``shift`` slow
     - 89,226 / 1,011,077 / 24,736.5
     - 2,000 / 14,651 / 546.2
     - 6,966 / 77,728 / 1,448.2
     - 0
     - 6,823 / 99,331 / 1,192.8
   * - row ``shift`` fast
     - 89,246 / 1,010,231 / 24,700.9
     - 1,980 / 15,497 / 581.7
     - 6,966 / 77,728 / 1,448.2
     - 0
     - 6,823 / 99,331 / 1,192.8
   * - tile ``func`` and ``shift`` slow
     - 6,463 / 90,963 / 1,709.9
     - 9 / 85 / 1.2
     - 536 / 7,078 / 95.8
     - 0
     - 769 / 11,426 / 135.1
   * - tile ``func`` and ``shift`` fast
     - 6,460 / 90,933 / 1,709.3
     - 12 / 115 / 1.8
     - 536 / 7,078 / 95.8
     - 0
     - 769 / 11,426 / 135.1

Every driver has a window, is a clock driver or is held by case analysis
(row: 226,371 timed, 5,559 clock, 3,225 quiet; tile: 24,108, 639, 355). The
windows are wide against the period, so 98.6% of the row's couplings between
two switching data nets overlap in ``func`` at the slow corner, and 99.9% of
the tile's.
In the row's ``func`` mode 31 overlapping pairs at the slow corner and 10
at the fast corner are apart at their first launch and meet only where the
``clk`` window is repeated at 943 ps or wraps past the period.

Clock derates
-------------

Most stages change little. In run 4 the late factors average 1.011 over the
row's 5,559 stages in ``func`` at the slow corner, 85 stages reach 1.05 and
11 reach 1.08. The tile alone has 639 stages, 10 at 1.05 or more and 2 at
1.08 or more. The largest factor at each level and corner:

.. list-table::
   :header-rows: 1

   * - Level, corner
     - Largest late factor (stage, own / doubled delay)
     - Smallest early factor (own / uncoupled delay)
     - Level factor of run 1, late / early (sink)
   * - row, slow
     - 1.0944 (tile 7's root clock gate ``u_tile_gate.u_icg``, net
       ``_08718_``, 26.72 / 29.25 ps)
     - 0.8957 (the same stage, 24.81 / 22.22 ps)
     - 1.0536 / 0.9400 (``g_tile[0].u_tile/g_gen[2].u_agen.issue_wdata[4]``
       and ``[3]...issue_wdata[15]``)
   * - row, fast
     - 1.1007 (``clkbuf_leaf_17_clk``, 23.24 / 25.58 ps)
     - 0.8897 (the same stage)
     - 1.0524 / 0.9425
   * - tile, slow
     - 1.1832 (the clock port's net ``clk``, 23.38 / 27.66 ps)
     - 0.8082 (the same net, 22.06 / 17.83 ps)
     - 1.0661 / 0.9250 (``g_gen[2].u_agen.issue_wdata[4]`` and
       ``g_gen[3].u_agen.issue_wdata[15]``)
   * - tile, fast
     - 1.1583 (``clk``)
     - 0.8254 (``clk``)
     - 1.0569 / 0.9348

The factors are the same in both modes at each corner. The stages with the
largest factors drive long nets on M5 under the tree's non-default rule
(``CTS_NDR_0``, double spacing) to few loads, so that the wire and its
coupling make most of the stage's load. Tile 7's root gate (``ICGx8DC``)
drives 67.9 um of M5 to four buffers, with 3.38 fF of its 10.09 fF to
neighbours (33.5%). The row's ``clknet_leaf_17_clk`` runs 84 um on M4 and
M5 to a buffer and the sequencer's chain clock gate, with 3.60 fF of 11.87 fF (30.3%). In the tile alone, the
clock port's net has no cell in its stage, so its whole delay is wire, and
2.07 fF of its 7.51 fF (27.6%) is coupling on 61.4 um, most of it M5. Every
root gate of the eight tiles lies between 1.087 and 1.094 in the row. The
coupling shares come from ``make crosstalk-cause`` run by hand on a table
that lists these nets (report ``build/checks/crosstalk_dev/cause_clock/``).

Every run writes the derate as the timer applies it on the largest stage.
In run 4, ``func`` at the slow corner::

   derate seen on the largest stage: g_tile[7].u_tile/u_tile_gate.u_icg/GCLK (net g_tile[7].u_tile/_08718_)
   late 1.0944, rising wire to g_tile[7].u_tile/clkbuf_1_0__f__08718_/A 6.55 ps, expected 6.55 ps,
   cell from g_tile[7].u_tile/u_tile_gate.u_icg/CLK 24.16 ps, expected 24.16 ps

The net there is the tile's own net object inside the row's hierarchy. For
a net that crosses a tile pin, the same check was called by hand once in a
copy of run 4's ``func`` slow session (script ``check_flat_timing.tcl`` of
commit f8570b9 sourced, then ``check_stage_derate`` on the stage), on the
row's ``clknet_leaf_1_clk``, which reaches tile 0's root buffer through the
tile's ``clk`` net::

   clock stage check func slow: clkbuf_leaf_1_clk/Y (net clknet_leaf_1_clk) late 1.0873, rising wire to
   g_tile[0].u_tile/clkbuf_0_clk/A 12.50 ps, expected 12.50 ps, cell from clkbuf_leaf_1_clk/A 30.02 ps, expected 30.01 ps

Port budgets
------------

The port budgets of both levels count from a reference pin. The row's
constraints and the tile's take the register whose clock arrives nearest the
mean of the level's register clock arrivals (``at_mean_arrival`` of the
sign-off helper) and set every input and output delay against its clock pin.
For the row the port constraints of its own timing name one pin per clock
and corner (``g_tile[2].u_ctx_slice.ctx_data[21]`` for ``clk`` and
``u_axi.gen_ptr[153]`` for ``clk_axi`` in ``func`` at the slow corner). The
tile, timed alone, resolves its constraints in the session and takes one pin
for every port (``g_bank[5].u_bank.read_in_range`` at the slow corner,
``g_bank[6].u_bank.read_row[0]`` at the fast). A budget stands for a
register outside the block that is clocked with the block's registers, not
for a wire of the block. Up to run 4 the clock derates moved the reference
pin with the rest of the tree, and the timer gives an input no common path
credit between its reference pin and the capturing register, so the
crosstalk on the shared trunk counted against the budget on both sides.

Each estimate session therefore fixes the budgets before the clock derates
go on. It writes its constraints as read (``*_estimate.ports.sdc``), reads
each reference pin's arrival of the budget's clock edge as the session times
it, with the constraints' own 0.95 and 1.05 derates, and sets each delay
again against the clock's own edge as a number, with
``-source_latency_included``. The arrival is the one that the timer takes
for that budget: the early one for an input's minimum and an output's
maximum delay, and the late one for an input's maximum and an output's
minimum. The derates then act on the capturing or launching register inside
the block and no longer on the budget. Plain flat timing and sign-off keep
the reference pins.

Before the derates, every input port must time exactly as before (setup and
hold slack at the port within 0.01 ps), and the constraints written again
after the change must hold no reference pin and exactly the fixed delays.
Outputs do change. The timer gives an output the common path credit between
its launching register and the reference pin, and a register outside the
block shares none of the block's tree, so the fixed budget drops that credit.
The session checks that no output gains and that none loses more than the
spread of its reference arrival (late minus early). The fixed values, with
the port slacks before and after, are listed in ``*_estimate.ports.tsv``. In
run 7 at the slow corner:

.. list-table::
   :header-rows: 1

   * - Level, mode
     - Delays fixed (input / output)
     - Largest output loss before the derates
     - Largest move of a reference under the derates
   * - row ``func``
     - 1,880 / 1,844
     - 58.0 ps (``drain_data[39]``, setup)
     - +20.7 ps (late arrival of ``ctx_data[21]``, 501.8 ps)
   * - row ``shift``
     - 1,880 / 1,844
     - 58.0 ps (``drain_data[38]``, setup)
     - +20.3 ps
   * - tile, both modes
     - 404 / 270
     - 19.6 ps (``ctx_shadow_free[0]``, setup)
     - +11.3 ps (late arrival, 216.9 ps)

At the fast corner the largest output loss is 30.7 ps at the row and 18.1 ps
at the tile.

The worst hold path of run 4 and two outputs, as the timer reports them in
``func`` at the slow corner. The run 4 column comes from a session by hand
with the session script of commit 8c415b3 on run 7's files, which repeated
run 4's figures (-143.3 ps setup, -32.9 ps hold), and the run 7 column from
the same session with the script of commit 48573ee (files in
``build/checks/crosstalk_dev/ports3/``):

.. list-table::
   :header-rows: 1

   * - Path
     - Run 4
     - Run 7
   * - ``scan_in[201]`` into tile 2's ``return_read_pointer[1]``, hold
     - reference early 415.0 ps, capture late 526.2 ps, slack -32.9 ps
     - budget fixed at 434.5 ps, capture late 526.2 ps, slack -13.4 ps
   * - tile 7's ``u_return.pointer`` to ``col_load_data[505]``, setup
     - launch 538.5 ps, reference early 415.0 ps (1,358.0 ps at the next
       edge) with 29.0 ps of path pessimism credit, slack -87.1 ps
     - launch 538.5 ps, budget fixed at 434.5 ps, no credit, slack
       -96.6 ps
   * - ``u_axi.axi_rvalid`` to ``axi_rvalid``, setup
     - launch 504.1 ps, reference early 412.8 ps with 75.6 ps of credit,
       slack -47.2 ps
     - launch 504.1 ps, budget fixed at 425.8 ps, no credit, slack
       -109.9 ps

Under the derates the reference pins of these budgets arrive at 415.0 ps
early (``ctx_data[21]``) and 412.8 ps (``gen_ptr[153]``), against 434.5 ps
and 425.8 ps before them. The scan input gains the 19.5 ps by which the
derates had pulled its reference early. The outputs gain the same on their
reference and lose the credit, which was 54.6 ps before the derates on
``axi_rvalid`` (-42.9 ps to -96.3 ps) and 15.4 ps on ``col_load_data[505]``
(-54.6 ps to -70.0 ps).

Results on release 1.4
----------------------

With the budgets fixed the estimate still fails, on the descriptor bus, on
the row's outputs and on short hold paths from the row's inputs. Run 7::

   FAIL crosstalk: row setup func slow: WNS -143.3 ps, TNS -36977.4 ps, worst u_sequencer.bus_data[48]$_DFFE_PP_/QN to g_tile[0].u_ctx_slice.ctx_data[48]$_DFF_P_/D
   FAIL crosstalk: row hold func slow: WNS -13.4 ps, TNS -22.7 ps, worst scan_in[201] to g_tile[2].u_stream_slice.return_read_pointer[1]$_SDFF_PP0_/SI
   FAIL crosstalk: row hold func fast: WNS -25.1 ps, TNS -3085.6 ps, worst col_store_data[55] to g_tile[0].u_tile/g_gen[3].u_agen.issue_wdata[7]$_DFFE_PP_/D
   FAIL crosstalk: tile setup func slow: WNS -8.6 ps, TNS -8.6 ps, worst u_fill.fp_rdata[3]$_DFFE_PP_/QN to fp_rdata[3]
   FAIL crosstalk: tile hold func fast: WNS -2.8 ps, TNS -5.8 ps, worst col_store_data[13] to g_gen[0].u_agen.issue_wdata[13]$_DFFE_PP_/D

Run 7's cells give WNS / TNS in ps, the others WNS in ps as setup / hold.
The budgets fixed are run 7, the stage derates run 4, one factor per level
run 1, the bound is the coupling bound's sessions of these runs (the same
figures), and the last column comes from run 1's estimate sessions without
clock derates, run by hand as described below.

.. list-table::
   :header-rows: 1

   * - Level, mode, corner
     - Setup, budgets fixed
     - Hold, budgets fixed
     - Stage derates
     - One factor per level
     - Setup x2 / hold x0, bound
     - Without clock derates
   * - row ``func`` slow
     - -143.3 / -36,977.4
     - -13.4 / -22.7
     - -143.3 / -32.9
     - -159.8 / -45.6
     - -134.0 / +7.5
     - -120.1 / +7.6
   * - row ``func`` fast
     - +144.9 / 0.0
     - -25.1 / -3,085.6
     - +131.6 / -37.3
     - +125.6 / -39.3
     - +151.4 / -4.0
     - +156.9 / -6.1
   * - row ``shift`` slow
     - +6,052.1 / 0.0
     - -14.1 / -24.1
     - +6,062.0 / -33.2
     - +6,041.4 / -46.3
     - +6,080.3 / +7.2
     - +6,081.0 / +6.9
   * - row ``shift`` fast
     - +6,526.1 / 0.0
     - -26.3 / -3,541.3
     - +6,516.1 / -38.0
     - +6,505.3 / -40.4
     - +6,530.2 / -4.6
     - +6,536.5 / -7.4
   * - tile ``func`` slow
     - -8.6 / -8.6
     - +1.9 / 0.0
     - -7.9 / -8.8
     - -11.4 / -14.0
     - +8.7 / +16.9
     - +14.4 / +13.8
   * - tile ``func`` fast
     - +216.7 / 0.0
     - -2.8 / -5.8
     - +210.4 / -9.1
     - +209.4 / -11.0
     - +222.7 / +3.8
     - +222.9 / +3.9
   * - tile ``shift`` slow
     - +6,410.4 / 0.0
     - +1.9 / 0.0
     - +6,399.1 / -8.8
     - +6,397.7 / -14.0
     - +6,409.1 / +16.9
     - +6,416.2 / +13.8
   * - tile ``shift`` fast
     - +6,653.7 / 0.0
     - -2.8 / -5.8
     - +6,647.4 / -9.1
     - +6,646.4 / -11.0
     - +6,659.7 / +3.8
     - +6,659.9 / +3.9

Run 4's TNS was -50,508.1 ps for the row's setup in ``func`` at the slow
corner, -85.4 ps for its hold there and -9,201.4 ps at the fast corner, and
-610.2 ps for the tile's setup. Run 1's was -91,255.3 ps for the row's setup
in ``func`` at the slow corner and -385.1 ps for its hold. The column without
clock derates comes from the same estimate sessions with ``CLOCK_LATE`` and
``CLOCK_EARLY`` left out, run once by hand with the session script of commit
b79ee7c on the SPEFs that the target wrote at that commit
(``CHECK_NAME=no_clock_derate``, reports in ``build/checks/crosstalk_diag/``).
Those sessions kept the reference pins. The data nets' rewrite has not
changed since, so the column still separates the two parts of the estimate
for register paths.

On the data nets alone the descriptor bus from ``bus_data[16]`` to tile 0's
context slice reads -120.1 ps. With one factor per level the clock took a
further 39.7 ps off it (-159.8 ps), and with the stage derates 23.1 ps
(-143.2 ps, second to bit 48 at -143.3 ps in runs 4 and 7). On bit 48's path
the launch clock arrives at 514.7 ps, the capture clock at 415.0 ps, and
path pessimism removal gives back 29.0 ps. On bit 16 with one factor these
were 518.4 ps, 407.4 ps and 28.1 ps, and without clock derates 492.0 ps,
433.4 ps and 15.4 ps. The stage derates help less than the mean factor
suggests, because the row's trunk is long and couples more than the tile
leaves that make most of the 5,559 stages. The 13 buffers from the port to
the leaf that clocks tile 2's slices carry late factors of 1.008 to 1.065
(mean 1.040) and early factors of 0.93 to 0.99.

In run 4 every failing hold endpoint started at an input port, and the
clock derates moved the budget's reference pin. For ``scan_in[201]`` the
reference and the capturing flop share the trunk down to
``clkbuf_leaf_21_clk``, reached at 372.3 ps early and 468.2 ps late, and all
of that spread counted against the budget. With the budgets fixed the row's
hold improves by 19.5 ps at the slow corner and by 12.2 ps at the fast, and
the tile's hold passes at the slow corner and fails by 2.8 ps at the fast.
Every failing hold endpoint still starts at an input port: at the slow
corner the scan inputs into tiles 1 and 2, at the fast corner the store
lanes (186 of the 200 listed, into tiles 0 to 2 and 5 to 7) and a few scan
inputs, and in the tile the store lanes and one fill input. What is left is the capture clock's own
crosstalk late against a budget that no longer moves, together with the data
nets. The 200 setup failures of the tile from ``stall_in`` are gone.

Setup on register paths does not change. The outputs get worse, because
they lose the credit against the reference pin (section *Port budgets*). Of
the first 200 failing setup endpoints of the row in ``func`` at the slow
corner, 114 are register paths (118 in run 4), 86 end at an output (46) and
none starts at an input (36). The worst output is ``axi_rvalid`` at
-109.9 ps (-47.2 ps in run 4), then ``axi_rdata[31]`` and
``col_load_data[505]``. The tile's setup fails on one output,
``fp_rdata[3]``, at -8.6 ps, of which 12.1 ps is the credit lost before the
derates (+15.4 ps to +3.3 ps). The classes of the failing endpoints are
sorted again in the record *Crosstalk cause report*.

Bad inputs
----------

Runs 2 and 3 were made once at commit b79ee7c, runs 5 and 6 once at commit
2a08eb8, whose session script is that of run 4. For runs 5 and 6 the
sessions were started by hand with the target's settings on run 4's files,
except for the one stage file named, into a copy of the target's small
result files (logs, exit codes, summaries, path tables, driver maps), which
was then judged with ``make crosstalk-report
CROSSTALK_DIR=build/checks/crosstalk_bad``. Runs 8 to 12 were made once at
commit 48573ee. Runs 8 to 10 are the tile's ``func`` slow estimate session
started by hand with the target's settings on run 7's files and a bad
constraint file as ``TILE_SDC`` (files in
``build/checks/crosstalk_bad/ports/``). The same session on the unchanged
written file repeats run 7's figures (-8.6 ps setup, +1.9 ps hold). A
reference pin that does not exist never reaches the port step, because
reading the constraints already fails on it. Each failed:

.. list-table::
   :header-rows: 1

   * - Input
     - Result
   * - Run 2: a copy of the target's results at b79ee7c without the row's
       ``func`` fast estimate log, judged with ``make crosstalk-report
       CROSSTALK_DIR=build/checks/crosstalk_bad``
     - ``FAIL crosstalk: row func fast: no session log
       build/checks/crosstalk_bad/row/func_fast_estimate.log``, no PASS or
       FAIL line for the row's ``func`` fast checks, exit 2
   * - Run 3: the window file of the row's doubled ``func`` slow session,
       from the target at b79ee7c, with one number on line 1,000 mangled
       (``734.089x``), rewritten with the target's own command
     - ``FAIL crosstalk: build/checks/crosstalk_bad/func_slow_coupling2.windows:1000:
       unparsed line: pin _19359_/Y timed clk 526.763 734.089x``, no
       rewritten SPEF, exit 1
   * - Run 5: the stage file of the row's doubled ``func`` slow session
       with the last number on line 1,000 mangled (``26.53x``), as the
       estimate session's late stage file
     - ``FAIL crosstalk_estimate: unparsed line in
       build/checks/crosstalk_bad/stages/func_slow_coupling2_mangled.stages:
       stage clkbuf_leaf_11__05670_/Y ... 25.1925 26.53x``, session exit 1
       before any timing line, then ``FAIL crosstalk: row func slow: ...
       unparsed line ...`` in the report, exit 2
   * - Run 6: the stage file of the row's uncoupled ``shift`` slow session
       without the five lines of ``clkbuf_leaf_21_clk`` (end count made to
       match), as the early stage file
     - ``FAIL crosstalk_estimate: shift slow: clock net driven by
       clkbuf_leaf_21_clk/Y has no measured stage with the couplings doubled
       or dropped``, session exit 1, then ``FAIL crosstalk: row shift slow``
       in the report, exit 2
   * - Run 8: the tile's ``func`` constraints as its slow session writes
       them, with the reference pin of ``fp_wdata[4]``'s minimum delay
       renamed to ``read_in_rangeX``, a pin that does not exist
     - the timer's error that the input delay's reference pin names nothing,
       then ``FAIL crosstalk_estimate: func slow: read_sdc: ...``, session
       exit 1 before the port step
   * - Run 9: the same file with that reference pin moved to the register's
       ``D`` pin, which is no clock pin
     - ``FAIL crosstalk_estimate: func slow: reference pin
       g_bank[5].u_bank.read_in_range$_DFFE_PP_/D of input delay at
       fp_wdata[4] is not on a clock network``, session exit 1
   * - Run 10: the same file with ``-clock_fall`` on that delay
     - ``FAIL crosstalk_estimate: func slow: port delay with -clock_fall not
       resolved: set_input_delay 0.000000 -clock [get_clocks {clk}]
       -clock_fall -rise -min ...``, session exit 1
   * - Run 11: run 7's small result files with run 9's log and exit code as
       the tile's ``func`` slow estimate, judged with ``make
       crosstalk-report CROSSTALK_DIR=build/checks/crosstalk_bad/ports_judge``
     - ``FAIL crosstalk: tile func slow: ... unparsed result line: FAIL
       crosstalk_estimate: func slow: reference pin ... is not on a clock
       network``, exit 2
   * - Run 12: the same copy with run 4's log of that session, which has no
       port lines
     - ``FAIL crosstalk: tile func slow: ... no ports, ports_derated line``,
       exit 2

Run time
--------

Run 7 took 3 min 33 s of wall time, as did the first run at commit
fefc2ab. Run 4 took 3 min 40 s, and the first run with stage derates at
commit e842274 3 min 28 s, with two sessions or rewrites at a time and 3
threads a session. The port step writes the constraints twice and times the
ports once more before the derates. A row estimate session timed alone took
15.9 s at commit fefc2ab, against 11.5 s without the step. Writing the stage files and applying about 5,600 stage
derates adds a few seconds to each row session. Run 1 took 3 min 12 s. In the run at commit b79ee7c (3 min 20 s) the steps
took 80 s for the coupling bound's target (port
constraints, band report, capacitance classes and its eight sessions), 8 s
for the tile's doubled and uncoupled sessions, 62 s for the eight rewrites,
25 s for the eight estimate sessions and 25 s for the self-check. A row
rewrite takes 27 s and 0.7 GB, a row estimate session 8 s and 1.7 GB. The
rewritten SPEFs, about 260 MB each for the row, stay in
``build/checks/crosstalk/`` (2.4 GB in all).

Not covered
-----------

- This is an estimate, not a signal integrity analysis. It has no
  aggressor alignment within a window and no filtering of small couplings,
  and its windows come from one pass of the doubled and uncoupled sessions
  rather than being recomputed until no pair changes.
- Glitch noise is not analysed.
- A stage's factors are the worst over its loads and both transitions and
  apply to its cell and net for every load. Derates scale delays and not
  slews, so the clock slews at the registers stay those of the 1x tree.
- The self-check of the derates reads one stage per session, the one with
  the largest late factor, and its rising edge only.
- A port budget is a number fixed at its reference pin's arrival before the
  derates. The register outside the block sees no crosstalk of its own, nor
  that of the wires between the blocks. At the row that is the wiring of the
  chip, at the tile the row's.
- A fixed output budget has no common path credit against its launching
  register. That takes up to 58.0 ps off the row's outputs before any
  crosstalk (``axi_rvalid`` -47.2 ps in run 4, -109.9 ps in run 7), and
  sign-off, which keeps the reference pins, gives the credit. Whether an
  output should keep part of that credit, as far as the register outside
  shares the clock's path, is open.
- The port step resolves only budgets against the rising edge of a clock
  with one reference pin each, and fails on any other form (``-clock_fall``,
  a latency option, a port with budgets with and without a reference pin).
- A window is one interval per clock from the earliest to the latest edge,
  rising and falling together, so a net that switches only late in the
  cycle on one edge still covers the whole span.
