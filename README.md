# Moonstone-IPF

Moonstone-IPF is the instruction prefetch and branch-target staging unit
that sits in front of a shader engine's instruction cache. It keeps a
program counter for each of 32 waves, delivers the 64-byte lines that the
wave sequencer asks for from a four-bank, 512-line stream buffer, and
scans every line that the cache returns for jumps, branches, calls and
returns, so that the lines the waves will need next are requested early.
It is built flat on ASAP7 at 960 MHz with 21 SRAM macros, in an L-shaped
outline whose north-east corner is left to the instruction cache.

![Routed layout, run R6](runs/ipf_routed.png)

**Status: not signed off.** The RTL is frozen at commit b4cb1b7. The
first whole run of the sign-off command (run R2, on the second routed
pass of that RTL, with the back end as of commit 01b801d and the sign-off configuration of commit d321585) met setup and hold in
both modes at every corner and passed 22 checks, among them the bench,
coverage, mutants, gate-level simulation, equivalence with the synthesized
netlist and the RTL, clocks, constraints and power. It failed routing,
LVS, DRC, IR drop, electrical, structure and record. Every open item
stands in `signoff/pending` with its figure. The late change (ECO) has
not been started.
A later ECO round on the same routing (run R6) passes the sign-off
command's slack (+5.4 ps) and clocks checks and all but four slew pins,
with 109 shorts left; DRC, LVS and IR were not rerun on it
(`runs/route_1.rst`).

## Targets and results

Figures are from the whole sign-off run R2 unless another run is named.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS with 5% OCV and 31 ps uncertainty | 960 MHz (1041.6 ps), slack >= 0 | +17.6 ps (func), +7,417 ps (shift) | R2 |
| Hold at SS and FF, 8 ps uncertainty | slack >= 0 | +7.5 ps (FF), +24.5 ps (SS) | R2 |
| Scan shift clock | 100 MHz | timed at 10 ns, met | R2 |
| Port budgets (fill/request, redirect/line, register) | 420, 570, 520 ps | in the SDC of both modes, port skew 14.5 ps | R2 |
| SLVT share | at most 25% of cells | 4.4% of the final netlist | R2, `scripts/vt_mix.py` |
| Starting utilization of the L | 52% | 52.2% (cells 6,653 um2, macros 26,723 um2, L 64,000 um2) | R1, scan stage |
| Outline | L, north-east 40% x 50% left to the cache | 322.002 x 248.4 um, notch 40.0% x 49.9% | P5, `make check-floorplan` |
| Pins by edge and bit order | fill and request at the notch, redirect and line south, register, clock and reset west | 22 of 22 floorplan checks pass | P5 |
| Signal layers | M1 to M7, M8 and M9 for power | 0 signal nets above M7 | R2 |
| Static IR drop | at most 3% per rail | 12.8% VDD, 14.7% VSS (open) | R2 |
| Scan lines per cycle | at least 1.0 | 1.0 | R2, bench workload |
| Delivered lines per cycle | at least 1.0 | 1.0 | R2, bench workload |
| Fill to request | at most 7 cycles | 6 | R2, bench workload |
| Duplicate check | all 16 entries in one cycle | one lane per tag bank matches all 16 entries and the allocations in flight | bench `+test=merge`, `+test=ort` |
| Cells | about 48,000 | 39,767 synthesized at 32 waves, 58,472 placed and routed | R2 |
| Routing DRC and LVS | clean | 179 router markers, 96 shorts, 182 deck markers (open) | R2 |
| Scan chains | 16, balanced within one flop | 16 of 570 to 571 flops, shifted through in simulation | P5, `make scan-shift` |

The sign-off command measures utilization over the bounding box (43.9%),
since its placement check reads the die as a rectangle; the project's
floorplan check measures it over the L. Figures that rest on the macros'
typical-only timing views are estimates, and so are the power (109.8 mW)
and IR figures, which rest on the macros' stated powers.

## Using the repository

The test command, which CI runs, is:

    make ci

It runs the sign-off command's lock, design, bench and mutant checks, the
flow through placement, equivalence of the placed netlist with the RTL,
the early sign-off of the placed design, and the project's own floorplan,
scan shift and four-state reset checks, each also on a bad input.

| Command | What it does |
|---|---|
| `make synth` | synthesis, cell count and Vt mix |
| `make place` | floorplan, power grid, scan insertion, placement |
| `make route` | clock tree, routing and the routed-database fix stage |
| `make signoff` | everything from a clean checkout to GDS and views, then the sign-off command and the project's own checks |
| `make sim` | the testbench under Verilator and in four states |
| `make model` | the protocol models (outside CI) |

Results land in `build/`, which may be a link to a cache folder. Every
stage reruns when the content of its inputs changes.

## Tools

The project needs the `signoff` command (the sign-off), the team's
synthesis, place-and-route, simulation and equivalence tools, OpenROAD,
Yosys, Verilator and KLayout, the ASAP7 kit with its OpenROAD platform,
and Debian's `rumur` for the protocol models. `tools/README.rst` names the
four team tools with their versions and which one runs each step.

## Documents

| Document | Content |
|---|---|
| `doc/plan.rst` | the specification: units, clocking, pipeline, memories, budgets, size, floorplan |
| `doc/interface.rst` | ports, transfers, collisions and their outcomes, registers, reset |
| `doc/resolution.rst`, `doc/delivery.rst` | the two halves of the design, cycle by cycle |
| `doc/protocol_model.rst` | the Murphi models, their rules and counterexamples |
| `doc/design_review.rst` | review findings with their fixes and the tests that cover them |
| `doc/verification.rst`, `doc/dft.rst` | testbench, reference model, scan and reset checks |
| `doc/layout.rst` | floorplan, grid and placement derivation |
| `doc/integration.rst` | what neighbours must provide, budgets, pin order |
| `runs/runs.rst` | the table of runs and a record of each that decided something |
