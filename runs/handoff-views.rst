Hand-off views
==============

``make handoff`` writes the views of the tile and the row into
``build/handoff/<level>/`` and reads each set back in sessions of its own.
The current views are those of the centre-gap row of release 1.1, from
``make handoff`` at commit 50de163 on tile run 3 and row run 35 (section
Centre-gap row). Release 1.0's views are those of the release build of
commit fccf0f5, in which ``make signoff`` and ``make handoff`` ran from a
clean checkout (section Release build), and are kept as history. Runs 0 to 3 are the first pass, on the final
layouts of tile run 3 (run record *Tile clock tree, routing and views*) and
row run 10 (run record *Row clock tree, routing and GDS*), and are kept for
the history of the scripts.

What is built
-------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Files
     - Source
   * - ``<level>.gds``, ``<level>.lef``, ``<level>_{slow,fast,typical}.lib``,
       ``<level>.spef``
     - Copied from the flow's final layout and views (``flow/finish.tcl``,
       ``flow/gds.py``, ``flow/abstract.tcl``)
   * - ``<level>.v``, ``<level>_physical.v``
     - ``handoff/netlist.tcl`` on ``final.odb``. Physical-only cells are
       those with supply pins alone.
   * - ``<level>_{func,shift}_{slow,fast,typical}.sdc``
     - ``handoff/write_sdc.tcl``, from the project's constraints, the
       netlist, the SPEF and the abstracts, one session a mode and corner
   * - ``pins.rst``
     - ``handoff/pins.py`` on ``final.def``

``flow/abstract.tcl`` already writes each Liberty view in a session that
loads that corner alone, and from ``abstract_<corner>.sdc``, a copy of the
functional constraints without the ``set_driving_cell`` lines. ``make
handoff`` refuses a view older than its final database and an
``abstract_<corner>.sdc`` that sets a driving cell. ASAP7 has one set of
extraction rules, so each level has one SPEF for every corner.

First pass
----------

These runs took the layouts as they stood, with ``HANDOFF_LAYOUT`` empty,
so that no stage of the flow ran. The two levels ran side by side with two
threads a session, four in run 1. The tile had 23,394 logical and 100,576
physical-only instances (99,200 fill, 1,376 taps), and row run 10 had
29,810 and 362,592 (360,566 fill, 2,026 taps).

Run 0: stale row views
~~~~~~~~~~~~~~~~~~~~~~

The reference row's LEF and Liberty were written at 06:10 and its
``final.odb`` at 07:27, and ``views.stamp`` names another ``final.stamp``
than the present one. The first ``make handoff`` stopped::

   FAIL handoff: build/mcol_row/mcol_row.lef is older than build/mcol_row/final.odb

The three views were rewritten by ``flow/abstract.tcl``, one corner a
session, with the settings that ``make row-abstract`` gives (3 to 4 s each),
and the hand-off went ahead on them.

Runs 1 to 3: stand-alone SDC
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The project's constraints take every port delay from the mean clock arrival
through the sign-off helper, which returns a reference register. The
hand-off SDC folds that register's arrival into the delays, the late one in
``-max`` and the early one in ``-min``. Each mode and corner is then timed
twice on the same netlist and SPEF, once with the hand-off SDC in ``sta``
and once with the project's SDC, and ``handoff/compare_sdc.py`` fails a
difference over 2 ps in any of six figures (worst setup and hold, and both
from inputs and to outputs).

In run 1 the router picked the reference register. The row's AXI outputs
then missed hold by 150.6 ps at the fast corner, against +9.3 ps on the
project's SDC::

   FAIL compare_sdc: func fast: largest difference -159.9 ps in hold (-150.6 against 9.3)
   FAIL compare_sdc: shift slow: largest difference -10.7 ps in setup (6459.5 against 6470.2)

The timer gives the ports of a generated clock its latency up to the
generating pin (217 to 249 ps to the AXI gate at the fast corner), which
the folded arrival already holds. Those delays are now marked
``-source_latency_included``. In ``shift`` the router's branch of the
helper took another register than the timer's (tile, slow: 199.6 against
204.9 ps), so the SDC is now written in OpenROAD from the netlist, the
SPEF and the abstracts.

In run 2 the tile agreed within 0.1 ps and the row's ``shift`` missed by
2.8 ps at the slow corner. Plain ``sta`` has no layout database, so the
helper counts the tiles' timing models among the registers. The project's
SDC is now read in OpenROAD with the abstracts, as sign-off reads it. In
the first attempt at run 3 those sessions stopped at ``link_design``, whose
result OpenROAD leaves empty, and the comparison failed with ``figures
missing (6 and 0 of 6)`` at every mode and corner. Run 3 accepts that
result.

.. list-table:: Largest difference between hand-off and project SDC (ps)
   :header-rows: 1

   * - Run
     - Tile ``func``
     - Tile ``shift``
     - Row ``func``
     - Row ``shift``
   * - 1
     - 0.5
     - 10.2
     - 215.6
     - 10.7
   * - 2
     - 0.1
     - 0.1
     - 0.5
     - 2.8
   * - 3
     - 0.1
     - 0.1
     - 0.1
     - 0.1

Read-back of run 3
~~~~~~~~~~~~~~~~~~

GDS, in KLayout: the top cell's outline equals the LEF's size, and only
the SRAM is an empty cell::

   outline of mcol_row: (0.000 0.000) to (555.714 149.040) um
   LEF build/handoff/mcol_row/mcol_row.lef: SIZE 555.714 BY 149.040
   218 cells placed in mcol_row; without layout: fakeram_256x64

Physical netlist, linked in OpenROAD on the LEF views: every supply pin has
a net (row: 360,566 spacers, 2,026 taps, 29,801 cells, 9 blocks).

LEF and Liberty, in OpenROAD, in a top that holds the level as a macro and
passes each pin to a port, with ``clk`` at 943 ps and zero port delays.
LEF, Liberty and netlist name the same 1,863 signal pins of the row and 338
of the tile, at each corner::

   arcs: 1857 of 1862 signal pins have a timed path through the macro; without: axi_araddr[0], axi_araddr[1], axi_awaddr[0], axi_awaddr[1], scan_en
   arcs: 336 of 337 signal pins have a timed path through the macro; without: scan_en

The row ignores the low two address bits, and the models are built in
``func``, where ``scan_en`` is held low. In the slow model of the row the
clock tree takes 416.8 ps, ``clk`` to ``col_load_data[0]`` takes 319.7 ps,
to ``stall_out`` 133.1 ps and to ``axi_rdata[0]`` 219.9 ps, and
``col_store_data[0]`` must arrive 183.2 ps before the clock edge at the
pin. Every AXI arc is related to ``clk``.

Netlist, SPEF and hand-off SDC, in ``sta`` (read_liberty, read_verilog,
link_design, read_spef, read_sdc, report_checks, report_check_types):

.. list-table:: Worst slack on the hand-off SDC, setup / hold (ps)
   :header-rows: 1

   * - Level, mode
     - Slow
     - Typical
     - Fast
   * - Tile ``func``
     - +18.1 / +33.1
     - +154.5 / +17.6
     - +225.2 / +7.2
   * - Tile ``shift``
     - +6,460.2 / +35.1
     - +6,598.3 / +22.6
     - +6,670.7 / +13.6
   * - Row ``func``
     - +0.4 / +27.8
     - +135.9 / +16.9
     - +190.5 / +9.3
   * - Row ``shift``
     - +6,468.3 / +38.2
     - +6,610.3 / +18.3
     - +6,684.3 / +6.5

The row's slow setup is +0.4 ps here, against +3.3 ps at sign-off, whose
extraction is its own. Every loaded driver is annotated. The unannotated
drivers are carry outputs of full adders that drive no load (7 in the tile,
24 in the row). Reading the SPEF again after the SDC moved no figure.

``check_setup`` is clean in ``func``. In ``shift`` it lists 8,336
unconstrained endpoints in the tile (8,229 scan inputs, the rest outputs)
and 6,511 in the row (4,636 scan inputs, 811 data inputs of the ``ctx_``
and stream slices' registers, tile model inputs and outputs). The timer passes no rising
edge of ``clk_scan`` through a clock gate whose test enable case analysis
holds high, so every register behind a gate has no clock in ``shift``. At a
gate's output only the falling edge arrives::

   (clk_scan v) r ---:--- f 5181.77:5219.87

The project's ``shift`` SDC gives the same counts. With the hand-off
``shift`` SDC less its ``set_case_analysis`` line, no endpoint is
unconstrained, the tile holds (+33.1 ps slow, +7.2 ps fast), and the row
misses hold from ``scan_en`` to ``u_stream.drain_valid$_SDFF_PP0_/SE`` by
53.6 ps at the slow corner and 42.1 ps at the fast corner.

At the fast corner ``report_check_types -violators`` lists 137 output pins
of the tile and 37 of the row below the FF libraries' ``min_capacitance``,
the first index of their tables (132 of the tile's on
``AND5x1_ASAP7_75t_R``). No limit of the specification asks for it, and it
was not judged further.

Checks on bad inputs
--------------------

.. list-table::
   :header-rows: 1
   :widths: 25 35 40

   * - Check
     - Input
     - Result
   * - View age
     - The reference row's views (run 0)
     - ``FAIL handoff: build/mcol_row/mcol_row.lef is older than ...``
   * - Driving cell
     - ``set_driving_cell`` appended to the tile's ``abstract_fast.sdc``
     - ``FAIL handoff: build/mcol_tile/abstract_fast.sdc sets a driving cell``
   * - SDC folding
     - A tile SDC line ``set_input_delay {*}$core 400 $lane_inputs``
     - ``FAIL write_sdc: cannot fold: set_input_delay {*}$core 400 $lane_inputs``
   * - SDC comparison
     - Runs 1, 2 and the first attempt at run 3
     - As above
   * - GDS
     - The row's GDS against the tile's LEF
     - ``FAIL read_gds: GDS outline 555.714 x 149.040 um ... differs from
       the LEF size 62.694 x 124.740 um``
   * - Pins
     - The tile's LEF and Liberty against the row's netlist
     - ``FAIL read_macro: mcol_tile slow: netlist and LEF pins differ``
   * - Supplies
     - The tile's logical netlist as the physical one
     - ``FAIL read_physical: mcol_tile: 46788 supply pins without a net``
   * - Parasitics
     - The tile's SPEF with every second net left out
     - ``FAIL read_timing: mcol_tile func slow: 11812 loaded drivers
       without parasitics``

Release build
-------------

The release build of commit fccf0f5 ran ``make signoff`` and ``make
handoff`` from a clean checkout, side by side in one build folder. ``make
handoff`` started at 10:49:17, while the row's sign-off was under way, with
``HANDOFF_LAYOUT`` at its default and four threads a session. The layout
step found the layouts that ``make signoff`` had built up to date, and
wrote only the row's abstract and three timing models, which ``make
signoff`` does not need (``flow/abstract.tcl``, 12 s). The two levels then
ran one after the other. The GDS of each level is the file that its sign-off
judged (same SHA-256 as in its ``report.json``), and the tile's LEF and
Liberty views are those that the row's sign-off read.

Every read-back passed at both levels, and ``make handoff`` ended without a
failure.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Read-back
     - ``mcol_tile``
     - ``mcol_row``
   * - GDS, in KLayout
     - Outline 62.694 x 124.740 um, equal to the LEF. 215 cells placed,
       none without layout
     - Outline 555.714 x 149.040 um, equal to the LEF. 209 cells placed,
       only ``fakeram_256x64`` without layout
   * - Physical netlist
     - 123,970 instances (23,394 cells, 99,200 fill, 1,376 taps), no
       supply pin without a net
     - 391,668 instances (30,380 cells, 9 blocks, 359,253 fill, 2,026
       taps), no supply pin without a net
   * - LEF, Liberty and netlist, each corner
     - The same 338 signal pins. 336 of 337 have a timed arc, all but
       ``scan_en``
     - The same 1,863 signal pins. 1,857 of 1,862 have a timed arc, all but
       ``scan_en`` and the address bits 1:0
   * - Hand-off against project SDC
     - Largest difference 0.1 ps
     - Largest difference 0.1 ps
   * - Timing on the hand-off SDC
     - No violation. ``check_setup`` clean in ``func``, 8,336
       unconstrained endpoints in ``shift``
     - No violation. ``check_setup`` clean in ``func``, 6,511
       unconstrained endpoints in ``shift``

From the row's ``readback.rpt``::

   == mcol_row read back in 380 s
   outline of mcol_row: (0.000 0.000) to (555.714 149.040) um
   209 cells placed in mcol_row; without layout: fakeram_256x64
   supply pins without a net: 0
   pins: LEF, Liberty and netlist name the same 1863 signal pins
   PASS compare_sdc: func slow: largest difference +0.0 ps in setup (16.4 against 16.4)
   PASS compare_sdc: func fast: largest difference +0.1 ps in setup (193.7 against 193.6)
   FIGURE setup from inputs 18.2 ps (fill_valid to u_stream.fill_left[1]$_SDFFE_PP0P_/D)
   check_setup: 6512 lines, 6511 unconstrained endpoints

The row's worst slack on the hand-off SDC is given below against that of the
first pass's row in run 3. The tile gives the same twelve figures as in run
3.

.. list-table:: Row worst slack on the hand-off SDC, setup / hold (ps)
   :header-rows: 1

   * - Mode, corner
     - Run 3 (row run 10)
     - Release build
   * - ``func`` slow
     - +0.4 / +27.8
     - +16.4 / +26.6
   * - ``func`` typical
     - +135.9 / +16.9
     - +141.3 / +16.6
   * - ``func`` fast
     - +190.5 / +9.3
     - +193.7 / +10.4
   * - ``shift`` slow
     - +6,468.3 / +38.2
     - +6,467.9 / +26.6
   * - ``shift`` typical
     - +6,610.3 / +18.3
     - +6,611.1 / +16.6
   * - ``shift`` fast
     - +6,684.3 / +6.5
     - +6,683.1 / +10.4

The row's worst setup path at the slow corner is inside the stream control
(``u_stream.fill_address``), as in the project's flat timing check of the
same build (16.4 ps). The sign-off command gives +18.6 ps, on
``fill_valid``, with its own extraction. In the slow timing model of the
row the clock tree takes 419.2 ps, ``clk`` to ``col_load_data[0]`` takes
331.0 ps, to ``stall_out`` 147.6 ps and to ``axi_rdata[0]`` 217.7 ps, and
``col_store_data[0]`` must arrive 209.1 ps before the clock edge at the pin.

The unconstrained endpoints in ``shift`` are the same as in run 3: in the
row 4,636 scan inputs, 811 data inputs of registers (792 of them in the
``ctx_`` and stream slices), and the tile models' pins and the outputs, and
in the tile 8,229 scan inputs and 107 ports. At the fast corner ``report_check_types
-violators`` again lists 137 output pins of the tile and 37 of the row below
the libraries' ``min_capacitance``.

Shift timing behind clock gates
-------------------------------

Before commit 2ee2fe6 the hand-off ``shift`` SDC held ``scan_en`` at 1 on its
port, as the project's ``shift`` constraints do, and the read-back found
6,511 unconstrained endpoints in the row and 8,336 in the tile (section
Release build). The cause lies in the ICG cell's Liberty
(``ICGx1_ASAP7_75t_R`` in the SEQ libraries). Its ``GCLK`` has three arcs
from ``CLK``: one without a condition, with rise and fall tables, and two of
type ``combinational_fall`` with the conditions ``(ENA) + (!ENA * SE)`` and
``(!ENA * !SE)``. OpenSTA takes the unconditional arc as the default of the
conditional ones and disables it once a condition holds under case
analysis, so with ``SE`` at 1 only the falling arc is left. A one-gate
netlist (a gate driving one flip-flop, kept outside the repository) shows it
in ``sta`` (``report_edges`` and ``report_disabled_edges``
with ``SE`` held at 1)::

   CLK -> GCLK combinational
     Disabled by constant
     ^ -> ^ 14.50:15.35
     v -> v 14.65:15.34
   CLK -> GCLK combinational
     Condition: ENA+(!ENA*SE)
     v -> v 14.40:15.08
   u_icg CLK GCLK constant SE=1

``ENA`` held at 1 with ``SE`` at 0 disables the same arc. The register
behind the gate then sees only a falling edge and has no check. The
router's own timer keeps the unconditional arc in the same netlist and
times the register. The project's clock check and flat timing check run in
the router's shell, so neither has the gap. The row's clock check in
``shift`` at the slow corner, run as it stands (it also frees ``scan_en``)
and as a copy outside the repository that keeps the port's case analysis,
counted 5,255 sinks both times, with 494.6 ps of insertion and 63.9 ps of
skew.

Three treatments of ``scan_en`` were tried on the hand-off netlists, SPEF
and ``shift`` SDC at the slow corner, in ``sta``:

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - ``scan_en``
     - Unconstrained (tile, row)
     - Worst setup, tile and row (ps)
     - Worst hold, tile and row (ps)
   * - Held at 1 on the port
     - 8,336 and 6,511
     - +6,460.2 and +6,467.9
     - +35.1 and +26.6
   * - Free, an input at the shift port delays
     - 0 and 0
     - +5,943.4 and +5,489.8
     - +33.1 and -58.8, ``scan_en`` to
       ``u_stream.drain_valid$_SDFF_PP0_/SE``
   * - Held at 1 on the scan flops' select pins
     - 0 and 0
     - +5,943.4 and +5,539.1
     - +33.1 and +26.6

Left free, ``scan_en`` is timed into every select pin, a transition that
shift never makes, and the row misses hold there. Held on the select pins of
the scan flops (5,247 in the row, 8,325 in the tile), it keeps every chain
on its scan input, and the gates' test enables take it as an ordinary input
at the shift port delays. That is the fix: ``handoff/write_sdc.tcl`` now
writes the lines of ``handoff/scan_enable.sdc`` in place of the port's case
analysis::

   set_case_analysis 1 [get_pins -of_objects [get_cells -filter "ref_name =~ SDFH*"] -filter "direction == input && name == SE"]

The project's session of the read-back applies the same lines after reading
the project's ``shift`` SDC, so the comparison still covers the port delays.
The worst setup in ``shift`` is now the gating check from ``scan_en`` to a
gate's test enable, a path that the constant on the port hid.

``make handoff HANDOFF_LAYOUT=`` at commit 2ee2fe6 on the same layouts, three
threads a session, gave ``check_setup`` clean at every mode and corner of
both levels and passed every read-back:

.. list-table:: ``shift`` on the hand-off SDC, before (section Release build) and after
   :header-rows: 1
   :widths: 22 26 26 26

   * - Level, corner
     - Unconstrained, before and after
     - Setup (ps), before and after
     - Hold (ps), before and after
   * - Tile, slow
     - 8,336, 0
     - +6,460.2, +5,943.4
     - +35.1, +33.1
   * - Tile, typical
     - 8,336, 0
     - +6,598.3, +6,280.1
     - +22.6, +19.7
   * - Tile, fast
     - 8,336, 0
     - +6,670.7, +6,463.9
     - +13.6, +7.2
   * - Row, slow
     - 6,511, 0
     - +6,467.9, +5,539.1
     - +26.6, +26.6
   * - Row, typical
     - 6,511, 0
     - +6,611.1, +6,003.4
     - +16.6, +16.6
   * - Row, fast
     - 6,511, 0
     - +6,683.1, +6,257.1
     - +10.4, +10.4

The ``func`` files are byte for byte as before. The largest difference
between the hand-off and the project's SDC is 0.1 ps at every mode and
corner. The tile's worst shift hold is now on the path that sign-off
reports for the same layout (``g_bank[7].u_bank.read_row[4]`` to
``g_gen[2].u_queue.u_fifo.entries[115]`` at the slow corner, +33.1 ps here
against +31.7 ps with sign-off's extraction), and at the fast corner it is
+7.2 ps against sign-off's +7.0 ps. The row's worst shift hold stays on an
ungated register (``g_tile[7].u_ctx_slice.running[0]`` to ``running[3]``),
the endpoint that sign-off reports at its three corners too (+25.5, +15.8
and +9.9 ps). The
sign-off figures are from the sign-off command's ``shift`` reports of the
same layouts, whose ``report.json`` names the same final DEF of each level.
Sign-off's worst shift setup (+6,459.0 ps tile, +6,457.7 ps row, at the
slow corner) is on a data path, while here it is the gating check from
``scan_en``.

Shared LEF reader
-----------------

The hand-off, drop, picture and check scripts each read the technology LEF,
the three cell LEFs and their macros' abstracts in a block of their own. At
commit 1140547 they call one procedure, ``read_cell_lefs``, which stands
with the Liberty reader ``read_cell_libraries`` in ``flow/libraries.tcl``.
The file moved there from ``handoff/``, because the picture, drop and check
scripts, which also source it, already depend on ``flow/`` and not on the
hand-off. The clock check reads its LEFs through the flow's own
``read_libraries`` and was not changed.

Each caller was run on the same layouts before (commit c908e15) and after the
change:

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Run
     - Result after the change
   * - ``make handoff HANDOFF_LAYOUT=`` (three threads a session)
     - Netlists, pin tables and all twelve SDC files byte for byte the same,
       and both ``readback.rpt`` files the same but for their read-back
       times (tile 430 and 427 s, row 441 and 404 s). The whole run took
       20 min 9 s.
   * - ``make power``, drop steps
     - As in the run record *Power and static drop of the workloads*
       (section Reruns on the same layouts): both drop logs, the summary
       and the drop map unchanged
   * - ``scripts/check_vt.tcl``, both levels
     - Same output (SLVT 14.2% of the tile's 23,394 cells and 4.2% of the
       row's 30,380)
   * - ``scripts/check_floorplan.tcl`` on ``3_gpl.odb`` of the tile and
       ``4_place.odb`` of the row
     - Same output, the row's strip utilization failing at 28.7% before
       and after, as listed in ``signoff/pending``
   * - ``flow/picture.tcl``, both levels
     - Both PNG files byte for byte the same
   * - ``scripts/check_flat_timing.tcl`` with ``ESTIMATE_DEF`` on the row's
       ``4_place.def``, the only branch that reads LEFs
     - Written netlist and parasitics byte for byte the same
   * - ``make check-flat-timing`` on the final netlists (one thread, 63 s)
     - All twelve verdicts and the four path reports byte for byte the same
       as those of the same check on these layouts before the change

Centre-gap row
--------------

``make handoff HANDOFF_THREADS=2`` at commit 50de163 wrote and read back the
views of tile run 3 and row run 35 (run record *Row floorplan with the SRAM
at the centre*), with the final layouts made current by ``make tile-final
tile-abstract row-final`` (the row's ``final.def`` hashes to
``e2e4e4deaf7ba3db...`` and the tile's ``final.gds`` to
``1f012df11849baa4...``, as before). The layout step wrote only the row's
abstract and three timing models. It took 23 min 43 s, beside the drop step
of ``make power`` for its first minutes. Every read-back passed at both
levels, and ``make handoff`` ended without a failure.

The tile's views and read-back are those of commit 2ee2fe6: the same
outline, instances, pins, the twelve worst slacks of section Shift timing
behind clock gates, and the largest difference of 0.1 ps. The row's read-back
against release 1.0's (section Release build and commit 2ee2fe6):

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Read-back
     - Release 1.0 row
     - Centre-gap row
   * - GDS, in KLayout
     - Outline 555.714 x 149.040 um, equal to the LEF. 209 cells placed,
       only ``fakeram_256x64`` without layout
     - Outline 540.702 x 141.210 um, equal to the LEF. 221 cells placed,
       only ``fakeram_256x64`` without layout
   * - Physical netlist
     - 391,668 instances (30,380 cells, 9 blocks, 359,253 fill, 2,026
       taps), no supply pin without a net
     - 234,319 instances (33,754 cells, 9 blocks, 198,887 fill, 1,669
       taps), no supply pin without a net
   * - LEF, Liberty and netlist, each corner
     - The same 1,863 signal pins. 1,857 of 1,862 have a timed arc
     - The same 1,863 signal pins. 1,857 of 1,862 have a timed arc, all but
       ``scan_en`` and the address bits 1:0
   * - Hand-off against project SDC
     - Largest difference 0.1 ps
     - Largest difference 0.1 ps
   * - Timing on the hand-off SDC
     - No violation, ``check_setup`` clean in both modes
     - No violation, ``check_setup`` clean in both modes, no endpoint
       unconstrained

From the row's ``readback.rpt``::

   == mcol_row read back in 494 s
   outline of mcol_row: (0.000 0.000) to (540.702 141.210) um
   221 cells placed in mcol_row; without layout: fakeram_256x64
   supply pins without a net: 0
   pins: LEF, Liberty and netlist name the same 1863 signal pins
   PASS compare_sdc: func slow: largest difference +0.0 ps in setup (34.4 against 34.4)
   PASS compare_sdc: shift slow: largest difference -0.1 ps in hold to outputs (133.9 against 134.0)
   FIGURE setup from inputs 5905.1 ps (scan_en to g_tile[4].u_stream_slice.u_drain_clock_gate.u_icg/SE)

.. list-table:: Row worst slack on the hand-off SDC, setup / hold (ps)
   :header-rows: 1

   * - Mode, corner
     - Release 1.0 (commit 2ee2fe6)
     - Centre-gap row
   * - ``func`` slow
     - +16.4 / +26.6
     - +34.4 / +14.5
   * - ``func`` typical
     - +141.3 / +16.6
     - +151.1 / +14.2
   * - ``func`` fast
     - +193.7 / +10.4
     - +205.8 / +4.8
   * - ``shift`` slow
     - +5,539.1 / +26.6
     - +5,905.1 / +14.5
   * - ``shift`` typical
     - +6,003.4 / +16.6
     - +6,261.3 / +14.2
   * - ``shift`` fast
     - +6,257.1 / +10.4
     - +6,440.6 / +5.0

The row's worst setup in ``func`` at the slow corner is on a lane input,
``col_store_valid[17]`` into tile 4 (+36.7 ps from inputs), and the
``func`` setup figure of +34.4 ps is in step with the ECO stage's +29.6 ps
with its own extraction. The worst hold at the fast corner is +4.8 ps, from
``scan_in[106]`` into tile 4's scan input, a pass-through that has no
register in the row. The hold at the tile pin is the tile model's, so this
figure is only as good as that model. In ``shift`` the worst setup is again
the gating check from ``scan_en``, now to a stream slice's drain clock gate
at the slow and typical corners and to the AXI clock gate at the fast
corner, and the worst hold is the same ``scan_in`` path (+5.0 ps fast).

The arcs of the row's timing models were counted, and their delays were not
compared with release 1.0's.

Time
----

On the centre-gap row ``make handoff`` took 23 min 43 s with two threads a
session (tile read-back 527 s, row read-back 494 s). The release build's
``make handoff`` took 19 min 19 s (``real 19m19.145s``
in its log) with four threads a session and the levels one after the other,
beside the row's sign-off.

.. list-table::
   :header-rows: 1

   * - Step
     - ``mcol_tile``
     - ``mcol_row``
   * - Views: copies, netlists, six SDC sessions, pin table
     - 3 min 23 s
     - 2 min 43 s
   * - Read-back
     - 401 s
     - 380 s

In the first pass, writing the views took about 3.5 minutes for both levels
side by side, of which the 12 SDC sessions took most, and the read-back 469 s
for the row and 503 s for the tile in run 3. A repeated ``make handoff`` with
nothing changed only hashes its inputs. Run 1, views and read-back with four
threads a session, took 7 min 22 s. The last whole ``make handoff`` of the
first pass, repeated on the same layouts after a changed layout setting, took
11 min 27 s with two threads a session and gave the same figures.

Not checked
-----------

- The GDS was not checked for DRC or LVS by the read-back, and its pin
  shapes were not compared with the LEF's. The sign-off command judged the
  same GDS files. The physical netlist was linked and counted, not compared
  with the layout.
- The Liberty models' arcs were exercised in the small top but not compared
  with the netlist's own port timing.
- The multicycle of 2 for AXI paths on the row's model, which the
  integration notes ask of the chip, was not tried in a chip-level run.
- The lane and stream pins of tile *k* were checked against that tile's span
  once on the first pass's row (1,344 pins, none outside), and once on the
  centre-gap row's final DEF with the scan bits of each tile too (1,728
  pins, none outside), each time by a script that is not kept.
- The centre-gap row's GDS has not been judged by the sign-off command's DRC
  and LVS. The read-back checks its outline and cells only.
- Shift timing of the registers behind clock gates rests on the read-back
  of commit 2ee2fe6 (section Shift timing behind clock gates). The
  hand-off ``shift`` SDC was not read in any timer other than OpenSTA.
- The row's abstract and timing models were written by ``make handoff``
  while the row's sign-off ran in the same build folder. The sign-off does
  not read them, and no flow stage ran again, but the two were not run
  apart.
