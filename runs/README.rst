Runs
====

Each run that decided something has a record in this folder. Slacks are the
worst at SS in mode ``func`` for setup and the worst over the corners for
hold. Overflow is the global router's, DRC counts the markers that sign-off
judges, and area is the standard-cell area of the routed design (the six
macros add 7,724.6 um2 of LEF outline, and the wide-memory derivative's
five of runs 42 and 45 add 7,692.7 um2). A dash marks a figure that the run
did not keep.

=====  =======  ===============  ========  ========  =========  ========  =====  ===========  ===============
Run    Commit   Stage reached    WNS (ps)  TNS (ps)  Hold (ps)  Overflow  DRC    Area (um2)   Outcome
=====  =======  ===============  ========  ========  =========  ========  =====  ===========  ===============
01     232677f  placement        -21.8     --        --         0         --     --           within 5%
02     104b5d0  sign-off         +77.7     0         +8.9       0         --     --           FAIL, 5 checks
03     627b309  sign-off         +77.7     0         +8.9       0         3      5,583.3      FAIL, 3 checks
04     7a89123  sign-off         +72.8     0         +9.1       0         0      5,583.6      FAIL, record
05     7a89123  route (trial)    +48.2     0         +10.1      0         --     --           rejected
06     7a89123  sign-off         +72.8     0         +9.1       0         0      5,583.6      PASS
07     d39f1fe  make signoff     +72.8     0         +9.1       0         0      5,583.6      PASS, clean
08     6060fa2  make signoff     +72.8     0         +9.1       0         0      5,583.6      PASS, clean
09     fe704f0  make signoff     +76.1     0         +8.8       0         0      5,590.6      PASS, release
10     6e5d1f9  make signoff     +76.1     0         +8.8       0         0      5,590.6      PASS, clean
11     453e1c1  make signoff     +76.1     0         +8.8       0         0      5,590.6      PASS, release
12     a71233c  route (1200)     +17.3     0         +10.1      0         --     --           rejected
13     a429656  sign-off (1200)  +57.2     0         +8.0       0         0      6,168.2      PASS, two misses
14     7d53f7f  sign-off (1200)  +74.1     0         +8.5       0         0      6,499.1      PASS, record
15     e677c48  make signoff     +76.1     0         +8.8       0         0      5,590.6      PASS, clean
16     e677c48  make signoff     +74.1     0         +8.5       0         0      6,499.1      PASS, 1 left out
17     fd333fd  make signoff     +76.1     0         +8.8       0         0      5,590.6      PASS, release
18     fd333fd  make signoff     +74.1     0         +8.5       0         0      6,499.1      PASS, release
19     454a0f6  make signoff     +76.1     0         +8.8       0         0      5,594.7      PASS, release
20     454a0f6  make signoff     +73.8     0         +8.5       0         0      6,502.3      FAIL, 1 goal
21     924bb22  make signoff     +76.1     0         +8.4       0         0      5,594.8      PASS, superseded
22     924bb22  make signoff     +73.8     0         +8.5       0         0      6,502.9      PASS, superseded
23     b8dcc52  make signoff     +76.1     0         +8.4       0         0      5,594.8      PASS, release
24     b8dcc52  make signoff     +73.8     0         +8.5       0         0      6,502.9      PASS, release
25     b066883  make signoff     +49.7     0         +7.9       --        0      5,699.4      FAIL, 9 checks
26     74c977b  make signoff     +75.5     0         +8.4       --        0      6,600.6      PASS, 2 misses
27     c2afaf3  make signoff     +47.9     0         +8.6       --        0      5,685.3      PASS, superseded
28     09c4296  make signoff     +51.9     0         +8.5       --        0      5,703.7      PASS, release
29     09c4296  make signoff     +91.6     0         +8.5       --        0      6,593.6      PASS, release
30     742618a  ECO 2 (both)     +44.6     --        +10.1      0         0      --           routed clean
31     7554053  make signoff     +51.9     0         +8.5       0         0      5,703.7      PASS, release
32     7554053  make signoff     +91.6     0         +8.5       0         0      6,593.6      PASS, release
33     4ce9a56  power breakdown  --        --        --         --        --     --           analysis
34     3c97826  route (trials)   +86.9     0         +9.9       --        --     5,418.6      trials
35     3c97826  make signoff     +86.9     0         +9.9       0         0      5,418.6      FAIL, record
36     3c97826  make signoff     +84.4     0         +9.6       0         0      6,088.3      FAIL, 2 checks
37     f814c0a  make signoff     +86.9     0         +9.9       0         0      5,418.6      PASS, superseded
38     c02da93  make signoff     +85.1     0         +9.5       0         0      6,209.3      FAIL, 1 goal
39     4f64c29  route (1200)     +83.7     0         +9.8       --        --     6,203.8      trials
40     d13d6ad  make signoff     +86.9     0         +9.9       0         0      5,418.6      PASS, release
41     d13d6ad  make signoff     +83.7     0         +9.8       0         0      6,203.8      PASS, release
42     718bfff  make signoff     +86.6     0         +9.9       0         0      5,429.6      FAIL, record, reset-x
43     d6abb28  make signoff     +86.9     0         +9.9       0         0      5,418.6      PASS, release
44     d6abb28  make signoff     +83.7     0         +9.8       0         0      6,203.8      PASS, release
45     d6abb28  make signoff     +86.6     0         +9.9       0         0      5,429.6      PASS, release
46     6a19413  make signoff     +90.5     0         +10.0      0         0      5,452.6      FAIL, record, spares
47     6a19413  make signoff     +78.5     0         +9.9       0         0      6,302.1      PASS, stopped
48     6a19413  make signoff     +84.4     0         +9.6       0         0      5,376.7      FAIL, record, spares
49     9308876  make signoff     +90.5     0         +10.0      0         0      5,452.6      PASS, 1 bad input
50     9308876  make signoff     +78.5     0         +9.9       0         0      6,302.1      PASS, 1 check
51     9308876  make signoff     +84.4     0         +9.6       0         0      5,376.7      PASS, 1 bad input
52     1f7d69f  make signoff     +90.5     0         +10.0      0         0      5,452.6      PASS, release
53     1f7d69f  make signoff     +78.5     0         +9.9       0         0      6,302.1      PASS, release
54     1f7d69f  make signoff     +84.4     0         +9.6       0         0      5,376.7      PASS, release
=====  =======  ===============  ========  ========  =========  ========  =====  ===========  ===============

Runs 12 to 14, 16, 18, 20, 22, 24, 26, 29 and 32 are of the 1,200 MHz grade (``GRADE=1200``, period
0.833 ns), the others of the 1,000 MHz grade. Run 12's slacks are the flow's
own after routing, with the pins placed by the pin plan. Run 13 met
sign-off but missed two of the project's targets (the view check, and
broadcast loads at the limit). Runs 15 and 16 ran both grades from one clean
checkout of e677c48; run 16's make file left the grade's abstract comparison
out of its checks. Runs 17 and 18 are the release runs of release 1.2, from
one clean checkout of fd333fd. Runs 19 and 20 are the release runs of
release 1.3, from one clean checkout of 454a0f6: each rebuilt and signed off
release 1.2's database of its grade again, then applied ECO 1 to it and
signed that off; their figures are the ECO's, and run 20 is of the
1,200 MHz grade, whose ECO missed one of its own goals, an open item that
fails at the release bars. Runs 21 and 22 did the same on 924bb22, whose
ECO stage buffers the new nets with larger buffers, and passed; that commit
also changed the release's constraints and stages, so it was undone, and
runs 23 and 24 on b8dcc52 are the release runs of release 1.3.1. The
overflow of runs 19 to 24 is that of the ECO's incremental global route.
Runs 28 and 29 are the release runs of release 1.4, from
one clean checkout of 09c4296. Run 25 stopped at sign-off on the spare tie
nets' names, run 26 passed sign-off and missed the split hold bound and a
bad input, and run 27 passed and was superseded by the changes of the
review of the spare plan. Their global routes end with a few tracks of
overflow on some gcell edges, which detailed routing resolves (0 router
violations), and the runs kept no single figure of it.

Run 30 built ECO 2 with the metal-only stage on both grades; its slacks are
the 1,000 MHz stage's own at extraction, and its overflow that of the
router's edit session. Runs 31 and 32 are the release runs of release 1.5,
from clean checkouts of 7554053: each rebuilt and signed off release 1.4's
layout of its grade, then made ECO 2 on it and signed that off; their
figures are the ECO's. Run 33 built nothing: it split the workload power
and the area of the layouts of runs 31 and 32, both grades, so its row
keeps no figure of its own.

Run 01 ran the flow of commit 232677f on RTL that was committed later
(8b4c86e). Run 05 ran the flow with an uncommitted change to the clock's routing layers,
which was then reverted, so its WNS and hold are the router's own figures
after repair.

Records:

- Run 01: first placement
- Run 02: first routed design and whole sign-off
- Run 03: rebuild from a clean build folder
- Run 04: power grid repaired
- Run 05: clock kept off M7 (rejected)
- Run 06: whole sign-off passes
- Run 07: make signoff from a clean checkout
- Run 08: make signoff from a clean checkout, with every bad input
- Run 09: release 1.0
- Run 10: the staging proof among the checks
- Run 11: release 1.1
- Run 12: first layout of the 1,200 MHz grade (rejected)
- Run 13: first closed layout of the 1,200 MHz grade
- Run 14: the 1,200 MHz grade without full adders
- Runs 15 and 16: both grades on commit e677c48
- Runs 17 and 18: release 1.2, both grades
- Run 19: release 1.3, the 1,000 MHz grade with ECO 1
- Run 20: release 1.3, the 1,200 MHz grade with ECO 1
- Runs 21 and 22: both grades with ECO 1 on commit 924bb22
- Run 23: release 1.3.1, the 1,000 MHz grade with ECO 1
- Run 24: release 1.3.1, the 1,200 MHz grade with ECO 1
- Run 25: the 1,000 MHz grade with spare cells, first sign-off
- Run 26: the 1,200 MHz grade with spare cells and the rail-end straps
- Run 27: the 1,000 MHz grade on commit c2afaf3, superseded
- Run 28: release 1.4, the 1,000 MHz grade
- Run 29: release 1.4, the 1,200 MHz grade
- Run 30: the metal-only stage for ECO 2
- Run 31: release 1.5, the 1,000 MHz grade with ECO 2
- Run 32: release 1.5, the 1,200 MHz grade with ECO 2
- Run 33: where the power and area of release 1.5 go
- Run 34: trial layouts of release 1.6's power recovery
- Runs 35 to 38: release 1.6
- Runs 39 to 41: the 1,200 MHz grade's leakage, and release 1.6 signed off
- Runs 42 to 45: the wide-memory derivative, and release 1.7
- Runs 46 to 54: the compressed record of a tile of one depth, and release 1.8
