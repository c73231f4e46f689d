Functional ECOs
===============

Release 1.6
-----------

Release 1.6 repairs the reset window of the load lanes and of the tile's fill
port, and loads a START's first descriptors into full shadows (run record
*Reset window and START repairs*), as a functional ECO on the routed
databases of release 1.5. Both levels are first laid out from release 1.5's
RTL with the present flow, which gives release 1.5's layouts byte for byte,
and a layout stage then changes each routed database to the present RTL.
The repairs touch a few gates of each level, and a new placement of the row
from the repaired RTL missed setup by 51.8 ps on the lanes and stopped in
its ECO stage on 1,014 router markers (run record *Functional ECO of release
1.6*), so the ECO keeps release 1.5's placement, routing and clock
distribution.

The base
~~~~~~~~

``flow/function_eco_base.patch`` turns the present RTL into release 1.5's.
``make`` copies ``rtl`` and ``constraints`` to ``build/base/source``,
applies the patch there and synthesizes both levels in that tree with the
same relative paths, which gives release 1.5's netlists byte for byte.
Stages 1 to 8 of both levels lay out these netlists. The tile's base is
finished and abstracted once more in ``build/mcol_tile/base``, and the row's
base stages read those views, so that the row's base is release 1.5's row.
The present RTL is synthesized as well: sign-off compares the changed
layouts with that netlist and with the RTL.

The change
~~~~~~~~~~

``flow/function_eco.tcl`` runs as stage ``9_function`` on each level's
``8_eco`` database and writes the changed netlist by hand. The tile's
finish, abstract, GDS and checks start from ``9_function``; the row's start
from ``10_coupling`` (below).

.. list-table::
   :header-rows: 1
   :widths: 20 50 30

   * - Level
     - Change
     - Cells
   * - ``mcol_tile``
     - Each ``col_load_valid`` and ``fp_ready`` is ANDed with the reset
       register's value ahead of its output buffer, ``fp_ready`` also for
       the fill queue's accept. The register's value comes from two
       inverters at the register, since the reset tree reaches its far
       leaves late in the cycle. Each ``shadow_valid``'s next state is
       ANDed with the inverse of the word 0 load, an OR of the inverted
       terms of ``ctx_pending``, ``ctx_load``, ``ctx_word`` and
       ``ctx_gen``
     - 2 inverters, 5 AND gates at the ports, 4 OR5 and 4 AND gates, and
       one inverter of ``ctx_load``
   * - ``mcol_row``
     - Every gate that reads a generator's free flag, through its buffers
       but not on the scan chain, reads the free flag ORed with the
       generator's first flag (an AND of the two inverted register
       outputs), for the refill request and the ``busy`` term alike
     - 32 AND gates

New cells are placed at the pins that they drive and legalized with every
other cell held, and the nets whose pins changed are routed again by the
same procedure as the ECO stage's. The tile's port gates take the fastest
flavour, because the row times the tile's outputs against budgets that the
tile does not see. A new gate on a path under the level's ECO setup margin
takes a faster flavour of its footprint where every path through it keeps
the hold margin at both corners. The row's change is timed with the changed
tile's views.

The sign-off configurations of both levels hold the ECO to its start with a
``[frozen]`` section: ports, pins, pin order, outline, placement (no start
cell moved or removed) and the clock tree stay as the ``8_eco`` database
has them. ``make checks`` proves the finished tile equal to the present RTL
(``eq-tile-final``); sign-off compares both levels with the present RTL and
its synthesis.

Threshold flavours against coupling
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The row's functional ECO routes some nets of the sequencer again beside
clock nets of the strip, whose coupling moves clock arrivals by tenths of a
ps: the descriptor bus launches later, and the port budgets, which count
from the register nearest the strip's mean clock arrival, count from
another register. Both moved the crosstalk estimate (run record *Crosstalk
estimate of release 1.7*). Stage ``10_coupling`` (``flow/coupling_eco.tcl``)
then gives cells of the row other threshold flavours in place, which moves
no cell and no wire:

- a combinational cell on a path that misses setup at the slow corner with
  every coupling counted twice, clock nets' too, takes a faster flavour,
  where every path through it keeps 3 ps of hold at the fast corner without
  coupling and at the slow corner, whose capture clocks then read the
  doubled coupling;
- a combinational cell on a path that misses hold at the fast corner
  without coupling takes a slower flavour, where every path through it
  keeps -1 ps of setup at the slow corner in the stage's own timing, which
  reads the lane inputs about 4 ps below sign-off.

The stage's report also lists the signal nets that couple onto clock nets by
more than 0.02 fF over the routed base. Registers, clock cells and the cells
kept from repairs keep their flavours, and ``[frozen]`` holds the row to
its ``8_eco`` database as before.

Release 1.2
-----------

This is the record of release 1.2, which builds from commit 463ec92 with the
patch, scripts and configuration named below. From release 1.3 the counter
change is written into the row RTL (``mcol_row_pkg``, ``mcol_row_axi``,
``mcol_row_status``) and the *Interface* document, both levels are laid out
anew, and the patch, the ``mcol_row_eco1`` configuration, its frozen list and
its checks are no longer in the repository.

Release 1.2 changes the row's three performance counters on the routed row
of release 1.1, which stays frozen. ``STALL_COUNT``, ``ACCESS_COUNT`` and
``CYCLE_COUNT`` stop at 0xFFFFFFFF instead of wrapping, and they can be
written, so that software can preset a stopped count and test its own
handling of it. Software reads the counters over runs longer than 2^32
cycles (4.05 s at 1.06 GHz), where a wrapped count cannot be told from a
small one. The tile does not change, and release 1.1's RTL, testbench,
reference model, SRAM model and design files stay as they are, so that
``make`` rebuilds release 1.1's databases with their recorded hashes.

The change is made as an ECO on the row's routed database after its timing
ECO stage (``8_eco``): the RTL, testbench, model and interface changes are a
patch, the patched RTL is synthesized with the base's script and settings,
and a layout stage replaces the changed registers' logic in the routed row.
The result is signed off as ``mcol_row_eco1`` with the row's limits.

Register changes
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 10 20 12 58

   * - Offset
     - Register
     - Access
     - Change
   * - 0x0C
     - ``STATUS``
     - RO
     - Bits 5, 6 and 7 read 1 while ``STALL_COUNT``, ``ACCESS_COUNT`` and
       ``CYCLE_COUNT`` hold 0xFFFFFFFF, one cycle after the counter
   * - 0x60
     - ``STALL_COUNT``
     - RO to RW
     - Stops at 0xFFFFFFFF; a write replaces the bytes that its strobes
       select
   * - 0x64
     - ``ACCESS_COUNT``
     - RO to RW
     - As ``STALL_COUNT``. An addition of up to 32 that would pass all ones
       leaves 0xFFFFFFFF, so at full load the counter stops after 2^27
       cycles (127 ms)
   * - 0x68
     - ``CYCLE_COUNT``
     - RO to RW
     - As ``STALL_COUNT``

A counter write takes effect in the first ``clk`` cycle of the write, as
every other register write of the status unit does, and that cycle's
increment is lost. ``COUNT_CLEAR`` clears all three counters, stopped or not.
The patched *Interface* document, section *Performance counters*, is the
reference for software and verification.

RTL changes
~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 53 25

   * - Module
     - Change
     - New flops
   * - ``mcol_row_pkg``
     - Write selects 5 to 7 for the counters, ``STATUS`` bits 5 to 7,
       ``STATUS_BITS`` of 8, a saturating addition
     - none
   * - ``mcol_row_axi``
     - Three more write selects, set when a write addresses a counter
     - ``write_select[7:5]`` on ``clk_axi``
   * - ``mcol_row_status``
     - Saturating counters with a byte-strobed preset; three status flops
     - ``status[7:5]`` on ``clk``

Each counter takes the sum of its increment, forced to all ones on a carry
out, or the merged preset value in the cycle of a write. The choice is
written as an exclusive or of the sum with the preset's difference, not as a
multiplexer that holds the register's own value, because synthesis otherwise
infers an enable and every counter flop changes its type suffix from
``$_SDFF_PP0_`` to ``$_SDFFE_PP0P_`` (review R18). A first form that merged
the preset ahead of the adder kept the type too, but ran the late
``clk_axi`` write data through the whole carry chain and missed setup by
82 ps on the routed row (run E3 of the run record *Functional ECO of the
counters*).

The patch
~~~~~~~~~

``eco/counters.patch`` holds the change to ``rtl/row/mcol_row_pkg.sv``,
``rtl/row/mcol_row_axi.sv``, ``rtl/row/mcol_row_status.sv``,
``tb/mcol_row_tb.sv``, ``tb/mcol_row_tests.svh``, ``model/mcol_model_pkg.sv``
and ``doc/interface.rst``. ``make eco-source`` copies the RTL, testbench,
model, SRAM model, design files and interface document to
``build/mcol_row_eco1/source`` and applies the patch there with
``scripts/eco_source.py``, which stops on a hunk that does not apply. The
copy's design file names the copy's own sources, so that sign-off reads the
patched design and bench.

The testbench keeps its twelve runs, with their names and seeds, because
the sign-off command allows twelve. The ``axi`` run also presets each
counter near all ones and runs it until it stops, passes
``ACCESS_COUNT`` over all ones with 32 accesses in one cycle, reads the
counter and ``STATUS`` in the cycle in which a counter stops, checks that
``STATUS`` bits 5 to 7 follow one cycle late, presets under every strobe
pattern in a cycle with an increment, and clears stopped counters. The
``reset`` run also asserts reset alone at each step of a write to each
counter and makes an access in the first cycle after it. The ``workload``
run still prints the throughput figure. The model counts stalls and
accesses with saturation and takes counter writes and clears; it does not
model ``CYCLE_COUNT``, which the bench judges against reference sequences of
the same shape.

Steps of the ECO
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Step
     - What it does
   * - ``make eco-synth``
     - Synthesizes the patched copy with the base's synthesis script and
       settings: 18,220 cells, 5,253 registers
   * - Cone list (``flow/eco_cones.py``)
     - Matches registers and clock gates of the base and patched netlists by
       name without the type suffix, and stops when a base register has no
       twin (``make eco-match-check`` renames one counter flop and passes
       only if the script stops). Every endpoint (register data pin, clock
       gate enable, macro input, output port) whose function differs on
       4,096 random patterns of the cone's leaves, or whose cone reads a new
       register, is changed. The patched netlist's cells of those cones are
       written out with their leaves (register and macro outputs, ports)
   * - ECO stage (``flow/eco_patch.tcl``)
     - On the row's ``8_eco`` database with its own parasitics: builds the
       new cones, connects each leaf to the copy of its signal nearest to
       the new loads (a buffer of the start counts as 20 um of wire, so a
       load never lands behind a string of hold buffers), moves the changed
       endpoints to the new cones and sweeps what no longer drives a load.
       The new flops take the scan twin of their synthesized cell, the
       clock and scan enable nets of the register of their vector nearest in
       index (``status[4]``, ``write_select[4]``), and the end of the
       nearest row chain that stays within 400 flops, ahead of its output
       buffer. Every start cell is fixed, and only the new cells are
       legalized. Saved as ``eco_1_patch``
   * - Repair
     - Inside the incremental global route, with every start cell and every
       net whose pins did not change held by ``set_dont_touch``: design
       rules, then setup to a margin of 80 ps and hold to 5 ps, with no
       cell move. Placement estimates read the new paths 40 to 60 ps better
       than their extracted wires (runs E3 and E4), which sets the margin.
       Only new cells and buffers on new or touched nets change. Saved as
       ``eco_2_grt``
   * - Route
     - The nets whose pins changed lose their wires, the incremental global
       route ends, and one detailed route follows. Saved as
       ``eco_3_route``, with the endpoints that are new or worse than at the
       start (``eco_patch.endpoints.rpt``) and the worst paths through the
       new cells at both corners (``eco_patch.paths.rpt``)
   * - Finish
     - The row's own finish step: fill, supply connection, placement check,
       netlist and extraction (``final``), then the GDS and, for hand-off,
       the abstract and a timing model for each corner

Sign-off configuration
~~~~~~~~~~~~~~~~~~~~~~

``signoff/mcol_row_eco1.toml`` includes the row's locked limits unchanged
and the row's modes, macros, scan entry and bump points, and reads the
patched copy's design file and bench, the patched synthesis netlist as
``files.synth``, and the ECO's DEF and GDS. Its ``[frozen]`` table starts
from the row's ``8_eco`` DEF and keeps ports, pins, pin order, outline,
placement and the clock tree. The exceptions are the 352 start cells of the
changed registers' old cones, which the ECO sweeps, and the six new flops,
which join the clock tree. ``scripts/eco_frozen.py`` writes them into
``signoff/mcol_row_eco1.frozen.toml`` from the ECO stage's lists, and
``make eco-frozen-check`` fails when the committed list differs.

The goals bound the ECO's size from the patched synthesis:

.. list-table::
   :header-rows: 1
   :widths: 20 12 68

   * - Figure
     - Bound
     - Derivation
   * - ``cells_added``
     - 1,305
     - The changed cones' 1,038 cells and six flops, with a quarter more for
       the buffers that repair adds
   * - ``cells_removed``
     - 577
     - The base netlist's 304 cells that only the changed cones use, at the
       routed row's 1.90 cells for each synthesized cell (33,754 standard
       cells against 17,767)
   * - ``cells_resized``
     - 0
     - No start cell is resized; the repair sizes only new cells
   * - ``cells_moved``
     - 0
     - No start cell moves

Results
~~~~~~~

The figures are those of run E6 of the run record *Functional ECO of the
counters*, which ``make eco-final`` built from commit 24d7d98, on the row's
``8_eco`` database rebuilt from the same commit with release 1.1's hashes.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Start (``8_eco``)
     - ECO row
   * - Cells added, removed, resized, moved
     - 
     - 1,116, 352, 0, 0
   * - Nets routed again, router markers
     - 
     - 1,473, 0
   * - Worst setup slack, slow corner, the ECO stage's extraction
     - +29.6 ps
     - +6.8 ps (``stall_count[0]``, through new cells)
   * - Worst hold slack, fast corner, the ECO stage's extraction
     - +9.9 ps
     - +9.9 ps
   * - Endpoints under 30 ps
     - 
     - 7, all counter flops through new cells
   * - Other endpoints worse by over 1 ps
     - 
     - 1,838, least +31.0 ps setup and +18.4 ps hold
   * - Row chain 195, which ends with the new flops
     - 375 flops
     - 381 flops
