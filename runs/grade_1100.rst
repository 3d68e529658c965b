Speed grade 1.1 GHz: record of runs
===================================

The level ``ipf_1100`` lays out the released ECO version again at 909 ps
(architecture plan, Speed grade). Every trial synthesizes the patched copy
at 909 ps (netlist a5198356, 41,070 cells, estimated by synthesis to miss
by 6 ps) and runs the block's flow at 8 threads with the grade's
constraint files and a settings file. Slack in this record is setup at SS
in functional mode. "Flow" figures are the place and route tool's own
(``reports/STAGE_figures.txt``); "sign-off" figures are the sign-off
command's slack and electrical checks on the routed trial (``--only
slack,electrical``), which extract and time each corner in a session of
its own.

G0: the released layout at 909 ps
---------------------------------

``signoff run signoff/ipf_1100.toml --only slack,electrical,clocks -D
layout=build/eco_backend`` times trial E20's routed database with the
grade's constraints: setup -111.9 ps at SS, 1,364 of 23,061 endpoints and
one of 659 outputs missing, -48.9 ns in all; TT and FF meet setup; hold
+4.2 ps at FF, as in the ECO version; clocks and electrical pass. The
classes and levers are in the plan (Speed grade, Budget before layout)
and the table in ``grade_1100_released.txt``. SG-1 (``line_ready`` to the
line output's first gate, -56.5 ps) and SG-2 (``fill_id`` to the fill
input's first address, -50.7 ps) read as the review's scaled figures
said.

G1: synthesis at 909 ps, the block's flow unchanged
---------------------------------------------------

Flow: placement -8.8 ps (ideal clock, TNS -25.7 ps), after the tree
-66.7 ps, global route -60.8 ps with no overflow, routed -20.9 ps on one
endpoint. Sign-off: setup -19.7 ps, one endpoint, ``line_ready`` to
``u_line_output.u_first_gate``; hold +8.9 ps; electrical fails on two
pins, a hold buffer in the fill input driving ``first_data[158]`` at
376 ps for 320. SLVT 9.3% of the final netlist. Every other class of G0
closed: the worst of the rest was ``fill_id`` to the first address
(+10.5 ps), then the ORT entry writes (+11.8 ps) and the crossbar select
(+12.9 ps).

The path: the port buffer, four gates and the enable take 123 ps from the
pin, and the gate clocks 208 ps ahead of the mean arrival, since it sits
at the east end of its 560 registers, which span 88 x 33 um and hang on a
tree of 36 buffers below it.

G2 to G5: the gate copied by register group
-------------------------------------------

The plan's fix for SG-1: each clock gate with 100 registers or more is
copied, one copy to each group of registers by location, beside its
group, with the gate's clock, enable and test enable (the five gates of
the line output and the fill input).

.. list-table::
   :header-rows: 1

   * - Trial
     - Registers a copy
     - Copies
     - Flow, after the tree (ps)
     - Flow, global route (ps, TNS)
     - Flow, routed (ps, TNS)
     - Sign-off
   * - G2
     - 40
     - 67
     - -99.4
     - -53.7, -2,300
     - -40.6, -745
     - -30.1 ps, 20 endpoints; 40 pins over the slew limit
   * - G3
     - 20
     - 137
     - -128.4
     - -53.1, -3,983
     - -29.1, -653
     - not run
   * - G4
     - 300
     - 5
     - -103.2
     - -42.9, -574
     - -34.4, -96
     - not run
   * - G5
     - 150
     - 15
     - -148.0
     - -83.9, -3,009
     - -64.5, -841
     - not run

Each copy clocked nearer the leaves, 117 ps ahead of the mean in G2 and
138 ps in G4 instead of 208, but the enable then had to reach every copy:
in G2 the ``OA331`` that makes it drove nine copies along the line output
strip through one buffer, and the path from the pin grew from 123 to
240 ps; in G4 the same gate drove both copies 50 um apart unbuffered
(206 ps). Repair at global route did not split it. In G2 the copies' test
enables also hung on the gate's own ``scan_en`` leaf, which then read
418 ps for 320 at SS; later trials took each copy's test enable from the
leaf of its group's first register. No trial gained, and the copy step
was taken out of the flow again.

G6: two delay stages in front of the first gate
-----------------------------------------------

``clock_gate_delays`` puts two ``BUFx2`` in front of the first gate's clock
pin after the tree, ahead of repair: the gate and its 560 registers clock
about 35 ps later at SS (measured on the grade: 43.6 ps after the mean
arrival at SS and 29.0 ps at FF, against 8.1 ps in G1). Their other paths had the time: the worst path
launched from the group had +80 ps and the worst captured +124 ps in G1,
and the scan hops into the group (+15 ps hold at FF) are repaired by the
flow's hold repair. Flow: global route -36.7 ps, routed -0.5 ps on two
endpoints (a line macro read and ``fill_id``), hold +9.4 ps at FF, no
slew violation. Sign-off: setup +7.1 ps, hold +9.5 ps, electrical passes.
SLVT 9.4% of the final netlist.

G7: G6 with two ECO rounds on the routed database
-------------------------------------------------

The same figures as G6 (routed -0.5 ps, TNS -0.8 ps); the second round
found nothing to mend. The grade keeps the block's single round.

G8: the grade from the committed files
--------------------------------------

``flow/grade_settings.tcl`` holds G6's settings without the copy step,
which was taken out of the flow (commit 453a9b8). ``make grade``
rebuilt the grade in ``build/grade``; its final DEF and netlist are
identical to G6's (d31d6aed, 52bc882b). The sign-off command's checks on
it, run in groups while the released levels' runs had the machine:

* layout (frozen, placement, macros, grid, routing, LVS, size,
  structure): pass; the frozen table's ports, pins, pin order and outline
  agree with trial E20's final DEF;
* timing (slack, electrical, clocks, corners, parasitics, SDC, constrained,
  exceptions): pass; setup +7.1 ps and hold +9.5 ps, clock latency 380 ps,
  skew 64.7 ps, port skew 42.1 ps (the last flop of a chain sits in the
  delayed group; the command allows 5% of the period, 45.5 ps), clock
  slew 37.6 ps;
* power and IR, the workload at 909 ps: 126.3 mW, 2.05% (14.3 mV) on the
  worst rail;
* function (lock, design, bench 15 of 15, coverage, gatesim 24 of 24,
  equivalence, RTL, crossings): pass; the bench gives 1.0 line scanned and
  1.0 delivered a cycle and 6 cycles from fill to request, so the fill
  rate is 64 bytes a cycle at 909 ps, 70.4 GB/s.

The project's own checks on the grade pass: the floorplan check on the
placed and routed grade (23 of 23), Vt mix (SLVT 9.4%), scan shift
(16 chains of 577 and 578 flops) and four-state reset.

Sign-off of G8
--------------

In a clean clone at commit 778c4a2 with an empty HOME and a Python
without the project's modules, ``make signoff THREADS=8`` rebuilt the
three levels (the grade's final DEF d31d6aed again) and ran the whole
sign-off on each: ``ipf_1100`` passed 29 checks and failed only
``record``, since ``runs/signoff.csv`` had no row for the level. The own
checks passed on all three. ``signoff run signoff/ipf_1100.toml --record``
in that clone then gave ``SIGNOFF PASS`` with 29 checks passed: setup
+7.1 ps at SS, hold +9.5 ps at FF, 0 router markers, no deck marker beyond
a stock block's in its draw of 165 windows, LVS clean, IR drop 2.05% at
126.3 mW, clocks and electrical pass, goals met (1.0 line scanned and 1.0
delivered a cycle, 70.4 GB/s at 909 ps, 6 cycles from fill to request,
79,985 um2). Excerpts in ``signoff_grade_g8.txt``.
