# Moonstone-IPF

Moonstone-IPF is the instruction prefetch and branch-target staging unit
that sits in front of a shader engine's instruction cache. It keeps a
program counter for each of 32 waves, delivers the 64-byte lines that the
wave sequencer asks for from a four-bank, 512-line stream buffer, and
scans every line that the cache returns for jumps, branches, calls and
returns, so that the lines the waves will need next are requested early.
It is built flat on ASAP7 at 960 MHz with 21 SRAM macros, in an L-shaped
outline whose north-east corner is left to the instruction cache.

![Routed layout, run R19](runs/ipf_routed.png)

**Status.** The frozen block `ipf` is signed off: the whole run of the
sign-off command on run R19's layout (commit e48993f) gave `SIGNOFF PASS`
with 28 checks passed, made with `--record` (`runs/signoff.csv`,
`runs/signoff_r19.txt`), and the project's own checks pass on it. The late
change (stack parity) is built as an ECO on that database, but the ECO
version `ipf_eco` is **not signed off**: see below. Release 1.0 has not
been made, since its bar is both levels signed off.

## Targets and results

Figures of `ipf` are from the whole sign-off run R19 unless another run is
named; those of `ipf_eco` from its trials on R19's database, E9 (the
sign-off command's whole runs), in `runs/eco.rst`.

| Target | Specification | `ipf` (R19) | `ipf_eco` |
|---|---|---|---|
| Core clock, setup at SS with 5% OCV and 31 ps uncertainty | 960 MHz (1041.6 ps), slack >= 0 | +23.9 ps | -283.2 ps (E9), -80.3 ps (E10), open |
| Hold at SS and FF, 8 ps uncertainty | slack >= 0 | +5.0 ps (FF), +29.3 ps (SS) | +3.1 ps (E9), +4.0 ps (E10) |
| Scan shift clock | 100 MHz | timed at 10 ns, met | |
| Port budgets (fill/request, redirect/line, register) | 420, 570, 520 ps | in the SDC of both modes, port skew 19.1 ps | |
| SLVT share | at most 25% of cells | 4.6% of the final netlist (`make cells`) | |
| Starting utilization of the L | 52% | 52.2% at the outline's freeze (run R1) | |
| Outline | L, north-east 40% x 50% left to the cache | 322.002 x 248.4 um, notch 40.0% x 49.9%, 79,985 um2 box | unchanged |
| Pins by edge and bit order | fill and request at the notch, redirect and line south, register, clock and reset west | 23 of 23 floorplan checks pass on the routed block | unchanged |
| Signal layers | M1 to M7, M8 and M9 for power | no signal wire above M7 | |
| Static IR drop | at most 3% per rail | 1.65% (11.6 mV) at 109.7 mW | 1.65% at 109.8 mW (E9), 109.9 mW (E10) |
| Scan lines per cycle | at least 1.0 | 1.0 (bench workload) | 1.0 |
| Delivered lines per cycle | at least 1.0 | 1.0 | 1.0 |
| Fill to request | at most 7 cycles | 6 | 6 |
| Duplicate check | all 16 entries in one cycle | one lane per tag bank matches all 16 entries | |
| Cells | about 48,000 (estimate) | 39,912 synthesized at 32 waves, 53,788 placed and routed | |
| Routing, DRC and LVS | clean | 0 router markers, no deck marker beyond a stock block's, LVS clean | clean (E9, E10) |
| Scan chains | 16, balanced within one flop | 570 to 571 flops, shifted through in simulation | |
| Late change | at most 3% of cells changed, macros, outline and pins kept | | 1.27% (E9), 5.43% (E10, open); macros, pins and outline kept |

The sign-off command measures utilization over the bounding box (43.6%);
the project's floorplan check measures it over the L. Figures that rest
on the macros' typical-only timing views are estimates, and so are the
power and IR figures, which rest on the macros' stated powers. The DRC
deck draws 165 of the die's 825 windows in a run.

## The late change

The ECO version is not signed off. Its first RTL patch checks the refilled
entry in the cycle of the stack macro's read and misses setup by 283 ps at
SS (trial E9, which passes routing, DRC, LVS and IR and changes 1.27% of
the cells); the second registers the check and meets the parity paths, but
changes 5.43% of the cells, over the 3% limit, and misses the register
read-out by 80 ps (E10, `SIGNOFF OPEN` with every failure pending). Both
are open in `signoff/pending`.

Even parity over each return-stack entry, held in the stack macro's spare
bits, suppresses a failing return prediction and counts it in
`STACK_PARITY_ERRORS` (0x0040). Its specification is in
`doc/interface.rst`, its review in `doc/design_review.rst`, the RTL and
bench changes are the patches in `eco/`, which `make` applies to a copy,
and the ECO script on the routed database is `flow/eco_layout.tcl`. The
record is `runs/eco.rst`.

## Using the repository

The test command, which CI runs, is:

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant
checks, the flow through placement, equivalence of the placed netlist with
the RTL, the early sign-off of the placed design, the project's own
floorplan, scan shift and four-state reset checks, each also on a bad
input, and the ECO level's lock, design and bench on the patched copy.

| Command | What it does |
|---|---|
| `make synth` | synthesis, cell count and Vt mix |
| `make place` | floorplan, power grid, scan insertion, placement |
| `make route` | clock tree, routing and the routed-database repair stage |
| `make views` | hand-off views of the frozen block; `make eco-views` those of the ECO version |
| `make eco-layout` | the late change on the routed database |
| `make signoff` | both levels from a clean checkout to GDS and views, the sign-off command on `ipf` and `ipf_eco`, and the project's own checks on each |
| `make sim` | the testbench under Verilator and in four states |
| `make model` | the protocol models (outside CI) |

Results land in `build/`, which may be a link to a cache folder. Every
stage reruns when the content of its inputs changes. The ECO's patch step
imports the Python module `pycosat`.

## Tools

The project needs the `signoff` command (the sign-off), the team's
synthesis, place-and-route, simulation and equivalence tools, OpenROAD,
Yosys, Verilator and KLayout, the ASAP7 kit with its OpenROAD platform,
Debian's `rumur` for the protocol models and `patch`. `tools/README.rst`
names the four team tools with their versions and which one runs each
step.

## Documents

| Document | Content |
|---|---|
| `doc/plan.rst` | the specification: units, clocking, pipeline, memories, budgets, size, floorplan |
| `doc/interface.rst` | ports, transfers, collisions and their outcomes, registers, reset, the late change |
| `doc/resolution.rst`, `doc/delivery.rst` | the two halves of the design, cycle by cycle |
| `doc/protocol_model.rst` | the Murphi models, their rules and counterexamples |
| `doc/design_review.rst` | review findings with their fixes and the tests that cover them |
| `doc/verification.rst`, `doc/dft.rst` | testbench, reference model, scan and reset checks |
| `doc/layout.rst` | floorplan, bank field, grid and placement derivation |
| `doc/backend.rst` | clock tree, routing, the ECO round, the late change and the views |
| `doc/integration.rst` | what neighbours must provide, budgets, pin order, the two versions |
| `runs/runs.rst` | the table of runs and a record of each that decided something |
