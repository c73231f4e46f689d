Sizing at first synthesis
=========================

Tile
----

The tile was synthesized at three bank depths to set ``BANK_DEPTH``, the
words per bank, which the specification lets range from 16 to 48 and sets
to bring the tile nearest its estimate of 28,000 cells. The RTL was that of
commit 313906b, the first complete tile. Each run used the slow-corner
libraries in three threshold flavours, scan-capable flops and the
functional constraints at 943 ps.

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 16 14 26

   * - ``BANK_DEPTH``
     - Cells
     - Flops
     - Area (um2)
     - SLVT share
     - Setup by synthesis estimate
   * - 16
     - 12,956
     - 4,160
     - 2,145
     - 5.7%
     - missed by 7 ps
   * - 32
     - 16,397
     - 6,240
     - 2,964
     - 5.9%
     - missed by 6 ps
   * - 48
     - 20,198
     - 8,320
     - 3,796
     - 5.0%
     - missed by 6 ps

Cells grow linearly at about 226 per word of depth. Each word adds 130 flops
(128 of them bank bits), eight word-row clock gates, its write decode and
the read multiplexers. The remaining 9,300 cells (generators, crossbars,
arbiters, queues and return buffers) do not depend on the depth. On that
line 28,000 cells would need about 82 words, outside the accepted range, so
the depth is set to its upper bound.

``BANK_DEPTH`` is 48. The tile is then about 20,200 cells, 28% below the
estimate, and its outline follows from that measured area rather than from
the estimate. The counts are synthesis counts. The scan flops, port and
repair buffers, clock tree and taps of the layout are not included.

The worst path that synthesis reports at every depth runs from a conflict
queue's non-empty register to ``conflict_out``, within 7 ps of the clock by
the synthesis estimate. With ideal clocks and unbuffered nets its timing
report also shows ``stall_in`` reaching bank write data through the
arbitration, 15 gates deep after the 380 ps input budget, with a 48-pin net
at its end that is left to the layout to buffer. Neither path was timed
after placement in these runs.

Row logic
---------

The row was first synthesized at commit d271419, with the tile (now at
``BANK_DEPTH`` = 48) as a black box and the descriptor SRAM as a macro.

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 30

   * - Figure
     - Estimate
     - Synthesis
     - Difference
   * - Standard cells
     - 12,000
     - 16,753
     - 40% over
   * - Flops
     -
     - 4,752
     -
   * - Standard-cell area (um2)
     - 1,700
     - 2,521
     - 48% over
   * - SLVT share
     - at most 28%
     - 2.1%
     -

The row logic is well over its estimate. Flops are 28% of its cells. Of them,
2,512 are in the eight fill and drain slices and 768 in the eight
descriptor slices. Even at
this size the strip stays far below its 54% utilization, as the plan
expected, so the difference changes no outline.
