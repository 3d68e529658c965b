Spare cells and the metal-only change
=====================================

The compact derivative's base (``ipf_compact``) was laid out again with
spare clusters, and ``CTRL[8]`` ``RETURN_PREDICT_OFF`` was then laid onto
its spare cells in metal alone (``ipf_compact_metal``). The rules are in
the layout notes (Spare cells); the change's logic is in the interface
specification. All runs below are on the working build at 8 threads for
the base and 4 or 8 for the change.

The base, trials S1 to S5
-------------------------

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Largest cell to cluster distance
     - Entry registers to a cluster
     - Setup, hold (flow, ps)
   * - S1
     - clusters at the centre of each square's free area, 2 um east of an
       entry register
     - 33.7 um (placed)
     - 5.9, 6.0 um (placed)
     - +15.5, +10.5 (FF)
   * - S2
     - clusters in a port band or the queue's region join its group
     - 38.6 um
     - 1.5, 4.0 um
     - +30.5, +10.2
   * - S3
     - clusters and entry registers held through the incremental
       placement; the entry registers closed 80 ps early
     - 37.5 um
     - 2.3, 6.5 um
     - +16.9 (margin SDC), +10.1
   * - S4
     - each cluster at its square's least crowded free point
     - 39.8 um
     - 0.6, 3.9 um
     - +6.2 (margin SDC), +10.3
   * - S5
     - a cluster that legalization pushed out goes back once the rest is
       legal, and stays put
     - 26.6 um
     - 0.8, 3.9 um
     - +14.2 (margin SDC), +10.2
   * - S6
     - every spare pin wired: three tie cells a cluster whose nets the
       tied inputs of each row take in turn, each gate output linked into
       the first input of a gate half the cluster away, the write data
       port's buffer into the nearest cluster's first gate
     - 26.5 um
     - 0.8, 3.5 um
     - +17.8 (margin SDC), +7.3

In S1 to S4 the bank channels' clusters ended 25 to 45 um above their
squares. The select gates stand stacked on their read pins (one every
48 nm at x = 141.768 um in bank 1's channel, trial S4's repair stage), and
as the legalizer spread them across the channel the whole cluster moved
up as one to the first free rows (``spare_42``: 162.5 um at global
placement, 186.8 um placed, 207.9 um routed). Neither the groups nor the
crowding measure helped, since the channel was empty until the gates
spread. Put back after legalization (S5), the clusters found free sites
within 22.8 um at most, and the distance rule holds everywhere
(``make compact-spares``).

S6 is S5 with the spare pins wired, so that a metal-only change finds a
V1 via on every pin that it may take (below, Held layers). Its 1,200
links and 225 tie cells add 150 cells to each trial's 1,425 spares; the
base's whole sign-off run on the working build passed 29 checks, with
``frozen`` run apart against the released ECO version's DEF (see Sign-off
of M7), setup +27.1 ps at SS and hold +6.6 ps at FF. Readiness of S6 from
that run: setup at SS of +180.7 ps at ``u_scanner.stage_return``'s D and
+223.6 ps at ``u_registers.reg_rdata[8]``'s D, clusters 3.5 and 0.8 um
from those registers, ``reg_wdata[8]``'s port buffer 0.2 um from its pin,
and clusters at most 36.7 um apart along the 245.4 um between the two
registers (``make compact-spares``).

Readiness of S5 for the change (design review, MO-1 and MO-2), from the
sign-off run of the base: setup at SS of +170.1 ps at
``u_scanner.stage_return``'s D and +212.4 ps at
``u_registers.reg_rdata[8]``'s D (both at least 80 ps), clusters 3.9 and
0.8 um from those registers (at most 5 um), ``reg_wdata[8]``'s port
buffer 0.2 um from its pin, and clusters at most 36.5 um apart along the
244.8 um between the two registers (at most 120 um).

The change, trials M1 to M6
---------------------------

.. list-table::
   :header-rows: 1

   * - Trial
     - Base
     - Change
     - Result
   * - M1
     - S1
     - the switch's flop beside the read-back register, the inputs taken
       from the nets that compute them wherever they are, one delay cell
     - setup -45.3 ps at the flop (the write select came from an
       ``INVx1`` that then drove 42.6 fF at 536 ps), -9.4 ps at the
       read-back register, hold -6.7 ps at FF on the write data, and
       380 ps of slew on the flop's QN over 280 um
   * - M2 to M4
     - S1
     - a buffer of the flop's own cluster drives the long net, joined
       nets whose driver is over 15 um away are tapped through a spare
       buffer beside it, two delay cells
     - the router found ``spare_26_buf_0``'s output shut in by held
       wiring, then left 4 markers among the changed nets that two more
       passes did not take up
   * - M5
     - S5
     - a spare that is shut in or left on a marker is passed over and the
       change laid again
     - 16 spares, 31 nets, no marker at the first attempt; ``frozen``
       failed on M1 (31 changes) and on M7 and V6 (one via), since the
       read-back register's D net, which climbs to M7, was routed again
       on M2 to M6
   * - M6
     - S5
     - the change enters at the pin nearest the register that forces its
       value and whose net stays off the held layers (the read-back term
       at the input of the buffer that drives the D net), and joins no
       net with wiring on a held layer
     - 15 spares, 28 nets, no marker; ``frozen`` fails on M1 alone
       (26 changes)
   * - M7
     - S6
     - every pin of a changed net is reached through the V1 via that the
       base has on it (landings, below); a link whose driver is taken
       hands its load to the nearest tie net, one whose load is taken
       goes into a free spare input that does not feed it; the write
       data passes the far delay cell first
     - 15 spares, 48 nets, 163 landings on 172 pins, no marker;
       ``frozen`` holds all 14 items, M1 included

M1's misses came from the plan's assumptions: a spare cell drives a
long net weakly, a joined net's own driver can be an ``INVx1``, and the
port's data at FF needs two delay cells, not one. The taps, the buffer
and the second delay cell cured them, and the base's 80 ps margin pays
for the two gates in front of each register.

Trial M7: the pins reached through the base's vias
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

M6 missed M1 because every pin that it reached got a new V1 via, whose
enclosure lies on M1. The command compares a held layer's shapes by place,
not by net: a ``frozen``-only run on the base's DEF with one tie net
renamed (``spare_38_low``, every via kept) found no change. So a via that
the base has on a pin can carry whichever net the change gives that pin,
and a change that uses only such vias leaves M1 as it was. The metal
stage (``scripts/metal_def.py``) therefore replaces, in the scratch DEF
that the router works on, each cell pin of a changed net by a landing: a
one-pin block whose pin is the base's via enclosure on M2, placed where
the via is. The router ends each net on its landings, and the splice puts
the base's vias back into the net's wiring. Each step of M7 and what it
found:

.. list-table::
   :header-rows: 1

   * - Step
     - Found
     - Taken into the rules
   * - landings on S5's DEF (M6's patch)
     - 15 pins with no via in the base (spare outputs and the write data
       port's buffer output), and 10 router markers in cluster 47:
       neighbouring tied inputs whose vias sat on one M2 wire of their tie
       net now belonged to different nets, and the enclosures alone came
       closer than the end-of-line rules allow
     - the base S6 wires every spare pin, and no two neighbouring spare
       pins share a net in it (layout notes, Spare cells)
   * - landings on S6
     - every pin has its via (174 on 174 pins), but 4 markers of corner
       and end-of-line spacing at tie pins whose nets were routed again
     - a landing carries the base's M2 wiring that joins its via, where
       all the pins that this wiring joins stay on one net (153 of 163
       landings); the others keep their enclosure alone. No marker then
   * - timing on the flow's extraction
     - -11.4 ps of setup at SS at the switch's flop: the write data ran
       from cluster 47's delay cell to cluster 46's and back, each
       ``HB1xp67`` driving about 40 um
     - the write data passes the other clusters' delay cells first, the
       register side's last, so that the port's buffer drives the long
       wire: +133.9 ps
   * - the command's ``structure`` check (whole run)
     - three combinational loops: a link whose load was taken had gone
       into a free spare that fed its own driver
     - a link's new load is a spare that does not feed its driver, in
       the nearest other cluster if its own has none
   * - the command's ``parasitics`` check (whole run)
     - 38 changed nets open in extraction: the router met a landing's
       shapes away from its via, and the splice had written the landing
       as patches
     - the splice makes each point where the router meets a landing a
       vertex of the landing's wires (or runs a wire along the track to
       its via); ``parasitics`` and ``frozen`` then passed (a run of
       those two checks on the working build)

The change as laid (M7)
~~~~~~~~~~~~~~~~~~~~~~~

M7 is laid on S6 by the metal stage of commit bfc01a5 (``make
metal-layout THREADS=8``) and is the metal level from release 1.3.1; its
final DEF (9cd4d72f) is the same on the working build and in the
release's clean clone. The plan found the joined nets by function in the
base's netlist as for M6: the write load on ``net4093``, the write hold
on ``_27637_``, ``~reset & read`` on ``_19593_`` and address 0 on
``_19540_``; the return candidate enters at ``stage_return``'s D (on
``_42452_``), and the read-back term at the B pin of ``remap16410``, the
gate that forces ``reg_rdata[8]``'s next value (on ``_20501_``).

.. list-table::
   :header-rows: 1

   * - Cluster
     - Spares used
     - Function
   * - 47 (24.0 um from the read-back gate)
     - ``SDFHx1``, ``AO22x1``, ``NAND2x1``, ``OAI21x1``, two ``INVx2``,
       ``HB1xp67``, ``BUFx4``
     - the switch's flop with its write select, the read-back term, the
       second delay cell and the control net's driver
   * - 46
     - ``HB1xp67``
     - the first delay cell of the write data
   * - 37, 36, 38, 0
     - ``BUFx4`` each
     - taps of the write load, the write hold, the read select and
       address 0
   * - 57 (3.9 um from ``stage_return``)
     - ``NAND2x1``, ``INVx2``
     - the candidate's gate

Fifteen spares in seven clusters; no cell added, removed, resized or
moved (``make metal-count``: 0 of 57,945). The change touched 48 nets and
took out 14: 14 new nets, the four joined nets, the two cut nets, the
write data port's buffer output, the switch flop's scan output, 12 links
and 14 tie nets that lost or gained a spare pin; the 14 links taken out
are those whose driver the change took, their loads tied again. 163
landings served 172 pins (153 landings with the base's M2 wiring, 10 a
via's enclosure alone) and 10 pins have M2 shapes of their own; no pin
needed a new via. The wiring that changed, from ``make metal-windows``
(a shape that one net loses and another gains in place, 142 of them,
mostly the V1 vias and their M2 sides, is not counted):

.. list-table::
   :header-rows: 1

   * - Layer
     - Wire added (um)
     - Wire removed (um)
     - Vias added, removed
   * - M2, V1
     - 77.7
     - 45.0
     - 0, 0
   * - M3, V2
     - 75.0
     - 31.8
     - 167, 114
   * - M4, V3
     - 339.6
     - 99.5
     - 140, 64
   * - M5, V4
     - 212.9
     - 10.1
     - 88, 4
   * - M6, V5
     - 256.0
     - 0.0
     - 88, 0

The masks touched are M2 to M6 and V2 to V5. M1, V1 and M7 to M9 with V6
to V9 are untouched. The M2 figures count the landings' base wires that
the splice cut at the router's meeting points as removed and added again.

Timing of the change's paths, from the sign-off runs with ``--record`` in
release 1.3.1's clean clone, setup at SS and hold at FF:

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Base S6, setup
     - M7, setup
     - M7, hold at FF
   * - ``u_scanner.stage_return`` D
     - +180.7 ps
     - +140.9 ps
     - +72.8 ps
   * - ``u_registers.reg_rdata[8]`` D
     - +223.6 ps
     - +131.0 ps
     - +97.1 ps
   * - the switch's flop (``spare_47_flop_0``) D
     - (spare, D tied low)
     - +152.0 ps (from ``reg_wdata[8]``)
     - +44.8 ps
   * - the whole block
     - +27.1 ps, hold +6.6 ps
     - +26.3 ps, hold +6.6 ps
     -

Sign-off of M7
~~~~~~~~~~~~~~

The run with ``--record`` in release 1.3.1's clean clone (commit a87f11d,
``runs/signoff_metal_m7_record.txt``) gave ``SIGNOFF PASS`` with 29 checks
passed: ``frozen`` held all 14 items (ports, pins, pin order, outline,
base layers, clock tree and the eight held layers, M1 among them), with
0 cells added, removed, resized or moved and 62 nets rerouted (the
command's count, the 48 changed nets and the 14 taken out); equivalence
with the change's synthesis, the RTL comparison, the bench and gate-level
simulation, timing in both modes at every corner, the electrical limits
(the control net's slew included), parasitics, DRC on its default draw and
LVS passed, IR drop 1.33% on VDD and 1.67% (11.7 mV) on VSS at 111.04 mW.
Its figures are the level's rows in ``runs/signoff.csv``. The base's run
with ``--record`` in the same build (``runs/signoff_compact_s6_record.txt``)
gave ``SIGNOFF OPEN``: 28 checks passed and ``frozen`` open on its
``tool:`` ``pin_order`` row alone.

The change as laid (M6)
~~~~~~~~~~~~~~~~~~~~~~~

M6 was laid on S5 and is release 1.3's metal level; M7 above replaces it.

The nets that the change joins were found by function in the base's
netlist (``make metal-plan``, 4,096 random patterns over the registers
and ports, the register decode biased to address 0): the write load
(``~reset & write & CTRL``) on ``net4093``, the write hold on
``_27637_``, ``~reset & read`` on ``_19593_`` and the decode of address 0
on ``net10149``. The return candidate enters at ``stage_return``'s D pin;
the read-back term enters at the input of ``rebuffer11071``, the buffer
that drives ``reg_rdata[8]``'s D net, since that net climbs to M7.

.. list-table::
   :header-rows: 1

   * - Cluster
     - Spares used
     - Function
   * - 47 (18.6 um from the read-back cut)
     - ``SDFHx1``, ``AO22x1``, ``NAND2x1``, ``OAI21x1``, two ``INVx2``,
       ``HB1xp67``, ``BUFx4``
     - the switch's flop with its write select, the read-back term, the
       first delay cell and the control net's driver
   * - 37
     - ``HB1xp67``, ``BUFx4``
     - the second delay cell, the tap of the write load
   * - 36, 38, 46
     - ``BUFx4`` each
     - taps of the write hold, the read select and address 0
   * - 57 (4.3 um from ``stage_return``)
     - ``NAND2x1``, ``INVx2``
     - the candidate's gate

Fifteen spares in six clusters; no cell added, removed, resized or moved
(the command's ``cells_added``, ``cells_removed``, ``cells_resized`` and
``cells_moved`` are 0, and so is ``make metal-count``). The change
touched 28 nets, which were routed again: the command's ``nets_rerouted``
is 28 and the record's list (``reports/metal_nets.txt``) has the same 28:
14 new nets, the four joined nets, the two cut nets, the write data
port's buffer output, the switch flop's scan output and the tie nets of
the six clusters. The wiring that changed, from ``make metal-windows``:

.. list-table::
   :header-rows: 1

   * - Layer
     - Wire added (um)
     - Wire removed (um)
     - Vias added, removed
   * - M2, V1
     - 60.6
     - 32.6
     - 78, 63
   * - M3, V2
     - 65.1
     - 15.9
     - 133, 66
   * - M4, V3
     - 124.5
     - 18.2
     - 102, 18
   * - M5, V4
     - 214.6
     - 0.1
     - 78, 2
   * - M6, V5
     - 273.2
     - 17.8
     - 104, 2

The masks touched are M2 to M6 and V1 to V5, and M1 through the V1 vias'
enclosures (below). M7 to M9 and V6 to V9 are untouched. The longest new
net is the write data port's buffer output, from the west edge at
y = 14 um to cluster 47 at x = 150 um, on M5 and M6.

Timing of the change's paths, sign-off at SS (setup) and FF (hold):

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Base S5, setup
     - M6, setup
     - M6, hold at FF
   * - ``u_scanner.stage_return`` D
     - +170.1 ps
     - +131.1 ps
     - +66.7 ps
   * - ``u_registers.reg_rdata[8]`` D
     - +212.4 ps
     - +146.6 ps
     - +80.1 ps
   * - the switch's flop (``spare_47_flop_0``) D
     - (spare, D tied low)
     - +146.6 ps
     - +43.6 ps
   * - the whole block
     - +25.9 ps, hold +9.9 ps
     - +24.5 ps, hold +9.9 ps
     -

Sign-off of M6
~~~~~~~~~~~~~~

The whole run on M6 (``runs/signoff_metal_m6.txt``, working build)
passed 28 checks: equivalence with the change's synthesis, the RTL
comparison, the bench and gate-level simulation, timing in both modes at
every corner, the electrical limits (the control net's slew included),
DRC and LVS, IR at 1.67% (11.7 mV) and 111.0 mW. ``frozen`` held ports,
pins, pin order, outline, base layers, clock tree and seven of the eight
held layers, and failed on M1; ``record`` had no row yet. With M1's
pending row the level reads ``SIGNOFF OPEN``.

Held layers
~~~~~~~~~~~

The change may use M2 to M6 and V1 to V5 (design review, MO-3), and the
plan holds M1 as the layer of the cells' own shapes. The sign-off
command counts each via on both of its metal layers, and the kit's
``VIA12`` has an M1 enclosure; on signal nets M1 holds nothing but those
enclosures. M6 reached 26 pins through new V1 vias and so changed M1 (26
changes, five named in its report, for example ``metal_candidate`` at
(221.535, 62.757) um, a spare output with no via in S5). Since S6 every
spare pin has its via in the base, and M7 reaches every pin of a changed
net through the via that the base has on it, so M1 and V1 keep every
shape: ``frozen`` holds all 14 items on M7, and the pending row is gone.
The three attempts at the held layers were M5 (M7 and V6 changed by a
joined net that climbed to M7), M6 (M1 changed by new V1 vias) and M7.

DRC windows of the change (MO-4)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

M7
^^

The deck draws 150 of the derivative's 750 windows in a run (30 x 25
windows of 9.889 x 9.677 um), so each window that holds an added or
removed shape of M7 was looked for in twelve draws on M7's final DEF
(9cd4d72f): the default draw of the run with ``--record`` in release
1.3.1's clean clone (``d`` below) and seeds 1 to 11 on the same layout on
the working build (``s1`` to ``s11``), three or four runs of two cores at
a time beside release 1.3.1's build and sign-off runs, each 2,664 to
3,577 s::

    signoff run signoff/ipf_compact_metal.toml --only drc --seed N -j 2 --out build/drc_seeds/ipf_compact_metal_seedN

Every run passed ``drc`` (3 of 3 items) with no marker beyond the rules
that stock blocks break too. ``make metal-windows`` (given the record
run's folder for the default draw) counts the shapes that M7 adds or
removes, a shape that one net hands to another in place (142, the V1 vias
and their M2 sides above all) not counted, and the 14 links taken out
counted as removed::

    windows touched: 60, drawn at least once: 54 in 12 runs
    not checked by the deck (6): 0,0 6,0 10,0 15,4 15,5 17,5

    window  added removed  layers                         draws  drawn by
    0,0         3       0  M4 M5 V4                           0  -
    1,0         1       0  M4                                 2  s4 s10
    2,0         1       0  M4                                 2  s5 s6
    3,0         1       0  M4                                 2  s3 s5
    4,0         5       0  M4 M5 V4                           2  s9 s11
    5,0         5       0  M4 M5 V4                           2  s5 s11
    6,0         1       0  M4                                 0  -
    7,0         1       0  M4                                 1  s10
    8,0         1       0  M4                                 1  s2
    9,0         1       0  M4                                 2  s10 s11
    10,0        1       0  M4                                 0  -
    11,0        5       0  M4 M5 V4                           2  s1 s11
    12,0        9       0  M4 M5 V4                           3  s5 s6 s9
    13,0       88      26  M2 M3 M4 M5 M6 V2 V3 V4 V5         8  s1 s2 s3 s4 s5 s7 s8 s9
    14,0       35       0  M2 M3 M4 M5 M6 V2 V3 V4 V5         7  s1 s2 s4 s5 s7 s9 s10
    15,0       17       0  M4 M5 M6 V4 V5                     3  s1 s2 s7
    16,0        2       0  M4                                 1  s1
    17,0       91      41  M2 M3 M4 M5 V2 V3 V4               1  s8
    0,1         9       5  M2 M3 M4 M5 V3 V4                  1  s7
    15,1       23       0  M3 M4 M5 M6 V3 V4 V5               6  d s1 s3 s5 s9 s11
    16,1        4       0  M5 M6 V5                           9  d s1 s3 s6 s7 s8 s9 s10 s11
    0,2        28      14  M2 M3 M4 M5 V2 V3 V4               2  s5 s9
    1,2        22       2  M2 M3 M4 M5 V2 V3 V4               5  d s1 s5 s7 s8
    2,2         6       0  M4 M5 M6 V4 V5                     7  s2 s3 s4 s6 s7 s9 s10
    3,2        13       0  M5 M6 V5                           5  s1 s2 s4 s6 s8
    4,2         7       0  M5 M6 V5                           5  s1 s2 s3 s9 s11
    5,2        44       0  M2 M3 M4 M5 M6 V2 V3 V4 V5         4  s1 s3 s4 s9
    6,2         6       0  M4 M5 M6 V4 V5                     7  d s1 s2 s4 s5 s7 s8
    7,2         1       0  M6                                 6  s1 s4 s8 s9 s10 s11
    8,2         1       0  M6                                 3  s4 s7 s8
    9,2         7       0  M5 M6 V5                           4  d s4 s5 s11
    10,2        1       0  M6                                 2  s10 s11
    11,2       18       0  M4 M5 M6 V4 V5                     5  s3 s5 s8 s10 s11
    12,2       16       0  M3 M4 M5 M6 V3 V4 V5               3  s2 s5 s11
    13,2        1       0  M6                                 9  d s1 s2 s3 s7 s8 s9 s10 s11
    14,2        7       0  M3 M4 M5 M6 V2 V3 V4               3  d s2 s6
    15,2       74      25  M2 M3 M4 M5 M6 V2 V3 V4 V5         7  s1 s2 s4 s6 s7 s10 s11
    16,2       40      22  M2 M3 M4 M5 M6 V2 V3 V4 V5        11  d s1 s2 s3 s4 s5 s6 s7 s8 s9 s10
    17,2        6       5  M4 M5 M6 V4 V5                     8  d s1 s3 s4 s5 s6 s7 s11
    18,2        7       5  M2 M3 M4 V2 V3                    11  d s1 s2 s3 s4 s5 s6 s7 s9 s10 s11
    13,3        4       2  M2 M4                             11  d s1 s2 s3 s4 s5 s7 s8 s9 s10 s11
    14,3      171      52  M2 M3 M4 M5 M6 V2 V3 V4 V5        11  d s1 s2 s3 s4 s5 s6 s8 s9 s10 s11
    15,3      272     127  M2 M3 M4 M5 M6 V2 V3 V4 V5         9  d s1 s2 s3 s6 s7 s9 s10 s11
    16,3       10       3  M2 M3 M4 M5 V3 V4                  8  s4 s5 s6 s7 s8 s9 s10 s11
    14,4       31       0  M2 M3 M4 M5 M6 V2 V3 V4 V5         6  s4 s5 s8 s9 s10 s11
    15,4       20       0  M3 M4 M5 M6 V3 V4 V5               0  -
    16,4        3       0  M4 M5 V4                           1  s1
    13,5       44      16  M2 M3 M4 V2 V3                     2  s3 s6
    14,5       76      26  M2 M3 M4 M5 M6 V2 V3 V4 V5         2  d s1
    15,5       10       0  M5 M6 V5                           0  -
    16,5        4       0  M5 M6 V5                           2  s7 s8
    17,5        1       0  M6                                 0  -
    18,5        1       0  M6                                11  d s2 s3 s4 s5 s6 s7 s8 s9 s10 s11
    19,5        1       0  M6                                 6  s1 s6 s7 s8 s9 s10
    20,5        6       0  M4 M5 M6 V4 V5                    12  d s1 s2 s3 s4 s5 s6 s7 s8 s9 s10 s11
    21,5       22       0  M4 M5 M6 V4 V5                    12  d s1 s2 s3 s4 s5 s6 s7 s8 s9 s10 s11
    22,5        7       0  M5 M6 V5                           8  d s1 s3 s6 s8 s9 s10 s11
    19,6        1       0  M2                                10  d s2 s3 s4 s5 s6 s7 s8 s9 s10
    21,6       48       6  M2 M3 M4 M5 M6 V2 V3 V4 V5         9  d s1 s3 s4 s6 s7 s8 s10 s11
    22,6      170      58  M2 M3 M4 M5 M6 V2 V3 V4 V5        10  d s1 s2 s3 s4 s5 s6 s9 s10 s11

Six windows that M7 touches were not drawn in twelve draws and have not
been checked by the deck: 0,0, 6,0 and 10,0 (one to three M4 and M5
shapes each of the write data port's buffer output,
``port_buffer_605_net``, along the south edge), 15,4 (20 shapes on M3 to
M6 of the control net ``metal_predict_off_n_0`` and the read select's
tap ``metal_read_live_tap``), 15,5 (10 shapes on M5 and M6 of that tap)
and 17,5 (one M6 wire of the control net). The router left no marker on
any changed net.

M6
^^

The deck draws 150 of the derivative's 750 windows in a run (30 x 25
windows of 9.889 x 9.677 um), so each window that holds an added or
removed shape of the change was looked for in twelve draws on M6's final
DEF (9c70381f): the default draw of the whole run with ``--record`` in
release 1.3's clean clone (``d`` below) and seeds 1 to 11 on the same
layout (``s1`` to ``s11``), two or three runs of two cores at a time
beside release 1.3's sign-off runs, each 2,474 to 3,060 s::

    signoff run signoff/ipf_compact_metal.toml --only drc --seed N -j 2 --out build/drc_seeds/ipf_compact_metal_seedN

Every run passed ``drc`` (3 of 3 items) with no marker beyond the 15
rules that stock blocks break too. ``scripts/metal_windows.py`` (the script of ``make metal-windows``,
given the record run's folder for the default draw) reads the base's and
the change's DEFs, the change's net list and the twelve run folders,
places each run's clips and lists the windows; added and removed count shapes (wires, vias and
patches of the listed nets), and every net outside the list has the same
wiring text in both DEFs::

    windows touched: 52, drawn at least once: 48 in 12 runs
    not checked by the deck (4): 10,1 15,4 17,4 17,5

    window  added removed  layers                        draws  drawn by
    13,0       44      26  M2 M3 M4 V1 V2 V3                 9  s1 s2 s3 s4 s5 s6 s7 s8 s9
    14,0       21       0  M4 M5 M6 V4 V5                    7  s1 s2 s4 s5 s7 s9 s10
    15,0        7       0  M4 M5 M6 V4 V5                    3  s1 s2 s7
    16,0        3       0  M4 M5 V4                          1  s1
    17,0       38      28  M2 M3 M4 M5 V1 V2 V3 V4           1  s8
    0,1        10       0  M2 M3 M4 M5 V1 V2 V3 V4           1  s7
    1,1         6       0  M4 M5 M6 V4 V5                   10  d s3 s4 s5 s6 s7 s8 s9 s10 s11
    2,1         1       0  M6                                2  s8 s11
    3,1         4       0  M5 M6 V5                          4  s4 s7 s8 s9
    5,1        36       0  M2 M3 M4 M5 M6 V2 V3 V4 V5        5  s5 s6 s7 s8 s10
    6,1         1       0  M6                                4  d s4 s8 s9
    7,1         1       0  M6                                4  s2 s7 s8 s11
    8,1         1       0  M6                                1  s9
    9,1         1       0  M6                                3  s1 s4 s10
    10,1        1       0  M6                                0  -
    11,1       11       0  M5 M6 V5                          5  s1 s2 s5 s6 s11
    12,1       11       0  M5 M6 V5                          2  s5 s6
    13,1       22       0  M4 M5 M6 V4 V5                   10  d s1 s2 s3 s4 s6 s7 s9 s10 s11
    14,1       32       0  M3 M4 M5 M6 V3 V4 V5              7  s1 s2 s4 s5 s7 s9 s11
    15,1       22       0  M4 M5 M6 V4 V5                    6  d s1 s3 s5 s9 s11
    16,1        6       0  M4 M5 M6 V4                       9  d s1 s3 s6 s7 s8 s9 s10 s11
    17,1       10       0  M5 M6 V5                          6  s1 s5 s6 s8 s9 s11
    3,2        10       0  M5 M6 V5                          5  s1 s2 s4 s6 s8
    4,2        14       0  M5 M6 V5                          5  s1 s2 s3 s9 s11
    5,2         9       0  M5 M6 V5                          3  s1 s3 s4
    11,2        7       0  M5 M6 V5                          5  s3 s5 s8 s10 s11
    12,2        7       0  M5 M6 V5                          3  s2 s5 s11
    13,2       33       0  M3 M4 M5 M6 V3 V4 V5              9  d s1 s2 s3 s7 s8 s9 s10 s11
    14,2        5       0  M3 M4 M5 V3 V4                    3  d s2 s6
    15,2      138      71  M2 M3 M4 M5 M6 V1 V2 V3 V4 V5     9  s1 s2 s4 s6 s7 s8 s9 s10 s11
    16,2        3       0  M4 M5 V4                         11  d s1 s2 s3 s4 s5 s6 s7 s8 s9 s10
    14,3      112      47  M2 M3 M4 M5 M6 V1 V2 V3 V4 V5     9  d s1 s2 s3 s4 s5 s8 s9 s11
    15,3      234      94  M2 M3 M4 M5 M6 V1 V2 V3 V4 V5     9  d s1 s2 s3 s6 s7 s9 s10 s11
    16,3        7       0  M2 M3 M4 M5 V2 V3 V4              8  s4 s5 s6 s7 s8 s9 s10 s11
    14,4      121       0  M2 M3 M4 M5 M6 V2 V3 V4 V5        6  s4 s5 s8 s9 s10 s11
    15,4        7       0  M2 M3 M5 M6 V2 V5                 0  -
    16,4        4       0  M5 M6 V5                          1  s1
    17,4        4       0  M5 M6 V5                          0  -
    19,4        1       0  V4                                8  d s1 s2 s4 s5 s7 s9 s10
    20,4        1       0  V4                               12  d s1 s2 s3 s4 s5 s6 s7 s8 s9 s10 s11
    13,5        4       5  M2 V1                             2  s3 s6
    14,5       28      15  M2 M3 M4 V1 V2 V3                 3  d s1 s11
    17,5        4       0  M5 M6 V5                          0  -
    18,5        1       0  M6                               11  d s2 s3 s4 s5 s6 s7 s8 s9 s10 s11
    19,5        6       0  M4 M5 M6 V4 V5                    7  s1 s6 s7 s8 s9 s10 s11
    20,5       24       0  M4 M5 M6 V4 V5                   12  d s1 s2 s3 s4 s5 s6 s7 s8 s9 s10 s11
    21,5       11       0  M4 M5 M6 V4 V5                   12  d s1 s2 s3 s4 s5 s6 s7 s8 s9 s10 s11
    22,5       14       0  M3 M4 M5 M6 V3 V4 V5              8  d s1 s3 s6 s8 s9 s10 s11
    19,6       10      11  M2 M3 M4 M5 M6 V2 V3 V4 V5       10  d s2 s3 s4 s5 s6 s7 s8 s9 s10
    20,6        1       1  M6                                9  d s1 s2 s4 s5 s6 s7 s9 s11
    21,6       25      13  M2 M3 M4 M5 M6 V2 V3 V4 V5        9  d s1 s3 s4 s6 s7 s8 s10 s11
    22,6      107      45  M2 M3 M4 M5 M6 V1 V2 V3 V4 V5    10  d s1 s2 s3 s4 s5 s6 s9 s10 s11

Four windows that the change touches were not drawn in twelve draws and
have not been checked by the deck: 10,1 (one M6 wire of the write data
port's buffer output, ``port_buffer_605_net``), 15,4 (seven shapes on M2,
M3, M5 and M6 of the write load and read select taps,
``metal_write_load_tap`` and ``metal_read_live_tap``), and 17,4 and 17,5
(four shapes each on M5 and M6 of the control net
``metal_predict_off_n_0``). The router left no marker on any changed net.
