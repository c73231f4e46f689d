Design review
=============

The plan was reviewed before design work began, by working concrete cases
through it. Findings R1 to R9 come from that review, and R10 to R13 from a
second reading of the plan and the requirements. R14 comes from the row's
routing and changes the plan's floorplan, which puts the SRAM on its side in
the strip. R15 and R16 come from the review of the second row floorplan,
which moves the SRAM from the west end to a gap at the centre of the row.
R17 to R21 come from the review of the functional ECO of release 1.2
(*Functional ECO of release 1.2*), and all concern its mechanics. R22 and
R23 come from the review of the release 1.3 floorplan, which adds an M6 band
along each tile's south edge for the row's wires. R24 to R29 come from the
review of the release 1.5 plan, which adds a crosstalk estimate and a
pre-placed row clock distribution.
Every finding below changed the plan or the specification as stated under
Fix. R13
changes the plan's rule that every clock gate is open while reset is
asserted, because the AXI clock gate is the one exception.

Under Covered by, a run with a recorded result names its record. A testbench
run is named as it stands in the bench's list of runs. Every testbench run
passes on the RTL at both levels in the sign-off bench check (run record
*Mutants at both levels*, section Bench and coverage, and the sign-off runs
of the release). The power check's record shows the ``idle``,
``two_tiles`` and ``workload`` runs on the netlists.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 28 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Load ports 0 and 1 of a tile, unit stride, bases 0 and 8. Port 1 is
       refused on bank 0 in cycle *c*. In *c* + 1 port 0 reads word 1 of
       bank 1 into a bank-side register. In *c* + 2 the freeze holds the
       lanes while bank 1 serves port 1's word 9 and overwrites word 1. A
       frozen bank register instead never serves word 9, and the stall never
       falls. A drain read during another tile's stall does the same.
     - Serious
     - Each load port has a return buffer with a slot for each cycle of
       return latency, taken at issue and written by tag through stages that
       are never frozen. The third frozen-time condition is added.
     - Protocol models (*Protocol*): ``pipeline_r1`` gives no error, and
       ``fault_no_return_buffer_r1`` (no return buffer) loses the data,
       which became the case ``protocol_r1_unit_stride``. The stall latency
       check reads at most 2 cycles over 2,880 refusals (run record *Stall
       latency from refusal to freeze*). Testbench run
       ``conflicts`` (tile 0: two load ports on bases equal modulo 8, with a
       drain running under the stall) passes, with ``stall_out`` compared
       every cycle against the pipeline model
   * - R2
     - The row divided ``clk`` with its own divider, phased by reset. With the
       chip's divider one cycle apart, AXI inputs arrive at 943 + 1,040 ps
       against a capture at 1,858 ps, and outputs have -125 ps, while timing
       passes.
     - Serious
     - Input ``clk_axi_en`` from the chip's clock controller drives the AXI
       clock gate, so ``clk_axi`` has the master's phase. ``clk_axi`` is
       generated with ``-edges {1 2 5}``, and ``clk_axi_en`` is timed against
       ``clk``.
     - Row routing run 8 closes setup (+5.2 ps) and hold (+10.2 ps) in the
       router's timer with ``clk_axi`` generated on the gate (run record
       *Row clock tree, routing and GDS*). Flat timing across the routed
       row fails setup by 16.2 ps in the sequencer and hold by up to
       11.5 ps on scan paths of the row logic (run record *Flat timing
       across the row*). Testbench runs ``axi`` and
       ``reset`` (master on ``clk_axi_en``, reset on both phases) pass, and
       the sign-off timing passes in both modes
   * - R3
     - After reset no generator runs, so the tile gate is shut and the first
       descriptor on ``ctx_`` is never captured. With gates shut in reset,
       registers behind them keep a random start state.
     - Serious
     - Every gate is open while reset is asserted; ``ctx_valid``, a cycle
       ahead of the data, opens the tile gate; the reset register and the
       gate enable state are on the ungated clock.
     - Four-state reset check on the RTL, 24 of 24 items (run record
       *Four-state reset check*). The testbench's ``idle`` run on the
       netlists from a random start runs without an error up to placement
       and fails on the routed row, whose SRAM clock leaf is gated (run
       record *Idle and partial-load power ratios*); the SRAM's clock pin
       has since been hung on an ungated leaf, and the sign-off command's
       gate simulation from random starts passes 24 of 24 items at both
       levels. Testbench run ``idle`` passes on the RTL. A four-state check
       on a netlist is not recorded
   * - R4
     - Generators on banks 0 to 3 (inner stride 8) with both streams running.
       Fill requests on busy banks win after aging, refuse a generator and
       stall the row about every 20 cycles, giving 28.8 to 29.1 accesses per
       cycle.
     - Serious
     - The fill port never refuses a generator. It takes free banks, waits in
       its queue otherwise, and holds the stream back through its ready. The
       stream's address step is programmable.
     - Testbench run ``workload`` (bank-stationary pattern, both
       streams) passes with ``accesses_per_cycle`` 32, which the sign-off
       bench check records. The run also serves the power check as activity
   * - R5
     - A full-width strip as tall as the SRAM (about 10,900 um2) holds about
       1,700 um2 of row logic and the 702 um2 SRAM, about 22% against the
       54% target. Reaching it would take about 30,000 row cells.
     - Serious (target)
     - R14 removed this cause: the SRAM stands upright in a gap of its own,
       so the strip no longer needs its height. The strip was derived again
       at 54% over the strip and the gap, 29 rows (7.83 um), and did not
       route, nor did 34 rows, the most that the die area goal allows with
       4 um channels: the cuts under tiles 2 and 3 carry about 450 to 500
       nets against 379 and 449 free tracks. The row keeps 2 um channels and
       a 45-row strip, which routed within the goal, and the strip's
       figure was a listed miss with this cause until release 1.2. Release
       1.3 adds supply instead: each tile leaves M6 open in a band along its
       south edge, and the strip is 29 rows (R22).
     - Floorplan check per level. Release 1.2: 42.3% after placement (run
       28 of the run record *Row floorplan with the SRAM at the centre*).
       Release 1.3: 56.1% (run 26 of the run record *Row floorplan beside
       the tiles' band*)
   * - R6
     - 32 generators with 32-access descriptors need 64 SRAM reads every 32
       cycles, so they wait half the time, about 16 accesses per cycle.
     - Minor
     - A minimum descriptor length is specified, and the workload keeps
       above it. R12 raises it to 128 cycles.
     - Testbench run ``short`` (32-cycle descriptors: data and
       ``WAIT_STICKY``) passes
   * - R7
     - ``fakeram_256x64`` has no write mask, and the platform's model ORs a
       write into the old word, so 32-bit AXI writes corrupt the other half.
     - Minor
     - The low half is staged and the whole word written with the high
       half; the project's SRAM model writes plainly.
     - Testbench run ``axi`` (window write, rewrite with the
       complement, read back) passes
   * - R8
     - A clear-on-read sticky bit loses an event that sets it at the edge
       after the read is sampled.
     - Minor
     - Write 1 to clear; a set in the same cycle wins.
     - Testbench run ``axi`` (a ``DROP_STICKY`` event swept over
       21 cycles around its clear) passes
   * - R9
     - About 230 ps of row tree over 360 um of M7 trunk, against 220 ps left
       when the tile takes its full 350 ps.
     - Minor
     - The tile tree targets 300 ps, leaving the row tree 270 ps with 25 ps
       margin.
     - Clock check on the final layouts at the slow corner: tile 216.5 ps
       of insertion and 32.6 ps of skew, row 504.2 ps and 82.1 ps on run 35
       (490.5 ps and 59.3 ps at release 1.0) against 595 ps and 100 ps (run
       record *Clock check on the final layouts*)
   * - R10
     - A write-1-to-clear from ``clk_axi`` lasts two ``clk`` cycles. An event
       in the first cycle wins, but the clear in the second cycle erases it.
       A command that ``clk`` logic acts on directly runs twice.
     - Serious
     - ``clk`` logic acts on a register write only in the first ``clk``
       cycle of its ``clk_axi`` cycle, so commands also run once.
     - Testbench run ``axi`` (the same sweep, which covers both
       ``clk`` cycles of the clear) passes
   * - R11
     - Four load generators, stride 1, bases 0, 2, 4 and 6, each started when
       its descriptor arrives, two cycles apart. Every generator then asks
       for the same bank in every cycle, and the stall freezes them
       together, so the offset never changes: 1.33 accesses per cycle instead
       of 4.
     - Serious
     - The sequencer loads the first descriptors of all selected generators,
       then starts them in the same cycle with ``ctx_start`` at every tile.
       The rule is stated in the *Interface* document.
     - Testbench run ``common_start`` (bases 0, 2, 4 and 6 in
       every tile, and in one tile alone) passes
   * - R12
     - All 32 generators run 64-cycle descriptors while software reads the
       SRAM window. The last shadow is refilled late, and its store
       generator ends with no descriptor while a store beat is valid. Store
       lanes have no ready, so the beat is lost and later beats land one
       word early.
     - Serious
     - Window accesses are served only between descriptor loads, at most
       three SRAM cycles per descriptor, which sets the minimum descriptor
       length to 128 cycles with any AXI traffic. A beat with no descriptor
       is dropped and recorded in ``DROP_STICKY``.
     - Testbench run ``short`` (128-cycle descriptors on all 32
       generators, loads and stores, with window reads and writes
       throughout) passes
   * - R13
     - Reset during an AXI read with the master running. A gate forced open
       in reset gives ``clk_axi`` every ``clk`` edge, which the constraints
       never define, so AXI outputs can change 943 ps before the master
       samples them, while timing and zero-delay simulation pass.
     - Serious
     - The AXI clock gate follows ``clk_axi_en`` during reset too. The
       minimum reset of 16 ``clk`` cycles gives eight ``clk_axi`` edges to
       clear every AXI register.
     - The four-state reset check holds reset for the minimum 16 cycles
       with ``clk_axi_en`` toggling from an all-X start, and finds every
       AXI control output known and three AXI accesses answered OKAY (run
       record *Four-state reset check*). Testbench run ``reset``
       (reset during an AXI read with the master running) passes, with the
       testbench's check in every run that no AXI output changes at a
       ``clk`` edge that is not a ``clk_axi`` edge
   * - R14
     - The SRAM on its side in the strip, turned R270 so that its pins face
       north, with the tiles on the M5 track pitch. The detailed route stops
       with no access point on 139 SRAM pins. The pins are 24 nm M4 squares
       on the edge of an M4 obstruction over the whole macro, and on a north
       edge the router can neither leave them along M4 nor drop a via on
       them. No orientation on its side gives access.
     - Serious
     - The SRAM stands upright (MY), pins facing east into an 8 um escape
       channel, at the head of a 25.758 um gap between tile 3 and tile 4,
       under the port band (R15). The outline is 540.702 x 141.210 um
       (3.83:1). This changes the plan's floorplan.
     - Run 28 of the run record *Row floorplan with the SRAM at the centre*
       reaches the final stage with no overflow and no marker left by the
       detailed route. The floorplan check on its placement passes
       ``macro_orientation`` (8 tiles R0, SRAM pins east) and
       ``sram_place``
   * - R15
     - The SRAM standing at the gap's foot, from the core's south edge to
       42.5 um, closes M1 to M4 across the strip under the gap. The gap's
       logic above it reaches the strip only through side channels of about
       4 um or on M6 over the SRAM, about 485 tracks against 470 to 560 nets.
     - Serious
     - The SRAM stands at the head of the gap under the port band, with its
       escape channel beside it. The sequencer, status collection and stall
       and reset registers sit below it, down to a strip that no macro cuts.
     - The floorplan check's ``sram_place`` (the SRAM's foot 95.47 um up,
       over the strip's top at 12.69 um), the cut report of the placed row
       (worst cut 495 nets on 591 free tracks, none over) and a global route
       with no crowded gcell (run 28 of the run record *Row floorplan with
       the SRAM at the centre*)
   * - R16
     - The AXI clock gate's enable comes from the north centre at 472 ps
       after the registers' mean arrival and runs about 130 um down the gap.
       A gate clocked early by the tree (150 ps, or 117 ps 95 um below the
       pin) misses its setup check by about 4 to 34 ps at the slow corner.
     - Serious
     - The gate is fixed in the strip at the gap's foot. The tree builder
       still clocked it at 264.2 ps against a mean arrival of 557.5 ps
       (-19.9 ps), because it balances a gated branch below its gate, so the
       clock tree stage puts two delay buffers ahead of the gate's clock pin
       before the tree, which the builder balances, and one more after it
       while the enable has less than 15 ps.
     - Sign-off setup at the slow corner in ``func`` on the enable path,
       and the clock check, which reports the gate's arrival and the
       enable's slack and fails on a negative one: +68.4 ps with the gate
       clocked at 257.0 to 265.5 ps on run 35 (run record *Clock check on
       the final layouts*)
   * - R17
     - The AXI block's write selects are ``clk_axi`` registers, so the three
       new selects are three more flops beside the three status flops.
       Hung on the status unit's ``clk`` branch they fail equivalence on
       their clock; left off the chains they fail the scan check; the
       frozen exceptions and the cell goals miss them.
     - Serious
     - Six new flops. Each takes the clock and scan enable nets of the
       register of its vector nearest in index (``write_select[4]`` on a
       ``clk_axi`` leaf, ``status[4]`` on the status unit's ``clk``
       branch), and all six join the end of row chain 195 (381 flops).
     - Sign-off of ``mcol_row_eco1`` (run E6 of the run record *Functional
       ECO of the counters*): ``equiv`` and ``rtl`` pass with registers
       and clocks compared, ``frozen`` passes with the six flops as its
       only clock tree exceptions; the scan shift check on the ECO row
   * - R18
     - A counter written as ``if (count != '1) count <= count + 1`` gains an
       enable, so all 96 counter flops change from the ``$_SDFF_PP0_`` to
       the ``$_SDFFE_PP0P_`` suffix. A script that matches whole names finds
       no twin, removes 96 flops and adds 96, and a row chain of 365 would
       reach 461.
     - Serious
     - The counter takes the saturated sum or the preset after the adder,
       written as an exclusive or, so every counter flop keeps its suffix
       (a multiplexer holding the register's value gave the enable). The
       cone script matches names without the suffix and stops on a
       register without a twin.
     - ``make eco-match-check`` (a renamed counter flop stops the cone
       script); the cone report of run E6 (5,275 registers and clock gates
       of the base, 6 new, none without a twin); sign-off ``frozen``
   * - R19
     - Release 1.1's row ended its ECO stage at +29.6 ps with two endpoints
       under the 30 ps margin, so a repair to that margin runs over the
       whole row. In run 35 it resized 16 cells, and the tile trial moved 9
       of 168 resized cells, which fails frozen placement and the goal of
       no cell moved.
     - Serious
     - The ECO is judged against the start's own slack. Every start cell
       is fixed and held by ``set_dont_touch``, as is every net whose pins
       did not change, so repair changes only new cells and buffers on new
       or touched nets. No start cell is resized.
     - The endpoint lists of run E6 (seven endpoints under 30 ps, all
       counter flops through new cells; the 1,838 other worsened endpoints
       at +31.0 ps or more); sign-off ``frozen`` and the goals
       ``cells_moved`` and ``cells_resized`` at 0
   * - R20
     - Routing the touched nets before the repair leaves the repair's new
       buffers and resized cells unrouted, and starting from ``8_eco`` (no
       fill) and ending at GDS leaves the rows unfilled. Starting from the
       final DEF instead counts every filler as a removed start cell.
     - Serious
     - Repair inside the incremental global route, which starts ahead of
       the first edit, one detailed route after it, then the row's own
       finish step (fill, supplies, placement check, extraction) and the
       GDS. ``[frozen]`` starts from ``8_eco``.
     - Sign-off ``routing``, ``placement``, ``parasitics``, ``drc`` and
       ``lvs`` on the ECO row of run E6. Run E5, whose global route started
       after the edits, left 18 nets with partial parasitics
   * - R21
     - At 32 accesses a cycle ``ACCESS_COUNT`` reaches 0xFFFFFFFF after
       2^27 cycles, 127 ms, so in a 4 s full-load run it reads all ones for
       about 97% of the run.
     - Minor
     - The *Interface* document states the 127 ms at full load. The
       counter stays 32 bits, as the register map has it.
     - The patched *Interface* document, section *Performance counters*;
       testbench run ``axi``, which passes ``ACCESS_COUNT`` over all ones
       with 32 accesses in one cycle
   * - R22
     - A 31-row strip misses 54% (53.6% from release 1.1's 4,116 um2 of
       placed cells and SRAM), and a band of three strap pitches leaves no
       margin at 30 rows, where 498 nets need about 230 band tracks at a
       ratio of 0.80.
     - Serious
     - The strip is the most rows at which the placed strip and gap are
       54% used or more, taken from the placed row: 29 rows (7.83 um) give
       56.1% with the counters and the tile of release 1.3, 30 rows 53.7%.
       The band was planned at four strap pitches; at 29 rows the cut
       report read 0.81 with four, so it is 24.3 um (four and a half). The
       row's M6 straps in the channels and the gap lie on the tiles' strap
       places, so that they take no band track of their own. The cut report
       counts the band's free M6 tracks from the tile's abstract.
     - Floorplan check on the placed row (56.1%), cut report on the global
       route (worst cut 522 nets on 392 strip and 319 band tracks, 0.73),
       both levels' global routes without overflow (run record *Row
       floorplan beside the tiles' band*, runs 11 to 26, and *Strip cut
       report*)
   * - R23
     - A row wire in the band lies over the tile's M5 and M4, and that
       capacitance is in neither level's parasitics nor in flat timing. The
       stall branch to tile 0 and ``conflict_out`` back from it, about
       240 um each on the path that gets no extra stage, could run there.
     - Serious
     - The clock, the stall broadcast, ``conflict_out`` and the row reset
       are traced from the tile pins through buffers and inverters, with
       every net that their sources drive, and routed on M2 to M5, which
       keeps them in the strip. From release 1.4 the row is extracted once
       more with the eight tiles' routed metal in place, so that every wire
       over a tile sees the tile's wires and straps under it and every tile
       net under a band the row's wires over it, and flat timing on that
       extraction is judged in ``make signoff``. Release 1.3's full-plane
       bound (the largest ground capacitance of the extraction rules' tables
       added to every band net and every M7 wire over the tiles) retires
       from ``make signoff`` with it; both stand side by side on one layout
       in the run record. Sign-off has no crosstalk analysis, so the flat
       timing runs once more with every coupling counted twice for setup
       and not at all for hold, and that bound is recorded and listed.
     - Band net report on the routed row (no net of the four classes in a
       band; about 1,300 nets with M6 in the bands), flat timing on the
       extraction with the tiles' metal, ``make check-flat-timing-tiles``,
       with the added capacitance per class and the coupling bound beside it
       (run records *Row nets over the tiles*, *Flat extraction of the row
       with the tiles' metal* and *Release 1.4*)
   * - R24
     - Double spacing on the 64 descriptor bus bits and the clock tree takes
       the worst cut, under tile 3 west of the gap, from 498 nets on 683
       strip and band tracks (0.73) to about 0.83, over the 0.80 at which a
       floorplan is accepted, and the strip cannot grow without falling
       below 54%.
     - Serious
     - Long row buses are closed first by repeater span and driver size,
       and a double-spacing rule goes only on runs that still fail, as far
       as the cut report stays at 0.80 or less. The pre-placed clock
       distribution takes double spacing. The cut report counts the tracks
       of every net under a non-default rule: a lone wire of width W and
       spacing S leaves the next plain track free only at W/2 + S + w/2
       from its centre, so it takes (W + 2S + w - p) / p tracks of pitch p,
       two at double spacing; a clock net under a rule counts with all its
       tracks.
     - ``make row-cut-report`` with its column of rule tracks (run record
       *Row clock distribution*), and the crosstalk estimate on the bus.
       Open: the release 1.5 layout reads 0.90 with the tree builder's
       clock rules counted; layouts without them read 0.77 to 0.79 but did
       not close (same record, section Closing on the final extraction),
       and layout run 40, without them on the release's flow, stopped in
       its route stage on markers over tile 3 (section After release 1.5)
   * - R25
     - With the strip's registers allowed 20 ps beyond the tiles' flops, the
       pins' share of the row's skew is spent twice: pins at 250 to 270 ps
       and tiles 70 ps wide put the tiles' flops at 480 to 570 ps, and a
       stall register at 590 ps passes both checks and the 595 ps limit
       while the row's skew is 110 ps.
     - Serious
     - The strip's registers and the SRAM's clock pin are held within the
       tiles' flop arrivals as measured, the pins' arrivals plus the tile
       model's clock latency, not widened; the row's 100 ps is the tiles'
       80 ps and the pins' 20 ps.
     - ``make clock-check``, lines *tile clock pins* and *strip registers*
       at the slow corner in both modes (run record *Row clock
       distribution*); both pass on the release 1.5 layout (17.6 ps, 0 of
       5,255 outside). The ``shift`` lines stopped with an error until
       commit fb974f4, since the check named ``clk``
   * - R26
     - Clock nets grounded like data nets: a capture branch gets twice its
       coupling for setup and none for hold, so it arrives late for setup
       and early for hold, and both checks gain slack that real crosstalk
       can take. On ``scan_in[201]`` into tile 2 the input budget would be
       set against a capture leaf faster than the silicon's.
     - Serious
     - Clock nets keep their extracted coupling in the estimate. The tree's
       own crosstalk enters as late and early derates per clock stage (the
       driving cell and its net), each the widest ratio of the stage's delay
       with every coupling doubled or dropped to its delay at 1x, on top of
       the constraints' own derates, so that path pessimism removal takes
       off what launch and capture share.
     - ``make check-crosstalk``, its count of clock couplings kept, its
       stage derates with the largest stage checked as applied, and a stage
       file with a mangled line and one without a clock net's stage seen to
       fail (run record *Crosstalk estimate*, runs 4 to 6)
   * - R27
     - Windows compared as raw intervals miss the next launch: an AXI read
       net switching 1,100 to 1,300 ps after its edge and a descriptor bus
       neighbour at 60 to 400 ps look apart, yet the neighbour switches
       again 943 ps later.
     - Serious
     - Windows are compared on the common period of the mode's clocks
       (1,886 ps in ``func``), each clock's windows repeated at each of its
       launch edges and wrapped at the period's end.
     - ``make check-crosstalk``, its table of the period compared per mode
       and its count of overlapping pairs that are apart at their first
       launch (31 in ``func`` at the slow corner), and a mangled window file
       seen to fail (run record *Crosstalk estimate*, runs 1 and 3)
   * - R28
     - Windows taken from nominal timing are too narrow for the crosstalk
       that they decide: a bus net whose latest edge moves by 100 ps under
       doubled coupling can meet a neighbour that its nominal window
       missed.
     - Serious
     - Each window's latest edge comes from the session with every coupling
       doubled and its earliest from the session without coupling, slew
       included, so that the window already holds the delay that crosstalk
       adds.
     - ``make check-crosstalk`` (run record *Crosstalk estimate*, section
       Method); windows are not recomputed until no pair changes, which
       that record lists as not covered
   * - R29
     - The centre tap is about 130 of the tree's 370 um from the port, near
       85 ps at the plan's rate, below review R16's 190 ps, which would
       bring back release 1.1's miss on the AXI clock gate's enable.
     - Minor
     - The AXI clock gate has a buffer of its own, beside the trunk's buffer
       half way up the gap with the gate moved next to it, and is delayed
       to 195 ps or more before its branches are balanced; the clock stage
       then adds delay until the enable keeps the flow's 15 ps margin.
     - ``make clock-check``, line *clk_axi_en* with the gate's arrival and
       the enable's slack (run record *Row clock distribution*)
