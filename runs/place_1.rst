First placement of the synthesized netlist
==========================================

Runs P1 to P5 of the runs table took the synthesized netlist through
detailed placement with 8 threads: P1 to P3 on netlist 340d719c (39,585
cells, 9,103 flops), P4 and P5 on netlist 2fb7d8f5 (40,358 cells, 9,121
flops), P4 at commit 693ac4a. The floorplan and grid did not change between them.

Port registers far from their pins
----------------------------------

P1 met timing with 34 ps to spare, but the port registers sat far from
their pins. Measured from each output pin to the register behind it:

.. list-table::
   :header-rows: 1

   * - Port
     - P1 median / worst (um)
     - P4 median / worst (um)
   * - ``line_data``
     - 110 / 240
     - 26 / 125
   * - ``req_addr``
     - 116 / 160
     - 34 / 56
   * - ``reg_rdata``
     - 143 / 183
     - 37 / 48

An ideal clock leaves every port budget slack, so the placer pulled the
registers toward their logic, and the line output registers sat under the
crossbar. The line port keeps only a few tens of picoseconds once the
tree is built, so these registers must sit at the south pins. From P2 on,
the registers on each port (and the gates between an output and its
registers) are held to a band 10 um deep along the port's edge: 618 on the
south edge, 519 on the notch floor, 49 on the wall and 58 on the west
edge. The bands fix the distance from the edge only, so a register can
still sit along the edge from its pin (``line_valid``'s gate is 115 um
along it).

scan_en
-------

In P1 the placer had hung a chain of inverters on ``scan_en``, 915 cells
and 14 deep, because the layout SDC leaves ``scan_en`` free and so times
a 520 ps input budget to every ``SE`` pin and SRAM enable. P3 replaced it
by a balanced tree (three levels, about 550 buffers) and showed what
those paths were:

::

    Startpoint: scan_en (input port clocked by core_clk)
    Endpoint: u_stream_buffer.u_line_b0_h0_d1.u_macro
    ...
                            -201.0   slack (VIOLATED)

No mode has these paths: functional mode holds ``scan_en`` low and shift
mode holds it high. From P4 on, placement is timed with the functional
SDC, and the layout SDC is left for hold repair after the tree.

Result
------

P4 meets setup with 89.7 ps to spare. The worst paths:

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Slack (ps)
   * - ``u_read_crossbar.demand_addr[37]``
     - ``u_resolver.demand_stage_target[3]``
     - 89.7
   * - ``u_wave_table.gen_wave[21].state[0]``
     - ``u_fetch_arbiter.above[31]``
     - 97.4
   * - ``u_resolver.queue_head[1]``
     - ``u_resolver.req_addr[27]``
     - 98.7
   * - ``u_scanner`` stage registers
     - ``u_scanner.taken_addr[36]``
     - 100.8

Other figures of P4:

* Utilization of the L 53.0% (cells 7,210 um2, macros 26,723 um2, core
  64,000 um2); 46,438 cells without taps, 3.7% of them SLVT.
* 16 chains of 570 or 571 flops, every flop on one.
* The global route overflows nowhere, and not in the 80 x 80 um box
  around the inner corner. The router's estimate of what detailed
  routing can fill puts its tightest gcell in a bank pin channel, not at
  the corner::

    Tightest area (144.8, 61.6) (147.1, 63.8) um: 124% of what detailed
    routing can fill; 13.2% of the die is above 100%.

* ``make check-floorplan``: 22 passed, 0 failed. The early sign-off run
  on ``place.def`` gives SIGNOFF PARTIAL with lock, placement (taps),
  exceptions, constrained and sdc passed.

P5 is P4 with the clock's routing layers set to M5 to M7, as the plan
gives them (they were M4 to M7). The placement moved a little: setup
slack is 80.2 ps, on the scanner's target adders
(``u_scanner.stage_slot[0]`` to ``u_scanner.taken_addr[41]``), then
91.5 ps on the register read-back and 92.3 ps on ``fill_id`` to the fill
input's ORT read. Utilization is 53.1%, SLVT 3.1% of 46,381 cells, the
global route overflows nowhere, and the tightest gcell (121%) is again at
a line macro's pin edge, at (142.5, 45.6) um. ``runs/ipf_placed.png``,
``runs/ipf_inner_corner.png`` and ``runs/ipf_pin_order.tsv`` are from P5.

Not checked
-----------

Hold is not repaired before the tree (-4.9 ps with an ideal clock, from
input ports with a zero minimum delay). The tree, routing, extraction and
every later check are not run. The pin channels of the bank field, where
each macro brings 521 pins to a 15 um channel, are the place to watch at
detailed routing.
