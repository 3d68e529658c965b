Compact derivative: record of runs
==================================

The level ``ipf_compact`` lays out the released ECO version's netlist
(the patched copy's synthesis at 960 MHz, ``build/eco/synth/ipf.v``,
964f8bac, 40,735 cells) again in the compact L (layout notes, Compact
derivative). Every trial runs the block's flow at 8 threads with
``flow/compact_settings.tcl``. Slack is setup at SS in functional mode.
"Flow" figures are the place and route tool's own
(``reports/STAGE_figures.txt``); the sign-off figures are the command's.
The crowding figure is the router's routability check on the placed
block (markers of its predicted crowding, a copy routed without timing),
which reads 27,075 on the block's own placement.

Outline checks before placement
-------------------------------

* CD-1. The block's arrangement at W = 322 um leaves H = 222.48 um within
  the box, 35.1 um beside a column's 187.39 um of macros, against about
  36 um that the row gap (8 um of bits, with its write buffers 15 um) and
  the south strip (28 um) need at full use. The flush field gives
  W = 296.676 um and H = 241.92 um (layout notes, Outline).
* CD-3. The floorplan check on the scan stage's DEF of trial C5: box
  71,772 um2 (at most 71,986), L 57,433 um2, utilization 58.3%.
* CD-4. The same check: notch 118.676 x 120.825 um, 40.0% of the width
  and 49.9% of the height.
* CD-2. Pads of the outline: 25 of the block's 29 over the L, each tag
  pair within 20 um of a pad of each net once the M8 straps trade places
  (estimate below, before the outline was fixed).

C1: the plan's candidate, the block's rules
-------------------------------------------

Flow: placement +63.9 ps, after the tree -34.7 ps, global route -185.4 ps
(TNS -49.4 ns) with one gcell edge over in the final route, at the inner
corner (capacity 4, usage 5). 15.1% of the die above the router's fill
limit, 140% at worst, in bank 3's pin channel. Crowding 100,089.

The place and route tool's failing-path report put the misses on skew (-136 to -293 ps) and on
wire (1.5 to 5 times the direct length): resolver registers such as
``demand_stage_wave`` stood in bank 3's channel, and their clock branch
crossed bank 3's east column twice. The logic that the block's 15 um wall
channel held (753 um2) had gone into the bank channels (2,208 um2 of
cells there, 1,460 in the block).

Our drop estimate on C1's placement: 10.7 mV on VDD and 19.2 mV on VSS at
the tag macros, against 21 mV. The pad at (275, 125) um fed nothing, since
the VSS M9 straps stop 0.2 um inside it. With the M8 straps traded on the
same placement: 10.6 and 15.8 mV.

C2: soft blockages over the pin channels, no stack ring, M8 traded
------------------------------------------------------------------

Channel cells fell to 408 um2 and the crowding to 6,938. Flow: placement
+69.1 ps, after the tree +3.9 ps, global route -8.5 ps (TNS -14.4 ps),
hold +10.2 ps at FF. 9.8% of the die above the fill limit, 121% at worst.
Wire 1,430 mm on the global route (C1: 1,552 mm). The inner corner's
edge stayed one track over in all three routes: the gcell row that the
notch floor cuts keeps 4 M6 tracks at the wall.

C3: the cut row at the inner corner closed to the global route
--------------------------------------------------------------

The first route had no overflow. After the repairs the second and final
routes had one edge over, 12 um below the floor at the wall. The guides
of C2 showed why: 779 nets cross the wall column on M6, and the rows from
75 um to the floor were full (31 to 33 of about 35 tracks in each 2.28 um)
while those below 73 um held 5 to 15.

C4: a fifth of M6 held back over the crossing's top 30 um (rejected)
--------------------------------------------------------------------

35, 31 and 33 edges over in the three routes, all inside the region held
back: the nets did not move down. The reserve was taken out.

C5: the fill registers' band 30 um deep
---------------------------------------

The fill registers spread down the wall and their nets cross lower. No
overflow in any of the three routes. Flow: placement +24.0 ps, after the
tree -38.1 ps (TNS -153.8 ps), global route -21.1 ps (TNS -45.6 ps,
``read_select`` to ``line_data``), hold +10.1 ps at FF; 10.2% of the die
above the fill limit, 122% at worst, now in the south strip. Crowding
24,205 (channels 9,049, strip 8,636). Routed: +16.3 ps, hold +9.9 ps at
FF, no router marker. Drop estimate on the placement: 10.9 mV on VDD,
15.9 mV on VSS.

.. list-table::
   :header-rows: 1

   * - Trial
     - Box (um2)
     - Placed utilization
     - Overflow (first, second, final route)
     - Setup, global route (ps)
     - Setup, routed (ps)
     - Hold (ps)
     - Drop estimate VDD, VSS (mV)
     - Global route wire (mm)
   * - C1
     - 71,772
     - 59.8%
     - 0, 0, 1
     - -185.4
     - not routed
     - -2.3 at FF
     - 10.7, 19.2
     - 1,552
   * - C2
     - 71,772
     - not measured
     - 1, 1, 1
     - -8.5
     - not routed
     - +10.2
     - 10.6, 15.8
     - 1,430
   * - C3
     - 71,772
     - not measured
     - 0, 1, 1
     - not read
     - not routed
     - not read
     - as C2
     - not read
   * - C4
     - 71,772
     - not measured
     - 35, 31, 33
     - not read
     - not routed
     - not read
     - as C2
     - not read
   * - C5
     - 71,772
     - 59.9%
     - 0, 0, 0
     - -21.1
     - +16.3
     - +9.9
     - 10.9, 15.9
     - 1,523

Sign-off of C5
--------------

The whole run of the sign-off command on C5 (``runs/signoff_compact_c5.txt``,
on the working build) passed 28 checks. Two did not pass: ``record``,
since ``runs/signoff.csv`` had no row for the level yet, and ``frozen``,
whose ``pin_order`` item stands open on its pending row: the command sorts
every pin to the nearest side of the bounding box, which puts the floor's
fill pins partly on the top edge of the ECO version's outline and wholly
on the right edge of the derivative's (10 changes reported). Our pin table
check (``make compact-pin-order``) finds the same ports, edges, layers and
order, and fails on a table with two fill pins swapped
(``make compact-pin-order-case``).

.. list-table::
   :header-rows: 1

   * - Figure
     - C5 (sign-off)
     - ECO version, E20 (release 1.1's run)
   * - Box
     - 71,772 um2 (at most 71,986)
     - 79,985 um2
   * - Setup at SS, func
     - +22.2 ps
     - +20.7 ps
   * - Hold at FF, SS
     - +9.8 ps, +29.0 ps
     - +4.2 ps, +29.6 ps
   * - Port skew
     - 20.6 ps
     - 17.4 ps
   * - Static drop, VDD and VSS
     - 1.33% (9.3 mV) and 1.68% (11.7 mV) at the tag macros, 110.3 mW
     - 1.65% (11.6 mV), 109.9 mW
   * - Drop by our estimate on the placement
     - 10.9 and 15.9 mV
     -
   * - Wire
     - 1,322 mm
     - 1,261 mm
   * - Cells
     - 40,714 synthesized, 56,743 placed, 8,144 um2
     - 40,714 synthesized, 54,707 placed, 8,049 um2
   * - DRC
     - no marker beyond a stock block's, 150 of the box's 750 windows
     - the same, 165 of 825

Our estimate read the drop 1.6 mV (VDD) and 4.2 mV (VSS) above the
command's, as it did on the block. The heavier stacks over the tags were
not needed. The flow's port register report on C5's final database
agrees with the command's port skew (``make port-skew-levels``).
