Row placement with the tile's abstract and timing model
=======================================================

The row was placed on the abstract and slow-corner timing model of the
placed tile (run 3 of the tile placement record). The outline follows from
the tile's size, 4 um channels, a strip as tall as the turned SRAM and its
pin band, and a port band above the tiles.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - outline
     - 530.982 x 149.040 um
   * - tile pitch
     - 66.744 um (tile 62.694 um, channel 4.05 um)
   * - strip
     - 19.980 um (SRAM 16.720 um turned to R270, pin band above it)
   * - port band
     - 3.240 um
   * - row logic
     - 16,719 cells, 4,754 flops
   * - WNS, TNS at placement
     - +52.1 ps, 0
   * - hold before the tree
     - +19.7 ps
   * - crowded gcells
     - 0
   * - threshold share
     - RVT 92.9%, LVT 5.3%, SLVT 1.8%
   * - strip utilization
     - 36.8% (cells 3,194 um2 and SRAM 702 um2 over 10,587 um2), target 54%

Timing across the row
---------------------

The worst endpoint is ``drain_ready`` into ``u_stream.beat_ready`` (+52.1
ps), followed by the sequencer's pick and the stream slices' address adders.
The stall broadcast, from ``u_stall.stall`` to the ``stall_in`` pin of the
farthest tile, reaches the pin at 307.6 ps, within the tile's 380 ps budget,
and keeps +101.7 ps against the tile model's setup at that pin. The conflict
reduction, from ``conflict_out`` of tile 7 to the stall register, keeps
+269.2 ps. Both are judged with the tile's model, which holds the tile's own
part of each path.

Misses
------

The strip reaches 36.8% against the specification's 54%. The strip is kept
to the SRAM's height, as the design review's finding R5 expects, and the
outline is neither padded nor given dead space. The row logic is larger than
the plan's estimate (16,719 cells against 12,000), which lifts the figure
from the estimated 22%.

The row logic holds 4,754 flops on 10 declared chains, so its chains hold up
to 476 flops against the limit of 400. This run stitched them with the limit
raised for the experiment, and the floorplan check fails it. At least 12
chains are needed; 14 leave room for growth. The chain count is a
declaration of the RTL package.

The first placement stopped in design repair, whose utilization limit of
80% counts the tiles, which take 80.7% of the core by themselves. The row's
limit is now 95%.
