# Moonstone-IPF

Moonstone-IPF is the instruction prefetch and branch-target staging unit
that sits in front of a shader engine's instruction cache. It keeps a
program counter for each of 32 waves, delivers the 64-byte lines that the
wave sequencer asks for from a four-bank, 512-line stream buffer, and
scans every line that the cache returns for jumps, branches, calls and
returns, so that the lines the waves will need next are requested early.
It is built flat on ASAP7 at 960 MHz with 21 SRAM macros, in an L-shaped
outline whose north-east corner is left to the instruction cache.

| Released block, run R19 (960 MHz) | Speed grade `ipf_1100`, run G8 (1.1 GHz) | Compact derivative `ipf_compact`, run C5 (960 MHz) |
|---|---|---|
| ![Routed layout, run R19](runs/ipf_routed.png) | ![Routed layout of the speed grade, run G8](runs/ipf_1100_routed.png) | ![Routed layout of the compact derivative, run C5](runs/ipf_compact_routed.png) |

| Compact base with its 75 spare clusters (magenta), trial S6 | The metal change's nets (yellow) over the base, trial M7 |
|---|---|
| ![Placed compact base with spare clusters, trial S6](runs/ipf_compact_spares.png) | ![Nets of the metal-only change over the base, trial M7](runs/ipf_compact_metal_change.png) |

The ECO version, trial E20, is drawn in `runs/ipf_eco_routed.png` (`make eco-picture`), the
speed grade by `make grade-picture`, the compact derivative (placed density
and routed) by `make compact-pictures`. The pictures of the base with its
spares (placed and routed, `runs/ipf_compact_spares_routed.png`) and of the
metal change are 1,600 pixels wide with the macros outlined and named, the
notch measured and the pins drawn (`make metal-pictures`).

**Status.** The three released versions and the metal level are signed
off; the compact derivative passes every check of the sign-off command
but one item, which stands on a `tool:` row. The frozen
block `ipf`: the whole run of the sign-off command on run R19's layout
(commit e48993f) gave `SIGNOFF PASS` with 28 checks passed, made with
`--record` (`runs/signoff.csv`, `runs/signoff_r19.txt`). The ECO version
`ipf_eco` (the stack parity change laid onto R19's routed database): the
whole run on trial E20 (commit 14c7f7b) gave `SIGNOFF PASS` with 29 checks
passed, made with `--record` (`runs/signoff_eco_e20.txt`). The speed grade
`ipf_1100` (the ECO version laid out again at 1.1 GHz, run G8, commit
778c4a2) passed with `--record` in release 1.1's clean clone
(`runs/signoff_grade_g8.txt`). The compact derivative `ipf_compact` (the
ECO version laid out again at 960 MHz in a box of 71,772 um2, 10.3% below
the block's, with 75 spare clusters whose every pin is wired, trial S6)
passes every check but `frozen`, whose pin order item stands on a `tool:`
row: the command sorts pins to the sides of the bounding box and cannot
follow the notch's pins across two outlines; our pin table check stands
in and passes. It reads `SIGNOFF OPEN`. The metal level
`ipf_compact_metal` (`CTRL[8]` RETURN_PREDICT_OFF laid onto the base's
spare cells in metal alone, trial M7) gave `SIGNOFF PASS` with 29 checks
passed in release 1.3.1's clean clone, made with `--record`
(`runs/signoff_metal_m7_record.txt`): its frozen table holds the base
layers, the clock tree and M1 with M7 to M9 and V6 to V9. The project's
own checks pass on all five (release 1.3.1, below).

## Targets and results

Figures of `ipf` are from the whole sign-off run on R19, those of `ipf_eco`
from the whole run on E20 and those of the speed grade `ipf_1100` from the
sign-off runs on its layout G8, those of the compact derivative
`ipf_compact` from the run with `--record` on its base with spares S6,
and those of the metal level `ipf_compact_metal` from the run with
`--record` on M7 (both in release 1.3.1's clean clone), unless another run
is named. The grade is judged against its own limits: 909 ps in `func`, port
budgets of 367, 517 and 467 ps, and macro powers scaled with the clock.
The derivative keeps the block's limits with a box of at most 71,986 um2.

| Target | Specification | `ipf` (R19) | `ipf_eco` (E20) | `ipf_1100` (G8) | `ipf_compact` (S6) | `ipf_compact_metal` (M7) |
|---|---|---|---|---|---|---|
| Core clock, setup at SS with 5% OCV and 31 ps uncertainty | 960 MHz (1041.6 ps), slack >= 0 | +23.9 ps | +20.7 ps | +7.1 ps at 1.1 GHz (909 ps) | +27.1 ps | +26.3 ps |
| Hold at SS and FF, 8 ps uncertainty | slack >= 0 | +5.0 ps (FF), +29.3 ps (SS) | +4.2 ps (FF), +29.6 ps (SS) | +9.5 ps (FF), +28.4 ps (SS) | +6.6 ps (FF), +25.3 ps (SS) | +6.6 ps (FF), +25.3 ps (SS) |
| Scan shift clock | 100 MHz | timed at 10 ns, met | timed at 10 ns, met | timed at 10 ns, met | timed at 10 ns, met | timed at 10 ns, met |
| Port budgets (fill/request, redirect/line, register) | 420, 570, 520 ps | in the SDC of both modes, port skew 19.1 ps | same SDC, port skew 17.4 ps | the grade's 367, 517, 467 ps, port skew 42.1 ps (limit 45.5 ps) | the block's SDC, port skew 18.2 ps | the block's SDC, port skew 18.0 ps |
| SLVT share | at most 25% of cells | 4.6% of the final netlist (`make cells`) | passes `make cells` on the ECO netlist | 9.4% of the final netlist (`make cells`) | 3.0% of the final netlist (`make cells`) | 3.0% of the final netlist (`make metal-checks`) |
| Starting utilization of the L | 52% (derivative: about 58.3%) | 52.2% at the outline's freeze (run R1) | unchanged floorplan | the same floorplan rules | 60.2% placed, 61.0% routed with the spares (the floorplan check on S6) | unchanged (base layers held) |
| Outline | L, north-east 40% x 50% left to the cache (derivative: box at most 71,986 um2) | 322.002 x 248.4 um, notch 40.0% x 49.9%, 79,985 um2 box | unchanged (frozen check) | unchanged (frozen check against E20) | 296.676 x 241.92 um, notch 40.0% x 49.9%, 71,772 um2 box (at most 71,986 um2), L 57,433 um2 | unchanged (frozen check against S6) |
| Pins by edge and bit order | fill and request at the notch, redirect and line south, register, clock and reset west | 23 of 23 floorplan checks pass on the routed block | unchanged (frozen check), 23 of 23 | unchanged (frozen check against E20), 23 of 23 | same edges, layers and order as the ECO version by our pin table check; 24 of 24 floorplan checks on the routed block; the command's pin order item open (tool row) | unchanged (frozen check against S6, pin order included), 24 of 24 |
| Signal layers | M1 to M7, M8 and M9 for power | no signal wire above M7 | no signal wire above M7 | no signal wire above M7 | no signal wire above M7 | no signal wire above M7; the change on M2 to M6, with M1 and V1 held |
| Static IR drop | at most 3% per rail | 1.65% (11.6 mV) at 109.7 mW | 1.65% (11.6 mV) at 109.9 mW | 2.05% (14.3 mV) at 126.3 mW, macro powers scaled by 1100/960 | 1.67% (11.7 mV) at 111.0 mW | 1.67% (11.7 mV) at 111.0 mW |
| Scan lines per cycle | at least 1.0 | 1.0 (bench workload) | 1.0 | 1.0, and 70.4 GB/s filled at 909 ps (at least 70.4) | 1.0 | 1.0 |
| Delivered lines per cycle | at least 1.0 | 1.0 | 1.0 | 1.0 | 1.0 | 1.0 |
| Fill to request | at most 7 cycles | 6 | 6 | 6 | 6 | 6 |
| Duplicate check | all 16 entries in one cycle | one lane per tag bank matches all 16 entries | unchanged | unchanged | unchanged | unchanged |
| Cells | about 48,000 (estimate) | 39,912 synthesized at 32 waves, 53,788 placed and routed | 40,714 synthesized, 54,707 placed and routed | 41,049 synthesized at 909 ps, 56,350 placed and routed | 40,714 synthesized (the ECO netlist), 57,945 standard cells placed and routed with 1,575 spare cells | 40,706 synthesized (the change), 57,945 placed and routed (the base's) |
| Routing, DRC and LVS | clean | 0 router markers, no deck marker beyond a stock block's, LVS clean | the same | the same | the same; DRC draws in the table of `runs/drc_seeds.rst` | the same; the windows that the change touches and their draws in `runs/metal.rst` |
| Scan chains | 16, balanced within one flop | 570 to 571 flops, shifted through in simulation | 577 to 578 flops, shifted through in simulation | 577 to 578 flops, shifted through in simulation | 586 to 587 flops with 150 spare flops, shifted through in simulation | 586 to 587 flops, shifted through in simulation |
| Late change | at most 3% of cells changed, macros, outline and pins kept | | 1.88% by `make eco-count` (922 added, 3 removed, 87 resized), 1.85% by the command; macros, pins, pin order and outline kept | the ECO version's function, laid out again | the ECO version's function, laid out again in the 10% smaller L with 75 spare clusters, every spare pin wired | 15 spare cells wired up, 48 nets routed again and 14 spare links taken out in metal, every pin through the base's V1 via; 0 cells added, removed, resized or moved (`make metal-count`, the command's figures) |

The sign-off command measures utilization over the bounding box (43.6%);
the project's floorplan check measures it over the L. Figures that rest
on the macros' typical-only timing views are estimates, and so are the
power and IR figures, which rest on the macros' stated powers. The DRC
deck draws a fifth of the die's windows of about 10 um (the box split
evenly) in a run: 165 of 825 for the
block's box, 150 of 750 for the derivative's.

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

**Release 1.3.1** holds M1 in the metal-only change. The base
`ipf_compact` is laid out again with every spare pin wired (trial S6:
three tie nets a cluster taken in turn, gate outputs linked into gates
half the cluster away, the write data port's buffer into a spare gate;
layout notes, Spare cells), and the change (trial M7) reaches each pin
through the V1 via that the base has on it (`runs/metal.rst`, Trial M7).
The metal level's `layer/M1` row is gone from `signoff/pending`. Release
1.3's layouts S5 and M6 rebuild from commit 652bedb. In a clean clone at
commit a87f11d, with an empty HOME and a Python without `pycosat` and
`numpy` first on PATH, the build of `make signoff`'s targets at THREADS=8
(the five levels to GDS and views) took 3,868 s beside the DRC runs below.
The final DEFs of `ipf`, `ipf_eco` and `ipf_1100` are identical, byte for
byte, to release 1.3's (255b35dd, 1943feba, d31d6aed), and the base's
(89c5af3d) and the metal level's (9cd4d72f) to the working build's. In
that build, the runs with `--record` (two clones of the same commit
sharing the build) gave `SIGNOFF PASS` on `ipf_compact_metal` with 29
checks passed and `SIGNOFF OPEN` on `ipf_compact` with 28 checks passed
and `frozen` open on its `tool:` `pin_order` row; commit a0ccfd5 holds
their rows. With the release bars in that clone at a0ccfd5,
`ipf_compact_metal` gave `SIGNOFF PASS` with 30 checks passed (record 18
of 18) and `ipf_compact` `SIGNOFF FAIL` with 29 checks passed, `frozen`
failed on its `pin_order` item alone, since the release bars take no
pending row (as in 1.2 and 1.3; its first such run was stopped by the
kernel's out-of-memory killer while CI shared the machine, and was run
again). The own checks of `make signoff`'s recipe passed
on all five levels in that clone (599 s). The release runs on the three released
levels followed in that clone: `ipf` gave `SIGNOFF PASS` with 29 checks
passed (3,256 s); the runs on `ipf_eco` and `ipf_1100` had not ended when
this was written, and their layouts, netlists and configurations are
byte for byte release 1.3's, whose `--release` runs with the same
signoff 1.6d passed (below). `make signoff` as one target
was not run end to end in this release: its build, the sign-off runs and
its own checks were run as the separate steps named here. Excerpts in
`runs/release.txt`, `runs/signoff_compact_s6_record.txt` and
`runs/signoff_metal_m7_record.txt`.

What is open in 1.3.1: the base's `pin_order` item stays on its `tool:`
row (tried again on signoff 1.6d: the same 10 changes), so the derivative
is not signed off by the command. The DRC deck has drawn 319 of the
base's 750 windows in five draws (52.6% of the 606 that hold it) and 54
of the 60 windows that M7 touches in twelve draws; the other six (0,0,
6,0, 10,0, 15,4, 15,5 and 17,5, with 1 to 20 shapes each on M3 to M6)
have not been checked by the deck (`runs/drc_seeds.rst`,
`runs/metal.rst`). `.ci/run` in a fresh clone at commit 1b7c418 with an
empty HOME passed in 2,181 s beside the release runs, over the 20-minute
aim; its time on an unshared machine has not been measured.

**Release 1.3** adds spare cells to the compact derivative and the first
change made in metal alone: `CTRL[8]` RETURN_PREDICT_OFF as the level
`ipf_compact_metal` (interface specification, registers; layout notes,
Spare cells; `runs/metal.rst`). The base `ipf_compact` is laid out again
with 75 spare clusters (trial S5); release 1.2's layout C5 rebuilds from
commit 9fd243a. In a clean clone at commit 652bedb, with an empty HOME
and a Python without `pycosat` and `numpy` first on PATH,
`make signoff THREADS=8 SIGNOFF_FLAGS="--release -j 8"` rebuilt the five
levels to GDS and views in about 55 minutes and then ran the sign-off
command with the release bars on each, and the own checks; the whole
target took 13,823 s on a machine shared with the runs below (it had been
started twice before, for under four minutes, and stopped to change
`SIGNOFF_FLAGS`). The final DEFs of `ipf`, `ipf_eco` and `ipf_1100` are
identical, byte for byte, to release 1.2's (255b35dd, 1943feba,
d31d6aed), the base's is S5's (1a81850c) and the metal level's M6's
(9c70381f), as on the working build. With the release bars, `ipf` passed
(29 checks), `ipf_eco` (30) and `ipf_1100` (30); `ipf_compact` gave
`SIGNOFF FAIL` with 28 checks passed, `frozen` failed on its `pin_order`
item (the release bars take no pending row) and `record` failed, since its
rows were still C5's. The metal level's run in that target was stopped by
the kernel's out-of-memory killer after ten of its checks had reported
(`frozen` failed on M1, the rest passed), because other runs of the project shared
the machine; its whole runs on the same build are the two below. The own checks passed on all five levels (`make signoff`'s only
failures were the two sign-off runs). In that build, the runs with
`--record` on the two new levels (two clones of the same commit sharing
the build) gave `SIGNOFF OPEN` with 28 checks passed each, `frozen` open
on its pending row (commits 0ec4a9c and 6f0e583 hold their rows), and
`--release` (the metal level's clone at 0ec4a9c, the base's at 6f0e583,
each holding its level's new rows) then gave `SIGNOFF FAIL` on both with
29 checks passed (record 17 of 17) and `frozen` failed, on `pin_order`
for `ipf_compact` as in 1.2 and on `layer/M1` for `ipf_compact_metal`,
since the release bars take no pending row. Excerpts in
`runs/release.txt`, `runs/signoff_compact_s5_record.txt` and
`runs/signoff_metal_record.txt`.

What is open in 1.3: the metal level's `frozen` item `layer/M1` stands in
`signoff/pending` (not a `tool:` row): M6 reaches 26 pins through new V1
vias whose M1 enclosure the command counts, and the plan holds M1. Two
well-founded attempts at the held layers were made (M5, M6); the third,
a base that carries a V1 via on every spare pin that a change may take,
was not made, so the level is not signed off by the command. The base's `pin_order` item stays on its `tool:` row (tried again
on signoff 1.6d in this release: the same 10 changes). The DRC deck
has drawn 320 of the base's 750 windows in five draws (52.8% of the 606
that hold it) and 48 of the 52 windows that the metal change touches in
twelve draws; the other four (10,1, 15,4, 17,4 and 17,5, with 1 to 7
shapes each on M2 to M6) have not been checked by the deck
(`runs/drc_seeds.rst`, `runs/metal.rst`). CI's time with the metal
level's group has not been measured on an unshared machine.

**Release 1.2** adds the compact derivative `ipf_compact`: the ECO
version laid out again at 960 MHz in a 296.676 x 241.92 um L, box
71,772 um2 (at most 71,986), with the field flush with the notch wall
(layout notes, Compact derivative; `runs/compact.rst`). Ports, pin edges,
pin order, budgets and function are the ECO version's; outline, notch,
pin positions, pads and grid differ (integration notes). It also brings
the flow's port register report in line with the sign-off command
(`runs/port_skew.rst`) and counts the DRC windows that hold the block
(`runs/drc_seeds.rst`). In a clean clone at commit c7c697b, with an empty
HOME and a Python without `pycosat` and `numpy`, `make signoff THREADS=8`
rebuilt the four levels to GDS and views in 6,837 s on a machine shared
with other runs. The final DEFs of `ipf`, `ipf_eco` and `ipf_1100` are
identical, byte for byte, to release 1.1's (255b35dd, 1943feba,
d31d6aed), and the derivative's (6ad84aa0) to the working build's C5. It
gave `SIGNOFF PASS` on `ipf` (29 checks), `ipf_eco` (30) and `ipf_1100`
(30); on `ipf_compact` 28 checks passed, `record` failed for want of a
row and `frozen` stood open on its pending row. The own checks passed on
all four, with the derivative's pin table check and the port register
report on each level. The derivative's run made with `--record` in that
clone then gave `SIGNOFF OPEN` with 28 checks passed (commit 04fd041
holds its rows). Then `--release` in that clone at commit 04fd041 passed
on `ipf` (29 checks, record 17 of 17), `ipf_eco` (30, record 18 of 18)
and `ipf_1100` (30, record 18 of 18); on `ipf_compact` it gave
`SIGNOFF FAIL` with 29 checks passed (record 17 of 17) and `frozen`
failed, since the release bars take no pending row. Excerpts in
`runs/release.txt`.

What is open in 1.2: the derivative's `frozen` item `pin_order` stands
on a `tool:` row of `signoff/pending`, so the derivative is not signed
off by the command and does not pass its release bars; our pin table
check finds the same ports, edges, layers and order. The DRC deck has
drawn 316 of the derivative's 750 windows (52.1% of the 606 that hold
it) in five draws, 409 of `ipf`'s 825 (61.1% of 669), 339 of `ipf_eco`'s
and 165 of `ipf_1100`'s. The grade's port skew is 42.1 ps against
45.5 ps allowed. The derivative's global route is crowded in the south
strip (122% of what detailed routing can fill at worst on C5), which
routed clean.

**Release 1.1** adds the speed grade `ipf_1100`: the ECO version laid out
again at 1.1 GHz (909 ps), with the grade's port budgets of 367, 517 and
467 ps, and pins, pin order, outline and macros kept. In a clean clone at
commit 778c4a2, with an empty HOME and a Python without `pycosat` and
`numpy`, `make signoff THREADS=8` rebuilt the three levels to GDS and views
in 6,158 s on a machine shared with other runs. The final DEFs of `ipf`
and `ipf_eco` are identical, byte for byte, to release 1.0's (255b35dd,
1943feba); the grade's is d31d6aed, the same as trial G6's. It gave
`SIGNOFF PASS` on `ipf` (29 checks) and `ipf_eco` (30 checks), and on
`ipf_1100` every check passed but the record, since `runs/signoff.csv`
had no row for the new level; the own checks passed on all three. The
grade's run made with `--record` in that clone then gave `SIGNOFF PASS`
(29 checks; commit 674f696 holds its rows), and `--release` then passed on
all three in that clone at 674f696: `ipf` 29 checks (record 17 of 17),
`ipf_eco` 30 (record 18 of 18) and `ipf_1100` 30 (record 18 of 18).
Figures of the grade are from that layout (run G8, `runs/grade_1100.rst`,
`runs/signoff_grade_g8.txt`); excerpts of the release runs are in
`runs/release.txt`.

What is open in 1.1: the grade's setup slack at SS is +7.1 ps and its
port skew 42.1 ps against the 45.5 ps allowed, since the line output's
first gate is delayed behind two stages and the last flop of a scan chain
sits in its group; the DRC deck has drawn 409 of the 825 windows of
`ipf`, 339 of `ipf_eco` and 165 of `ipf_1100` (`runs/drc_seeds.rst`); the plan's first fix for SG-1, gate copies by
register group, did not pay and is not in the flow.

**Release 1.0.1** is signed off: the layouts of release 1.0 (R19 and E20),
rebuilt from a clean clone by a repository that installs what it imports.
In a clean clone with an empty HOME and a Python without `pycosat` and
`numpy`, `make signoff THREADS=8` at commit b36ea79 gave `SIGNOFF PASS` on
`ipf` (29 checks) and `ipf_eco` (30 checks) and passed the own checks on
both, and its final DEFs and ECO netlist are identical, byte for byte, to
release 1.0's. Then `--release` passed on both in that clone (`ipf` 29
checks, record 17 of 17; `ipf_eco` 30, record 18 of 18). The run took
4,622 s after a first attempt at f5eaf3f had built the frozen level in
448 s and stopped at the ECO patch, which is what b36ea79 fixed; the
machine was shared with other runs. On an unshared machine of the same
kind, `make signoff` from a clean checkout of 1.0 took 65 minutes at 8
threads. Figures did not move, so `runs/signoff.csv` was not recorded
again. Excerpts in `runs/release.txt`.

What changed since 1.0: `make python-modules` installs the patch step's
modules at pinned versions; each layout stage is keyed on the constraint
files that it reads; the ECO layout finds the `scan_en` net that needs a
repeater by a wire-length rule (`scan_enable_max_wire`, 350 um), which
picks the same net and gives the same layout; the P-17 case is kept under
`tests/cases/` and run by `make sim-bug`; DRC of both layouts ran with
four further seeds each and found nothing beyond a stock block's rules
(`runs/drc_seeds.rst`).

Release 1.0 passed the release bars on the working build, and a clean
clone at commit 4a71c1a rebuilt both levels identically.

## Using the repository

The test command, which CI runs, is:

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant
checks, the flow through placement, equivalence of the placed netlist with
the RTL, the early sign-off of the placed design, the project's own
floorplan, scan shift and four-state reset checks, each also on a bad
input, the ECO level's lock, design and bench on the patched copy, the
speed grade's lock, design and bench with its flow through placement and
its early sign-off, and the compact derivative's flow through placement
and its early sign-off, and the metal level's lock, design, bench and
mutants with the change's eight broken copies (`make metal-sim-bug`).
The derivative's lock, design and bench are the ECO version's (the same
design file, bench and models), so CI runs them once, under `ipf_eco`.
The sign-off checks of the block, the ECO version, the grade and the
metal level run side by side (four groups), and so do the grade's and the
derivative's placements, on half the threads each. In a fresh clone with
an empty HOME, `.ci/run` passed in 1,281 s at commit 652bedb, on a machine
that ran release 1.3's 8-thread build beside it (757 s at commit d6e75a0
before the metal level's group, also on a shared machine). No run on an
unshared machine has shown whether the 20-minute aim holds with the new
group.

| Command | What it does |
|---|---|
| `make synth` | synthesis, cell count and Vt mix |
| `make place` | floorplan, power grid, scan insertion, placement |
| `make route` | clock tree, routing and the routed-database repair stage |
| `make views` | hand-off views of the frozen block; `make eco-views` those of the ECO version |
| `make eco-layout` | the late change on the routed database |
| `make grade` | the speed grade `ipf_1100`: synthesis at 909 ps, layout in `build/grade`, GDS and views (`grade-synth`, `grade-place`, `grade-route`, `grade-views` alone) |
| `make grade-checks` | the project's own checks on the speed grade |
| `make compact` | the compact derivative `ipf_compact`: the ECO netlist laid out in `build/compact`, GDS and views (`compact-place`, `compact-groute`, `compact-route`, `compact-views` alone) |
| `make compact-checks` | the project's own checks on the compact derivative; `make compact-pin-order` holds its pin table to the released one (`compact-pin-order-case` shows it fail) |
| `make compact-spares` | the base's spare report and distance rule (`compact-spares-case` takes a cluster out and must fail) |
| `make metal-layout` | the metal level `ipf_compact_metal`: the change laid onto the base's spares in `build/compact_metal` (`metal-src`, `metal-synth`, `metal-sim-4state` and `metal-sim-bug` for its RTL and bench) |
| `make metal-checks` | the project's own checks on the metal level, with the change count against the base; `make metal-windows` lists the DRC windows that the change touches and the runs that drew them |
| `make metal-pictures` | the 1,600-pixel pictures of the base with its spares and of the change's nets |
| `make compact-ir-estimate` | our static drop estimate on the placed derivative |
| `make port-skew-levels` | the flow's port register report on the four levels' final databases, a corner a session (`port-skew-case` shows it fail) |
| `make signoff` | the five levels from a clean checkout to GDS and views, the sign-off command on `ipf`, `ipf_eco`, `ipf_1100`, `ipf_compact` and `ipf_compact_metal`, and the project's own checks on each |
| `make sim-bug` | the bench's bad-input step: a broken copy of the RTL and of the patched RTL, each of which the bench must fail |
| `make sim` | the testbench under Verilator and in four states |
| `make model` | the protocol models (outside CI) |

Results land in `build/`, which may be a link to a cache folder. Every
stage reruns when the content of its inputs changes, and each layout stage
is keyed on the constraint files that it reads, so another level's
constraint files leave a level's stages as they are.

## Tools

The project needs the `signoff` command (the sign-off), the team's
synthesis, place-and-route, simulation and equivalence tools, OpenROAD,
Yosys, Verilator and KLayout, the ASAP7 kit with its OpenROAD platform,
Debian's `rumur` for the protocol models and `patch`. `tools/README.rst`
names the four team tools with their versions and which one runs each
step.

The ECO's patch step imports the Python modules `pycosat` and `numpy`.
`make python-modules`, on which the patch step depends, installs them by
name at pinned versions (pycosat 0.6.6, numpy 2.4.6) from the package
registry with `python3 -m pip install --target build/python/site`, and the
patch step runs with that folder first on its module path. It needs
network access to the registry, pip, and a C compiler with the Python
headers for pycosat, which comes as source. Nothing is installed into the
user's site or the system, so it runs with an empty HOME. CI does not run
the patch step and installs neither module.

## Documents

| Document | Content |
|---|---|
| `doc/plan.rst` | the specification: units, clocking, pipeline, memories, budgets, size, floorplan |
| `doc/interface.rst` | ports, transfers, collisions and their outcomes, registers, reset, the late change |
| `doc/resolution.rst`, `doc/delivery.rst` | the two halves of the design, cycle by cycle |
| `doc/protocol_model.rst` | the Murphi models, their rules and counterexamples |
| `doc/design_review.rst` | review findings with their fixes and the tests that cover them |
| `doc/verification.rst`, `doc/dft.rst` | testbench, reference model, scan and reset checks |
| `doc/layout.rst` | floorplan, bank field, grid and placement derivation, the compact derivative's outline and its spare cells |
| `doc/backend.rst` | clock tree, routing, the ECO round, the late change and the views |
| `doc/integration.rst` | what neighbours must provide, budgets, pin order, the five versions, the grade's budgets, what the compact derivative changes and what the metal level changes for software and the masks |
| `runs/runs.rst` | the table of runs and a record of each that decided something |
| `runs/grade_1100.rst` | the speed grade's runs, from the released layout timed at 909 ps to the closing layout |
| `runs/compact.rst` | the compact derivative's outline checks and trials C1 to C5, and the sign-off of C5 |
| `runs/metal.rst` | the base's spare trials S1 to S6, the metal change's trials M1 to M7, the change as laid (M7 and M6), its sign-off, the held layers and its DRC windows |
| `runs/port_skew.rst` | the flow's port register report against the sign-off command on the four levels |
| `runs/drc_seeds.rst` | DRC of the released layouts and the derivative with further seeds, and the windows drawn |
