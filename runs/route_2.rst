Second routed passes
====================

Runs R7 to R16 rebuilt the bank field, the grid and the notch for the
closure plan. Each ran from the floorplan stage on 8 threads and was judged
at global route before its detailed route. R7 and R8 kept the old grid;
R9 on have the new one (one-cut via stacks, no M6 or M7 straps, M8 at
5.248 um, dense M9). Setup is at SS and hold at FF in functional mode,
from the stage reports under ``build/backend/reports``; markers are the
router's own count.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Change against the run before
     - Global route: overflow edges, setup, hold (ps)
     - Detailed route and ECO round
   * - R7
     - 768e7f2
     - read crossbar selects each bank on a net of its own (RTL), 22.5 um
       pin channels, line pins under the field, queue and joins in the
       south strip, port buffers and ``scan_en`` repeaters before placement
     - 50, -234.8, -75.8
     - stopped at the 12th iteration with 29,085 markers
   * - R8
     - cb00f8e
     - write data buffers at the channel mouths, select gates beside their
       pins, queue between the channel centres
     - 1, +0.5, -6.0
     - 99 after the first call, 1,261 after fill (1,132 at the notch pins)
   * - R9
     - 5aee4bb
     - new grid, notch obstruction 1 um back on the pin layers, scan chains
       reordered by clock leaf
     - 0, -24.5, +10.0
     - 1,899 (1,132 at the notch pins, about 450 at the east tag pins); the
       router rested after two starts
   * - R10
     - 277fdbb
     - dense tag straps kept 2 um off the tag pin edge
     - 1, -24.5, +10.0
     - 1,873, as R9
   * - R11
     - 80f3d6c without the tag strip
     - notch pins 0.1 um short while the router works
     - 1, not kept
     - 780 (no notch marker; 430 at the east tag pins)
   * - R12
     - 80f3d6c
     - M5 closed over the tag macros' pin edge
     - 1, not kept
     - 121, then 100 after the ECO round; setup +20.9, hold +10.5
   * - R13
     - 9a44ea4
     - the two banks of a channel joined beside the lower bank's select
       gates (RTL and placement)
     - 4, -125.2, -11.6
     - stopped at the third iteration with 10,484 markers
   * - R14
     - 56e0e16
     - R12 with the grid's final via stacks (three cut rows over the tags,
       one cut over the stack macro)
     - 1, not kept
     - 126, then 159 after the ECO round; setup +11.7, hold +10.1
   * - R15
     - cdc3cf7
     - half of each pin channel's M5 and M7 capacity held back at global
       route
     - 3,241
     - not routed
   * - R16
     - 0a50427
     - each select gate beside the lower of its two read pins
     - 0, -1.0, +9.2
     - 8, then 21 after fill; setup +17.3, hold +9.0
   * - R17
     - fb7dd87
     - M5 closed over the lower pin corner of each upper line macro
     - 0, not kept
     - 8, all at the abutting corners; setup +17.2, hold +10.1
   * - R18
     - 1de285c
     - the two depth halves of a column 48 nm apart
     - 0, not kept
     - none on a signal net; 12 between the macros' own M4 obstructions;
       setup +16.4, hold +11.2
   * - R19
     - e48993f
     - the two depth halves of a column 96 nm apart
     - 0, not kept
     - none; setup +21.9, hold +6.0, no slew or load fault, 53,788 cells

What each run showed
--------------------

The first synthesis joined the four banks' read data in 1,024 AO332 cells
that each took two banks, so placement put them between diagonally
opposite bank groups. With each bank's select kept as a net (R7), every
select gate reads one bank. R7 still placed the four-bank joins in bank 2's
channel and the resolver's logic in bank 3's, and both drew wires across the
macros on M6, the only east-west layer over them.

A cut across the lower bank groups on R7's placement counted 700 to 850
nets on M6, 430 of them fill data: repair had given each fill bit one
buffer for all eight write pins, so each bit crossed the lower groups level
with the write pins. R8 gives each bit a buffer at each channel's mouth in
the gap between the group rows and brings the queue between the channel
centres; the cut fell to 500 to 600 nets and the first detailed call ended
at 99 markers.

R8's second call, after fill, and every run after it until R11 counted
1,132 markers between the notch pins and an obstruction on the notch edge
that the flow never made. The router reads the notch itself as one, with
no way for a wire to mend the markers, and from R9 on it rested after two
starts with the rest of the block unfinished:

::

    [WARNING DRT-9950] 1132 violations lie between ports or fixed metal and a notch of the die,
    which counts as an obstruction (first: fill_data[0]). No wire mends them.
    [WARNING DRT-9976] 2 start(s) in a row left 1899 violations or more, and the router rests.

The sign-off engine reads the same DEF without that obstruction (28
markers in the notch area of R9's layout, none at a pin). Since R11 the
route and ECO stages shorten the notch pins by 0.1 um while they route and
give them back before the database is written.

The east tag pair then showed 430 markers at its pins: the router reached
the 24 nm pins with vias from M5, whose M4 landings broke the spacing to
the macros' own M4 supply bars 24 nm away. An M5 obstruction along each
tag macro's pin edge (R12) makes it reach them on M4 from the channel, and
none are left there.

Scan chains ordered by clock leaf (R9 on) took the hold cells from 10,751
(R8: 7,023 of them on scan inputs) to about 4,100 in R12 (2,292 on data
inputs, 1,050 on scan inputs, 348 at macro inputs).

R13's join gates and their buffers crowded bank 3's channel beside the
select gates (10,484 markers, mostly "more nets than tracks"); R15's held
back channel capacity overflowed. Both were backed out.

R12's M6 shorts stood in front of the depth-0 macros' write pins, where
the select gates, halfway between their two read pins, crowded the write
data turning onto the pins. Set beside the lower read pin instead (R16),
they left the write pins free, and 8 markers were left before fill. Those
and the rest of R16's 21 were at the corners where the two macros of a
column abut: the upper macro's first read pin lies 48 nm above the macro
below, against the kit's 72 nm spacing to wide metal. Neither closing M5
over the corner (R17) nor one M4 pitch between the macros (R18) was
enough; two pitches (R19) routed without a marker.

Sign-off run on R12
-------------------

The whole sign-off run on R12's layout (``signoff_r12.txt``) passed
timing in both modes at every corner (setup +26.0 ps at SS, hold +9.7 ps
at FF), the IR drop (1.55%, 10.8 mV, on 110.5 mW), the electrical limits,
the clocks and the grid. The DRC deck found none of R2's grid markers
(M6.W.2, V7.M7.EN.1). What is left has one cause:

* Routing: 97 markers. 56 are M6 shorts where the write data turn onto the
  depth-0 macros' write pins across the read data that pass down the
  channel, and the select gates, set halfway between their two read pins,
  stood in front of those write pins. 24 are M4 markers at the pin-edge
  corner where the two macros of a column abut: the upper macro's first
  read pin lies 48 nm above its own M4 supply bar and the lower macro's top.
* LVS: 52 shorts, and DRC: 6 M6.S.2, at the same places.

.. list-table::
   :header-rows: 1

   * - Figure
     - R2 (sign-off)
     - R12 (sign-off)
   * - Setup, func SS (ps)
     - +17.6
     - +26.0
   * - Hold, func FF (ps)
     - +7.5
     - +9.7
   * - Router markers
     - 179 (96 shorts)
     - 97 (56 shorts)
   * - LVS shorts
     - 78
     - 52
   * - DRC markers beyond a stock block's
     - 182
     - 6
   * - IR drop
     - 12.8% VDD, 14.7% VSS
     - 1.55%
   * - Cells placed and routed
     - 58,461
     - 55,340
