Protocol
========

The conflict queues, bank arbitration, stall, queue drain and return buffers
of ``mcol_tile`` are checked in two Murphi models, written from the
*Specification* pipeline before the tile RTL. The pipeline model follows the
tile cycle by cycle with all of its tables. The message model exchanges the
same requests, answers and stall as messages delivered in any order. Both
are built at the smallest size at which requests collide: two generator
ports, two banks and the fill port.

``make model`` runs every configuration below with Rumur, on two threads and
on one for the fault runs so that their traces repeat. It compiles each
generated verifier with ``-O2 -mcx16`` and fails on any error, a missed
cover, a time-out after five minutes, or a fault configuration that no
longer reaches its counterexample. The whole target takes about nine
minutes. It runs outside CI. The models are in
``protocol/`` and their logs and traces in ``build/protocol/``.

Results
-------

The planned pipeline has no fault in either model. Each change that breaks
one of the three frozen-time conditions reaches a counterexample, and each
counterexample is a testbench case in ``tests/cases``.

.. list-table::
   :header-rows: 1
   :widths: 28 30 14 28

   * - Run
     - Configuration
     - Result
     - States, time
   * - ``pipeline``
     - planned tile
     - no error
     - 27,138,545, 216 s
   * - ``pipeline_r1``
     - planned tile, generators at unit stride from bases equal modulo the
       bank count
     - no error
     - 3,236, under 1 s
   * - ``pipeline_tile_alone``
     - planned tile, no other tile raises the stall, ``STALL_BOUND`` 3
     - no error
     - 13,233,349, 87 s
   * - ``messages``
     - planned protocol
     - no error
     - 12,290,037, 85 s
   * - ``fault_no_return_buffer``
     - load data waits in the bank read register for the frozen lane
     - data lost
     - 6,162,931, 52 s
   * - ``fault_no_return_buffer_r1``
     - as above, unit stride, no fill traffic
     - data lost
     - 40, under 1 s
   * - ``fault_no_return_buffer_queues``
     - as above, free generators, no fill traffic or other tiles
     - data lost
     - 52,163, under 1 s
   * - ``fault_one_slot``
     - return buffer of one slot
     - lane one cycle early
     - 37,075, under 1 s
   * - ``fault_late_stall``
     - one more register on the stall path (stall latency 3)
     - data not yet written
     - 3,607,655, 22 s
   * - ``fault_shallow_queue``
     - conflict queue of one entry
     - queue overflow
     - 40,903, under 1 s
   * - ``fault_frozen_read_register``
     - message model, a bank read register holds data for a frozen port
     - deadlock
     - 125,417, 1 s

The counterexamples and the cases made from them:

.. list-table::
   :header-rows: 1
   :widths: 30 42 28

   * - Run
     - Counterexample
     - Case
   * - ``fault_no_return_buffer_r1``
     - Finding R1 of the *Design review*: port 1 is refused on bank 0 in cycle *c*,
       port 0 reads word 1 from bank 1 in *c* + 1, and bank 1 serves port
       1's word 9 (word 3 in the model) in the stalled cycle *c* + 2.
     - ``protocol_r1_unit_stride``
   * - ``fault_no_return_buffer``
     - Another tile raises the stall in the cycle after a load of bank 0,
       and the waiting drain read of bank 0 is served in the stalled cycle.
     - ``protocol_drain_during_stall``
   * - ``fault_no_return_buffer_queues``
     - A read refused in *c* is served in *c* + 1, and the frozen return
       stage holds its data through the stalled cycle until the cycle in
       which the lane must show it.
     - ``protocol_refused_read_return``
   * - ``fault_one_slot``
     - A single read is on the lane in the first unstalled cycle after its
       issue.
     - ``protocol_return_latency``
   * - ``fault_late_stall``
     - The cycle after the refused request is served is still unstalled,
       and the lane shows the slot before its data arrives.
     - ``protocol_stall_latency``
   * - ``fault_shallow_queue``
     - A refused read and the same port's read in the next cycle need two
       entries.
     - ``protocol_queue_depth``
   * - ``fault_frozen_read_register``
     - Bank 0 keeps port 0's first read data for its frozen lane and never
       serves the port's queue head, so the stall never falls.
     - ``protocol_read_register_frozen``

Further figures from the planned pipeline:

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Property
     - Result
   * - Conflict queue entries at the end of a cycle
     - at most 2 of 4 (the ``conflict queue use`` invariant)
   * - Refusals of one queue head
     - at most 1 with two generator ports, which is GENS - 1
   * - Longest stall caused by the tile alone, in the two-port model
     - 3 cycles (``STALL_BOUND`` 3 passes, 2 fails). Four generators stall
       longer, 7 cycles with all four on one bank.
   * - Longest stall with other tiles' conflicts, in the two-port model
     - at most 4 cycles (``STALL_BOUND`` 4 passes, 3 was not run), and
       longer with four generators
   * - Cover: load data in a read register while its bank serves another
       port's queue head in the stall
     - reached
   * - Cover: drain read served in a stalled cycle
     - reached

Note that generators in step at unit stride from bases equal modulo eight
collide again after every stall, because the stall freezes both of them
together. The lanes stay correct, and the throughput loss is a matter for
the descriptor start rule of the *Interface* document.

Pipeline model
--------------

``protocol/tile_pipeline.m`` fires one rule for each clock cycle, after one
rule for each generator's next issue-register content and one for the fill
port's offer. A generator offers nothing, a load or a store of one of its own
two words (one in each bank). The fill port offers a read or a write of
either bank while its queue has room. The other seven tiles appear as one
conflict input, ORed into the stall register.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Table
     - Contents
   * - Issue registers
     - valid, write, word and data for each generator; frozen
   * - Conflict queues
     - four entries for each generator, each with its tag
   * - Round-robin pointers
     - one for each bank, moved past the winner
   * - Bank read registers
     - port, tag, one for each bank, never frozen
   * - Return slots
     - two for each load port, valid bit written at issue, data by tag
   * - Lane pointer
     - the issue pointer, frozen
   * - Stall register
     - with optional further stages for the fault run
   * - Fill queue and response register
     - two entries, and the response in request order

The checks, each an assertion in the clock rule or an invariant:

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Check
     - Rule
   * - Lane timing
     - In every unstalled cycle the lane valid equals the valid of the
       request issued two unstalled cycles earlier, and a valid slot holds
       exactly that read.
   * - Lane data
     - The slot's data has arrived, and it came from that read's own bank
       access.
   * - Load after store
     - A load of the tracked word returns the value of the same
       generator's last store before it in frozen time.
   * - Per-port order
     - Every port's requests are served in issue order, and the fill
       responses return in request order.
   * - Queue overflow
     - No request is written into a full conflict queue.
   * - Return slots
     - Data is written only into a slot that waits for that read.
   * - Stall falls
     - No stall lasts longer than ``STALL_BOUND`` cycles.
   * - Every request served
     - No queue head is refused more than GENS - 1 times.
   * - Fill port progress
     - The fill head waits only in a cycle in which a generator asks for its
       bank.

Message model
-------------

``protocol/tile_messages.m`` has the two generator ports, two bank arbiters,
the fill port and the row's stall register as agents. Their messages are
requests, grants, refusals, queue reports (busy, empty), stall and release,
and read data for a return slot or the fill port. Each channel holds one
message, and a message that its receiver's state does not expect fails an
assertion. A run ends when every request has been served and shown on its
lane and the stall has been released. Any other state with no message to
take is a deadlock.

Decisions
---------

The plan leaves the following open, and the models take them as stated
here. The RTL must follow them or the models must change with it.

- All four lane pointers advance in the same unstalled cycles, so the
  pipeline model keeps one pointer for the tile.
- A slot's valid bit is written in every unstalled cycle, low for a store or
  an empty issue register.
- ``conflict_out`` comes from the queues' occupancy registers, so a refusal
  in cycle *c* raises it in *c* + 1 and not in *c*.
- A new request joins a non-empty queue before the head leaves in that
  cycle. A full queue takes no new request even when its head is granted.
- Round-robin pointers move only when a generator wins the bank. A fill
  grant leaves the pointer as it was.
- The fill queue takes an offered request at the end of the cycle, and the
  fill head is served in the next cycle at the earliest. ``fp_ready``
  comes from the fill queue's occupancy register.
- Another tile's conflict line can rise only in the cycle after an
  unstalled cycle, and stays high for at most two cycles.
- Order between ports is free on a shared word, so each generator writes
  only its own words. Data is tracked on one word with two values, which
  stands for every word because the pipeline treats all words alike.

What the models leave out
-------------------------

The pipeline model leaves out generators 2 and 3, banks 2 to 7, the row
address and out-of-range rows, every data value except those of one word,
the data of fill writes (they only take their bank), the fill queue's third
and fourth entries, store lanes and ``ctx_drop``, descriptors and loop
counters, reset, clock gating, and the other tiles' pipelines. With four
generators a head can be refused three times, and that bound is not checked.

The message model has no cycles, so it checks no latency and no frozen-time
timing, which are the pipeline model's. It allocates a return slot for each
read rather than for each cycle. A request issued while the port's previous
request still waits for its answer counts as a queue entry and raises the
stall, so it stalls more often than the tile. Its generators issue two reads
each and the fill port one read, so every run ends and fairness is not
needed. Stores and fill writes are left out.
