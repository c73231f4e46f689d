Release 1.2
===========

Release 1.2 is release 1.1 with the functional ECO of the counters on the
routed row (*Functional ECO of release 1.2*). It was built from commit
ed9a4b7 in a clean clone of the repository, with ``build/`` a link to an
empty folder. ``make signoff SIGNOFF_FLAGS=--record`` built both levels of
release 1.1 from the RTL, then the ECO from the patch, judged the tile, the
row and the ECO row, and ran the project's own checks and ``make power`` on
both rows; ``make handoff`` then wrote and read back the views of the tile,
the row and the ECO row, and ``signoff run --release`` judged each
configuration in a second clone of the same commit beside the locked
limits. The figures that the release build recorded equal those committed
in ``runs/signoff.csv``, so ``--record`` left the file unchanged.

Release 1.1 rebuilt
-------------------

``make`` rebuilt release 1.1's layouts with the hashes that the record
*Release 1.1* gives:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - File
     - Release 1.1
     - Release 1.2 build
   * - Row final DEF
     - e2e4e4deaf7ba3db...
     - e2e4e4deaf7ba3db...
   * - Row GDS
     - 151526547ba6a9a6...
     - 151526547ba6a9a6...
   * - Tile GDS
     - 1f012df11849baa4...
     - 1f012df11849baa4...

The ECO row's final DEF is 357c65418aae00ef... and its GDS
8571f5b2b10e075e..., as in run E6 of the run record *Functional ECO of the
counters*.

make signoff
------------

The run took 85 min 21 s of wall time on up to 8 threads. Its last lines::

   PASS  bump-check
   SIGNOFF PASS mcol_tile: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS mcol_row: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS mcol_row_eco1: 29 passed; not applicable: lock, antenna, rebuilt, faults, record
   PASS  checks
   PASS  clock-check
   PASS  tile-check
   FAIL  row-check, see build/signoff/row-check.log
   PASS  power
   PASS  eco-match-check
   PASS  eco-frozen-check
   FAIL  eco-checks, see build/signoff/eco-checks.log
   PASS  eco-power
   make: *** [Makefile:26: signoff] Error 1

The clean clone has no locked limits beside it, so the lock check had
nothing to compare there; the release runs below ran beside them. The two
failures are the strip utilization, the one listed miss, on each row::

   FAIL strip_utilization: strip and gap 42.3% (cells 3441 um2 and SRAM 702 um2 over 9789 um2), target 54%
   FAIL strip_utilization: strip and gap 52.7% (cells 4461 um2 and SRAM 702 um2 over 9789 um2), target 54%

The ECO row's 52.7% is read on its finished database, with the clock tree
and repair cells counted; the base row's 42.3% after placement. Every other
line of the ECO row's own checks passes (83 lines), among them::

   PASS flat_timing: setup func slow: WNS 6.8 ps, TNS 0.0 ps, worst g_tile[3].u_tile/g_gen[1].u_agen.bound1[4]$_DFFE_PP_/QN to scan_out[94]
   PASS flat_timing: hold func fast: WNS 7.1 ps, TNS 0.0 ps, ...
   PASS mcol_row func slow clk_axi_en: setup slack 67.9 ps at u_axi_clock_gate.u_icg/ENA, gate clocked at 257.2 to 265.7 ps, floor 190.0
   PASS scan_length: mcol_row: chains of 346 to 381 flops, at most 400
   PASS stall_latency: 2880 refused requests in 8 tiles, latency at most 2 cycles (1920 at 1, 960 at 2), limit 4
   PASS slvt_share: mcol_row: SLVT 1854 of 34518 standard cells, 5.4% (RVT 86.1%, LVT 8.5%), at most 28%
   PASS power_ratio: idle: 6.13 mW of standard cells over 518.8 to 1085.2 ns, 7.4% of the workload's 83.36 mW, at most 15%
   PASS power_ratio: two_tiles: 21.08 mW of standard cells over 944.6 to 1133.4 ns, 25.3% of the workload's 83.36 mW, at most 40%

``make eco-power`` gives the ECO row 0.52% (VDD) and 0.53% (VSS) of static
drop at full load, and 1.08% and 1.11% with the tile at 1.25 times full
load, as the release 1.1 row.

Frozen and goals
----------------

Sign-off's ``frozen`` check of the ECO row against the row's ``8_eco`` DEF:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Result
   * - ports, pins, pin_order, outline
     - 0 changes
   * - placement
     - 0 changes besides the 352 swept cells that the exceptions list
   * - clock_tree
     - 0 changes besides the six new flops that the exceptions list
   * - listed
     - 0 exceptions that match no change
   * - figures
     - cells added 1,116, removed 352, resized 0, moved 0; nets rerouted
       2,406
   * - goals
     - cells added at most 1,305, removed at most 577, resized and moved
       at most 0: all met

The ECO row's other sign-off figures: setup +33.5 ps and hold +5.6 ps,
static drop VDD 0.80% and VSS 0.66%, mutants 28 of 30 (19 of 20 in control
logic), DRC 0 violations on 165 windows, LVS 0 opens and 0 shorts of 36,775
nets, power 38.8 mW in the sign-off's workload.

make handoff
------------

The run took 25 min 40 s and wrote the views of the three configurations
into ``build/handoff/``: the ECO row's under ``mcol_row_eco1/``, with the
row's own file names. Each set was read back with no failure::

   == mcol_tile read back in 375 s
   == mcol_row read back in 355 s
   == mcol_row_eco1 read back in 357 s

each with 18 of 18 read-back steps done. For the ECO row the hand-off SDC
gives the project's port timing within 0.1 ps in every mode and corner
(``compare_sdc``), with setup +7.5 ps at the slow corner and hold +5.1 ps at
the fast one (``scan_in[106]`` to tile 4, +16.4 ps on the release 1.1
row).

signoff run --release
---------------------

The three runs, one after the other in a clone of ed9a4b7 beside the locked
limits, with ``build/`` linked to the release build, took 54 min together::

   SIGNOFF PASS mcol_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS mcol_row: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS mcol_row_eco1: 31 passed; not applicable: antenna, rebuilt, faults

The lock check passed in each, and the record check found each
configuration's figures within its bounds of ``runs/signoff.csv``.

CI
--

``bash .ci/run`` passed in a fresh clone of commit ed9a4b7 with an empty
``HOME``: 11 passed, 0 failed, in 538 s, the ECO's source, lock, design and
bench checks among them (``eco-source`` 1 s, ``eco-bench`` 51 s).

Later commits
-------------

Commits f8f7a5c and 4243122 let the ECO row's clock check call the flow's
own clock check procedure, which now also fails when no report is written,
and look up each changed endpoint once in the ECO stage. Both levels and
the ECO were rebuilt after them with every final DEF and GDS unchanged (row
DEF e2e4e4de..., tile GDS 1f012df1..., ECO DEF 357c6541...), the base and
ECO clock reports are identical, and ``bash .ci/run`` passed again at
4243122 with an empty ``HOME`` (11 passed, 0 failed, 536 s).
