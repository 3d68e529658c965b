Moonstone-IPF layout notes
==========================

The layout takes the synthesized netlist of ``ipf`` through the floorplan,
the power grid, scan insertion and placement. Each stage is one script
under ``flow/``, run by the place and route tool in a session of its own,
and saves ``build/pnr/<stage>.odb`` and ``.def``. Every setting lives in
``flow/settings.tcl``, arranged by stage. The scripts find macros, flops
and ports by query, so a new netlist needs no edit unless its instance
names change. Which tool runs each step is written in ``tools/``.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Script
     - Work
   * - ``floorplan``
     - ``floorplan.tcl``
     - L outline, rows, tracks, notch keep-out, macros, pins, taps
   * - ``pdn``
     - ``pdn.tcl``
     - rails, straps, mesh, macro connections, feed-point pins
   * - ``scan``
     - ``scan_swap.tcl``
     - every flop replaced by its scan twin under the same name
   * - ``gplace``
     - ``global_place.tcl``
     - port register bands, timing- and routability-driven placement
   * - ``stitch``
     - ``scan_stitch.tcl``
     - 16 chains by location, ``scan_en`` buffer tree
   * - ``repair``
     - ``repair.tcl``
     - slew, load and fanout repair, setup repair
   * - ``place``
     - ``detail_place.tcl``
     - legalization, placement and grid checks, reports, ``place.v``
   * - ``congestion``
     - ``congestion.tcl``
     - global route of the placement and overflow at the inner corner

``make place`` runs the first seven. A stage reruns when the hashes of its
inputs change (its script, the settings, the constraints, any hook and the
database before it), not when a file date changes, and a stage whose
database comes out identical stops the chain there.

Outline
-------

The outline is the one of the plan's floorplan section, snapped to the
kit's grids:

* The width is 322.002 um, 5,963 sites.
* The height is rounded up to a multiple of 2.16 um, the common multiple
  of the row height (0.27 um) and the M4 pitch (0.048 um), which gives
  248.4 um. Macros flush with the top edge then have every pin on an M4
  track.
* The notch wall is at 0.6 of the width on the site grid (193.158 um).
* The notch floor is at 124.335 um, half a row above the row boundary at
  half height. The top rail of the rows beneath a boundary would straddle
  the floor, and the grid generator drops rails that leave the outline,
  which cut the supply of every cell in the top row.

The die is the L itself (six corners), so no row is made in the notch and
the grid stops at its edges. Routing obstructions on every layer cover the
notch as well, so that no wire can enter it whatever a later tool makes
of the polygon. On the notch pins' layers (M5 at the floor, M4 at the
wall) the obstruction starts 1 um inside the notch. The router's checker
marked every pin that ends on an edge against an obstruction there: 1,042
markers with 0.1 um of setback and strips between the pins (run R7),
none with 1 um. The checker counts the notch itself as an obstruction, so
wires keep off the edge between the pins without a strip. The L's core
area is 64,000 um2.

Macros
------

Macros are found by master name. The line macros' bank, bit half and depth
half come from their instance names (``u_line_b<bank>_h<half>_d<depth>``),
and the tag macros' bank likewise (``u_tag_b<bank>``). The patterns are in
the settings.

.. list-table::
   :header-rows: 1

   * - Macros
     - Place (um, lower left)
     - Orientation
   * - Bank 0 and 1 groups (upper row), bank 2 and 3 (lower row)
     - group columns at x = 0 and 89, rows from y = 154.8 and 46.176
     - FN west column (bit half 0), N east column (bit half 1)
   * - Depth halves
     - depth 0 below depth 1 in each column
     -
   * - Tag pairs, banks 0 and 1 above, 2 and 3 below
     - x = 290.282 (FN) and 313.642 (N), y = 75.696 and 42.096
     - FN west, N east, pins facing the 15 um pair channel
   * - Stack
     - (213.158, 67.296)
     - N, pins west toward the inner corner

The bank field is 178 x 202.224 um. It leaves 15.158 um to the notch wall,
and its bottom is at 46.176 um. The two columns of a group face each other
across a 22.5 um pin channel, and the two groups of a row stand back to
back, the macro edges without pins abutting. The gap between the two group
rows is 15.024 um, the 15 um rounded up to the M4 pitch. The upper tag pair
ends 15.135 um below the notch floor, since a macro must be flush with an
edge or at least 15 um from it, and flush with the floor would put it under
the fill pins. The lower pair therefore starts at 42.1 um, inside the
nominal 45 um of the south strip, at its east end. A soft blockage keeps
global placement out of a 5 um ring around the stack macro, which is the
room for the late change.

Rows stop 0.432 um beside and 0.54 um above and below a macro, so each
pin channel keeps rows of 21.6 um and each other 15 um gap rows of about
14.1 um, which still get taps (rows under 14 um beside a macro get none). Taps stand every 25 um, in a
checkerboard, with an end cap at each row end.

Bank field
----------

Each line macro has its 522 signal pins on one edge, on M4: ``rd_out``
on every M4 track of the lowest 12.3 um, ``wd_in`` on every track from
19.5 to 31.8 um, then the address, enables and clock. The macros block M1
to M4, so over a macro only M5 and M7 run north-south and M6 alone runs
east-west. In a pin channel both columns have a pin on each M4 track of a
pin span, so the M4 tracks there hold the pins' own stubs and nothing
else crosses the channel on M4 at those heights.

The data flow of one bank, and where it runs:

* Write data. Each fill data bit writes one column in each of the four
  banks (bit half 0 the west columns, half 1 the east), both depth halves.
  The fill registers stand along the notch floor. Each bit gets one buffer
  for each of the two pin channels, in the gap between the group rows at
  the channel's mouth, kept from repair. The bus runs from the floor up
  the 15 um channel by the notch wall and west along the row gap, and
  each buffer drives its column's four pins, two up the channel and two
  down. Left to repair, one buffer drove all eight pins, and the nets
  crossed the lower groups on M6 level with the write pins, where they
  shorted among the pins' vias (run R6: 106 of its 109 shorts).
* Read data. Each bank's 512 select gates (a depth half and the bank's
  select, kept as one net per bit by the RTL) stand 3 um into the channel
  beside the two read pins they take, and the four banks' results are
  joined in the south strip, between the two channel centres, beside the
  line output queue. The lower channels carry their own bank's 512 bits
  and the upper bank's 512 south. In the first synthesis half of these
  gates took inputs from two banks, and placement put them between
  opposite groups.
* Address and enables. Six address bits, the enable and the write enable
  of each macro come from the fill input's and the arbiter's logic in the
  resolver region, eight nets a macro. They are the longest paths into
  the far banks (run R8 at global route: fill address register to bank 2's
  address pins, -24.5 ps at SS).

Tracks that the flow offers and needs (pitches 0.036 um on M2 and M3,
0.048 um on M4 and M5, 0.064 um on M6 and M7; the grid takes no M6 or M7
track for straps and one track for each via stack):

.. list-table::
   :header-rows: 1

   * - Place
     - Direction, layers
     - Offered
     - Needed
   * - Pin channel, 22.5 um
     - north-south, M3, M5, M7
     - about 1,400
     - 1,536 at the lower channels' middle (1,024 read, 512 write); the
       rest runs over the macros, which offer about 1,150 a column on M5
       and M7
   * - Row gap, 15.0 um
     - east-west, M2, M4, M6
     - about 930
     - 512 write bits west to the far channel
   * - Over one lower group, 93.6 um
     - east-west, M6
     - about 1,460
     - 500 to 600 nets at each cut across the group on the placement's
       global route (840 before the write buffers and the queue's region)
   * - South strip between the channels, 46.2 um
     - east-west, M4, M6
     - about 1,680
     - 1,024 read bits from the two channels to the joins

The stage that sets the write buffers, the select gates and the queue's
region is the global placement (``flow/global_place.tcl``). The select
gates are set beside their pins after a first placement, held there while
the rest is placed again, and then legalized; a fence round each channel
would have held them too, but the detailed placer then takes no other
cell into it, and the buffers behind the gates landed 80 um away.

Pins
----

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Order from the starting corner
     - Span
   * - South, west to east
     - M5
     - ``line_data``, ``line_addr``, ``line_wave``, ``line_epoch``,
       ``line_valid``, ``line_ready``
     - 10 to 180 um, under the bank field
   * - South, west to east
     - M5
     - ``redir_valid``, ``redir_ready``, ``redir_wave``, ``redir_pc``
     - 183 um to 3 um from the east corner
   * - West, south to north
     - M4
     - ``reg_rdata``, ``reg_wdata``, ``reg_addr``, ``reg_req``,
       ``reg_write``, ``reg_ack``, ``clk``, ``rst_n``, ``scan_en``,
       ``scan_in``, ``scan_out``
     - 3 to 42 um, below the bank field
   * - Notch floor, from the inner corner east
     - M5
     - ``fill_valid``, ``fill_ready``, ``fill_id``, ``fill_data``
     - the whole floor
   * - Notch wall, from the inner corner north
     - M4
     - ``req_valid``, ``req_ready``, ``req_id``, ``req_addr``
     - 40 um from the corner, beside the ORT

Each bus runs from bit 0. Pins are spread evenly over the span on the
routing tracks of their layer, and M5 pins skip the tracks under the M5
strap pairs. The line port's pins stand under the bank field, between and
round the two channels whose read data they take; spread over the whole
edge, they drew the queue away from one channel and that channel's data
across the macros. Each port but the clock and the scan ports gets a
buffer before global placement, kept from repair and moved onto its pin
after it; the scan inputs get theirs once the chains are stitched, and
``scan_en`` its port buffer and repeaters with its tree. The
floorplan stage writes every pin's edge, layer and position, and
``make pin-order`` copies that table to ``runs/ipf_pin_order.tsv`` for
the integration notes.

Power grid
----------

.. list-table::
   :header-rows: 1

   * - Layer
     - Shape
     - Width (um)
     - Pitch (um)
   * - M1, M2
     - rails on the rows
     - 0.018
     - 0.54
   * - M5
     - vertical strap pairs over logic and macros
     - 0.12
     - 5.4
   * - M6
     - horizontal strap pairs
     - 0.288
     - 5.4
   * - M8, M9
     - mesh
     - 1.6
     - 24

M7 carries no supply, so that the buses keep it. M6 and M8 both run
east-west and never cross, so the mesh drops onto the M5 straps through
stacked vias; those and the M8 to M9 vias take cut pitches of 0.078 and
0.114 um, since the default arrays break the kit's spacing rules. The
macros' supply pins are M4 bars across their width, and every M5 strap
that passes over a macro drops onto them.

The block's supply pins are not the whole M9 mesh. A pin 16 um long is
cut on the M9 strap nearest each point of a 50 um bump grid, VDD and VSS
alternating, which gives 11 feed points a net. Their places are written to
``build/pnr/reports/feed_points.tsv`` for the power sources of the IR
analysis.

Scan
----

After the floorplan every plain flop (``DFFHQNx1`` to ``x3``) is replaced
by its scan twin (``SDFHx1`` to ``x3``) under the same instance name, with
``SE`` on ``scan_en``. A flop without a scan twin stops the stage.

After global placement the scan flops are ordered along a serpentine over
20 um bands of the die and cut into 16 runs of equal length, which
balances the chains to within one flop. A chain never ends on the first
stage of the reset synchronizer or on a flop that drives a clock gate's
enable; such a tail is moved one place up. ``SDFH`` has only ``QN``, so
every hop inverts: the flop at an odd place of a chain holds the
complement of the bit shifted in, and a chain of odd length ends on an
inverter, so that every chain passes its data through uninverted. The
stitch stage writes ``build/pnr/reports/scan_chains.tsv`` with each
chain's flops in order and the polarity each holds, for the scan shift
simulation.

``scan_en`` gets a tree of its own. Leaf clusters of at most 24 loads and
40 um are each driven by a ``BUFx4`` at their centre, and the levels above
by ``BUFx12f``; loads that take the complement hang under one inverter.
The tree's nets are kept from repair, which otherwise chains the leaf
buffers one behind another. Both modes hold ``scan_en`` constant, so
timing never sees a slew on the tree, and its sizes are set by rule.

Placement
---------

Placement is timed in functional mode (``constraints/ipf_func.sdc``) at
the slow corner, with the SDC's 5% derate, 10% on the macros, the clock
uncertainty and an ideal clock. The layout SDC that leaves ``scan_en``
free is meant for hold repair of the shift paths once the clock tree is
built; before that it only adds setup paths from ``scan_en`` that no mode
has, and the placer spent a chain of inverters on them.

The registers on each port are held to a band 10 um deep along the port's
edge (the south band holds the line output and redirect input registers,
the notch floor band the fill input registers, the wall band the request
registers, the west band the register port). Left free, the placer pulled
them toward their logic, since an ideal clock leaves the port budgets
slack (see the run record of the first placement).

Checks
------

``make check-floorplan`` holds the placed DEF and the settings to the
floorplan and scan targets, with ``scripts/check_floorplan.tcl`` in a
plain OpenROAD session. It fails on any miss and on anything it cannot
read.

.. list-table::
   :header-rows: 1

   * - Item
     - Rule
   * - Outline
     - an L with its notch at the north-east, 40% of the width by 50% of
       the height (within 0.5%)
   * - Utilization
     - cells (without taps and end caps) and macros over the L's core,
       49% to 62%
   * - Notch
     - no instance, row, pin, wire or strap in it
   * - Layers
     - no signal pin or wire above M7
   * - Pins
     - every port on its edge and on a routing track of its layer;
       ``fill_`` and ``req_`` buses in bit order from the inner corner
   * - Macros
     - 21, at N or FN, on the manufacturing grid, abutting or at least
       15 um from every edge of the L and from each other
   * - Scan
     - 16 chains traced from ``scan_in`` to ``scan_out`` through buffers,
       non-inverting, every scan flop on exactly one, lengths within one
   * - Settings
     - chain count, notch shares, starting utilization, spacings and top
       layers as the specification gives them

``make check-floorplan-routed`` holds the routed block to the same items,
reading each routed wire by its path points and layers.
``make check-floorplan-case`` shows it refusing ``tests/cases/floorplan_bad.def``
(a turned macro, a macro too close to another, a cell, a pin and a wire in
the notch, a pin off its edge, pins off their tracks, fill bits out of
order, a signal pin on M8, no chains). ``make check-constraint-case`` shows the floorplan stage
stopping on a constraint that matches nothing
(``tests/cases/constraint_unmatched.sdc``). Every stage also stops on a
gap that the constraint check finds, and the placement stage on a cut
supply.

Running
-------

``make place THREADS=8`` runs the flow on ``build/synth/ipf.v``, or on the
netlist that ``PNR_NETLIST`` names. ``make congestion``, ``make picture``
(``runs/ipf_placed.png`` and ``runs/ipf_inner_corner.png``),
``make pin-order``, ``make check-floorplan`` and ``make early`` (the
sign-off command's early run on ``build/pnr/place.def``) follow it.
