Protocol models
===============

The request and fill protocol with the ORT is checked in two Murphi models
before the resolver RTL is written. Both are at the smallest size at which
requests collide: two waves, two ORT entries and two lines (A and B) that fall
in one stream-buffer slot, so same bank and set with different tags. The
message model (``protocol/ipf_messages.m``) treats the block as one state
machine between the cache and the sequencer. The pipeline model
(``protocol/ipf_resolver.m``) runs the resolver cycle by cycle with all of its
tables. The rules the models forced us to decide are listed as M-1 to M-14
below, so that the specification can cite them.

Message model
-------------

Every action is atomic. The model contains:

* the ORT (valid, sent, prefetch bit, line, waiter mask), the free list in
  release order and the request queue in allocation order;
* the tag, data and valid bit of the one slot;
* the wave table (idle, fetch, wait on an entry, woken and holding the slot),
  with PC and one-bit epoch;
* a two-entry fill input and a two-entry view of the line output (the
  presented line and the one behind it);
* the cache, which holds each received request until it returns exactly one
  fill, in any order, and may also send a stray fill for an ID it does not
  hold;
* the sequencer, which may redirect any wave to A or B in any state, and the
  instruction buffer, which keeps its own expected epoch per wave and may
  leave ``line_ready`` low for any time;
* the stream-buffer invalidate (write, drain, walk).

A message that its receiver does not expect is an assertion. The cache side
checks that no request reuses an ID it still holds. The block side drops and
counts a fill for a free or unsent ID, and the model asserts that such a fill
was a stray. The scanner is a free choice of one candidate (none, A or B) at
each fill.

Pipeline model
--------------

One rule is one clock cycle. Its inputs are a redirect (wave and line, or
none), a fill the cache starts to present, ``req_ready``, ``line_ready``, the
scanner candidate and the arbiter pick. Every stage reads the registers as
they stood at the start of the cycle. The stages follow the architecture plan
(Pipeline), with the timing below.

+-------------------+---------------------------------------------------------+
| cycle             | work in the model                                       |
+===================+=========================================================+
| fill 0            | fill handshake, ID check against the ORT                |
+-------------------+---------------------------------------------------------+
| fill 1            | data and tag write issued, entry marked filling         |
+-------------------+---------------------------------------------------------+
| fill 2            | waiter mask read and cleared, waiters woken, candidate  |
|                   | from the scanner                                        |
+-------------------+---------------------------------------------------------+
| fill 3            | entry released, candidate tag read (or one cycle in the |
|                   | holding register when the delivery read has the port)   |
+-------------------+---------------------------------------------------------+
| fill 4            | candidate tag compare and ORT match                     |
+-------------------+---------------------------------------------------------+
| fill 5            | candidate drop or allocate                              |
+-------------------+---------------------------------------------------------+
| redirect + 0      | redirect handshake                                      |
+-------------------+---------------------------------------------------------+
| redirect + 1      | arbiter pick, tag and data read                         |
+-------------------+---------------------------------------------------------+
| redirect + 2      | tag compare, hit to the line register, miss to the ORT  |
|                   | match (stage 4)                                         |
+-------------------+---------------------------------------------------------+
| redirect + 3      | drop, merge or allocate (stage 5), or line presented    |
+-------------------+---------------------------------------------------------+
| redirect + 4      | ``req_valid`` (stage 6)                                 |
+-------------------+---------------------------------------------------------+

A read issued in a cycle does not see a write issued in the same cycle. The
arbiter skips any cycle with a fill write, because the line macros of a bank
are single ported and the model has one bank. The model keeps only the stalls
and bypasses of the plan: the fill write waits for unread woken waves, the
candidate holding register, the demand retry, and the stage 5 compare against
allocations in flight.

Properties
----------

+-----------+--------------------------------------------------------+---------+
| group     | property                                               | model   |
+===========+========================================================+=========+
| ownership | an ID is free or owned by one entry, never both        | both    |
|           +--------------------------------------------------------+---------+
|           | a line has at most one outstanding entry               | both    |
|           +--------------------------------------------------------+---------+
|           | a waiting wave is in the mask of a valid entry for its | both    |
|           | own line, and a mask names only waves waiting on it    |         |
|           +--------------------------------------------------------+---------+
|           | the cache holds only sent requests, prefetch share     | both    |
+-----------+--------------------------------------------------------+---------+
| data      | slot data matches its tag, a woken wave finds its line | both    |
|           | in the slot, a delivered line is the one asked for     |         |
|           +--------------------------------------------------------+---------+
|           | no stray fill is installed                             | message |
|           +--------------------------------------------------------+---------+
|           | no line from before a finished invalidate              | message |
+-----------+--------------------------------------------------------+---------+
| order     | no ID reused while the cache holds it, IDs reused      | message |
|           | least recently freed first                             |         |
|           +--------------------------------------------------------+---------+
|           | block and instruction buffer agree on every epoch, and | both    |
|           | each redirect is answered by at most one current line  |         |
+-----------+--------------------------------------------------------+---------+
| deadlock  | from every reachable state a path exists on which      | both    |
|           | every redirect is answered and the ORT drains          |         |
|           | (``liveness``), and the invalidate finishes (message)  |         |
+-----------+--------------------------------------------------------+---------+

Deadlock is checked as ``liveness`` (from every state, a state with the
property is reachable) and with stuttering deadlock detection. Note that this
is not a fairness check: a round robin that starves a wave forever is not
found. Idle fields are undefined, and the checker stops on any read of an
undefined value. Each model also has ``cover`` statements for the collisions
it exists to reach (both entries outstanding, a fill waiting behind a woken
wave, a lookup meeting a filling entry or last cycle's allocation, a
candidate in the holding register, a stale line presented), and an unreached
cover fails the run.

Rules decided in the models
---------------------------

The specification must state each of these.

M-1
   The fill ID check is made at the fill handshake against the ORT as it
   stood at the start of that cycle. A fill is accepted only for a valid entry
   whose request handshake was in an earlier cycle. Others are dropped and
   counted as protocol errors.

M-2
   The sent bit is cleared at the fill handshake. A second fill with the same
   ID is then dropped and counted, even while the first one still waits in
   the fill input. Without this the message model installs the second fill
   into a released entry.

M-3
   A stray fill can only be detected if its ID is free or unsent at its
   handshake. The cache must not present a fill for an ID that it has not
   received, and a fill taken after the request handshake for its ID is the
   answer to that request. This is a rule of the fill port for the cache.

M-4
   The cache may return fills in any order. Freed IDs are reused least
   recently freed first.

M-5
   A demand that merges into a prefetch entry clears its prefetch bit, so the
   entry no longer counts against the prefetch share.

M-6
   A redirect of wave W sets its epoch to the complement of ``line_epoch`` if
   ``line_valid`` is high with ``line_wave`` equal to W in the redirect cycle,
   and otherwise toggles it. The instruction buffer applies the same rule to
   its expected epoch. A line handshake of W in the redirect cycle is judged
   against the new epoch, so the redirect counts first. Every redirect
   discards the lines of W that are not yet presented.

M-7
   A redirect of wave W in cycle t removes W from every waiter mask, releases
   its hold on a slot, cancels its read in flight and its lookup in stages 4
   and 5, and W is not picked by the arbiter in cycle t. A wake in cycle t
   that names W leaves W alone.

M-8
   An entry is marked filling in the cycle its data and tag write is issued,
   and the bit is seen from the next cycle. Its waiter mask is read from the
   ORT, and cleared, in that next cycle (the wake cycle), never at the fill
   handshake. Stage 5 reads the filling bit of the matched entry in its own
   cycle and returns a demand that meets a filling entry to fetch. A merge
   made in the write-issue cycle or earlier is seen by the wake.

M-9
   An entry is released in the cycle after the wake, and its ID can be
   allocated from the following cycle. The tag write is seen by reads issued
   from the wake cycle on, so no lookup that missed in the tags can find the
   entry released.

M-10
   Stage 5 checks each lookup against the allocations of the previous cycle,
   which its stage 4 match could not see, and against an allocation of the
   same cycle by a lookup of higher priority. A demand has priority over a
   candidate. A candidate for the same line as a demand in the same cycle is
   dropped.

M-11
   A fill write to a slot is not issued while a woken wave has not read that
   slot, nor in the cycle right after a write to the same bank and set. The
   second condition is needed because waves woken by the first write hold the
   slot only from the cycle after the wake. Without it, back-to-back fills to
   one slot overwrite the line before its woken waves can read it.

M-12
   A woken wave releases its hold when its delivery read is issued. The fill
   write can be issued from the next cycle, because the read and the write
   never share a cycle in one bank.

M-13
   The invalidate walk starts only when the ORT is empty, the fill input is
   empty and no woken wave holds a slot. During the drain a demand miss does
   not allocate (the wave retries), a candidate is dropped, and a demand may
   still merge into an outstanding entry.

M-14
   The arbiter does not pick a wave whose read or lookup is still in flight.
   A demand that finds no free entry, or a filling entry, returns to fetch.

What the models leave out
-------------------------

* One bank and one set. Bank parallelism, the arbiter's choice between banks
  and the throughput conditions are not modelled, and every fill write stalls
  the arbiter.
* In the pipeline model the line output has one entry and the arbiter reads
  only when that entry and the read stage are empty. This lowers the delivery
  rate only. The three-entry buffer of DR-03 is left to the bench.
* One candidate per fill, chosen freely. No scanner decode, return stack,
  lookahead depth or fall-through candidate.
* The arbiter is any choice among eligible waves, which covers round robin.
  With the ``liveness`` check this can hide a deadlock that needs the round
  robin order to occur, and it does not check starvation.
* At two lines per slot the pipeline model never has two fills waiting, so
  ``fill_ready`` low is not reached there. The message model reaches a full
  fill input through stray fills.
* The pipeline model has no stray fills and no invalidate. The message model
  has no pipeline timing.
* Not modelled: reset (DR-08), out-of-range waves (DR-09), the register port,
  the counters (a drop is only checked to be a stray), the tag walk after
  reset and the timing and floorplan findings (DR-02, DR-03, DR-05, DR-11,
  DR-12).
* ``redir_ready`` is always high and the instruction buffer always has space,
  so the circular wait of DR-06 cannot form in the models. The case it
  produces, a redirect while the wave's line is presented and ``line_ready``
  is low, is reached (cover "stale line presented").
* Data is the identity of a line.

Results
-------

``make model`` builds each model with rumur into ``build/model/``, compiles
the checker with ``cc -O2 -mcx16``, runs it with two threads and a five-minute
limit, and fails on an error, a time-out, an unreached cover or an output it
cannot parse. ``make model-faults`` runs every variant listed in
``tests/cases/model_faults.tsv`` (a ``FAULT`` constant in the model) and fails
unless each stops on its expected error. Both install Debian's ``rumur`` if it
is missing. The figures below are from one run of ``make model
model-faults`` with rumur 2025.02.02.

+----------------------+-------+-----------+------------+-------+------------------------------------------------------------------+
| model                | FAULT | states    | rules      | time  | result                                                           |
+======================+=======+===========+============+=======+==================================================================+
| ipf_messages         | 0     | 2,366,522 | 19,528,094 | 86 s  | no error                                                         |
+----------------------+-------+-----------+------------+-------+------------------------------------------------------------------+
| ipf_resolver         | 0     | 53,579    | 566,793    | 10 s  | no error                                                         |
+----------------------+-------+-----------+------------+-------+------------------------------------------------------------------+
| ipf_messages         | 1     | 1,345     | 3,716      | 0 s   | assertion "fill the cache never sent is installed"               |
+----------------------+-------+-----------+------------+-------+------------------------------------------------------------------+
| ipf_messages         | 2     | 42,488    | 211,122    | 0 s   | assertion "line is not the one the wave asked for"               |
+----------------------+-------+-----------+------------+-------+------------------------------------------------------------------+
| ipf_messages         | 3     | 18,029    | 72,263     | 0 s   | invariant "no line from before a finished invalidate"            |
+----------------------+-------+-----------+------------+-------+------------------------------------------------------------------+
| ipf_messages         | 4     | 12,777    | 52,635     | 0 s   | invariant "woken wave finds its line in the slot"                |
+----------------------+-------+-----------+------------+-------+------------------------------------------------------------------+
| ipf_resolver         | 1     | 1,897     | 6,765      | 0 s   | invariant "waiting wave is in the mask of an entry for its line" |
+----------------------+-------+-----------+------------+-------+------------------------------------------------------------------+
| ipf_resolver         | 2     | 12,392    | 74,703     | 0 s   | invariant "woken wave finds its line in the slot"                |
+----------------------+-------+-----------+------------+-------+------------------------------------------------------------------+
| ipf_resolver         | 3     | 4,543     | 17,304     | 0 s   | invariant "waiting wave is in the mask of an entry for its line" |
+----------------------+-------+-----------+------------+-------+------------------------------------------------------------------+
| ipf_resolver         | 4     | 79,867    | 827,657    | 24 s  | liveness "ORT can drain" violated                                |
+----------------------+-------+-----------+------------+-------+------------------------------------------------------------------+
| ipf_resolver         | 5     | 75        | 106        | 0 s   | invariant "waiting wave is in the mask of an entry for its line" |
+----------------------+-------+-----------+------------+-------+------------------------------------------------------------------+
| ipf_resolver         | 6     | 26,077    | 190,910    | 1 s   | invariant "line has at most one outstanding entry"               |
+----------------------+-------+-----------+------------+-------+------------------------------------------------------------------+
| ipf_resolver         | 7     | 11,754    | 62,763     | 0 s   | invariant "woken wave finds its line in the slot"                |
+----------------------+-------+-----------+------------+-------+------------------------------------------------------------------+

The FAULT numbers are listed at the top of each model and, with the
finding each one stands for, in ``tests/cases/model_faults.tsv``. The fault
runs stop at the first error, so their state counts change from
run to run with the order in which the two threads explore.

A large part of the time of the message model goes to the ``liveness``
proof. Neither
model had to be cut down to meet the five-minute limit, but the message model
was reduced before its first complete run: a ghost generation counter for the
invalidate and a three-entry line output took its state count past 160
million without finishing in 30 minutes. The invalidate is now tracked by a
stale bit that is set only during the drain.

Counterexamples
---------------

Each counterexample below becomes a bench case. Lines A and B share bank 0 and
set 1 and differ in tag: A is line address ``42'h004`` (``redir_pc``
``48'h100``) and B is ``42'h204`` (``redir_pc`` ``48'h8100``). C is any line
in another bank (``42'h005``, ``redir_pc`` ``48'h140``). Cycles count from the
first cycle in which ``redir_ready`` and ``fill_ready`` are high after the tag
walk. ``req_ready``, ``fill_ready`` handling and ``line_ready`` are high
unless a case says otherwise. Where the model timing may differ from the RTL
by a fixed latency, the case sweeps the critical event over a range of
cycles, and each sweep point is one run.

Every case checks the same things at the ports: each redirect is answered by
exactly one line with the current epoch, and that line has the address and
data of the redirect's line; no line address is requested twice while a
request for it is outstanding; every request ID gets exactly one fill; and no
wave waits more than 200 cycles once ``line_ready`` is high.

``model_dr01_merge_during_fill`` (ipf_resolver, FAULT 1 and 3)
   Cycle 0: redirect wave 0 to A. Cycle 4: request ID 0 for A is taken. Cycle
   5: fill ID 0 with A's data is taken. Redirect wave 1 to A in cycle s, for
   each s from 1 to 9. In the model the window without the filling check is
   s = 4, where stage 5 of wave 1 meets the entry in the wake cycle (cycle 7).
   With the waiter mask captured at the handshake, s = 2 and 3 also fail.
   Expected: a single request (ID 0, A) and both waves get A. The fault
   leaves wave 1 with no line.

``model_dr04_back_to_back_fills`` (ipf_resolver, FAULT 2 and 7)
   Cycle 0: redirect wave 0 to A. Cycle 1: redirect wave 1 to B. Requests ID
   0 (A) in cycle 4 and ID 1 (B) in cycle 5. Fill ID 0 in cycle 6 and fill ID
   1 in cycle 7, back to back. Expected: wave 0 gets A with A's data and wave
   1 gets B with B's data. In the model the second write waits from cycle 8
   (M-11) until the cycle after wave 0's read. A second run first fills the
   line output with three hits of waves 2 to 4 and keeps ``line_ready`` low
   from cycle 5 to cycle 40: wave 0 cannot read, so fill ID 1 must wait in
   the fill input for the whole time and wave 0 must still get A.

``model_merge_while_fill_waits`` (ipf_resolver, FAULT 3)
   Fill the line output with three hits (waves 3 to 5) and hold
   ``line_ready`` low. Redirect wave 2 to B, return its fill, so wave 2 is
   woken and cannot read. Redirect wave 0 to A and return fill ID 0 for A
   once its request is taken: the fill waits behind wave 2. Four cycles
   later, redirect wave 1 to A, and raise ``line_ready`` ten cycles after
   that. Expected: one request for A, waves 0 and 1 both get A. With the mask
   captured at the handshake wave 1 never gets a line.

``model_redirect_woken_wave`` (ipf_resolver, FAULT 4)
   Fill the line output as above with ``line_ready`` low. Redirect wave 0 to
   A and return its fill, so wave 0 is woken and holds the slot. Redirect
   wave 1 to B and let its request be taken. Redirect wave 0 to C, then
   return fill B. Raise ``line_ready`` 20 cycles later. Expected: wave 0 gets
   C and no current line of A, wave 1 gets B. With the hold kept the fill of
   B never writes, ``fill_ready`` stays low after two more fills, and wave 1
   hangs (the model reports the ``liveness`` failure "ORT can drain").

``model_redirect_during_lookup`` (ipf_resolver, FAULT 5)
   Cycle 0: redirect wave 1 to A, and hold ``req_ready`` low until cycle 20
   so the entry for A stays outstanding. Cycle 4: redirect wave 0 to A, which
   misses and reaches stage 4 in cycle 6 and stage 5 in cycle 7. Redirect wave
   0 to B in cycle 4 + k for each k from 1 to 4. Expected: wave 0 gets only B
   with its current epoch, wave 1 gets A, and the fill of A wakes only wave
   1. The model's trace has the stale lookup allocate an entry for the old
   line while the wave waits for the new one.

``model_same_line_back_to_back`` (ipf_resolver, FAULT 6)
   The model's trace has a candidate and a demand for one line. Wave 1 is
   redirected to A in cycle d, misses and allocates in stage 5 in cycle d + 3.
   A fill for another request (B, wave 0) carries a jump to A in its entry
   slot, so its taken target is A, and reaches stage 5 in cycle d + 4. Its
   stage 4 match in cycle d + 3 could not see the new entry, and without the
   compare of M-10 it allocates a second entry for A. Sweep the fill of B
   over cycles d - 4 to d + 1. A second run sends two demands: redirect wave
   0 to A in cycle 0 and wave 1 to A in cycle k, for each k from 1 to 3. The
   model keeps demand reads two cycles apart and so does not reach this
   window with demands alone, but the RTL reads in consecutive cycles.
   Expected in both: exactly one request for A, and every wave that asked
   for A gets it.

``model_epoch_two_redirects`` (ipf_messages, FAULT 2)
   Load B into the buffer through wave 1. Redirect wave 0 to B, so its line
   is presented in cycle p with ``line_epoch`` e, and keep ``line_ready`` low.
   Redirect wave 0 to A in cycle p + 1 and again in cycle p + 3. Raise
   ``line_ready`` in cycle p + 6. Expected: the B line goes out with epoch e
   and the bench's instruction buffer drops it, and wave 0's A line carries
   the complement of e. A second run redirects wave 0 in the same cycle as
   the handshake of its presented line, which must then count as stale. With
   the epoch always toggled the B line is taken as the answer to the second
   redirect.

``model_stray_and_duplicate_fills`` (ipf_messages, FAULT 1, and M-2)
   Redirect wave 0 to A and hold ``req_ready`` low, so entry 0 is allocated
   but not sent. Present a fill with ID 0 and B's data, then a fill with ID 1
   (free). Both are dropped and counted. Raise ``req_ready``, return fill ID 0
   with A's data and, in the next cycle, a second fill with ID 0. The second
   is dropped and counted. Expected: wave 0 gets A, the protocol error count
   rises by three, and no line carries B's data.

``model_invalidate_with_outstanding`` (ipf_messages, FAULT 3 and 4)
   Redirect wave 0 to A, let the request be taken and hold the fill back.
   Write the stream-buffer invalidate. The done bit must stay clear until the
   fill of A has arrived and its entry is released. A second run fills the
   line output and holds ``line_ready`` low so that wave 0 is woken but cannot
   read: the done bit must stay clear until ``line_ready`` rises and wave 0
   has read A. In both runs, after done, a redirect to A must miss and
   produce a new request for A.
