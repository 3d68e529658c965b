Moonstone-IPF integration notes
===============================

Moonstone-IPF is delivered as a hard block for the shader engine: an
L-shaped abstract whose north-east corner is left to the instruction
cache, with its GDS, netlist, Liberty timing views for the SS, TT and FF
corners, parasitics and the constraints of both modes. These notes give
what the engine and its neighbours must provide and keep.

Neighbours
----------

.. list-table::
   :header-rows: 1

   * - Neighbour
     - Ports
     - What it must keep
   * - Instruction cache
     - ``fill_*``, ``req_*``
     - Returns exactly one fill for each request it takes, with the
       request's ID, in any order. Sends no fill for an ID it has not
       taken. Shares the block's reset, so no fill for a request from
       before a reset arrives after it.
   * - Wave sequencer
     - ``redir_*``
     - Asks for every line with a redirect, sequential lines included.
       ``redir_ready`` never depends on a wave, so the sequencer must not
       wait for a wave's line before it redirects that wave.
   * - Instruction buffer
     - ``line_*``
     - Keeps each wave's epoch by the rule of the interface document
       (Redirects and lines) and drops a line whose ``line_epoch``
       differs. It must take every presented line eventually.
   * - Register master
     - ``reg_*``
     - Holds a request until its acknowledge, on the core clock.

Clock, reset and test
---------------------

* ``clk`` carries ``core_clk``: 960 MHz in functional mode and 100 MHz in
  scan shift. The block has no other clock.
* ``rst_n`` is synchronous to ``clk``, active low, at least four cycles
  long. The fill and redirect ports open about 130 cycles after it rises,
  once the tag walk is done.
* ``scan_en`` is low in functional mode. In shift mode it forces every
  clock gate open and holds every SRAM enable off. Sixteen chains run from
  ``scan_in[k]`` to ``scan_out[k]``.

Port budgets
------------

Budgets count from the mean clock arrival at the block's registers, with
a BUFx4 driver and a 5 fF load at every port.

.. list-table::
   :header-rows: 1

   * - Ports
     - Input delay (ps)
     - Output delay (ps)
     - Edge
   * - ``fill_*``, ``req_*``
     - 420
     - 420
     - notch floor and notch wall
   * - ``redir_*``, ``line_*``
     - 570
     - 570
     - south
   * - ``reg_*``, ``rst_n``, ``scan_*``
     - 520
     - 520
     - west
   * - every port, scan shift
     - 2000
     - 2000
     -

Pin order
---------

The fill port runs along the notch floor, the inner edge at half height
that faces north, with bit 0 of ``fill_data`` nearest the inner corner.
The request port runs along the notch wall, the inner edge at 60% of the
width that faces east, with bit 0 of ``req_addr`` nearest the inner
corner. This is the order we propose to the cache owner. The floorplan stage
writes the position of every pin, and the table from the last placement
is kept in ``runs/ipf_pin_order.tsv`` (edge, port bit, layer and position
along the edge).

Versions
--------

Five versions of the block are handed over, each with the full set of
views: the frozen block and the ECO version at 960 MHz, the speed grade,
the ECO version laid out again at 1.1 GHz, the compact derivative, the
ECO version laid out again at 960 MHz in a smaller L for a cost-reduced
part, with spare cells in its base layers, and its metal level, which
adds ``CTRL[8]`` RETURN_PREDICT_OFF in metal alone.

.. list-table::
   :header-rows: 1

   * - Version
     - Built from
     - Differs from the frozen block in
   * - Frozen
     - the RTL and scripts of the repository, routed as run R19
     - 
   * - ECO (late change)
     - the patches in ``eco/`` on a copy of the RTL, laid onto the frozen
       routed database by ``flow/eco_layout.tcl``, trial E20
     - ``STACK_PARITY_ERRORS`` (0x0040) counts return predictions
       suppressed for a parity mismatch, where the frozen version reads
       zero; the stack macro's bits [63:48] hold the parity. Ports, pins,
       pin order, outline and macros are unchanged. Setup at SS is
       +20.7 ps against +23.9 ps, hold at FF +4.2 ps against +5.0 ps,
       and port skew 17.4 ps against 19.1 ps (sign-off runs on E20 and
       R19), so the views differ a little in the arcs of every port. The
       scan chains hold 577 or 578 flops instead of 570 or 571.
   * - Speed grade (``ipf_1100``)
     - the ECO version's patched RTL, synthesized at 909 ps and laid out
       again by the block's flow with ``flow/grade_settings.tcl``
     - the ECO version's function, registers and ``STACK_PARITY_ERRORS``;
       the clock, the port budgets, the timing views and the power differ
       (below). Ports, pins, pin order, outline and macro places are the
       ECO version's, which the level's frozen check holds against its
       final DEF. Netlist, placement and clock tree are its own.
   * - Compact derivative (``ipf_compact``)
     - the ECO version's netlist at 960 MHz, laid out again by the
       block's flow with ``flow/compact_settings.tcl``
     - the ECO version's function, clock, budgets and ports; the outline,
       notch, pin positions, macro places, pads and power grid differ
       (below). Placement and clock tree are its own, and its base layers
       hold 75 spare clusters with every spare pin wired (trial S6).
   * - Metal level (``ipf_compact_metal``)
     - the compact derivative's base with the change's patches laid onto
       its spare cells by ``mk/metal_backend.mk``, trial M7
     - ``CTRL[8]`` RETURN_PREDICT_OFF (below); everything else is the
       compact derivative's, base layers included.

Speed grade
-----------

The grade runs ``core_clk`` at 909 ps in ``func`` (1.1 GHz; the SDC keeps
909 ps, since 909.09 would break the limit) and at 10 ns in ``shift``.
Uncertainty (31 ps setup, 8 ps hold), derates, drive and load are the
block's. The cache keeps its share of the period; the distant ports keep
the 150 ps and 100 ps of top-level wire that the 960 MHz budgets give
them, since wire does not get faster with the clock (design review SG-3):

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - 960 MHz budget (ps)
     - 1.1 GHz budget (ps)
     - Left inside at 1.1 GHz (ps)
   * - fill, request
     - ``fill_valid``, ``fill_id``, ``fill_data``, ``fill_ready``,
       ``req_*``
     - 420
     - 367
     - 511
   * - redirect, line
     - ``redir_*``, ``line_*``
     - 570
     - 517
     - 361
   * - register port, reset, scan
     - ``reg_*``, ``rst_n``, ``scan_*``
     - 520
     - 467
     - 411

What else differs for the neighbours:

* the timing views: every arc is the grade's own layout's, and the views
  are written from ``constraints/ipf_1100_func.sdc``;
* power: the macros' powers for IR scale with the clock (1.72, 0.92 and
  1.15 mW), and the workload runs at 909 ps;
* the clock tree: the line output's first clock gate and its 560
  registers clock about 35 ps later than a balanced tree would, behind two
  delay stages (design review SG-1): 43.6 ps after the mean arrival at SS
  and 29.0 ps at FF. The last flop of a scan chain is among them, so the
  port skew is 42.1 ps, within the 45.5 ps (5% of the period) that the
  sign-off command allows at ASAP7.

Pins, pin order, outline and macro places do not change, so the chip
floorplan and the pin assignment agreed with the neighbours stand.

Compact derivative
------------------

The derivative is the ECO version (the frozen RTL with the stack parity
change) for a part that gives the unit 10% less area. Its instruction
cache is smaller too, with the same interface, and takes the notch of the
smaller L.

.. list-table::
   :header-rows: 1

   * - Item
     - ECO version
     - Compact derivative
   * - Bounding box
     - 322.002 x 248.4 um, 79,985 um2
     - 296.676 x 241.92 um, 71,772 um2
   * - Notch (the cache's)
     - 128.844 x 124.065 um, from (193.158, 124.335) um
     - 118.676 x 120.825 um, from (178.0, 121.095) um
   * - Fill pins, notch floor
     - 196.3 to 318.6 um along the floor
     - 181.1 to 293.6 um
   * - Request pins, notch wall
     - 127.7 to 166.9 um up the wall
     - 133.9 to 147.5 um, at the row gap's mouth
   * - Line and redirect pins, south edge
     - 10.1 to 317.6 um
     - 10.1 to 292.8 um (the line port's span unchanged)
   * - Register, clock, reset and scan pins, west edge
     - 3.2 to 41.8 um
     - 3.1 to 35.4 um
   * - Supply pads
     - 29 over the L (24 inside, 5 over the east edge and the notch floor)
     - 25, at the same offset on the bump map; the three at x = 325 um
       are gone, and of the floor's two only (275, 125) um feeds
   * - Power grid
     - M8 VDD straps first from the bottom edge
     - M8 VDD and VSS traded (offset 3.6 um), so that the floor's pad
       at (275, 125) um feeds VSS beside the tag macros

What does not change: the ports, the edge and layer of every pin and the
order along each edge (the pin table of the derivative's floorplan
matches ``runs/ipf_pin_order.tsv``, ``make compact-pin-order``), the
port budgets of the 960 MHz block (420, 570 and 520 ps), the clock and its
uncertainty, the function and registers, and the 21 macros. The chip
floorplan takes the smaller outline and the new pin positions, and the
neighbours' pin assignment stands.

Return prediction off
---------------------

The metal level ``ipf_compact_metal`` adds one control bit for software,
``CTRL[8]`` RETURN_PREDICT_OFF, on the compact derivative's base. Code
that uses returns as computed jumps can set it, so that returns no longer
take ORT entries with prefetches of addresses from the return stacks.
Calls still push and returns still pop, so the stacks stay paired with
their calls and predict correctly again as soon as the bit is cleared.
Parity failures are still counted in ``STACK_PARITY_ERRORS``.

The bit resets to 0, and at 0 the block behaves exactly as the ECO
version, so software that never writes it sees no difference. Because a
``CTRL`` write writes every field, software should read ``CTRL`` and
write it back with bit 8 changed. The new value holds from the write's
acknowledge cycle, and acts on lines written into the stream buffer from
that cycle (interface specification, Return prediction off). Lines that
were already filled keep the old value, so a return scanned a cycle or
two before the acknowledge may still give a prefetch.

Ports, pins, budgets and the outline are the compact derivative's.

For the masks, the change is made on the base's spare cells
(``ipf_compact`` with its spare clusters, every spare pin wired, layout
notes, Spare cells): 15 spare cells are wired up, 48 nets are routed
again and 14 links of the spare clusters are taken out, every pin
through the V1 via that the base has on it, and every other net keeps
its wires. The masks that change are M2 to M6 and V2 to V5. No cell is
added, removed, resized or moved, so the base layers, the clock tree and
fill are the base's (the sign-off command's ``frozen`` check with
``base_layers`` and ``clock_tree``), and M1, V1, M7 to M9 and V6 to V9
are unchanged (``frozen``'s held layers, and ``runs/metal.rst``, The
change as laid (M7)). Ports, pin shapes, pin order and the timing budgets
do not change, and neither do the views' pins; the timing views of the
metal level come from ``make compact-views`` with the base's.

Views
-----

``make views`` builds the frozen version's views under
``build/backend/views``, ``make eco-views`` the ECO version's under
``build/eco_backend/views`` and ``make grade-views`` the speed grade's
under ``build/grade/backend/views`` (``make grade`` with its GDS), and
``make compact-views`` the compact derivative's under
``build/compact/backend/views`` and the metal level's under
``build/compact_metal/backend/views`` (``make compact`` with the base's
GDS, ``make metal-layout`` with the metal level's); the
grade's constraint files are ``ipf_func.sdc`` (written from the grade's
functional mode) and ``ipf_shift.sdc``. Views are built, never committed; the pin
table of the frozen floorplan is kept in ``runs/ipf_pin_order.tsv``.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - How it is made
   * - GDS
     - ``final.gds``
     - the final DEF streamed with the kit's layer map and merged with the
       cells' layouts; the three memories stay empty cells, to be replaced
       by their own layouts
   * - Abstract
     - ``views/ipf.lef``
     - the place and route tool's abstract, every used layer blocked,
       clipped to the two arms of the L
   * - Timing model
     - ``views/ipf_ss.lib``, ``ipf_tt.lib``, ``ipf_ff.lib``
     - one session for each corner, from the extracted layout and the
       functional SDC without its driving cells, so that no corner takes
       another's clock-to-output
   * - Netlist
     - ``views/ipf.v``
     - the final netlist without taps, decap and fill
   * - Parasitics
     - ``views/ipf_ss.spef``, ``ipf_tt.spef``, ``ipf_ff.spef``
     - the kit's one set of extraction rules, so the three hold the same
       values
   * - Constraints
     - ``views/ipf_func.sdc``, ``ipf_shift.sdc``
     - written from the sessions of the two modes
   * - Pin table
     - ``views/ipf_pins.tsv``
     - every pin shape with its layer and centre
