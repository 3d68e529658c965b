Moonstone-IPF clock tree, routing and hand-off
==============================================

The back end takes the placed block (``build/pnr/place.odb``) through the
clock tree, global routing with timing repair, detailed routing with decap
and fill, one ECO round on the routed database, and the GDS and hand-off
views. Each stage is one script under ``flow/``, run by the place and
route tool in a session of its own, and saves its database and DEF under
``build/backend``. The settings of these stages are in
``flow/backend_settings.tcl``, next to the placement settings they reuse.
Which tool runs each step is written in ``tools/``.

Stages
------

.. list-table::
   :header-rows: 1

   * - Make target
     - Stage
     - Script
     - Work
   * - ``cts``
     - ``cts``
     - ``cts.tcl``
     - pins onto tracks, notch keep-out, register tree, SRAM branch,
       clock routing rule, port budgets from the tree, repair
   * - ``route``
     - ``groute``
     - ``global_route.tcl``
     - global route, repair on global routes, routed again in full,
       hold repair, final route judged for overflow
   * - ``route``
     - ``route``
     - ``detail_route.tcl``
     - detailed route, decap and fill, a second detailed route, antenna
       check, extraction
   * - ``eco_fix``
     - ``final``
     - ``eco_fix.tcl``
     - port buffers, ``scan_en`` slew, repair on the extracted timing of
       the routed block, reroute of the touched nets, ``final.odb``,
       ``final.def``, ``final.v``
   * - ``gds``
     - 
     - ``gds.py``
     - ``final.gds`` merged by KLayout
   * - ``views``
     - 
     - ``views_timing.tcl``, ``views.tcl``
     - Liberty and SPEF per corner, abstract, netlist, SDC per mode, pin
       table

A stage reruns when the hashes of its inputs change, as in the placement
stages. ``make signoff`` builds all of these from a clean checkout and then
runs the sign-off command and the project's own checks (the floorplan
check, the Vt mix of the final netlist, the scan shift and four-state
reset simulations of the final netlist), and fails if any of them fails.
``make ir`` and ``make timing-check`` run the sign-off command's IR and
timing groups alone on the final layout.

Timing set-up
-------------

Every stage times both modes in one session, in five scenes:

.. list-table::
   :header-rows: 1

   * - Mode
     - SDC
     - Corners
     - Repaired for
   * - ``func``
     - ``constraints/ipf_func.sdc``
     - SS, TT, FF
     - setup at SS, hold at SS and FF
   * - ``shift``
     - ``constraints/ipf_shift.sdc``
     - SS, FF
     - hold at SS and FF

The macros have one typical view, which each corner reads with the SDC's
10% derate. We do not use the layout SDC that leaves ``scan_en`` free.
It covers the shift paths for hold, but it also times a 520 ps budget from
``scan_en`` into every ``SE`` pin, clock gate and SRAM enable, which no
mode has. After the tree those paths read 448 ps short, and setup repair
spent itself on them without effect, since the ``scan_en`` tree is kept
from repair. The shift SDC holds ``scan_en`` high and times the same scan
paths, the gated registers included.

Behind the tree, each SDC counts its port budgets from the register nearest
the mean clock arrival, which it picks as it is read. Each stage therefore
reads the SDCs again once its parasitics are in place. Read before the
extraction, the budgets of the first routed pass counted from a register
128 ps past the mean.

Estimates follow the kit's extraction rules (``tools/hooks``). Setup
repair changes the cells of failing paths alone: sizing all cells
together, the tool's default before routing, resized 8,769 cells after the
tree and took the router's first pass from 26,761 markers to 164,510.

Clock tree
----------

The tree is built from LVT buffers (``BUFx4`` to ``BUFx12f``, a
``BUFx16f`` root), without inverters, with the clock's wire values taken
from M5. Its limits come from the sign-off command's clocks check:

* Registers on port paths must clock within 5% of the period (52 ps) or
  30 ps of the mean arrival. We take the stricter 30 ps, and bound the
  tree's skew by it (``-max_skew 30`` at SS).
* Clock pin slew at TT must stay under 60 ps. The tree aims at 50 ps at
  SS, and the clock pins read 34 ps at TT after the tree and 41 ps on
  global routes.
* No wire between two tree cells is longer than 60 um. The line output
  queue's three clock gates each drive 512 registers along the south edge.
  Without the limit one trunk of such a gated tree read 20 ps at placement
  and 230 ps on global routes, and the register latencies spread over
  270 ps.

Clock gates' branches are balanced against the free tree by the tree
builder. The clock gates therefore sit early (about 150 ps at SS against a
mean of 335 ps), which every enable path pays for.

The 21 SRAMs (25 clock pins) are taken off the clock before the tree is
built, because the tree builder gives them an early tree of their own. The
bank field holds no registers, so the register tree has no buffer within
100 um of most line macros, and a macro hung on its nearest tree buffer
pulled that trunk's slew to 390 ps. The SRAMs therefore get a branch of
their own from the clock root, built by the tree builder on that net, and
its root is sized (and delayed, if it were early) until the mean SRAM
arrival is nearest the mean register arrival. The global route stage
balances it again on routed estimates.

.. list-table:: Mean clock arrival at SS
   :header-rows: 1

   * - Wires estimated from
     - Registers (ps)
     - SRAM clock pins (ps)
   * - placement
     - 353.5
     - 368.2
   * - global routes
     - 361.2
     - 377.3

Trunk nets (clock nets that reach no clock pin) route on M5 to M7 with
double spacing. The kit's width tables allow 24 nm and then 120 nm on M5,
and 32 nm and then 160 nm on M6 and M7, so a double width cannot be drawn:
a rule of double width and spacing was written by the router at the least
width and without its spacing. Leaf nets keep the default rule, so that
they reach the clock pins on the lower layers.

Hold
----

Hold is repaired after the tree with a 5 ps margin, on each global route
with a 5 ps margin, and in the ECO round only at ends that miss, with no
margin. Hold repair may use the kit's ``HB1xp67`` to ``HB4xp67`` delay
cells, which the placement settings bar with the other fractional sizes.

Hold comes from three places. A scan hop has no logic between its flops,
so it misses wherever the two flops hang on different leaves of the tree;
the SRAM inputs need 50 ps; and the port registers take their inputs with
no more than the port buffer's delay, since the budgets leave a minimum
delay of zero. With chains stitched by location alone, run R8 took 10,751
hold cells, 7,023 of them on scan inputs. The tree stage therefore reorders
each chain by clock leaf before any hold repair: a chain keeps its flops,
its length and its last flop, and visits each leaf's flops in one run, the
leaves in the order that stitching by location gave them. The stage writes
its own chain table, which the routed netlist's scan shift check reads.
Run R12 then had about 4,100 hold cells: 2,292 on data inputs, 1,050 on
scan inputs, 348 at macro inputs and the rest at the select gates' inputs.

Ports and scan_en
-----------------

The sign-off command wants a buffer between each port that switches and
its logic. Global placement gives every port but the clock and the scan
ports a ``BUFx4`` before it places, keeps it from repair, puts it in its
edge's band and moves it onto its pin afterwards; the scan inputs get theirs
once the chains are stitched. Run R12 had no unbuffered port and no slew
fault.

The stitch stage builds the ``scan_en`` tree and keeps it from repair. The
timer estimates no slew on a net under case analysis, so repair would not
find the slew of the upper levels, which span the die. The stage gives the
port a ``BUFx12f`` and puts a ``BUFx12f`` repeater halfway to the loads of
any ``scan_en`` driver that reaches further than 100 um, and again on the
new net. The ECO round can still open the tree to slew repair if the
routed block asks for it.

Notch pins
----------

The router reads the notch as an obstruction that starts on its edges, so
every pin on the notch floor and wall ends on it. It counted 1,132 markers
there that no wire mends (runs R8 to R10), and after two starts it rested
with the rest of the block unfinished. The route and ECO stages therefore
shorten those pins by 0.1 um while the router works and give them back
their full length before the database is written; there they meet only the
notch, which the sign-off engine does not read as an obstruction. The
floorplan's own obstruction on the pins' layers starts 1 um inside the
notch (see the layout notes).

After detailed routing every gap of every row is closed, with decap cells
(``DECAPx1`` to ``x10``) where they fit and fillers elsewhere, in each row's
Vt flavour, and the router runs again to mend the places where a decap's
M1 comes too near a wire. The taps stay. The kit's technology LEF states no
antenna rule, so the antenna check has nothing to count. Each detailed
route stops after 40 minutes (20 in the ECO round) with its markers left,
so that a route that does not close still ends its stage and reports them.

ECO round
---------

``eco_fix.tcl`` reads the routed database with its own extraction and
repairs what still fails: slew and load, setup on failing paths, hold at
missing ends, and slew again behind the hold cells. Every cell keeps its
place except new and resized ones, and each net whose pins were added,
removed or moved loses its wires, so that the router redraws those nets
alone. A block with nothing to repair but router markers is routed once
more. Decap and fill are taken out for the repair and put back behind it,
and the database and DEF are written before the final extraction, which
drops the router's patches. The result is ``build/backend/final.odb`` and
``final.def``, the files that the sign-off configuration names.

Late change
-----------

The stack parity change is laid onto the closed database, not run through
the flow again. The frozen RTL and flow stay as they are, and macros,
outline and pins keep their places. ``make eco-layout`` writes
``build/eco_backend/final.odb``, ``final.def``, ``final.v``, ``final.spef``
and ``final.gds``. The closed database is ``ECO_FROZEN_DB``
(``build/backend/final.odb`` by default), and its ``final.def``,
``final.v`` and ``final.spef`` are read from the same folder. The
patched netlist is ``build/eco/synth/ipf.v``, the synthesis of the patched
copy of the RTL (``make eco-synth``).

Patch
~~~~~

``scripts/eco_patch.py`` compares the netlist written from the closed
database with the synthesis of the patched RTL. Register names match
between the two, and gate and net names do not, so the netlists are
matched by function:

* Both are simulated on 4,096 words from the same values at every
  register output, macro output and input port. The bits of a bus share a
  value in most words (a small number, one bit set, all clear or all set),
  so that decodes such as the parity counter's address turn over.
* An endpoint (a register's data input, a clock gate's enable, a macro
  input or an output port) has changed when its words differ or when its
  cone reaches a new register. The registers of the patched netlist that
  the database lacks are added.
* The cone behind a changed endpoint is copied gate by gate until it
  reaches a net of the database that the SAT solver proves equal, under
  three further seeds and then exhaustively. Near-constant decodes agreed
  with the wrong net on all but one to three words of 4,096, so simulation
  alone is not enough.
* Where the change puts new logic in front of frozen logic, the loads of
  the frozen net move to the new net (a rewire, ``ECO_REWIRES`` in
  ``mk/eco_backend.mk``). The held taken candidate's live flag
  (``held_taken_valid & ~taken_parity_fail``) so feeds the resolver's
  arbitration as laid out, and scan inputs keep the old net. Both the
  simulation and the solver see the database with the loads moved, and an
  endpoint behind a rewire is unchanged once the solver proves it equal to
  its patched twin. Without the rewire the arbitration behind the flag
  changed 160 lane registers and four tag macro inputs, and their copied
  cones swept 962 cells of the database (trial E10).
* Where cheaper, the endpoint keeps its old net and is repaired as
  ``(old & !s) | (s & x)``, with ``s`` (one net or the AND of two) and
  ``x`` from the patched cone, again proved by the solver. Where the old
  net is low wherever ``s`` is high, as for a register that read zero, the
  repair is ``old | (s & x)``, one AND-OR gate. The register read-out
  costs one such gate and an inverter a bit, and the withdrawn lanes one
  AND gate each.
* Two large cones built differently (a lane's choice, for example) were
  left undecided by the solver at its limit of 20 million propagations.
  Ahead of a repair the patched cone is matched net by net from its leaves
  up, and every proved match is given to the solver as a cut for the later
  proofs, which then decide in seconds.

The patched RTL is synthesized with ``eco/synth.sdc`` on
top of the functional constraints. It gives the parity counter's own
paths 500 ps, which synthesis alone reads, because the counter's increment
was built as a chain of 19 gates that synthesis timed as met and the
routed block missed by 140.3 ps at SS (trial E11).

The patch is a table of new cells, nets and connections, and of the
endpoints that move onto new nets. New registers are scan flops, twins of
the synthesized ones. The script needs the ``pycosat`` Python module.

Layout
~~~~~~

``flow/eco_layout.tcl`` reads the closed database and its SPEF, removes
decap and fill, and opens an incremental global route. It applies the
patch and sweeps the logic that the moved endpoints leave without a load.
Each new register takes the clock net of the nearest register that shares
its clock in the patched netlist, so that it hangs on a leaf of the built
tree, and the scan enable net of the nearest scan flop.

A new cell is drawn to the mean of the placed pins that it reaches. A
cell that drives endpoints of the database goes beside them instead,
because the late input of an endpoint's repair is the old net, which
reached the endpoint before (drawn to its mean, one read-out repair gate
stood 100 um from its register in trial E12). Where the mean lies within
30 um of the stack macro, the cell goes to the nearest point of the 5 um
ring that the floorplan keeps free around the macro, and the placer
spreads cells that share a point. Spread evenly along the ring, the
refill check's gates of one path stood up to 60 um apart (E12). On the
first trial every new cell went into the ring, and the 2,135 nets of the
database that the patch of that trial tapped asked the global route for up
to 275% of the tracks beside the macro. All cells of the database are
locked while the placer legalizes the new ones, and are placed again
behind it.

The chains are traced back from ``scan_out``. Each chain takes a quota of
the new registers that brings it to the common length, so that the chains
stay balanced within one flop, and the pairs of a register and a chain
are taken nearest first while the chain's quota lasts. A register joins
its chain at the scan input of the flop after the nearest flop of that
chain, and a group of odd length ends on an inverter, so that every flop
behind it keeps its polarity. Buffers and inverters on a chain may also
drive logic, so the chain is never cut at one of them. Joined to the
nearest chain alone, the chains ran from 570 to 614 flops (E15). The
layout script writes the chain table of the new netlist to
``build/eco_backend/reports/scan_chains.tsv``, traced from the database.

The new cells, the new nets, and the nets of the database that new cells
load, with their drivers, are then repaired for slew, load, setup and hold
in both modes, with margins of 40 ps of setup and 20% of the slew and
load limits for the wires to come. Every other cell and net is kept from
the repair for the session, so that paths that the change does not touch
stay as they are. Cells that the repair resized or shifted count as
changed, and their nets are rerouted.

Every net whose pins changed loses its wires, and the incremental global
route and the router redraw those nets alone. A detailed route that stops
on a pin without access (DRT-1231) gets the nets of the instances that it
names opened as well, and runs again. No trial has stopped so far, so
this retry has not run. Decap and fill go back behind the first route,
and a second route mends their neighbourhood, as in the ECO round.

Routed, the change still broke the slew limit on 26 pins and a wave
select that it loads missed setup by 25.5 ps at SS, on cells outside the
repair's fence (E14). One repair round then follows on the extracted
block, as in the frozen block's last stage, open to every cell but kept to
sizes and new buffers, so that every net whose pins change belongs to a
changed cell. Its cells count as part of the change, and their nets are
routed again. In E15 it changed 44 cells and took setup at SS to +3.9 ps
and the slew misses to none.

Checks
~~~~~~

* ``make eco-count`` holds ``scripts/eco_count.py`` to the final DEFs of
  the frozen and changed block. It counts the standard cells added,
  removed, resized and moved (taps, decap and fill are not counted), and
  fails when they exceed 3% of the frozen standard cells, or when a macro,
  a pin or the outline differs. ``make eco-count-case`` shows it refusing
  ``tests/cases/eco_count_bad.def``, which breaks all four rules.
* ``make eco-except`` writes the start cells that the change removes, or
  resizes and the legalizer shifts, into the frozen table's ``except``
  list of ``signoff/ipf_eco.toml``, from the change list of ``make
  eco-count``. ``make eco-except-check`` fails when the committed list is
  not the layout's, and ``make eco-except-case`` shows it refusing a list
  that misses a removed cell.
* ``make eco-equiv`` proves ``final.v`` equal to the patched RTL, with the
  patched synthesis as hints.
* ``make eco-scan-shift`` runs the scan shift simulation on ``final.v``
  with the traced chain table.

Trial on the database of run R6
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The trial E6 laid the RTL patch as of commit 3d4d845 onto a copy of R6's
``final.odb`` (``make eco-layout ECO_FROZEN_DB=build/r6/final.odb
THREADS=4``). Figures are from its stage reports, ``make eco-count``,
``make eco-equiv`` and ``make eco-scan-shift``. Setup is at SS and hold
at FF in functional mode. R6's timing and slew figures are those that
the same session read before the change, and its router markers those of
its own ECO round.

.. list-table::
   :header-rows: 1

   * - Figure
     - R6
     - E6
   * - New registers
     -
     - 67
   * - Patch gates (copied and repair)
     -
     - 471
   * - Standard cells added, removed, resized, moved
     -
     - 862, 3, 160, 2
   * - Changed share of 58,887 standard cells
     -
     - 1.74%
   * - Nets rerouted
     -
     - 1,730
   * - Setup WNS (TNS)
     - -5.6 ps (-6.9 ps)
     - -378.2 ps (-1,032 ps)
   * - Hold WNS
     - +7.4 ps
     - +6.3 ps
   * - Slew violations at SS
     - 4
     - 6
   * - Router markers
     - 135
     - 142 (118 shorts)
   * - Equivalence with the patched RTL
     -
     - proved, 15 s
   * - Scan shift, 16 chains of 570 to 603 flops
     -
     - pass
   * - Wall time, peak memory
     -
     - 16 min on four threads, 4.3 GB

The patch took 2 minutes more. Macros, pins and the outline are
unchanged. Setup fails on three paths of the change itself. The
parity of the top entry is checked in the cycle that
``taken_valid`` and ``stack_parity_error`` are computed, behind the
32-way selection of ``top_pc``. On the worst path the cells of the
database bring the data to 1,234 ps at SS (a hold cell of the frozen block
among them), and the parity tree adds 450 ps against the 1,305 ps
required, so the two miss by 378.2 and 360.5 ps. ``stage_next_parity``
is 268.8 ps short. The register read-out misses by 15.1 ps at ``reg_rdata[13]``,
and an untouched path to ``line_data[297]`` reads -9.6 ps. Earlier trials
with the repair limited to the cells of failing paths read -620 to
-844 ps.

Trial on the database of snap12
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Design review row P-16 moved the parity check off the selection of the
popped entry. Trial E7 laid the RTL patch as of commit 07e6a8e onto a
copy of ``build/snap12/final.odb``, the routed database of commit 118d93a
(``make eco-layout ECO_FROZEN_DB=build/snap12/final.odb THREADS=4``).
The patch first stopped at bit 20 of the stack macro's output, because
another net of the database had the same simulated words and only the
first such net was tried. The patch script now tries each of them.

.. list-table::
   :header-rows: 1

   * - Figure
     - snap12
     - E7
   * - New registers
     -
     - 99
   * - Patch gates (copied and repair)
     -
     - 429
   * - Standard cells added, removed, resized, moved
     -
     - 661, 3, 29, 24
   * - Changed share of 55,340 standard cells
     -
     - 1.30%
   * - Nets rerouted
     -
     - 1,222
   * - Setup WNS (TNS) at SS
     - +20.9 ps (0)
     - -638.9 ps (-3,260.5 ps)
   * - Setup WNS at FF
     - +204.3 ps
     - -23.6 ps
   * - Hold WNS at FF
     - +10.5 ps
     - +9.9 ps
   * - Slew violations at SS
     - 0
     - 244
   * - Router markers
     - 100
     - 1,270 (1,132 at the notch)
   * - Equivalence with the patched RTL
     -
     - proved, 24 s
   * - Wall time, peak memory
     -
     - 7 min on four threads, 4.1 GB

The XOR tree no longer follows the selection, but the parity paths still
miss. The worst path now starts at the stack macro, whose clock arrives
at 413 ps and whose data leaves at 652.8 ps, and runs through the check
on the macro output, the flag selection and the gating of
``taken_valid`` to arrive at 1,967.6 ps against 1,328.7 ps required.
Its cells are LVT x1 cells on wires of up to 36 um, and an INVx1 of the
database that already drove a top-entry mux takes 151 ps. The setup
repair opened at -853.9 ps on this path and reported the six parity
ends as far behind the rest. It set them apart and sized none of their
cells, while the other 66 failing ends closed. Other misses are the
parity counter's incrementer (-89.4 ps) and ``reg_rdata[23]``
(-78.5 ps). The 244 slew violations lie on nets of the register
read-out that the patch taps.

The layout script routes with the notch pins at full length, while the
flow's own routes stop them 0.1 um short of the edge since commit
80f3d6c. The router therefore counts 1,132 markers between those pins
and the notch, which it cannot mend.

Trial E8 ran the same patch with a scratch copy of the layout script,
not committed, that calls the setup repair a second time and shortens
the notch pins around the routes as the flow's routes do. The second
repair set the same six ends apart, and timing came out exactly as in
E7. The router left 138 markers (100 on snap12, 142 in E6) in 8 min.

Open items of the late change
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The trials above (E6 to E8) came before the change closed. Trial E20
signed off (whole sign-off run, ``runs/signoff_eco_e20.txt``), and the
late change record gives the trials in between. What stays open:

* Cells beside the register read-out are not in the ring around the stack
  macro. The issue asked for new cells in the ring, and 579 of E20's 744
  patch cells sit beside the logic they tap, because drawn into the ring
  they crowded its tracks (first trial) and missed timing (E12).
* The scan_en repeater goes on any scan_en net with more than 350 um of
  routed wire in the frozen database (``scan_enable_max_wire``), a length
  rule taken from the net that E18 read over the slew limit; it does not
  read slew, which the flow's timer does not give on the scan_en tree.
* An endpoint that differs only where no simulated word goes would be
  taken as unchanged. Equivalence would then fail, and the patch would
  need more seeds or words. ``make eco-equiv`` proved E20.

Hand-off views
--------------

.. list-table::
   :header-rows: 1

   * - View
     - File under ``build/backend``
     - Notes
   * - GDS
     - ``final.gds``
     - KLayout, the kit's layer map, cells kept as instances, the SRAMs
       as empty cells; pin shapes on the pin datatype and copied to the
       drawn metal
   * - Abstract
     - ``views/ipf.lef``
     - each layer in use blocked over the two arms of the L; the notch is
       free
   * - Timing views
     - ``views/ipf_ss.lib``, ``ipf_tt.lib``, ``ipf_ff.lib``
     - one session per corner, functional SDC without driving cells
   * - Parasitics
     - ``views/ipf_ss.spef``, ``ipf_tt.spef``, ``ipf_ff.spef``
     - one set of extraction rules, so the three files hold the same RC
   * - Netlist
     - ``final.v``, ``views/ipf.v``
     - without taps, decap and fill
   * - SDC
     - ``views/ipf_func.sdc``, ``ipf_shift.sdc``
     - as timed on the final layout
   * - Pin table
     - ``views/ipf_pins.tsv``
     - every pin shape with its layer and centre

The kit's technology LEF has no overlap layer, so the abstract's outline
is the bounding box. A top that puts the cache into the notch must allow
that overlap.

IR drop
-------

The grid's supply pins stand under the chip's bumps, one on each M9 strap
of a bump's net under its 16 um pad, with a bump every 50 um and VDD and
VSS alternating (layout notes, Power grid). The sign-off configuration
feeds each rail at both ends and the middle of each pin (``make
ir-sources`` prints them). The sign-off command counts each macro at its
Liberty power plus the specification's figure (1.5 mW a line macro,
0.8 mW a tag macro, 1.0 mW the stack), and the limit is 3% per rail.

Results
-------

Run R19 (commit e48993f) on netlist cade8bec, from the stage reports; the
run records ``runs/route_1.rst`` and ``runs/route_2.rst`` have the runs
before it. Setup is at SS and hold at FF in functional mode. Up to the
global route the wires are estimated, then extracted. The sign-off
command's whole run on R19 passed (``runs/signoff_r19.txt``).

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - Router markers
     - Cells
     - Cell area (um2)
     - Wall time
   * - Clock tree
     - -49.7
     - -69.1
     - +6.9
     - 
     - 
     - 51,583
     - 7,797
     - 61 s
   * - Global route
     - -8.0
     - -47.3
     - +2.5
     - 0
     - 
     - 53,779
     - 7,928
     - 65 s
   * - Detailed route
     - +21.9
     - 0
     - +6.0
     - 
     - 0
     - 53,779
     - 7,928
     - 73 s
   * - ECO round
     - +21.9
     - 0
     - +6.0
     - 
     - 0
     - 53,788
     - 7,931
     - 34 s

Cells leave out taps, decap and fill, and the area leaves out the macros
too. Each stage peaked at 2.4 to 3.5 GB on 8 threads. On the final layout
the 1,918 registers on port paths clock within 20.3 ps of the mean arrival
at SS (301.6 ps), and the clock pins see at most 55.5 ps of slew at SS. No
pin is over a slew or load limit. The sign-off command read setup +23.9 ps
and hold +5.0 ps, and a static drop of 1.65%.

Open items
----------

* The enable paths of the clock gates pay for gates that sit about 175 ps
  ahead of the registers they feed (the clock skew report of R19: a fill
  input register at 349.7 ps against its gate at 125.6 ps); they met with
  the rest in R19.
* The DRC deck draws 165 of the die's 825 windows in each run, so a run
  checks a fifth of the die; R12's and R19's draws found nothing beyond a
  stock block's rules apart from R12's six M6.S.2.

