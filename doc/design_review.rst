Moonstone-IPF design review
===========================

The architecture plan was reviewed before any design work by reviewers
who had no part in it, each working concrete cases through the plan. A
second review of the plan added three cases, and the protocol models
found three more rules that the plan lacked. Every finding below changed
the specification. The last column names the test or run that covers it,
or says that it is still open.

Bench runs are named by their plusargs (``+test=NAME``), and the protocol
model variants by their ``FAULT`` number in the protocol model notes.

Findings of the first review
----------------------------

.. list-table::
   :header-rows: 1
   :widths: 7 33 9 28 23

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-01
     - Wave A allocates an entry for line X. Wave B misses on X while X's
       fill is under way, finds the entry still valid and merges after
       the waiter list was read, so B is never woken.
     - serious
     - An entry is filling from the cycle its write is issued, and a
       demand that meets a filling entry returns its wave to fetch, where
       the re-read hits.
     - ``+test=merge`` (second wave swept from 11 cycles before to 8 after
       the fill), ``+test=protocol`` case
       ``model_dr01_merge_during_fill``, resolver model fault 1.
   * - DR-02
     - With the fill in bank 0 and candidates in tag banks 1 and 2, a
       waiting wave whose line is in bank 1 is never read, so delivery can
       stay at zero while the stated conditions hold.
     - serious
     - The delivery read has priority at the tag read port. A candidate
       that loses waits one cycle in a holding register and is dropped and
       counted if it loses again. The arbiter avoids only the fill's bank.
     - ``+test=workload`` (candidates collide with the delivery read,
       1.0 line scanned and 1.0 delivered per cycle, latency 6).
   * - DR-03
     - A two-entry line output with its occupancy known only from
       registers gives two lines in three cycles.
     - moderate
     - Three entries.
     - ``+test=workload`` (one line a cycle with ``line_ready`` high),
       ``+test=redirect`` and ``+test=stall`` (no line lost or repeated
       under back-pressure).
   * - DR-04
     - A later fill to a slot whose woken waves have not read yet has
       nowhere to wait and overwrites the held fill.
     - moderate
     - A two-entry fill input with ``fill_ready`` from the second entry
       being free, the ORT entry read by ID in cycle 0, and a fill to a
       held slot waits.
     - ``+test=merge`` (back to back, reads free and blocked),
       ``+test=protocol`` case ``model_dr04_back_to_back_fills``,
       resolver model fault 2.
   * - DR-05
     - A call's fall-through line is scanned before the callee's return
       line, so a call in it pushes before the return pops.
     - moderate
     - A call gives no fall-through candidate. The stack is a hint that
       follows scanned lines, so a wrong prediction costs a prefetch,
       never a wrong line.
     - ``+test=scan`` (a call at the return point of another call).
   * - DR-06
     - Holding a wave's redirect behind its presented line stops the
       redirect port for every wave, and the two ports can wait on each
       other.
     - serious
     - A redirect applies at once. A presented line stays until taken and
       carries the wave's old epoch, so the instruction buffer drops it.
     - ``+test=redirect`` (redirect while the wave's line is presented
       with ``line_ready`` low). The circular wait itself is not reachable
       in the models, whose ``redir_ready`` is always high.
   * - DR-07
     - A fill with the ID of an entry that is allocated but not yet sent
       is installed under the wrong tag.
     - moderate
     - A sent bit per entry, set at the request handshake. A fill to a
       free or unsent entry is dropped and counted. IDs are reused least
       recently freed first.
     - ``+test=ort`` (fills to a free, a queued and a freed ID),
       ``+test=protocol`` case ``model_stray_and_duplicate_fills``,
       message model fault 1.
   * - DR-08
     - The readies are registers cleared by the internal reset, so they
       stay high for two cycles after ``rst_n`` falls and a transfer taken
       then is lost.
     - moderate
     - Every ready, valid and ``reg_ack`` is low from the first reset
       stage on, and the reset reaches gated registers through the gates'
       enables.
     - ``+test=reset`` (resets in traffic, at the minimum length, an
       access on every port in the first cycle after reset),
       ``make sim-random`` (random start), ``make reset-x`` (four-state
       netlist).
   * - DR-09
     - At 24 waves a redirect for wave 27 reads unknown state in RTL and
       another wave's state in the netlist.
     - moderate
     - Such a redirect is taken, dropped and counted. Absent waves'
       registers read zero, and the round robin wraps at ``NUM_WAVES``.
     - ``+test=regs`` checks waves 24 to 31 at ``NUM_WAVES`` = 32, where
       no wave is absent. The drop path is not exercised by the built
       configuration, so this row stays open for a build below 32.
   * - DR-10
     - An entry outstanding at an invalidate installs its line after the
       walker has cleared its set.
     - moderate
     - The invalidate stops allocation, waits for the ORT to drain, walks
       the tags and then sets the done bit.
     - ``+test=invalidate``, ``+test=protocol`` case
       ``model_invalidate_with_outstanding``, message model fault 3.
   * - DR-11
     - Cycle 1 chained the ORT read, the arbiter and the far bank's
       address, about 955 ps against 940 ps available.
     - moderate
     - The fill's bank and set are read from the ORT by ``fill_id`` in
       cycle 0 and registered at the inner corner, and the arbiter no
       longer excludes candidate banks.
     - Placed timing at SS, run P5: the ``fill_id`` path to the fill
       input has +92.3 ps.
   * - DR-12
     - The bank field left 14 um to the notch wall, against the 15 um
       macro rule.
     - moderate
     - A bounding box of 322 um or more in width, the field flush with the
       west and top edges, and a 15 um channel at the notch wall.
     - ``make check-floorplan`` (macro spacing and orientation), run P5.
   * - Note 1
     - Demands find a free entry only while fewer than five demands are
       outstanding, not always as the plan said.
     - minor
     - Demands retry until an entry is free. The wording was corrected.
     - ``+test=ort`` (twenty demands for sixteen entries).
   * - Note 2
     - The line port leaves 10 to 40 ps after a 250 to 300 ps clock tree
       at the slow corner.
     - moderate
     - The line output registers are placed at the south pins, held to a
       10 um band along the edge.
     - Run P5 (median 28 um from the pins). Routed timing is still open.
   * - Note 3
     - The IR budget could not be recomputed, since the plan gave no strap
       widths.
     - minor
     - The grid is designed and its drop measured in the first full pass.
     - Open until the static IR run.

Cases of the second review
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 7 33 9 28 23

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - SR-1
     - Two redirects of a wave while its stale line is presented toggle
       the one-bit epoch back, so the stale line is taken for the second
       redirect's stream.
     - serious
     - A redirect sets the epoch to the complement of the presented
       line's epoch when a line of that wave is presented, and toggles it
       otherwise. The instruction buffer keeps the same rule. Every
       redirect discards the wave's lines not yet presented.
     - ``+test=redirect`` (two redirects apart and back to back),
       ``+test=protocol`` case ``model_epoch_two_redirects``, message
       model fault 2.
   * - SR-2
     - The waiter list captured at the fill handshake misses a demand
       that merges while the fill waits in the input buffer.
     - serious
     - The waiter list is read in the wake cycle, one cycle after the
       write issue, and the merge stage returns a demand that meets a
       filling entry to fetch.
     - ``+test=merge`` (demand before and after the fill starts while it
       waits), ``+test=protocol`` case ``model_merge_while_fill_waits``,
       resolver model fault 3.
   * - SR-3
     - A redirect between wake-up and read leaves the wave's hold on the
       slot, so a later fill to that slot waits forever. A demand lookup
       in flight can merge after the waiter lists were cleared.
     - serious
     - A redirect releases the wave's hold and cancels its demand lookup
       at every stage.
     - ``+test=merge`` (redirect between wake-up and read),
       ``+test=protocol`` cases ``model_redirect_woken_wave`` and
       ``model_redirect_during_lookup``, resolver model faults 4 and 5.

Rules found by the protocol models
----------------------------------

.. list-table::
   :header-rows: 1
   :widths: 7 33 9 28 23

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - M-2
     - A second fill with the same ID installs its line into an entry
       that was already released.
     - moderate
     - The sent bit is cleared at the fill handshake, so the second fill
       is dropped and counted.
     - ``+test=protocol`` case ``model_stray_and_duplicate_fills``.
   * - M-11
     - A fill written in the cycle after a write to the same slot
       overwrites the line before the waves woken by the first write hold
       the slot.
     - serious
     - No fill is written in the cycle after a write to the same slot
       when the first one woke waves.
     - ``+test=protocol`` case ``model_same_line_back_to_back``, resolver
       model fault 7.
   * - M-13
     - An invalidate walk that starts while a woken wave has not read its
       line clears the line under it.
     - moderate
     - The walk waits for an empty ORT, an empty fill input and no unread
       woken wave.
     - ``+test=invalidate`` and ``+test=protocol`` (invalidate with a
       woken wave unable to read), message model fault 4.

Findings on the late change
---------------------------

The late change (stack parity, version 1.0 in the interface
specification) had the same kind of review, with cases worked from the
requirements and the change alone. Every row below either changed the
specification and the patches or states why the case is not a fault.
The parity cases run at the end of ``+test=scan`` on the patched copy
and are named ``parity: ...`` in its log. Stack levels count from the
oldest entry.

.. list-table::
   :header-rows: 1
   :widths: 7 33 9 28 23

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P-1
     - Three pushes, a flip in level 1, a pop that refills the flipped
       entry into the top, then a push that spills it back. With parity
       made again at the spill, the stored word is consistent and its
       later pop predicts the flipped address unseen.
     - serious
     - Parity is made once, at the push, and travels with the entry. Each
       wave has a parity flip-flop beside its top entry, a spill writes
       the stored bit to macro bit 48, and a refill reads it back.
     - ``parity: flipped entry written back twice`` (three-bit flip,
       spilled and refilled twice, then suppressed) and ``parity: flipped
       entry spilled in its refill cycle``.
   * - P-2
     - The flipped entry of P-1 is read from the macro three times and
       popped once. Counting reads gives 3 for one fault, and an entry
       read into the top but never popped is counted.
     - moderate
     - The counter counts failing pops, one a return. An entry that is
       never popped is never checked.
     - ``parity: flipped entry written back twice`` (count rises by 1),
       ``parity: flipped entries never popped`` (no count).
   * - P-3
     - Depth, candidates and lookahead after a suppressed return are
       open. A depth left as it was puts every later return of the wave
       one entry off.
     - serious
     - A failing pop is a normal pop without a candidate. The depth falls
       by one and the entry below becomes the top. The wave does not
       hang, because the sequencer asks for every line with a redirect
       and no line of the wave waits for a candidate, as for a return on
       an empty stack.
     - ``parity: flipped address bit`` (the oldest entry still pairs with
       its call after the failing pop, and the empty stack gives
       nothing).
   * - P-4
     - The parity bit's place and the spare bits are open. Spare bits
       that are covered but never written give random suppressions, or X
       in four states.
     - moderate
     - Bit 48 holds the XOR of address bits ``[47:3]``. Bits ``[63:49]``
       and ``[2:0]`` are written zero and never checked, since no
       prediction reads them. The specification states that an all-zero
       word is a valid entry.
     - ``parity: flipped parity bit``, ``parity: even flip and spare
       bits`` (bits 63 and ``[2:0]`` flipped, no count), and every run
       of the patched copy in four states (``make eco-sim-4state``).
   * - P-5
     - A return on an empty stack, or on a stack emptied by overflow,
       checks a macro word that holds no live entry.
     - serious
     - Not a fault. The macro is read only by a pop at depth 2 or more,
       as in the frozen block, and the check is gated by a non-empty
       stack. The parity flip-flop has no reset, but it is read only
       after a push has written it.
     - ``parity: flipped entry dropped by overflow`` (eight pushes, a
       dropping push and nine pops, no count), ``parity: flipped parity
       bit`` (pop of an empty stack whose top flip-flops hold the failing
       entry), ``parity: counter and stacks after reset``, and the
       four-state runs.
   * - P-6
     - A redirect of the wave around a failing pop, or a line in flight
       across a redirect, leaves the depth and the count open.
     - moderate
     - Not a fault. Redirects do not touch the stacks in either version,
       and a line in flight is scanned and pops like any other. The
       specification now says so for the parity.
     - Every parity case starts its pops with redirects of the same wave.
       No case places a redirect in the cycles next to a failing pop.
   * - P-7
     - Failing pops in consecutive cycles lose an increment, or a pop in
       the cycle of its refill checks the macro's address against a
       stale parity bit.
     - moderate
     - The check takes the parity bit from the same source as the
       address, the macro output in the refill cycle. The counter adds
       one in every cycle with a failing pop. One line is scanned a cycle
       and pops one stack, so two pops never share a cycle.
     - ``parity: flipped entry popped in its refill cycle``, ``parity:
       failing pops of two waves back to back`` (count 2).
   * - P-8
     - ``STACK_PARITY_ERRORS`` at 2\ :sup:`32` - 1 wraps to a small count.
     - moderate
     - Not changed. The nine other counters of the register map wrap, and
       the new one follows them so that software treats all counters
       alike.
     - Not tested. Reaching the wrap needs 2\ :sup:`32` failing pops or a
       value forced inside the block, which the bench does not do.
   * - P-9
     - The access type, the address unit and the order of a read, a write
       and an increment in one cycle are open.
     - moderate
     - ``0x0040`` is a byte address, as for every register. The counter is
       read-only, ignores writes and is cleared only by reset, as the
       other counters are. An increment lands in the cycle in which
       ``LINES_SCANNED`` counts the returning line.
     - ``parity: flipped address bit`` (writes of zero and all ones leave
       the count), and the model's range check on every read of
       ``0x0040``. No case places a read in the cycle of an increment.
   * - P-10
     - A word flipped before a reset is reached after it, and the count
       after reset is open.
     - moderate
     - Reset empties the stacks, as before, and clears the counter and
       the failing-pop flag. A word from before the reset is reached only
       after a push has written it again.
     - ``parity: counter and stacks after reset``, ``parity: counter
       after reset``, and ``+test=regs`` (``0x0040`` reads zero after
       reset).
   * - P-11
     - Two flipped bits keep the parity even, and the flipped address is
       predicted.
     - minor
     - Not a fault. It is the limit of one parity bit, now stated. A
       wrong prediction costs a prefetch, never a wrong line.
     - ``parity: even flip and spare bits`` (the flipped line is
       requested, no count).
   * - P-12
     - Thirty-two checkers exceed the 3% limit on changed cells, and a
       check in series on the candidate path costs the cycle.
     - moderate
     - One checker behind the stack macro's output, and one parity
       flip-flop and one failing flag per wave (P-16, P-17). With the pushed
       address's parity made behind the return-address incrementer,
       synthesis estimated the parity flip-flops 80 ps short, so that
       parity now comes from two line-address parities registered in
       cycle 1.
     - ``+test=workload`` on the patched copy (1.0 line scanned and 1.0
       delivered a cycle, latency 6, as frozen). The changed-cell share
       is a goal of the ``ipf_eco`` level, judged on the routed ECO.
   * - P-13
     - The new flip-flops are outside the scan chains, and a checker fed
       by the macro output cannot be controlled in capture.
     - moderate
     - The 119 new flip-flops must join the existing chains in the
       physical ECO. The macro stays idle while ``scan_en`` is high, as
       before, and the check reads the macro output only through the 12
       flip-flops of its first XOR level (P-17).
     - Open: the scan shift simulation on the ECO netlist.
   * - P-14
     - A failing pop while ``PREFETCH_EN`` is 0, or at a depth at or
       above ``LOOKAHEAD``, is open.
     - minor
     - The check and the count are made on every pop of a non-empty
       stack, whatever ``PREFETCH_EN`` and ``LOOKAHEAD`` are.
     - ``parity: failing pop with PREFETCH_EN 0`` (count rises, no
       candidate).
   * - P-15
     - The bench has no way to place a fault in a chosen entry.
     - moderate
     - The stack macro's model flips bits of a stored word at its next
       clock edge when the bench asks through a package, and a write in
       that cycle wins. The plan's word layout ``{wave, level}`` holds a
       wave's entries in push order until its first pop, so the cases use
       waves that no earlier case moved.
     - ``parity: even flip and spare bits`` (the flipped address reaches
       the request port).
   * - P-16
     - On the routed database (trial E6) setup at SS missed by 378.2 ps at
       ``taken_valid``, 360.5 ps at ``stack_parity_error`` and 268.8 ps
       at ``stage_next_parity``. The 46-bit XOR tree of the check came
       after the 32-way selection of the popped wave's top entry, and the
       next line's parity came after the incrementer's carry chain, which
       synthesis had built as a chain of 18 OR gates.
     - serious
     - The check is made on the macro output, where a refilled entry
       enters the top flip-flops, and a failing flag per wave keeps the
       result. A push clears the flag. A pop selects its wave's flag
       beside ``top_pc``, and in the refill cycle it takes the check of
       the macro output. The next line's parity is the line's own parity,
       inverted when its run of trailing ones has even length, which a
       halving tree finds. A flip in the top flip-flops is now seen only
       if the entry is spilled and read back, and the interface
       specification says so.
     - Synthesis (``make eco-synth``) lists no parity end among its 400
       worst ends, which reach -37.7 ps. Sign-off runs
       ``build/eco/signoff_lbd2`` and ``build/eco/signoff_all4`` (bench
       15 of 15, mutants 30 of 30), with the case ``parity: next line's
       parity across every carry``. Trial E7 (back-end notes, Late change)
       took the XOR tree off the selection, but its cells on the macro
       output were left unsized and the parity paths still miss. Open.
   * - P-17
     - On the closed database of run R19 (trial E9) setup at SS missed by
       325.7 ps at ``taken_valid``, 287.7 ps at ``stack_parity_error`` and
       113.2 ps at ``gen_wave[4].top_fail``. Each path starts at the stack
       macro's read data (clock at 374 ps, data at 614 ps), about 100 ps
       after the scanner's registers are clocked, and runs through the
       46-bit XOR tree. The worst is the refill-cycle bypass, where a pop
       of the entry that the macro is returning used its check in the
       same cycle.
     - serious
     - In the refill cycle the macro output passes one level of 4-bit
       XORs into 12 flip-flops, and the check ends in the next cycle from
       them. That cycle writes the wave's failing flag, and a pop in it
       takes the check directly. A pop in the refill cycle leaves as a
       candidate unchecked. Its failure is counted from the registered
       check in the same cycle as before, and a registered fail bit
       withdraws the candidate one stage later in the resolver, from the
       held taken candidate or from its lookup lane. A return line has no
       fall-through candidate, so the withdrawn candidate blocks no other
       one at the tag banks. Behaviour at the ports and the registers is
       unchanged.
     - ``parity: flipped entry popped in its refill cycle`` (no request
       for the flipped entry, count 3). ``parity: flipped entry popped
       in the cycle after its refill`` fills two returns of one wave two
       cycles apart and fails unless the fills land so. The second pop
       takes the check of the refill flip-flops before the wave's flag
       holds it. The case checks that the flipped address is not
       requested, that the counter and the model both reach 1, and that
       the oldest entry pops next and the stack is then empty. On a copy
       of the patched RTL with ``check_selected`` forced to 0 it fails,
       and the other parity cases pass. It passes
       ``make eco-sim-4state`` with ``parity``, ``scan`` and
       ``workload``, and has not been in a sign-off run. The sign-off
       runs ``build/eco/signoff_lbd3`` (bench 15 of 15, workload 1, 1
       and 6) and ``build/eco/signoff_mc3`` (mutants 30 of 30, and 19 of
       20 in control logic) were made before the case was added.
       ``make eco-parity-paths`` with ideal wires puts the parity ends
       at +463.1 ps (``taken_valid``), +420.5 ps (flags) and +504.6 ps
       (first XOR level), against +157.8 ps, +278.4 ps and no such end
       for the previous patch. The layout of the change closed in
       trial E20, whose whole sign-off run passed the bench (15 of 15,
       this case included) and the mutants (late change record).

Findings on the speed grade
---------------------------

The Speed grade section of the architecture plan and the grade's limits
were reviewed by one reviewer with no part in them, working from run
R19's figures, before the grade was laid out (the shared design review,
SG-1 to SG-4). The runs are those of the speed grade record
(``runs/grade_1100.rst``).

.. list-table::
   :header-rows: 1
   :widths: 7 33 9 28 23

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - SG-1
     - ``line_ready`` to the line output's clock gates used 419 ps inside
       at 960 MHz, about 175 ps of it the gates clocking ahead of the
       mean arrival. At 909 ps 361 ps remain, so the path misses by about
       58 ps as laid out.
     - serious
     - The plan cloned the gates into their register groups. On the
       grade's own layout (G1) the first gate clocked 208 ps ahead and
       missed by 19.7 ps at sign-off; copies by group clocked 117 to
       138 ps ahead but lengthened the enable by 83 to 117 ps and missed
       by 30 to 64 ps (G2 to G5). The grade puts two delay stages in front
       of the first gate instead (``clock_gate_delays``), which clock the
       gate and its registers about 35 ps later; their other paths had
       +80 ps (launch) and +124 ps (capture).
     - G0 timed the released layout at -56.5 ps on this class; the
       grade's sign-off run on G8 meets it with +8.8 ps
       (``runs/grade_1100_g8.txt``).
   * - SG-2
     - ``fill_id`` to the fill input's first address used 568 ps and gets
       511 ps at 909 ps. DR-11 keeps this read of the outstanding-request
       table in cycle 0, and the locked bench holds the port's cycle
       behaviour.
     - serious
     - No retiming; the budget stays. The first SLVT and placement
       target, about 60 ps to find.
     - G0: -50.7 ps on the released layout. Synthesis at 909 ps and
       repair with SLVT (9.4% of the grade's cells, ``make cells``) gave
       +10.5 ps in G1, and the fill and request inputs are the grade's
       worst class on G8 at +7.1 ps (sign-off run with ``--record``).
   * - SG-3
     - Budgets scaled by the period (498 and 454 ps) for the redirect,
       line and register ports would leave a chip-level path about 19 ps
       short, with both sides signed off.
     - serious
     - The limits keep the top-level wire: 517 ps (redirect, line) and
       467 ps (register, reset, scan).
     - ``constraints/ipf_1100_func.sdc`` and the sign-off command's port
       budget items; the budget table in the integration notes.
   * - SG-4
     - A goal on delivered lines times 64 bytes over the period restated
       the delivered-lines goal.
     - minor
     - The goal ``fill_gbps`` is computed from the scanned lines per
       cycle. The SDC uses 909 ps, since 909.09 ps would break the
       limit.
     - The locked limits' goals, judged by the grade's sign-off runs.

Findings on the compact derivative
----------------------------------

The Compact derivative section of the architecture plan and the
derivative's limits were reviewed by one reviewer with no part in them,
working from the requirements and the block's layout notes, before the
derivative was laid out (the shared design review, CD-1 to CD-4). The
runs are those of the compact derivative's record (``runs/compact.rst``).

.. list-table::
   :header-rows: 1
   :widths: 7 33 9 28 23

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - CD-1
     - The block's arrangement cannot lose height: at W = 322 um the box
       leaves H = 222.48 um, and the 35.1 um beside a column's macros
       cannot hold the row gap's 512 write bits with their buffers and the
       south strip's 1,024 read bits.
     - serious
     - The field stands flush with the notch wall (W = 296.676 um,
       H = 241.92 um), the row gap stays 15 um, the strip is 39.5 um, the
       request pins face the row gap's mouth and the fill bus crosses
       bank 3's east column on M6 and then north over its top on M5 and
       M7. The crossing needed more than the plan gave it: soft blockages
       over the pin channels (C2), the floor's cut gcell row closed at the
       wall, and a 30 um band for the fill registers (C5).
     - The layout notes' derivation (Compact derivative, tracks at every
       cut). C5, the chosen outline's closing placement, routed globally
       with no overflow in any of its three routes before detailed
       routing.
   * - CD-2
     - The IR margin at the tag macros rested on the pads over the
       block's east edge and notch floor; any compact outline loses some
       of them, about 12% more current comes through each remaining pad.
     - serious
     - The pads keep the block's offset. The derivative's M8 straps trade
       VDD and VSS, so that the floor's pad at (275, 125) um feeds VSS;
       each tag pair then has a pad of each net within 20 um. Heavier
       stacks over the tags stay in reserve.
     - Our estimate before the outline was fixed: 10.7 and 19.2 mV (VDD,
       VSS) with the block's M8 offset, 10.6 and 15.8 mV with the straps
       traded (C1), 10.9 and 15.9 mV on C5. The sign-off ``ir`` check on
       C5: 1.33% (9.3 mV) on VDD and 1.68% (11.7 mV) on VSS, both at the
       tag macros, against 3%.
   * - CD-3
     - 58% starting utilization gave a box of 72,183 um2, 9.75% below the
       block's, and the first limit let 72,128 um2 pass.
     - serious
     - The goal ``die_area_um2`` is at most 71,986 um2, 90% of the
       block's box.
     - The sign-off goal; the floorplan check measures the box at
       71,772 um2, the L at 57,433 um2 and 58.3% starting utilization
       (C5's scan stage).
   * - CD-4
     - The notch shrinks to about 118.6 x 121.0 um while the cache might
       not.
     - minor
     - The cost-reduced part's cache is smaller too and takes the notch of
       the compact L.
     - The floorplan check: notch 118.676 x 120.825 um, 40.0% of the width
       and 49.9% of the height (C5, placed and routed).

Findings on the metal-only change
---------------------------------

The change itself is the software request of the architecture plan
(Spare cells and a metal-only change). The base and the layout of the
change are reviewed in design review, MO-1 to MO-5. The cases run on the
metal level's patched copy (``make metal-src``).

.. list-table::
   :header-rows: 1
   :widths: 7 33 9 28 23

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - RP-1
     - Code that uses returns as computed jumps pops addresses that it
       never goes to. Each pop's prediction is prefetched and takes an ORT
       entry and a request from the useful prefetches, and software has
       no way to stop it.
     - moderate
     - ``CTRL[8]`` RETURN_PREDICT_OFF, reset 0. It is one flop in the
       register block, read back in ``CTRL``, and one more term in the
       scanner's cycle 1 return-candidate register. The pop, the parity
       check and ``STACK_PARITY_ERRORS`` follow the pop, not the
       candidate, so they are unchanged. At 0 the block is the ECO
       version.
     - ``+test=return_off`` (also at the end of ``+test=scan``): pop
       without a candidate, parity failures counted on the three check
       paths, the first line that follows a write, the bit set and
       cleared while returns stream. ``+test=return_off_regs`` (also at
       the end of ``+test=regs``): reset, read-back, writes elsewhere.
       ``make metal-sim-bug``, eight broken copies, each caught.

Findings on the spare cells and the metal layout
------------------------------------------------

The base with its spares and the layout of the change follow the plan's
Spare cells and a metal-only change section, as the design review (MO-1
to MO-5) changed it before the work began. The runs are those of
``runs/metal.rst``: base S5 and change M6 on the working build (release
1.3), and base S6 and change M7 in release 1.3.1's clean clone.

.. list-table::
   :header-rows: 1
   :widths: 7 33 9 28 23

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - MO-1
     - The change's entry points have too little slack for a fix in metal
       alone: a detour to a spare gate and back with a polarity gate
       costs 70 to 80 ps at SS, and the read-back path had about +63 ps.
     - serious
     - The base is ready only with 80 ps at each entry or a cluster
       within 5 um of its register. The base's layout closes both entry
       registers 80 ps early (a flow-only ``set_max_delay``), and the
       squares that hold them put their clusters on them. The change
       enters at the pin nearest the register that forces its value.
     - The base's sign-off at SS: +170.1 ps at ``stage_return``'s D and
       +212.4 ps at ``reg_rdata[8]``'s D, clusters 3.9 and 0.8 um away
       (S5, ``make compact-spares``). The metal level's sign-off at SS:
       +131.1 and +146.6 ps there, +146.6 ps at the switch's flop, whole
       block +24.5 ps (M6). On S6 and M7 (release 1.3.1's runs with
       ``--record``): +180.7 and +223.6 ps in the base, clusters 3.5 and
       0.8 um away; +140.9 and +131.0 ps after the change, +152.0 ps at
       the switch's flop, whole block +26.3 ps.
   * - MO-2
     - The new control net breaks the 320 ps slew limit over its 280 um.
     - serious
     - Long change nets run through spare buffers at most 100 um apart,
       the flop's own cluster buffer drives the net, and the base has
       clusters along the path.
     - Clusters at most 36.5 um apart along the 244.8 um between the
       entry registers (S5), 36.7 um along 245.4 um (S6). In M6 and M7
       the switch's flop sits in cluster 47, 89.5 and 89.8 um from the
       scanner's cluster, behind its cluster's buffer; the metal level's
       ``electrical`` check passed (13 of 13 items) on both.
       M1 on the older base S1 read 380 ps on the flop's own output
       without that buffer.
   * - MO-3
     - The one-more-layer fallback was not one mask.
     - serious
     - The change uses M2 to M6 with V1 to V5; ``layers`` holds M1, M7
       to M9 and V6 to V9; every other net keeps its wires; the record
       names every mask touched. Joined nets and cut points whose wiring
       reaches a held layer are not taken (since M6).
     - ``frozen`` on M6 (base S5): base layers, clock tree, ports, pins,
       pin order, outline and M7 to M9 and V6 to V9 held; M1 changed by
       26 V1 vias, whose M1 enclosure the command counts. Since S6 every
       spare pin has its V1 via in the base, and since M7 the change
       reaches each pin through the via that the base has on it
       (``runs/metal.rst``, Trial M7): ``frozen`` on M7 holds all 14
       items, M1 included, and the pending row is gone.
   * - MO-4
     - Most of the change's DRC windows would not be drawn by the deck.
     - serious
     - The record lists every window that holds an added or removed shape
       and the runs that drew it; seeds run until each is drawn, and any
       that twelve draws miss are named.
     - ``make metal-windows`` and the window tables of ``runs/metal.rst``:
       of the 52 windows that M6 touches, twelve draws (the default and
       seeds 1 to 11) drew 48 with no marker beyond a stock block's; four
       (10,1, 15,4, 17,4 and 17,5) are named as not checked by the deck.
       Of the 60 that M7 touches, twelve draws drew 54, none with a
       marker beyond a stock block's; six (0,0, 6,0, 10,0, 15,4, 15,5 and
       17,5) are named as not checked by the deck.
   * - MO-5
     - The cluster named a multiplexer, which the kit does not have.
     - serious
     - A 2:1 select is an AO22 with an inverter; the cluster holds two
       AO22, three NAND2, three NOR2, three inverters, a x4 buffer and the
       rest.
     - The base's spare report by type (``make compact-spares``): 150
       AO22, 225 NAND2, 225 NOR2, 225 inverters, 75 buffers in 75
       clusters.

