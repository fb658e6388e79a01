Runs 21 and 22: both grades with ECO 1 on commit 924bb22
=========================================================

A fresh clone of commit 924bb22, with the build folder empty, beside the
locked sign-off limits, ran ``make signoff`` (run 21) and then ``make
GRADE=1200 signoff`` (run 22). That commit holds the ECO stage's larger
repair buffers (7d19300) and moves the 1,200 MHz grade's slew guard of the
repairs from five places in the stages into ``constraints/func.sdc``.

Both runs ended with exit status 0, in 1,618 s and 1,568 s. Each gave
``SIGNOFF PASS`` for release 1.2's configuration of its grade (29 checks
passed) and for the ECO's (30 passed, with ``frozen``, ``goals``, the lock
and the record judged), and its 34 and 35 bad inputs failed as they must::

    SIGNOFF PASS akagi_zrc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS akagi_zrc_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS akagi_zrc_1200: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS akagi_zrc_1200_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

The netlists of synthesis, the floorplan DEFs and the routed DEFs of release
1.2's part came out byte for byte those of a fresh build of release 1.2's
commit (fd333fd). The ECO added 423 and 451 cells, against goals of at most
458 and 456.

These runs are not the release runs. The ECO must keep the frozen design's
constraints and stages as release 1.2 has them, and 924bb22 changed
``constraints/func.sdc``, three of the release's stages and the flow
settings, although none of their results changed. The SDC is a hand-off
view as well. Commit b8dcc52 undoes that change, and the ECO stage again
applies its own slew guard after reading the constraints, as it did before.
Runs 23 and 24 on that commit are the release runs of release 1.3.1. The
change stays an open item of the README.

Nothing else failed in these runs. Their continuous-integration run on the
same commit (``.ci/run`` with an empty environment, on seven cores beside
run 21) passed its 23 steps in 11.9 minutes.
