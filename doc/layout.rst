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
of the polygon. The router warns that the pins on the notch floor and wall
touch those obstructions; this is to be checked at detailed routing. The
L's core area is 64,000 um2.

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
     - group columns at x = 0 and 96.5, rows from y = 154.8 and 46.176
     - FN west column (bit half 0), N east column (bit half 1)
   * - Depth halves
     - depth 0 below depth 1 in each column
     -
   * - Tag pairs, banks 0 and 1 above, 2 and 3 below
     - x = 290.282 (FN) and 313.642 (N), y = 75.6 and 42.0
     - FN west, N east, pins facing the 15 um pair channel
   * - Stack
     - (213.158, 67.2)
     - N, pins west toward the inner corner

The bank field is 178 x 202.224 um. It leaves 15.158 um to the notch wall,
and its bottom is at 46.176 um. The gap between the two group rows is
15.024 um, the 15 um rounded up to the M4 pitch. The upper tag pair ends
15.135 um below the notch floor, since a macro must be flush with an edge
or at least 15 um from it, and flush with the floor would put it under the
fill pins. The lower pair therefore starts at 42 um, 3 um inside the
nominal 45 um of the south strip, at its east end. A soft blockage keeps global placement
out of a 5 um ring around the stack macro, which is the room for the late
change.

Rows stop 0.432 um beside and 0.54 um above and below a macro, so each
15 um channel keeps rows of about 14.1 um, which still get taps (rows
under 14 um beside a macro get none). Taps stand every 25 um, in a
checkerboard, with an end cap at each row end.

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
       ``line_valid``, ``line_ready``, ``redir_valid``, ``redir_ready``,
       ``redir_wave``, ``redir_pc``
     - 3 um from each corner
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
layer's tracks, and M5 pins skip the tracks under the M5 strap pairs. The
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
     - every port on its edge; ``fill_`` and ``req_`` buses in bit order
       from the inner corner
   * - Macros
     - 21, at N or FN, on the manufacturing grid, abutting or at least
       15 um from every edge of the L and from each other
   * - Scan
     - 16 chains traced from ``scan_in`` to ``scan_out`` through buffers,
       non-inverting, every scan flop on exactly one, lengths within one
   * - Settings
     - chain count, notch shares, starting utilization, spacings and top
       layers as the specification gives them

``make check-floorplan-case`` shows it refusing ``tests/cases/floorplan_bad.def``
(a turned macro, a macro too close to another, a cell and a pin in the
notch, a pin off its edge, fill bits out of order, a signal pin on M8, no
chains). ``make check-constraint-case`` shows the floorplan stage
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

Not done yet
------------

* The clock tree, hold repair and routing; the flow stops at detailed
  placement.
* The pins that touch the notch obstructions are unchecked against the
  router's spacing rules until detailed routing.
* Congestion is judged on the global route only.
