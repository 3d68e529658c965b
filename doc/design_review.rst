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
