Moonstone-IPF scan and reset checks
===================================

Moonstone-IPF has full scan with 16 chains on ``scan_in[15:0]`` and
``scan_out[15:0]``, shifted while ``scan_en`` is high at the 10 ns shift
period. Every flop of the block is a scan flop, the reset synchronizer
included. The layout flow swaps each plain flop for its ``SDFH`` twin
after the floorplan and stitches the chains by location after the first
global placement, as the layout notes (Scan) describe. ``scan_en`` forces
every clock gate open and holds every SRAM enable off, so the flops behind
the gates shift with the rest.

We keep two short checks of our own on the netlists, beside the sign-off
command: a shift through every chain, and a four-state reset. Both run the
netlist in the simulator with the kit's cell models and specify blocks off
(``tools/`` names the simulator and its options).

Chains
------

The stitch stage cuts the placement order into 16 runs of equal length
and writes ``build/pnr/reports/scan_chains.tsv`` with every chain's flops
from ``scan_in`` on and the polarity that each holds. On the placed
netlist we ran:

.. list-table::
   :header-rows: 1

   * - Chains
     - Flops
     - Lengths
     - Output polarity
   * - 16
     - 9,121
     - 571 (chain 0), 570 (chains 1 to 15)
     - true on every chain

``SDFH`` has only ``QN``, so every hop inverts and the flop at an odd
position holds the complement of the bit shifted in. Chain 0 has odd
length and ends on an inverter, which makes every chain pass its data
through uninverted. Repair after stitching added inverter pairs on some
chain nets (up to 68 inverters on chain 15). They leave the polarity as
it was, which the trace below confirms.

Scan shift check
----------------

``make scan-shift`` runs the placed netlist ``build/pnr/place.v``, or the
netlist that ``NETLIST`` names (the routed netlist once the back end
writes it), against the chain table. ``SCAN_TABLE`` names another table.

The netlist and table are copied into the run folder first, because the
layout flow may rewrite them during a run. ``scripts/scan_chains.py`` then
reads both:

- The table must hold exactly the chains of the ``scan_in`` port, with
  contiguous positions, and every scan flop of the netlist must appear in
  it exactly once. Otherwise the check fails before simulation.
- Each chain is traced in the netlist from ``scan_out`` back to
  ``scan_in`` through buffers, inverters and scan inputs. The trace gives
  the output polarity, and its order and length must agree with the table.
- It writes the testbench include with the lengths, the polarity of every
  position and a probe on every flop's ``QN``.

``tb/scan_shift_tb.sv`` holds ``scan_en`` high and the other inputs idle,
and shifts 1,158 bits (twice the longest chain and 16 more) into all 16
chains at once, with a separate pseudo-random stream for each chain. After
every shift it compares:

- every flop that has been loaded with the bit expected at its table
  position, with the table's polarity;
- every ``scan_out`` with the bit shifted in exactly the chain's length
  before, with the traced polarity. An x on ``scan_out`` once the chain is
  full is an error.

At the end it fails a chain whose first known ``scan_out`` bit does not
come after exactly its length in shifts (every flop starts from x, so
this counts the flops in the path), and a chain in which any flop has not
held both 0 and 1. The chain count must equal the width of ``scan_in``.

Note that 667 hops go from a flop on the free-running clock to one behind
a clock gate. The simulator runs without delays, so a race on such a hop
would show as flop errors. None was seen.

Four-state reset check
----------------------

``make reset-x`` runs the synthesized netlist ``build/synth/ipf.v`` and the
placed netlist, or the one netlist that ``NETLIST`` names. Every flop, clock
gate latch and SRAM starts from x. ``tb/reset_x_tb.sv`` holds ``rst_n`` low
for the interface document's minimum of four rising edges with
``scan_en`` low, the valids low and the readies high, then releases it and
runs 240 more edges, past the 128-cycle tag walk. Outputs are read a
quarter period after each edge. The check fails when:

- a control output (``fill_ready``, ``req_valid``, ``redir_ready``,
  ``line_valid``, ``reg_ack``) is x or z after any edge from the first
  reset edge to the end;
- a control output is high after an edge at which ``rst_n`` was sampled low;
- ``fill_ready`` or ``redir_ready`` is not high within 136 edges after the
  edge that first samples ``rst_n`` high (the interface document, Reset).

Data outputs may hold x until they are first loaded. Their x bits at the
end are listed for information and do not fail the run.

Results
-------

The run used the placed netlist with SHA-256 ``82759537b0df`` and its chain
table ``52aa47334de2``, and the synthesized netlist ``2fb7d8f58823``, on two
pinned threads.

.. list-table::
   :header-rows: 1

   * - Check
     - Netlist
     - Result
     - Time
   * - ``scan-shift``
     - placed
     - pass: 16 chains agree with the table, 0 flop and 0 output errors,
       first output after exactly 571 or 570 shifts, every flop held 0 and 1
     - 6 s (3 s simulation)
   * - ``reset-x``
     - synthesized
     - pass: no x on a control output, all low in reset, both readies high
       129 edges after release
     - 1 s
   * - ``reset-x``
     - placed
     - pass, with the same figures
     - 1 s

After 245 edges from power-up the data outputs ``req_id``, ``req_addr``,
``line_wave``, ``line_epoch``, ``line_addr`` and ``line_data`` are still
all x, because no request or line was sent. ``reg_rdata`` is known. In the
placed netlist 12 of the 16 ``scan_out`` bits are x in functional mode,
since the last flops of those chains are data registers that reset does
not clear.

Cases that must fail
--------------------

Each check has a target that passes only when the check fails on a broken
netlist made by an edit script under ``tests/cases/``. The scripts change
single pin connections and keep the rest of the file as it is.

.. list-table::
   :header-rows: 1

   * - Target
     - Broken netlist
     - First error
   * - ``scan-shift-bad``
     - placed netlist, chain 5 positions 200 and 201 swapped
       (``scan_break.py --mode swap``)
     - chain 5 position 200 after 201 shifts holds x, expected 1
   * - ``scan-shift-bad``
     - placed netlist, scan input of chain 5 position 200 left open
       (``scan_break.py --mode cut``)
     - the same, then x on ``scan_out[5]`` from shift 570 on
   * - ``reset-x-bad``
     - synthesized netlist, reset term of ``u_wave_table.redir_ready``
       tied inactive (``reset_remove.py``)
     - ``redir_ready`` is x after edge 5, for 129 edges

Both targets passed, in 16 s and 3 s.

Not covered
-----------

- The shift runs without delays, so it proves connectivity, order and
  polarity, not shift timing. Hold on the shift paths is left to the
  sign-off timing of the shift mode.
- Capture with ``scan_en`` low after a load, and any test patterns, are not
  simulated.
- The routed netlist does not exist yet and has not been run. Both checks
  take it through ``NETLIST``.
- The reset check uses idle inputs only. A register request held through
  reset, or traffic during the tag walk, is left to the testbench.
- In the placed netlist 564 cells of the ``scan_en`` tree share their name
  with the net that they drive. The simulator warns on each and runs.
