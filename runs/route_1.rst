First routed passes
===================

Runs R1 to R5 took the same placement of netlist b6d8c71c (9,121 flops,
46,032 standard cells after placement, taps left out) through the clock
tree, routing and one ECO round, on 8 threads. R1 ran the back-end scripts
as they stood during the first pass, R2 those of commit 01b801d, with the
hold stage change of 23f3c9d in its ECO round. R3 and R4 changed the
stages before routing and were stopped in detailed routing. R5 (commit
dcdc440) runs R2's stages up to detailed routing, which came out the same
figure for figure, and an ECO round that also buffers the ports, repairs
the ``scan_en`` slew and brings the notch keep-out back to its edges. R6
(commit ebc6ef0) reran that ECO round alone on R5's routed block, with
repeaters on the long ``scan_en`` nets and strips that keep wires off the
notch edges between the pins.
Figures are setup at SS and hold at FF in
functional mode, from the stage reports under ``build/backend/reports``
unless a line names the sign-off command.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cells
     - Cell area (um2)
   * - R1
     - global route
     - -94.9
     - -3,484
     - -62.0
     - 0
     - not run
     - 56,801
     - 8,021
   * - R1
     - detailed route, extracted
     - -79.4
     - -2,171
     - -53.9
     - 
     - 162
     - not taken
     - not taken
   * - R1
     - ECO round, extracted
     - -83.9
     - -2,399
     - +5.7
     - 
     - 1,714
     - 59,597
     - 8,197
   * - R1
     - ECO round, sign-off command
     - -25.2
     - -208
     - +3.3
     - 
     - not run
     - 
     - 
   * - R2
     - clock tree
     - -4.2
     - -4.2
     - +5.1
     - 
     - 
     - 52,156
     - 7,713
   * - R2
     - global route
     - -61.0
     - -244
     - +8.0
     - 0
     - not run
     - 58,461
     - 8,103
   * - R2
     - detailed route, extracted
     - -24.1
     - -83
     - +7.6
     - 
     - 79
     - 58,461
     - 8,103
   * - R2
     - ECO round, extracted
     - -0.1
     - -0.1
     - +7.4
     - 
     - 117
     - 58,472
     - 8,103
   * - R5
     - ECO round, extracted
     - -1.0
     - -1.5
     - +7.5
     - 
     - 122
     - 58,883
     - 8,145
   * - R6
     - ECO round, extracted
     - -5.6
     - -6.9
     - +7.4
     - 
     - 135
     - 58,887
     - 8,148

Cells leave out taps, decap and fill; area leaves out macros as well.

Port budgets counted from the wrong register
--------------------------------------------

R1's worst paths all started at input ports, the worst at ``line_ready``:

::

    Startpoint: line_ready (input port clocked by core_clk)
    Endpoint: u_line_output.u_first_gate.u_cell
                          463.6  463.6   clock network delay (propagated)
                          570.0 1033.6 ^ input external delay
                                -83.9   slack (VIOLATED)

The input delay counted from a register whose clock arrived at 463.6 ps,
against a mean of 335 ps. The SDC picks its reference register as it is
read, and the stage had read it before the extracted parasitics were in
place. Read again after them, the same path met with 18.3 ps and the worst
slack of the block went from -83.9 to -54.7 ps. Every stage now reads the
SDCs again whenever its parasitics change. The sign-off command, which
reads the SDC after its own extraction, had given -25.2 ps on R1.

Hold found after routing
------------------------

R1 repaired hold on the first global route's estimates and then routed the
block again in full, since an incremental update had rerouted none of the
repair's nets. On the second route hold missed by 62 ps, and by 54 ps once
extracted, mostly on the scan inputs of ``u_line_output.second_data``. The
ECO round padded every end within 2 ps: 2,768 cells and 4,626 rerouted
nets, which took the markers from 162 to 1,714. R2 repairs hold again on
the second global route, and its ECO round pads only ends that miss. R2's
ECO round then changed 11 buffers and 8 cells and rerouted 101 nets.

Markers left
------------

The markers of both runs lie in the pin channel of bank group 3
(x 120 to 145 um, y 80 to 120 um) and of bank group 2 (x 40 um), mostly
shorts on M6. The router's own reading (R2's first detailed route):

::

    [WARNING DRT-9910] 99 violations are left after 8 rounds; this call does not close the route.
    [INFO DRT-9984] Why: the count falls too slowly to reach 0. Cure: fewer wires over blocks
    (most over u_stream_buffer.u_line_b3_h0_d1.u_macro): move or turn them so that buses go
    round, widen the channels, or thin out the supply straps that cross them.

The macros block M1 to M4, so every bus that crosses a macro column from
east to west does it on M6, which the grid's strap pairs also use every
5.4 um. Bank 2's line outputs cross bank 2's east column to reach the
crossbar cells in the channel between the groups, and the fill data for
bank 2 crosses the whole of group 3. ``finish_route`` on R2's final
database left the same 117 markers.

Changes before routing that did not route
-----------------------------------------

R3 put the port buffers (638) and the ``scan_en`` slew repair in the tree
stage. R4 instead set the notch keep-out back from one edge only in the
tree stage and repaired slew behind every hold repair. Both passed the
global route without overflow, but the router's markers fell far slower
than in R2 and stayed in the bank channels:

.. list-table::
   :header-rows: 1

   * - Run
     - Pass 1
     - Pass 3
     - Pass 6
     - Pass 7
   * - R2 and R5
     - 27,962
     - 2,997
     - 613
     - 511
   * - R3
     - 33,224
     - 12,204
     - 10,396
     - stopped
   * - R4
     - 144,903
     - 91,444
     - 21,276
     - 16,068, stopped

The same tree stage database routed globally and detailed for two passes
alone went from 26,484 to 1,797 markers, so it is the repairs on global
routes, thousands of hold cells among them, that put the channels past
what the router can close, and by how much varies from run to run. R5
keeps R2's stages up to routing and makes the later changes in the ECO
round, on the routed block.

Whole sign-off of R2
--------------------

A whole sign-off run on a kept copy of R2 met setup (+17.6 ps) and hold
(+7.5 ps) in both modes at every corner. Open were routing (96 shorts and
179 markers, 57 of them spacing to the notch along its floor and wall),
LVS (78 shorts at the same places), DRC (146 M6.W.2 and 34 V7.M7.EN.1 at
the grid's stacked vias between M5 and M8, 2 M6.S.2 in bank 3's channel),
IR drop, and electrical (30 pins of the ``scan_en`` tree over the slew
limit, 358 ports without a buffer). The M6.W.2 shapes are 1.536 um tall
pads under the M8 straps, where the stack from M5 to M8 lands on M6.

Sign-off checks of R5 and R6
----------------------------

The sign-off command's ``slack``, ``electrical``, ``clocks`` and
``routing`` groups on each final layout:

.. list-table::
   :header-rows: 1

   * - Group
     - R5
     - R6
   * - slack
     - passed, 36 of 36
     - passed, 36 of 36
   * - clocks
     - passed
     - passed
   * - electrical, slew at SS
     - 18 pins over, worst 0.595 ns (a repair buffer on a ``scan_en``
       net), ``scan_en_tree_2_1/A`` 0.522 ns
     - 4 pins over, worst ``load_slew16043/A`` 0.473 ns
   * - electrical, port buffers
     - passed
     - passed
   * - routing, shorts
     - 95
     - 109
   * - routing, metal spacing
     - 15 on M4 (notch wall and macro edges), 18 on M5 (notch floor)
     - 10 on M4 (macro edges), 15 on M5 (notch floor)
   * - routing, M6 shorts in the bank channels
     - 103
     - 115

R6's repeaters took the ``scan_en`` tree off the slew list, and its strips
took the wall's M4 wires off the notch, but the floor's M5 markers stay at
the fill pins and the port buffers' nets beside them. R6 is the final
layout in ``build/backend``. The shorts stay in
bank 2's and bank 3's channels, near (49, 100) and (129, 100) um.

Not run or not met
------------------

* The whole sign-off run on R2 is recorded in the runs table (Sign-off
  runs) and ``signoff_r2.txt``. On R1's final layout the sign-off command's
  ``slack``, ``electrical`` and ``clocks`` groups gave: setup -25.2 ps at
  SS (20 ends, the worst a fill data bit into bank 0's line macro, whose
  net has 637 ps of wire behind its last buffer), hold +3.3 ps, clocks
  passed (port skew 22.8 ps, clock pin slew 44.2 ps at TT), and 15 pins
  over the slew limit and one over its load limit, the worst behind a
  delay cell (fixed in R2 by repairing slew behind every hold repair).
* Static IR drop on R1's final layout: 12.8% on VDD and 14.7% on VSS,
  against 3%, worst at the tag macros on the east edge. The power was
  110.1 mW, of which 95.9 mW in the macros: the sign-off command adds the
  specification's macro powers to the macros' own Liberty power
  (2.7 mW a line macro, 5.3 mW a tag macro), so the macros count 3.4 times
  the specification's 28.2 mW.
* DRC and LVS were not run on R1. On R2 both failed, as the runs table
  records.
* The scan shift and four-state simulations of the final netlist were not
  run in these passes; they ran on the placed netlist only.
