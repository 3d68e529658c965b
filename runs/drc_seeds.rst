DRC of the released layouts with further seeds
==============================================

The sign-off command's ``drc`` check draws 165 of the die's 825 windows in
a run, weighted towards wiring, and ``--seed`` draws others. Each released
layout was checked with four further seeds, four runs side by side a
level, each in its own folder::

    signoff run signoff/LEVEL.toml --only drc --seed N -j 3 --out build/drc_seeds/LEVEL_seedN

on the layouts of release 1.0 (``ipf``: run R19, final DEF 255b35dd;
``ipf_eco``: trial E20, final DEF 1943feba). The default draw is the one
of the whole sign-off runs (``build/signoff/LEVEL``). The windows drawn at
least once are counted by ``scripts/drc_windows.py``, which knows a
window by what its clip holds (the box and shape count of every layer),
so that a window drawn twice counts once. Its output, under the klayout
Python::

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

What stays open: five draws reached 332 (ipf) and 339 (ipf_eco) of the
825 windows, about 40% of the die. The draws are weighted towards wiring
and overlap more with each seed (the fourth added 26 and 28 new windows),
so the other 486 and 493 windows have not been checked by the deck. The command draws no more than
165 windows a run, and no whole-die run of the deck was made.
