Moonstone-IPF runs
==================

One row per layout run that decided something. Timing is setup at the slow
corner in functional mode, with the SDC's derates and uncertainty and an
ideal clock until the tree exists. Overflow is the global route's, in
tracks. Cell area leaves out macros, taps and end caps. The netlist is
named by the first digits of its SHA-256.

.. list-table::
   :header-rows: 1

   * - Run
     - Netlist
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - P1
     - 340d719c
     - detailed placement
     - +34.0 (layout SDC)
     - 0
     - not run
     - 0
     - not run
     - 7,259
     - ``place_1.rst``
   * - P2
     - 340d719c
     - detailed placement
     - +11.6 (layout SDC)
     - 0
     - not run
     - 0
     - not run
     - not taken
     - ``place_1.rst``
   * - P3
     - 340d719c
     - detailed placement
     - -201.0 (layout SDC)
     - -358,118
     - not run
     - not run
     - not run
     - not taken
     - ``place_1.rst``
   * - P4
     - 2fb7d8f5
     - detailed placement
     - +89.7
     - 0
     - -4.9 (ideal clock)
     - 0
     - not run
     - 7,210
     - ``place_1.rst``
   * - P5
     - 2fb7d8f5
     - detailed placement
     - +80.2
     - 0
     - -5.2 (ideal clock)
     - 0
     - not run
     - 7,231
     - ``place_1.rst``
   * - R8
     - cade8bec
     - detailed route
     - +0.5 (global route)
     - 
     - -6.0
     - 1 edge
     - 1,261
     - not taken
     - ``route_2.rst``
   * - R12
     - cade8bec
     - ECO round
     - +20.9
     - 0
     - +10.5
     - 1 edge
     - 100
     - 8,046
     - ``route_2.rst``
   * - R13
     - be780a4c
     - stopped in detailed route
     - -125.2 (global route)
     - 
     - -11.6
     - 4 edges
     - 10,484 (stopped)
     - not taken
     - ``route_2.rst``
   * - R16
     - cade8bec
     - ECO round
     - +17.3
     - 0
     - +9.0
     - 0
     - 21
     - not taken
     - ``route_2.rst``
   * - R19
     - cade8bec
     - ECO round
     - +21.9
     - 0
     - +6.0
     - 0
     - 0
     - 7,931
     - ``route_2.rst``

Synthesis runs
--------------

Standard cells without macros, before scan insertion, with the synthesis
tool's own layout estimate of the worst setup slack. Each count is of the
whole RTL at the commit named.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL commit
     - ``NUM_WAVES``
     - Cells
     - Registers
     - Standard-cell area (um2)
     - SLVT share
     - Estimated slack (ps)
   * - S1
     - 2a666e7
     - 32
     - 39,755
     - not kept
     - not kept
     - 2.2%
     - +7
   * - S1
     - 2a666e7
     - 28
     - 38,684
     - not kept
     - not kept
     - not kept
     - not kept
   * - S1
     - 2a666e7
     - 24
     - 37,528
     - not kept
     - not kept
     - not kept
     - not kept
   * - S2
     - 64d0bf3
     - 32
     - 40,337
     - 9,121
     - 6,029
     - 1.5%
     - +2
   * - S2
     - 64d0bf3
     - 28
     - 38,667
     - 8,842
     - 5,821
     - 2.0%
     - +2
   * - S2
     - 64d0bf3
     - 24
     - 37,552
     - 8,562
     - 5,647
     - 1.9%
     - +1

At every count the design stays below the estimate of 48,000 cells, and
32 waves, the top of the allowed range, comes nearest. ``NUM_WAVES`` is 32.

Speed grade runs
----------------

Layout trials of the level ``ipf_1100`` at 909 ps, recorded in
``grade_1100.rst``. Setup and hold are the sign-off command's slack check
(``--only slack,electrical``) where it was run, else the flow's own timing
of the routed trial (marked flow). Netlist a5198356 (synthesis at 909 ps)
in every trial; cell area is the flow's design area less the macros'
26,723 um2.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - Router markers
     - Cell area (um2)
   * - G0
     - trial E20's routed database timed at 909 ps
     - sign-off timing
     - -111.9
     - -48,880
     - +4.2
     - 
     - 0
     - 
   * - G1
     - the block's flow unchanged
     - routed
     - -19.7
     - -19.7
     - +8.9
     - 0
     - 0
     - 8,299
   * - G2
     - gates copied by groups of 40
     - routed
     - -30.1
     - -314.5
     - +9.6
     - 0
     - 0
     - not taken
   * - G3
     - gates copied by groups of 20
     - routed
     - -29.1 (flow)
     - -653 (flow)
     - not taken
     - 0
     - 0
     - 8,228
   * - G4
     - gates copied by groups of 300
     - routed
     - -34.4 (flow)
     - -96 (flow)
     - not taken
     - 0
     - 0
     - 8,220
   * - G5
     - gates copied by groups of 150
     - routed
     - -64.5 (flow)
     - -841 (flow)
     - not taken
     - 0
     - 0
     - 8,259
   * - G6
     - two delay stages in front of the line output's first gate
     - routed
     - +7.1
     - 0
     - +9.5
     - 0
     - 0
     - 8,291
   * - G7
     - G6 with two ECO rounds
     - routed
     - -0.5 (flow)
     - -0.8 (flow)
     - +9.4 (flow)
     - 0
     - 0
     - 8,292

Compact derivative runs
-----------------------

Layout trials of the level ``ipf_compact`` in the 296.676 x 241.92 um L,
recorded in ``compact.rst``. Netlist 964f8bac (the ECO version's
synthesis at 960 MHz) in every trial. Setup and hold are the flow's own
timing at global route (marked groute) or of the routed trial; overflow is
that of the global route's final pass, in gcell edges; cell area is the
flow's design area less the macros.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - Router markers
     - Cell area (um2)
   * - C1
     - the plan's candidate, the block's rules
     - global route
     - -185.4 (groute)
     - -49,406 (groute)
     - -2.3 (groute, FF)
     - 1
     - not routed
     - not taken
   * - C2
     - soft blockages over the pin channels, no stack ring, M8 straps traded
     - global route
     - -8.5 (groute)
     - -14.4 (groute)
     - +10.2 (groute)
     - 1
     - not routed
     - not taken
   * - C3
     - the floor's cut gcell row closed at the wall
     - global route
     - not read
     - not read
     - not read
     - 1
     - not routed
     - not taken
   * - C4
     - a fifth of M6 held back over the crossing's top 30 um
     - global route
     - not read
     - not read
     - not read
     - 33
     - not routed
     - not taken
   * - C5
     - the fill registers' band 30 um deep
     - routed
     - +16.3 (flow)
     - 0
     - +9.9 (flow)
     - 0
     - 0
     - 8,144

Spare cells and the metal change
--------------------------------

The compact derivative's base laid out again with spare clusters (S) and
the metal-only change on it (M), recorded in ``metal.rst``. Netlist
964f8bac for the base. Timing is the flow's own on the routed trial, with
the base's 80 ps entry margin where marked; the change's trials are judged
by their own paths and by sign-off.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Stage reached
     - WNS (ps)
     - Hold (ps)
     - Overflow
     - Router markers
     - Cell area (um2)
   * - S1
     - clusters at each square's free centre
     - routed
     - +15.5 (flow)
     - +10.5 (flow, FF)
     - 0
     - 0
     - not taken
   * - S2
     - clusters join a region's group
     - routed
     - +30.5 (flow)
     - +10.2 (flow, FF)
     - 0
     - 0
     - not taken
   * - S3
     - clusters held in placement, entry margin
     - routed
     - +16.9 (flow, margin)
     - +10.1 (flow, FF)
     - 0
     - 0
     - not taken
   * - S4
     - least crowded point
     - routed
     - +6.2 (flow, margin)
     - +10.3 (flow, FF)
     - 0
     - 0
     - not taken
   * - S5
     - clusters put back after legalization
     - routed
     - +14.2 (flow, margin)
     - +10.2 (flow, FF)
     - 0
     - 0
     - 8,322.6
   * - M1
     - the change on S1
     - routed
     - -45.3 (the switch's flop)
     - -6.7 (write data, FF)
     - 0
     - 0
     - base's
   * - M2 to M4
     - taps, buffers, two delay cells, on S1
     - detailed route
     - not read
     - not read
     - 0
     - 4 (M4)
     - base's
   * - M5
     - spares passed over on markers, on S5
     - routed
     - not read
     - not read
     - 0
     - 0
     - base's
   * - M6
     - cuts and joined nets off the held layers, on S5
     - routed
     - +142.0 (the switch's flop, flow)
     - +44.8 (the switch's flop, flow, FF)
     - 0
     - 0
     - base's
   * - S6
     - every spare pin wired (tie nets in turn, links, the port buffer)
     - routed
     - +17.8 (flow, margin)
     - +7.3 (flow, FF)
     - 0
     - 0
     - 8,325.6
   * - M7
     - pins reached through the base's vias (landings), on S6
     - routed
     - +133.8 (the switch's flop, flow)
     - +45.7 (the switch's flop, flow, FF)
     - 0
     - 0
     - base's

Sign-off runs
-------------

.. list-table::
   :header-rows: 1

   * - Run
     - Layout
     - Verdict
     - Setup (ps)
     - Hold (ps)
     - Router markers
     - Deck markers
     - Excerpt
   * - R2
     - second routed pass of netlist b6d8c71c
     - FAIL, 22 checks passed
     - +17.6 (func, SS)
     - +7.5 (func, FF)
     - 179, 96 shorts
     - 182
     - ``signoff_r2.txt``
   * - R12
     - run R12 of netlist cade8bec (commit 80f3d6c)
     - FAIL, 23 checks passed
     - +26.0 (func, SS)
     - +9.7 (func, FF)
     - 97, 56 shorts
     - 6
     - ``signoff_r12.txt``
   * - R19
     - run R19 of netlist cade8bec (commit e48993f)
     - PASS, 28 checks passed
     - +23.9 (func, SS)
     - +5.0 (func, FF)
     - 0
     - 0
     - ``signoff_r19.txt``
   * - E20 (``ipf_eco``)
     - the late change on R19's database (commit 14c7f7b)
     - PASS, 29 checks passed
     - +20.7 (func, SS)
     - +4.2 (func, FF)
     - 0
     - 0
     - ``signoff_eco_e20.txt``
   * - G8 (``ipf_1100``)
     - the speed grade at 909 ps (commit 778c4a2, clean clone)
     - PASS, 29 checks passed (the run with ``--record``)
     - +7.1 (func, SS)
     - +9.5 (func, FF)
     - 0
     - 0
     - ``signoff_grade_g8.txt``
   * - C5 (``ipf_compact``)
     - the compact derivative (flow of commit 8aa158f, working build)
     - FAIL, 28 checks passed; record had no row, frozen open on its
       pending ``pin_order`` row
     - +22.2 (func, SS)
     - +9.8 (func, FF)
     - 0
     - 0
     - ``signoff_compact_c5.txt``
   * - S6 (``ipf_compact``)
     - the base with its spare pins wired (commit 4ca9b23, working build)
     - FAIL, 29 checks passed; frozen could not start, since the
       working build had no ECO layout; run apart against release 1.3's
       ECO DEF (1943feba): open on its ``tool:`` pin_order row alone
     - +27.1 (func, SS)
     - +6.6 (func, FF)
     - 0
     - 0
     - ``signoff_compact_s6.txt``

The ECO trials E6 to E20 and their sign-off runs (E9, E10, E20) are
recorded in ``eco.rst``.

R2 was the first whole run. Timing, clocks, constraints, the bench with
its coverage and mutants, gate-level simulation and both equivalence
checks passed. The failures, each listed in ``signoff/pending``, are:

* Routing and LVS. Of the router markers, 57 are spacing between the
  fill and request pins' wires and the routing obstruction that covers the
  notch, along its floor and wall. The rest, and most shorts, lie in the
  pin channels of banks 2 and 3 (near x = 49 and 129 um, y = 100 um), where each line macro brings its 521
  pins into a 15 um gap.
* DRC. 146 M6.W.2 markers (M6 wider than 640 nm), 34 V7.M7.EN.1 and two
  M6.S.2.
* IR drop, 12.8% on VDD and 14.7% on VSS, worst at the tag macros against
  the east edge. The power behind it, 109.8 mW, is 95.9 mW of macros, far
  above the 28.2 mW that the specification's macro figures add up to, so
  how the command counts macro power is checked next.
* Electrical. The ``scan_en`` tree's upper nets broke the slew limit by up
  to 335 ps, and 358 ports met logic without a buffer. The flow repairs both
  in its ECO round since commit aac9277, which has not been run through
  routing yet.
* Structure. The register port's write-data bits above 7 and
  ``reg_addr[1:0]`` are unread by design; they are now listed as allowed.
* Record. The run was made without ``--record``.

R12 and R19 are recorded in ``route_2.rst``. R12 failed only on router
markers, LVS shorts and six M6.S.2 deck markers, all at the same places in
the bank channels, with the IR drop at 1.55% and the electrical limits met;
its failed ``ir`` and ``electrical`` items were pending rows that no longer
had a fault behind them. R19 is the closing run: ``SIGNOFF PASS`` with 28
checks passed, made with ``--record``, whose figures ``runs/signoff.csv``
holds (IR drop 1.65%, 109.7 mW, clock skew 35.5 ps, 53,788 cells placed).
The DRC deck draws 165 of the die's 825 windows in a run; R19's draw found
nothing beyond a stock block's rules.

Later passes R3 to R6 are recorded in ``route_1.rst``. R6, the ECO round
on R5's routing, was checked with ``--only slack,electrical,clocks,routing``
alone: setup +5.4 ps at SS, clocks passed, four pins over the slew limit,
109 shorts. No whole run was made on it.
