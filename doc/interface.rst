Interface
=========

The memory row ``mcol_row`` is seen by the compute array through its north
ports, by the network on chip through its south streams and by the control
processor through AXI4-Lite on its west edge. This document states what is
seen at every port and register, fully enough to verify the row from its
ports. Times are in cycles of ``clk`` (943 ps) unless a unit is given. A
cycle is *stalled* when ``stall_out`` is high during it, and *unstalled*
otherwise.

Clocks and reset
----------------

.. list-table::
   :header-rows: 1
   :widths: 18 8 74

   * - Port
     - Dir
     - Description
   * - ``clk``
     - in
     - Core clock, 1.0604 GHz (943 ps). Every register of the row is clocked
       by ``clk`` or by the AXI clock derived from it.
   * - ``clk_axi_en``
     - in
     - AXI clock enable from the chip's clock controller. When it is high in
       cycle *t*, the rising edge of ``clk`` at the end of *t* is also a
       rising edge of the AXI clock ``clk_axi``. It must be high in every
       second cycle, so ``clk_axi`` runs at 530 MHz with the phase of the
       AXI master's clock. The enable is honoured in reset too.
   * - ``rst_n``
     - in
     - Reset, active low, synchronous to ``clk``. Sampled at the strip centre
       and again in each tile.

There is one reset for both clocks. The reset must be held low for at least
**16** cycles of ``clk`` with ``clk_axi_en`` toggling, which gives the AXI
registers eight edges of ``clk_axi``. Reset clears every control register of
the row and the tiles, every register in the map and every bank word of
every tile. Registers that only carry data (descriptors, addresses, queue
entries, read registers and return slots) are not cleared, so a data output
is not defined while its valid is low. Descriptor SRAM contents are not
cleared. ``rst_n`` is registered at the strip centre and again in each
tile, so the row enters reset two cycles after ``rst_n`` falls (AXI outputs
at the next ``clk_axi`` edge after that, three cycles at most) and leaves it
two cycles after ``rst_n`` rises. From two cycles after ``rst_n`` falls
until two cycles after it rises, no port accepts a transfer: ``fill_ready``, ``drain_valid``,
``axi_awready``, ``axi_wready``, ``axi_arready``, ``axi_bvalid``,
``axi_rvalid``, ``col_load_valid`` and ``stall_out`` are low, and
``col_store_valid`` is ignored. In functional mode the scan outputs carry
the last flip-flop of each chain and have no meaning.

Column lanes (north)
--------------------

Tile *k* (0 to 7) owns four load lanes and four store lanes, one of each for
each of its generators *g* (0 to 3). Lane index *n* = 4 *k* + *g*. Lane data
bits are ``16n+15:16n``.

.. list-table::
   :header-rows: 1
   :widths: 28 8 64

   * - Port
     - Dir
     - Description
   * - ``col_load_data[511:0]``
     - out
     - Load data of lane *n* in bits ``16n+15:16n``.
   * - ``col_load_valid[31:0]``
     - out
     - Lane *n* carries a word in this cycle.
   * - ``col_store_data[511:0]``
     - in
     - Store data of lane *n*.
   * - ``col_store_valid[31:0]``
     - in
     - Lane *n* offers a store beat.
   * - ``stall_out``
     - out
     - Global stall. The array holds all its registers at the end of every
       cycle in which it is high.

The lanes obey frozen time: with every stalled cycle deleted from the trace,
each load lane shows exactly what a conflict-free memory would show. A load
generator that issues its *i*-th read in unstalled cycle *c* shows that
word on its lane in the second unstalled cycle after *c*. In a stalled
cycle the load lanes are not defined and the store lanes are ignored. A
store beat is taken at the end of an unstalled cycle in which its valid is
high, and it is written to the next address of that lane's store
generator. A beat offered while its generator has no active store
descriptor is dropped and sets the generator's bit in ``DROP_STICKY``.

Fill and drain streams (south)
------------------------------

.. list-table::
   :header-rows: 1
   :widths: 28 8 64

   * - Port
     - Dir
     - Description
   * - ``fill_data[127:0]``
     - in
     - Fill beat. Bits ``16k+15:16k`` are the word for tile *k*.
   * - ``fill_valid``
     - in
     - A fill beat is offered.
   * - ``fill_ready``
     - out
     - The row takes the beat at the end of a cycle in which valid and
       ready are both high.
   * - ``drain_data[127:0]``
     - out
     - Drain beat, bit order as for fill.
   * - ``drain_valid``
     - out
     - A drain beat is offered. Once high, it stays high with the same data
       until the beat is taken.
   * - ``drain_ready``
     - in
     - The receiver takes the beat.

Both streams are plain valid/ready handshakes. ``fill_ready`` is low unless
a fill transfer is running (``CTRL.FILL_START`` was written and fewer than
``FILL_COUNT`` beats have been taken). Beat *i* of a transfer (from 0) is
written to word address ``FILL_BASE + i * FILL_STEP`` (modulo 2^16) in every
tile. A drain transfer reads ``DRAIN_BASE + i * DRAIN_STEP`` in every tile
and offers the eight words as beat *i*. A transfer takes its base and count
at its command. ``FILL_STEP`` and ``DRAIN_STEP`` must not be written while
their stream is busy. The stall does not stop either stream. Fill and drain
share each tile's fill port and alternate when both have a word ready.

AXI4-Lite (west)
----------------

AXI4-Lite with 32-bit data and 8-bit byte addresses, clocked by ``clk_axi``.
Inputs are sampled and outputs change at ``clk_axi`` edges only. Ports:
``axi_awvalid``, ``axi_awready``, ``axi_awaddr[7:0]``, ``axi_wvalid``,
``axi_wready``, ``axi_wdata[31:0]``, ``axi_wstrb[3:0]``, ``axi_bvalid``,
``axi_bready``, ``axi_bresp[1:0]``, ``axi_arvalid``, ``axi_arready``,
``axi_araddr[7:0]``, ``axi_rvalid``, ``axi_rready``, ``axi_rdata[31:0]``,
``axi_rresp[1:0]``. There is no protection input.

A write needs both its address and its data, which may come in either order
or together. One write and one read are handled at a time. A read of a
register other than ``WIN_LO`` and ``WIN_HI`` returns its value at the
``clk_axi`` edge that raises ``axi_rvalid``. The response is
OKAY (``00``), or SLVERR (``10``) for an address that is not in the map, in
which case a write changes nothing and a read returns zero. Address bits
1:0 are ignored. Byte strobes apply to every writable field, write-1-to-clear
bits and command bits included.

Scan
----

.. list-table::
   :header-rows: 1
   :widths: 28 8 64

   * - Port
     - Dir
     - Description
   * - ``scan_en``
     - in
     - Shift enable. Low in functional mode. When high, every clock gate is
       open and every flip-flop shifts.
   * - ``scan_in[N-1:0]``
     - in
     - Chain inputs. Each chain holds at most 400 flip-flops of one level.
   * - ``scan_out[N-1:0]``
     - out
     - Chain outputs. ASAP7 scan flip-flops have only an inverted output,
       so a chain may invert.

There are *N* = 206 chains: 24 in each tile (row bits ``24k+23:24k`` belong
to tile *k*) and 14 in the row logic (bits 205:192).

Registers
---------

.. list-table::
   :header-rows: 1
   :widths: 10 20 10 60

   * - Offset
     - Name
     - Access
     - Fields
   * - 0x00
     - ``ID``
     - RO
     - 31:16 ``0x4D43``; 15:8 bank depth (``BANK_DEPTH``); 7:0 tiles (8)
   * - 0x04
     - ``CTRL``
     - WO
     - Commands, written as 1, read as 0: 0 ``START``, 1 ``FILL_START``,
       2 ``DRAIN_START``, 3 ``COUNT_CLEAR``. A stream command is ignored
       while that stream is busy, that is while beats of its transfer
       remain to be taken.
   * - 0x08
     - ``START_MASK``
     - RW
     - Bit 4 *k* + *g* selects generator *g* of tile *k* for ``START``
   * - 0x0C
     - ``STATUS``
     - RO
     - 0 fill busy; 1 drain busy; 2 sequencer busy; 3 any generator
       running; 4 start pending; 5 ``STALL_COUNT`` stopped; 6
       ``ACCESS_COUNT`` stopped; 7 ``CYCLE_COUNT`` stopped. The bits are
       registered and follow the state one cycle late.
   * - 0x10 to 0x2C
     - ``GEN_PTR0`` to ``GEN_PTR7``
     - RW
     - ``GEN_PTRk`` byte *g*, bits 6:0: descriptor index that generator *g*
       of tile *k* loads first at the next ``START``
   * - 0x30
     - ``RANGE_STICKY``
     - RW1C
     - Bit *n*: generator *n* addressed a row at or above ``BANK_DEPTH``
   * - 0x34
     - ``DROP_STICKY``
     - RW1C
     - Bit *n*: a store beat on lane *n* was dropped
   * - 0x38
     - ``WAIT_STICKY``
     - RW1C
     - Bit *n*: generator *n* finished a descriptor before its next one
       had arrived and waited
   * - 0x3C
     - ``STREAM_STICKY``
     - RW1C
     - 0 fill addressed a row out of range; 1 drain addressed a row out of
       range
   * - 0x40
     - ``FILL_BASE``
     - RW
     - 15:0 first word address
   * - 0x44
     - ``FILL_STEP``
     - RW
     - 15:0 address step per beat
   * - 0x48
     - ``FILL_COUNT``
     - RW
     - 15:0 beats in the transfer (0 ends it at once)
   * - 0x50
     - ``DRAIN_BASE``
     - RW
     - 15:0
   * - 0x54
     - ``DRAIN_STEP``
     - RW
     - 15:0
   * - 0x58
     - ``DRAIN_COUNT``
     - RW
     - 15:0
   * - 0x60
     - ``STALL_COUNT``
     - RW
     - Stalled cycles since reset, ``COUNT_CLEAR`` or the last write
   * - 0x64
     - ``ACCESS_COUNT``
     - RW
     - Bank accesses by generators since reset, ``COUNT_CLEAR`` or the
       last write. An access to a row out of range is not counted.
   * - 0x68
     - ``CYCLE_COUNT``
     - RW
     - Cycles since reset, ``COUNT_CLEAR`` or the last write
   * - 0x70
     - ``WIN_ADDR``
     - RW
     - 7:0 descriptor SRAM word address for the window
   * - 0x74
     - ``WIN_LO``
     - RW
     - Write: stage bits 31:0 of the next SRAM word. Read: bits 31:0 of
       SRAM word ``WIN_ADDR``
   * - 0x78
     - ``WIN_HI``
     - RW
     - Write: write SRAM word ``WIN_ADDR`` with this value in 63:32 and the
       staged value in 31:0. Read: bits 63:32 of SRAM word ``WIN_ADDR``.
       Both halves are staged under the byte strobes, so a byte of 63:32
       that a write leaves out keeps the value of the last ``WIN_HI``
       write

Every field that is not listed reads as zero, and writes to it are ignored.

Performance counters
--------------------

``STALL_COUNT``, ``ACCESS_COUNT`` and ``CYCLE_COUNT`` stop at 0xFFFFFFFF.
An addition that would pass it leaves the counter at 0xFFFFFFFF, which
matters for ``ACCESS_COUNT``, since it adds up to 32 in a cycle. With every
generator accessing in every cycle, ``ACCESS_COUNT`` stops after 2^27
cycles (127 ms at 1.06 GHz). ``CYCLE_COUNT`` stops after 2^32 - 1 cycles
(4.05 s).

``STATUS`` bit 5, 6 or 7 reads 1 while ``STALL_COUNT``, ``ACCESS_COUNT`` or
``CYCLE_COUNT`` holds 0xFFFFFFFF. Like bits 0 to 4, it follows the counter
one cycle late, so a read of ``STATUS`` in the cycle in which a counter
stops may still show 0. After reset or ``COUNT_CLEAR`` the bit reads 0 one
cycle after the counter.

A write to a counter replaces the bytes that its strobes select and leaves
the other bytes as they are. It takes effect in the first ``clk`` cycle of
the write (see the next section). In that cycle the counter takes the merged
value and that cycle's increment is lost, and counting goes on from the new
value in the next cycle. A write can start a stopped counter again, and a
write of 0xFFFFFFFF stops it. ``COUNT_CLEAR`` clears all three counters,
stopped or not. The write gets an OKAY response.

Events and commands across clocks
---------------------------------

A write from ``clk_axi`` lasts two ``clk`` cycles. The ``clk`` logic acts on
it in the first of them alone, so a command runs once and a write-1-to-clear
clears once. An event in that first cycle keeps its sticky bit set, because a
set wins over a clear in the same cycle. An event in the second cycle sets
the bit again after the clear. Either way the event is seen by software.

Descriptors
-----------

The descriptor SRAM holds 128 descriptors of two 64-bit words. Descriptor
*d* is SRAM words 2 *d* (word 0) and 2 *d* + 1 (word 1).

.. list-table::
   :header-rows: 1
   :widths: 12 12 76

   * - Word
     - Bits
     - Field
   * - 0
     - 15:0
     - ``base``, first word address
   * - 0
     - 31:16
     - ``stride0``, signed, inner loop
   * - 0
     - 47:32
     - ``stride1``, signed
   * - 0
     - 63:48
     - ``stride2``, signed, outer loop
   * - 1
     - 15:0
     - ``bound0``, iterations of the inner loop minus one
   * - 1
     - 31:16
     - ``bound1``
   * - 1
     - 47:32
     - ``bound2``
   * - 1
     - 48
     - ``store``: 1 for a store descriptor, 0 for a load
   * - 1
     - 49
     - ``last``: no descriptor follows in this chain
   * - 1
     - 62:56
     - ``next``, index of the next descriptor of the chain
   * - 1
     - 55:50, 63
     - reserved, write 0

A descriptor issues (``bound0`` + 1)(``bound1`` + 1)(``bound2`` + 1)
accesses, at addresses ``base + i0*stride0 + i1*stride1 + i2*stride2``
modulo 2^16, with ``i0`` counting fastest. Word address *a* selects bank
``a[2:0]`` and row ``a[15:3]``. A row at or above ``BANK_DEPTH`` is out of
range: a write there is dropped, a read returns zero, and the generator's
bit in ``RANGE_STICKY`` is set.

Starting and chaining
---------------------

Software writes the descriptors through the window, sets ``GEN_PTRk`` and
``START_MASK``, and writes ``CTRL.START``. The sequencer loads the first
descriptor of every selected generator, then starts them all in the same
cycle. A write of ``START`` while ``STATUS.start pending`` is high is
ignored. A selected generator that is still running does not restart; it
takes its first descriptor as its next one. That descriptor replaces
whatever the generator's shadow register holds when its word 0 arrives,
full or not, and the replaced descriptor does not run. If the active
descriptor ends before that word 0 reaches the tile, the generator goes on
to the descriptor already in its shadow, as it would without the ``START``,
and the first descriptor follows that one. If it ends after word 0 and
before word 1 has completed the shadow, the generator waits for word 1 and
``WAIT_STICKY`` records it, as for a late refill, or stops if that
descriptor has ``last`` set, and then starts with the other selected
generators.

While a generator runs, the sequencer loads the next descriptor of its chain
(``next`` of the one it loaded last, unless that one had ``last`` set) into
the generator's shadow register. When a descriptor ends, the next one starts
in the following cycle with no gap if it has arrived. If it has not, a load
generator issues nothing and a store generator drops beats until it is
taken, and ``WAIT_STICKY`` records it. A waiting generator takes the
descriptor at the end of the first unstalled cycle after the cycle of its
word 1. After a descriptor with ``last`` set, the generator stops.

The sequencer refills the shadows of up to 32 generators with two SRAM reads
each. An AXI window access waits for a refill in progress and is served
between two descriptor loads, so refills take at most three SRAM cycles per
descriptor. Every descriptor that runs at least **128** unstalled cycles is
therefore followed without a gap, with any AXI traffic. This is the minimum
descriptor length.

Access ordering
---------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Requests that meet
     - Outcome
   * - Two requests of one generator
     - Served in issue order. A load after a store to the same word
       returns the stored value.
   * - Requests of different generators, or of a generator and a stream,
       on one word
     - Order is free. Software keeps them apart or separated by the end of
       a descriptor. A fill's writes can wait in the tiles after its last
       beat is taken, for as long as generators use their banks. Software
       starts generators on filled words once ``STATUS`` shows the fill done
       and no generator uses those banks.
   * - Fill and drain on one word while both run
     - Order is free.
   * - Requests of different ports on one bank in one cycle
     - Round-robin among the generators. A refused request waits in its
       port's queue and raises the stall two cycles later. The fill port is
       served only on a bank that no generator asks for in that cycle, and
       never refuses a generator.
   * - AXI window write and a sequencer read of the same SRAM word
     - The one that reaches the SRAM first wins. A refill in progress is
       never interrupted, so a window write lands before or after a whole
       descriptor load, never between its two words.
   * - Clear of a sticky bit and an event in the same ``clk`` cycle
     - The bit stays set.

Stall
-----

A refused request in cycle *c* raises ``stall_out`` in cycle *c* + 2, and
every frozen register in all tiles holds at the end of *c* + 2, so the
stall latency is two cycles (four at most is specified). The stall stays
high until every conflict queue of the row is empty, and falls two cycles
after the last one empties. During a stall the banks serve the queue heads
and both streams keep moving.

Tile ports
----------

``mcol_tile`` is hardened once and placed eight times. Its ports are seen
only by the row, and are listed here for integration and for the tile's own
constraints. The lanes are those of the row for one tile, four lanes wide.
Every output is driven from a register or from at most a few gates after
one.

.. list-table::
   :header-rows: 1
   :widths: 26 8 66

   * - Port
     - Dir
     - Description
   * - ``clk``, ``rst_n``
     - in
     - Clock and the row's registered reset. The tile registers it again.
       The tile takes no input while its own reset register is asserted,
       from the cycle after ``rst_n`` falls until the cycle after it rises,
       so ``fp_ready`` and ``col_load_valid`` are low in those cycles.
   * - ``col_load_data[63:0]``, ``col_load_valid[3:0]``
     - out
     - Load lanes 0 to 3
   * - ``col_store_data[63:0]``, ``col_store_valid[3:0]``
     - in
     - Store lanes 0 to 3
   * - ``stall_in``
     - in
     - The row's stall register. Frozen registers hold at the end of every
       cycle in which it is high.
   * - ``conflict_out``
     - out
     - High in the cycle after a request is refused, and while any conflict
       queue of the tile holds an entry.
   * - ``fp_valid``, ``fp_write``, ``fp_addr[15:0]``, ``fp_wdata[15:0]``
     - in
     - Fill port request
   * - ``fp_ready``
     - out
     - The fill queue takes the request at the end of a cycle in which valid
       and ready are both high. It depends on tile registers alone.
   * - ``fp_rdata_valid``, ``fp_rdata[15:0]``
     - out
     - Read data of the fill port, in request order, two cycles after the
       bank serves the read. A write has no response.
   * - ``fp_range``
     - out
     - One-cycle pulse: a fill port request addressed a row out of range.
       The row checks stream addresses itself for ``STREAM_STICKY`` and
       leaves this pin unread.
   * - ``ctx_valid``
     - in
     - A descriptor word or a start for this tile follows in the next cycle.
       It opens the tile's clock gate in time for it.
   * - ``ctx_load``, ``ctx_gen[1:0]``, ``ctx_word``, ``ctx_data[63:0]``
     - in
     - In the cycle after ``ctx_valid``: when ``ctx_load`` is high, word
       ``ctx_word`` of generator ``ctx_gen``'s shadow descriptor is
       ``ctx_data``. Word 0 empties the shadow. Word 1 completes it at the
       end of its cycle, so a descriptor whose last access is taken in that
       cycle is followed after a wait. The row sends word 0 first.
   * - ``ctx_start[3:0]``
     - in
     - In the cycle after ``ctx_valid``: start each selected generator that
       is stopped and holds a shadow descriptor. The row raises it in the
       same cycle at every tile. The shadow becomes active at the end of
       that cycle, stalled or not. A load generator's first read meets the
       arbiter in the second unstalled cycle after it, and a store generator
       takes beats from the next cycle.
   * - ``ctx_shadow_free[3:0]``
     - out
     - Generator *g*'s shadow register is empty.
   * - ``ctx_running[3:0]``
     - out
     - Generator *g* has an active descriptor or waits for its next one.
       It falls in the cycle after the last access of a descriptor with
       ``last`` set enters the issue register.
   * - ``ctx_range[3:0]``, ``ctx_drop[3:0]``, ``ctx_wait[3:0]``
     - out
     - One-cycle event pulses, for ``RANGE_STICKY``, ``DROP_STICKY`` and
       ``WAIT_STICKY``
   * - ``ctx_access[2:0]``
     - out
     - Generator accesses to rows in range that the banks served in the
       previous cycle (0 to 4)
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - The tile's own scan chains
