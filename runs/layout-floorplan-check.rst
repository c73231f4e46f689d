Floorplan and scan check on a wrong setting
===========================================

The floorplan check was run on the placed tile at bank depth 32 (run 1 of the
tile placement record) with a settings file that named M7 as the tile's top
signal layer and a floorplan utilization of 65%. It failed both settings and
exited with 1::

   FAIL utilization_setting: floorplan utilization 0.65
   FAIL signal_layer_setting: signal layers M2-M7, top allowed M6
   PASS placed: 0 cells unplaced, 0 outside the core
   PASS aspect: core height over width 2.004
   PASS utilization: placed cells and taps 60.8% of the core, floorplan at 58%
   PASS pin_sides: every port on its edge
   PASS layers: signals on M6 and below
   PASS chains: 24 chains of 24 ports, 6261 of 6261 scan flops chained
   PASS chain_length: longest chain 261 flops, at most 400
   floorplan check of mcol_tile: 7 passed, 2 failed

With the flow's own settings the same layout passes all nine items. On the
row, the check fails the strip utilization (36.8% against 54%) and the chain
length (476 flops against 400), as the row placement record explains.

Hand-off checks after global placement
--------------------------------------

The global placement stage, which CI runs on the tile, ends with checks of
its own: every constraint query matches an object, no endpoint is
unconstrained, every macro is fixed, inside the core, on the manufacturing
grid and clear of the others, and every supply pin is joined. Two runs on the
tile with wrong constraints stopped the stage with exit code 1:

.. list-table::
   :header-rows: 1

   * - Constraints
     - Stage report
   * - the functional SDC with an input delay on ``no_such_port``
     - ``constraint matches nothing: get_ports no_such_port``
   * - the functional SDC without the lines of ``conflict_out``
     - ``unconstrained endpoints: There is 1 unconstrained endpoint.``

The first version of the stage also stopped on the scan output buffers,
whose supply pins were not joined until a global connection was added after
stitching.

The centre gap
--------------

For the row with the SRAM at the centre the check judges the six plain
channels against the 10 um limit and leaves out the gap between tile 3 and
tile 4. It also checks that the SRAM stands inside the gap with its foot
above the strip (``sram_place``, design review R15), counts the gap's cells
with the strip's, and fails any cell beside or between the tiles outside
the gap. On run 35 it fails the strip utilization alone (run record *Row
floorplan with the SRAM at the centre*). On the placed row of release 1.0,
whose SRAM stands at the foot of the west column, the same script fails the
new items, as it must::

   FAIL sram_place: SRAM 0.54 to 17.26 um in the gap 288.15 to 292.18 um, foot 0.58 um over the strip's top 20.52 um
   FAIL keep_outs: 1354 cells beside or between the tiles outside the gap
   FAIL strip_utilization: strip and gap 34.3% (cells 3273 um2 and SRAM 702 um2 over 11584 um2), target 54%
   floorplan check of mcol_row: 11 passed, 3 failed
