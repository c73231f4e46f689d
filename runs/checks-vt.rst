SLVT share of both levels
=========================

``make check-vt`` counts the standard cells of each level in its layout by
threshold flavour, from the cell names (``_R``, ``_L`` and ``_SL``). Taps and
fillers have no flavour of their own and are left out. The row's count holds
the row logic alone, since the tiles are the other level. The check takes
each level's ``final.def``, or its latest stage where there is none yet, and
fails above the specification's 28%.

Results
-------

Both levels were read from their routed layouts (``build/mcol_tile/final.def``
and ``build/mcol_row/final.def``)::

   PASS slvt_share: mcol_tile: SLVT 3313 of 23394 standard cells, 14.2% (RVT 76.0%, LVT 9.8%), at most 28%
   PASS slvt_share: mcol_row: SLVT 2723 of 36188 standard cells, 7.5% (RVT 86.0%, LVT 6.5%), at most 28%

.. list-table::
   :header-rows: 1

   * - Level
     - Placed
     - Routed
   * - ``mcol_tile``
     - 10.9% (2,402 of 22,066)
     - 14.2% (3,313 of 23,394)
   * - ``mcol_row``
     - 1.8% (375 of 20,582)
     - 7.5% (2,723 of 36,188)

Most of the growth after placement comes from hold and slew buffers, which the
repair takes from all three flavours. The check takes about one second.

Bad input
---------

A copy of the routed tile's DEF with every RVT cell renamed to its SLVT twin
was given to the check, which failed it and exited with 2 from make::

   $ sed 's/_ASAP7_75t_R /_ASAP7_75t_SL /' build/mcol_tile/final.def > build/checks/tile_all_slvt.def
   $ make check-vt CHECK_TILE_DEF=build/checks/tile_all_slvt.def
   FAIL slvt_share: mcol_tile: SLVT 21099 of 23394 standard cells, 90.2% (RVT 0.0%, LVT 9.8%), at most 28%
   PASS slvt_share: mcol_row: SLVT 2723 of 36188 standard cells, 7.5% (RVT 86.0%, LVT 6.5%), at most 28%

A DEF that cannot be read, or that holds a cell of no known flavour, also
fails the check.
