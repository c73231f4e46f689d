Clock check on the final layouts
================================

``make clock-check`` measures each final layout in one session per corner
(slow, typical, fast) and mode (``func``, ``shift``), from the extracted
parasitics and without derates. Insertion counts from the clock port to
each register's clock pin, skew is the latest less the earliest register,
and the slew is read at every pin of the clock network: the port, buffers,
clock gates, register and macro clock pins. At the row a tile's registers
count as the arrival at its clock pin plus the clock tree delay of the
tile's model of that corner at that pin's slew. The check fails at 350 ps
of insertion and 80 ps of skew in a tile, 595 ps and 100 ps across the row,
and 60 ps of clock slew at every corner. Clock gates held open by
``scan_en`` pass no edge in OpenSTA, so the shift mode is measured with
``scan_en`` left free.

Results
-------

.. list-table::
   :header-rows: 1

   * - Level, corner
     - Insertion (ps)
     - Skew (ps)
     - Largest slew (ps)
   * - tile, slow
     - 216.5
     - 32.6
     - 52.4
   * - tile, typical
     - 161.8
     - 27.0
     - 44.3
   * - tile, fast
     - 132.4
     - 23.8
     - 41.7
   * - row, slow
     - 490.5
     - 59.3
     - 49.6

Both modes give the same figures, since they share the tree. The row's
figures are those of run 8 of the row routing record; its AXI registers
reach 488.7 ps with 34.7 ps of skew among them.

Failing on a lower limit
------------------------

With the tile's insertion limit set below the measured value, the check
fails and make stops with an error::

   $ make TILE_INSERTION_LIMIT=200 tile-clock-check
   clock check of mcol_tile failed in func at slow
   FAIL mcol_tile func slow clk: insertion 216.5 ps at g_bank[6].u_bank.g_row[43].word[1]$_SDFF_PP0_/CLK, limit 200.0
   clock check of mcol_tile failed in shift at slow
   FAIL mcol_tile shift slow clk_scan: insertion 216.5 ps at g_bank[6].u_bank.g_row[43].word[1]$_SDFF_PP0_/CLK, limit 200.0
   make: *** [flow/flow.mk:206: tile-clock-check] Error 1

The typical and fast corners passed at 161.8 and 132.4 ps. Before the row
was rebuilt with buffered strip leaves, the row's check failed in the same
way on its slew, at 68.1 ps on four leaf inputs of the strip band.
