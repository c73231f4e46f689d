Functional ECO of release 1.6
=============================

The RTL repairs of release 1.6 (run record *Reset window and START repairs*)
change a few gates of each level. This record covers the layout that they
took: a new layout of both levels from the repaired RTL first, then a
functional ECO on the routed databases of release 1.5, which release 1.6
keeps (the document *Functional ECOs*, section Release 1.6). Every run was
made on this machine at six layout threads.

A new layout from the repaired RTL
----------------------------------

``make signoff`` in a clean clone of commit cb85ad2 laid out both levels from
the repaired RTL with release 1.5's flow. The tile closed in its own stages
(setup 12.8 ps, hold 6.6 ps, its ECO stage had nothing to repair). The row
did not. Its global route's repairs ended at -344.9 ps, where the stall
broadcast's buffer chain took a 305.8 ps wire to ``rebuffer15493`` beside
6,084 hold buffers, and its route stage at -21.1 ps on the lanes into tile
3::

   mcol_row route: WNS -21.1 ps, TNS -136.5 ps, hold WNS 0.9 ps
   mcol_row before setup -51.8 ps, TNS -1047.4 ps (slow), 101 endpoints under 10.0 ps; hold -17.7 ps, TNS -264.0 ps (fast), -15.5 ps (slow)

Its ECO stage inserted 1,514 hold buffers and gave 272 hold and input
buffers faster and larger cells, whose legalization moved 23 cells more
than 12 rows in the strip at x 200 to 260 um. The reroute left 1,014 router
markers there (M2, M4 and M6 shorts and end-of-line spacing), and the
extraction stopped on 333 faults.

Release 1.5's build, made again at commit aa706fe on this machine, gave
release 1.5's files byte for byte (row final DEF ``cea7c7e6...``, GDS
``adaa2e68...``, tile final DEF ``3f8183d3...``, GDS ``ec492951...``) and
shows what the new layout lost:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Row figure
     - Release 1.5 rebuilt
     - Repaired RTL, new layout
   * - Global route, setup / hold
     - -48.4 / -44.4 ps
     - -344.9 / -63.3 ps
   * - Route stage, setup / hold
     - -3.3 / +0.2 ps
     - -21.1 / +0.9 ps
   * - ECO stage's start, setup / hold (extracted)
     - -11.6 / -1.7 ps
     - -51.8 / -17.7 ps
   * - ECO stage's markers
     - 0
     - 1,014, extraction stopped

The lanes into the tiles are the row's tightest ports (release 1.5: +5.7 ps
of sign-off setup). The new tile layout moved its clock latency, and the
row's new placement put tile 3's clock pin at 357.5 ps against the strip
registers' mean arrival of 565.9 ps, about 37 ps less for the lanes than in
release 1.5 (pins 364.7 to 382.3 ps, mean 553.8 ps). Each new row placement
since release 1.5 has moved these figures (run record *Row clock
distribution*, section After release 1.5), so a change of a few gates is
made as a functional ECO on release 1.5's layouts instead.

Runs of the ECO stage
---------------------

The ECO stage ran on copies of release 1.5's rebuilt ``8_eco`` databases;
the row's runs used the changed tile's views. Figures are those of the
stage's own extraction at the slow corner for setup and the fast one for
hold.

.. list-table::
   :header-rows: 1
   :widths: 8 52 40

   * - Run
     - Change
     - Result
   * - F1
     - The tile's port gates take the reset value from the nearest net of
       the reset tree
     - Tile setup -225.3 ps at ``col_load_valid[0]``: the nearest net is a
       leaf of the reset tree, reached at 850 ps
   * - F2
     - One inverter of the reset register's output at the register; the
       row's request gate found by its in-flight and free inputs
     - Tile +17.4 ps, hold +6.3 ps, 15 cells, no marker. The row stopped at
       generator 1, whose free flag reaches the request through a gate
       shared with ``busy``, and at generator 20, whose request is spread
       over the round robin's gates
   * - F3
     - RTL: ``busy`` reads the same ``free_q | first`` term as the request
       (commit 597b8a4, no change in any reachable state); every gate that
       reads a free flag takes the OR
     - Row 32 cells, no marker, but -52.6 ps before the change (the tile's
       ``fp_ready``, 78.6 ps later than release 1.5's) and -38.9 ps from
       ``first[9]``, taken behind two hold buffers
   * - F4
     - The earliest net of each tree; separate reset inverters for the
       lanes and ``fp_ready``; the ready gate an AND2x4 at the fill queue's
       full register
     - Tile ``fp_ready`` 20.6 ps later than release 1.5's; row +2.6 ps
       before, -4.8 ps after its change
   * - F5
     - The tile's port gates in SLVT; a new gate under the ECO setup margin
       takes a faster flavour where hold keeps its margin
     - Row +1.0 ps setup, +3.0 ps hold, 32 cells, no marker; two gates
       (``function_loadable_9_0``, ``function_loadable_27_0``) in SLVT

Equivalence
-----------

The tile of F5, written out from its ``9_function`` database, was proved
equivalent to the present RTL (``make eq-tile`` on that netlist, 7 s), and
release 1.5's tile, the same job on its ``8_eco`` netlist, was found
different, so the proof is seen to fail on the unchanged base. The same
proof of F5's row against the present RTL, with the tiles as black boxes,
ended undecided after 8 minutes at eight threads. The checker's verdict
lines stand in ``tools/README.rst``. The row's proof is not part of the
flow; the row's equivalence with the present RTL rests on the sign-off
command's ``equiv`` and ``rtl`` checks, which passed on the release build
(run record *Release 1.6*).
