Row layout on the corrected timing views
========================================

Release 1.4 keeps release 1.3's floorplan, RTL and tile layout. What
changes is the row's inputs: the tile's timing models (with the guard of the
model check) and the row's margins, of which the ECO stage's 20 ps less
budget on the ports that tile outputs drive, its 30 ps setup margin and the
routed repairs' 15 ps of hold covered the tile model's difference from flat
timing (run record *Timing models against flat timing*). The runs below were
made in the working build, each from the floorplan with the full flow at 8
threads, and judged at the ECO stage's report and the clock tree stage's log.
Runs 1 to 3 were made with their settings in the working tree and not
committed. Run 5 is commit e1b12a6 (its layout settings with the views of
commit 27f2de3); run 4 is the same layout with the row's model still written
from the routed row.

.. list-table::
   :header-rows: 1
   :widths: 6 38 24 32

   * - Run
     - Inputs
     - Tree (clock tree stage)
     - After the ECO stage
   * - 1
     - Tile model guard of 2.5 ps on the early clock-to-output arcs and
       2.0 ps on the setup checks at the slow corner (1.0 and 1.0 ps at the
       fast one); margins retired (ECO setup 10 ps, routed hold 5 ps, no
       tile output margin)
     - The tree builder warned that it did not keep the distance between buffers: cells up to
       152 um apart; latency 217.6 to 439.0 ps
     - setup -113.6 ps, hold -62.6 ps; slew buffers on 14 clock nets,
       4,817 cells added, 10,723 nets rerouted
   * - 2
     - As 1, with the long clock wires buffered at 60 um after the tree
       (``repair_clock_nets``)
     - as 1, and 34 buffers on 15 nets
     - setup -7.3 ps, hold -1.3 ps; slew buffers on 22 clock nets
   * - 3
     - No guard; margins retired as in 1
     - release 1.3's: latency 266.8 to 474.6 ps, no such warning
     - setup +10.1 ps, hold +9.6 ps; one slew buffer, 2 tile clock delay
       buffers out, 116 nets rerouted
   * - 4
     - Guard of 2.5 ps on the early clock-to-output arcs at the slow corner
       only; margins retired as in 1
     - as 3
     - as 3; the row's final DEF is that of run 3 byte for byte
       (``5ad01d89...``)
   * - 5
     - As 4, with the row's model written on the flat extraction and its
       AXI inputs' hold guard
     - as 3
     - as 3, same DEF

Run 1 shows how little moves the row's clock tree. The guard changed the
tile's setup checks by 2 ps, which changed the placement stage's repairs and
with them the tree builder's clusters; the new tree left cells up to 152 um
apart on M4, routed slews reached 156 ps on trunk buffers' inputs, and the
ECO stage's slow-clock buffers, which are meant for leaf wires, put a buffer
halfway along 14 trunk nets. The skew that this added made hold repair
insert 4,817 cells. Buffering the long wires after the tree (run 2) did not
bring the trunks' routed slew under 55 ps. The guard on the setup checks was
not needed (1.6 ps at most, within the check's 2 ps), so it was left out;
with the guard on the early arcs alone (run 4) placement and the tree are
release 1.3's, and the model check passes. Run 4 is the layout of release
1.4, and run 5 adds only views.

The working build's own checks and a sign-off run of the slack, electrical
and clock groups on run 4's layout (``signoff run --only
slack,electrical,clocks``)::

   PASS  slack        36 of 36 items passed, 79 s
   PASS  electrical   13 of 13 items passed, 79 s
   PASS  clocks       13 of 13 items passed, 349 s
   figures: period_ns=0.943 setup_slack_ns=0.015143 hold_slack_ns=0.007339

Sign-off hold is +7.3 ps against +13.7 ps in release 1.3, because the
routed repairs keep 5 ps of hold again instead of 15 ps; the 15 ps covered a
difference between the tile model and flat timing that came from the port
budgets' reference register (run record *Timing models against flat
timing*, section Cause).

Not covered: the tree builder's sensitivity was seen on these runs only;
run 2's buffering was judged at the ECO stage and not carried further.

Corners kept apart
------------------

A block's timing view written with several corners loaded can take the
slow corner's clock-to-output at the fast one, which hides hold misses at
the level above, and a clock generated behind a gate can mix the corners'
latencies where the repairs load two corners at once. Both were read on
release 1.5's build (commit aa706fe):

- The tile's views are each written in a session of their own
  (``flow/abstract.tcl``, one corner a run). The first value of
  ``conflict_out``'s clock-to-output table reads 320.43 ps in the slow
  view, 233.64 ps in the typical one and 187.22 ps in the fast one, so the
  fast view holds the fast corner's delays.
- The ECO and the repairs before it load both corners in one session. On
  the release's ``8_eco`` database and extraction, the three worst hold
  paths into ``clk_axi`` (the generated clock behind the AXI clock gate) at
  the fast corner read 11.00, 11.15 and 11.21 ps with both corners loaded
  and with the fast corner alone, and the worst setup paths at the fast
  corner agree within 0.04 ps, so the repairs see no mixed latency there.

Not covered: the second reading was made on one database, with a script
outside the repository.
