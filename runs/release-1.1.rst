Release 1.1
===========

Release 1.1 is the layout of both levels built from commit a6bacd9 in a
clean clone of the repository, with ``build/`` a link to an empty folder.
``make signoff SIGNOFF_FLAGS=--record`` built both levels from the RTL
through the new ECO stage, judged them, ran ``make power`` and the project's
own checks; ``make handoff`` then wrote and read back the hand-off views,
and ``signoff run --release`` judged each level in the same clone. The
figures that the release build recorded equal those already committed in
``runs/signoff.csv`` (from row sign-off run 5 and the tile of release 1.0),
so the release runs judged commit a6bacd9 itself. The layouts are identical
to run 35 of the run record *Row floorplan with the SRAM at the centre*
(row DEF e2e4e4de..., row GDS 15152654..., tile GDS 1f012df1..., the tile's
unchanged since release 1.0).

make signoff
------------

The run took 55 min 42 s of wall time on up to 8 threads. Its last
lines::

   PASS  bump-check
   SIGNOFF PASS mcol_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS mcol_row: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   PASS  checks
   PASS  clock-check
   PASS  tile-check
   FAIL  row-check, see build/signoff/row-check.log
   PASS  power
   make: *** [Makefile:25: signoff] Error 1

The row's floorplan check fails its strip utilization alone, which stands
on ``signoff/pending`` with its cause::

   FAIL strip_utilization: strip and gap 42.3% (cells 3441 um2 and SRAM 702 um2 over 9789 um2), target 54%
   floorplan check of mcol_row: 13 passed, 1 failed

.. list-table::
   :header-rows: 1

   * - Figure
     - ``mcol_tile``
     - ``mcol_row``
   * - Setup, slow corner
     - +22.0 ps
     - +34.0 ps
   * - Hold, slow and fast corners
     - +7.0 ps
     - +5.2 ps
   * - Static drop, VDD and VSS (sign-off ``ir``)
     - 0.19%, 0.23%
     - 0.80%, 0.66%
   * - Mutants caught, control draw
     - 100% (30 of 30), 95%
     - 93.3% (28 of 30), 95%
   * - Accesses per cycle, ``workload``
     - 32
     - 32
   * - Cells after synthesis, all levels
     - 20,249
     - 179,744
   * - Placed standard cells (tile alone, and row logic)
     - 23,394
     - 33,754
   * - Die area
     - 7,820 um2
     - 76,353 um2

The own checks behind ``checks`` and ``clock-check`` all passed: SLVT share
14.2% and 5.0%, scan shift through 24 and 206 chains, reset from X, stall
latency 2 cycles, idle 7.3% and two tiles 25.2% of full-load power, flat
timing (setup +7.7 ps, hold +7.1 ps), the pointer probe model, and clock
insertion 216.5 and 504.2 ps with skew 32.6 and 82.1 ps at the slow corner,
the AXI clock gate's enable at +68.4 ps.

``make power``, now a step of the release build, judged each level's static
drop at full load against its share and passed (run record *Power and
static drop of the workloads*, section Centre-gap row, whose figures and drop
map it rebuilt byte for byte)::

   PASS power_drop: row VDD 0.52% (3.64 mV) in case workload, at most 1.9%
   PASS power_drop: row VSS 0.53% (3.68 mV) in case workload, at most 1.9%
   PASS power_drop: tile VDD 0.35% (2.43 mV) in case workload, at most 0.5%
   PASS power_drop: tile VSS 0.36% (2.50 mV) in case workload, at most 0.5%

At 1.25 times full load the row and tile together drop 1.08% on VDD and
1.11% on VSS, against 3% per rail.

make handoff
------------

The run took 20 min 2 s. Every read-back passed at both levels; the run
record *Hand-off views* gives each, and a few lines of the row's::

   == mcol_row read back in 414 s
   outline of mcol_row: (0.000 0.000) to (540.702 141.210) um
   221 cells placed in mcol_row; without layout: fakeram_256x64
   supply pins without a net: 0
   -- handoff_func_slow
   FIGURE setup 34.4 ps, TNS 0.0 ps
   -- handoff_shift_slow
   FIGURE setup 5905.1 ps, TNS 0.0 ps
   FIGURE unconstrained 0, loaded unannotated 0

signoff run --release
---------------------

Each level was judged with ``--release -j 8`` in ``build/release/``, the tile
from 15:37 to 15:48 and the row from 15:48 to 16:12::

   SIGNOFF PASS mcol_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS mcol_row: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The record check compared each run's figures with ``runs/signoff.csv`` and
passed 22 of 22 items at both levels, and the row's goals check passed its
die area (76,353 um2 against 76,500 um2). Release 1.1 is therefore signed
off by the sign-off command at both levels. The project's own floorplan check
still fails the strip utilization, so ``make signoff`` exits with an error
and the design is not signed off as a whole.

Not checked
-----------

The sign-off command's DRC ran its deck on a sample of windows, as its notes
say (165 of the row's 825 in row sign-off run 5); the others were not
checked. The testbench runs ``clk`` at 0.944 ns against the 0.943 ns it
signs off, because the harness toggles the clock every half period,
0.4715 ns, which the simulator rounds to its 1 ps precision, so the
testbench's power and throughput figures are about 0.1% low. The testbench
is locked for this release and was not changed. Its cycle model compares
``stall_out`` for load generators only, because the specification does not
state the cycle in which a taken store beat meets the arbiter, so stores and
the fill port are not checked cycle by cycle.

Later commits
-------------

Commits after a6bacd9 move shared code of the flow and the checks (one
extraction procedure for the ECO and finish stages, the AXI clock gate named
once in the row's settings, the cut report's LEF and DEF readers) and add
records. At commit ef17bf0 both levels were rebuilt, and every final DEF,
GDS, SPEF and netlist and the tile's LEF and Liberty views kept their
hashes; the clock check's reports, the cut report and the own checks gave
the same results.
