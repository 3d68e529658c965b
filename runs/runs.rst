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
