Delivery path
=============

The delivery path turns every accepted redirect into one line at the line
port. It is made of the wave table (``ipf_wave_table``), the fetch arbiter
(``ipf_fetch_arbiter``), the stream buffer with the tag walker
(``ipf_stream_buffer``), the read crossbar (``ipf_read_crossbar``), the
line output queue (``ipf_line_output``) and the register block
(``ipf_registers``). A read takes two cycles, A and B, from the pick to the
capture at the south edge. A miss becomes a demand lookup in cycle C.

Wave states
-----------

Each wave has a 48-bit program counter, a state, an epoch bit and a hold
bit. We split the specification's fetch state into three, so that a wave
is never picked twice for one redirect and the state read back stays the
one the specification names.

.. list-table::
   :header-rows: 1

   * - State
     - Read back
     - Meaning
     - Next
   * - idle
     - 0
     - No line owed.
     - fetch on a redirect
   * - fetch
     - 1
     - Waiting for the arbiter.
     - read when picked
   * - read
     - 1
     - Read issued, outcome in cycle C.
     - idle on a hit, lookup on a miss
   * - lookup
     - 1
     - Demand lookup in the resolver, result two cycles after the demand.
     - wait, or fetch to retry
   * - wait
     - 2
     - On an ORT waiter list.
     - fetch with the hold set, on a wake

A redirect wins over every other event of its cycle and puts the wave in
fetch from any state. A wake in the cycle of the wave's lookup result
(the merge and the fill's wake fall together) takes the wave straight to
fetch with the hold set.

The hold is set by a wake and cleared when the wave's read issues or the
wave is redirected. ``hold_hit`` is the OR over all waves of the hold bit
and a match of ``pc[14:6]`` with the queried bank and set.

The program counter of each wave stands behind its own clock gate, opened
by a redirect of that wave. The state, epoch and hold stand behind a
second gate per wave, opened by any event of that wave. Reset opens every
gate, so 64 gates serve 32 waves.

Fetch arbiter
-------------

A wave requests when it is in fetch and its bank is not the bank reserved
for the fill in this cycle. The register ``above`` holds the waves after
the last pick. The first requesting wave in ``above`` is taken, and when
there is none the first requesting wave overall. After a pick of wave
``NUM_WAVES - 1`` the register is empty, so the search wraps at
``NUM_WAVES``.

A pick also needs CTRL.ENABLE and room in the line output queue. The room
comes from registers only: the three valid bits of the queue and the read
in cycle B. A pick is allowed when those add up to two or less. The sum
assumes that ``line_ready`` stays low and that the read in flight hits,
so the queue never overflows. With ``line_ready`` high the head leaves
every cycle, the sum stays at two, and while the reads hit one line is
delivered a cycle.

Read pipeline
-------------

.. list-table::
   :header-rows: 1

   * - Cycle
     - Work
   * - A
     - Round-robin pick. Bank and set of the picked wave from an AND-OR over
       the grant. The tag macro and the two line macros of the bank's depth
       half are enabled, and ``read_bank_busy`` goes to the resolver. Wave
       number, valid and a one-hot bank and depth select are registered.
   * - B
     - Macro outputs (240 ps derated). The wave's line address, slot and
       epoch are selected by the registered wave number. The four tags are
       compared and the read bank's result is taken. The 8-way one-hot
       select of the 512 bits feeds the line output queue, which captures on
       a hit.
   * - C
     - ``read_hit`` or ``demand_valid``, with the wave, line address and
       slot, from registers. The wave table moves the wave to idle or
       lookup at the end of the cycle. C is the first cycle in which a
       hit's line can be presented.

The wave's address is selected in cycle B instead of being carried from
A. It cannot change in between, because a redirect of the wave cancels
the read.

A fill writes its bank only while ``fill_bank_reserved`` is high, and the
arbiter skips that bank in that cycle. The line macro address and write
select of a bank are therefore steered by the reservation alone, and the
later ``fill_write_valid`` (which waits for ``hold_hit``) drives only the
macro enables.

Line output queue
-----------------

The queue has three entries. The head is the set of line port registers,
and two entries wait behind it. The entries keep no order, because a wave
has at most one line in the queue that is not stale, and lines of
different waves may leave in any order.

The head loads from the first entry, else from the second, else from the
capture of cycle B. That choice depends only on valid bits, so
``line_ready`` reaches only the three gate enables and the valid bits. A
capture goes to the head when the head is free and both entries are empty,
otherwise to the first entry when it is free or moves to the head in this
cycle, otherwise to the second. Each entry's 560 bits stand behind one
clock gate. A pulse for ``LINES_DELIVERED`` is registered at every line
handshake.

Redirects
---------

The redirect port is registered at the south edge and applied one cycle
later (``redirect_apply``), at the end of which the wave's program
counter, state and epoch change. With the register read-back made in the
cycle after a read's start (Register block), that gives the cycle from
which a register read shows the redirect, as the interface specification
states it (Redirects and lines). At the line and request ports the
behaviour is the one of a redirect that acts in the cycle of its
transfer:

* The epoch rule looks at the line presented in the transfer cycle, so
  the comparison of ``line_wave`` with ``redir_wave`` and the presented
  ``line_epoch`` are registered with the redirect.
* In the transfer cycle, the incoming redirect stops a line of its wave
  from being loaded into the head. The head's source wave comes from
  registers, so only a 5-bit compare follows the 570 ps input.
* In the apply cycle, the registered redirect drops the wave's lines from
  both entries and from the capture of cycle B, stops the head load again,
  cancels the pick of cycle A at the A-to-B register, and cancels the
  demand registered for cycle C. The resolver removes the wave from every
  waiter list and cancels its lookups.
* A redirect of wave ``NUM_WAVES`` or above is taken and changes nothing.
  It raises the ``REDIRECTS_DROPPED`` pulse, whose register exists only
  when ``NUM_WAVES`` is below 32.

A redirect taken in cycle *t* is picked in *t* + 2 at the earliest, and
its line is presented in *t* + 4.

``redir_ready`` is a register that reset clears and the last cycle of the
walk sets. It depends on no wave.

Tag walker
----------

The walker has a 7-bit set counter and a busy flag. Reset sets the flag,
and each busy cycle writes the counter's set with valid 0 into all four
tag macros, so a walk takes 128 cycles. ``walk_ending`` marks the last
cycle. ``fill_ready`` and ``redir_ready`` rise in the cycle after it, 130
cycles after ``rst_n`` is sampled high.

An invalidate is sequenced in the register block by three bits:

* INVALIDATE_PENDING is set by a write of 1 to ``INVALIDATE`` and drives
  ``allocation_stop`` together with CTRL.ENABLE = 0.
* The walk starts when the invalidate is pending, the walker is idle, the
  ORT is empty and no wave holds a slot (``hold_any`` from the wave
  table). A line in the fill input keeps its ORT entry valid until its
  wake, so the empty ORT also means an empty fill input.
* A write while an invalidate is pending or any walk runs sets a third
  bit, ``again``. A walk that ends while pending clears the pending bit and
  sets INVALIDATE_DONE, unless ``again`` is set, in which case ``again``
  is cleared and one more walk follows. A write during the walk after reset
  therefore gets a walk of its own.

Register block
--------------

.. list-table::
   :header-rows: 1

   * - Cycle
     - Work
   * - *s*
     - Start: ``reg_req`` high and no transfer in progress. Write flag,
       ``reg_addr[15:2]`` and ``reg_wdata[7:0]`` are sampled every cycle,
       since the requester holds them.
   * - *s* + 1
     - Decode and read multiplexer, with the wave and ORT read-back
       combinational from the wave table and the resolver. Writes take
       effect at the end of the cycle.
   * - *s* + 2
     - ``reg_ack`` and ``reg_rdata`` from registers at the west edge.
       ``reg_rdata`` is zero for a write.

The internal reset is high up to the end of cycle *u* + 1, *u* being the
first cycle in which ``rst_n`` is sampled high, so the first transfer can
start in cycle *u* + 2. The counters take a count a cycle (the resolver
drops up to four candidates in one cycle). Each count is registered at
its event and added to the counter at the end of the next cycle, and the
read-back in *s* + 1 then gives the counter read timing that the
interface specification states (Registers). PREFETCH_SHARE is stored as
written and leaves the block limited to 12.

Sizes
-----

Generic synthesis in Yosys at 32 waves gives the figures below. Cells are
Yosys's internal gates, which count higher than the kit's complex cells.

.. list-table::
   :header-rows: 1

   * - Unit
     - Flip-flops
     - Cells
   * - Wave table
     - 1,752
     - 11,073
   * - Fetch arbiter
     - 32
     - 629
   * - Read crossbar
     - 66
     - 8,267
   * - Line output queue
     - 1,684
     - 2,881
   * - Registers
     - 356
     - 1,845
   * - Stream buffer
     - 8
     - 132

Timing
------

We expect these paths to be the longest:

* Cycle A: wave state and bank, the reserved fill bank and the queue
  credits, the 32-way round robin, the AND-OR of bank and set, then the
  enables and addresses of the 16 line macros and the tag read ports, up
  to about 200 um away. The search above the last pick and the search from
  wave 0 run side by side, and the choice between them is the last gate.
* Cycle B: the macro outputs from the bank field to the south strip, the
  depth and bank select, and the head multiplexer into the port registers.
* The hold check: the fill input's slot, the 32-way compare in the wave
  table, and ``fill_write_valid`` back to the write pins of the bank
  field. The macro enables of a reserved bank come from registers, so the
  check reaches only the write pins.
* The register read-back: the access address at the west edge, the wave
  table's and the ORT's multiplexers, and back to ``reg_rdata``.
* The port outputs: every ready, valid and ``reg_ack`` passes one AND gate
  with the first reset stage. That flop must sit in the south strip, near
  the ``line_`` and ``redir_`` pins, whose output budget leaves the least.
