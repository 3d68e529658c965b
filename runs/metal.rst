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

M1's misses came from the plan's assumptions: a spare cell drives a
long net weakly, a joined net's own driver can be an ``INVx1``, and the
port's data at FF needs two delay cells, not one. The taps, the buffer
and the second delay cell cured them, and the base's 80 ps margin pays
for the two gates in front of each register.

The change as laid (M6)
~~~~~~~~~~~~~~~~~~~~~~~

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
``VIA12`` has an M1 enclosure. Every pin that the change reaches without
a via in the base therefore adds M1 shapes: M6's 26 changes are ``VIA12``
vias new at spare pins and at the pins that the change moved (five named
in the report, for example ``metal_candidate`` at (221.535, 62.757) um,
where the base has no via). No rule of the change can avoid them. Holding
M1 needs the base to carry a ``VIA12`` on every spare pin that a change
may take, where the router will reach it, which was not done in this
release. The item stands in ``signoff/pending`` with this figure.

DRC windows of the change (MO-4)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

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
