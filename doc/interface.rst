Moonstone-IPF interface
=======================

Moonstone-IPF sits between a shader engine's wave sequencer and its
instruction cache. It keeps one program counter for each of ``NUM_WAVES``
waves (32 as built), delivers the 64-byte line that each redirect asks for,
and prefetches the lines that the waves are likely to ask for next. Lines
come from the cache through the fill port and are kept in a 512-line
stream buffer. Every filled line is scanned for control transfers, and the
lines it leads to are requested from the cache before the sequencer asks
for them.

This document gives what is seen at the ports and registers. It is the
reference for the testbench and the reference model. The pipeline and the
memories behind it are in the plan.

Conventions
-----------

* Every port is synchronous to the rising edge of ``clk``. A cycle is the
  time between two rising edges, and "in cycle *t*" means the value that
  is sampled at the rising edge that ends cycle *t*.
* A valid/ready transfer takes place in a cycle in which both ``valid``
  and ``ready`` are high. Once ``valid`` is high, the sender holds it and
  every payload signal steady until the transfer. ``ready`` may change in
  any cycle and the receiver never depends on it being high first.
* A line address is the 42-bit number ``pc[47:6]``. The slot of a program
  counter is ``pc[5:3]``. Bits ``pc[2:0]`` are ignored.
* The stream buffer is direct mapped. A line address ``a`` has bank
  ``a[1:0]``, set ``a[8:2]`` and tag ``a[41:9]``. Two lines with the same
  bank and set share a slot of the stream buffer.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 18 6 8 68

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk``
     - in
     - 1
     - Core clock, 960 MHz in functional mode, 100 MHz in scan shift.
   * - ``rst_n``
     - in
     - 1
     - Reset, active low, synchronous.
   * - ``fill_valid``
     - in
     - 1
     - The cache presents a line.
   * - ``fill_ready``
     - out
     - 1
     - The block can take a line. Driven from a register.
   * - ``fill_id``
     - in
     - 4
     - Request identifier that the line answers.
   * - ``fill_data``
     - in
     - 512
     - Line data. Bits ``[64*k+63:64*k]`` hold slot *k*.
   * - ``req_valid``
     - out
     - 1
     - The block requests a line.
   * - ``req_ready``
     - in
     - 1
     - The cache takes the request.
   * - ``req_id``
     - out
     - 4
     - Request identifier, returned with the fill.
   * - ``req_addr``
     - out
     - 42
     - Line address.
   * - ``redir_valid``
     - in
     - 1
     - The sequencer asks for a wave's next line.
   * - ``redir_ready``
     - out
     - 1
     - The block can take a redirect.
   * - ``redir_wave``
     - in
     - 5
     - Wave number.
   * - ``redir_pc``
     - in
     - 48
     - Program counter of the wave's next instruction.
   * - ``line_valid``
     - out
     - 1
     - The block presents a line to the instruction buffer.
   * - ``line_ready``
     - in
     - 1
     - The instruction buffer takes the line.
   * - ``line_wave``
     - out
     - 5
     - Wave that the line is for.
   * - ``line_epoch``
     - out
     - 1
     - Epoch of the wave when the line was read.
   * - ``line_addr``
     - out
     - 42
     - Line address.
   * - ``line_data``
     - out
     - 512
     - Line data, in the same order as ``fill_data``.
   * - ``reg_req``
     - in
     - 1
     - Register access request.
   * - ``reg_ack``
     - out
     - 1
     - Register access done.
   * - ``reg_write``
     - in
     - 1
     - 1 for a write, 0 for a read.
   * - ``reg_addr``
     - in
     - 16
     - Byte address of a 32-bit register.
   * - ``reg_wdata``
     - in
     - 32
     - Write data.
   * - ``reg_rdata``
     - out
     - 32
     - Read data, valid in the cycle in which ``reg_ack`` is high.
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable. Held low in functional operation.
   * - ``scan_in``
     - in
     - 16
     - Scan chain inputs.
   * - ``scan_out``
     - out
     - 16
     - Scan chain outputs.

Redirects and lines
-------------------

Each wave has a program counter, a state (idle, fetch or wait) and a
one-bit epoch. The sequencer asks for every line that a wave needs with a
redirect, sequential lines included, and every accepted redirect of a
present wave yields at most one line.

An accepted redirect of wave *w* below ``NUM_WAVES`` does all of the
following in the cycle of the transfer:

* The wave's program counter becomes ``redir_pc`` and the wave enters the
  fetch state. A read of ``WAVE_PC_LO`` or ``WAVE_STATE`` that starts
  after the cycle of the transfer shows the redirect.
* The epoch is updated. If a line of wave *w* is presented at the line
  port in that cycle (``line_valid`` high and ``line_wave`` equal to *w*,
  whatever ``line_ready`` is), the new epoch is the complement of that
  line's ``line_epoch``. Otherwise the epoch toggles.
* Every line of wave *w* that has been read but is not yet presented is
  discarded, and a read of wave *w* in flight is cancelled. A line that is
  already presented stays on the port unchanged until it is taken, because
  a valid/ready sender never withdraws.
* The wave leaves every waiter list of the outstanding-request table, and
  a demand lookup of the wave in flight is cancelled. A hold that the wave
  had on a stream-buffer slot (see Fills) is released.

The instruction buffer keeps each wave's epoch by the same rule, so that a
line whose epoch differs from the instruction buffer's is stale and is
dropped there. In a cycle with both a redirect of wave *w* and the
transfer of a line of wave *w*, the redirect counts first, so the line
that is taken in that cycle carries the old epoch and is stale. Two
redirects of one wave while its stale line stays presented leave the
epoch different from the stale line's, so the line is never taken for the
second redirect's stream.

A redirect of a wave at or above ``NUM_WAVES`` is accepted, changes no
state and increments ``REDIRECTS_DROPPED``. ``redir_ready`` depends on no
wave's state. It is low only during reset and the tag walk that follows
it.

A wave in the fetch state asks for the line at ``pc[47:6]``. When the line
is in the stream buffer it is read and queued for the line port with the
wave's number, address and epoch. When it is not, the line is requested
from the cache (or the wave joins a request that is already outstanding
for it), the wave waits, and it is read once the fill arrives. The wave
becomes idle once the line has been read, at the end of the first cycle
in which the line can be presented, so a read of ``WAVE_STATE`` that
starts in the cycle in which the line is first presented, or later, shows
idle. Each line handshake increments ``LINES_DELIVERED``. Lines of
different waves may be delivered in any order.

``line_data`` is exactly the 512 bits of the last fill of that line
address before the read. The three-entry line output queue lets the block
deliver one line per cycle while ``line_ready`` stays high. When
``line_ready`` is low, lines wait in the queue and reads stop once it is
full. No line is lost or repeated.

Requests
--------

A request asks the cache for one line. Its identifier is the index of an
entry of the 16-entry outstanding-request table (ORT). The block never has
two outstanding entries for one line address, and never requests a line
that is in the stream buffer when the lookup is made. The entries of one
cycle are allocated in the order: the demand, then the candidates oldest
first, the taken candidate of a line before its fall-through. Requests
leave in the order in which their entries were allocated. ``req_valid``,
``req_id`` and ``req_addr`` come from registers. Each request handshake
sets the entry's sent bit and increments ``REQUESTS_SENT``.

An entry is allocated for one of two reasons:

* A demand: a wave in the fetch state misses in the stream buffer and
  finds no outstanding entry for its line. A demand that finds no free
  entry is not dropped. The wave stays in the fetch state and looks up
  again, and ``DEMAND_RETRIES`` is incremented.
* A prefetch candidate from the scanner (see Scanning) that misses in the
  stream buffer and the ORT. Prefetch entries may hold at most
  ``CTRL.PREFETCH_SHARE`` entries (at most 12), so that demands always
  find one of at least four entries. A candidate that finds no entry it
  may take is dropped and counted in ``PREFETCH_DROPPED``.

A demand that finds an outstanding entry for its line that is not yet
filling joins the entry's waiter list, increments ``DEMAND_MERGES`` and
waits. The entry then counts as a demand entry. A demand that finds an
entry that is already filling does not join it. The wave stays in the
fetch state and looks up again. That lookup hits unless another line of
the same slot has been written in between, and then the line is requested
again.

Free identifiers are reused least recently freed first. After reset the
order is 0, 1, ..., 15.

Fills
-----

The cache returns exactly one fill for each request, in any order and
after any delay, and sends no fill for an identifier that it has not
received in a request. ``fill_ready`` comes from a register and is high
while the two-entry fill input has a free entry.

A fill whose identifier names an entry that is sent and not yet filled
writes the line into its stream-buffer slot (replacing whatever line was
there), wakes every wave on the entry's waiter list, is scanned, and
frees the entry. The line is visible to lookups from the cycle after its
write, and the entry is freed one cycle after that, so that every lookup
finds the line either in the stream buffer or in the ORT.

The identifier is checked at the fill handshake against the ORT as it
stood at the start of that cycle. A fill whose identifier names a free
entry, or an entry whose request handshake was not in an earlier cycle,
is taken, changes no state and increments ``PROTOCOL_ERRORS``. The sent
bit is cleared at the handshake of the entry's fill, so a second fill
with the same identifier is dropped and counted in the same way, even
while the first still waits in the fill input.

A woken wave holds its line's slot until it has read the line or is
redirected. A fill for another line of the same slot waits in the fill
input until no wave holds the slot, so a woken wave always reads the line
for which it was woken. While it waits, the fill behind it can be taken
into the second fill input entry, and ``fill_ready`` then falls.

A fill is also not written in the cycle right after a write to the same
slot, because the waves woken by the first write hold the slot only from
the cycle after it. A fill and a read never use the same bank in one
cycle. A wave whose line
lies in the bank that a fill writes waits for a later cycle.

Scanning
--------

Every filled line is scanned, including lines that were fetched for a
demand. Each 64-bit slot holds one instruction, classified by bits
``[63:59]``:

.. list-table::
   :header-rows: 1

   * - ``[63:59]``
     - Class
     - Taken target
   * - ``11000``
     - jump
     - slot PC + 8 x ``sext(imm)``
   * - ``11001``
     - conditional branch
     - slot PC + 8 x ``sext(imm)``
   * - ``11010``
     - call
     - slot PC + 8 x ``sext(imm)``
   * - ``11011``
     - return
     - top of the return stack
   * - ``11100``
     - indirect jump
     - none
   * - any other
     - other
     - none

``imm`` is bits ``[31:0]`` of the slot, sign-extended to 48 bits. The slot
PC of slot *k* in line *a* is ``{a, k[2:0], 3'b000}``. Target arithmetic
is modulo 2\ :sup:`48`.

The scanner looks at the slots from the line's entry slot upward and takes
the first one that is not of class other. The entry slot is the slot of
the redirect PC for a demand line, the target's slot for a taken-target
candidate, and 0 for a fall-through candidate. The line then gives at most
two candidates:

.. list-table::
   :header-rows: 1

   * - First transfer
     - Taken candidate
     - Fall-through candidate (line ``a + 1``)
   * - jump
     - target line, entry slot ``target[5:3]``
     - none
   * - conditional branch
     - target line
     - yes
   * - call
     - target line; the return address (slot PC + 8) is pushed
     - none
   * - return
     - popped address's line, if the stack is not empty (and, in version
       1.0, the popped entry passes its parity check)
     - none
   * - indirect jump
     - none
     - none
   * - none in the line
     - none
     - yes

Every line carries a depth: 0 for a line fetched for a demand, and one
more than its source line's depth for a candidate. A line whose depth is
at least ``CTRL.LOOKAHEAD`` gives no candidates, and neither does any line
while ``CTRL.PREFETCH_EN`` is 0. The return stacks follow every scanned
line whatever its depth. Each scanned line increments ``LINES_SCANNED``.

The return stack is the stack of the line's origin wave, which is the
wave whose demand started the chain of candidates. Each wave has eight
entries. A push onto a full stack drops the oldest entry, and a pop of an
empty stack gives no candidate. The stacks follow scanned lines only, so
their predictions are hints: a wrong prediction costs a prefetch, never a
wrong line.

Each candidate's line is looked up in the tags of its bank. A tag bank
serves one lookup a cycle, and a wave's read has priority over a
candidate. A candidate that loses its tag bank waits one cycle and tries
again. If it loses again it is dropped and counted in
``CANDIDATES_DROPPED``. Two candidates of one line in the same tag bank
are looked up one after the other, the taken candidate first. A candidate
whose line is in the stream buffer or the ORT is dropped without being
counted, and so is a candidate for the same line as a demand lookup of
the same cycle, which takes the entry.

Return stack parity (version 1.0)
---------------------------------

Version 1.0 is the frozen block with one late change, parity on the
return stacks. Everything else in this document holds for both versions.
In the frozen block ``STACK_PARITY_ERRORS`` is reserved and reads zero.

Each return-stack entry holds a return address, ``pc[47:3]`` (45 bits),
and one parity bit. The parity bit is the XOR of the 45 address bits, so
that the 46 bits hold an even number of ones. It is computed once, when a
call pushes the address, and then moves with the entry. A spill writes the
address to bits ``[47:3]`` of the stack macro word and the parity bit to
bit 48, and a refill reads both back. Bits ``[63:49]`` and ``[2:0]`` of
the word are written zero and never checked, because no prediction reads
them. A flip of an odd number of the 46 bits in the macro is seen. An
even number is not, and a word that reads back as all zeros is a valid
entry.

The check of an entry is made when it is read back from the macro, and
its result is kept beside the top entry until the pop, which keeps the
check out of the cycle in which the pop selects its wave's entry. A
pushed entry passes. A flip in the flip-flops that hold the top entry is therefore
seen only if the entry is spilled and read back before it is popped.

A return that pops a stack that is not empty uses the check of the entry
that it pops. When the entry fails:

* the return gives no candidate, as a pop of an empty stack does, and
  no drop counter moves;
* the pop still goes ahead, so the depth falls by one and the entry
  below becomes the top, exactly as for a pop that passes. The entries
  below stay paired with the calls that pushed them;
* ``STACK_PARITY_ERRORS`` increments by one, in the same cycle in which
  ``LINES_SCANNED`` counts the returning line. One line is scanned a
  cycle and it pops only its origin wave's stack, so the counter moves by
  at most one a cycle.

The check is used whether or not the line may give candidates
(``CTRL.PREFETCH_EN``, ``CTRL.LOOKAHEAD``), because the stacks follow
every scanned line. An entry that is never popped is never counted. This
covers an entry still on its stack, one dropped by a push onto a full
stack and one emptied by reset. Redirects and register writes change no
entry and no count.

``STACK_PARITY_ERRORS`` is read-only and ignores writes. Like the other
counters it is 32 bits wide, reads zero after reset and wraps, so that
software treats every counter alike and works from differences between
reads.

Return prediction off (metal level)
-----------------------------------

The metal level ``ipf_compact_metal`` is the compact derivative with one
change made in metal alone, for code that uses returns as computed jumps
and gains nothing from the stack's predictions. ``CTRL[8]`` is
RETURN_PREDICT_OFF. While it is 0 the block is version 1.0, cycle for
cycle. While it is 1, a return gives no candidate, as a pop of an empty
stack does:

* the pop still goes ahead, so the depth falls by one and the next return
  predicts the entry below;
* the popped entry's parity check is made and a failure is counted in
  ``STACK_PARITY_ERRORS`` exactly as in version 1.0;
* no counter moves for the candidate that is not made, and no request is
  sent for the popped address's line.

Every other line is scanned and gives its candidates as before, and calls
still push.

A write to ``CTRL`` sets the bit at the end of the cycle before its
acknowledge, so the new value holds from the acknowledge cycle on. The
scanner reads the bit in the cycle in which the line is written into the
stream buffer, which is the cycle after the fill handshake unless the
fill waits in the fill input. A return in a line written in the
acknowledge cycle or later follows the new value, and a return in a line
written earlier follows the old one. When no fill waits, the first line
that follows the write is therefore the one whose fill handshake is in
the cycle before the acknowledge. PREFETCH_EN and LOOKAHEAD take effect
at the same point.

Latency
-------

From the fill handshake in cycle 0, ``req_valid`` for the line's taken
candidate is high in cycle 6 when the candidate's tag bank is free, the
ORT has an entry that it may take, no earlier request is waiting, and the
request port is idle. It is high in cycle 7 when the candidate waited a
cycle for its tag bank. The specification's bound is seven cycles.

With fills in one bank and reads in others, and each line's two
candidates in different tag banks, the block scans one line and delivers
one line per cycle for redirects that hit in the stream buffer. A
redirect that misses takes two picks of the fetch arbiter, one for its
lookup and one for its read after the fill, and a redirect cancels every
pick of its wave still in flight.

Register port
-------------

A register transfer starts in a cycle in which ``reg_req`` is high and no
transfer is in progress. ``reg_ack`` is high for exactly one cycle, the
second after the start cycle, and ``reg_rdata`` holds the read data in
that cycle (zero for a write). The requester holds ``reg_req``,
``reg_write``, ``reg_addr`` and ``reg_wdata`` steady up to and including
the acknowledge cycle. ``reg_req`` sampled high in the acknowledge cycle
is ignored, and ``reg_req`` high in the cycle after it starts a new
transfer. Every address is acknowledged. Addresses that are not listed
read zero and ignore writes. ``reg_addr[1:0]`` is ignored.

.. list-table:: Registers
   :header-rows: 1
   :widths: 10 22 8 60

   * - Address
     - Name
     - Access
     - Content
   * - ``0x0000``
     - ``CTRL``
     - RW
     - ``[0]`` ENABLE (reset 1), ``[1]`` PREFETCH_EN (reset 1),
       ``[3:2]`` LOOKAHEAD (reset 2), ``[7:4]`` PREFETCH_SHARE (reset
       12; a value above 12 acts as 12), ``[8]`` RETURN_PREDICT_OFF
       (reset 0). Other bits read zero. ``[8]`` is the metal level's
       (``ipf_compact_metal``), and in the other versions it reads zero
       and ignores writes.
   * - ``0x0004``
     - ``STATUS``
     - RO
     - ``[0]`` WALK_BUSY, ``[1]`` INVALIDATE_DONE, ``[2]``
       INVALIDATE_PENDING, ``[12:8]`` number of valid ORT entries.
   * - ``0x0008``
     - ``INVALIDATE``
     - WO
     - Writing 1 to ``[0]`` starts a stream-buffer invalidate. Reads zero.
   * - ``0x0010``
     - ``LINES_SCANNED``
     - RO
     - Count of scanned lines.
   * - ``0x0014``
     - ``LINES_DELIVERED``
     - RO
     - Count of line handshakes.
   * - ``0x0018``
     - ``REQUESTS_SENT``
     - RO
     - Count of request handshakes.
   * - ``0x001C``
     - ``PREFETCH_DROPPED``
     - RO
     - Candidates dropped for want of an ORT entry.
   * - ``0x0020``
     - ``CANDIDATES_DROPPED``
     - RO
     - Candidates dropped after losing their tag bank twice.
   * - ``0x0024``
     - ``PROTOCOL_ERRORS``
     - RO
     - Fills with a free or unsent identifier.
   * - ``0x0028``
     - ``REDIRECTS_DROPPED``
     - RO
     - Redirects of waves at or above ``NUM_WAVES``.
   * - ``0x002C``
     - ``DEMAND_MERGES``
     - RO
     - Demands that joined an outstanding entry.
   * - ``0x0030``
     - ``DEMAND_RETRIES``
     - RO
     - Demands that found no entry or a filling one.
   * - ``0x0040``
     - ``STACK_PARITY_ERRORS``
     - RO
     - Version 1.0: popped return-stack entries that failed their parity
       check. Frozen block: reserved, reads zero.
   * - ``0x0100 + 8w``
     - ``WAVE_PC_LO[w]``
     - RO
     - ``pc[31:0]`` of wave *w*.
   * - ``0x0104 + 8w``
     - ``WAVE_STATE[w]``
     - RO
     - ``[15:0]`` ``pc[47:32]``, ``[17:16]`` state (0 idle, 1 fetch,
       2 wait), ``[20]`` epoch.
   * - ``0x0200 + 8e``
     - ``ORT_ADDR_LO[e]``
     - RO
     - ``addr[31:0]`` of ORT entry *e*.
   * - ``0x0204 + 8e``
     - ``ORT_STATE[e]``
     - RO
     - ``[9:0]`` ``addr[41:32]``, ``[16]`` valid, ``[17]`` sent,
       ``[18]`` filling, ``[19]`` prefetch, ``[21:20]`` depth.
   * - ``0x0300 + 4e``
     - ``ORT_WAITERS[e]``
     - RO
     - Waiter list of entry *e*, one bit a wave.

The counters are 32 bits wide, wrap, and are cleared by reset. A read
that starts in cycle *s* counts the events up to cycle *s* - 1. Registers
of waves at or above ``NUM_WAVES`` read zero. The ORT registers read zero
for a free entry.

CTRL.ENABLE at 0 stops new reads and new allocations. Redirects are still
taken, outstanding entries are still filled and scanned, and the waves
resume when ENABLE returns to 1.

Invalidate
----------

Writing ``INVALIDATE`` sets INVALIDATE_PENDING and clears
INVALIDATE_DONE. From the next cycle no entry is allocated: demands retry
and candidates that would take an entry are dropped and counted in
``PREFETCH_DROPPED``, while a demand may still join an outstanding entry.
Once the ORT and the fill input are empty and no woken wave is still to
read its line, the walk clears the valid bit of every stream-buffer line
(128 cycles, WALK_BUSY high), then INVALIDATE_PENDING falls and
INVALIDATE_DONE rises. After that no line filled before the invalidate is
found. Lines read before INVALIDATE_DONE may come from before it. A write
to ``INVALIDATE`` while one is pending or a walk is running is taken as
one more request, and the invalidate runs once more after the current
one.

Reset
-----

The block has one clock and one reset. The cache and the sequencer share
the reset, so no fill for a request from before a reset arrives after it.

Reset takes effect when ``rst_n`` is sampled low. From the cycle after
that edge, ``fill_ready``, ``redir_ready`` and ``reg_ack`` are low and
``req_valid`` and ``line_valid`` are low, and no port takes a transfer.
``rst_n`` must stay low for at least four rising edges of ``clk``, which
covers the two-stage internal reset and one cycle for every register
behind a clock gate. Reset clears every wave (idle, epoch 0, program
counter 0), the ORT (every entry free), the fill input, the line output
queue, the return stacks (empty), the counters and the control register
(reset values above). It does not clear the stream-buffer data.

The first register transfer can start in cycle *u* + 2, where *u* is the
first cycle in which ``rst_n`` is sampled high, so a register request
that is held high through reset is taken in *u* + 2 and acknowledged in
*u* + 4. After reset the tag walk clears the 512 valid bits in 128
cycles with ``fill_ready`` and ``redir_ready`` low and WALK_BUSY high,
and both readies rise in the cycle after the walk ends, no later than
136 cycles after ``rst_n`` was first sampled high.
