Four-state reset check
======================

``make check-reset-x`` runs the row RTL in the four-state simulator from an
all-X start. ``rst_n`` is held low for the specified minimum of 16 cycles
with ``clk_axi_en`` high in every second cycle, and the AXI master then reads
``ID``, writes ``START_MASK`` and reads it back. Every control output of the
row (``col_load_valid``, ``stall_out``, ``fill_ready``, ``drain_valid`` and
the AXI valids, readies and responses) and of each tile (``col_load_valid``,
``conflict_out``, the ``fp_`` ready, valid and range outputs and the ``ctx_``
status outputs) is sampled in every cycle from the last cycle of reset
through 120 cycles after it, and must never be X or Z. Data outputs are not
judged. Two further items make sure that the run shows something: control
outputs must be unknown in the first cycle, and the three accesses must be
answered OKAY with the expected data.

Results
-------

All 24 items pass, for example::

   PASS reset_x: mcol_row stall_out known in all 121 cycles from reset cycle 16
   PASS reset_x: mcol_row axi_rresp known in all 121 cycles from reset cycle 16
   PASS reset_x: mcol_tile ctx_running known in all 8 tiles and 121 cycles
   PASS reset_x: start from X, 44 control output bits unknown in the first cycle
   PASS reset_x: 3 of 3 AXI accesses after reset answered OKAY with the expected data

The check takes about one second.

Bad input
---------

In a copy of the generator RTL the reset of ``running`` was removed, and the
check was run with that copy in place of ``rtl/tile/mcol_agen.sv``::

   $ make check-reset-x CHECK_RTL_SOURCES="... build/checks/bad/mcol_agen.sv ..."
   FAIL reset_x: mcol_tile ctx_running unknown in 8 tiles, first in cycle 16

Not checked
-----------

Only the RTL is simulated. A four-state run of the row testbench on a
netlist of the row after clock tree synthesis showed ``stall_out`` unknown
once the descriptors were loaded. That netlist also has the descriptor SRAM
on a gated clock (run record *Idle and partial-load power ratios*), and the
two causes were not separated, so no netlist is judged here yet.
