Late change record
==================

The architects' late change adds even parity to each return-stack entry,
held in the stack macro's spare bits, suppresses a return prediction whose
entry fails it, and counts the suppression in ``STACK_PARITY_ERRORS``
(0x0040). It went in as patches on a copy of the RTL and bench (``eco/``)
and as a script on the closed routed database (``flow/eco_layout.tcl``),
with the frozen block's RTL and flow untouched. The closed database is run
R19's, which signed off (``signoff_r19.txt``). Trial E20 (commit 14c7f7b)
signed off: the sign-off command's whole run gave ``SIGNOFF PASS`` with 29
checks passed, made with ``--record`` (``signoff_eco_e20.txt``), with
1.85% of the cells changed.

E9 and E10 missed either the clock or the 3% limit, because the patch step
copied whole cones where a small repair of the old nets would do. E11 to
E20 keep the RTL patch and close the change with a smaller patch, tighter
synthesis budgets for the new logic, placement beside the logic the new
cells drive, and repair rounds on the routed change.

Trials
------

.. list-table::
   :header-rows: 1

   * - Trial
     - Database
     - RTL patch and script
     - Outcome
   * - E6
     - R6
     - first patch (the check behind the popped wave's 32-way selection)
     - setup -378.2 ps at SS on ``taken_valid``; 1.74% changed
   * - E7
     - R12
     - check on the macro output as a refill enters the top flops, with a
       flag per wave (07e6a8e)
     - setup -638.9 ps: the repair set the six parity ends apart as far
       behind the rest and left their cells at the smallest size
   * - E9
     - R19
     - E7's patch; the notch pins short while routing and the repair
       allowed to spend area (a9b5a47)
     - setup -283.2 ps at SS (sign-off), the refill-cycle path from the
       stack macro's read data through the check into ``taken_valid``;
       1.27% changed; routing, DRC, LVS and IR pass
   * - E10
     - R19
     - check registered a cycle after the refill, a pop in the refill
       cycle withdrawn at the resolver's next stage (18ea093)
     - the parity ends meet; the register read-out misses by 80.3 ps at
       SS (sign-off) and 59 pins break the slew limit; 5.43% changed (962
       cells of the database swept), over the limit; routing, DRC, LVS and
       IR pass
   * - E11
     - R19
     - E10's patch with the live flag and the withdrawn lanes kept as nets
       (67c747d); the held flag's loads rewired to the live flag, cut
       points for the solver, one-gate read-out repair (61a0734)
     - 1.65% changed (3 cells swept); the parity counter's increment, a
       chain of 19 gates, misses by 140.3 ps at SS (layout's own timing)
   * - E12
     - R19
     - the counter's own paths given 500 ps in synthesis (d2117b1)
     - counter met; the refill check (full adders) misses by 70.5 ps at
       ``taken_valid``, its gates spread along the ring, and a read-out
       repair gate stood 100 um from its register
   * - E13
     - R19
     - the refill check given 600 ps in synthesis; a gate that drives an
       endpoint goes beside it, ring cells to their nearest ring point
       (4677146)
     - the change meets (+7.3 ps at SS into the change), but a wave
       select that the change loads misses by 23.9 ps and 26 pins break
       the slew limit after routing; 1.79% changed
   * - E14
     - R19
     - repair margins of 40 ps and 20% of the slew and load limits
     - into the change +47.7 ps at SS, but the wave select still misses by
       25.5 ps and 26 pins break the slew limit: those cells lie outside
       the repair's fence; 1.82% changed
   * - E15
     - R19
     - one repair round on the extracted routed change, sizes and new
       buffers only (b74cbc0)
     - +3.9 ps at SS, no slew miss, 1.89% changed; the quick sign-off run
       passes slack and electrical, the project's chain check fails (570
       to 614 flops a chain), and the frozen check reads no pattern with
       ``?`` in it
   * - E16
     - R19
     - new registers shared out so that the chains stay balanced, except
       patterns with ``*``
     - chains of 577 and 578 flops; the longer scan wires moved the
       repair, and a wave select misses by 6.1 ps at SS behind two
       buffers of the routed round
   * - E17
     - R19
     - up to two routed repair rounds (8f0adff)
     - setup +11.9 ps and hold +3.0 ps in the quick sign-off run, no slew
       miss, 1.95% changed; the clock slew at TT breaks its limit on 14
       pins (63.3 ps for 60) of one leaf that took 36 new registers
   * - E18
     - R19
     - a twin of the leaf buffer for each group of up to 20 new
       registers where a leaf would take more than eight (488a380)
     - setup +22.1 ps, hold +9.4 ps, clocks pass in the quick sign-off
       run; one upper net of the scan_en tree, lengthened by the router
       beside the change, 23 ps over the slew limit at SS
   * - E19
     - R19
     - the scan_en tree's slew counted and repaired with scan_en freed
     - the same net over the limit by the same 23 ps: the repair left it
   * - E20
     - R19
     - a repeater for that net's far half of loads (14c7f7b)
     - signed off, see below

Where the cells went
--------------------

In E9 the patch added 529 cells, 99 of them registers: 50 in the 5 um
ring that the floorplan keeps around the stack macro and 479 beside the
logic they tap, most of them in the register read-out at the west edge.
The 99 registers joined the nearest scan chains (570 to 603 flops a chain
after it). 1,168 nets were rerouted. In E10 the patch added 1,500 cells,
119 of them registers, 787 of them in the ring, and swept 962 cells of the
database that its new cones replaced; 3,568 nets were rerouted.

In E20 the patch added 744 cells, 119 of them registers, and swept 3 cells
of the database. The held taken candidate's flag feeds the frozen
arbitration through one rewired gate, each withdrawn lane is one AND gate
on its old choice, and each read-out bit is one AND-OR gate beside its
register. 126 new cells went to the ring, 39 beside the endpoints that
they drive and 579 beside the logic they tap. Four clock leaves got a twin
buffer for their new registers, and the 119 registers were shared out so
that the 16 chains hold 577 or 578 flops. The repair on estimated wires
added 135 cells and resized 61 of the database, and two repair rounds on
the routed change changed 31 more; 1,542 nets were rerouted in the first
pass. The upper scan_en net got one repeater.

Before and after
----------------

Figures are the sign-off command's whole runs (``signoff_r19.txt``,
``signoff_eco_e9.txt``, ``signoff_eco_e10.txt``, ``signoff_eco_e20.txt``),
the share and the cell counts from ``make eco-count``. The command counts
31 start cells as moved in E20: they are the resized cells that the
legalizer shifted, listed under the frozen table's ``except``.

.. list-table::
   :header-rows: 1

   * - Figure
     - R19 (frozen)
     - E9
     - E10
     - E20
   * - Cells added, removed, resized, moved
     - 
     - 657, 3, 21, 4
     - 1,741, 962, 213, 2
     - 922, 3, 87, 0
   * - Share of the frozen standard cells (limit 3%)
     - 
     - 1.27%
     - 5.43%
     - 1.88% (the command: 1.85% of the cells placed)
   * - Setup, func SS / TT / FF (ps)
     - +23.9 / +138.0 / +201.9
     - -283.2 / +8.8 / +171.0
     - -80.3 / +137.4 / +201.5
     - +20.7 / +138.1 / +201.4
   * - Hold, func FF / SS / TT (ps)
     - +5.0 / +29.3 / +17.4
     - +3.1 / +14.2 / +8.2
     - +4.0 / +17.7 / +10.1
     - +4.2 / +29.6 / +17.4
   * - Setup and hold, shift (ps)
     - +7,408 / +5.0
     - +7,409 / +3.1
     - +7,401 / +4.0
     - +7,407 / +4.2
   * - Pins over the slew limit at SS
     - 0
     - 7
     - 59
     - 0
   * - Router markers, DRC, LVS
     - 0, pass, pass
     - 0, pass, pass
     - 0, pass, pass
     - 0, pass, pass
   * - Static IR drop
     - 1.65%
     - 1.65%
     - 1.65%
     - 1.65%
   * - Power
     - 109.7 mW
     - 109.8 mW
     - 109.9 mW
     - 109.9 mW
   * - Cells placed, cell area
     - 53,788, 7,931 um2
     - 54,442, 8,022 um2
     - 54,567, 8,044 um2
     - 54,707, 8,049 um2
   * - Wire length
     - 1,229,735 um
     - 1,247,534 um
     - 1,321,789 um
     - 1,261,285 um

E9's worst path, from the sign-off run:

::

    fail setup/func/SS: -0.28323 ns (at least 0),
    u_scanner.u_return_stack.u_stack_ram.u_macro/rd_out[48] to u_scanner.taken_valid$_SDFF_PP0_/D;
    63 of 23021 endpoints miss, by 3.437 ns in all

The stack macro is clocked 102 ps after ``taken_valid`` (374.4 ps against
272.3 ps at SS), its read data come 240 ps after its clock, and the check's
tree of full adders and XORs, placed where the patch put it, took the rest.

What failed or went unchecked
-----------------------------

* E9 missed setup at SS and E10 the 3% limit. E11 to E19 missed in turn
  the counter, the refill check, a wave select that the change loads,
  the chain balance, the clock slew of one leaf and the slew of one
  scan_en net. The record above gives each trial's figures.
* The scan_en net's repeater named a net that the sign-off run found
  (``eco_scan_enable_splits``), since the flow's timer reads no slew on
  that tree while the modes hold scan_en. Since release 1.0.1 the net is
  found by rule: any scan_en net with more than ``scan_enable_max_wire``
  (350 um) of routed wire in the frozen database, the length that leaves
  room for the router's 16% growth under the slew limit. On R19 it picks
  the same net (370 um; the next has 340 um), and the clean rebuild gave
  E20's final DEF byte for byte. The rule reads wire length, not slew, so
  a net with a weak driver or heavy loads below 350 um is not caught.
* The case that pops a flipped entry in the cycle after its refill runs in
  the sign-off bench of E20 (``parity``, bench 15 of 15). It was seen to
  fail on a copy of the RTL with that check forced off; the copy is not
  kept.
* Hold at FF is +4.2 ps, against +5.0 ps in the frozen block.
* The ECO version's views are built from E20's database with the scripts
  of the frozen block's views.
