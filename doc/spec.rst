Specification
=============

The memory row ``mcol_row`` sits under the compute columns of one
signal-processing array. It contains eight identical memory-column tiles
(``mcol_tile``), hardened once and placed eight times in one row along the
north edge, and a strip of row logic along the south edge with one 256 x 64
SRAM (``fakeram_256x64``). Each tile serves the compute column above it
through four load lanes and four store lanes. The row logic contains the
AXI4-Lite register block, the context sequencer with its descriptor SRAM, the
fill and drain engine, and the stall reduction and broadcast.

The row runs at 1.0604 GHz (943 ps) at the slow corner (SS, 0.63 V, 100 C).
Conflict-free strides give four accesses per tile per cycle, 32 across the
row, and the sustained workload must reach at least 31. The port list,
register map, descriptor fields and access ordering are given in the
*Interface* document, and are not repeated here. The results of the protocol
models are given in the *Protocol* document.

A figure marked as an estimate rests on the plan's assumptions (about 28,000
cells per tile, about 12,000 for the row logic, about 0.14 um2 per cell) or
on trial synthesis before layout, and is replaced by the figure measured on
the layout.

Names
-----

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Name
   * - Levels
     - ``mcol_tile``, ``mcol_row``
   * - Modes
     - ``func``, ``shift``
   * - Clocks in ``func``
     - ``clk`` on port ``clk``; ``clk_axi``, generated on the output pin of
       the AXI clock gate
   * - Clock in ``shift``
     - ``clk_scan`` on port ``clk``
   * - Reset
     - ``rst_n``, active low, synchronous to ``clk``
   * - Sizing parameter
     - ``BANK_DEPTH``, words per bank, 16 to 48, set to 48 at trial
       synthesis
   * - Row port prefixes
     - ``col_`` and ``stall_out`` (north), ``fill_``, ``drain_`` and
       ``scan_`` (south), ``axi_`` (west), ``clk``, ``rst_n`` and
       ``clk_axi_en`` (north centre)
   * - Tile port prefixes
     - ``col_`` (north); ``fp_``, ``ctx_``, ``stall_in``, ``conflict_out``,
       ``scan_``, ``clk`` and ``rst_n`` (south)

Tile
----

Address generators
~~~~~~~~~~~~~~~~~~

A tile contains four affine address generators. Each runs one descriptor at a
time: a 16-bit base, three signed 16-bit strides and three 16-bit bounds,
with three nested loop counters. The address is
``base + i0*stride0 + i1*stride1 + i2*stride2`` modulo 2^16. It is computed
incrementally, so that a new address is ready in every cycle, loop wraps
included. Each generator keeps an active and a shadow descriptor, and the
sequencer loads the next descriptor into the shadow while the active one
runs. When the active descriptor ends, the shadow becomes active in the next
cycle with no gap.

A descriptor is a load or a store. A load generator issues one read in every
unstalled cycle while it runs. A store generator issues one write for each
store-lane beat that is taken, with that beat's data. A beat is taken at the
end of an unstalled cycle in which its valid is high, and store lanes are
ignored in stalled cycles because the array holds the same beat and offers
it again.

Banks and address decoding
~~~~~~~~~~~~~~~~~~~~~~~~~~

A tile contains eight single-port banks of ``BANK_DEPTH`` x 16 bits, built
from flip-flops. Word address *a* selects bank ``a[2:0]`` and row ``a[15:3]``.
A row at or above ``BANK_DEPTH`` is out of range. An out-of-range write is
dropped and an out-of-range read returns zero, for a generator and for the
fill port alike. A generator's out-of-range access pulses its ``ctx_range``
bit, which sets its bit in ``RANGE_STICKY``. The row's stream slices check the
addresses that they send to the fill port, and set the fill or drain bit of
``STREAM_STICKY`` themselves. The tile's ``fp_range`` pulse is left
unconnected in the row. Four generators on distinct banks are served in one
cycle, which gives the four accesses per tile per cycle.

Pipeline
~~~~~~~~

The five ports of a tile are generators 0 to 3 and the fill port (port 4).
Each generator has an issue register, which is frozen and presents a request
only in unstalled cycles. Each port has a conflict queue of four entries. A
port presents its queue head when its queue is not empty, and its issue
register otherwise. A new request joins the tail of a queue that is not
empty, so every port keeps its own order.

Cycles are counted from the cycle *c* in which a request meets the arbiter.

.. list-table::
   :header-rows: 1
   :widths: 10 55 35

   * - Cycle
     - Tile
     - Row
   * - *c*
     - Request crossbar and per-bank arbitration. A granted write is written
       into its bank at the end of *c*. A granted read loads the bank's read
       register with its row, port and tag. A refused request is written
       into its port's queue.
     -
   * - *c* + 1
     - The bank selects the word of the registered row, and the response
       crossbar writes it into the load port's return slot that the tag
       names. ``conflict_out``, a register fed by the queues' next state, is
       high because a queue is not empty.
     - The eight ``conflict_out`` bits are ORed into the stall register at
       the end of *c* + 1.
   * - *c* + 2
     - The lane shows the oldest return slot. Every frozen register holds at
       the end of *c* + 2.
     - ``stall_out`` and every ``stall_in`` are high.

The word is selected in *c* + 1 rather than at the end of *c*. This gives
the same data, because a bank serves one request a cycle, so no write lands
at the end of a read's own cycle, and a write at the end of *c* + 1 comes after
the selection.

The stall latency, from a refusal to every frozen register held, is therefore
two cycles, within the four cycles that the specification allows. The stall
stays high while any conflict queue of the row is not empty, and falls two
cycles after the last one empties. While it is high the issue registers
present nothing and the banks serve the queue heads.

Each load port has a return buffer of two slots and one lane pointer. A read
takes the slot that the pointer selects when it is presented, and carries
the pointer as its tag. Its data is written into that slot in the cycle after
the bank serves it, whether the row is stalled or not. The pointer advances
in every unstalled cycle, and the lane shows the slot that it selects, with
the slot's valid bit as ``col_load_valid``. In frozen time a read issued in
unstalled cycle *c* is on its lane in the second unstalled cycle after *c*, so
the return latency is two unstalled cycles.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Register
     - Behaviour during a stall
   * - Generator loop counters and address registers, issue registers,
       return buffer lane pointers and slot valid bits
     - Frozen: held at the end of every cycle in which ``stall_in`` is high
   * - Banks and their read registers, conflict queues, response crossbar,
       return slots, fill port and fill queue
     - Never frozen

The stall reaches the hold condition of every frozen register through its
buffer tree and at most two gates of logic, with no extra register stage.
Because an issue register presents its request only in unstalled cycles,
``stall_in`` also masks the requests into the request crossbar, and from
there it reaches the arbiters, the queue pushes and the bank word-row clock
gate enables in the same cycle, about 17 cells deep. This path, not the hold
conditions, is the tile's longest path from an input. It must fit in the
535 ps that the ``stall_in`` budget leaves inside the tile (Tile port
budgets below). Every worst path of the tile starts at ``stall_in``. In the
routed tile the worst of them ends at a conflict queue entry with +22.0 ps,
and the row gate enables keep more than that (run record *Tile clock tree,
routing and views*, run 3).

A ``ctx_start`` takes effect in a stalled cycle too, so that every generator
selected by a common start begins in the same cycle. A generator started in
a stalled cycle loads its issue register in the first unstalled cycle, so
its first read meets the arbiter in the second unstalled cycle after the
start, as after an unstalled start.

Frozen time
~~~~~~~~~~~

The compute array sees only unstalled cycles, and in each of them the load
lanes carry what a conflict-free memory would give. Three conditions keep
this true. Every change to the tile or row pipeline must keep all three.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Condition
     - Values
     - Reason
   * - Stall latency at most the return latency
     - 2 <= 2
     - A refused read's lane cycle falls after the freeze, so the lane never
       shows a slot before its data is written.
   * - Queue depth at least the stall latency
     - 4 >= 2
     - A port issues in *c* and *c* + 1 before the freeze, and both
       requests can be refused.
   * - A return slot for every read between issue and lane
     - 2 slots, 2 reads
     - Reads issued in two consecutive unstalled cycles are in flight
       together, and data written by tag into a slot is never overwritten
       before the lane has shown it.

Because the stall falls only two cycles after the last queue empties, every
queue is empty in the first unstalled cycle after a stall, and a read served
in the last stalled cycle but one has reached its slot by then.

Arbitration and the fill port
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each bank has a round-robin arbiter among the four generator ports. It grants
the first requesting port at or after its pointer, and moves the pointer to
the port after the winner in every cycle in which a generator asks for the
bank. The fill port never refuses a generator: it is granted a bank only when
no generator port asks for that bank in the same cycle. A fill request that is
not granted waits in the fill queue, which holds four requests and serves them
in order, so fill port reads return in request order. The fill queue does not
drive ``conflict_out``, so a waiting fill request never raises the stall, and
the stall never freezes the fill port. When the fill queue is full,
``fp_ready``, which comes from the queue's registered full flag, is low and
the row holds the stream back. A stream can therefore wait for as long as the
generators keep its bank busy, and its address step is programmable, so that
software can keep it in banks that the generators leave free. Order between
different ports on one word is free (*Interface*, section Access ordering).

Row logic
---------

AXI4-Lite register block
~~~~~~~~~~~~~~~~~~~~~~~~

The register block is clocked by ``clk_axi``. The register map is given in
the *Interface* document, section Registers. Registers are decoded from
address bits 7:2. An access to an offset that is not in the map (0x4C, 0x5C,
0x6C and 0x7C to 0xFC) gets SLVERR, a write there changes nothing and a read
returns zero. A write to a read-only register is answered OKAY and changes
nothing. A write is executed at the ``clk_axi`` edge after the one that takes
the last of its address and data, and ``axi_bvalid`` rises at that edge, or
once the SRAM write has been done for ``WIN_HI``. A window read is answered
once the sequencer has read the SRAM word.

A register written from ``clk_axi`` holds its value for a whole ``clk_axi``
cycle, which is two ``clk`` cycles. Logic on ``clk`` acts on a register write
in the first ``clk`` cycle of that ``clk_axi`` cycle alone, so every command
runs once and every write-1-to-clear clears once. The first cycle is marked
by a ``clk`` register that holds ``clk_axi_en`` delayed by one cycle, and a
write is passed to the ``clk`` logic as a one-cycle event of ``clk_axi`` with
its register select, data and strobes. An event
from ``clk`` sets its sticky bit, and a set wins over a clear in the same
cycle. An event in the second ``clk`` cycle of a clear sets the bit after the
clear, so no event is lost.

Paths between ``clk`` and ``clk_axi`` are ordinary single-cycle paths of
943 ps in both directions, and need no exception. Window accesses pass
between the register block and the sequencer by toggle handshakes, a
request bit on ``clk_axi`` and an acknowledge bit on ``clk``, which reset
clears on both sides.

Context sequencer
~~~~~~~~~~~~~~~~~

The descriptor SRAM holds 128 descriptors of two 64-bit words. The field
layout is given in the *Interface* document, section Descriptors. The
sequencer reads each generator's next descriptor and sends it over the
pipelined ``ctx_`` bus to the generator's shadow register, word 0 first. The
bus's valid arrives one cycle ahead of its data, so that it can open the
tile's clock gate in time. The SRAM's chip enable and write enable are
asserted only for an access. The SRAM has no write mask, so the low half of a
window write is staged in a register and the whole 64-bit word is written
with the high half.

At ``CTRL.START`` the sequencer takes ``START_MASK`` and the ``GEN_PTR``
registers, loads the first descriptor of every selected generator, and only
then starts all of them in the same cycle by raising ``ctx_start`` at every
tile at once. The start is sent on the ``ctx_`` bus to all tiles together,
with the mask as its data, after the last word 1 of the first descriptors. A
common start keeps the bank offsets between generators that software chose.
Generators started one after another as their descriptors arrive can fall into
the same bank in every cycle, and the stall then freezes them together, so the
collision never ends.

Generators with an empty shadow and a chain to follow are refilled in
round-robin order. The SRAM is shared by the refills and the AXI window in
SRAM cycles with this priority: the second word of a load under way, a
start, a window write, a window read, a refill. An AXI window access is
never taken twice in a row while a refill waits, and never between the two
words of one load. Each descriptor therefore takes at most three SRAM
cycles: two reads and one window access. A refill takes about ten cycles
from the cycle in which a shadow empties to its word 1 in the tile: the
tile's status output, two registers on the status path, the round-robin
pick, the SRAM address register and the SRAM read, the bus register, the
tile's slice register, and one more cycle for word 1. After a common start
all 32 shadows are empty, and refilling them takes at most 32 x 3 = 96 SRAM
cycles plus that latency, about 106 cycles. The minimum descriptor length is
therefore 128 unstalled cycles, with any AXI traffic, which leaves about 20
cycles of margin. Without AXI traffic 64 cycles plus the latency would
suffice, but only the 128-cycle figure is specified. The sequencer is not
frozen by the stall, so stalled cycles only add to the margin. A
generator whose next descriptor has not arrived when its active one ends
waits and sets its ``WAIT_STICKY`` bit. A store generator without a
descriptor drops the beats offered to it and sets its ``DROP_STICKY`` bit,
because store lanes have no ready.

Fill and drain engine
~~~~~~~~~~~~~~~~~~~~~

A 128-bit beat holds one 16-bit word for each tile, all at the same word
address, which starts at a programmed base and steps by a programmed step
for a programmed count. A ``FILL_START`` or ``DRAIN_START`` is taken only
while that stream is idle. The engine has a control unit at the strip centre
and a slice under each tile.

``fill_ready`` is a register. It is high while beats of the transfer remain
and every slice's fill buffer has room for the beats already taken and one
more. A taken beat is
registered in every slice and then written into the slice's fill buffer of
four words. A drain transfer sends a token per beat to every slice while
every slice has a free place in its return buffer of eight words. Each token
becomes a read on the fill port, and the read data is written into the return
buffer in arrival order. A beat is loaded into the ``drain_data`` registers
once every slice holds its word, so reads that return out of step between
tiles are lined up there. ``drain_ready`` reaches the eight slices as the
enable of the clock gate of their output registers, so that it meets only
two gates on its way.

Each slice sends fill writes and drain reads to its tile's fill port, one
request per cycle, and alternates between them when both have a word ready.
The stall does not stop either stream.

Stall reduction and broadcast
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The eight ``conflict_out`` bits are ORed into one stall register at the
centre of the strip. That register alone drives ``stall_out`` and the eight
``stall_in`` pins through a buffer tree, with no extra stage. This is the
path to watch across the row, and it is budgeted under Budgets below. At the
row's first placement the stall reached the farthest tile pin at 307.6 ps and
kept +101.7 ps against the tile model's setup (run record *Row placement with
the tile's abstract and timing model*). In the flat timing of the routed
levels none of the worst paths crosses a tile boundary (run record *Flat
timing across the row*).

Clocks, reset and modes
-----------------------

Clocks
~~~~~~

``clk`` enters at the north centre from the array spine. ``clk_axi`` is
``clk`` through the AXI clock gate, whose enable is the input ``clk_axi_en``.
The chip's clock controller drives ``clk_axi_en`` from the divider that also
clocks the AXI master, so the row's AXI clock has the master's phase and
takes it at the boundary. When ``clk_axi_en`` is high in cycle *t*, the rising
edge of ``clk`` at the end of *t* is a rising edge of ``clk_axi``. The enable
must be high in every second cycle. ``clk_axi`` therefore runs at 530 MHz with
a high phase of half a ``clk`` period, and is constrained as a generated clock
on the gate's output with ``-edges {1 2 5}`` (1,886 ps). ``clk_axi_en`` is
timed against ``clk``, and the AXI ports against ``clk_axi``. Nothing in the
row is asynchronous.

In ``func`` the propagation of ``clk`` is stopped at the loads of the AXI
gate's output net, so that the AXI registers are timed on ``clk_axi`` alone
and not also at 943 ps. The stop is not put on the gate's output pin,
because there the timer gives ``clk_axi`` no source latency. It then starts
at 0 ps on the gate's output while ``clk`` reaches the gate's input at 267
to 307 ps, and the AXI registers read about 300 ps early. With the stop on
the loads, ``clk_axi`` keeps its source latency through the gate, and the AXI
registers read 382 to 445 ps against 385 to 449 ps for the sequencer's. The
row then closes with 5,518 hold buffers (run 8), where the stop on the pin
took 12,169 and still missed setup and hold by 112 ps on the AXI window into
the sequencer (run 7, run record *Row clock tree, routing and GDS*).

Clock gating
~~~~~~~~~~~~

Gating is at two levels in the tile, to stay within its insertion budget: a
tile gate at the clock root, and unit gates behind it. The row logic has
unit gates on ``clk`` and on ``clk_axi``. Every gate is an ASAP7 integrated
clock gate behind the project's clock gate wrapper, with ``scan_en`` on its
test enable.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Gate
     - Open while
   * - Tile root
     - Reset; a descriptor word or start arrives (``ctx_valid`` of the
       previous cycle); the fill port has a request offered or queued; a
       generator runs; an issue register, conflict queue, return slot or bank
       read register holds an entry
   * - Generator
     - Reset; a descriptor word or start arrives; the generator runs
   * - Queue entries (each conflict queue and the fill queue)
     - Reset; a request arrives at the queue, or the queue holds an entry
   * - Return buffer
     - Reset; a read is issued; a slot holds a read
   * - Bank word row
     - Reset; a write to that row
   * - Sequencer, and its chain pointers
     - Reset; a start, a refill, a window access or a descriptor word is
       pending or under way
   * - ``ctx_`` data in each tile's slice
     - Reset; a word for that tile follows
   * - Stream slice under each tile
     - Reset; the slice has a fill beat, drain token, buffered word or fill
       port request, or the fill stream is open
   * - Drain output word in each slice
     - Reset; a drain beat is loaded
   * - AXI settings, on ``clk_axi``
     - Reset; a register write is executed
   * - AXI clock gate, on ``clk``
     - ``clk_axi_en``, in reset too

A write opens one bank word row, so it clocks 16 flip-flops. The tile's reset
register, the registered ``ctx_valid``, the queue pointers and counts, the
valid bits of the issue registers, return slots and bank read registers, and
the generators' state bits are on the ungated root clock, because they drive
the tile gate's enable.

Every gate is open while its level's reset is asserted, so that synchronous
reset reaches every register, with one exception. The AXI clock gate follows
``clk_axi_en`` during reset too, so that the AXI registers see only the edges
that timing checks, and no AXI output changes between the master's edges.
In ``shift`` every gate, the AXI gate included, is open through its test
enable.

Reset
~~~~~

There is one reset, ``rst_n``, for both clocks, so neither clock domain is
reset alone. It is registered at the strip centre and again in each tile, so
the row logic enters and leaves reset one cycle after the port and the tile
logic two cycles after it. A further register at the strip centre keeps
every port closed for one more cycle, so that no port accepts a transfer
while reset is asserted or in the first two cycles after ``rst_n`` rises
(*Interface*, section Clocks and reset). Every register has a synchronous
reset, applied by one edge of its own clock.

Reset clears every control register of the row and the tiles, every AXI
register and every bank word. Data registers that are always written before
they are used are not reset: the shadow and active descriptors, the loop
counters and addresses, the issue registers' address and data, the queue
entries, the bank read registers and the return slots. No output depends on
them while its valid is low, but ``col_load_data`` is unknown in four-state
simulation until a lane's first read. The descriptor SRAM is not cleared.

The minimum reset length is 16 cycles of ``clk`` with ``clk_axi_en``
toggling, which gives the AXI logic eight ``clk_axi`` edges. The logic
itself needs less. The ``clk`` logic needs one edge with its registered
reset asserted, and the AXI logic one ``clk_axi`` edge with the strip's
registered reset asserted, which any two consecutive cycles of reset give.
Both sides of the window handshakes are then cleared together. The rest of
the 16 cycles is margin.

Scan
~~~~

The design has full scan. In ``shift``, ``scan_en`` is 1, every clock gate is
open through its test enable, and ``clk`` carries ``clk_scan`` at 10 ns.
Chains hold at most 400 flip-flops and stay within one level. At
``BANK_DEPTH`` 48 the tile's placement has 8,325 scan flip-flops, so its 24
chains hold at most 347 each. The row logic has 4,754 flip-flops at placement,
which needs at least 12 chains, and has 14 to leave room for growth, about 340
each. The row therefore has 8 x 24 + 14 = 206 chains, and ``scan_in`` and
``scan_out`` are 206 bits wide at the row and 24 at the tile. The scan ports
are declared in the RTL with the outputs tied low, and the chains are stitched
by location after placement. ASAP7 scan flip-flops have only an inverted
output, so a chain may invert.

Floorplan
---------

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Item
     - As built
   * - Tile
     - Outline from the cell area at 58% utilization, 1:2 (width to height)
   * - Row
     - Eight tiles in one row along the north edge, channels of 2.01 um
       against the limit of 10 um, and a gap of 25.914 um between tile 3
       and tile 4 for the SRAM; a port-buffer band of 3.24 um above the
       tiles; the strip below them
   * - Strip
     - 7.83 um (29 placement rows); each tile's fill and drain slice and
       ``ctx_`` slice under its tile; the AXI clock gate at the gap's foot
   * - Tile band
     - The tile's south 24.3 um, where the tile routes nothing of its own on
       M6 and its abstract leaves M6 open, so that the row's wires run east
       and west over the tile between its M6 straps
   * - Centre gap
     - The SRAM upright (MY) at the head of the gap, under the port band,
       pins facing east into an 8 um escape channel; below it the sequencer,
       the status collection and the stall and reset registers, down to the
       strip, which no macro cuts
   * - Tile pins
     - Lanes on the north edge in front of the tile's own logic; clock,
       reset, stall, conflict, fill port, ``ctx_`` bus and scan on the south
       edge, clock at its centre
   * - Row pins
     - Lanes above their tile; ``clk``, ``rst_n``, ``clk_axi_en`` and
       ``stall_out`` at the north centre, over the gap; stream and scan bits
       for tile *k* below tile *k*, under the tile's own pins for them; the
       row's stream handshakes and scan at the south centre; AXI on the west
       edge beside the strip (y = 1.1 to 12.6 um)
   * - Inside a tile
     - Placed by the tool without region guides: banks in a ring around the
       arbiters near the centre, return buffers in the upper middle in front
       of the lanes, generators and fill port in the south third next to the
       ``ctx_`` and ``stall_in`` pins
   * - Layers
     - Tile signals M1 to M6, M6 only above the band; row signals up to M7,
       on M6 and M7 over the tiles; the clock, the stall broadcast,
       ``conflict_out`` and the row reset on M2 to M5, in the strip; M8 and
       M9 power only
   * - Power grid
     - Tile: M1 and M2 rails with M5 and M6 straps, its M6 straps as pins.
       Row: M5 and M6 straps in the strip, the channels and the gap but none
       over a tile, its M6 straps on the tiles' strap places; M7 straps over
       everything, M8 and M9 straps of 2.0 um on a
       6.25 um pitch, the widest that the layers allow. VDD and VSS
       bumps on a 50 um array over the row, alternating, each modelled as a
       16 um square pad on M9
   * - Clock trees
     - Row: from the north-centre port down the gap, then east and west
       along the strip to the tile clock pins and the strip's registers.
       Tile: from the south-centre pin (Clock trees below)

The SRAM's place departs from the plan, which lays it on its side in the
strip with its pins facing north. Its pins are 24 nm squares of M4 on the
edge of an M4 obstruction that covers the whole macro. On a north edge the
router can neither leave such a pin along M4 nor drop a via on it, so on its
side the SRAM had 139 pins without an access point, and no orientation on its
side gives them one (run record *Row clock tree, routing and GDS*, run 4).
Upright the SRAM is 42 um tall, more than three times the strip, so it stands
in a gap of its own between the middle tiles, with its pins facing east into
the escape channel, where they leave along M4. Its supply pins run east and
west and meet the M5 straps. It stands at the head of the gap rather than at
its foot, because at the foot its obstruction would close M1 to M4 across
the strip (design review R15).

The SRAM stood at the foot of a column at the west end of the row in release
1.0. Every signal between that column and the tiles turned into the strip at
the column's mouth, so a strip at 54% could not route there, and the row
kept a 19.98 um strip and an outline of 555.714 x 149.040 um, over the die
area goal (run record *Row outline at the area goal*). At the centre, the
signals split east and west, and the AXI ports alone cross the west half.

Outlines
~~~~~~~~

The tile's outline follows from its cell area with scan flip-flops at 58% and
an aspect of 1:2, which gives 62.694 x 124.740 um.

The row's height is the strip (29 placement rows, 7.830 um), the tiles
(124.740 um), the port band (12 rows, 3.240 um) and a core margin of two rows
at top and bottom, 136.890 um in all. Its width is the core margins of
0.540 um, the eight tiles, six channels and the gap, 540.702 um in all, so
the row is 74,017 um2 against the goal of 76,500 um2 (3.95:1). The tiles'
pins lie on the 48 nm M5 track pitch, and a pin off the row's tracks has no
access point, so every tile starts on a whole number of track pitches: the
tiles stand at a pitch of 64.704 um (1,348 tracks), which leaves channels of
2.010 um, and the gap (the SRAM's 16.72 um, 1 um to tile 3 and the 8 um
escape channel) is 25.914 um once tile 4 is moved onto the track pitch.

The strip is the most placement rows at which the placed strip and gap are
54% used or more. The row logic's placed cell area (3,479 um2, repair cells
included) and the SRAM (702 um2) fill 56.1% of 29 rows and the gap, and
53.7% of 30 rows. Under a tile only the strip and the tile's band carry a
signal east or west: the tiles close M1 to M5 and M6 above the band, M7 runs
north and south, and M8 and M9 carry power. At the worst cut, under the east
end of tile 3, 522 nets cross on 392 free strip tracks and 319 free band
tracks (0.73), where a ratio of 0.80 is the floorplan's acceptance on the
global route. The band was planned at four strap pitches (21.6 um); with
29 rows that gave 0.81, so it is 24.3 um. The run record *Row floorplan
beside the tiles' band* gives every run.

Until release 1.2 the tiles closed M1 to M6, and the strip kept 45 rows
(12.15 um) to route, 42.3% used. A strip at 54% then had about 450 to 500
nets against 379 to 449 free tracks under tiles 2 and 3 and did not route
(run record *Row floorplan with the SRAM at the centre*).

Row wires in the band lie over the tile's M4 and M5, and row wires on M7
over its M6, which neither level's own parasitics hold. The clock, the
stall broadcast, ``conflict_out`` and the row reset stay out of the band on
M2 to M5. The row is extracted once more with the eight tiles' routed metal
in place, and flat timing on that extraction is judged beside the flat
timing on the levels' own parasitics (design review R23, run record *Flat
extraction of the row with the tiles' metal*).

The requirement asks for an aspect of about 4:1, and the row is 3.95:1. The
tile's outline, fixed by its cell area at 58% and its 1:2 aspect, sets the
row's height, and the channels and strip are kept as narrow and as tall as
routing asks. The outline is not padded to reach the ratio.

The plan's column rests on its estimates. The routed columns give the layouts
of release 1.1 (run 28 of the run record *Row floorplan with the SRAM at the
centre*) and release 1.3 (run 26 of the run record *Row floorplan beside the
tiles' band*) beside release 1.0's. Release 1.2 has release 1.1's layout.

.. list-table::
   :header-rows: 1
   :widths: 20 17 21 21 21

   * - Item
     - Plan
     - Release 1.0, routed
     - Release 1.1, routed
     - Release 1.3, routed
   * - Tile utilization
     - 58%
     - 62.8%
     - 62.8%
     - 65.5%
   * - Tile cell area
     - 3,920 um2 (28,000 x 0.14)
     - 4,783 um2
     - 4,783 um2
     - 4,988 um2
   * - Tile outline
     - 58 x 116 um
     - 62.694 x 124.740 um
     - 62.694 x 124.740 um
     - 62.694 x 124.740 um
   * - SRAM
     - On its side in the strip
     - Upright (MY) at the foot of the west column
     - Upright (MY) at the head of the centre gap
     - Upright (MY) at the head of the centre gap
   * - Tile pitch
     -
     - 66.720 um
     - 64.704 um
     - 64.704 um
   * - Channel between tiles
     - 10 um at most
     - 4.026 um
     - 2.010 um
     - 2.010 um
   * - Port band
     - about 3 um
     - 3.240 um
     - 3.240 um
     - 3.240 um
   * - Strip height
     - about 20 um
     - 19.980 um
     - 12.150 um
     - 7.830 um
   * - Row outline
     - 545 x 140 um
     - 555.714 x 149.040 um
     - 540.702 x 141.210 um
     - 540.702 x 136.890 um
   * - Row area
     - 76,300 um2
     - 82,824 um2
     - 76,353 um2
     - 74,017 um2
   * - Row aspect
     - 3.9:1
     - 3.73:1
     - 3.83:1
     - 3.95:1
   * - Strip area (with the column or gap)
     - 10,900 um2
     - 14,167 um2
     - 9,789 um2
     - 7,458 um2
   * - Strip contents, placed
     - 2,380 um2 (1,680 of row logic, 702 of SRAM)
     - 4,066 um2 (3,364 of row logic, 702 of SRAM)
     - 4,143 um2 (3,441 of row logic, 702 of SRAM)
     - 4,181 um2 (3,479 of row logic, 702 of SRAM)
   * - Strip utilization, placed
     - 22%
     - 28.7%
     - 42.3%
     - 56.1%

The tile is larger than planned although it has fewer cells, because 41% of
its cells are flip-flops and its cells average about 0.22 um2 against the
plan's 0.14. The row is therefore taller than planned.

Clock trees
~~~~~~~~~~~

The tile's tree starts at the south-centre pin and reaches the tile gate,
which is placed near the centre of the core, then the 397 unit gates and
their registers. The tile gate and the 73 registers on the ungated clock
share the root. The root buffer is a BUFx24, and the tree is built from
BUFx16f and BUFx24 cells with a slew aim of 35 ps. Leaves of BUFx12f drove up
to 21 unit gates each and left 330 gate clock pins over 60 ps of slew (run
record *Tile clock tree, routing and views*, run 2), so that cell is not used.

The row has one tree, built on the port clocks, which ``clk`` and
``clk_scan`` share. The AXI clock gate is a branch of ``clk``, so the AXI
registers are balanced against the rest of the row. A tree of its own for
``clk_axi``, started from the gate's output, left the crossings into the
sequencer 212 ps short of hold (run 1 of the row routing record). The tree
runs from the north-centre port down the gap between tile 3 and tile 4, past
the SRAM's escape channel, and then east and west along the strip to the
eight tile clock pins and the strip's registers. Clock repeaters stand at
most 60 um apart. The builder balances the tiles by the clock tree delay of
their timing model.

Two steps follow the builder. The AXI clock gate stands at the gap's foot,
and the builder, which balances a gated branch below its gate, clocks it
about 300 ps ahead of the registers, while its enable comes from the north
centre 472 ps after their mean arrival. Two ``BUFx4`` delay buffers are put
ahead of the gate's clock pin before the tree, where the builder balances
them against the rest, and one more after the tree while the enable has less
than 15 ps of slack (design review R16). On the global route the tiles' clock
pins came out up to 50 ps apart, and a tile clocked early loses that much of
its lanes' input budget, so each tile more than 20 ps ahead of the latest
gets one delay buffer ahead of its clock pin at that stage (run record *Row
floorplan with the SRAM at the centre*).

The SRAM's clock pin is taken off the clock while the tree is built, because
the builder would give it a tree of its own ahead of the registers. It is
then hung on the leaf of the nearest register on ``clk``, through a BUFx16f
of its own, so that the leaf keeps the load and slew that the tree built.
The register is taken only on a leaf that reaches the clock port through
buffers and inverters alone, so that the SRAM sees every edge of ``clk``. An
earlier routed row hung it on a leaf behind a stream slice's clock gate, and
the testbench failed on that netlist (run record *Idle and partial-load power
ratios*). The sign-off command's gate simulation of the routed row from random starts
passes.

Figures from the clock check on the final layouts at the slow corner, without
derates (run record *Clock check on the final layouts*, on run 3 of the tile
and run 35 of the row). At the row a tile's registers count as the arrival at
its clock pin plus the clock tree delay of the tile's model at that pin's
slew.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure (slow corner)
     - Tile
     - Row
     - Limit
   * - Insertion, clock pin or port to latest register
     - 217.2 ps
     - 511.2 ps
     - 350 ps (tile), 595 ps (row)
   * - Skew, ``func`` and ``shift``
     - 39.1 ps
     - 84.4 ps
     - 80 ps (tile), 100 ps (row)
   * - AXI clock insertion
     -
     - 481.2 ps
     - 595 ps
   * - AXI clock gate, clock arrival and enable slack
     -
     - 237.0 to 245.7 ps, +42.9 ps
     -
   * - Largest clock slew
     - 54.9 ps
     - 50.7 ps
     - 60 ps

The figures are release 1.3's (``make clock-check`` on the release build
of commit ecb1750). The row's clock nets run on M2 to M5, out of the
tiles' bands, and the row's timing ECO stage takes out the tile clock and
AXI gate delay buffers that the routed tree does not need and buffers
clock loads above 55 ps of slew (run record *Row floorplan beside the
tiles' band*, runs 20 to 24).

From release 1.5 the row's clock is a pre-placed structure rather than the
builder's tree (run record *Row clock distribution*). A root buffer at the
port, a buffer half way down the gap and the foot at the gap's foot form a
trunk of about 130 um; a buffer for each half beside the foot, a repeater
half way to each group of four tiles, a buffer at each group's middle, at
each pair's middle and a tap below each tile's clock pin form a symmetric
binary tree along the strip, so that every tile pin is reached through the
same BUFx24 cells and the same wire, about 370 um from the port, under a
double-spacing rule. The builder works only below the taps, on the centre
tap's registers, the stall register, each clock gate and the AXI clock
gate's own tap half way up the gap, and the clock stage delays each of
these branches to the tiles' flop arrivals. The ECO stage trims the pins
and the branches on the extracted wires.

Pin counts
~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 15 15 40

   * - Edge
     - Pins
     - Length
     - Contents
   * - Tile north
     - 136
     - 62.7 um
     - Four load and four store lanes with valid
   * - Tile south
     - 202
     - 62.7 um
     - ``fp_`` 53, ``ctx_`` 96, ``clk``, ``rst_n``, ``stall_in``,
       ``conflict_out``, scan 49
   * - Row north
     - 1,092
     - 540.7 um
     - Lanes 1,088 in groups of 136 above each tile, ``stall_out``,
       ``clk``, ``rst_n``, ``clk_axi_en``
   * - Row south
     - 673
     - 540.7 um
     - Streams 260, scan 413; each tile's stream and scan bits under the
       tile's own pins for them
   * - Row west
     - 98
     - 11.5 um beside the strip
     - AXI4-Lite on M4 and M6

Budgets
-------

Timing
~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Value
   * - Periods
     - ``clk`` 943 ps; ``clk_axi`` 1,886 ps; ``clk_scan`` 10 ns
   * - Uncertainty
     - Setup 28 ps, hold 8 ps, in every mode
   * - Derates
     - 5% early and late on cells and nets; 10% on the SRAM, which has a
       typical view only
   * - Corners
     - Setup at SS; hold at SS and FF
   * - Drivers and loads
     - ``BUFx4_ASAP7_75t_R`` on every input, ``clk`` included; 4 fF on lane
       outputs and 8 fF on every other output; at both levels

Port delays count from the mean clock arrival at the level's registers.
The row's ports in ``func`` are budgeted as follows, all with minimum
delays of 0. In ``shift`` every port of both levels has 3 ns in and out.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Row ports
     - Delay
     - Clock
   * - ``col_*`` in and out
     - 377 ps
     - ``clk``
   * - ``stall_out``
     - 472 ps
     - ``clk``
   * - ``fill_*``, ``drain_*`` in and out
     - 472 ps
     - ``clk``
   * - ``axi_*`` in and out
     - 1,040 ps
     - ``clk_axi``
   * - ``rst_n``, ``clk_axi_en``, ``scan_*``
     - 472 ps
     - ``clk``

Tile port budgets
~~~~~~~~~~~~~~~~~

The tile is timed on its own with port budgets that follow from the row's.
The row's clock tree balances the strip's registers against the mean arrival
at the tiles' flops, so a tile port's delay is the time that the row spends
on the other side of the tile pin. All minimum delays are 0, and drivers and
loads are as for the row.

.. list-table::
   :header-rows: 1
   :widths: 24 10 14 52

   * - Tile ports
     - Dir
     - Delay
     - Derivation
   * - ``col_*``
     - in, out
     - 400 ps
     - The row's 377 ps plus about 23 ps for the row's port buffer and the
       short wire through the 3 um band above the tile
   * - ``stall_in``
     - in
     - 380 ps
     - The stall register to the tile pin takes about 40% of the period over
       up to 270 um of the row's trunk, which leaves the tile
       943 - 380 - 28 = 535 ps from its pin to the hold condition
   * - ``conflict_out``
     - out
     - 520 ps
     - From the tile pin to the OR and the stall register at the strip
       centre, up to 270 um away; the tile keeps 395 ps
   * - ``ctx_*``, ``fp_*``
     - in
     - 300 ps
     - From the row's slice registers under the tile
   * - ``ctx_*``, ``fp_*``
     - out
     - 470 ps
     - Into the row's slice registers or centre registers
   * - ``rst_n``
     - in
     - 400 ps
     - From the row's reset register at the strip centre; the tile
       registers it again
   * - ``scan_en``, ``scan_in``
     - in
     - 550 ps
     - The row's 472 ps at its south ports plus the strip's scan enable tree
       and wire
   * - ``scan_out``
     - out
     - 300 ps
     - Looser than the row's side of the path, which is its 472 ps at the
       ``scan_out`` ports plus the strip's wire, so the row's own timing
       bounds these paths
   * - Every port in ``shift``
     - in, out
     - 3 ns
     - The row's figure; the row's wires add well under 1 ns to paths in a
       10 ns period

Clock insertion and skew
~~~~~~~~~~~~~~~~~~~~~~~~

Clock insertion delay at SS is at most 350 ps from the tile's clock pin to
any of its flops, and at most 595 ps from the row's clock port to any flop.
The tile tree targets 300 ps. With the tile at 300 ps the row
tree to the tile pins gets 595 - 300 - 25 = 270 ps, keeping 25 ps of
margin. About 230 ps is expected over the 360 um of M7 trunk from the north
centre to the outer tiles' clock pins (estimate). A tile at its full 350 ps
would leave the row only 220 ps with that margin, which is why the tile
targets 300. The built tile tree takes 216.5 ps, and the row reaches its
latest register at 511.2 ps, 83.8 ps inside the limit (Clock trees above).
The clock check reports from the port to the registers, so the row tree's
own share up to the tile pins stays an estimate.

Skew may be 80 ps within a tile and 100 ps across the row. The eight tiles
are one hardened block with one tree, so the row tree must bring the tile
clock pins within 20 ps of each other, and clock the strip's registers and
the SRAM's clock pin within the range of the tiles' flop arrivals, not
widened, since the row's 100 ps is the tiles' 80 ps and the pins' 20 ps
(design review R25). ``make clock-check`` judges both at the slow corner, a
tile's flops counting as the arrival at its pin plus the tile model's
minimum and maximum clock tree delay at the pin's slew. In release 1.3 the
tile clock pins are 15.5 ps apart at the slow corner (late arrivals 293.7 to
309.2 ps, tiles 5 and 7 the latest), within the share: the row's ECO stage
took out the delay buffers that the global route stage had put on tiles 3 and
4, which the routed tree no longer needed. Release 1.1's pins were 37.5 ps
apart. The skew across the row, which the share protects, is 84.4 ps against
100 ps in the clock check (Clock trees above). From release 1.5 the row
clock is a pre-placed distribution (Clock trees above), and release 1.4's
layout fails both new lines: its tile pins are 24.7 ps apart, and 189 of the
strip's 5,255 clock pins lie outside the tiles' 426.9 to 491.3 ps (run
record *Row clock distribution*).

IR drop
~~~~~~~

Static IR drop must stay within 3% per rail at 1.25 times full-load power.
Static drop scales with current, so the limit is 3 / 1.25 = 2.4% at full
load. The tile's drop comes on top of the row's, since the tile's M6 strap
pins hang off the row's M7 straps. The row's grid carries the current of the
whole row from bumps 50 um apart, so it takes the larger share.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Level
     - Static drop at full load
   * - ``mcol_tile``
     - 0.5%
   * - ``mcol_row``
     - 1.9%

Full load is the row at 32 accesses per cycle with both streams running. The
SRAM counts as 4 mW when read in every cycle (estimate).

Power and threshold voltage
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Idle standard-cell power, with descriptors loaded and no requests, is at most
15% of full load. With two tiles streaming and six idle it is at most 40%.
Both figures use testbench activity and rest on the clock gates and on the
enables of every bank and the descriptor SRAM. SLVT cells are at most 28% of
the cells at each level.

Size
~~~~

The plan estimates the tile at about 28,000 cells and the row logic at about
12,000. ``BANK_DEPTH`` is set at trial synthesis as the tile's default, to
bring the tile nearest 28,000 cells, and the row never overrides it.
Throughput does not depend on it. The tile was synthesized at three depths
(run record *Tile sizing by bank depth*):

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - ``BANK_DEPTH``
     - Cells
     - Flip-flops
     - Cell area
   * - 16
     - 12,956
     - 4,160
     - 2,145 um2
   * - 32
     - 16,397
     - 6,240
     - 2,964 um2
   * - 48
     - 20,198
     - 8,320
     - 3,796 um2

Each word of depth adds about 226 cells, so 28,000 cells would need about 82
words, outside the accepted range. ``BANK_DEPTH`` is therefore 48. A bank
then holds 48 rows, and word addresses from 384 upwards are out of range.
The current tile RTL gives 20,316 cells at that depth, about 27% below the
plan's estimate.

The row logic's first synthesis, with the tiles as black boxes, gave 16,753
cells, 4,752 of them flip-flops, and 2,521 um2, which is 40% over the plan's
12,000 cells. The fill and drain slices hold 2,512 of those flip-flops and
the descriptor slices 768.

The requirements estimate the whole row at about 236,000 instances. In the
release build of commit fccf0f5 the synthesized row has 179,744 cells (the
row logic's 17,752 and eight tiles of 20,249), and the routed row has
217,532 placed cells (30,380 in the row logic and 23,394 in each tile, with
clock, repair and port buffers and without fill and taps), 8% under the
estimate. The estimate rests on 0.14 um2 per cell, and the tile's cells
average about 0.22 um2, since 41% of them are flip-flops, so the area that
the estimate plans is filled by fewer cells. ``BANK_DEPTH`` is at the top of
its range, and no logic is added to reach a size.

Crosstalk estimate
~~~~~~~~~~~~~~~~~~

Sign-off has no crosstalk analysis, so ``make check-crosstalk`` estimates it.
The row is timed flat on its extraction with the eight tiles' routed metal,
and the tile on its own extraction, in both modes at the slow and fast
corners. Every coupling capacitor between two data nets becomes grounded
capacitance on both nets: twice its value for setup and none for hold where
the nets' switching windows overlap, once where they do not. A window runs
from the net's earliest to its latest transition at its driver, slew
included, the latest taken with every coupling doubled and the earliest
without coupling (review R28), and windows are compared over the common
period of the mode's clocks, each clock's windows repeated at each of its
launch edges (R27). A net held by case analysis is quiet, and a net without
a window counts as overlapping. Clock nets keep their extracted coupling;
the tree's own crosstalk enters as late and early derates per clock stage,
each the widest ratio of the stage's delay with its couplings doubled or
dropped, on top of the constraints' derates (R26). Port budgets that count
from a reference pin are fixed at that pin's arrival before those derates,
because the reference stands for a register outside the row. Setup and hold
must be at least zero everywhere. The estimate leaves out glitch noise, the
crosstalk of the registers outside the row and of the wires between blocks,
and the change of a window once the pairs that it decides change their
delay; it is an estimate, not a signal-integrity analysis (run record
*Crosstalk estimate*).

Verification
------------

The row testbench is written from this specification and the *Interface*
document, and checks the row against the reference model. The tile is
tested where it stands, through the row testbench. One run is the full-load
workload: 32 accesses per cycle on conflict-free strides with both streams
running, including a bank-stationary pattern (inner stride 8, generators on
banks 0 to 3). It prints the figure ``accesses_per_cycle`` and supplies the
power activity. Other runs cover conflicts and the stall latency, queues at
depth, frozen-time lane data, reset in mid-traffic and at its minimum length
from a random start, AXI with the master on ``clk_axi_en`` and reset on both
phases, descriptor loads into idle tiles, short descriptors, the SRAM window,
sticky events in both cycles of a clear, out-of-range addresses, fill and
drain, an idle row with descriptors loaded, and two tiles streaming with six
idle. The findings of the design review and the test that covers each are
listed in the *Design review* document.
