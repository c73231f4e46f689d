Scan shift through every chain
==============================

``make check-scan`` simulates both levels' stitched netlists in shift mode:
``scan_en`` is held high, which opens every clock gate through its test
enable, and each chain gets its own random bit in every cycle for 1,000
cycles. The row is simulated with its own netlist and the routed tile netlist
in all eight tile instances, so its 206 chains include the 192 that run
through the tiles. ``scripts/check_scan_shift.py`` then traces every chain
in the netlist from ``scan_out[k]`` back through scan inputs, buffers and
inverters to ``scan_in[k]``, counts its flops and inversions, and requires
the output to show the input pattern after exactly that many cycles, inverted
where the count of inversions is odd. A chain that breaks, drops or alters a
bit, or is longer than 400 flops fails, and so does a flop that no chain
reaches.

The simulation runs the netlists from X with the kit's gate models and with
models of its own for the scan flops and clock gates
(``tests/scan/scan_cells.sv``). The kit's flop models update their output in the same step as the clock edge
reaches them, so in a zero-delay run a flop behind a deeper clock branch can
take its neighbour's new value. The project's models update by nonblocking
assignment instead.

Results
-------

On the routed netlists of both levels (``final.v``)::

   PASS scan_shift: mcol_tile: 24 of 24 chains shift 1000 cycles of a random pattern unaltered (21 inverting)
   PASS scan_length: mcol_tile: chains of 346 to 347 flops, at most 400
   PASS scan_coverage: mcol_tile: 8325 of 8325 flops on the chains
   PASS scan_shift: mcol_row: 206 of 206 chains shift 1000 cycles of a random pattern unaltered (175 inverting)
   PASS scan_length: mcol_row: chains of 346 to 365 flops, at most 400
   PASS scan_coverage: mcol_row: 71703 of 71703 flops on the chains

Both levels take 11 seconds together, most of it in reading the netlists.

Bad input
---------

In a copy of the routed tile netlist the test enable of one bank word-row
clock gate (``g_bank[0].u_bank.g_row[0].u_gate``) was tied low, as if
``scan_en`` had missed it. The registers behind the gate then hold in shift
mode, and every chain that passes through them fails::

   $ make check-scan-tile CHECK_TILE_NETLIST=build/checks/bad/tile_gate_test_enable_low.v
   FAIL scan_shift: mcol_tile chain 0: 346 flops, 346 inversions, 290 of 654 bits wrong, no shifted copy of the pattern appears
   FAIL scan_shift: mcol_tile chain 1: 347 flops, 347 inversions, 141 of 653 bits wrong, no shifted copy of the pattern appears
   FAIL scan_shift: mcol_tile chain 6: 347 flops, 347 inversions, 283 of 653 bits wrong, no shifted copy of the pattern appears
   FAIL scan_shift: mcol_tile chain 7: 347 flops, 347 inversions, 281 of 653 bits wrong, no shifted copy of the pattern appears
   FAIL scan_shift: mcol_tile chain 11: 347 flops, 357 inversions, 216 of 653 bits wrong, no shifted copy of the pattern appears
   PASS scan_length: mcol_tile: chains of 346 to 347 flops, at most 400
   PASS scan_coverage: mcol_tile: 8325 of 8325 flops on the chains

Not checked
-----------

The run has no delays, so it shows the chains' connection and order, not
shift timing, which the shift mode's own timing covers. Capture is not
simulated.
