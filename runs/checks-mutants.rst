Mutants at both levels
======================

The sign-off command judges the testbench at each level by a fixed draw of
30 mutants over all modules and a control draw of 20 in control logic. The
specification asks for 26 of 30 (85%) caught, and 14 of 20 (70%) in the
control draw. The tile is tested where it stands in the row, as
``dut.g_tile[0].u_tile``, and its mutant is then in all eight tiles. A row
mutant sits in one instance, for example one arbiter of one tile.

Results
-------

The first runs are those of the last sign-off record, on the testbench of
commit 33fa898. The second are this branch's runs after the pipeline model
was added. The last are the runs after the pointer probes were added, each
with ``-j 4`` and its own output folder under ``build/``. The bench sources
of the last runs are those of commit 21f46c9. Later commits on the branch
add only the probe's cycle model in Python and this record. The row's last
run is that of release 1.3, on the RTL with the counters that stop at all
ones and can be preset (commit bfa5a13), with the locked testbench and
reference model of commit 8702e72.

.. list-table::
   :header-rows: 1
   :widths: 14 30 16 14 26

   * - Level
     - Run
     - Draw of 30
     - Control draw
     - Survivors of the draw of 30
   * - ``mcol_tile``
     - last sign-off record
     - 25 caught, 1 equivalent
     - 18 of 20
     - 6, 18, 22, 26, 29
   * - ``mcol_tile``
     - ``build/mutants_tile``, commit f388614
     - 29 caught, 1 equivalent
     - 19 of 20
     - 26
   * - ``mcol_tile``
     - ``build/signoff_tile_mutants``, commit 7931c98
     - 30 caught, 1 equivalent
     - 19 of 20
     - none
   * - ``mcol_row``
     - last sign-off record
     - 25 caught, 2 equivalent
     - 18 of 20, 1 equivalent
     - 5, 6, 10, 15, 30
   * - ``mcol_row``
     - ``build/mutants_row``, commit 042dc71
     - 26 caught, 2 equivalent
     - not finished
     - 5, 6, 10, 30
   * - ``mcol_row``
     - ``build/signoff_row_mutants``, commit 7931c98
     - 28 caught, 2 equivalent
     - 19 of 20, 1 equivalent
     - 6, 10
   * - ``mcol_row``
     - ``build/signoff_mutants``, commit bfa5a13
     - 28 caught, 2 equivalent
     - 19 of 20, 1 equivalent
     - 6, 10

The tile's report reads::

   FAIL  mutants      2 of 3 items passed, 260 s
         fail pending/all: nothing fails under the pending row mcol_tile:mutants:all: remove the row
         note: survivor 101 (control): rtl/common/mcol_fifo.sv:43: 'push && (count == COUNT_BITS'(index))' inverted ...

with the items ``all: 100 % (at least 85), 30 of 30 caught (1 others
proved equivalent)`` and ``control: 95 % (at least 70), 19 of 20 caught``.
Its only failure is the pending row, under which nothing fails any more.

The row's report reads::

   FAIL  mutants      2 of 3 items passed, 775 s
         fail pending/all: nothing fails under the pending row mcol_row:mutants:all: remove the row
         note: survivor 6 (all): rtl/row/mcol_row_sequencer.sv:338: 'data_op == OP_WORD1' stuck at 1 in ...
         note: survivor 10 (all): rtl/tile/mcol_return_buffer.sv:36: g_tile[3].u_tile.reset_n stuck at 1 in 'pointer <= 1'b0;', ...
         note: survivor 99 (control): rtl/row/mcol_row_sequencer.sv:130: 'assign sequencer_enable = !row_rst_n' stuck at 1, ...

with the items ``all: 93.333 % (at least 85), 28 of 30 caught (2 others
proved equivalent)`` and ``control: 95 % (at least 70), 19 of 20 caught (1
others proved equivalent)``. Here too the only failure is the pending row.
The draw is the same as in the second run, since the RTL is unchanged:
mutants 9 and 26 are proved equivalent again, and control mutant 102.

The row figures of the second run come from the log of each mutant's last
run in ``build/mutants_row/mutants/runs``, because that run had not finished
its control draw when it was recorded.

Bench and coverage
------------------

The ``bench`` and ``coverage`` groups were run at both levels with the bench
sources of commit 21f46c9, in ``build/signoff_tile_bc`` (commit 21f46c9) and
``build/signoff_row_bc`` (commit 7931c98). All 12 runs pass at both levels.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Level
     - Bench
     - Lines
     - Branches
     - Simulation time of all runs
   * - ``mcol_tile``
     - 15 of 15 items
     - 100% (244 of 244)
     - 100% (82 of 82)
     - 12.5 s
   * - ``mcol_row``
     - 15 of 15 items
     - 100% (736 of 736)
     - 99.6% (280 of 281)
     - 17.0 s

The row's one uncovered branch is the arm of ``rtl/row/mcol_row_axi.sv``
line 175 in which a clocked register write is neither reset nor executed.
The bench figures are unchanged: ``bench_accesses_per_cycle=32`` and
``bench_two_tiles_accesses_per_cycle=8``.

Cause
-----

Most survivors were in the arbiters. For loads, the order in which a bank
serves two generators never shows in the lane data, because the lanes obey
frozen time. It shows only in when the stall rises and falls, and the
testbench judged the stall only for its latency and for its absence in
conflict-free runs. The other survivors were in the return buffer and the
response path, where a wrong slot or tag shows only when the generators of a
tile are at different return slots, or when a stall holds a word in its slot
while a later read lands.

The pipeline model added first made the stall exact, but the remaining
arbiter survivors (tile 26, row 5 and 30, and the row's control mutant 96)
change only where a pointer moves. Their pointer moves in cycles in which
no generator asks for the bank, stays when only generator 0 asks, or stays
on every request. A pointer that drifted shows only where a later meeting
on that bank has a different winner, and where that winner changes what the
queues hold next.
The random rounds of the conflicts run met such a case too rarely: tile 26
was caught with one of eight seeds.

Tests added
-----------

The reference model gained a cycle-exact model of the generator ports
(``pipeline_model`` in ``model/mcol_model_pkg.sv``), written from the
*Specification*, sections Pipeline and Arbitration and the fill port: issue
registers that present only in unstalled cycles, conflict queues that keep
each port's order, an arbiter per bank that grants the first requester at or
after its pointer and moves the pointer past the winner in every cycle in
which a generator asks, ``conflict_out`` from the queues' next state, and the
stall register. The testbench starts it two cycles before the first lane word
of a START and compares ``stall_out`` with it in every cycle until the model
is idle.

The pointer probe is a fixed pattern of four loads, run by one tile at a
time. Every six reads the whole pattern moves up one bank (``stride2`` 1,
``bound2`` 15), so each bank of each tile is met in the same way twice. The
loads start on distinct banks at word address 16 plus the first bank:

.. list-table::
   :header-rows: 1
   :widths: 20 16 16 16 16 16

   * - Generator
     - First bank
     - ``stride0``
     - Reads in the inner loop
     - ``stride1``
     - Reads in the middle loop
   * - 0
     - 1
     - 1
     - 3
     - 4
     - 2
   * - 1
     - 0
     - 2
     - 6
     - 0
     - 1
   * - 2
     - 5
     - 3
     - 6
     - 0
     - 1
   * - 3
     - 2
     - 0
     - 6
     - 0
     - 1

As an example, generators 1 and 2 first meet on bank 0 in cycle 32 of a
tile's probe. The pointer stands at 1 there, so generator 1 wins and the
pointer moves to 2, and in cycle 33 the queued read of generator 2 wins over
generator 0. Under row mutant 5 the pointer does not move on a request.
From a start value of 0 it stands at 0 in cycle 32, generator 1 still wins,
but generator 0 takes cycle 33, and generator 2's read waits in its queue
one cycle longer. The stall that follows then lasts one cycle more (cycle
36), and the probe takes 213 cycles instead of 208.

The tiles run one at a time because the stall is shared: a tile whose
faulty pointer shortens a stall would be hidden by another tile's stall in
the same cycles. The pattern was chosen by a search over such affine
patterns in a cycle model of one tile's ports, and
``model/pointer_probe_check.py`` repeats the judgement. It replays the
probe with each faulty pointer rule on each bank, from each of the four start
values of the faulty pointer, since a pointer that moves without a request
stands anywhere by the time the probe reaches its bank. All 192 cases change
the stall sequence::

   $ python3 model/pointer_probe_check.py
   pointer probe: 208 cycles, 111 stalled, 192 of 192 faulty cases change the stall sequence
   not required: moves one place from where it stood, same stall sequence in 8 of 32 cases
   PASS pointer probe

The faulty rules are: the pointer moves only when nobody asks, also when
nobody asks, with generator 0's request inverted in the move condition,
past a winner with bit 0 or bit 1 inverted, or never. The check was seen to
fail on a bad input: the same pattern without generator 3 gives the same
stall sequence in 38 of 192 cases, and the script ends with ``FAIL pointer
probe`` and exit status 1. In the testbench each tile's probe stalls for 111
cycles, 888 in all, as the cycle model predicts, with 128 meetings of three
or four generators on one bank and queues up to two deep. The testbench
fails the run if the probe never meets three generators on one bank. That
guard was seen to fail on a copy of the testbench with every ``stride0`` and
``stride1`` of the probe set to 0, where the loads never meet::

   pointer probes: 8 tiles, 0 stalled cycles, 0 meetings of three or four generators
   ERROR cycle 1768: pointer probe: no three generators met on one bank

.. list-table::
   :header-rows: 1
   :widths: 22 44 34

   * - Run and part
     - What it does
     - Mutants caught
   * - ``test=conflicts,seed=2``, first part
     - The pointer probe in tiles 0 to 7 in turn, with ``stall_out``
       checked against the pipeline model in every cycle (888 stalled
       cycles; the run ends at cycle 7,997 instead of 5,761 and took 3.2 s
       in ``build/signoff_row_bc``)
     - Tile 6, 18, 22, 26 and 29, row 5 and 30, and row control 96, each
       with its first error in the probe
   * - ``test=conflicts,seed=2``, second part
     - Twelve rounds of short loads in all 32 generators, each tile's four
       starting on distinct banks and then meeting on banks in uneven
       patterns, with ``stall_out`` checked against the pipeline model in
       every cycle (214 stalled cycles, queues up to 2 deep)
     - Tile 6, 22, 29 (arbiter winner, pointer and grant) and 18 (slot write
       of a word held through a stall) in the second runs, before the probe
       was added
   * - ``test=common_start,seed=8``, last part
     - Bursts of one and two reads leave the generators of every tile at
       different return slots, then all four read every bank in both slots
       without a conflict, three times with different bursts
     - Row 15 (a bank's tag taken from generator 1 whether it was granted
       or not)
   * - ``test=streams,seed=10,gaps``, last part
     - Each generator reads the lower rows of its own bank for 96 to 192
       cycles while a fill of two rows waits behind it for the upper rows,
       for banks 0 to 3 and then 4 to 7. At most 9 beats may be taken while
       the first bank is busy, and the rows are drained afterwards
     - Tile control 95 (fill port granted beside a generator)

Before the sign-off runs, each survivor was simulated with the new runs on
the mutated RTL of the earlier draws, which the sign-off command leaves in
its output folder. Every mutant of the table below that the conflicts run
catches fails there first in the probe, in the first tile for a tile mutant
and in the tile that holds it for a row mutant, for example row 5 in tile 2
and tile 18 in tile 0::

   ERROR cycle 1248: stall_out is 1, the pipeline model expects 0
   ERROR cycle 730: col_load_data lane 1 address 0x0013: expected 0xed40, seen 0x6145

The last sign-off runs name the run that caught each former survivor:

.. list-table::
   :header-rows: 1
   :widths: 14 18 40 28

   * - Level
     - Mutant
     - Change
     - Caught by
   * - ``mcol_tile``
     - 6
     - Winner of bank 2 with bit 1 inverted, so the pointer moves past the
       wrong port
     - ``test=conflicts,seed=2``
   * - ``mcol_tile``
     - 29
     - Grant of generator 3 on bank 2 stuck at 0
     - ``test=conflicts,seed=2``
   * - ``mcol_tile``
     - 18
     - Return slot write of generator 1
     - ``test=conflicts,seed=2``
   * - ``mcol_tile``
     - 22
     - Pointer bit of bank 7 inverted
     - ``test=conflicts,seed=2``
   * - ``mcol_tile``
     - 26
     - Pointer moves of bank 3, generator 0's request inverted
     - ``test=conflicts,seed=2``
   * - ``mcol_tile``
     - control 95
     - Fill port granted beside a generator
     - ``test=streams,seed=10,gaps``
   * - ``mcol_row``
     - 5
     - Pointer of tile 2, bank 5 moves only when nobody asks
     - ``test=conflicts,seed=2``
   * - ``mcol_row``
     - 15
     - Bank tag of tile 5, bank 2 taken from generator 1
     - ``test=common_start,seed=8``
   * - ``mcol_row``
     - 30
     - Pointer of tile 2, bank 6 moves in every cycle
     - ``test=conflicts,seed=2``
   * - ``mcol_row``
     - control 96
     - Pointer of tile 3, bank 0 moves in every cycle
     - ``test=conflicts,seed=2``

Survivors
---------

Row 6 and row 10 were read again against the *Specification* and the
*Interface* document, and neither can be shown at the row's ports:

- Row 6 makes the sequencer load ``bus_data`` from the SRAM output in every
  cycle in which it sends no start, not only in the cycle after a word is
  read. A tile's descriptor slice clocks ``bus_data`` into ``ctx_data`` only
  in the cycle after ``bus_valid`` and during reset. ``bus_valid`` comes
  from the same sequencer step as the data select, one cycle earlier, so in
  each of those cycles the slice takes the word of a read or the start mask.
  What the slice takes during reset is never used, because the tile reads
  ``ctx_data`` only with ``ctx_load``, and every ``ctx_load`` comes with a
  new word. ``ctx_data`` is a tile port, not a row port, and the scan
  chains that could shift out these registers are inserted in the layout
  only.
- Row 10 takes the reset from a return buffer's lane pointer, which then
  toggles through the reset. Reset clears both slot valid bits, and the
  buffer treats its two slots alike: the pointer names the slot that the
  next read takes, the read carries it as its tag, and the lane shows that
  slot two unstalled cycles later whichever value it started from. Lane data
  with its valid low is not defined by the *Interface* document, so no port
  can tell the two values apart in a two-state simulation, which the
  sign-off command uses. In four-state simulation the pointer stays unknown,
  and the four-state reset check, run with a copy of
  ``mcol_return_buffer.sv`` without that reset, fails on it::

     $ make check-reset-x CHECK_RTL_SOURCES="... build/checks/bad/mcol_return_buffer.sv ..."
     FAIL reset_x: mcol_row col_load_valid unknown in cycle 16
     FAIL reset_x: mcol_tile col_load_valid unknown in 8 tiles, first in cycle 16

Two control mutants remain, with the control draw above its bar at both
levels:

- Row 99 holds the sequencer's clock gate open, which changes power only.
- Tile 101 writes entry 3 of a generator's conflict queue in every cycle
  without a pop, and not when a request is pushed into it. A generator's
  queue holds at most two requests, because a port presents new requests
  only in the two cycles between a refusal and the stall, and every queue is
  empty in the first unstalled cycle after a stall. Entry 3 is therefore
  never read, and the pipeline model's deepest queue in the conflicts run is
  2. Only the fill queue reaches four entries.

Counters of release 1.3
-----------------------

The run of commit bfa5a13 (``--only lock,design,bench,mutants``, 784 s for
the mutants) reads::

   PASS  mutants      2 of 2 items passed, 784 s
         note: survivor 6 (all): rtl/row/mcol_row_sequencer.sv:338: 'data_op == OP_WORD1' stuck at 1 ...
         note: survivor 10 (all): rtl/tile/mcol_return_buffer.sv:36: g_tile[3].u_tile.reset_n stuck at 1 ...
         note: survivor 99 (control): rtl/row/mcol_row_sequencer.sv:130: 'assign sequencer_enable = !row_rst_n' stuck at 1, ...

The figures and survivors are those of release 1.1 and of the ECO row of
release 1.2. The draw comes from each expression's text, and no mutant of
either draw lies in the new counter logic. The one mutant in the status
unit (17, a tile's access bit stuck at 0 in ``access_sum``) is in logic
that release 1.1 had, and the ``idle`` run catches it. The patched copy of
release 1.2 had drawn ``stall_added[19]`` stuck at 0, which the plain form
of the RTL no longer has.

The new logic was therefore probed with 20 mutants written by hand, each a
single edit to a copy of the sources of commit bfa5a13 outside the
repository, and each run through all 12 runs of ``make bench``:

.. list-table::
   :header-rows: 1
   :widths: 46 24 30

   * - Change
     - Counter
     - Caught by
   * - No saturation in ``saturating_add``
     - all three
     - ``axi``, ``reset``
   * - Counter adds without saturation
     - each of the three
     - ``axi`` (and ``reset`` for ``CYCLE_COUNT``)
   * - Saturation gives 0x7FFFFFFF
     - all three
     - ``axi``, ``reset``
   * - Preset keeps the cycle's increment
     - ``CYCLE_COUNT``
     - ``axi``, ``reset``
   * - Preset takes the whole word, strobes ignored
     - ``STALL_COUNT``, ``ACCESS_COUNT``
     - ``axi``
   * - Preset acts in both ``clk`` cycles of the write
     - ``CYCLE_COUNT``, ``ACCESS_COUNT``
     - ``axi``
   * - Preset acts in the second ``clk`` cycle instead of the first
     - ``STALL_COUNT``
     - ``axi``
   * - Write select decoded from the ``CYCLE_COUNT`` address
     - ``ACCESS_COUNT``
     - ``axi``, ``reset``
   * - Write select stuck at 0
     - ``STALL_COUNT``
     - ``axi``, ``reset``
   * - ``COUNT_CLEAR`` ignored while ``STALL_COUNT`` is stopped
     - all three
     - ``axi``
   * - ``STATUS`` bit not registered (taken from the next value)
     - ``CYCLE_COUNT``
     - ``axi``
   * - ``STATUS`` bit 5 taken from ``ACCESS_COUNT``
     - ``STALL_COUNT``
     - ``axi``
   * - ``STATUS`` bit stuck at 0
     - ``STALL_COUNT``, ``ACCESS_COUNT``
     - ``axi``, ``reset``
   * - **Preset acts in both clk cycles of the write**
     - ``STALL_COUNT``
     - **survives**
   * - **Preset keeps the cycle's increment**
     - ``STALL_COUNT``
     - **survives**

Eighteen of the 20 are caught. The two survivors are a weakness of the
testbench, which is locked for this release, so they stand here without a
new test:

- In ``rtl/row/mcol_row_status.sv``, ``assign stall_preset = write_event &&
  write_select[SEL_STALL_COUNT];`` in place of ``act && ...``, and
  ``stall_count <= stall_preset ? merge_bytes(...) + 32'(stalled) : ...``.
  Every write to ``STALL_COUNT`` in the testbench is made while the row is
  idle. Neither the cycle in which the row acts on the write nor the one
  after it is then a stalled cycle, so both mutants leave the same count.
- A test that kills both writes ``STALL_COUNT`` while the row stalls in
  every cycle around the write, for example with the four generators of
  every tile reading one bank, and checks the count against the one that
  ``CYCLE_COUNT`` gives for the same sequence. While the stall is high in
  every cycle, ``STALL_COUNT`` must move exactly as ``CYCLE_COUNT`` does,
  so the ``axi`` run's method for ``CYCLE_COUNT`` (a ``COUNT_CLEAR`` of the
  same shape gives the cycles counted after the write) applies unchanged.
  The pipeline model already gives every stalled cycle, so the test can
  also check that the stall covered the whole sweep.

Row harness
-----------

``tb/mcol_row_harness.sv`` holds the clock, ``clk_axi_en``, the AXI
master, the stream source and sink and the column model. The testbench and
the reset and stall checks connect it and the row by name. The reset and
stall checks gave the results of their records unchanged:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Check
     - Result with the harness
   * - ``make check-reset-x``
     - 24 of 24 items pass, 44 control output bits unknown in the first
       cycle
   * - ``make check-stall``
     - 2880 refused requests in 8 tiles, latency at most 2 cycles (1920 at
       1, 960 at 2), refusals in all 8 tiles, 240 to 480 each

Not checked
-----------

The pipeline model covers load generators only. Rounds that hold a store
generator or run a stream beside the generators leave the model off, so the
following are not held to cycle-exact stall timing:

- Store requests. A store generator presents a write only for a beat taken
  in an unstalled cycle, so its requests follow the column's valid pattern,
  not every cycle. Its refusals, its queue and its share in the pointer
  moves show only through the stored data, which the drains read back. A
  fault that serves a queued write at the wrong time, or moves a pointer
  wrongly on a write alone, shows only if it changes a stored word. The
  *Specification* does not state in which cycle the write of a taken beat
  meets the arbiter, so that rule is needed before store ports can be
  modelled cycle by cycle.
- The fill port beside conflicting generators. The model leaves the fill
  port out because it never refuses a generator and never moves a pointer.
  Both rules are judged in conflict-free runs (no stall allowed with both
  streams running in the workload run) and by the fill held behind busy
  banks in the streams run, but not in cycles in which generator queues
  hold entries and a fill request waits for the same bank, where the fill
  port may take any bank during a stall.
- Descriptors that switch inside a tracked round. The probe and the random
  rounds use single descriptors, so the model never meets a chain, a wait
  for a late descriptor or a ``START`` that appends to a running generator.

The probe shows a pointer that moves one place from where it stood, rather
than past the winner, in only 24 of 32 cases (bank and start value). No
drawn mutant has that form.
