Moonstone-IPF plan
==================

Moonstone-IPF is the instruction prefetch and branch-target staging unit
in front of a shader engine's instruction cache. It keeps a program
counter for each of 32 waves, delivers the lines that the wave sequencer
asks for, and scans every line that the cache returns for jumps,
branches, calls and returns, so that the lines the waves will need next
are requested early. The block is built flat on ASAP7 at 960 MHz with 21
SRAM macros and 39,912 standard cells at synthesis with 32 waves (the
requirements estimated about 48,000), in an L-shaped outline whose
north-east corner is left to the instruction cache.

This document is the specification of the implementation. What is seen at
the ports and registers is given in the interface document, and the
model-checked rules of the request and fill protocol in the protocol
model notes. Names follow the Moonstone-IPF architecture plan.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Modules
     - Function
   * - Wave table and fetch arbiter
     - ``ipf_wave_table``, ``ipf_fetch_arbiter``
     - Program counter, state, epoch and slot hold of each wave. Picks one
       wave in the fetch state a cycle, round robin, and reads its tag and
       line together.
   * - Lookahead scanner
     - ``ipf_scanner``
     - Classifies the eight slots of a filled line, computes the eight
       targets and gives the taken and fall-through candidates.
   * - Return-address stack
     - ``ipf_return_stack``
     - Eight entries a wave, the top in flip-flops and the next seven in
       the stack macro.
   * - Target resolver
     - ``ipf_fill_input``, ``ipf_resolver``
     - Two-entry fill input, the 16-entry outstanding-request table (ORT)
       with its free list and request queue, candidate tag lookups, merges
       and wake-up.
   * - Stream buffer and read crossbar
     - ``ipf_stream_buffer``, ``ipf_read_crossbar``, ``ipf_line_output``
     - Four banks of line and tag macros, the tag walker, the 512-bit
       bank select and the three-entry line output queue.
   * - Registers
     - ``ipf_registers``
     - Register port, control, status, counters and read-back.

The resolution path (fill input and resolver) and the delivery path
(wave table, arbiter, stream buffer, crossbar, line output and registers)
are described cycle by cycle in their own notes, Resolution path and
Delivery path. The layout notes derive the floorplan's sizes and margins
in full.

Clocking and reset
------------------

The block has one clock, ``core_clk`` on port ``clk``. In functional mode
(``func``) the period is 1041.6 ps (960 MHz), which is set by the fill
path: one 64-byte line a cycle is the cache's 61.4 GB/s. In scan shift
(``shift``) the period is 10 ns. There are no other clocks and no
asynchronous inputs.

``rst_n`` is synchronous and has the register port's 520 ps budget. It is
registered twice. The first stage forces every ready, valid and
``reg_ack`` at the ports low, so that no transfer is taken once the reset
has been sampled. The second stage is the reset of every unit. A register
behind a clock gate is reset through the gate's enable, which is forced
open while the reset is asserted. The minimum reset length is four rising
edges: two for the reset pipeline, one for the gated registers to load
their reset value, and one of margin for the output gating. After reset
the tag walker clears the 512 valid bits in 128 cycles, four banks at a
time, with ``fill_ready`` and ``redir_ready`` low.

Clock gates stand behind the wrapper ``ipf_clock_gate`` (the kit's
integrated clock gate, test enable from ``scan_en``). They gate the
512-bit registers of the fill input and the line output queue and the
per-wave state.

Pipeline
--------

Cycle 0 is the fill handshake at the port.

.. list-table:: Fill and candidate path
   :header-rows: 1

   * - Cycle
     - Work
   * - 0
     - Fill handshake. The line and its ID are captured at the notch, and
       the ORT entry named by the ID is read for the line address, origin
       wave, entry slot and depth.
   * - 1
     - Line and tag write issued in the line's bank, entry marked filling.
       The scanner classifies the slots.
   * - 2
     - Target adders, first control transfer picked, return stack read or
       written. The waiter list is read and the waiters are woken.
   * - 3
     - Candidates registered, tag reads issued in their banks.
   * - 4
     - Tag compare. ORT match against all 16 entries and the allocations
       in flight.
   * - 5
     - Drop, merge or allocate. The new entry joins the request queue.
   * - 6
     - ``req_valid`` with the candidate's line address.

This gives six cycles from fill to request, and seven when a candidate
waits a cycle for its tag bank, which is the specification's bound.

.. list-table:: Delivery path
   :header-rows: 1

   * - Cycle
     - Work
   * - A
     - Arbitration and SRAM read issue: the tag macro and the two line
       macros of the wave's bank and depth half.
   * - B
     - Tag compare, depth-half and bank select, capture into the line
       output queue at the south edge. A miss becomes a demand lookup.

The fill writes its bank in cycle 1 and the arbiter never reads that bank
in the same cycle, since a line macro has a single port. A tag macro has
one read port, which the delivery read takes first. A candidate that
loses it waits one cycle in a holding register and is dropped and counted
if it loses again, so neither scanning nor delivery stops (DR-02).

The three-entry line output queue lets the arbiter issue a read every
cycle with only registered knowledge of the queue's occupancy, because
``line_ready`` arrives too late in the cycle to steer the pick (DR-03).

Memories
--------

.. list-table::
   :header-rows: 1

   * - Role
     - Macro
     - Count
     - Organisation
     - Wrapper
   * - Line data
     - ``fakeram7_64x256``
     - 16
     - 64 x 256, four a bank (two bit halves by two depth halves)
     - ``ipf_sram_line``
   * - Bank tags
     - ``fakeregfile_128x64``
     - 4
     - 128 x 64, one write port (fills, walker), one read port (lookups)
     - ``ipf_sram_tag``
   * - Return stacks
     - ``fakeram_256x64``
     - 1
     - word ``{wave, level}``, 48-bit return PC, bits [63:48] spare
     - ``ipf_sram_stack``

A tag word holds the valid bit in bit 0 and the 33-bit tag in bits [33:1].
The wrappers hold the macro enables off while ``scan_en`` is high. The kit
ships no usable behavioural models for these macros, so the project's own
(one-cycle read, the read output held between reads) stand in
simulation. A two-port read of a word in the cycle of its write returns
the old word, and no path of the design depends on that case.

The macros have only a typical Liberty view. Their clock-to-output is
218 ps, which is 240 ps with the 10% derate that sign-off applies, and
their setup and hold are 50 ps. Every timing figure that rests on these
views is an estimate.

Port budgets
------------

.. list-table::
   :header-rows: 1

   * - Interface
     - Budget (ps)
     - Left inside the cycle (ps)
     - Register at
   * - fill, request
     - 420
     - 590
     - the notch
   * - redirect, line
     - 570
     - 440
     - the south edge
   * - register port, reset
     - 520
     - 490
     - the west edge

The inside figure is the period less the budget and the 31 ps setup
uncertainty. Every output comes straight from a flip-flop, and every input
is captured before it fans out, except ``fill_id``, which reads the ORT
in cycle 0 (DR-11). The line port leaves only 10 to 40 ps after a 250 to
300 ps clock tree at the slow corner, so the line output registers sit
at the south pins.

Scan
----

The design has full scan with 16 chains (``scan_in[15:0]``,
``scan_out[15:0]``, ``scan_en``), balanced to within one flip-flop. The
plain flip-flops are swapped for scan flip-flops after the floorplan and
stitched by placement order after the first global placement. The scan
ports stand in the RTL with the outputs tied low until stitching.
``scan_en`` forces every clock gate open and holds every SRAM enable off.

Size
----

The cell count is taken at the first synthesis, and ``NUM_WAVES`` is then
set within 24 to 32 to come nearest 48,000 cells. The estimate of the
architecture plan is below.

.. list-table::
   :header-rows: 1

   * - Unit
     - Flip-flops
     - Cells (estimate)
   * - Wave table and fetch arbiter
     - 1,800
     - 11,000
   * - Scanner
     - 1,000
     - 8,000
   * - Resolver and ORT
     - 1,500
     - 9,000
   * - Return stack
     - 1,600
     - 5,000
   * - Stream buffer, crossbar, fill input, line output
     - 2,800
     - 13,000
   * - Registers and counters
     - 500
     - 4,000
   * - Total
     - 9,200
     - 50,000

Synthesis of the whole RTL gave the counts below (standard cells without
macros, before scan insertion, at RTL commit 64d0bf3).

.. list-table::
   :header-rows: 1

   * - ``NUM_WAVES``
     - Cells
     - Registers
     - Standard-cell area (um2)
     - SLVT share
   * - 32
     - 40,337
     - 9,121
     - 6,029
     - 1.5%
   * - 28
     - 38,667
     - 8,842
     - 5,821
     - 2.0%
   * - 24
     - 37,552
     - 8,562
     - 5,647
     - 1.9%

The wave count moves the size far less than the plan expected, because
the per-wave state is a small part of the design. The resolver alone
came to about 21,000 cells, where the plan had 9,000 for it, and the wave
table and arbiter to far fewer than its 11,000. ``NUM_WAVES`` therefore
stays at 32, the nearest to 48,000 within the allowed range, and the
design is about 8,000 cells below the estimate at synthesis. After scan
insertion and repair at placement it has 46,381 cells without taps (run
P5), since the ``scan_en`` tree and the buffers of repair add about
6,000. Nothing was added to reach the estimate. The planned size is
therefore the measured one: 39,912 cells at synthesis of the RTL whose
read crossbar keeps each bank's select as a net of its own (39,767
before that change, at the RTL freeze).

Floorplan
---------

The outline is an L. The north-east rectangle, 40% of the width by 50% of
the height, is left to the instruction cache, so the L's area is 0.8 of
its bounding box.

The bounding box is derived from the bank field. A bank group is two line
macros wide with a 15 um pin channel between them (2 x 33.25 + 15 =
81.5 um) and two macros tall (2 x 46.8 = 93.6 um). Two rows of two groups
with 15 um between them make a field of 178 x 202.2 um. The field sits in
the west arm, flush with the west and top edges, and needs a 15 um channel
to the notch wall, so 0.6 W >= 193 um and W >= 322 um. Below the field the
south strip needs about 45 um, so H >= 247.2 um.

At 52% starting utilization the L must hold the macros (26,724 um2 by
their LEF outlines) and the standard cells (about 6,800 um2 by the
architecture plan's estimate), which is 64,500 um2 of L, or a bounding
box of about 80,600 um2. A width of 322 um then gives a height of about
250 um, above the 247.2 um that the field needs. The outline is fixed at
RTL freeze from the measured cell area of a named run.

The regions are:

* Bank field, the west arm. Four bank groups in two rows of two. In a
  group the left column is mirrored so that its pins face east, and the
  right column is not, so that its pins face west, both into the group's
  15 um channel. The channels hold each bank's depth multiplexer and write
  fan-out.
* Resolver region, south of the notch floor and east of the bank field.
  The fill input registers run along the notch floor, the scanner and
  resolver below them, the ORT and the request output at the inner corner
  toward the notch wall, and the wave table and fetch arbiter toward the
  south. The four tag macros stand as two facing pairs against the east
  edge, and the stack macro beside the return-stack flip-flops near the
  inner corner, with room left around it for the late change.
* South strip, about 45 um tall across the full width: the crossbar, the
  line output queue and the redirect input register, with the ``line_``
  and ``redir_`` pins along the south edge. The register block sits in the
  south-west corner beside the west-edge pins.

Macros are placed at N or FN with their pins facing logic, on the
manufacturing grid, flush with an edge or at least 15 um from it. They
block M1 to M4 only, so buses cross them on M5 to M7. The 512-bit fill
bus fans out west from the notch floor to all four banks and the bank
outputs run south to the crossbar, so the inner corner carries both and
is judged first at every placement.

Pins are placed by edge. The fill port runs along the notch floor with
bit 0 nearest the inner corner, and the request port along the notch wall
likewise. The integration notes give the full order.

Power grid and routing
----------------------

Signals use M1 to M7, and M8 and M9 carry power. The grid has rails on M1
and M2, straps on M5 over the logic and over the macros to reach their M4
supply pins, and straps on M8 and M9. M6 and M7 are left to the signals
but for the pads of the vias from M5 to M8. The static drop is at most 3%
of the supply on each rail, with the macros counted at 1.5 mW (line),
0.8 mW (tag) and 1.0 mW (stack). The clock runs on M5 to M7 with double
width and spacing.

The sign-off command counts each macro at its Liberty power plus the
figure above. On run R6's power run that is 95.9 mW for the 21 macros
(67.7 mW from Liberty and 28.2 mW from the specification), where the
specification has 28.2 mW, and 109.9 mW for the block, where its count
gives 42.2 mW. The drop of a grid grows with the current it carries, so a
grid that meets 3% under the command's count meets the specification, and
the grid is sized for that count.

The block is fed as the chip will feed it, by bumps every 50 um in both
directions, VDD and VSS alternating, each a 16 um pad. The bumps belong to
the chip, so they are not moved to suit the block, and a pad joins every
M9 strap of its net under it, also where it overhangs the block's edge or
notch. A grid fed at every strap shows almost none of the drop that the
chip's bumps cause, which in this block is a large share. The layout
notes derive the grid from these figures.

RTL freeze
----------

The RTL is frozen at commit b4cb1b7. From here an RTL change needs a
reason from a report, a review row or a failing test, given in its commit
message.

The outline is fixed from the netlist of that RTL after scan insertion,
at the scan stage of run R1, the first routed pass (netlist b6d8c71c,
the synthesis of b4cb1b7 at 32 waves). Its
standard cells cover 6,653 um2 and the macros 26,723 um2, so 52%
starting utilization asks for an L of 64,185 um2.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Bounding box
     - 322.002 x 248.4 um (79,985 um2)
   * - Notch (north-east)
     - from x = 193.158 um and y = 124.335 um to the corner, 128.844 x
       124.065 um (40.0% of the width, 49.9% of the height)
   * - Area of the L
     - 64,000 um2
   * - Starting utilization
     - 52.2% (cells and macros over the L)

The width is the one that the bank field needs, and the height is the
nearest above the field's 247.2 um on the 2.16 um grid that puts every
pin of a macro flush with the top edge on an M4 track. The layout notes
give the snapping in full.

Hierarchy
---------

The block is implemented flat, as one level. There is no hierarchy for
flat timing to cross, so the sign-off timing of the ``ipf`` level is the
whole timing.

Late change
-----------

The stack parity change (interface specification, Return stack parity)
goes in as an ECO on the routed frozen database, so the frozen RTL, bench
and flow scripts stay as they are and ``make`` still rebuilds the frozen
block. The RTL and bench changes are patches under ``eco/``.
``make eco-src`` copies ``rtl/``, ``tb/``, ``models/`` and the design file
to ``build/eco/src``, applies the patches there without fuzz and writes a
design file whose sources point into the copy. ``make eco-synth``
synthesizes that copy with the project's synthesis script. Both redo
themselves when a patch or a frozen source changes. The sign-off level
``ipf_eco`` judges the copy against the same locked limits, with the
frozen final database as the start of its ``[frozen]`` table.

The change adds 67 flip-flops: a parity bit beside each wave's top entry
(32), the counter (32), and in the scanner the failing-pop flag and two
line-address parities taken in cycle 1. The parity check is one XOR tree
on the selected wave's top entry in scanner cycle 2, ahead of the
``taken_valid`` register.

Speed grade
-----------

A faster part pairs the unit with a cache that returns one 64-byte line a
cycle at 70.4 GB/s, so the ECO version is laid out again at 1.1 GHz as the
level ``ipf_1100`` (architecture plan, Speed grade). Function, outline,
pins, pin order and macros are the ECO version's; the RTL and bench are its
patched copy, held unchanged. ``func`` runs ``core_clk`` at 909 ps
(``constraints/ipf_1100_func.sdc``; the exact 909.09 ps would break the
909 ps limit), ``shift`` stays at 100 MHz with the block's shift file, and
the uncertainty, derates, drive and load are the block's. The macro
powers for IR scale with the clock to 1.72, 0.92 and 1.15 mW.

.. list-table:: Port budgets of the grade
   :header-rows: 1

   * - Interface
     - 960 MHz budget (ps)
     - 1.1 GHz budget (ps)
     - Inside time at 1.1 GHz, after 31 ps uncertainty (ps)
   * - fill, request
     - 420
     - 367
     - 511
   * - redirect, line
     - 570
     - 517
     - 361
   * - register port, reset, scan
     - 520
     - 467
     - 411

The cache's 420 ps keeps its share of the period. What the 960 MHz
budgets give the distant ports beyond it is top-level wire, which does not
get faster with the clock, so it is kept (design review SG-3).

Budget before layout
~~~~~~~~~~~~~~~~~~~~

Trial E20's routed database, the released ECO version, was timed with the
grade's constraints by the sign-off command's slack, electrical and
clocks checks at every corner (run G0 in the speed grade record). At SS
1,365 of 23,720 endpoints miss, by -111.9 ps at worst and -48.9 ns in all;
TT and FF meet setup, and hold is unchanged from the ECO version (+4.2 ps
at FF). ``scripts/grade_budget.py`` puts each endpoint's worst path in one
class by its start and end (``runs/grade_1100_released.txt``):

.. list-table:: Setup at SS of the released layout at 909 ps, by path class
   :header-rows: 1
   :widths: 34 8 8 9 41

   * - Class
     - Ends
     - Miss
     - Worst (ps)
     - Lever and its estimated gain
   * - stack macro write data and address (scanner wave select to the
       pushed entry)
     - 56
     - 47
     - -111.9
     - synthesis at the grade's clock; the released netlist was built for
       1041.6 ps. Useful skew at the stack macro is held back: its reads
       have +45 ps, too little to lend.
   * - register to register, scanner (return-stack pointer and depth,
       taken address)
     - 3,852
     - 184
     - -100.9
     - synthesis at 909 ps, SLVT in repair
   * - clock-gate enables (fill input gates from the ORT valid bits)
     - 98
     - 3
     - -90.1
     - synthesis at 909 ps and placement of the enable logic by the gates
   * - resolution loop: outstanding-request table (free head to each
       entry's write)
     - 3,190
     - 809
     - -88.2
     - synthesis at 909 ps builds the entry decode for the clock
   * - resolution loop: tag macro address (wave state to the read
       address)
     - 200
     - 41
     - -84.5
     - synthesis at 909 ps, placement
   * - register to register, resolver
     - 2,717
     - 95
     - -76.3
     - synthesis at 909 ps
   * - crossbar select (``read_select`` to ``line_data``, run R6's worst
       path)
     - 1,002
     - 31
     - -74.3
     - the select gates beside their read pins (kept from the block),
       fan-out buffering in repair, SLVT
   * - line macros write data and address
     - 4,224
     - 73
     - -70.4
     - synthesis at 909 ps, SLVT
   * - register to register, register file (read mux to ``reg_rdata``)
     - 726
     - 37
     - -69.1
     - synthesis at 909 ps
   * - register to register, line output
     - 1,833
     - 3
     - -65.8
     - repair
   * - redirect and line ports to clock-gate enable (``line_ready`` to
       the line output gates, SG-1)
     - 3
     - 3
     - -56.5
     - the gates clock about 175 ps ahead of the mean arrival; the plan
       cloned them into their register groups (about 58 ps). Useful skew
       on the first gate took its place, below.
   * - fill and request ports to registers (``fill_id`` to the fill
       input's first address, SG-2)
     - 967
     - 26
     - -50.7
     - SLVT and placement, about 60 ps
   * - line macros read
     - 640
     - 11
     - -26.7
     - the macro branch balanced to the mean register arrival, repair
   * - register, reset and scan ports from registers (a chain's last
       flop to ``scan_out``)
     - 49
     - 1
     - -7.8
     - placement of the last flop by its pin
   * - register to register, fetch arbiter
     - 64
     - 1
     - -6.2
     - repair

No class needed RTL: every miss closed by synthesis at the grade's clock
and by the layout's levers (speed grade record, runs G1 to G7).

Layout of the grade
~~~~~~~~~~~~~~~~~~~

The grade runs the block's flow with the grade's constraint files and a
settings file of its own (``flow/grade_settings.tcl``, passed as
``FLOW_LEVEL_SETTINGS``) in ``build/grade``; ``make grade`` builds it to
GDS and views. The floorplan, grid, pins and macro places are the block's
rules, so the outline, pins and pin order come out as the released ECO
version's, which the level's ``[frozen]`` table checks against its final
DEF. What differs:

* synthesis at 909 ps, with the ECO synthesis's budgets for the parity
  counter and refill check;
* two ``BUFx2`` stages in front of the clock pin of the line output's
  first clock gate (``clock_gate_delays``), which clock it and its 560
  registers about 35 ps later at SS (43.6 ps after the mean arrival), so that ``line_ready`` reaches its
  enable in time (SG-1);
* the scan_en tree is built by the stitch stage's rule, as in the block
  (a repeater for any driver that reaches further than 100 um), and no
  net is named.

Copies of the gates by register group, the plan's first fix for SG-1,
were tried and taken out again (runs G2 to G5): the copies clocked nearer
the leaves, but the enable then had to reach each copy and lost more than
they gained. The grade needed no RTL change. Its SLVT share is 9.4% of the
final netlist (``make cells``), against 4.7% in the ECO version.
