Moonstone-IPF verification
==========================

The block is verified by one self-checking testbench, ``ipf_tb``
(``tb/ipf_tb.sv``), and a reference model, ``ipf_model``
(``tb/ipf_model.sv``). Both were written from the interface specification
(Moonstone-IPF interface) and not from the RTL. The bench instantiates the
block as ``dut`` with the parameters as built (``NUM_WAVES`` = 32), drives
its five ports from models of its neighbours, and the reference model
samples every port at each rising edge and checks each transfer. A run
ends with ``BENCH PASS`` or ``BENCH FAIL`` as its last line, after a
summary of the errors found.

The bench runs under Verilator (``--binary --timing``), as the sign-off
bench check builds it, and in four states under the simulator. It uses no
DPI, writes no files, reaches nothing inside ``dut`` and overrides no
parameter.

Bench
-----

The neighbours of the block are modelled as follows.

* The cache takes requests under ``req_ready`` back-pressure and returns
  exactly one fill for each, in order or in any order, after a random
  delay, with gaps in ``fill_valid``. A test can hold the fill of a given
  line or of every line, and can send stray fills to identifiers that are
  free or not yet sent. Stray fills are only sent while ``req_ready`` is
  held low, so that no request can take the same identifier before the
  stray fill is accepted.
* Line content comes from a function of the line address and of a
  generation number that moves at every reset and invalidate, so a line
  kept past either shows up as wrong data. In the random region each slot
  is a jump, branch, call, return, indirect jump or other instruction in a
  set mix (60% other, 8% jump, 10% branch, 6% call, 6% return, 10%
  indirect), with targets within 12 lines. Other lines are quiet (indirect
  jumps only) unless a test writes their content.
* The sequencer presents redirects from a queue, at most one a cycle, with
  optional gaps.
* The instruction buffer drives ``line_ready`` from a per-test policy,
  keeps each wave's epoch by the rule of the specification and counts the
  lines it takes as fresh or stale. Its counts are compared with the
  model's.
* The register driver holds every request field through the acknowledge,
  and holds ``reg_req`` high for back-to-back transfers.

The drivers draw from their own random streams, seeded by ``+seed``, so
Verilator and the simulator see the same stimulus.

Reference model
---------------

The model keeps the state that the specification makes visible: each
wave's program counter, epoch and outstanding redirect, the identifiers in
flight with their line addresses, the lines that are resident, the
candidates of every scanned line, the per-wave return stacks, the control
register and the counters. Where the specification fixes a cycle the check
is exact. Where it gives a bound the check uses the bound, and where it
leaves the order free the check is order-free.

.. list-table:: Checks at each port
   :header-rows: 1
   :widths: 16 84

   * - Port
     - Checks
   * - line
     - Payload steady until the transfer. Each newly presented line belongs
       to the wave's latest redirect, with its line address, its epoch and
       the data of a fill of that line made after the last reset (after
       the last invalidate, for a redirect taken once ``INVALIDATE_DONE``
       was read). At most one line for each redirect. Epochs follow the
       rule, including a redirect in the cycle of the transfer and two
       redirects while a stale line is presented.
   * - redirect
     - ``redir_ready`` is high in every cycle from the end of the walk that
       follows a reset to the next reset.
   * - request
     - Payload steady until the transfer. Identifiers come in
       least-recently-freed order (0 to 15 after reset), are never
       outstanding and are not reused within two cycles of their fill. No
       second outstanding entry for a line, and no request for a resident
       line. Every request is asked for by a waiting wave or is a candidate
       of a scanned line, with its depth, ``LOOKAHEAD``, ``PREFETCH_EN``,
       entry slot and return stack. Prefetch entries never exceed
       ``PREFETCH_SHARE`` (12 at most).
   * - fill
     - A fill to a sent, unfilled identifier is scanned and makes its line
       resident. A fill to a free or unsent identifier changes nothing and
       counts as a protocol error. ``fill_ready`` is high when no fill was
       taken for 16 cycles and no wave waits for a line.
   * - register
     - ``reg_ack`` exactly in the second cycle after the start and in no
       other cycle, ``reg_rdata`` zero for a write. Exact values for
       ``CTRL``, ``INVALIDATE``, the reserved word, unmapped addresses, wave
       program counters and epochs, and the fields of outstanding ORT
       entries. Counters that count port transfers lie between their
       counts three cycles before the start and at the acknowledge; the
       other counters never fall and never pass the events that could
       cause them. ``STATUS`` bits follow the walk and the invalidate.
   * - reset
     - From the cycle after ``rst_n`` is sampled low, every ready, both
       valids and ``reg_ack`` are low. The readies stay low for at least
       129 cycles after ``rst_n`` is sampled high, rise together and are
       up within 136 cycles. Reset is held for at least four edges.

A request is justified by a demand or a candidate only for as long as its
allocation can still be in flight. Entries leave in allocation order, so
once an allocation could have happened the request must show within 17
more requests. A candidate's allocation window closes eight cycles after
the second fill transfer that follows its own, since by then its fill has
left the two-entry fill input. A demand stops counting when its line is
presented, or 17 requests after its wave is redirected.

At rest (no wave waiting, no identifier out, nothing presented) each run
also reads back ``LINES_DELIVERED``, ``REQUESTS_SENT``, ``LINES_SCANNED``,
``PROTOCOL_ERRORS`` and ``REDIRECTS_DROPPED``, which must equal the
model's counts, and every ORT register, which must read zero.

Readings of the specification
-----------------------------

The specification is silent or open on the points below. The bench takes
the reading given, and a failure on one of them is reported as a question
on the specification before it is reported against the RTL.

* After a demand joins a prefetch entry, the line may be scanned with the
  prefetch's depth, entry slot and origin wave or with the demand's. Both
  are accepted.
* Of two candidates of one line in one tag bank, the second waits one
  cycle behind the first. That wait is not a loss, so the case expects no
  ``CANDIDATES_DROPPED``.
* Whether the return stacks move while ``PREFETCH_EN`` is 0 is not stated.
  A call or return scanned then makes that wave's stack unpredictable for
  the model, which from then on accepts any pushed return address for it.
* A second write to ``INVALIDATE`` while one is pending keeps
  ``INVALIDATE_PENDING`` set through both walks, so ``INVALIDATE_DONE``
  comes no earlier than 256 cycles after the first write.
* ``INVALIDATE_DONE`` after reset is not stated and is not checked.
* Fills leave the fill input in the order in which they were taken. The
  identifier order check depends on this.
* Whether candidates met while ``ENABLE`` is 0 count in
  ``PREFETCH_DROPPED`` is not stated and is not checked.
* "Reads stop once it is full" does not say whether a demand lookup that
  misses also stops while the line output queue is full. The RTL stops it.
  The cases that block reads therefore send their misses before the queue
  fills, which works under either reading.

Runs
----

The cases are grouped into twelve runs, each selected by ``+test``. Every
run starts with a reset and ends at rest with the counters read back.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Plusargs
     - Cases
   * - ``+test=workload``
     - DR-02, the sustained workload. Four bursts, each of twelve demand
       misses in bank 0 held at the cache while a stream of hits in banks
       1 to 3 runs at one redirect a cycle. Released, each miss leads a
       chain of three prefetches in bank 0 (``LOOKAHEAD`` 3), and branch
       lines put their fall-through candidate in tag bank 1, where the hits
       are read. ``line_ready`` is held high. A quiet latency probe
       follows. Prints the three ``FIGURE`` lines and gives the activity
       for power.
   * - ``+test=reset``
     - Six resets in random traffic (four at the minimum of four edges),
       each followed in the first cycle after reset by a redirect to a
       line that was resident before it, a stray fill, both readies high
       and a register read held through the reset. DR-08. Also a reset
       during the walk, a reset between the start and the acknowledge of
       a register write, and a long reset.
   * - ``+test=merge``
     - DR-01, a second wave redirected to a line from 11 cycles before to
       8 cycles after the first wave's fill. A demand before and after the
       start of a fill that waits in the fill input behind a held slot. A
       redirect between wake-up and read while a fill to the same slot
       waits. DR-04, a second fill to a slot with unread woken waves, back
       to back, with reads free and with reads blocked.
   * - ``+test=redirect``
     - DR-06, a redirect while the wave's line is presented and
       ``line_ready`` is low. Two redirects of one wave while its stale
       line is presented, apart and back to back. A redirect in the cycle
       of the line transfer. A waiting wave leaving the waiter list. A wave
       redirected every cycle. A full line output queue (exactly three
       lines read), ``line_ready`` held low for 300 cycles, and random
       ``line_ready``.
   * - ``+test=ort``
     - Twenty demands for sixteen entries (retries counted). The prefetch
       share at 15 (acting as 12) and at 4, with exact drop counts, and
       four demands beside twelve held prefetches. Two and three
       candidates that allocate while a demand joins a prefetch entry, with
       the redirect moved over seven cycles around the fills. DR-07, fills
       to a free identifier, to the queued head, to a queued entry behind
       it and to a freed identifier, with the ORT registers of a queued
       entry.
   * - ``+test=scan``
     - Each class as the first transfer, with transfers below the entry
       slot ignored. Entry slots of taken and fall-through candidates.
       ``LOOKAHEAD`` 0 to 3 and ``PREFETCH_EN`` 0. Two candidates in one tag
       bank, and a fall-through that waits behind its taken target in tag
       bank 2 and then pops its own wave's stack. Latency exactly 6
       without contention, 6 or 7 with the demand read in the candidate's
       bank. Stack overflow and underflow, stacks
       per wave, stacks moved by lines beyond ``LOOKAHEAD``, and DR-05 (a
       call at the return point of another call).
   * - ``+test=regs``
     - Accesses during the walk after reset, every register, unmapped
       addresses, writes to read-only registers, ``reg_addr[1:0]``,
       back-to-back transfers, every wave's registers, DR-09, and
       ``ENABLE`` at 0.
   * - ``+test=invalidate``
     - DR-10, an invalidate with four entries outstanding (no allocation
       until done, candidates of the drained fills dropped and counted,
       every line requested again after). An invalidate while a woken wave
       holds its slot, two writes in a row, a write of zero and invalidates
       in traffic.
   * - ``+test=stall``
     - ``line_ready``, ``req_ready`` and the fills each held for 500
       cycles in traffic, ``fill_ready`` pushed back by held slots, all
       ports held at once, and the register port kept busy.
   * - ``+test=random +seed=1``
     - Random traffic over a region of 1,536 lines with random
       back-pressure on every port, random register reads, ``CTRL``
       changes at rest, invalidates and stray fills.
   * - ``+test=random +seed=2``
     - The same with another seed.
   * - ``+test=protocol``
     - The counterexamples of the protocol models (Protocol models,
       Counterexamples), with their lines and timings and one reset for
       each sweep point: the DR-01 merge window, back-to-back fills to one
       slot, a merge while a fill waits, a woken wave redirected, a
       redirect during a lookup, a candidate and a demand for one line, two
       redirects with a stale line presented, stray and duplicate fills,
       and an invalidate with a request outstanding or with a woken wave
       unable to read.

The workload's demand misses are placed before each window and held at
the cache, because a demand lookup takes the read slot of a cycle. With
misses inside the window, one redirect a cycle could not deliver one line
a cycle. Their lines lie in bank 0, so the waves read them after the
window. Inside a window every fill is a prefetch into bank 0 and every
read a hit in banks 1 to 3. The scan and delivery figures are the fills and
the line transfers counted over the four 48-cycle windows, divided by 192.
The latency figure is the largest fill-to-request time of any chain
candidate and of the quiet probe.

``make sim`` runs every run under Verilator and in four states,
``make sim-random`` runs the reset run from three random two-state start
states of the block, and ``make sim-bug`` runs the bench on a copy of the
RTL broken by ``tests/cases/bench_bug_line_cancel.patch`` and passes only
if the bench fails.

DR-09 cannot be exercised as written at 32 waves, since every 5-bit wave
number is then present. The case checks that waves 24 to 31 work as any
other wave and that ``REDIRECTS_DROPPED`` stays zero. Its branch for a
wave at or above ``NUM_WAVES`` only runs in a build below 32.

Results
-------

The latest results are those of the whole sign-off run R2, on the RTL
frozen at commit b4cb1b7 and the bench of commit 40b010d. All twelve runs
passed under Verilator (15 of 15 items), on the synthesized and the final
netlist from three random starts and from all ones (gate-level
simulation, 24 of 24 items), and ``make sim`` passes them in four states
with the same cycle counts.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Lines scanned per cycle (workload)
     - 1.0
   * - Lines delivered per cycle (workload)
     - 1.0
   * - Fill to request (workload)
     - 6 cycles
   * - RTL lines covered
     - 99.7%
   * - RTL branches covered
     - 97.9%
   * - Mutants caught, all modules
     - 29 of 30 (96.7%)
   * - Mutants caught, control logic
     - 19 of 20 (95.0%)

The two runs that failed on an earlier commit, ``invalidate`` and
``protocol``, failed on one fault: an invalidate written while a woken
wave could not read its line finished without waiting for that read. The
walk now waits for every woken wave (commit b4cb1b7), and both runs pass.

Mutants
-------

The sign-off mutant check draws 30 mutants over all modules and 20 more in
control logic, after replacing those that a proof shows to change no
output and those set aside at the RAMs. Its bars are 26 and 14 caught. The
first check of this bench (``--only lock,design,bench,coverage,mutants``,
all twelve runs passing) caught 26 and 19 and left five survivors. Three
of them are now caught by new cases. The other two change nothing at the
ports for any stimulus that the specification allows, and they stay
listed as survivors.

.. list-table::
   :header-rows: 1
   :widths: 8 40 8 44

   * - Mutant
     - Change
     - Run
     - Case
   * - 18
     - ``rtl/ipf_resolver.v:560``, bit 4 of ``prefetch_total + 1`` stuck
       at 1. In a cycle in which a demand joins a prefetch entry, the
       second candidate in the allocation order never fits the share.
     - ort
     - Two candidates beside a join. The fall-through is dropped and
       counted in ``PREFETCH_DROPPED`` with two of twelve prefetch entries
       in use.
   * - 21
     - ``rtl/ipf_resolver.v:288``, ``source_wins[6]`` stuck at 0 in the
       wave pick. A held fall-through that wins tag bank 2 allocates with
       origin wave 0.
     - scan
     - A waiting fall-through pops its own wave's stack. With the mutant
       the return in the fall-through line pops wave 0's empty stack, and
       the return point of wave 29's call is never requested.
   * - 28
     - ``rtl/ipf_resolver.v:595``, ``share_fits_joined[2]`` stuck at 0 in
       lane 0. In a join cycle the third candidate in the order never fits
       when it is in tag bank 0.
     - ort
     - Three candidates beside a join. The bank-0 fall-through is dropped.
   * - 26
     - ``rtl/ipf_return_stack.v:115``, wave 15's stack pointer resets to 4
       instead of 0.
     - 
     - Equivalent at the ports.
   * - 98
     - ``rtl/ipf_scanner.v:96``, the reset of ``stage_valid`` is lost.
     - 
     - Equivalent for every reset that the specification allows.

The join cases keep one line outstanding as a prefetch entry, release one
or two held prefetch lines whose branches give two or three candidates in
one allocation cycle, and redirect a wave to the outstanding line. The
share is far from full, so the cases need no reading of whether a joined
entry still counts as a prefetch in its own cycle. Neither the
join nor the allocation is visible at the ports, so the redirect is moved
from three cycles before to three cycles after the release. A print in a
scratch copy of the resolver placed the join in the allocation cycle at
offset 0, and also at 1 with three candidates. A change to the lookup
pipeline can move that cycle out of the window, and the cases would then
pass without reaching these mutants, so the window must be checked again
after such a change.

Mutant 26 is equivalent. The pointer only selects a row among wave 15's
own eight rows of the stack macro and feeds its own next value, and every
access uses it the same way, so the whole stack moves four rows round the
wave's rows. A row is read only when the depth is above one, that is,
after a spill since reset wrote it at the same moved row. No register
shows the pointer. The check's proof cuts the macro out and leaves its
read data free, which is why it could not close.

Mutant 98 is equivalent under the reset rule. ``stage_valid`` feeds only
``line_scanned``, the increment of ``LINES_SCANNED``, which keeps its own
reset. The candidate and stack bits of the same stage keep theirs, so a
line in the scanner at reset gives no candidate or stack operation with
or without the mutant. During reset ``stage_valid`` follows the fill
input's write valid, which the same reset clears at its first edge, so
``stage_valid`` is 0 from the second reset edge on. The internal reset
lasts as many cycles as ``rst_n`` is sampled low, which must be at least
four. Only a reset of a single edge, which the specification does not
allow, would let the stale bit reach ``LINES_SCANNED``, and the bench
does not drive one.

Each mutant was also written into a scratch copy of the RTL, and the copy
was run with the runs named below.

.. list-table::
   :header-rows: 1
   :widths: 10 16 18 56

   * - Mutant
     - Run
     - Without
     - With the mutant
   * - 18
     - ort
     - pass
     - fail in both simulators, cycle 1913: the fall-through of "two
       candidates beside a join, redirect at 0" requested 0 times
   * - 21
     - scan
     - pass
     - fail in both simulators, cycle 948: the return point requested
       0 times
   * - 28
     - ort
     - pass
     - fail in both simulators, cycle 2916: the bank-0 fall-through of
       "three candidates beside a join, redirect at 0" requested 0 times,
       and again at offset 1
   * - 26
     - all twelve
     - pass
     - pass in four states, and in Verilator in the sign-off check
   * - 98
     - all twelve
     - pass
     - pass in four states, and in Verilator in the sign-off check

With the new cases ``make sim`` passes every run in both simulators with
the same cycle counts. The ort run now takes 3,772 cycles and the scan run
3,178, and the twelve Verilator runs took 1.46 s. The sign-off check
``--only bench,mutants`` then caught 29 of 30 over all modules and 19 of
20 in control logic, with 26 and 98 as the survivors, and its bench check
passed with the runs taking 1.09 s. The coverage check was not run again.

Late change (version 1.0)
-------------------------

Version 1.0 is verified with the same bench, patched by ``eco/tb.patch``
and run on the patched copy that ``make eco-src`` builds. The patch adds
three things.

* The reference model keeps a failing flag with every stack entry. A pop
  of a failing entry gives no candidate and counts one parity failure,
  and ``STACK_PARITY_ERRORS`` is checked on every read with the bounds of
  ``LINES_SCANNED`` and exactly at rest. Where a stack is not followed
  (see Readings of the specification) the count is bounded only.
* The stack macro's model flips bits of a stored word when the bench asks
  through its package ``ipf_fault_pkg``. The sign-off bench rules forbid
  reaching inside ``dut``, so the flip goes through the model, which the
  rules let read a package of the bench. The cases flip word
  ``{wave, level}`` of the plan's stack layout, which holds a wave's
  entries in push order until its first pop, and use waves that no
  earlier case moved.
* Twelve parity cases at the end of ``+test=scan`` (``+test=parity``
  runs them alone). The sign-off bench takes twelve runs at most and the
  frozen bench has twelve, so the cases join the run that covers the
  stacks. The design review's P rows name the case for each rule.

.. list-table:: Results on the patched copy
   :header-rows: 1
   :widths: 40 60

   * - Run
     - Result
   * - ``signoff run signoff/ipf_eco.toml --only lock,design,bench -j 4
       --out build/eco/signoff_lbd``
     - lock and design pass, bench 15 of 15, Verilator runs 1.4 s in
       all. Workload figures 1.0 line scanned and 1.0 delivered a cycle,
       latency 6, the same three figures that the frozen sources print
       in a four-state run of ``+test=workload``.
   * - ``signoff run signoff/ipf_eco.toml --only mutants,coverage -j 4
       --out build/eco/signoff_mc``
     - Lines 99.7% (626 of 628), branches 98.0% (249 of 254). Mutants
       caught 30 of 30 over all modules (one proved equivalent, two set
       aside at the RAMs) and 19 of 20 in control logic, with 98 as the
       survivor.
   * - As above with the check of design review row P-16, ``--out
       build/eco/signoff_lbd2``
     - lock and design pass, bench 15 of 15 in 141 s, the same workload
       figures.
   * - As above, ``--out build/eco/signoff_mc2``
     - Lines 99.7% (631 of 633), branches 98.1% (253 of 258). Mutants
       caught 29 of 30 over all modules, with 25 as the survivor, and 19
       of 20 in control logic, with 99 (the frozen block's 98) as the
       survivor.
   * - ``--only lock,design,bench,mutants,coverage -j 4 --out
       build/eco/signoff_all4``, with the carry case below
     - lock and design pass, bench 15 of 15, the same workload figures,
       scan run at 15,444 cycles. Lines and branches as in
       ``signoff_mc2``. Mutants caught 30 of 30 over all modules and 19
       of 20 in control logic, with 99 as the survivor.
   * - As above after design review row P-17, ``--out
       build/eco/signoff_lbd3``
     - lock and design pass, bench 15 of 15 in 147 s, the same workload
       figures.
   * - As above, ``--out build/eco/signoff_mc3``
     - Lines 99.7% (649 of 651), branches 98.1% (258 of 263). Mutants
       caught 30 of 30 over all modules (one proved equivalent, two set
       aside at the RAMs) and 19 of 20 in control logic, with 100 (the
       frozen block's 98) as the survivor.
   * - ``make eco-sim-4state``
     - All twelve runs pass in four states, with the scan run at 7,227
       cycles as in Verilator. Not run again after P-16 or P-17.

Survivor 98 is the frozen block's mutant 98 (the lost reset of
``stage_valid``, now at line 99 of the patched scanner), and the argument
above that it is equivalent under the reset rule holds unchanged, since
the patch does not touch ``stage_valid`` or ``line_scanned``. Mutant 26
(wave 15's stack pointer reset to 4) is now caught by the scan run, but
only because the parity cases flip words at the plan's layout. At the
ports it is still equivalent, as argued above.

No mutant of this draw falls in the parity logic, so eight were written
by hand into scratch copies of the patched RTL and run in four states
with ``+test=scan`` and ``+test=regs``. Each failed at least one run.

.. list-table::
   :header-rows: 1
   :widths: 44 56

   * - Change
     - First failure
   * - Refill-cycle check takes the stored parity bit, not the macro's
     - scan, back-to-back stack operations (a good entry suppressed)
   * - Spill writes fresh parity
     - scan, flipped entry written back twice (flipped line requested)
   * - Refill takes fresh parity
     - scan, flipped address bit (flipped line requested)
   * - Return candidate ignores the parity
     - scan, flipped address bit
   * - Failing pop counted without the non-empty gate
     - scan, flipped parity bit, pop of the empty stack (count 3 for 2)
   * - Slot 7's return parity from the line, not the next line
     - scan, waiting fall-through pops its own wave's stack
   * - Counter without reset
     - regs and scan, ``reg_rdata`` unknown
   * - Counter cleared by a write
     - scan, parity counter after writes

The check on the non-empty gate was added after the fifth change first
passed every run. These eight changes were made on the check as it stood
before design review row P-16.

Since P-16 a pushed entry's parity is checked only after a spill and a
refill, so the next line's parity behind a call in slot 7 was no longer
reached. Survivor 25 of ``signoff_mc2`` inverts line-address bit 25
where that parity measures the run of trailing ones. The case ``parity:
next line's parity across every carry`` was added at the end of the
parity cases: call lines end in runs of 0 to 42 ones, and each return
entry is spilled by a second call and read back before its pop. Its
first form put the call targets beyond a call's reach and failed in
``build/eco/signoff_all3``. Seven more changes to the new logic were then
run in four states with ``+test=scan``, and each failed.

.. list-table::
   :header-rows: 1
   :widths: 44 56

   * - Change
     - First failure
   * - A push keeps the refill's check as its flag
     - scan, ``reg_ack`` unknown at cycle 931
   * - The refill-cycle pop takes the stored flag
     - scan, request for a line that no wave asks for
   * - A refill sets no flag
     - scan, request for a line that no wave asks for
   * - Next-line parity flip inverted
     - scan, pop 1 of the stack cases
   * - Next-line parity without the flip
     - scan, pop 1 of the stack cases
   * - All-ones line address not taken as a wrap
     - scan, carry 42 (return to line 0 suppressed)
   * - Odd run length not counted at the first pair
     - scan, carry 1
   * - Line-address bit 25 inverted in the run
     - scan, carry 25

Since P-17 a pop in the cycle after its entry's refill takes the check
from the registered first XOR level before the wave's flag holds it. No
case pops a flipped entry in that cycle, and no hand-made mutants of the
P-17 logic have been run.

Not checked on the late change:

* Flips in the top-entry flip-flops. The bench can only flip macro words,
  so the flip-flop parity bits are reached only through entries that came
  from the macro. Since design review row P-16 the design sees such a
  flip only after a spill and refill, as the specification now says.
* The wrap of ``STACK_PARITY_ERRORS``, a read in the cycle of an
  increment, and a redirect in the cycles next to a failing pop.
* Gate-level simulation, equivalence and the other netlist and layout
  checks of the ``ipf_eco`` level, which wait for the physical ECO.

Metal level (RETURN_PREDICT_OFF)
--------------------------------

The metal level ``ipf_compact_metal`` is verified with the ECO bench,
patched further by ``eco/metal_tb.patch`` and run on the copy that
``make metal-src`` builds in ``build/metal/src``. The patch makes three
changes.

* The reference model holds ``CTRL`` with bit 8. A return that pops a
  passing entry while the bit is 1 gives no candidate, and the pop, the
  failing flags and the parity count are as in version 1.0. The model
  takes the bit as it stands in the cycle after the fill, which is the
  line's write cycle when the fill does not wait, so a ``CTRL`` write
  whose acknowledge is in the fill's cycle or the next already counts.
  A fill that waits can be written after a later write, so a prediction
  held back is allowed again when the bit is cleared within 16 cycles of
  its fill. Around a change of the bit the model is therefore a bound,
  and the directed cases check exactly.
* The released case ``CTRL after writing ones`` of ``+test=regs`` now
  expects ``0x1FF``, since bit 8 exists. Every other released case is
  unchanged.
* New cases, in two runs. The sign-off bench takes twelve runs at most,
  so they also run at the end of ``+test=regs`` and ``+test=scan``, after
  the released cases. Both start from reset.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - What it checks
   * - ``RETURN_PREDICT_OFF: reset value and read-back``
       (``+test=return_off_regs``)
     - ``CTRL`` reads ``0x0CB`` after reset. Bit 8 reads back beside the
       other fields. Writes that carry bit 8 as read change the other
       fields and keep it, at 1 and at 0, also through byte address 2.
       Writes of the opposite bit 8 to every other register (read-only,
       ``INVALIDATE`` with bit 0 clear, counters, wave, ORT, unmapped)
       leave it alone.
   * - ``RETURN_PREDICT_OFF: cleared by reset``
     - Bit 8 set, then reset: ``CTRL`` reads ``0x0CB``.
   * - ``RETURN_PREDICT_OFF: pop without a candidate``
       (``+test=return_off``)
     - Three calls, then a return with the bit at 1: only the return's
       own line is requested, and the drop counters do not move. With
       the bit cleared, the next return predicts the entry below.
   * - ``RETURN_PREDICT_OFF: parity failure counted``
     - A flipped entry popped with the bit at 1, checked from the wave's
       flag: ``STACK_PARITY_ERRORS`` counts 1 and nothing is requested.
   * - ``RETURN_PREDICT_OFF: parity failure popped 1 (2) cycles after its
       refill``
     - The same on the macro-output paths of the check, with returns
       filled one and two cycles apart. The count goes to 2 and 3.
   * - ``RETURN_PREDICT_OFF: first line that follows a write``
     - A write to 1 and a write to 0 around the fill of one return, with
       the write started one cycle before to two cycles after the fill's
       release. The bench computes the bit at the line's write cycle from
       the logged fill and acknowledge and expects the requests exactly,
       and fails unless writes acknowledged in the cycle after the fill
       and two cycles after it were both reached.
   * - ``RETURN_PREDICT_OFF: set and cleared while returns stream``
     - Returns of eight waves filled in eight consecutive cycles while
       four writes set, clear, set and clear the bit. Four of the eight
       give no prediction. A second return of each wave then predicts
       the entry below, so every pop went ahead.

The timing run gave, in both directions of the bit, acknowledges in the
fill's cycle and the next cycle followed by the line, and acknowledges
two and three cycles after the fill not followed. That is the rule of the
interface specification (Return prediction off). The stream gave
acknowledges 2, 5, 8 and 11 cycles after the first fill, and the returns
of the second to fourth and of the eighth line gave no prediction.

.. list-table:: Results on the metal level's copy
   :header-rows: 1
   :widths: 40 60

   * - Run
     - Result
   * - ``make metal-src metal-sim-4state metal-sim-bug THREADS=4``
     - 15 runs pass in four states: the two new runs (``return_off``
       3,702 cycles, ``return_off_regs`` 871), the twelve released runs
       and ``parity``. Scan now runs 19,309 cycles and regs 3,311. All
       eight broken copies below are caught.
   * - The twelve released runs and ``parity`` in four states on a
       scratch copy of the ECO version, compared with the metal copy's
       runs above
     - Every case line with its cycle number and every figure is the
       same, up to the first new case in scan and regs. The other eleven
       runs end with the same cycle, line, request and scan counts.
       Workload figures 1.0 line scanned and 1.0 delivered a cycle,
       latency 6.
   * - ``make metal-synth THREADS=4``
     - 40,727 cells, 9,241 registers, one more than the ECO netlist of the
       working build, the 960 MHz estimate met with 2 ps to spare.
   * - ``signoff run signoff/ipf_compact_metal.toml --only
       lock,design,bench,mutants,coverage -j 4 --out
       build/metal/signoff_early``
     - ``SIGNOFF PARTIAL`` with the five groups passed. Lock 2 of 2,
       design 14 of 14, bench 15 of 15 with the same workload figures.
       Lines 99.7% (651 of 653), branches 98.1% (258 of 263). Mutants
       caught 30 of 30 over all modules (one proved equivalent, two set
       aside at the RAMs) and 19 of 20 in control logic, with 100 as the
       survivor.

Survivor 100 is again the lost reset of ``stage_valid`` (line 128 of the
metal scanner), the frozen block's 98, and the argument above holds. No
mutant of this draw falls in the new logic, so eight changes were written
by hand as ``tests/cases/metal_bug_*.patch``. ``make metal-sim-bug`` runs
``return_off_regs`` and then ``return_off`` in four states on each, and
fails unless every one ends a run in ``BENCH FAIL``. With
``METAL_BUG_RUNS=workload`` the target failed on all eight.

.. list-table::
   :header-rows: 1
   :widths: 44 56

   * - Change
     - First failure
   * - Bit 8 without reset
     - return_off_regs, ``reg_rdata`` unknown at the first ``CTRL`` read
   * - No read-back of bit 8
     - return_off_regs, ``CTRL`` read ``0x0CB`` for ``0x1CB``
   * - Candidate kept with the bit at 1
     - return_off, request for the popped line
   * - Pop stopped with the bit at 1
     - return_off, the next return predicts the unpopped entry
   * - Parity count stopped with the bit at 1
     - return_off, ``STACK_PARITY_ERRORS`` 0 for 1
   * - Bit written by a write to any register
     - return_off_regs, ``CTRL`` read ``0x0CB`` for ``0x1CB``
   * - Bit written by a read of ``CTRL``
     - return_off_regs, ``CTRL`` read ``0x0CB`` for ``0x1CB``
   * - Bit written in the start cycle, a cycle early
     - return_off, write acknowledged two cycles after the fill, the
       return's prediction missing

Not checked on the metal level:

* A change of the bit while a fill waits in the fill input. The model
  only bounds it, and no case makes a fill wait then.
* A requester that changes ``reg_wdata`` between the start and the
  acknowledge. Bit 8 is taken from the port in the write cycle and the
  other fields in the start cycle, and the interface forbids the change.
* Formal equivalence of the metal RTL with the bit at 0 against the ECO
  RTL. The released runs above are the evidence.
* Gate-level simulation, equivalence and every netlist and layout check
  of ``ipf_compact_metal``, which wait for the change's layout.

Not checked
-----------

* The scan ports. ``scan_en`` and ``scan_in`` are held low and
  ``scan_out`` is not compared.
* The exact cycle of reads, arbitration order and fairness. Only
  liveness is checked, through the drains and the watchdog.
* ``DEMAND_RETRIES`` beyond growth, and ``DEMAND_MERGES``,
  ``PREFETCH_DROPPED`` and ``CANDIDATES_DROPPED`` beyond growth and an
  upper bound, except in the directed cases that give exact counts.
* That every candidate is requested, in random traffic. The directed
  scanner, stack and share cases check it exactly.
* ``fill_ready`` except at rest and when held slots must push back.
* The cycle of the first register transfer after reset. The
  specification gives cycle *u* + 2 (Reset); the model accepts a first
  transfer two or three cycles after ``rst_n`` is sampled high and notes
  which it saw. The Verilator run ``reset`` at commit 8ea2f4c notes two.
* A redirect of a wave at or above ``NUM_WAVES`` (see above).
* Netlists. The sign-off command runs the bench on them.
