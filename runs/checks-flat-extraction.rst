Flat extraction of the row with the tiles' metal
================================================

The row is extracted with each tile as its abstract and the tile with nothing
over it, so neither parasitic file holds the capacitance between a row wire
over a tile (M6 in the tile's 24.3 um band, M7 anywhere over it) and the
tile's metal under it, nor the load that such wires put on the tile's own
nets. Until now a full-plane bound stood in for it (design review R23, run
record *Flat timing across the row*). ``make check-flat-timing-tiles``
extracts the row once more with every tile copy's routed metal in place and
judges setup and hold on that extraction. Every figure below is from the
release 1.3 layout (release build of commit ecb1750, row final DEF SHA-256
22e641f6..., tile final DEF 3f8183d3..., tile abstract 0e307f25...), read
through ``CHECK_ROW_DEF``, ``CHECK_ROW_NETLIST``, ``CHECK_ROW_SPEF``,
``CHECK_TILE_DEF``, ``CHECK_TILE_NETLIST``, ``CHECK_TILE_SPEF`` and
``CHECK_TILE_LEF`` from a copy of that build's files, by the targets of
commit 4db47c1.

Flat view
---------

``scripts/flat_def.py`` writes the flat DEF from the routed row DEF and the
routed tile DEF. Each tile instance of the row (all placed ``N``) is
replaced by a copy of the tile's components, nets and wiring moved to the
instance's origin, under the instance path (``g_tile\[3\].u_tile/net2016``).
The tile's VDD and VSS straps and rails join the row special net that holds
the tile's supply pin. Every row net on a tile pin takes the tile's net of
that port in that copy, with its loads, its wiring and the pin's shape as a
short wire, and keeps the row's name. The tile's via definitions and
non-default rules are added where the row lacks them, and one whose name is
taken by another definition is renamed with the tile's name in front. Where
the row net and the tile net use different rules, the tile's paths are
marked with their own rule (``TAPER`` or ``TAPERRULE``). Fill and tap cells
of the tile are kept, because the hierarchical netlists hold them, and the
tile's routing blockage, rows and tracks are left out. The script stops with
a ``FAIL flat_def`` line on any DEF statement or keyword that it does not
handle, a tile placed in another orientation, a tile pin without a row net,
a tile net that reaches two row nets, and any count that does not match.

``scripts/flat_extract.tcl`` reads the technology, cell and SRAM LEFs (not
the tile's), the slow libraries and the flat DEF, sources the kit's layer
resistances and runs ``extract_parasitics`` with the kit's extraction rules
and no other option, as the flow's finish stage does, then writes the flat
SPEF and a flat Verilog netlist. The extraction gives different parasitics
on the same metal when the cell libraries or the layer resistances are not
read first. The row's own final DEF, extracted with the layer resistances
and without the libraries, had about half the resistance of ``final.spef``,
and without both about 1.3 times as much. With both it gave every net total
of ``final.spef`` and the same resistance, 12.4 Mohm over all nets within
1 ohm. Both runs of the script go through
``$(CHECK_PNR)`` with ``CHECK_THREADS``.

.. list-table::
   :header-rows: 1

   * - Flat view
     - Figure
   * - Components
     - 1,108,927 (148,919 of the row, 8 x 120,001)
   * - Nets
     - 236,100 (37,988 of the row, 8 x 24,764 of the tile's own)
   * - Row nets joined with a tile port net
     - 2,704 (8 x 338 signal pins)
   * - Definitions added
     - 1 tile via, no rule, none renamed
   * - Extracted nets
     - 236,028
   * - Flat DEF, SPEF, netlist
     - 386 MB, 288 MB, 104 MB

Flat timing
-----------

``scripts/check_flat_timing.tcl`` times the flat SPEF with ``FLAT_SPEF``
set. It links the same row and tile netlists as ``make check-flat-timing``
and reads the flat SPEF once at the top in place of the row's file and the
eight tile copies. The timer finds each tile copy's net through the
hierarchy and takes a net that crosses a tile pin as one network from its
driver to all its loads, on both sides of the pin. The flat netlist is not
timed: the constraints and the check's own rules (eight tile instances,
port budgets at the tree's mean arrival, the unloaded drivers left out) are
written against the hierarchical netlists, and timing them with the flat
SPEF leaves no file to split. Splitting the SPEF at the tile pins instead
would need cuts at points where the extraction has no node.

A session fails on negative slack, on a loaded driver without parasitics,
as ``make check-flat-timing`` does, and on a driver whose network misses one
of its loads, which only happens when the flat SPEF and the netlists
differ. The target fails a session that exits other than 0 or does not end
in its time-out (``CHECK_FLAT_TIMEOUT``, 1,800 s), and a missing setup, hold
or annotation line.

``make check-flat-timing-tiles``, with the hierarchical flat timing
(``make check-flat-timing``) and R23's full-plane bound
(``make check-flat-timing-band``) run on the same files::

   PASS flat_timing_tiles: setup func slow: WNS 7.4 ps, TNS 0.0 ps, worst g_tile[3].u_stream_slice.drain_data[3]$_DFF_P_/QN to drain_data[51]
   PASS flat_timing_tiles: hold func slow: WNS 31.6 ps, TNS 0.0 ps, worst col_store_valid[6] to g_tile[1].u_tile/g_gen[2].u_agen.drop_event$_SDFF_PP0_/D
   PASS flat_timing_tiles: parasitics func slow: every loaded driver annotated (72 unloaded left out)
   PASS flat_timing_tiles: setup func fast: WNS 197.3 ps, TNS 0.0 ps, worst drain_ready to g_tile[0].u_stream_slice.u_drain_clock_gate.u_icg/ENA
   PASS flat_timing_tiles: hold func fast: WNS 4.8 ps, TNS 0.0 ps, worst scan_in[67] to g_tile[2].u_tile/g_bank[5].u_bank.g_row[25].word[14]$_SDFF_PP0_/SI
   PASS flat_timing_tiles: setup shift slow: WNS 6221.5 ps, TNS 0.0 ps, worst u_axi.axi_rvalid$_SDFFE_PP0P_/QN to axi_rvalid
   PASS flat_timing_tiles: hold shift slow: WNS 35.7 ps, TNS 0.0 ps, worst g_tile[2].u_stream_slice.fp_addr[7]$_DFFE_PP_/QN to g_tile[2].u_stream_slice.fp_addr[9]$_DFFE_PP_/SI
   PASS flat_timing_tiles: setup shift fast: WNS 6589.0 ps, TNS 0.0 ps, worst axi_wdata[24] to u_axi.w_data[24]$_SDFFE_PP0P_/D
   PASS flat_timing_tiles: hold shift fast: WNS 6.3 ps, TNS 0.0 ps, worst g_tile[1].u_tile/g_bank[1].u_bank.g_row[32].word[3]$_SDFF_PP0_/QN to g_tile[1].u_tile/g_bank[1].u_bank.g_row[33].word[3]$_SDFF_PP0_/SI

Every session found every loaded driver annotated and no driver with a
load missing from its network. TNS is 0.0 ps in every session. At this
commit every flat session read the row's constraints as written, so that
each chose its own reference register for the port budgets among the
tiles' registers too; from commit d217e3f on, flat timing reads the
reference pins of the row's own timing (run record *Timing models against
flat timing*, section Cause), and section Release 1.4 below gives the
figures on that basis.

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup WNS, hierarchical / flat extraction / R23 bound (ps)
     - Hold WNS, hierarchical / flat extraction / R23 bound (ps)
   * - ``func``
     - slow
     - +5.2 / +7.4 / -13.5
     - +30.1 / +31.6 / +30.1
   * - ``func``
     - fast
     - +198.7 / +197.3 / +198.7
     - +3.7 / +4.8 / +3.7
   * - ``shift``
     - slow
     - +6,223.1 / +6,221.5 / +6,194.4
     - +35.7 / +35.7 / +35.7
   * - ``shift``
     - fast
     - +6,590.7 / +6,589.0 / +6,583.6
     - +6.3 / +6.3 / +6.3

Paths through the tiles are slower on the flat extraction, as they should
be: the path from ``g_tile[0].u_tile/u_fill.u_fifo.full`` into the row,
timed alone in both views, arrives about 5 ps later, 1.3 ps of it from the
tile's clock.
The worst setup path of ``func`` at the slow corner is the same row path in
both views (``drain_data[3]`` to the port ``drain_data[51]``) with the same
arrival (877.8 ps), and gains 2.2 ps because the port budgets follow the
mean clock arrival of the built tree, which the tiles' slightly slower clock
wires move from 408.8 ps to 411.0 ps. The hold figures at the fast corner
move the same way, and their input budgets follow the same mean arrival;
those paths were not examined further. The full-plane bound remains far
more pessimistic than the extraction on the sequencer's descriptor bus
(-13.5 ps against +7.4 ps).

Capacitance added per class
---------------------------

``make check-flat-timing-tiles-bound`` compares each net total of the flat
SPEF with the hierarchical one: the row's ``final.spef`` for a row net, plus
the tile's ``final.spef`` for each tile port net that the row net took, and
the tile's file alone for a tile copy's own net. The row's band and M7 nets
come from ``make row-band-report`` (``scripts/band_nets.py``) on the same
row DEF. A tile net counts as under a band where it has wire on M1 to M5
below the band's top (24.3 um, from the tile's abstract, through the band
helper that the band and cut reports share). The report is
``build/checks/flat_tiles/caps.rpt``. Every flat net has a hierarchical
twin and every hierarchical net a flat one.

.. list-table::
   :header-rows: 1

   * - Class
     - Nets
     - Hierarchical (fF)
     - Added (fF)
     - Largest added (fF)
   * - (a) row nets with M6 in a band
     - 1,306
     - 11,907.5
     - +327.9
     - +0.92 (``net7780``)
   * - (b) row nets with M7 over a tile
     - 1,306
     - 11,907.5
     - +327.9
     - +0.92 (``net7780``)
   * - (c) tile nets with wire under a band
     - 45,624
     - 35,939.7
     - +1,280.5
     - +1.60 (``g_tile[3].u_tile/net2016``)
   * - other row nets
     - 36,666
     - 56,000.8
     - +44.7
     - +0.75 (``clknet_leaf_4_clk``)
   * - other tile nets
     - 152,432
     - 138,984.0
     - +3,048.3
     - +1.02 (``g_tile[2].u_tile/clknet_1_1__f__08718_``)

Classes (a) and (b) hold the same nets, since every band net reaches the
band on M7. Their 327.9 fF is an eighth of the 2,765.3 fF that R23's bound
adds to the same nets. The tile nets elsewhere take more in all than those
under the bands, about 2% of their own capacitance. Neither level's
extraction had any metal over the tile's M6, and the row's M7 signal wires
and its M7 and M8 supply straps lie over every tile; the shares of the
wires and the straps were not separated.

Coupling bound
--------------

Sign-off has no crosstalk analysis. The same target runs the four sessions
twice more, reading the flat SPEF with ``read_spef -coupling_reduction_factor``
at 2 (every coupling counted twice) for setup and at 0 (none counted) for
hold. The factor takes effect, since every figure moves. The figures are
recorded and not judged::

   RECORD flat_timing_tiles_bound: couplings times 2, setup func slow: WNS -138.8 ps, TNS -10830.2 ps, worst u_sequencer.bus_data[48]$_DFFE_PP_/QN to g_tile[0].u_ctx_slice.ctx_data[48]$_DFF_P_/D
   RECORD flat_timing_tiles_bound: couplings times 0, hold func slow: WNS -1.6 ps, TNS -1.6 ps, worst scan_in[203] to g_tile[1].u_stream_slice.return_buffer[80]$_DFFE_PP_/SI
   RECORD flat_timing_tiles_bound: couplings times 2, setup func fast: WNS 160.8 ps, TNS 0.0 ps, worst drain_ready to g_tile[0].u_stream_slice.u_drain_clock_gate.u_icg/ENA
   RECORD flat_timing_tiles_bound: couplings times 0, hold func fast: WNS -9.3 ps, TNS -114.5 ps, worst scan_in[203] to g_tile[1].u_stream_slice.return_buffer[80]$_DFFE_PP_/SI
   RECORD flat_timing_tiles_bound: couplings times 2, setup shift slow: WNS 6081.3 ps, TNS 0.0 ps, worst u_axi.axi_rvalid$_SDFFE_PP0P_/QN to axi_rvalid
   RECORD flat_timing_tiles_bound: couplings times 0, hold shift slow: WNS 12.4 ps, TNS 0.0 ps, worst scan_in[203] to g_tile[1].u_stream_slice.return_buffer[80]$_DFFE_PP_/SI
   RECORD flat_timing_tiles_bound: couplings times 2, setup shift fast: WNS 6514.2 ps, TNS 0.0 ps, worst axi_wdata[24] to u_axi.w_data[24]$_SDFFE_PP0P_/D
   RECORD flat_timing_tiles_bound: couplings times 0, hold shift fast: WNS 1.1 ps, TNS 0.0 ps, worst scan_in[203] to g_tile[1].u_stream_slice.return_buffer[80]$_DFFE_PP_/SI
   RECORD flat_timing_tiles_bound: these figures are a bound that stands in for crosstalk analysis, not a crosstalk analysis, and are not judged

Doubling every coupling takes setup to -138.8 ps in ``func`` at the slow
corner, again on the sequencer's descriptor bus, and dropping them takes
hold to -9.3 ps at the fast corner on a scan input into tile 1's stream
slice. The bound assumes that every neighbour switches against the victim
at the worst moment, which no timing window limits here, so it brackets
crosstalk rather than measures it.

Release 1.4
-----------

In the release build of commit 815144c (row final DEF ``5ad01d89...``, the
tile's release 1.3 layout) every flat session reads the reference pins of
the row's own timing. ``make check-flat-timing-tiles`` passes in each mode
and corner. The hierarchical flat timing ran beside it in the same build,
and R23's full-plane bound, which is no longer part of ``make signoff``, in
the working build of the same layout (row DEF ``5ad01d89...``, ``make
check-flat-timing-band`` at commit ff3c9ab)::

   PASS flat_timing_tiles: setup func slow: WNS 4.4 ps, TNS 0.0 ps, worst g_tile[7].u_tile/g_gen[3].u_return.pointer$_SDFFE_PP0P_/QN to col_load_data[504]
   PASS flat_timing_tiles: hold func fast: WNS 6.3 ps, TNS 0.0 ps, worst g_tile[1].u_tile/g_bank[1].u_bank.g_row[32].word[3]$_SDFF_PP0_/QN to g_tile[1].u_tile/g_bank[1].u_bank.g_row[33].word[3]$_SDFF_PP0_/SI

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup WNS, hierarchical / flat extraction / R23 bound (ps)
     - Hold WNS, hierarchical / flat extraction / R23 bound (ps)
   * - ``func``
     - slow
     - +8.9 / +4.4 / -11.9
     - +26.2 / +26.2 / +26.2
   * - ``func``
     - fast
     - +188.8 / +188.8 / +188.8
     - +6.3 / +6.3 / +6.3
   * - ``shift``
     - slow
     - +6,228.3 / +6,224.8 / +6,198.8
     - +26.2 / +26.2 / +26.2
   * - ``shift``
     - fast
     - +6,600.8 / +6,600.4 / +6,590.1
     - +6.3 / +6.3 / +6.3

With the budgets counted from the same register in both, the flat
extraction is now the harsher of the two, by 4.5 ps on the worst setup path
(from a return buffer of tile 7 to the port ``col_load_data[504]``). No
path fails on the extraction, so no repair in the row's stages was needed. The full-plane
bound, 2,757.7 fF on the same 1,301 nets against the extraction's 327.1 fF,
reads -11.9 ps on the sequencer's descriptor bus (-13.5 ps on release 1.3's
layout)::

   RECORD flat_timing_band: setup WNS -11.9 ps, hold WNS 6.3 ps with the added capacitance; 1 of 8 checks below zero at that bound, worst setup func slow -11.9 ps

The capacitance added per class on this layout::

   RECORD flat_caps: row nets with M6 in a band: 1301 nets, +327.1 fF in all on 11848.5 fF, largest +0.92 fF on net7780
   RECORD flat_caps: row nets with M7 over a tile: 1301 nets, +327.1 fF in all on 11848.5 fF, largest +0.92 fF on net7780
   RECORD flat_caps: tile nets with wire under a band: 45624 nets, +1280.1 fF in all on 35939.7 fF, largest +1.59 fF on g_tile[3].u_tile/net2016
   RECORD flat_caps: other row nets: 35726 nets, +44.5 fF in all on 55638.4 fF, largest +0.76 fF on clknet_leaf_4_clk
   RECORD flat_caps: other tile nets: 152432 nets, +3048.3 fF in all on 138984.0 fF, largest +1.02 fF on g_tile[2].u_tile/clknet_1_1__f__08718_

and the bound that stands in for crosstalk analysis, listed as open::

   RECORD flat_timing_tiles_bound: couplings times 2, setup func slow: WNS -134.0 ps, TNS -10589.7 ps, worst u_sequencer.bus_data[48]$_DFFE_PP_/QN to g_tile[0].u_ctx_slice.ctx_data[48]$_DFF_P_/D
   RECORD flat_timing_tiles_bound: couplings times 0, hold func fast: WNS -4.0 ps, TNS -5.5 ps, worst scan_in[201] to g_tile[2].u_stream_slice.return_read_pointer[1]$_SDFF_PP0_/SI
   RECORD flat_timing_tiles_bound: couplings times 0, hold shift fast: WNS -4.6 ps, TNS -6.5 ps, worst scan_in[201] to g_tile[2].u_stream_slice.return_read_pointer[1]$_SDFF_PP0_/SI

Bad inputs
----------

Each of these was run once through the same targets and failed:

.. list-table::
   :header-rows: 1

   * - Input
     - Result
   * - Flat SPEF with tile copy 5's 24,757 nets taken out
     - ``FAIL flat_timing_tiles: parasitics func slow: 24757 loaded drivers without parasitics, first g_tile\[5\].u_tile/_20308_/Y``, in each session, exit 2
   * - Row netlist with one buffer (``load_slew8418``) renamed, against the flat SPEF
     - ``FAIL flat_timing_tiles: func slow: 2 drivers whose parasitics miss some of their loads; the flat parasitics do not match the netlists``, then the missing setup, hold and annotation lines, exit 2
   * - Row DEF with tile 5 placed ``FS``
     - ``FAIL flat_def: ... tile g_tile\[5\].u_tile is placed FS; only N is handled``, exit 2
   * - Row DEF with tile 5's component line taken out
     - ``FAIL flat_def: ... COMPONENTS declares 148927 statements and holds 148926``, exit 2

Before the rule on drivers with a missing load was added, the renamed
buffer passed, and so does a net renamed in the SPEF alone: the timer then
finds the net by its pins, and its parasitics are correct.

Run times and memory
--------------------

Wall time and the largest resident set of one process
(``/usr/bin/time -v``):

.. list-table::
   :header-rows: 1

   * - Step
     - Wall time
     - Memory
   * - Flat DEF (``flat_def.py``)
     - 12.7 s
     - 0.5 GB
   * - Flat extraction, 4 threads
     - 10.7 s (6.7 s in the extraction)
     - 1.7 GB
   * - Four timing sessions one at a time, 4 threads
     - 26.6 s
     - 1.7 GB each
   * - Four sessions two at a time, 2 threads each
     - 20.3 s
     - 1.7 GB each
   * - Four sessions four at a time, 1 thread each
     - 17.0 s
     - 1.7 GB each
   * - ``check-flat-timing-tiles-bound`` (band report, classes, eight sessions two at a time)
     - 64 s
     - 1.7 GB
   * - ``check-flat-timing``, 4 threads
     - 28 s
     - 1.7 GB
   * - ``check-flat-timing-band``, 4 threads
     - 64 s
     - 1.7 GB

Four sessions at once need about 7 GB. ``CHECK_FLAT_JOBS`` is 2 unless set.

Not covered
-----------

- Only tiles placed ``N`` are handled, and a tile net that would join two row
  nets through the tile (a feed-through) stops the generator.
- The flat netlist is written and not timed. Timing reads the hierarchical
  netlists, so a flat view whose connectivity differed from them would be
  seen only where a driver or load is missing from the parasitics.
- Cell-internal metal is in neither extraction, as before, and the tile's
  fill and tap cells carry none that is extracted.
- The coupling bound is not a crosstalk analysis: no timing windows, no
  glitch or noise check, and a hold figure with no coupling at all.
- The classes count total capacitance per net. How much of the added
  capacitance lies at a net's far end, and its delay, is seen only through
  the timing sessions.
