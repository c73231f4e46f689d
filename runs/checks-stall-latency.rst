Stall latency from refusal to freeze
====================================

``make check-stall`` runs the row RTL with a bench of its own
(``tests/stall/stall_latency_tb.sv``) that loads all 32 generators with load
descriptors on even bases and the odd inner strides 1, 3, 5 and 7, so that
the generators of each tile meet on a bank every few cycles at a phase that
the tile sets. The bench reads the design's internals, which the sign-off
bench may not. In every cycle it notes the stall and whether any frozen
register of any tile (loop counters and zero flags, address registers,
``active``, ``waiting``, ``running``, the issue register and the return
buffer's lane pointer and slot valid bits) changes at the end of the cycle,
and it notes every request written into a conflict queue.
``scripts/check_stall_latency.py`` takes each such request in cycle *c* and
finds the last cycle before the stall falls again in which a frozen register
still changed. The latency is the number of cycles from *c* up to and
including that one, so a freeze at the end of *c* + 2, as the specification
states, reads as 2. A stall that never comes reads as the 16-cycle window
and fails.

Results
-------

::

   PASS stall_latency: 2880 refused requests in 8 tiles, latency at most 2 cycles (1920 at 1, 960 at 2), limit 4
   PASS stall_coverage: refusals in all 8 tiles, 240 to 480 each

A latency of 1 belongs to a request refused one cycle after another one,
when the stall of the first is already on its way. The run takes about one
second.

Bad input
---------

A copy of the stall register with three more register stages
(``build/checks/bad/mcol_row_stall.sv``) in place of
``rtl/row/mcol_row_stall.sv`` moves the freeze three cycles later::

   $ make check-stall CHECK_RTL_SOURCES="... build/checks/bad/mcol_row_stall.sv ..."
   FAIL stall_latency: 3840 refused requests in 8 tiles, latency at most 5 cycles (920 at 1, 914 at 2, 856 at 3, 770 at 4, 380 at 5), limit 4
   PASS stall_coverage: refusals in all 8 tiles, 476 to 482 each

Not checked
-----------

Only load generators run. Store generators and refusals of the fill port,
which never raises the stall, are not part of this bench.
