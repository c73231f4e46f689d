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
CHECK_FLAT_JOBS=2 CHECK_THREADS=3`` at commit 402b9f1. The same target at
commit b79ee7c, whose scripts differ only in comments and in the closing
line of the bound, wrote the identical report, and the runs by hand below
were made at that commit on its results.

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
clock path derates instead. In the estimate session, where the tree keeps
its couplings at 1x, every register clock pin's rising arrival is compared
with its arrival in the doubled session (late) and in the session without
coupling (early). The largest late ratio and the smallest early ratio over
all sinks, the tiles' own flops included, are multiplied onto the cell and
net derates that the constraints set (0.95 and 1.05) and applied with
``set_timing_derate -clock``. Common path pessimism removal then takes the
shared part of launch and capture off again. A constraint file without a
readable early or late cell and net derate stops the session.

The target fails on a missing session result, window file, sink file,
rewrite or path file, on any line of these that it cannot parse, on a
session that crashes or exceeds ``CHECK_FLAT_TIMEOUT``, and on a setup or
hold WNS below zero. It writes ``build/checks/crosstalk/crosstalk.rpt`` and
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

.. list-table::
   :header-rows: 1

   * - Level, corner
     - Late ratio (sink)
     - Early ratio (sink)
     - Clock path derates applied, late / early
   * - row, slow
     - 1.0536 (``g_tile[0].u_tile/g_gen[2].u_agen.issue_wdata[4]``)
     - 0.9400 (``g_tile[0].u_tile/g_gen[3].u_agen.issue_wdata[15]``)
     - 1.1063 / 0.8930
   * - row, fast
     - 1.0524
     - 0.9425
     - 1.1050 / 0.8954
   * - tile, slow
     - 1.0661 (``g_gen[2].u_agen.issue_wdata[4]``)
     - 0.9250 (``g_gen[3].u_agen.issue_wdata[15]``)
     - 1.1194 / 0.8787
   * - tile, fast
     - 1.0569
     - 0.9348
     - 1.1097 / 0.8881

The factors are the same in both modes at each corner. They are taken over 71,854 sinks in the row and 8,325 in the
tile, none without an arrival.

Results on release 1.4
----------------------

The estimate fails, as expected, on the descriptor bus and on hold::

   FAIL crosstalk: row setup func slow: WNS -159.8 ps, TNS -91255.3 ps, worst u_sequencer.bus_data[16]$_DFFE_PP_/QN to g_tile[0].u_ctx_slice.ctx_data[16]$_DFF_P_/D
   FAIL crosstalk: row hold func slow: WNS -45.6 ps, TNS -385.1 ps, worst scan_in[201] to g_tile[2].u_stream_slice.return_read_pointer[1]$_SDFF_PP0_/SI
   FAIL crosstalk: tile setup func slow: WNS -11.4 ps, TNS -2130.5 ps, worst stall_in to g_bank[1].u_bank.g_row[3].u_gate.u_icg/ENA

.. list-table::
   :header-rows: 1

   * - Level
     - Mode
     - Corner
     - Setup WNS / TNS (ps)
     - Hold WNS / TNS (ps)
     - Bound, setup x2 / hold x0 (ps)
     - Without clock derates, setup / hold (ps)
   * - row
     - ``func``
     - slow
     - -159.8 / -91,255.3
     - -45.6 / -385.1
     - -134.0 / +7.5
     - -120.1 / +7.6
   * - row
     - ``func``
     - fast
     - +125.6 / 0.0
     - -39.3 / -12,164.9
     - +151.4 / -4.0
     - +156.9 / -6.1
   * - row
     - ``shift``
     - slow
     - +6,041.4 / 0.0
     - -46.3 / -424.8
     - +6,080.3 / +7.2
     - +6,081.0 / +6.9
   * - row
     - ``shift``
     - fast
     - +6,505.3 / 0.0
     - -40.4 / -13,063.4
     - +6,530.2 / -4.6
     - +6,536.5 / -7.4
   * - tile
     - ``func``
     - slow
     - -11.4 / -2,130.5
     - -14.0 / -80.0
     - +8.7 / +16.9
     - +14.4 / +13.8
   * - tile
     - ``func``
     - fast
     - +209.4 / 0.0
     - -11.0 / -360.4
     - +222.7 / +3.8
     - +222.9 / +3.9
   * - tile
     - ``shift``
     - slow
     - +6,397.7 / 0.0
     - -14.0 / -80.0
     - +6,409.1 / +16.9
     - +6,416.2 / +13.8
   * - tile
     - ``shift``
     - fast
     - +6,646.4 / 0.0
     - -11.0 / -360.4
     - +6,659.7 / +3.8
     - +6,659.9 / +3.9

The last column comes from the same estimate sessions without the clock
derates (``CLOCK_LATE`` and ``CLOCK_EARLY`` left out), run once by hand with
the session script of commit b79ee7c on the SPEFs that the target wrote at
that commit (``CHECK_NAME=no_clock_derate``, reports in
``build/checks/crosstalk_diag/``). It separates the two parts of the
estimate.

On the data nets alone the descriptor bus path from ``bus_data[16]`` to tile
0's context slice reads -120.1 ps, against -132.0 ps for the same path in
the bound (whose worst, -134.0 ps, is on bit 48). Its data path is 939.2 ps
against the bound's 950.8 ps, because the couplings to clock nets, to quiet
nets and the few pairs that do not overlap count once. The clock
derates then take a further 39.7 ps: the launch clock arrives at 518.4 ps
instead of 492.0 ps, the capture clock at 407.4 ps instead of 433.4 ps, and
path pessimism removal gives back 28.1 ps instead of 15.4 ps, since the
sequencer and tile 0's slice part early in the row's tree.

Of the row's failing hold endpoints in the endpoint table (the 200 worst of
each session), all but one in each slow session start at an input port
(``col_store_data``, ``col_store_valid``, ``scan_in``), and so do the 200
worst failing setup endpoints of the tile (``stall_in``). A port's
budget counts from the reference pin that the row's own timing chose, and
the timer removes no common path pessimism between that pin and the
capturing register, so the clock derates apply to the whole tree on both
sides. On ``scan_in[201]`` into tile 2 the reference pin's clock arrives at
408.4 ps (early) and the capturing flop's at 532.3 ps (late). Without the
derates the tile passes everywhere, and the row's hold is -6.1 ps in
``func`` and -7.4 ps in ``shift`` at the fast corner, on
``col_store_data[55]`` into tile 0. The row's setup failures are
register paths (166 of the first 200 in ``func`` at the slow corner), on
the descriptor bus first.

Bad inputs
----------

Each was run once at commit b79ee7c and failed:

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

Run time
--------

Run 1 took 3 min 12 s of wall time with two sessions or rewrites at a time
and 3 threads a session. In the run at commit b79ee7c (3 min 20 s) the steps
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
- One late and one early clock factor serve the whole tree of a level at a
  corner, the worst over all sinks, so branches with less coupling are
  derated as much as the worst one.
- The clock derates act on input and output port paths without any common
  path credit against the budget's reference pin, which is why the hold
  checks fail far beyond the bound. Whether the budget should count from a
  reference pin derated in the same way is open.
- A window is one interval per clock from the earliest to the latest edge,
  rising and falling together, so a net that switches only late in the
  cycle on one edge still covers the whole span.
