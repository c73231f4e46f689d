Crosstalk estimate of release 1.7
=================================

Release 1.6's functional ECO made the row's crosstalk estimate (``make
check-crosstalk``) worse than release 1.5's listed figures: row setup -181.1
against -180.6 ps at the slow corner, row hold -20.2 against -19.8 ps at the
fast corner in shift (-18.7 against -18.6 ps in func). This record covers
the cause and the stage that mends it, ``10_coupling`` (``flow/coupling_eco.tcl``),
on copies of release 1.6's routed row. Every run was made on this machine at
six layout threads. Runs C1 to C5 worked on copies of the release 1.6
build's databases in folders of their own, outside the repository.

C0: release 1.5's figures on this machine
-----------------------------------------

The release 1.6 build keeps the base that its functional ECO starts from:
the row's ``8_eco`` database and the base tile's views in
``build/mcol_tile/base``, both release 1.5's files byte for byte. The row's
finish stage ran on that ``8_eco`` database (``FINISH_FROM=8_eco``) with the
base tile's views, and ``make check-flat-timing-tiles check-crosstalk``
ran on it with the base tile's final DEF, netlist and parasitics (3 min
52 s). It gave release 1.5's figures::

   PASS flat_timing_tiles: setup func slow: WNS 4.5 ps, TNS 0.0 ps, worst col_store_valid[20] to g_tile[5].u_tile/g_gen[0].u_agen.outer_base[3]$_DFFE_PP_/D
   row   func   slow   setup     -180.6  -107584.5     -172.4  u_sequencer.bus_data[18]$_DFFE_PP_/QN to g_tile[0].u_ctx_slice.ctx_data[18]$_DFF_P_/D
   row   func   fast   hold       -18.6     -366.4        2.0  col_store_valid[9] to g_tile[2].u_tile/g_gen[1].u_agen.drop_event$_SDFF_PP0_/D
   row   shift  fast   hold       -19.8     -418.0        2.0  col_store_valid[9] to g_tile[2].u_tile/g_gen[1].u_agen.drop_event$_SDFF_PP0_/D

C1: where the functional ECO moved the figures
----------------------------------------------

The worst setup path is the same on both layouts, cell for cell and with the
same data delays. Only its launch moved: the clock of
``u_sequencer.bus_data[18]`` arrives 0.5 ps later (619.3 to 619.8 ps in the
estimate, 599.42 to 599.78 ps on the row's own extraction), and every
``bus_data`` path moved with it. On the row's own extraction the delay grows
at the sequencer's clock gate. The extracted capacitance of the net into its
clock pin, ``clknet_0_clock_tap_u_sequencer_u_sequencer_clock_gate_u_icg_clk5152``,
went from 11.21 to 11.34 fF (13.21 to 13.35 fF with the pin loads in the
timing report), because two nets that the ECO routed again, ``_05150_`` and
``_05153_``, now run beside it with 0.178 and 0.189 fF of coupling that the
base does not have, and the gate's delay went from 61.03 to 61.33 ps::

   base:   1   13.21   15.40   33.27  422.74 ^ clkbuf_0_clock_tap_u_sequencer_u_sequencer_clock_gate_u_icg_clk5152/Y (BUFx24_ASAP7_75t_L)
           1    8.05   48.24   61.03  483.78 ^ u_sequencer.u_sequencer_clock_gate.u_icg/GCLK (ICGx3_ASAP7_75t_R)
   1.6:    1   13.35   15.44   33.27  422.78 ^ clkbuf_0_clock_tap_u_sequencer_u_sequencer_clock_gate_u_icg_clk5152/Y (BUFx24_ASAP7_75t_L)
           1    8.06   48.31   61.33  484.10 ^ u_sequencer.u_sequencer_clock_gate.u_icg/GCLK (ICGx3_ASAP7_75t_R)

Thirty-two nets of the clock tree whose names hold ``clk`` changed their
extracted capacitance, the largest by 0.38 fF (``clknet_leaf_10__05679_``).
The stage's report lists the nine signal nets that couple onto clock nets by
more than 0.02 fF over the base.

The worst hold path is also the same, with the same data and clock delays.
Only its input delay moved, 327.6 to 327.2 ps in shift. The port budgets
count from the register nearest the strip's mean clock arrival (the
constraints' ``at_mean_arrival``), and the clock changes above moved that
choice: in the port constraints that the flat timing reads, the fast
corner's reference register went from
``g_tile[5].u_stream_slice.fill_used[2]`` to
``g_tile[6].u_stream_slice.fill_queue[58]`` in func and from
``g_tile[5].u_stream_slice.fill_queue[20]`` to
``g_tile[6].u_stream_slice.return_buffer[114]`` in shift.

C2: the reference register against the clock nets' parasitics
--------------------------------------------------------------

The port constraints (``scripts/port_constraints.tcl``) were written again
from release 1.6's final row netlist with two hand-made extractions:

- every ``clknet*`` and ``clock_*`` net's section taken from the base's
  extraction and the rest from release 1.6's: the reference registers at
  the fast corner went back to the base's (``fill_used[2]`` in func,
  ``fill_queue[20]`` in shift);
- only the sequencer clock gate's input net taken from the base: they went
  to ``u_sequencer.pointer[29]`` in func and ``u_sequencer.inflight[27]`` in
  shift.

The choice turns on a few tenths of a ps of clock arrival, so the lanes'
input delays, and the lanes' hold in the estimate, move by as much with any
change near the strip's clock nets.

C3: routing the ECO's nets away from the clock nets
---------------------------------------------------

A first version of ``10_coupling`` routed every signal net that couples onto a
clock net by more than 0.02 fF over the base again under a rule of double
spacing, extracted, and compared once more, up to five rounds. It routed
without router markers, but it did not converge. Each round's new wires
pushed other nets beside clock nets, and the row's own setup fell. Lines of
its report::

   mcol_row coupling round 1: 9 nets routed again under double spacing, 9 rerouted in all; 0 router markers
   mcol_row round 1 setup 1.1 ps (slow), hold 3.0 ps (fast), 27.8 ps (slow)
   mcol_row coupling round 2: clock net clknet_leaf_10__05679_: coupling +0.714 fF, grown from _10665_ +0.280 fF, net13591 +0.378 fF, net13914 +0.101 fF
   mcol_row round 2 setup -0.2 ps (slow), hold 3.1 ps (fast), 27.8 ps (slow)
   mcol_row round 3 setup -3.5 ps (slow), hold 3.0 ps (fast), 27.8 ps (slow)
   mcol_row round 4 setup -10.7 ps (slow), hold 3.1 ps (fast), 27.8 ps (slow)
   mcol_row coupling round 5: clock_coupling: 9 signal nets couple onto clock nets by more than 0.02 fF over before

With one round, the port constraints written from its netlist and extraction
kept release 1.6's reference registers (``fill_queue[58]`` in func,
``return_buffer[114]`` in shift). That version's script was not kept. The
stage now reports those nets and leaves their wires.

The clock coupling reader (``flow/clock_coupling.py``) that the stage's
report uses fails, as it should, on bad inputs::

   FAIL clock_coupling: cannot read /nonexistent.spef: [Errno 2] No such file or directory: '/nonexistent.spef'
   FAIL clock_coupling: nounit.spef: no capacitance unit
   FAIL clock_coupling: trunc.spef: net section of _00712_ does not end
   FAIL clock_coupling: late.spef: net section of clock_slew28575 does not end
   FAIL clock_coupling: bad.spef:30000: unparsed name map line: 1 bogus line here
   FAIL clock_coupling: bare.spef:25: unparsed name map line: *77
   FAIL clock_coupling: empty.txt: no clock net

(the row's extraction cut after 2 MB and after its last clock net's section
begins, with a stray line in its name map and with a bare index there). Its
first version had taken a capacitor's pin node for the instance's name, so
210 of the 1,776 pairs on release 1.6's row named a clock driver instead of
a net; both versions find the same nine nets.

C4 and C5: threshold flavours against coupling
----------------------------------------------

The committed stage gives cells other threshold flavours in place, which
moves no cell and no wire (``flow/coupling_eco.tcl``, settings in
``flow/mcol_row.cfg.tcl``). Its view of the estimate is the row's own
extraction with every coupling counted twice for setup at the slow corner,
which read the worst path at -181.0 ps against the estimate's -181.1 ps, and
with none for hold at the fast corner.

C4, the setup step alone, gave 686 cells faster flavours, and its report
read::

   mcol_row after   with every coupling twice setup -36.3 ps, TNS -441.7 ps (slow); without coupling hold -8.4 ps, TNS -78.5 ps (fast); hold 22.5 ps (slow)
   mcol_row after   setup 2.0 ps (slow), hold 3.0 ps (fast), 27.8 ps (slow)

It did not move the lanes' hold. A first version of the hold step shared the
setup step's list of cells already tried and gave one cell a slower flavour
(``_30982_ NAND2x1_ASAP7_75t_R``).

The lanes' trade was read on release 1.6's row by giving the two cells of
``col_store_valid[9]``'s path each flavour in turn, in the layout tool's
own timing (sign-off reads that path's setup at +7.3 ps)::

   SWAP lane  9 input3412 BUFx2_ASAP7_75t_R setup -8.57 hold fast 7.70
   SWAP lane  9 input3412 BUFx2_ASAP7_75t_L setup -0.84 hold fast 5.88
   SWAP lane  9 input3412 BUFx2_ASAP7_75t_SL setup 3.37 hold fast 4.89
   SWAP lane  9 hold9906 BUFx2_ASAP7_75t_L setup 10.92 hold fast 3.15
   SWAP lane  9 hold9906 BUFx2_ASAP7_75t_SL setup 15.10 hold fast 2.17

Each step gives about 4.2 ps of setup at the slow corner for each ps of hold
at the fast one, and no step of less than about 1 ps of hold exists there.

C5 is the stage as built for release 1.7: the setup step, then the hold step, which gave
16 cells slower flavours on the paths under 0 ps of hold without coupling:
the input buffers of ``col_store_valid[9]``, ``[21]``, ``[25]`` and ``[28]``
(``input3412`` and ``input3394`` SLVT to LVT), the hold buffers of lanes 0,
1, 4, 5, 8, 16, 17 and 24, and four cells on other inputs' paths
(``rebuffer432`` behind ``clk_axi_en`` among them). Its report::

   mcol_row before  setup 1.0 ps (slow), hold 3.0 ps (fast), 27.8 ps (slow)
   mcol_row before  with every coupling twice setup -181.0 ps, TNS -12943.1 ps, hold 22.5 ps (slow); without coupling hold -8.4 ps, TNS -78.5 ps (fast)
   mcol_row coupling: 686 cells on paths under 0 ps with every coupling twice given a faster flavour: ...
   mcol_row coupling: 16 cells on paths under 0 ps of hold without coupling given a slower flavour: ...
   mcol_row after   with every coupling twice setup -36.3 ps, TNS -637.9 ps, hold 22.5 ps (slow); without coupling hold -7.8 ps, TNS -58.0 ps (fast)
   mcol_row after   setup -1.0 ps (slow), hold 3.7 ps (fast), 27.8 ps (slow)

The finish stage, the flat extraction, ``make check-flat-timing-tiles
check-crosstalk`` and ``signoff run --only slack`` then ran on it with
release 1.6's tile:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Release 1.5 (C0)
     - Release 1.6
     - C5
   * - Crosstalk estimate, row setup (slow)
     - -180.6 ps
     - -181.1 ps
     - -62.6 ps
   * - Crosstalk estimate, row hold (fast), func / shift
     - -18.6 / -19.8 ps
     - -18.7 / -20.2 ps
     - -18.2 / -19.7 ps
   * - Couplings twice and none (the bound)
     - -172.4 / +2.0 ps
     - -172.9 / +2.2 ps
     - -41.4 / +2.2 ps
   * - Row setup TNS in the estimate
     - -107.6 ns
     - -109.8 ns
     - -34.7 ns
   * - Flat timing with the tiles' metal, setup / hold
     - +4.5 / +2.6 ps
     - +1.0 / +2.4 ps
     - +0.7 / +3.3 ps
   * - Sign-off setup / hold (``--only slack``)
     - +5.7 / +2.9 ps
     - +5.7 / +2.1 ps
     - +3.1 / +2.6 ps

C5's worst estimate setup path is a stream slice's fill address into tile
0's fill queue (``g_tile[0].u_stream_slice.fp_addr[8]`` to
``g_tile[0].u_tile/u_fill.u_fifo.entries[68]``). It runs into the tile, and
the stage's view, on the row's own extraction without the tiles' metal and
with the tile as its timing model, reads the paths through its row cells at
+2.9 ps, above the target, so ``max_length28727`` on it keeps RVT. The
worst hold path is ``col_store_valid[13]`` into tile 3, whose input buffer
would leave -4.2 ps of setup in the stage's view with a slower flavour
(3.52 ps now), below the floor. The lanes' hold is bought with their setup, about 4.2 ps at the
slow corner for each ps at the fast one: the sign-off setup went from +5.7
to +3.1 ps and the flat timing's from +1.0 to +0.7 ps (``col_store_valid[16]``
into tile 4, whose hold buffer took LVT). The floor of -1 ps in the stage's
view rests on the lanes reading about 4 ps less setup there than in sign-off
(``col_store_valid[9]``: 3.4 ps against 7.3 ps on release 1.6's layout).

The item gate
-------------

With the rows of ``signoff/pending`` back at release 1.5's figures
(commit dc3b45f), ``scripts/pending_gate.py`` judged the crosstalk logs of
three layouts:

- release 1.6's build (the log of ``make signoff`` at commit 961b4c3)::

     FAIL  checks:crosstalk_estimate:row_hold measures -20.2, worse than its row's -19.8
     FAIL  checks:crosstalk_estimate:row_setup measures -181.1, worse than its row's -180.6

- C5::

     OPEN  checks:crosstalk_estimate:row_hold measures -19.7, its row records -19.8
     OPEN  checks:crosstalk_estimate:row_setup measures -62.6, its row records -180.6

- C0, whose tile is release 1.5's: it failed on the tile's hold, -2.8 ps
  against the row's -2.7 ps.

The release build's own run is in the run record *Release 1.7*.
