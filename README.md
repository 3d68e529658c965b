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

The ECO version, trial E20, is drawn in `runs/ipf_eco_routed.png` (`make eco-picture`).

**Status.** Both versions are signed off. The frozen block `ipf`: the
whole run of the sign-off command on run R19's layout (commit e48993f) gave
`SIGNOFF PASS` with 28 checks passed, made with `--record`
(`runs/signoff.csv`, `runs/signoff_r19.txt`). The ECO version `ipf_eco`
(the stack parity change laid onto R19's routed database): the whole run
on trial E20 (commit 14c7f7b) gave `SIGNOFF PASS` with 29 checks passed,
made with `--record` (`runs/signoff_eco_e20.txt`). The project's own
checks pass on both, and both pass the command's release bars (release
1.0, below).

## Targets and results

Figures of `ipf` are from the whole sign-off run on R19, those of `ipf_eco`
from the whole run on E20, unless another run is named.

| Target | Specification | `ipf` (R19) | `ipf_eco` (E20) |
|---|---|---|---|
| Core clock, setup at SS with 5% OCV and 31 ps uncertainty | 960 MHz (1041.6 ps), slack >= 0 | +23.9 ps | +20.7 ps |
| Hold at SS and FF, 8 ps uncertainty | slack >= 0 | +5.0 ps (FF), +29.3 ps (SS) | +4.2 ps (FF), +29.6 ps (SS) |
| Scan shift clock | 100 MHz | timed at 10 ns, met | timed at 10 ns, met |
| Port budgets (fill/request, redirect/line, register) | 420, 570, 520 ps | in the SDC of both modes, port skew 19.1 ps | same SDC, port skew 17.4 ps |
| SLVT share | at most 25% of cells | 4.6% of the final netlist (`make cells`) | passes `make cells` on the ECO netlist |
| Starting utilization of the L | 52% | 52.2% at the outline's freeze (run R1) | unchanged floorplan |
| Outline | L, north-east 40% x 50% left to the cache | 322.002 x 248.4 um, notch 40.0% x 49.9%, 79,985 um2 box | unchanged (frozen check) |
| Pins by edge and bit order | fill and request at the notch, redirect and line south, register, clock and reset west | 23 of 23 floorplan checks pass on the routed block | unchanged (frozen check), 23 of 23 |
| Signal layers | M1 to M7, M8 and M9 for power | no signal wire above M7 | no signal wire above M7 |
| Static IR drop | at most 3% per rail | 1.65% (11.6 mV) at 109.7 mW | 1.65% (11.6 mV) at 109.9 mW |
| Scan lines per cycle | at least 1.0 | 1.0 (bench workload) | 1.0 |
| Delivered lines per cycle | at least 1.0 | 1.0 | 1.0 |
| Fill to request | at most 7 cycles | 6 | 6 |
| Duplicate check | all 16 entries in one cycle | one lane per tag bank matches all 16 entries | unchanged |
| Cells | about 48,000 (estimate) | 39,912 synthesized at 32 waves, 53,788 placed and routed | 40,714 synthesized, 54,707 placed and routed |
| Routing, DRC and LVS | clean | 0 router markers, no deck marker beyond a stock block's, LVS clean | the same |
| Scan chains | 16, balanced within one flop | 570 to 571 flops, shifted through in simulation | 577 to 578 flops, shifted through in simulation |
| Late change | at most 3% of cells changed, macros, outline and pins kept | | 1.88% by `make eco-count` (922 added, 3 removed, 87 resized), 1.85% by the command; macros, pins, pin order and outline kept |

The sign-off command measures utilization over the bounding box (43.6%);
the project's floorplan check measures it over the L. Figures that rest
on the macros' typical-only timing views are estimates, and so are the
power and IR figures, which rest on the macros' stated powers. The DRC
deck draws 165 of the die's 825 windows in a run.

## The late change

Even parity over each return-stack entry, held in the stack macro's spare
bits, suppresses a failing return prediction and counts it in
`STACK_PARITY_ERRORS` (0x0040). Its specification is in
`doc/interface.rst`, its review in `doc/design_review.rst`, the RTL and
bench changes are the patches in `eco/`, which `make` applies to a copy,
and the ECO script on the routed database is `flow/eco_layout.tcl`. The
record of the twenty trials is `runs/eco.rst`: E9 and E10 missed the clock
or the 3% limit, and E20 signed off after the patch was cut to repairs of
the old nets, the new logic got tighter synthesis budgets, and the routed
change got its own repair rounds.

## Release

Release 1.0 is signed off. The sign-off command's release bars
(`--release`, nothing may be open, every figure within the record) passed
on both levels: `ipf` with 29 checks passed and `ipf_eco` with 30, on the
layouts of R19 and E20 (`runs/release.txt`). A clean clone at commit
4a71c1a rebuilt both levels to GDS and views at 8 threads, and its final
DEFs and ECO netlist are identical, byte for byte, to the ones that were
signed off. The release runs themselves ran on the working build, not in
that clone. `make signoff` rebuilds both levels and runs the command and
the own checks on each; `make signoff SIGNOFF_FLAGS=--release` runs the
release bars.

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
