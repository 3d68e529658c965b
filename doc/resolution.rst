Resolution path
===============

The resolution path takes every line that the cache returns, writes it
into the stream buffer, wakes the waves that wait for it, and turns the
scanner's candidates and the waves' demand misses into requests. It is made
of the fill input (``ipf_fill_input``) and the target resolver
(``ipf_resolver``), which holds the 16-entry outstanding-request table
(ORT), its free list and the request queue. The top instantiates only the
resolver, and the resolver instantiates the fill input, so every signal
between the two stays inside one port list.

Pipeline
--------

Cycle 0 is the fill handshake. A candidate reaches the resolver in cycle 3
from the scanner's registers, and a demand lookup arrives in cycle C of the
delivery path, two cycles after its tag read, which we call cycle L below.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Fill and candidates
     - Demand
   * - 0
     - Handshake. The line, its ID and the ORT fields read by ``fill_id``
       (line address, entry slot, depth, origin wave) are captured in the
       fill input. A fill with a free or unsent ID is counted and left
       invalid. The sent bit of an accepted ID falls.
     -
   * - 1
     - Write issued if the bank is reserved and the slot is not held.
       The entry is marked filling. The scanner classifies the line.
     -
   * - 2
     - Wake: the waiter mask is read from the ORT and the entry is
       released to the free list.
     -
   * - 3
     - Candidates arbitrate for the tag read ports. Losers wait in the
       holding registers.
     -
   * - 4
     - Tag compare, and ORT match of each lookup lane against the 16
       entries and the allocations made in this cycle.
     - L: ORT match against the 16 entries, the allocations made in this
       cycle and the candidates beside it.
   * - 5
     - Drop, or allocate. The entry joins the request queue.
     - L+1: merge, allocate or retry.
   * - 6
     - ``req_valid`` with the line address.
     - L+2: ``demand_done`` and ``demand_wait`` from registers.

A fill that waits in the fill input moves the whole column down by the
cycles it waits. A candidate that waits once for its tag bank reaches the
request port in cycle 7.

Fill input
----------

The fill input has two entries, each 568 bits: the line, the ID and the
ORT fields. The head is always the first entry, which feeds the line
macros, the tag write and the scanner directly, so the only multiplexer
in front of the first entry sits on the input side, where the fill
port's budget leaves time. The second entry takes a fill that arrives
while the head waits, and moves into the first when the head is written.
Each entry is behind its own clock gate, opened only when it loads.

``fill_ready`` is registered from the second entry being free after the
cycle. It stays low from reset until ``walk_ending``.

The head is written in a cycle only when all of these hold:

* ``fill_bank_reserved`` is high, so the arbiter reads no wave in that
  bank in the same cycle.
* ``hold_hit`` is low, so no woken wave still owes a read of that slot.
* The entry woken in this cycle does not have waiters in the same slot.
  Their holds become visible in the wave table only in the next cycle,
  so this check covers the one cycle that ``hold_hit`` cannot.

``fill_bank_reserved`` is a register. It is set for every new head and
cleared in the cycle after a head was found blocked, so that a woken wave
can read its line in that bank. While the head stays blocked the
reservation stays off. In the cycle after the hold is released the
reservation returns, and the write follows in the cycle after that. A new
head reserves its bank before its ID is checked, so a fill with a bad ID
costs one idle bank cycle, and the ORT read by ``fill_id`` stays off this
register's input.

ORT
---

.. list-table::
   :header-rows: 1

   * - Field
     - Bits
     - Set
     - Cleared
   * - valid
     - 1
     - allocation
     - release, at the end of the wake cycle
   * - sent
     - 1
     - request handshake
     - allocation, and the handshake of the accepted fill
   * - filling
     - 1
     - write issue
     - end of the wake cycle
   * - prefetch
     - 1
     - candidate allocation
     - demand allocation, or a demand merging
   * - addr
     - 42
     - allocation
     -
   * - slot
     - 3
     - allocation (``demand_slot``, or the candidate's entry slot)
     -
   * - depth
     - 2
     - allocation (0 for a demand)
     -
   * - wave
     - 5
     - allocation (the demand's wave, or the candidate's origin)
     -
   * - waiters
     - ``NUM_WAVES``
     - demand allocation or merge
     - redirect of the wave

An entry is filling only in its wake cycle, because the write issue sets
the bit and the release at the end of the next cycle clears the valid bit.
The sent bit falls when the fill is taken, not when it is written, so a
second fill with the same ID is dropped even while the first waits in the
fill input. Only valid, sent entries accept a fill.

A merge changes only the prefetch bit and the waiter mask. The depth,
entry slot and origin wave stay those of the allocation, because the fill
input may already hold them from a fill that was taken before the merge.

Free list and request queue
---------------------------

The free list is a 16-deep FIFO of IDs, set to 0 to 15 by reset. The
release in the wake cycle pushes the ID at the tail, and allocations pop
up to five IDs from the head in one cycle. The head pointer is one-hot,
so the five head IDs are an AND-OR of the list with no decoder in front,
and a count register beside the pointers feeds the room checks. The
request queue keeps a count register too, so that its empty test does not
start from the pointer difference.

Allocations of one cycle take the head IDs in this order: the demand,
then the candidates oldest first, and of one line the taken candidate
before the fall-through. The request queue is a second 16-deep
FIFO of IDs, written with the same IDs in the same order, so requests
leave in allocation order. When the queue is empty and the port register
is free, the port register takes the first allocation of the cycle
directly, which gives the six-cycle latency. ``req_addr`` of a queued ID
is read from the ORT when it moves into the port register.

Lookups
-------

We keep one lookup lane a tag bank, because every lookup of a line uses
that line's bank and a tag bank serves one lookup a cycle. Two candidates
in one cycle always sit in different lanes, so they can never be the same
line, and a lane compares only against the ORT entries and allocations of
its own bank.

In cycle 3 the held taken candidate, the held fall-through candidate, the
new taken candidate and the new fall-through candidate claim the tag
banks in that order. The delivery read owns a bank before any of them
(``read_bank_busy``). A new candidate that finds no free bank waits in
its holding register and is tried first in the next cycle. A held
candidate that finds none is dropped and counted. Both held candidates
always come from one line, so they share one depth and origin wave
register.

A candidate is dropped without being counted when its tag compare hits,
when its line is in an ORT entry (filling or not), or when an allocation
of the same line is made in the cycle of its match. A demand merges into
an entry that matches and is not filling in either of its two cycles,
including an entry allocated in the cycle of its match. It retries when
the entry is filling, when no entry is free, or while
``allocation_stop`` is high.

Up to four candidates and a demand reach the decide stage in one cycle,
and all of them can allocate. A candidate whose line equals the demand's
leaves the entry to the demand. When the demand does not allocate after
all, that candidate is counted as dropped rather than allocated, so that
the demand's outcome never lengthens the path of the candidates. The
prefetch room and the free room are checked from registers for each
position in the order, and the demand's outcome only selects the result.

Tags or ORT
-----------

A lookup finds its line in the tags or in the ORT, because of these
timings:

* A line written in cycle 1 is in the tags for a tag read in cycle 2.
* The entry stays valid until the end of cycle 2. A candidate's match is
  one cycle after its tag read, so a candidate that read in cycle 1
  matches in cycle 2 and still finds the entry.
* A demand matches two cycles after its tag read. A read in cycle 1 gives
  a match in cycle 3, after the release, but no read uses the bank that a
  fill writes, so a wave reading that line in cycle 1 is impossible. A
  read in cycle 0 matches in cycle 2 and finds the entry filling.
* An allocation is visible in the ORT from the cycle after its decide
  stage. A lookup in the match stage compares against the allocations of
  the decide stage beside it, so two lookups of one line in consecutive
  cycles never allocate twice.

Redirects
---------

``redirect_apply`` comes from the wave table's register, one cycle after
the port transfer. It clears the wave's bit in every waiter mask at the
end of the cycle. It cancels the wave's lookup in the match stage and in
the decide stage, so that such a lookup neither merges, allocates nor
answers. A result already on ``demand_done`` in the cycle of the redirect
is left to the wave table, where the redirect wins.

Against the protocol model
--------------------------

The resolver keeps rules M-1 to M-14 of the protocol model notes, with
three differences of timing:

* An entry is released at the end of its wake cycle, one cycle before the
  pipeline model releases it, and its ID can be allocated in the next
  cycle. M-9 still holds, because a candidate matches the ORT in the cycle
  after its tag read, and no wave reads the bank that a fill writes, so no
  demand can come from a tag read in the write cycle.
* After a write, the next fill to the same bank and set waits a cycle only
  when the entry being woken has waiters (M-11). Without waiters no wave
  takes the slot.
* A fill that waited for a hold is written two cycles after the hold is
  released rather than one (M-12), because the bank reservation is taken
  back for a cycle first.

The check of M-10 against the previous cycle's allocations is made in the
match stage against the allocations of the decide stage beside it, which
is the same check one register earlier.

Signals added to the interface between the units
------------------------------------------------

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Direction
     - Use
   * - ``fill_write_slot``, ``fill_write_depth``, ``fill_write_wave``
     - 3, 2, 5
     - resolver to scanner
     - Entry slot, depth and origin wave of the line written in this cycle.
   * - ``walk_ending``
     - 1
     - stream buffer to resolver
     - Opens ``fill_ready`` at the end of the tag walk after reset.
   * - ``count_prefetch_dropped``
     - 3
     - resolver to registers
     - Up to four candidates dropped for want of an entry in one cycle.
   * - ``count_candidate_dropped``
     - 2
     - resolver to registers
     - Up to two held candidates dropped in one cycle.

``count_demand_retry`` is ``demand_done`` and not ``demand_wait``. Every
count output comes from a register, so a counter adds its event at the
end of the cycle after it.

Size and timing
---------------

A trial synthesis with Yosys and ABC to the ASAP7 LVT slow library gives
about 20,000 cells and 3,360 flip-flops for the two modules, and about
25,000 cells once ABC buffers and sizes the netlist. The fill input's two
entries are 1,136 of those flip-flops and the ORT 1,408. The four lane
comparators against the ORT are about 3,100 of the cells. These figures
are estimates, and the architecture plan's 9,000 cells for the resolver
did not count four lanes.

The decide stage (cycle 5) sets the unit's clock. Its longest paths run
from the demand's outcome through the room select of each candidate
position to the allocation count, and from there to the free-list and
request-queue counters, or through the lane's ID select and the entry
decode to the ORT field enables. They are 12 to 15 gates deep, and the
sized trial netlist misses by about 130 ps with LVT cells, ideal wires
and the slow corner with 5% derate. If synthesis does not close them,
the next step is to let the demand allocate one cycle after its match,
which takes the demand's outcome out of the candidates' room.

The ``fill_id`` path ends at ``fill_ready`` through the ORT valid and sent
bits, about 140 ps inside its budget before wires. ``hold_hit`` reaches
the clock gate of the first fill entry and the write enables in six
gates, and ``read_bank_busy`` drives only the tag read enables and the
valid bits of the lanes and holding registers.
