Timing models against flat timing
=================================

The row is signed off with the tile's timing model in each of the eight
tile instances, and the chip will time the row with the row's own model.
``make check-tile-model`` and ``make check-row-model`` hold each model
against flat timing on the same parasitics, at every pin where the model has
an arc or a check, so that a model that reads a pin kinder than the layout
is seen.

The check
---------

``scripts/model_check.py`` reads the model's Liberty and takes every pin
with a timing group other than the clock pin's own (pulse width, period and
clock tree path). For the tile that is 336 of its 338 pins (135 outputs with
a ``rising_edge`` arc, 201 inputs with setup and hold checks); ``clk`` and
``scan_en`` have none. For the row it is 1,857 of 1,863 ports; ``clk``,
``scan_en`` and the unread AXI address bits 1:0 have none.

It then starts eight sessions of the router's timer
(``scripts/model_check.tcl``), a model and a flat one for each mode
(``func``, ``shift``) and corner (slow with the SS cell libraries and the
slow model, fast with FF and the fast model), four at a time with one
thread each, and records each session's wall time and peak memory. At the
tile's pins both sessions read the row's constraints as the row's own timing
resolves them with the tiles as their models (``scripts/port_constraints.tcl``,
the files that flat timing reads too), so that the port budgets count from
the same reference pin in both views. At the row's ports both sessions count
the budgets from each clock's own edge, since the wrapper has no register to
refer to.

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - Target
     - Model session
     - Flat session
   * - tile
     - row netlist, tile Liberty, row SPEF only
     - row and tile netlists, row SPEF, tile SPEF once per instance (``read_spef -path``)
   * - row
     - a wrapper with one instance of the row's Liberty cell and ports named as the row's
     - as the tile target's flat session

In the flat session a tile pin is a module pin. ``find_timing_paths
-through`` a module pin works in this timer: each path that it returns
passes the pin, and its slack equals the worst slack of the leaf loads that
only a path through the pin reaches (the loads inside the tile on the net
of an input, and the loads outside on the net of an output). The session
records both, and the comparison fails if they differ by more than 0.05 ps.
On release 1.3 they agree within 0.003 ps on all 38,784 pairs. In the
model session a tile output is a path start (``-through``) and a tile input
an endpoint (``-to``), and the second figure is the pin's own slack. At the
row's ports the paths are taken ``-from`` the inputs and ``-to`` the
outputs.

For each pin, check, mode and corner the comparison takes model slack less
flat slack. It fails where that exceeds 2 ps, where a pin has a path in one
view and none in the other, where a session is missing, exits non-zero or
leaves its table unfinished, and where a line or number cannot be parsed. A
pin without a path in both views is counted and listed with its reason
(unconstrained, or no timing path at all). The largest pessimism (flat
kinder than the model) is recorded. For every pin the table also holds the
arrival at the boundary in both views: the outside driver's output for a
pin into the tile, and the first outside load for a pin out of it. For an
output the difference of these arrivals is the model's own clock-to-output
error, and the rest of the slack difference lies on the required side.

The wrapper has no registers and no inner pins, so the row target reads a
copy of the row's constraints written by the script. ``clk_axi``, which is
generated inside the row, is replaced by ``clk`` with a multicycle of 2 for
setup and 1 for hold on the AXI ports, as the chip times them on the row's
model (*Integration*, section Views). The flat session's copy keeps
``clk_axi`` and marks its budgets ``-source_latency_included``, so that
neither view adds the clock's latency up to the AXI gate to a port delay.
The ``set_sense`` on the AXI gate's loads and the SRAM derates have no
object in the wrapper. The report lists every command read differently. The
row's flat session reads the parasitics of the row extracted with the tiles'
metal in place (``make flat-extraction``), from which the row's model is
written.

Each target writes ``build/checks/model/LEVEL/LEVEL_model_check.tsv`` (one
line per pin, check, mode and corner) and ``LEVEL_model_check.rpt`` (the
summary per class, check, mode and corner, the arrival differences, the
reference pins, session times and memory, and the SHA-256 of every input).
With ``TILE_MODEL_CHECK_PATHS=1``, the default, the tile target also writes
the full paths (``report_checks -format full_clock_expanded -fields {slew
cap input_pins} -digits 2``) of the chosen pins in both views under
``paths/``. Every input is a make variable (``scripts/model_check.mk``).

Release 1.3
-----------

Both targets ran at commit 8b9d983 on the hand-off views of the release 1.3
build (commit ecb1750): the routed row and tile netlists, their SPEF and
both models (row GDS ``c40c4347...``, row SPEF ``7d198e59...``, tile SPEF
``2ceb83e9...``, tile slow model ``4db4e8a3...``, row slow model
``951550e2...``). At that commit both sessions read the row's constraints
unchanged, so that each chose its own reference pin for the port budgets.

Tile model
~~~~~~~~~~

``make check-tile-model`` fails, as it is expected to on this model. Of
21,504 pin checks, 21,440 are timed in both views and 7,455 read the model
kinder by more than 2 ps. The 64 checks in neither view are ``fp_range`` of
every tile in both modes, which has no timing path in either view. No pin
has a path in one view only::

   FAIL model_check: tile setup func slow: the model is kinder than flat timing by more than 2 ps at 645 pin checks, most +42.03 ps at g_tile[7].u_tile/scan_out[18] (model 100.13, flat 58.10 ps)
   FAIL model_check: tile hold func slow: the model is kinder than flat timing by more than 2 ps at 737 pin checks, most +28.29 ps at g_tile[4].u_tile/col_store_valid[2] (model 89.40, flat 61.11 ps)
   RECORD model_check: tile: largest pessimism -69.66 ps at g_tile[3].u_tile/scan_out[18], hold func slow (model 206.49, flat 276.15 ps)

Model slack less flat slack, most kinder and most pessimistic pin per class
(``func`` and ``shift`` give the same figures for the ctx, fp and control
classes):

.. list-table::
   :header-rows: 1
   :widths: 10 8 12 35 35

   * - Class
     - Check
     - Mode, corner
     - Most kinder (ps)
     - Most pessimistic (ps)
   * - lanes
     - setup
     - func, slow
     - +41.94 ``g_tile[7]`` ``col_load_data[5]``
     - -22.45 ``g_tile[4]`` ``col_store_valid[0]``
   * - lanes
     - hold
     - func, slow
     - +28.29 ``g_tile[4]`` ``col_store_valid[2]``
     - -48.77 ``g_tile[3]`` ``col_load_valid[1]``
   * - lanes
     - setup
     - shift, slow
     - +21.68 ``g_tile[4]`` ``col_load_data[49]``
     - -27.46 ``g_tile[0]`` ``col_load_valid[0]``
   * - lanes
     - hold
     - shift, slow
     - +20.36 ``g_tile[3]`` ``col_load_data[17]``
     - -28.41 ``g_tile[0]`` ``col_load_data[60]``
   * - scan
     - setup
     - func, slow
     - +42.03 ``g_tile[7]`` ``scan_out[18]``
     - -22.40 ``g_tile[4]`` ``scan_in[1]``
   * - scan
     - hold
     - func, slow
     - +28.28 ``g_tile[4]`` ``scan_in[1]``
     - -69.66 ``g_tile[3]`` ``scan_out[18]``
   * - scan
     - setup
     - shift, slow
     - +21.74 ``g_tile[4]`` ``scan_out[18]``
     - -27.34 ``g_tile[0]`` ``scan_out[17]``
   * - scan
     - hold
     - shift, slow
     - +20.38 ``g_tile[3]`` ``scan_out[15]``
     - -28.47 ``g_tile[0]`` ``scan_out[16]``
   * - ctx
     - setup
     - slow
     - +1.55 ``g_tile[6]`` ``ctx_valid``
     - -2.79 ``g_tile[3]`` ``ctx_wait[1]``
   * - ctx
     - hold
     - slow
     - +2.11 ``g_tile[3]`` ``ctx_wait[1]``
     - -1.91 ``g_tile[6]`` ``ctx_start[1]``
   * - fp
     - setup
     - slow
     - +1.54 ``g_tile[6]`` ``fp_addr[15]``
     - -2.62 ``g_tile[6]`` ``fp_rdata[1]``
   * - fp
     - hold
     - slow
     - +1.77 ``g_tile[6]`` ``fp_rdata_valid``
     - -1.91 ``g_tile[6]`` ``fp_valid``
   * - control
     - setup
     - slow
     - +1.55 ``g_tile[6]`` ``rst_n``
     - -2.21 ``g_tile[1]`` ``conflict_out``
   * - control
     - hold
     - slow
     - +1.66 ``g_tile[1]`` ``conflict_out``
     - -1.91 ``g_tile[6]`` ``rst_n``

At the fast corner the same pins lead with smaller figures (lanes and
scan: +26.1 ps setup and +16.9 ps hold in ``func``; every other class
within 1.1 ps).

The split is by what lies beyond the pin. Where a tile pin meets a row
register (ctx, fp, stall, reset, conflict), the model agrees with flat
timing to 2.8 ps at most, and only ``ctx_wait[1]`` of tile 3 passes the
2 ps limit (+2.11 ps, hold, slow). Where the path through the pin ends or
starts at a row port (the lanes and the scan chain ends), the model is up to
42 ps kinder for setup and 28 ps for hold. There the clock-to-output arrival
at the first outside load agrees within 2.4 ps on the lane outputs and
6.4 ps on ``scan_out``, so the tile's arcs are not the cause. Into the
tiles, the arrival at the driver of every lane and scan input is later in
the model session than in the flat one, uniformly over the pins: 22.8 ps on
the setup paths and 28.9 ps on the hold paths at the slow corner (13.3 to
16.9 ps at the fast corner). These are arrivals counted from the input
delays. The port budgets count from the register at the mean clock
arrival, and the two sessions pick different registers: the model session
cannot count the tiles' flops, which its macros hide, and picks a row
register in a tile's slice, while the flat session picks a flop inside a
tile. The pins that each session picks once its parasitics are read, at the
slow corner in ``func``, are below. Their late arrivals differ by 6.9 ps
only, less than the arrival difference at the inputs, because the
constraints pick their own pin while they are read, before the parasitics
in these sessions; section Cause below gives the pins that the constraints
took and settles the cause:

.. list-table::
   :header-rows: 1
   :widths: 12 18 18 52

   * - Session
     - Early (ps)
     - Late (ps)
     - Reference pin of ``clk``
   * - model
     - 434.46
     - 501.58
     - ``g_tile[4].u_ctx_slice.ctx_data[33]$_DFF_P_/CLK``
   * - flat
     - 423.62
     - 494.64
     - ``g_tile[3].u_tile/g_gen[2].u_queue.u_fifo.entries[41]$_DFFE_PP_/CLK``

On a tile output the capture at the reference pin also shares less clock
path with the launching flop in the flat session, so its reconvergence
credit differs (33.7 ps in the model session on ``col_load_data[448]``,
where the launch and the reference share the row's tree to
``clkbuf_6_2__f_clk``). These figures come from the reports; the cause of
each pin's difference is not separated further by the check. A fix in the
model's generation alone will therefore not clear the lanes and the scan
ends while the port budgets count from a register that only one view can
see; section Cause gives the fix at the constraints, and the small guard
that the model's generation then carries.

The paths of the chosen pins, model and flat, stand under
``build/checks/model/tile/paths/``:

.. list-table::
   :header-rows: 1
   :widths: 22 40 18 20

   * - File (``_model.rpt``, ``_flat.rpt``)
     - Pin
     - Check
     - Model less flat (ps)
   * - ``lane_out_tile7``, ``lanes_setup``
     - ``g_tile[7].u_tile/col_load_data[5]``
     - setup func slow
     - +41.94
   * - ``scan_out``, ``scan_setup``
     - ``g_tile[7].u_tile/scan_out[18]``
     - setup func slow
     - +42.03
   * - ``scan_in_tile5``
     - ``g_tile[5].u_tile/scan_in[3]``
     - hold func slow
     - +27.55
   * - ``lanes_hold``
     - ``g_tile[4].u_tile/col_store_valid[2]``
     - hold func slow
     - +28.29
   * - ``scan_hold``
     - ``g_tile[4].u_tile/scan_in[1]``
     - hold func slow
     - +28.28
   * - ``ctx_setup``
     - ``g_tile[6].u_tile/ctx_valid``
     - setup shift slow
     - +1.55
   * - ``ctx_hold``
     - ``g_tile[3].u_tile/ctx_wait[1]``
     - hold func slow
     - +2.11
   * - ``fp_setup``
     - ``g_tile[6].u_tile/fp_addr[15]``
     - setup func slow
     - +1.54
   * - ``fp_hold``
     - ``g_tile[6].u_tile/fp_rdata_valid``
     - hold func slow
     - +1.77
   * - ``control_setup``
     - ``g_tile[6].u_tile/rst_n``
     - setup func slow
     - +1.55
   * - ``control_hold``
     - ``g_tile[1].u_tile/conflict_out``
     - hold func slow
     - +1.66

The eight sessions took 42 s of wall time in all, four at a time with one
thread each; the path sessions add about 15 s.

.. list-table::
   :header-rows: 1

   * - Session
     - Wall time (s)
     - Peak memory (MB)
   * - flat, each mode and corner
     - 16.6 to 18.5
     - 1,283 to 1,399
   * - model, each mode and corner
     - 2.1 to 2.8
     - 432 to 448

Row model
~~~~~~~~~

``make check-row-model`` fails too. All 14,856 port checks are timed in
both views, and the wrapper's port budgets count from the flat session's
reference pins::

   FAIL model_check: row hold func slow: the model is kinder than flat timing by more than 2 ps at 882 pin checks, most +14.85 ps at scan_in[204] (model 130.83, flat 115.98 ps)
   FAIL model_check: row setup shift slow: the model is kinder than flat timing by more than 2 ps at 935 pin checks, most +11.18 ps at col_store_data[431] (model 6655.52, flat 6644.33 ps)
   RECORD model_check: row: largest pessimism -1005.14 ps at axi_rdata[5], setup func slow (model -747.38, flat 257.76 ps)

The row's inputs read kinder in the model, by up to 14.9 ps for hold in
``func`` and 11.2 ps for setup in ``shift`` at the slow corner (9.9 and
8.7 ps at the fast corner). The row's model gives every AXI arc against
``clk``, so in ``func`` every AXI port reads 935 to 1,005 ps worse for setup
than flat timing, where the AXI registers are clocked by ``clk_axi`` at
1,886 ps; an AXI output is launched in the wrapper one 943 ps period before
the virtual ``clk_axi`` edge. That figure comes
from the model's missing ``clk_axi``, not from the layout. The eight sessions
took 22 s in all (flat sessions 18 to 20 s and 1,145 to 1,245 MB, wrapper
sessions under 1 s and 232 MB).

Cause of the tile model's difference
------------------------------------

The release 1.3 run splits the pins by what lies beyond them, and the full
paths of the chosen pins (``paths/``) show why. At ``col_load_data[5]`` of
tile 7 (setup, ``func``, slow) the data arrive at the row's output port at
908.23 ps in the model session and 907.15 ps in the flat one. The tile's arc
from its clock pin (524.19 ps at 27.1 ps of clock slew, 1.2 fF on the pin,
late derate included) and the flat path through the tile's tree, its
register and its output buffer agree to 1.1 ps, the model being the later.
The required time is what differs, by 43.0 ps::

   model  16.81  0.54 1380.70 ^ g_tile[6].u_stream_slice.fill_queue[0]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
                 33.67 1386.37   clock reconvergence pessimism
   flat   18.35  1.39 1351.84 ^ g_tile[3].u_tile/g_bank[5].u_bank.g_row[11].word[0]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_R)
                 19.51 1343.35   clock reconvergence pessimism

The output budget counts from the register nearest the mean clock arrival.
With the tiles as their models that search sees the row's registers only and
takes one in tile 6's stream slice; with the tiles' netlists linked it also
sees the tiles' own registers and takes one inside tile 3, 28.9 ps earlier.
The reconvergence credit against the reference differs as well, because
tile 7's clock shares the row's tree with tile 6's slice to a later branch
than with tile 3 (33.67 against 19.51 ps). Every lane and scan path that
starts or ends at a row port moves with the reference, kinder in the model
by up to 42.0 ps or harsher by up to 69.7 ps, depending on the tile; the
tile's arcs, its internal clock latency and the derate on it, and the clock
pin's slew at which they are read are not the cause. Sign-off reads the
tiles as macros and counts the budgets as the model session does.

Flat timing and both sessions of the model check therefore read the row's
constraints as the row's own timing resolves them with the tiles as their
models (``scripts/port_constraints.tcl``, which reads the extracted wires
and then the constraints, and writes them out with their reference pins).
On the same release 1.3 views (commit e1b12a6, ``build/checks13``) every
tile pin then agrees within 2.11 ps, and the check still fails there, on
one pin::

   FAIL model_check: tile hold func slow: the model is kinder than flat timing by more than 2 ps at 1 pin checks, most +2.11 ps at g_tile[3].u_tile/ctx_wait[1] (model 235.44, flat 233.33 ps)
   RECORD model_check: tile: largest pessimism -2.79 ps at g_tile[3].u_tile/ctx_wait[1], setup shift slow (model 9568.15, flat 9570.94 ps)

What is left lies in the model's arcs themselves, and it is small and nearly
uniform: the early clock-to-output arcs read about 1.1 ps late at the slow
corner (2.11 ps at most, on ``ctx_wait[1]`` of tile 3, which sees 15.0 fF
on its pin) and the setup checks about 1.0 ps kind (1.55 ps at most). At
the fast corner both stay within 1.0 ps. The generator times each arc into
a lumped load, where flat timing drives the tile's own output wire and the
row's wire as one network, so it cannot give these arcs exactly. The slow
model (and the typical one, which the check does not time) carries 2.5 ps
on every early clock-to-output arc, the measured difference rounded up to
half a ps, set as ``model_guard`` in the tile's settings and applied by
``flow/model_guard.py`` when the model is written. The setup checks stay as
written, within the 2 ps that the check allows.

The row's model, written as release 1.3 wrote it from the routed row with
the tiles as their models, fails its own check by up to 9.05 ps (setup of
``scan_out[92]``, slow) on the same views, since it carries the tile model's
differences and misses the tiles' metal under the row's wires::

   FAIL model_check: row setup func slow: the model is kinder than flat timing by more than 2 ps at 303 pin checks, most +9.05 ps at scan_out[92] (model -387.84, flat -396.89 ps)
   FAIL model_check: row hold func slow: the model is kinder than flat timing by more than 2 ps at 3 pin checks, most +2.98 ps at axi_wdata[16] (model -131.54, flat -134.52 ps)

From release 1.4 on it is written from the row with the tiles' netlists on
the parasitics extracted with the tiles' metal in place
(``flow/row_model.tcl``). There the AXI inputs' hold still reads up to
5.02 ps kinder at the slow corner and 2.82 ps at the fast one, because the
model lumps each input's wire into its pin capacitance, on which the port's
driver is timed, and those wires run in from the west edge. The row's model
carries 5.5 ps (slow and typical) and 3.0 ps (fast) on the hold checks of
the AXI inputs.

Release 1.4
-----------

In the release build of commit 815144c both checks pass, with the guards
in both models and the row's model written on the extraction with the
tiles' metal::

   PASS model_check: tile: 21440 pin checks within 2 ps, most kinder +1.55 ps at g_tile[6].u_tile/rst_n (setup func slow), 64 untimed in both views
   RECORD model_check: tile: largest pessimism -2.79 ps at g_tile[3].u_tile/ctx_wait[1], setup shift slow (model 9568.85, flat 9571.64 ps)
   PASS model_check: row: 14856 pin checks within 2 ps, most kinder +1.21 ps at fill_data[61] (setup shift fast), 0 untimed in both views
   RECORD model_check: row: largest pessimism -6.69 ps at axi_wdata[10], hold func slow (model -155.86, flat -149.17 ps)

The tile's largest kinder figure is now a setup check (1.55 ps, ``rst_n``
of tile 6), which the tile's model carries as written, and the early
clock-to-output arcs read at most 1.04 ps kinder at the fast corner and no
kinder at the slow one (0.27 ps harsher at the closest). The row's is the setup of ``fill_data[61]`` in
``shift`` at the fast corner (1.21 ps). The AXI inputs' hold, which read
5.02 ps kinder before the row's guard, now reads no kinder than flat timing
(0.18 ps harsher at the closest, ``axi_arvalid`` at the fast corner).
The same tables came from the working build of commit e1b12a6 and, after
the sessions read the cell libraries through the flow's procedure (commit
198bced), again on that build, cell for cell.

Seen to fail
------------

The release 1.3 run of ``check-tile-model`` is the tile check's failing
run. A session that fails is also a failure: in the first run of
``check-row-model`` the wrapper sessions stopped on a ``set_clock_latency``
with both ``-early`` and ``-late``, which the timer refuses, and the target
failed with::

   FAIL model_check: row: session model_func_slow exited with 1, see build/checks/model/row/model_func_slow.log
   FAIL model_check: row: model_func_slow: no table build/checks/model/row/model_func_slow.tsv
   FAIL model_check: row: no pin timed in both views

The constraint writer and the model's guard were each run once on a bad
input and stopped: ``scripts/port_constraints.tcl`` with a missing SPEF
(``FAIL port_constraints: cannot read /nonexistent.spef``, exit 1), and
``flow/model_guard.py`` on a copy of the tile's model without the writer's
note on early arcs (``model_guard: ... does not mark its early arcs by
sdf_cond``, exit 1) and on the row's model with a pin pattern that matches no
hold check (``model_guard: ... has no hold check on a pin matching
nosuch_.*``, exit 1). A model written without its guard fails its check, as
release 1.3's tile model does above.

Not covered
-----------

- The clock pin's own groups (pulse width, period, clock tree path) are not
  compared, nor ``scan_en``, which the model does not time.
- The typical models are not checked; they carry the slow corner's guards.
- The tile's pins are compared on the row's and the tile's own extraction,
  with the tiles as abstracts under the row's wires; the capacitance between
  them is judged in flat timing on the extraction with the tiles' metal
  (run record *Flat extraction of the row with the tiles' metal*), not here.
- The row's ports are compared with the budgets counted from each clock's
  own edge, and ``clk_axi`` as ``clk`` with a multicycle in the wrapper; the
  reference pins of the row's own budgets have no object in the wrapper.
- The guards were measured on the layout of release 1.3 and of release 1.4,
  which share the tiles and the row's clock tree; another layout may need
  other figures, which the check would show.
- Slack is compared per pin as the worst path through it. Two views that
  agree on the worst path can still differ on other paths through the pin.
