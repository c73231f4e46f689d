Counters in the row RTL
=======================

Release 1.3 is a new layout of both levels and keeps the function of
release 1.2, so the counter change that release 1.2 made as a functional
ECO now stands in the row's sources. ``STALL_COUNT``, ``ACCESS_COUNT`` and
``CYCLE_COUNT`` stop at 0xFFFFFFFF, take a byte-strobed preset in the first
``clk`` cycle of a write, which replaces that cycle's increment, and show a
stopped count in ``STATUS`` bits 5 to 7 one cycle late. The testbench and
reference model are those of release 1.2's patch, locked for this release
(commit 8702e72). The RTL is commit bfa5a13.

Change
------

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Module
     - Change
   * - ``mcol_row_pkg``
     - Write selects 5 to 7 for the counters, ``STATUS`` bits 5 to 7,
       ``STATUS_BITS`` of 8, ``saturating_add``
   * - ``mcol_row_axi``
     - ``write_select[7:5]``, set when a write addresses a counter
   * - ``mcol_row_status``
     - Each counter takes 0 on ``COUNT_CLEAR``, else the merged preset in
       the cycle of a write, else its saturating sum; three ``STATUS``
       flops

The ECO wrote the choice between sum and preset as an exclusive or, only so
that every counter flop kept the type that synthesis gave it in release
1.1. A new layout has no such constraint, so the RTL uses a plain
multiplexer after the adder. The preset still does not pass through the
carry chain.

Both changed units were proved equal to the patched copy of release 1.2 by
the open equivalence commands (``equiv_make``, ``equiv_simple -seq 2``,
``equiv_induct``, with registers paired by name). All 256 points of the
status unit and all 698 of the AXI block were proven. The same proof on a
copy of the status unit whose ``CYCLE_COUNT`` adds 2 left 32 points
unproven and failed. These commands were run once and are not part of the
repository, since the patch retires at this release.

Testbench
---------

.. list-table::
   :header-rows: 1
   :widths: 34 26 40

   * - Run
     - Output
     - Result
   * - ``make bench``, four-state simulator
     - ``build/bench/four_state``
     - 12 of 12 runs pass in 5 s
   * - ``make bench-verilator``
     - ``build/bench/verilator_runs``
     - 12 of 12 runs pass in 17 s (build 2.5 min)
   * - Sign-off ``bench`` (Verilator)
     - ``build/signoff_mutants``
     - 15 of 15 items, 71 s
   * - Sign-off ``coverage``
     - ``build/signoff_coverage``
     - lines 100% (745 of 745), branches 99.7% (286 of 287), 66 s. The
       branch left is release 1.1's (``mcol_row_axi.sv`` line 175, a
       clocked register write neither reset nor executed)
   * - Sign-off ``gatesim``, synthesized netlist
     - ``build/signoff_gatesim``
     - 12 of 12 runs pass from three random starts and from all ones
   * - Sign-off ``gatesim``, final netlist
     - ``build/signoff_gatesim``
     - not run, since this build holds no routed row::

          error final/build: macro mcol_tile: there is no file build/mcol_tile/mcol_tile.lef

The figures are unchanged: ``FIGURE accesses_per_cycle 32.00`` and
``FIGURE two_tiles_accesses_per_cycle 8.00`` in every simulator. The
``axi`` run shows the counter cases::

   counter stop: a read after a write sees the counter 4 cycles on
   stop sweep CYCLE_COUNT: STATUS '{'h0, 'h0, 'h80, 'h80, 'h80, 'h80}
   counter write: 4 cycles counted after the second write, 5 between the two
   clear sweep STATUS: '{'he0, 'he0, 'h0, 'h0, 'h0, 'h0}

Mutants are recorded in *Mutants at both levels*: 28 of 30 and 19 of 20,
the survivors of release 1.1, no drawn mutant in the new logic, and two
survivors among 20 written by hand for it.

Synthesis
---------

``make synth-row`` with the slow timing view of the current tile layout. The
release 1.1 sources (commit 463ec92) and the patched copy of release 1.2
were synthesized again with the same script and tile view to compare.
Slack is the synthesis estimate, with ideal clocks and wires by fan-out,
before any repair.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18

   * - Figure
     - Release 1.1
     - Release 1.2 patch
     - Release 1.3 RTL
   * - Cells (standard)
     - 17,767
     - 18,211
     - 18,025
   * - Registers
     - 5,247
     - 5,253
     - 5,253
   * - Standard-cell area, um2
     - 2,692.5
     - 2,738.3
     - 2,721.2
   * - Worst slack, ps
     - -74.4 (``pick_ok``)
     - -66.0 (``pick_ok``)
     - -86.3 (``cycle_count[22]``)
   * - Worst counter endpoint, ps
     - -40.1 (``cycle_count[31]``)
     - -24.2 (``access_count[25]``)
     - -86.3 (``cycle_count[22]``)
   * - Counter flop type
     - ``$_SDFF_PP0_``
     - ``$_SDFF_PP0_``
     - ``$_SDFFE_PP0P_``

With the multiplexer, synthesis gives every counter flop an enable that is
low while the counter is stopped and no preset comes. The worst path runs
from ``cycle_count[0]`` along the incrementer's carry, a chain of 15 OR
gates (687 ps), into an OA21 that drives that enable to 39 pins (773 ps)
and on through two more gates to ``cycle_count[22]`` at 971 ps, against
885 ps required.

Writing the saturation as an OR of the carry into the sum, as the patch
did, gives the same flop type and moved the worst counter endpoint to
-65.5 ps while other endpoints got worse (worst slack -91.5 ps), so the
plain form stays. The counters are now the worst endpoints of the row's
synthesis, and placement with repair has to be judged on them.

Equivalence
-----------

``make eq-row`` proves the row's synthesized netlist equal to the row RTL,
with each tile a black box and the tiles and the SRAM compared at their
pins (nine boxes), scan outputs off and ``scan_en`` held at 0. It passed
with exit status 0 in about 5 s. On a copy of the netlist with one
``AND2x2`` changed to ``OR2x2`` it failed with exit status 1 and a
difference at the SRAM's ``ce_in``. ``make eq-tile`` passes on the tile's
synthesis with the shared job recipe. The checker's own lines stand in
*Tools*, section *Equivalence*.

Not checked
-----------

- The routed row: ``gatesim`` and sign-off's ``equiv`` and ``rtl`` on the
  final netlist, the scan chains with the six new flops, timing, the
  four-state reset check and power. The equivalence job has been run on the
  synthesized netlist only.
- The clock-domain crossing of the new write selects, which the
  equivalence job does not judge (its control rule is a guard only).
- ``STALL_COUNT`` presets in stalled cycles, which no test makes (see the
  two survivors in *Mutants at both levels*).
