DRC of the released layouts with further seeds
==============================================

The sign-off command's ``drc`` check tiles the die's bounding box in
windows of about 10 um and draws a fifth of them in a run, weighted towards
wiring, and ``--seed`` draws others. The windows split the box evenly
(33 x 25 windows of 9.758 x 9.936 um on the block's box, 30 x 25 of
9.889 x 9.677 um on the derivative's), not at a 10 um pitch, as an earlier
version of this record said. The block's box has 825 windows, of
which 156 lie wholly in the notch and hold no shape of the block, so 669
hold the block. Each released
layout was checked with four further seeds, four runs side by side a
level, each in its own folder::

    signoff run signoff/LEVEL.toml --only drc --seed N -j 3 --out build/drc_seeds/LEVEL_seedN

on the layouts of release 1.0 (``ipf``: run R19, final DEF 255b35dd;
``ipf_eco``: trial E20, final DEF 1943feba). The default draw is the one
of the whole sign-off runs (``build/signoff/LEVEL``). The windows drawn at
least once are counted by ``scripts/drc_windows.py``, which knows a
window by what its clip holds (the box and shape count of every layer),
so that a window drawn twice counts once, and counts the windows of the
box and those that overlap the L from the level's final DEF. Its output
for the first five draws, under the klayout Python (the script then took
the window count as an argument and gave the box's figure alone)::

    $ scripts/drc_windows.py --windows 825 build/signoff/ipf build/drc_seeds/ipf_seed{1,2,3,4}
    build/signoff/ipf: 165 windows drawn, 165 not drawn before, 0 markers, 91696 in stock rules
    build/drc_seeds/ipf_seed1: 165 windows drawn, 75 not drawn before, 0 markers, 88315 in stock rules
    build/drc_seeds/ipf_seed2: 165 windows drawn, 40 not drawn before, 0 markers, 91948 in stock rules
    build/drc_seeds/ipf_seed3: 165 windows drawn, 26 not drawn before, 0 markers, 89940 in stock rules
    build/drc_seeds/ipf_seed4: 165 windows drawn, 26 not drawn before, 0 markers, 90517 in stock rules
    drawn at least once: 332 of 825 windows (40.2%)

    $ scripts/drc_windows.py --windows 825 build/signoff/ipf_eco build/drc_seeds/ipf_eco_seed{1,2,3,4}
    build/signoff/ipf_eco: 165 windows drawn, 165 not drawn before, 0 markers, 95147 in stock rules
    build/drc_seeds/ipf_eco_seed1: 165 windows drawn, 74 not drawn before, 0 markers, 93666 in stock rules
    build/drc_seeds/ipf_eco_seed2: 165 windows drawn, 44 not drawn before, 0 markers, 97668 in stock rules
    build/drc_seeds/ipf_eco_seed3: 165 windows drawn, 28 not drawn before, 0 markers, 93679 in stock rules
    build/drc_seeds/ipf_eco_seed4: 165 windows drawn, 28 not drawn before, 0 markers, 94542 in stock rules
    drawn at least once: 339 of 825 windows (41.1%)

Every run passed ``drc`` (3 of 3 items: the GDS's wires and cells against
the database, and the deck) with no marker beyond the 14 rules that stock
blocks break too, so nothing was fixed and neither release was rebuilt
for DRC. Each run took 1,515 to 2,210 s with four runs and other work
side by side on 15 cores.

Four more seeds (5 to 8) ran on ``ipf`` afterwards, two cores each, and
passed with no marker beyond a stock block's; the same four on
``ipf_eco`` were stopped before they ended, to give the machine to the
release runs::

    $ scripts/drc_windows.py --def build/backend/final.def build/signoff/ipf build/drc_seeds/ipf_seed{1,2,3,4,5,6,7,8}
    (the default draw and seeds 1 to 4 as above)
    build/drc_seeds/ipf_seed5: 165 windows drawn, 25 not drawn before, 0 markers, 91319 in stock rules
    build/drc_seeds/ipf_seed6: 165 windows drawn, 20 not drawn before, 0 markers, 95349 in stock rules
    build/drc_seeds/ipf_seed7: 165 windows drawn, 20 not drawn before, 0 markers, 89358 in stock rules
    build/drc_seeds/ipf_seed8: 165 windows drawn, 12 not drawn before, 0 markers, 87642 in stock rules
    drawn at least once: 409 of the box's 825 windows (49.6%), of the 669 that hold the block (61.1%)

    $ scripts/drc_windows.py --def build/eco_backend/final.def build/signoff/ipf_eco build/drc_seeds/ipf_eco_seed{1,2,3,4}
    (as above)
    drawn at least once: 339 of the box's 825 windows (41.1%), of the 669 that hold the block (50.7%)

What stays open: nine draws reached 409 of the 825 windows of ``ipf``
(49.6%; 61.1% of the 669 that hold the block) and five draws 339 of
``ipf_eco`` (41.1%; 50.7%). The draws are weighted
towards wiring and overlap more with each seed (the eighth added 12 new
windows), so the other 260 and 330 windows that hold the block have not
been checked by the deck. The command draws no more than
165 windows a run, and no whole-die run of the deck was made.

Compact derivative
------------------

The derivative's box (296.676 x 241.92 um) has 750 windows, of which 144
lie wholly in the notch, so 606 hold the block, and a run draws 150. Its
layout C5 (the flow of commit 8aa158f, on the working build) was checked
with seeds 1 to 4, four runs of two cores side by side with the whole
sign-off run and a clean rebuild on 15 cores, each run 2,420 to 2,555 s::

    signoff run signoff/ipf_compact.toml --only drc --seed N -j 2 --out build/drc_seeds/ipf_compact_seedN

    $ scripts/drc_windows.py --def build/compact/backend/final.def build/signoff/ipf_compact build/drc_seeds/ipf_compact_seed{1,2,3,4}
    build/signoff/ipf_compact: 150 windows drawn, 150 not drawn before, 0 markers, 81054 in stock rules
    build/drc_seeds/ipf_compact_seed1: 150 windows drawn, 70 not drawn before, 0 markers, 78187 in stock rules
    build/drc_seeds/ipf_compact_seed2: 150 windows drawn, 45 not drawn before, 0 markers, 81696 in stock rules
    build/drc_seeds/ipf_compact_seed3: 150 windows drawn, 25 not drawn before, 0 markers, 82229 in stock rules
    build/drc_seeds/ipf_compact_seed4: 150 windows drawn, 26 not drawn before, 0 markers, 79138 in stock rules
    drawn at least once: 316 of the box's 750 windows (42.1%), of the 606 that hold the block (52.1%)

Every run passed ``drc`` with no marker beyond the 15 or 16 rules that
stock blocks break too. The other 290 windows that hold the derivative
have not been checked by the deck. The speed grade's layout has had only
its default draw in each of its sign-off runs; in release 1.2's clean
clone::

    $ scripts/drc_windows.py --def build/grade/backend/final.def build/signoff/ipf_1100
    build/signoff/ipf_1100: 165 windows drawn, 165 not drawn before, 0 markers, 92008 in stock rules
    drawn at least once: 165 of the box's 825 windows (20.0%), of the 669 that hold the block (24.7%)

The script stops on a run folder that holds no window clips or report,
for example the layout folder itself::

    $ scripts/drc_windows.py --def build/compact/backend/final.def build/compact/backend
    drc_windows: build/compact/backend holds no window clips or no report.json
    (exit 1)

Compact base with spare clusters (S5) and the metal level (M6)
--------------------------------------------------------------

The base was laid out again with its spare clusters (trial S5, final DEF
1a81850c) and checked with four further seeds as C5 was, two or three
runs of two cores side by side with release 1.3's clean rebuild and its
sign-off runs on 15 cores, each run 2,600 to 3,010 s. The default draw is
that of the whole run with ``--record`` in release 1.3's clean clone, on
the same final DEF::

    signoff run signoff/ipf_compact.toml --only drc --seed N -j 2 --out build/drc_seeds/ipf_compact_seedN

    $ scripts/drc_windows.py --def build/compact/backend/final.def build/signoff/ipf_compact_record build/drc_seeds/ipf_compact_seed{1,2,3,4}
    build/signoff/ipf_compact_record: 150 windows drawn, 149 not drawn before, 0 markers, 79350 in stock rules
    build/drc_seeds/ipf_compact_seed1: 150 windows drawn, 70 not drawn before, 0 markers, 76981 in stock rules
    build/drc_seeds/ipf_compact_seed2: 150 windows drawn, 46 not drawn before, 0 markers, 81491 in stock rules
    build/drc_seeds/ipf_compact_seed3: 150 windows drawn, 28 not drawn before, 0 markers, 80365 in stock rules
    build/drc_seeds/ipf_compact_seed4: 150 windows drawn, 27 not drawn before, 0 markers, 79603 in stock rules
    drawn at least once: 320 of the box's 750 windows (42.7%), of the 606 that hold the block (52.8%)

Every run passed ``drc`` with no marker beyond the rules that stock blocks
break too; the other 286 windows that hold the base have not been checked
by the deck. The metal level's draws (its default draw and seeds 1 to 11,
the same command on ``signoff/ipf_compact_metal.toml``) are counted by
the windows that the change touches, in ``runs/metal.rst`` (DRC windows of
the change).

Compact base with its spare pins wired (S6) and the metal level (M7)
--------------------------------------------------------------------

Release 1.3.1's base (trial S6, final DEF 89c5af3d) was checked with four
further seeds as S5 was, three or four runs of two cores side by side
with release 1.3.1's build and sign-off runs, each run 2,763 to 3,632 s,
on the working build, whose final DEF is the clean clone's. The default
draw is that of the run with ``--record`` in release 1.3.1's clean clone::

    signoff run signoff/ipf_compact.toml --only drc --seed N -j 2 --out build/drc_seeds/ipf_compact_seedN

    $ scripts/drc_windows.py --def build/compact/backend/final.def <release 1.3.1 build>/signoff/ipf_compact_record build/drc_seeds/ipf_compact_seed{1,2,3,4}
    <release 1.3.1 build>/signoff/ipf_compact_record: 150 windows drawn, 149 not drawn before, 0 markers, 80356 in stock rules
    build/drc_seeds/ipf_compact_seed1: 150 windows drawn, 71 not drawn before, 0 markers, 79952 in stock rules
    build/drc_seeds/ipf_compact_seed2: 150 windows drawn, 48 not drawn before, 0 markers, 83745 in stock rules
    build/drc_seeds/ipf_compact_seed3: 150 windows drawn, 26 not drawn before, 0 markers, 82224 in stock rules
    build/drc_seeds/ipf_compact_seed4: 150 windows drawn, 25 not drawn before, 0 markers, 81974 in stock rules
    drawn at least once: 319 of the box's 750 windows (42.5%), of the 606 that hold the block (52.6%)

Every run passed ``drc`` with no marker beyond the rules that stock blocks
break too; the other 287 windows that hold the base have not been checked
by the deck. M7's draws are counted by the windows that the change
touches, in ``runs/metal.rst`` (DRC windows of the change, M7).

