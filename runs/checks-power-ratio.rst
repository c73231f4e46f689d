Idle and partial-load power ratios
==================================

``make check-power`` takes the three runs of the row testbench that measure
power (``idle``, ``two_tiles`` and ``workload``, with their seeds from the
design file) and simulates each on the netlists, the row's own and the tile's
in all eight instances, from a random start as the sign-off's netlist runs
start. The testbench runs unchanged inside the activity harness of ``make
power`` (``power/power_activity.sv``), which dumps the design's activity from
the cycle in which the bench opens its measurement window to the one in which
it closes it. The check gives it ``+activity_end=window``, so that each run
ends when its window closes. The timer then reads each dump on the netlists
with their parasitics at the typical corner and reports power, and the check
takes the total less the macros (the descriptor SRAM) as standard-cell power.
Idle must be at most 15% of the workload, and two tiles streaming with six
idle at most 40%. A run in which the bench reports an error fails the check,
because its activity is not the design's.

Results
-------

The figures rest on the routed tile (``final.v`` with its extracted
parasitics) and the row after placement (``4_place.def``, with wires
estimated from placement), so they are an estimate. The windows are the
bench's own (``FIGURE idle_start_ns 521.7`` to ``idle_end_ns 1464.7`` in the
RTL run, and the same on the netlists)::

   $ make check-power CHECK_ROW_DEF=build/mcol_row/4_place.def
   PASS power_ratio: idle: 13.86 mW of standard cells over 520.7 to 1464.7 ns, 14.9% of the workload's 92.78 mW, at most 15%
   PASS power_ratio: two_tiles: 28.76 mW of standard cells over 1186.2 to 1548.7 ns, 31.0% of the workload's 92.78 mW, at most 40%

.. list-table::
   :header-rows: 1

   * - Group (mW)
     - Idle
     - Two tiles
     - Workload
   * - Sequential
     - 7.85
     - 14.05
     - 45.01
   * - Combinational
     - 0.47
     - 2.58
     - 14.21
   * - Clock
     - 5.55
     - 12.13
     - 33.56
   * - Standard cells
     - 13.86
     - 28.76
     - 92.78
   * - Macro (left out)
     - 2.98
     - 2.98
     - 2.99

The idle figure is 0.1 points under its limit. Sequential and clock power
make up 97% of it, and where it goes has not been analysed yet. The check
takes about 80 seconds: three netlist runs of 11 to 14 seconds and one timer
session of 40.

Routed row: testbench fails
---------------------------

On the routed row (``build/mcol_row/final.v``) and on every stage from clock
tree synthesis on, the testbench fails on the netlist, so the check fails
there without a figure::

   FAIL power_ratio: idle: the testbench failed on the netlist: ERROR cycle 536: col_load_valid[2] high with no load outstanding

The synthesized, globally placed and placed netlists of the row run the idle
test through its window without an error. The cause is the clock of the descriptor SRAM. In the RTL
and up to placement it is on the ungated ``clk``. Clock tree synthesis takes
the SRAM's clock pin off the clock for the build and then hangs it on the
leaf net of the nearest register of the same SDC clock, which in the final
layout is a branch behind a clock gate::

   u_sequencer.u_sram.u_ram/clk <- clkbuf_leaf_0__05513_ <- g_tile[0].u_ctx_slice.u_data_clock_gate.u_icg/GCLK

The SRAM then sees an edge only while the descriptor slice of tile 0 is
enabled, so descriptor reads return stale words and generators start on
garbage. The register picked for the SRAM must share its clock net before
gating, not only its SDC clock.

Bad input
---------

In a copy of the routed tile netlist the test enable of the tile's root
clock gate (``u_tile_gate``) was tied high, which keeps every tile's clock
tree running up to its unit gates without changing the function. Both
ratios then fail::

   $ make check-power CHECK_ROW_DEF=build/mcol_row/4_place.def CHECK_TILE_NETLIST=build/checks/bad/tile_root_gate_open.v
   FAIL power_ratio: idle: 28.32 mW of standard cells over 520.7 to 1464.7 ns, 30.5% of the workload's 92.78 mW, at most 15%
   FAIL power_ratio: two_tiles: 39.59 mW of standard cells over 1186.2 to 1548.7 ns, 42.7% of the workload's 92.78 mW, at most 40%

The same copy with every clock gate held open broke the function of the
banks, and the check failed on the bench's error instead.

One harness for the check and make power
----------------------------------------

The check had a harness of its own, a copy of the one in ``make power`` that
differed in the name of its file plusarg, ended the run at the window's end
and wrote no ``$dumpoff``. Both now use ``power/power_activity.sv``. Its
``+activity=FILE`` names the dump, and ``+activity_end`` chooses where the run
ends: ``window`` for this check, ``bench`` (the default) for ``make power``,
where the bench runs on to its end so that a check failing after the window
is seen. A run that goes on switches the dump off at the window's end, and
``power/activity.py`` cuts the file at the ``$dumpoff`` line, since that
block writes every signal as unknown. The two choices go together, because a
dump that is neither cut nor ended would take in the cycles after the window.

Both runs below are ``make check-power`` on the final layouts in ``build/``
(the routed tile and the routed row of run 24 of the run record *Row outline
at the area goal*), before the change at commit c908e15 and after it at
commit 529d779:

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (c908e15)
     - After (529d779)
   * - idle, standard cells (mW)
     - 5.976737
     - 5.976615
   * - two_tiles, standard cells (mW)
     - 20.99313
     - 20.99160
   * - workload, standard cells (mW)
     - 82.97960
     - 82.97702
   * - idle over workload
     - 7.2%
     - 7.2%
   * - two_tiles over workload
     - 25.3%
     - 25.3%
   * - windows (ns)
     - idle 518.8 to 1085.2, two_tiles 944.6 to 1133.4
     - the same

::

   $ make check-power
   PASS power_ratio: idle: 5.98 mW of standard cells over 518.8 to 1085.2 ns, 7.2% of the workload's 82.98 mW, at most 15%
   PASS power_ratio: two_tiles: 20.99 mW of standard cells over 944.6 to 1133.4 ns, 25.3% of the workload's 82.98 mW, at most 40%

The printed figures did not move. The power moved in the fifth digit, by at
most 0.007%, because the dumps are not the same: the simulator draws the
netlists' random start values by instance path, and the harness's top is now
``power_activity`` where it was ``check_power_ratio``. The check's three dumps
are now byte for byte the dumps of ``make power`` (after their date line), with
the value changes of the window's last time step added, which ``make power``
cuts off at ``$dumpoff``. The check took 80 s.

Not checked
-----------

The row's routed parasitics are not yet in these figures, and the SRAM's
power is left out by definition. Power is read at the typical corner.
