Reset window and START repairs
==============================

Release 1.6 repairs three places in the RTL where the design broke the
interface or the requirements. The locked testbench of this release judges
the lanes, streams and stall from the third cycle of reset and adds a START
that selects a running lane with a full shadow (commit 6fbb7a5); its runs
``test=reset`` and ``test=chains`` fail on the RTL before the repair and
pass after it without any change to the testbench. The RTL is commit
cb85ad2.

Load lanes in the reset window
------------------------------

With every load generator running, ``col_load_valid`` stayed 0xFFFFFFFF for
one cycle after the interface closes the lanes (two cycles after ``rst_n``
falls). The lane valid bit is the return buffer's slot valid bit, which the
tile's reset register clears only at the end of its first asserted cycle,
and the row passes it straight to its port. The strip's ports
(``fill_ready``, ``drain_valid``, the AXI outputs) are strip registers that
the strip's reset register clears a cycle earlier, and ``stall_out`` is the
stall register, cleared with them. The return buffer now gates the lane
valid with the tile's reset register. Of the tile's other outputs, only the
lanes reach a row port directly: ``fp_ready``, ``fp_rdata_valid``,
``conflict_out`` and the ``ctx_*`` outputs end in strip registers held by
the strip's reset.

The locked testbench's ``test=reset`` on the RTL before the repair::

   ERROR cycle 1398: col_load_valid is 0x33333333 in reset
   ERROR cycle 2236: col_load_valid is 0xffffffff in reset
   ERROR cycle 2547: col_load_valid is 0xffffffff in reset
   ERROR cycle 2860: col_load_valid is 0xffffffff in reset
   BENCH FAIL reset: 4 errors

A START on a running generator with a full shadow
-------------------------------------------------

The sequencer loaded a START's first descriptors through the refill
arbiter, whose request was ``chain & free_q & ~inflight``: a selected
generator whose shadow held the old chain's next descriptor was loaded only
once that shadow emptied, and the START waited for every first descriptor,
so a second lane in the same START started only after the first lane's
active descriptor ended, and a store generator whose beats waited on the
other lane held the row for good. The request is now ``chain & (free_q |
first) & ~inflight``, and word 0 of a load empties the generator's shadow,
so that the START's descriptor replaces the old chain's and a shadow whose
word 0 has been rewritten is never promoted before its word 1. A generator
whose active descriptor ends between the two words waits for word 1, as
for a late refill; one whose descriptor ends before word 0 arrives runs the
old chain's descriptor first (interface, Starting and chaining).

The locked testbench's ``test=chains`` on the RTL before the repair::

   ERROR cycle 4484: no load word within 200 cycles of START
   ERROR cycle 4547: col_load_data lane 0 address 0x0002: expected 0x361d, seen 0x0fdd
   BENCH FAIL chains: 20 errors

The tile's fill port in the tile's reset
----------------------------------------

``fp_ready`` was the fill queue's ``!full``, which reset clears, so the tile
took a fill request in every cycle of its own reset and lost it. The row
never offers one then, but the tile is a delivered block. ``fp_ready`` is
now gated with the tile's reset register. The project's testbench reaches
the tile only through the row, so a tile-level test stands beside the
project's other own checks (``make check-tile-reset``, ``tests/tile_reset``):
two resets of the tile alone from X, with ``fp_ready`` and
``col_load_valid`` judged in every cycle of the tile's reset register, a
fill write offered in its last cycle and one in the first cycle after it.
On the RTL before the repair six of its 14 items fail::

   FAIL tile_reset round1_ready_low_in_reset (cycles 1 to 16): fp_ready not 0 in 16 of 16 cycles, first x in cycle 1
   FAIL tile_reset round1_load_valid_low_in_reset (cycles 1 to 16): col_load_valid not 0 in 1 of 16 cycles, first xxxx in cycle 1
   FAIL tile_reset round1_write_refused_in_last_reset_cycle (cycle 16): fp_ready 1 with fp_valid 1 in cycle 16, the last cycle of the reset register
   FAIL tile_reset round2_ready_low_in_reset (cycles 57 to 72): fp_ready not 0 in 16 of 16 cycles, first 1 in cycle 57
   FAIL tile_reset round2_load_valid_low_in_reset (cycles 57 to 72): col_load_valid not 0 in 1 of 16 cycles, first 0001 in cycle 57
   FAIL tile_reset round2_write_refused_in_last_reset_cycle (cycle 72): fp_ready 1 with fp_valid 1 in cycle 72, the last cycle of the reset register

and all 14 pass on commit cb85ad2. Its log reader fails on a missing log, on
a log without its closing line, on a missing item and on a nonzero
simulation status.

A further tile-level probe of the same rules saw
``fp_rdata_valid`` high in the first cycle of the tile's reset, answering a
read taken before it. The documents do not forbid it and the row's drain
logic is in reset in that cycle, so no port shows it; it is listed here and
not judged.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Run
     - Before (commit 6fbb7a5)
     - After (commit cb85ad2)
   * - ``make bench``, four-state simulator, 12 runs
     - ``test=reset`` and ``test=chains`` fail
     - 12 of 12 pass
   * - ``make bench-random``, random start state, 12 runs
     - not run
     - 12 of 12 pass
   * - ``make check-reset-x``, ``make check-stall``
     - not run
     - pass
   * - ``make check-tile-reset``
     - 6 of 14 items fail
     - 14 of 14 pass
   * - CI (``.ci/run``: sign-off bench in the compiled simulator, mutants at
       the tile, coverage, synthesis and equivalence of both levels)
     - not run
     - 10 passed, 0 failed at commit 0a40a02 (9 min 19 s)

Not run here: the row's mutants, which only the full sign-off draws.
