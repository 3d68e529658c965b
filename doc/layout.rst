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
     - ``pdn.tcl``, ``grid.tcl``
     - rails, straps, macro grids, via stacks, feed pins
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
     - group columns at x = 0 and 89, rows from y = 154.704 and 45.984
     - FN west column (bit half 0), N east column (bit half 1)
   * - Depth halves
     - depth 0 below depth 1 in each column, 0.096 um apart
     -
   * - Tag pairs, banks 0 and 1 above, 2 and 3 below
     - x = 290.282 (FN) and 313.642 (N), y = 75.696 and 42.096
     - FN west, N east, pins facing the 15 um pair channel
   * - Stack
     - (213.158, 67.296)
     - N, pins west toward the inner corner

The bank field is 178 x 202.416 um. It leaves 15.158 um to the notch wall,
and its bottom is at 45.984 um. The two columns of a group face each other
across a 22.5 um pin channel, and the two groups of a row stand back to
back, the macro edges without pins abutting. The two depth halves of a
column stand 0.096 um apart, two M4 pitches: the first read pin of a line
macro lies 48 nm above its lower edge, and on a macro below it the wire
into that pin, and the two macros' M4 obstructions, would break the kit's
72 nm spacing to wide metal (runs R16 to R18). The gap between the two
group rows is 15.024 um, the 15 um rounded up to the M4 pitch. The upper tag pair
ends 15.135 um below the notch floor, since a macro must be flush with an
edge or at least 15 um from it, and flush with the floor would put it under
the fill pins. The lower pair therefore starts at 42.1 um, inside the
nominal 45 um of the south strip, at its east end. A soft blockage keeps
global placement out of a 5 um ring around the stack macro, which is the
room for the late change.

The speed grade (``ipf_1100``) is placed by the same rules, and its macros
stand where they stand here: no report of the grade's runs asked for a
move. Its worst paths at 909 ps ran between registers and through clock
gate enables, with the macro classes (line macro reads and writes, the tag
macros' addresses) closing with 15 to 22 ps to spare on the grade's first
layout (speed grade record, G1). The grid, its feed points, the pins and
the pin order come out identical to the block's.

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
  beside the lower of the two read pins they take, clear of the write
  pins of the depth-0 macro (halfway between the read pins they stood in
  front of those, where run R12 left 56 M6 shorts), and the four banks'
  results are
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

The grid stage builds the grid with ``flow/grid.tcl``. It is sized for
the static drop limit of 3% of 0.7 V a rail (21 mV) at the power that the
sign-off command counts (110 mW, see the plan, Power grid and routing).

.. list-table::
   :header-rows: 1

   * - Layer
     - Region
     - Shape
     - Width (um)
     - Pitch (um)
   * - M1, M2
     - rows
     - rails
     - 0.018
     - 0.54
   * - M5
     - logic and line macros
     - vertical strap pairs, 0.072 um apart
     - 0.12
     - 5.4
   * - M5
     - tag macros
     - vertical strap pairs, 0.072 um apart
     - 0.12
     - 1.08
   * - M5
     - stack macro
     - vertical strap pairs, 0.072 um apart
     - 0.12
     - 2.16
   * - M6, M7
     - none
     - via pads only
     -
     -
   * - M8
     - whole block
     - horizontal strap pairs, 1.024 um apart
     - 1.6
     - 5.248
   * - M9
     - whole block
     - vertical strap pairs, 0.04 um apart
     - 0.48
     - 1.04

.. list-table::
   :header-rows: 1

   * - Vias
     - Where
     - Cuts
     - Pads
   * - M2 to M5
     - each M5 strap over a rail
     - 3 V2, 2 V3, 2 V4
     -
   * - M4 to M5
     - each M5 strap over a macro's supply bar
     - 2 V4
     -
   * - M5 to M8
     - logic, line and stack macros
     - one each of V5, V6 and V7
     - M6 70 x 32 nm, M7 32 x 70 nm, one track each
   * - M5 to M8
     - tag macros
     - three rows of one cut, 0.078 um apart
     - M6 54 x 210 nm, M7 32 x 210 nm
   * - M8 to M9
     - every crossing
     - 4 x 14 at 0.114 um
     -

The M5 straps keep the pitch and offset that the floorplan's pin placement
skips.

Via stacks
~~~~~~~~~~

The stacks from M5 to M8 of run R2 had 20 cuts a layer in one column
under each 1.6 um M8 strap, and landed pads 1.536 um tall on M6 and M7.
The deck allows M6 640 nm tall (M6.W.2), and the M7 pads, no wider than
their cuts, left the end cuts of V7 without the 11 nm enclosure of
V7.M7.EN.1. The stacks now have one cut a layer, and three rows of them
over the tag macros (210 nm). Each one-cut stack is aligned to an M7 track,
and the M8 strap centres sit on M6 tracks, so that its V5, V6 and V7 cuts
line up, and its pads take one track on each layer. pdngen fills each
one-cut M6 pad to the layer's least area with a shape 54 nm tall, which
would take three tracks, so the grid script redraws that fill 32 nm tall
and 70 nm long.

``make grid-drc`` writes the grid stage without the netlist's unplaced
cells, merges its GDS and runs the sign-off command's drc on it alone
(``SEED`` draws other windows). On this grid it found no rule beyond a
stock block's in four draws (the default and seeds 2 to 4, each 165 of
the die's 825 windows), and 22,557 to 23,938 markers in six rules that
stock blocks break too, the dense M9's M9.S.6 and M9.S.8 among them.
R2's routed layout had 146 M6.W.2, 34 V7.M7.EN.1 and 2 M6.S.2 markers.
The command's grid check (supply pins, connection, feed) passes on the
same layout.

M6 and M7
~~~~~~~~~

Neither layer carries straps. In run R2's grid the M6 strap pairs over
the line-macro columns spread the current of the stacks, which met each
M5 strap only every 24 um, sideways among the M5 straps. The command's
current file of R2 has them carrying 72 uA on average and up to 0.61 mA
on VDD over the columns. Here every M5 strap meets a stack of its net
every 5.248 um. In a trial with the same M6 straps put back between the
stack rows, the worst drop fell by 0.03 mV on VDD and 0.7 mV on VSS, and
no point by more than 1.8 mV, so none is kept. M6 over the bank field
then loses one track at each M8 strap (2 of 82 tracks, 77 over the
field's height), where R2's straps and pads took about a quarter of it.
M7 loses the track over each M5 strap to a pad at every M8 strap of its
net (2 of 84 tracks).

Feed
~~~~

The chip's bumps stand every 50 um from (25, 25) um, VDD and VSS
alternating, each a 16 um pad. A pad joins every M9 strap of its net
whose centre lies under it, over the length it covers. The bumps do not
stop at the block, so a pad that overhangs the east edge (x = 325 um) or
the notch floor (y = 125 um) joins the straps under its overhang. With
M9 at 1.04 um a pad joins 15 or 16 straps, and one at the east edge 4
or 5, which makes 208 feed pins on VDD and 206 on VSS. The grid stage
gives each strap its pin and writes them to
``build/pnr/reports/feed_points.tsv``, and ``make ir-sources`` prints
them, three points a pin, for the sign-off configuration.

Sizes from the current
~~~~~~~~~~~~~~~~~~~~~~

Currents are per rail at the sign-off command's count (run R6's power
run), at 0.7 V.

.. list-table::
   :header-rows: 1

   * - Load
     - Power (mW)
     - Current (mA)
     - Area (um2)
     - Current density (uA/um2)
   * - Line macro
     - 4.24
     - 6.05
     - 1,556
     - 3.9
   * - Tag macro
     - 6.10
     - 8.71
     - 281
     - 31
   * - Stack macro
     - 3.71
     - 5.30
     - 702
     - 7.5
   * - Standard cells, all
     - 14.0
     - 20.0
     - about 37,000
     - 0.54
   * - Block
     - 109.9
     - 157
     -
     -

* A one-cut stack from M5 to M8 is 28.2 ohm (V5 11.8, V6 and V7 8.2
  each). Over a line macro an M5 strap of each net every 5.4 um and an M8
  strap every 5.248 um give each stack 28 um2 of macro, 0.11 mA and
  3.1 mV. The M5 strap between two stacks (3.86 ohm/um, 21 uA/um) adds
  i r L^2 / 8 = 0.3 mV.
* A tag macro draws eight times that density, which at the same spacing
  would drop 25 mV in the stacks alone. Its M5 straps are at 1.08 um and
  its stacks have three cuts a layer (9.4 ohm), which gives 0.18 mA and
  1.7 mV a stack and 0.4 mV along M5. Only one or two straps at 5.4 um
  would meet its 8.36 um wide supply bars. Five rows would save 0.75 mV
  at the worst tag, for pads 366 nm tall.
* The stack macro takes M5 at 2.16 um with one-cut stacks: 0.09 mA and
  2.4 mV a stack. Its own drop is 4 mV, against 8.5 mV on the core's
  straps alone and 2.6 mV with five-row stacks, which would cost the M6
  tracks that the inner corner needs.
* Over logic a stack serves 28 um2, 15 uA and 0.4 mV. The rails (M1 and
  M2 in parallel, 28 ohm/um) carry about 0.3 uA/um between M5 straps
  5.4 um apart, 0.03 mV.
* M8 is 1.6 um wide, under the 1.805 um from which the LEF asks two cuts
  from below, at its least spacing of 1 um (1.024 um, on the M6 track
  pitch). Each M8 strap costs an M6 track over the bank field, so M8
  stays at a third of the area for each net (1.3 ohm a square east to
  west). In trials, 1.8 um straps lowered the worst tag by 0.3 mV, and
  M8 as dense as M9 by 3.9 mV, for five times the M6 tracks. M9
  carries neither signals nor stacks and is as dense as the LEF allows
  (straps under 0.5 um are 40 nm apart): 46% for each net, 0.87 ohm a
  square north to south.
* An interior bump feeds about 10 mA. Spread over the mesh from a pad of
  8 um radius to 35 um, I Rs ln(r/a) / 2 pi with Rs about 1.1 ohm a
  square gives 2.5 mV. The tag macros (35 mA a rail along the east edge)
  are fed from the bumps at x = 275 and 325 um, 15 to 50 um away east to
  west, and that spread is their largest share.
* The M8 to M9 vias are 56 cuts of 6.3 ohm, 0.11 ohm a crossing, and
  carry a few mA at most.

Drop
~~~~

``make ir-estimate`` is our own static drop analysis. It reads a placed
block (``IR_DB``), builds this tree's grid on it, sets each instance's
power from a sign-off power run (``IR_POWER``) plus the specification's
macro figure, as the command counts them, gives every layer the kit's
resistance (M8 and M9 take M7's 0.401 ohm a square, as the command's do)
and feeds each rail at the sign-off configuration's source points.
``make ir-shares`` repeats it, first with every M9 strap fed each 5 um
instead of at the bumps, then with the mesh, the stacks, the M5 to M7
straps and V4 made nearly ideal in turn (a thousandth of their
resistance), from the top down. What each step removes at the first run's
worst macro and worst cell is that part's share, and what the last leaves
is the rails'. The feed share is thus what the bump pads cost against a
mesh fed everywhere, the spread from the pads through M9 and M8.

Run R2's grid, on run R6's placement and power run (its own grid kept,
``IR_KEEP_GRID=1``), in mV:

.. list-table::
   :header-rows: 1

   * - Net
     - Worst
     - Drop
     - Feed
     - M8, M9
     - Stacks
     - M5, M6 straps
     - V4
     - Rails
   * - VDD
     - tag macro b1
     - 114.5
     - 42.7
     - 3.0
     - 3.0
     - 64.4
     - 0.8
     - 0.6
   * - VDD
     - cell row beside b1 (313.1, 81.8 um)
     - 102.5
     - 42.0
     - 2.8
     - 2.3
     - 55.3
     - 0.0
     - 0.1
   * - VSS
     - tag macro b3
     - 116.7
     - 44.5
     - 2.0
     - 2.8
     - 64.4
     - 1.2
     - 1.8
   * - VSS
     - cell row beside b3 (313.1, 59.9 um)
     - 94.9
     - 44.4
     - 2.1
     - 1.8
     - 46.5
     - 0.0
     - 0.1

The tag macros are the worst on both rails. Each 8.36 um wide macro meets
one or two M5 straps at 5.4 um, which carry its 8.7 mA for up to 12 um to
the next M8 strap of the net (24 um apart), and the feed at one M9 strap
a bump, 15 to 90 um from the tags, adds the rest. The cells beside them
share those straps. The command read 89.6 mV on VDD and 102.9 mV on VSS
on R2's own layout, and our estimate of R6's routed block on the same
grid reads 15 to 30% above it.

This grid, on the same placement and power run:

.. list-table::
   :header-rows: 1

   * - Net
     - Worst
     - Drop
     - Feed
     - M8, M9
     - Stacks
     - M5 straps
     - V4
     - Rails
   * - VDD
     - tag macro b3
     - 13.1
     - 8.9
     - 0.1
     - 1.9
     - 1.1
     - 0.3
     - 0.7
   * - VDD
     - cell in bank 3's channel (143.6, 115.8 um)
     - 8.2
     - 1.1
     - 0.0
     - 3.3
     - 0.7
     - 0.2
     - 2.8
   * - VSS
     - line macro b0, half 0, depth 1
     - 9.4
     - 4.4
     - 0.0
     - 3.6
     - 1.3
     - 0.1
     - 0.1
   * - VSS
     - cell in bank 3's channel (143.7, 119.3 um)
     - 9.6
     - 2.0
     - 0.0
     - 3.4
     - 0.7
     - 0.2
     - 3.3

At the tag macros the spread from the pads is now most of the drop, and
in bank 3's channel, among repair's buffers, the one-cut
stacks and the rails share it.

.. list-table:: Worst drop in mV, against 21 mV
   :header-rows: 1

   * - Grid, block, analysis
     - VDD macro
     - VDD cell
     - VSS macro
     - VSS cell
   * - R2's grid, R6 placement, ours
     - 114.5
     - 102.5
     - 116.7
     - 94.9
   * - R2's grid, R6 routed, ours
     - 116.7
     - 106.2
     - 118.5
     - 96.6
   * - R2's grid, R2 routed, the sign-off command
     - 89.6
     - 87.6
     - 102.9
     - 89.5
   * - This grid, R6 placement, ours
     - 13.1
     - 8.2
     - 9.4
     - 9.6
   * - This grid, R6 routed, ours
     - 13.2
     - 15.2
     - 9.5
     - 12.4

Our worst for this grid is 15.2 mV (2.2%) on VDD and 12.4 mV (1.8%) on
VSS.
R6's placement lacks the clock tree and the hold cells (4.4 mW of the
power run), so R6's routed block, with this grid built on it, is shown
too. Its worst cells are the macro clock buffers in the tag pair channel
(x = 312.6 um), beside the tag macros.

In a trial without the pads that overhang the east edge and the notch
(370 feed pins), the estimate at the tag macros rose to 18.7 mV on VDD and
24.5 mV on VSS. The margin at the tags therefore rests on the chip's
bumps standing where the feed model puts them.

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
       the height (within 0.5%), its bounding box at most 79,986 um2
       (71,986 um2 for the compact derivative); the box and L areas are
       printed
   * - Utilization
     - cells (without taps and end caps) and macros over the L's core,
       49% to 62% (55.3% to 68.3% for the compact derivative, whose
       starting figure is 58.3%)
   * - Notch
     - no instance, row, pin, wire or strap in it
   * - Layers
     - no signal pin or wire above M7
   * - Pins
     - every port on its edge and on a routing track of its layer;
       ``fill_`` and ``req_`` buses in bit order from the inner corner
   * - Macros
     - 21, at N or FN, on the manufacturing grid, abutting or at least
       15 um from every edge of the L and from each other, but for the
       0.096 um between the two depth halves of a line macro column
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

Compact derivative
------------------

The level ``ipf_compact`` lays out the ECO version's netlist (the
patched copy's synthesis at 960 MHz, ``build/eco/synth/ipf.v``) again in
an L whose bounding box is at most 71,986 um2, 90% of the block's. The
flow, its scripts and their rules are the block's. What differs is set in
``flow/compact_settings.tcl``, which the flow reads after its own
settings, and each new rule is off in the block's settings, so that the
released layouts rebuild unchanged.

Outline
~~~~~~~

The block's arrangement does not shrink in height. Its width is the upper
bank row (two groups back to back, 178 um) plus the 15 um channel to the
notch wall, so W >= 322 um and the box leaves H = 222.48 um on the
2.16 um grid. The four macros of a column take 187.39 um, and the
35.1 um left cannot hold both the row gap (512 write bits, 8 um at full
use of M2, M4 and M6, plus the write buffers at the channel mouths) and
the south strip (1,024 read bits, 28 um at full use of M4 and M6). The
width goes instead:

* The field stands flush with the notch wall. With the notch at 40% of
  the width, W >= 178 / 0.6 = 296.667 um, snapped up to the site
  (0.054 um): W = 296.676 um. The wall is the field's east edge,
  x = 178.000 um, which is off the site grid by 0.016 um; the rows of the
  upper arm end one site short of it.
* The box then allows H <= 242.64 um, and the largest multiple of
  2.16 um is H = 241.92 um. The field (202.416 um) leaves a south strip
  of 39.504 um.
* The notch floor stands half a row above the middle row boundary, at
  y = 121.095 um, as in the block.

.. list-table::
   :header-rows: 1

   * - Figure
     - Block
     - Compact derivative
   * - Bounding box
     - 322.002 x 248.4 um, 79,985 um2
     - 296.676 x 241.92 um, 71,772 um2
   * - Notch
     - 128.844 x 124.065 um, 40.0% x 49.9%
     - 118.676 x 120.825 um, 40.0% x 49.9%
   * - L area
     - 64,000 um2
     - 57,433 um2
   * - Starting utilization (after scan insertion)
     - 52.2%
     - 58.3% (6,768 um2 of cells, 26,723 um2 of macros)
   * - Channel at the notch wall
     - 15.158 um
     - none
   * - Row gap
     - 15.024 um
     - 15.024 um
   * - South strip
     - 45.984 um
     - 39.504 um

The box, L area, notch and utilization are those that
``make compact-checks`` (the floorplan check, ``CHECK_LEVEL=ipf_compact``)
measures on the scan stage's and the placed DEF of trial C5; the placed
figure is 59.9%.

Macros
~~~~~~

The bank groups keep their order, orientations and spacing: group row 0
(banks 0 and 1) from y = 148.224 um to the top edge, group row 1 (banks 2
and 3) from 39.504 to 133.2 um, each group's west column mirrored (MY)
with its pins east, the east column at R0 with its pins west, the depth
halves 0.096 um apart. Bank 1's and bank 3's east columns now end on the
notch wall. The tag pairs stand against the east edge as in the block,
the upper pair's top 15.015 um below the floor (72.48 to 106.08 um) and
the lower pair below it (38.88 to 72.48 um), at x = 264.956 to
296.676 um with a 15 um channel between the macros of a pair. The stack
macro stands 20 um east of the wall, from y = 64.08 to 106.08 um. Its
5 um ring was room for the late change, which the netlist holds, so the
derivative keeps none. The resolver region beside the lower bank row is
118.7 x 81.6 um, against 128.8 x 78.4 um and the 15 um wall channel in
the block.

Buses and tracks
~~~~~~~~~~~~~~~~

The write bus, the read buses and the addresses take the block's paths
(see Bank field), but for the fill bus's way from the floor to the row
gap. With no channel at the wall, every net from the resolver to the
field crosses bank 3's east column at the wall on M6, the only layer
there that runs east-west, below the floor, and turns north over the
column's top 12.1 um on M5 and M7 to reach the row gap. The request
pins stand on the wall at the row gap's mouth, and their registers in
the gap's last 10 um, which the gap's blockage leaves free.

.. list-table::
   :header-rows: 1

   * - Cut
     - Direction, layers
     - Offered
     - Needed
   * - Pin channel, 22.5 um
     - north-south, M3, M5, M7
     - about 1,400, as in the block
     - 1,536 at the lower channels' middle, the rest over the macros
   * - Row gap, 15.024 um
     - east-west, M2, M4, M6
     - about 930
     - 512 write bits west to the far channel, 48 request nets at the
       east mouth
   * - Fill bus crossing at the wall, below the floor
     - east-west, M6
     - 1,275 over the 81.6 um from the strip to the floor
     - 779 nets on trial C2's global route (512 fill data, the request
       port's, the rest resolver to field), the top 46 um nearly full;
       with the fill registers spread down the wall (C5) no edge over
   * - The same, north over the column's top 12.1 um
     - north-south, M5, M7 over 33.25 um
     - about 1,150
     - about 560, and the lower channel's overflow
   * - South strip, 39.5 um
     - east-west, M4, M6
     - about 1,440 (block: 1,680)
     - 1,024 read bits, 71% (block: 61%)
   * - Inner corner, the gcell row that the floor cuts
     - east-west, M6
     - 4 tracks at the wall
     - none on the final global route (closed to it)

Pins
~~~~

Every port keeps its edge, layer and order along the edge. Spans follow
the shorter edges.

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Pins
     - Span (um)
     - Mean pitch (um)
   * - South, line port
     - M5
     - 562
     - 10 to 180, under the bank field
     - 0.30
   * - South, redirect port
     - M5
     - 55
     - 183 to 293.7
     - 2.0
   * - West
     - M4
     - 118
     - 3 to 35.5, below the field (its bottom is at 39.5)
     - 0.28
   * - Notch floor
     - M5
     - 518
     - 181 to 293.7
     - 0.22
   * - Notch wall
     - M4
     - 48
     - 133.7 to 147.7, the row gap's mouth (12.6 um above the floor)
     - 0.29

``make compact-pin-order`` holds the floorplan's pin table to
``runs/ipf_pin_order.tsv`` by edge, layer and order.

Placement rules
~~~~~~~~~~~~~~~

* Write buffers and select gates take the block's rules: a buffer for
  each fill data bit and channel at the channel's mouth in the row gap,
  each bank's select gates beside the lower read pin that they take.
* Soft blockages cover the four pin channels at global placement. On the
  first trial (C1) the logic that the block's wall channel held went into
  the bank channels instead: 2,208 um2 of cells there against 1,460 um2
  in the block, the router's predicted crowding rose fourfold (100,089
  against 27,075 markers of its check on the placed block), and the
  resolver's clock and data crossed the wall column twice. With the
  blockages (C2) the channels hold 408 um2, the select gates and their
  buffers, and the crowding fell to 6,938.
* The fill registers' band under the floor is 30 um deep, against 10 um
  for the other edges. With 10 um, the 512 fill data nets left the band
  westward in the crossing's top rows and filled them, one gcell edge
  over after the repairs (C3); spread over 30 um (C5), they cross lower.
* The gcell row that the floor cuts offers 4 M6 tracks at the wall, and
  the global route put 5 nets in it in every round (C2). It is closed to
  the global route over the last 2 um before the wall
  (``inner_corner_closure``).
* The south strip's region for the line output queue is 37.5 um tall.

Feed pads
~~~~~~~~~

The pads keep the block's offset on the bump map: 16 um every 50 um from
(25, 25) um, VDD and VSS alternating. The block has 24 pads inside the L
and 5 over its east edge and notch floor; the derivative keeps 25, and
loses the three at x = 325 um. Of the two that the floor cuts to 4 um,
only one can feed, since the M9 straps stop at the last M8 strap of their
net: with the block's M8 offset the VSS straps end 0.2 um inside the pad
at (275, 125) um, and the upper tag pair's nearest VSS pad would be
32 um away. The derivative's M8 straps trade VDD and VSS
(``m8_offset`` 3.6 um), so that pad feeds VSS, and the one at
(225, 125) um feeds nothing. Each tag pair then has a pad of each net
within 20 um: VDD at (275, 75) um between the pairs, VSS at (275, 125)
um 11 um above the upper pair and at (275, 25) um 6 um below the lower
one.

Our estimate (``make compact-ir-estimate``, the ECO version's sign-off
power table, 105 mW on instances that the derivative shares by name) on
the placed derivative, at the worst tag macro:

.. list-table::
   :header-rows: 1

   * - Trial
     - VDD (mV)
     - VSS (mV)
   * - C1, block's M8 offset
     - 10.7
     - 19.2
   * - C1, M8 straps traded
     - 10.6
     - 15.8
   * - C5 (the closing placement)
     - 10.9
     - 15.9

The limit is 21 mV. The sign-off command read 9.3 mV (VDD) and 11.7 mV
(VSS) on C5's routed layout, both at the tag macros, so the heavier
stacks over the tags kept in reserve were not needed.

Spare cells
-----------

The derivative is the next part to tape out, so its base layers carry
spare cells for changes made in metal alone. ``flow/spare_cells.tcl``
inserts them during global placement when ``spare_clusters`` is set (the
derivative's settings only), after the select gates are set beside their
read pins and before the incremental placement:

* The die is cut into 25 um squares from its lower left corner. A square
  whose rows, less macros and hard blockages, hold at least 20 um2 gets
  one cluster: 75 squares in the compact L, the row gap, the pin channels,
  the port bands and the south strip included.
* The cluster goes to the least crowded free point of its square (cell
  area in 2 um bins over a 6 x 2 um window), the nearest to the square's
  centre among equals. A square that holds one of the metal change's
  entry registers (``spare_anchors``: ``u_registers.reg_rdata[8]`` and
  ``u_scanner.stage_return``) puts its cluster on that register, and the
  register is held there during the incremental placement.
* A cluster inside a port band or the line output queue's region joins
  that region's group, since the detailed placer takes no other cell into
  a region.
* Clusters are held (FIRM) through the incremental placement, so the
  placement makes room around them.

The kit has no multiplexer, so a 2:1 select is an AO22 with an inverter
(design review, MO-5). A cluster can build a register bit with
synchronous reset and write enable, a select, a small decode and a
repeater:

.. list-table::
   :header-rows: 1

   * - Cell
     - Count
     - Connection
   * - ``SDFHx1_ASAP7_75t_L``
     - 2
     - D tied low (the second flop's D on the cluster's last link), SE on
       ``scan_en``, CLK on ``clk``, stitched into the chains like every
       scan flop; left free for the tree and repair
   * - ``AO22x1``, ``NAND2x1``, ``NOR2x1``
     - 2, 3, 3
     - first input on a link, the others tied low, kept from repair
   * - ``AOI21x1``, ``OAI21x1``, ``XOR2x1``
     - 1 each
     - first input on a link, the others tied low, kept from repair
   * - ``INVx2``, ``BUFx4``, ``HB1xp67`` (hold delay)
     - 3, 1, 1
     - input on a link, kept from repair
   * - ``TIELOx1``
     - 3 (``spare_tie_count``)
     - drive the cluster's tie nets ``spare_<n>_low``, ``spare_<n>_low_1``
       and ``spare_<n>_low_2``

Every spare pin is wired in the base (since S6), so that a metal-only
change reaches it through a V1 via that the base already has and M1, the
layer of the cells' own shapes, stays as it is (design review, MO-3):

* The sixteen gates of a cluster, from west to east g0 to g15, form one
  chain in the order g0, g8, g1, g9, ..., g7, g15: each gate's output
  drives (a link, ``spare_<n>_link_<k>``) the first input of the next
  gate in that order, which stands half the cluster away and never
  beside it, and the last gate's output drives the second flop's D. The
  first gate's inputs are tied, so every link holds a constant, and the
  chain has no loop.
* The other data inputs of each row of the cluster, from west to east,
  take the three tie nets in turn, so that no two neighbouring spare pins
  share a net and the router keeps them apart as it would keep a later
  change's nets.
* ``reg_wdata[8]``'s port buffer, which the change reads, drives a tied
  input of the nearest cluster's first gate (an AO22 whose other inputs
  are tied low, so its output stays constant), so that the buffer's
  output has its via too.

Two rules came from the trials (``runs/metal.rst``):

* In trial S1 to S4 the legalizer pushed the clusters of the bank channels
  25 to 45 um out of the pin spans, where the select gates stacked on
  their read pins spread over the channel. Since S5 a cluster that
  legalization moved more than 5 um (``spare_return_distance``) goes back
  to its place once the rest is legal and takes the nearest free sites;
  the clusters are then held for the rest of the flow.
* The change adds gates in front of its two entry registers that no
  repair can pay for after the freeze, so the derivative's layout closes
  those registers 80 ps early: ``constraints/ipf_compact_flow.sdc`` adds
  a ``set_max_delay`` of 930.6 ps to their D pins (the period less the
  31 ps uncertainty and 80 ps), read by the layout alone
  (``flow_func_sdc``). Sign-off and the views use the block's constraint
  files.

``make compact-spares`` reports the clusters of the routed base and holds
it to the distance rule, and ``make compact-spares-case`` takes cluster 0
out and must fail. On S5 and on S6 (the release 1.3.1 base):

.. list-table::
   :header-rows: 1

   * - Figure
     - S5
     - S6
   * - Clusters, cells, area
     - 75, 1,425 (1,350 and 75 tie cells), 172.9 um2
     - 75, 1,575 (1,350 and 225 tie cells), 179.5 um2; 1,200 links
   * - Starting utilization, placed and routed (floorplan check)
     - 60.2% and 61.0% (C5: 59.9% placed)
     - 60.2% and 61.0%
   * - Scan chains
     - 16, 586 to 587 flops, 150 of them spare
     - the same
   * - Largest distance from a cell to its nearest cluster
     - 26.6 um (limit 27.5 um, the square's side with 10% for
       legalization)
     - 26.5 um
   * - Entry registers to their nearest cluster
     - 0.8 um (read-back), 3.9 um (return candidate), limit 5 um
     - 0.8 um, 3.5 um
   * - Clusters along the path between the entry registers
     - at most 36.5 um apart (limit 120 um)
     - at most 36.7 um apart
   * - ``reg_wdata[8]``'s port buffer
     - 0.2 um from its pin
     - 0.2 um from its pin, driving cluster 0's first AO22 18.9 um away

With cluster 0 taken out the check reads 27.6 um and the read-back
register 13.0 um from a cluster on S5 (13.6 um on S6), and fails.

.. image:: ../runs/ipf_compact_spares.png
   :width: 100%

The placed base, S6, with the spare cells in magenta (``make
metal-pictures``). The routed base is ``runs/ipf_compact_spares_routed.png``.

Running
-------

``make place THREADS=8`` runs the flow on ``build/synth/ipf.v``, or on the
netlist that ``PNR_NETLIST`` names. ``make congestion``, ``make picture``
(``runs/ipf_placed.png`` and ``runs/ipf_inner_corner.png``),
``make pin-order``, ``make check-floorplan`` and ``make early`` (the
sign-off command's early run on ``build/pnr/place.def``) follow it.
``make grid-drc``, ``make ir-estimate`` and ``make ir-shares`` check the
grid (see Power grid).
