Runs
====

Each run that decided something has a record beside this table. Timing is at
SS in ``func`` mode; before the clock tree it uses ideal clocks.

==============  ===========  =========  ===========  ========  ========  =========  ========  ========  ===========
run             commit       stage      cells        WNS (ps)  TNS (ps)  hold (ps)  overflow  DRC       area (um2)
==============  ===========  =========  ===========  ========  ========  =========  ========  ========  ===========
place, first    (03:00 RTL)  placement  134,250      -1.97     -6.08     +20.3      3         not run   16,952
place, second   ab73c6c      placement  97,391       0.00      0         +12.2      2         not run   12,991
place, third    dd172f3      placement  102,759      -2.38     -2.38     +12.5      23        not run   13,410
place, CI       a8a94de      placement  103,525      -7.51     -33.46    -          -         not run   -
cts, third      (04:42 RTL)  cts        -            -22.9     -58.5     -62.0      -         not run   -
global route    (04:42 RTL)  groute     -            -251.7    -75,600   -287       0         not run   -
pass, old RTL   3e22ace      cts        -            -23.82    -50.87    -2.72      -         not run   -
pass, old RTL   3e22ace      groute     -            -61.20    -5,139    +1.41      0         not run   -
pass, old RTL   3e22ace      route      -            -140.53   -113,939  -28.25     0         0         -
pass, old RTL   3e22ace      eco        -            -162.43   -58,716   +1.13      0         0         -
frozen, clone   51d78d2      placement  105,775      -         -         -          -         not run   15,681
frozen, clone   51d78d2      cts        -            -3.45     -11.42    -18.21     -         not run   -
frozen, clone   51d78d2      groute     -            -41.31    -1,010    -1.42      0         not run   -
frozen, clone   51d78d2      route      -            -147.04   -85,133   -14.15     0         0         -
frozen, clone   51d78d2      eco        -            -83.26    -49,497   -10.32     0         0         -
second, clone   75b77a4      placement  106,184      -29.74    -34.87    -          -         not run   -
second, clone   75b77a4      cts        -            -25.47    -59.59    -51.76     -         not run   -
second, clone   75b77a4      groute     -            -75.04    -3,228    -17.92     0         not run   -
second, clone   75b77a4      route      -            -78.65    -19,766   -23.81     0         0         -
third, clone    e45c88d      placement  106,184      -29.74    -34.87    -          -         not run   -
third, clone    e45c88d      cts        -            -0.46     -1.49     -52.39     -         not run   -
third, clone    e45c88d      groute     -            -89.31    -5,308    -15.15     0         not run   -
third, clone    e45c88d      route      -            -142.86   -8,628    -35.17     0         0         -
third, clone    e45c88d      eco        -            -40.64    -8,173    -16.72     0         0         -
pocket tree     4110d4a      cts        -            -10.60    -47.64    -6.27      -         not run   -
pocket tree     4110d4a      groute     -            -43.09    -108.20   -6.95      0         not run   -
revision B      e45c88d      eco B      +1 -1        -45.90    -9,836    -16.73     -         5 shorts  -
fourth, clone   c3d8d33      cts        -            -10.60    -47.64    -6.27      -         not run   -
fourth, clone   c3d8d33      groute     -            -43.09    -108.20   -6.95      0         not run   -
fourth, clone   c3d8d33      route      -            -18.78    -33.50    -25.11     0         0         -
fourth, clone   aa612ef      eco        -            -31.95    -1,449    -19.14     0         2,430     -
macros ahead    (trial)      cts        -            -10.82    -29.27    -7.83      -         not run   -
macros ahead    (trial)      groute     -            -43.18    -109.85   -2.71      0         not run   -
fifth, clone    da38700      placement  106,184      -29.74    -34.87    -          -         not run   -
fifth, clone    da38700      cts        -            -10.82    -29.27    -7.83      -         not run   -
fifth, clone    da38700      groute     -            -43.18    -109.85   -2.71      0         not run   -
fifth, clone    da38700      route      -            -18.30    -27.45    -8.03      0         0         -
fifth, clone    da38700      eco        -            -35.68    -157.66   -12.31     0         0         -
sixth, clone    423a93f      placement  107,990      0.00      0         -          -         not run   -
sixth, clone    423a93f      cts        -            -2.60     -7.72     +2.97      -         not run   -
sixth, clone    423a93f      groute     -            -1.69     -3.82     -4.52      0         not run   -
late leaves     0f2716a      cts        -            -1.60     -4.24     +1.42      -         not run   -
seventh, clone  63baf06      cts        -            -1.60     -4.24     +1.42      -         not run   -
seventh, clone  63baf06      groute     -            -4.02     -4.02     +2.13      0         not run   -
seventh, clone  63baf06      route      -            -15.87    -32.23    -17.02     0         0         -
seventh, clone  63baf06      eco        -            +14.22    0         +11.81     0         0         -
release         925e12f      signoff    -            +14.22    0         +10.01     -         0         17,986
revision B      2f88685      eco B      +1 -0        +11.73    0         +11.81     -         7         -
revision B      0434d4f      eco B      +1 -0        +14.22    0         +11.82     -         0         -
release 1.0     bb958d2      signoff    -            +14.22    0         +10.01     -         0         17,986
release 1.0 B   bb958d2      signoff B  +1 -0        +14.22    0         +10.01     -         0         17,986
1.0.1 trial     4e302f1      placement  111,434      -6.52     -18.24    -          -         not run   17,827
1.0.1 trial     4e302f1      cts        -            -18.12    -154.40   -20.48     -         not run   -
1.0.1 trial     4e302f1      groute     -            0.00      0         +4.58      0         not run   -
1.0.1 trial     4e302f1      route      -            +26.16    0         -22.42     0         0         -
1.0.1 trial     4e302f1      eco        -            +41.46    0         +1.09      0         0         -
1.0.1 trial     4e302f1      signoff    -            +41.46    0         +1.09      -         0         18,145
1.0.1 trial B   4e302f1      signoff B  +1 -0        +38.39    0         +1.07      -         0         18,145
1.0.1 run       5999102      placement  111,434      0.00      0         -          -         not run   17,827
1.0.1 run       5999102      cts        -            -8.03     -68.04    +0.89      -         not run   -
1.0.1 run       5999102      groute     -            0.00      0         +3.60      0         not run   -
1.0.1 run       5999102      route      -            +31.51    0         -13.78     0         0         -
1.0.1 run       5999102      eco        -            +42.86    0         +7.98      0         0         -
1.0.1 run       01b312c      signoff    -            +42.86    0         +7.98      -         0         17,971
1.0.1 run B     01b312c      signoff B  +1 -0        +32.65    0         +7.65      -         0         17,971
ECO slew fix    7203162      eco        -            +42.63    0         +7.15      0         0         -
ECO slew fix    7203162      signoff    -            +42.63    0         +7.15      -         0         17,971
ECO slew fix B  7203162      signoff B  +1 -0        +31.78    0         +7.15      -         0         17,972
repaired RTL    4894af5      placement  111,794      0.00      0         -          -         not run   17,798
repaired RTL    4894af5      cts        -            -7.19     -37.16    -34.73     -         not run   -
repaired RTL    4894af5      groute     -            0.00      0         -18.99     0         not run   -
repaired RTL    4894af5      route      -            +41.23    0         -18.49     0         0         -
repaired RTL    4894af5      eco 1      -            -5.66     -         +6.48      0         0         -
repaired RTL    4894af5      eco 2      -            +43.28    0         +9.96      0         0         -
repaired RTL    eaf3419      signoff    -            +37.83    0         +9.96      -         0         17,938
repaired RTL B  eaf3419      signoff B  +1 -0        -3.83     -6.64     +10.07     -         0         -
repaired RTL B  a5ae274      revb       +1 -1        +30.85    0         +10.07     -         0         -
repaired RTL    a5ae274      signoff    -            +37.83    0         +9.96      -         0         17,938
repaired RTL B  a5ae274      signoff B  +1 -1        +30.85    0         +10.07     -         0         17,938
three mends     08a7676      placement  111,995      -7.81     -15.92    +13.4      -         not run   17,992
three mends     08a7676      cts        -            -9.86     -72.14    -3.29      -         not run   -
three mends     08a7676      groute     -            0.00      0         -3.27      0         not run   -
three mends     08a7676      route      -            +10.49    0         -36.53     0         0         -
three mends     1b84596      eco 1      -            +9.06     -         +7.48      0         0         -
three mends     1b84596      eco 2      -            +46.49    0         +10.98     0         0         -
three mends B   ac0b2b1      revb       +88 -0       +46.49    0         +10.98     -         0         -
skew ECO        194cd43      skew       -            +10.43    0         -36.67     -         0         -
skew ECO        194cd43      eco 1      -            +36.67    0         +8.10      -         0         -
skew ECO        194cd43      sign-off   -            +27.89    0         +8.10      -         0         -
skew ECO B      194cd43      revb       +88 -0       +36.67    0         +8.10      -         0         -
skew ECO B      194cd43      sign-off   -            +27.94    0         +8.10      -         0         -
frozen outline  d6be56a      placement  -            0.00      0         -          -         not run   -
frozen outline  d6be56a      cts        -            -13.35    -73.87    -9.19      -         not run   -
frozen outline  d6be56a      route      -            +35.02    0         -20.30     0         0         -
==============  ===========  =========  ===========  ========  ========  =========  ========  ========  ===========

The row "place, CI" is the placement that ``make test`` made from a clean
clone of commit a8a94de, where the snapshot writes its saved beat through
constant selects; it took 19 minutes with the function checks and passed every
check it runs (SLVT 6.6%).

The rows "pass, old RTL" ran the flow of 51d78d2 on the RTL before freeze;
after detailed routing their timing is on parasitics that OpenRCX extracted
with the platform's rules, and the DRC column counts the router's markers.
The rows "third, clone" come from ``make signoff`` on a clean clone of
e45c88d; sign-off's timing equals its ECO row. The rows "frozen, clone" come from ``make signoff`` on a clean clone of
51d78d2; their placement area is the standard-cell area after the scan swap.

The rows "pocket tree" are the clock-tree and route stages of 4110d4a on
the third pass's placement, on 8 threads, run record "Clock tree with a pocket
branch".

The row "revision B" is the revision B stage on the final database of
"third, clone", run record "Revision B ECO on the third pass's database";
its cells are those added and removed, and its DRC column gives the shorts that sign-off's lvs found (the router counted 0).

The rows "fourth, clone" come from ``make signoff`` on a clean clone of
c3d8d33 on 12 threads with ``ECO_ROUNDS=1``, the first full pass with the
pocket tree, run record "Fourth full pass, with the pocket tree"; its ECO
row is on the ECO's own extraction, with the router's 2,430 markers after
the same-session retry of aa612ef. The rows "macros ahead" are the
clock-tree and global-route stages of the macro-lead tree on that pass's
placement, on 3 threads, run record "Clock tree with the macros 40 ps ahead".

The rows "fifth, clone" come from ``make signoff`` on a clean clone of
da38700 on 12 threads with ``ECO_ROUNDS=2``, the first full pass with the
macros clocked ahead of their registers, run record "Fifth full pass, with
the macros ahead of their registers".

The rows "sixth, clone" come from ``make final`` on a clean clone of
423a93f on 12 threads with ``ECO_ROUNDS=2``, the first pass with the wide
adders mapped as prefix adders, run record "Sixth full pass, with the wide
adders as prefix adders"; its placement cells are Yosys's count after
synthesis, and its route stage had not ended when the record was written.
The rows "seventh, clone" come from ``make final`` on a clean clone of
63baf06 (the stage inputs of 0f2716a) on 12 threads with ``ECO_ROUNDS=2``,
which reused the sixth pass's placement, run record "Seventh full pass, with
branches for the late leaves". Its ECO row is the second round's own extraction
(the first read +21.15 ps and -11.14 ps).
The row "release" is sign-off's ``slack`` check in ``make signoff`` on a
clean clone of 925e12f, on the seventh pass's final database, with
sign-off's worst hold over all corners (FF), its drc markers and its cell
area, run record "Release run of the seventh pass"; revision A passed
sign-off there. The row "revision B" below it is revision B's ECO stage of
2f88685 on that database, timed on its own extraction, with sign-off's 2 drc
markers and 5 routing violations in its DRC column, run record "Revision B
ECO on the seventh pass's database". The second row "revision B" is the stage of
0434d4f, which routes the whole database as the timing ECO does, on the
same database; its DRC column is sign-off's, which passed revision B
there (``SIGNOFF PASS lonavala_vtx_revb``).
The rows "release 1.0" are sign-off's ``slack`` check for revision A and
revision B in one ``make signoff`` on a clean clone of bb958d2, with the
worst hold over all corners (FF), the drc markers and the cell area, run
record "Release 1.0 run"; both revisions passed sign-off there, on databases
the same to the byte as the seventh pass's and revision B's stage of 0434d4f.
The row "late leaves" is the tree stage of 0f2716a, with branches for the
late register leaves, on that pass's placement on 3 threads, in the same
record.

The rows "second, clone" come from ``make signoff`` on a clean clone of
75b77a4 on 12 threads, the first with the calibrated wire estimates and the
flop names kept through synthesis; their placement cells are Yosys's count
after synthesis. The run did not reach ``signoff run`` within the session.

Records in this folder: "Placement of the full RTL" (the three placements),
"First bench runs on the full RTL", "First mutant and coverage runs",
"First clock-tree and global-route trials", "First full pass to GDS",
"Second full pass, with calibrated wire estimates", "Third full pass,
with the macros on the register tree", "Clock tree with a pocket branch",
"Revision B ECO on the third pass's database", "Fourth full pass, with the
pocket tree", "Clock tree with the macros 40 ps ahead", "Fifth full
pass, with the macros ahead of their registers", "Sixth full pass, with
the wide adders as prefix adders", "Seventh full pass, with branches for
the late leaves", "Revision B ECO on the seventh pass's database",
"Release run of the seventh pass", "Hand-off views of both signed-off
databases", "Release 1.0 run", "Release 1.0.1 run", "Hand-off views of
the release 1.0.1 run", "Rebuild with the repaired RTL", "Sign-off of the
repaired RTL", "Rebuild with the core reset, fetch and release mends" and
"Clock skew ECO on the rebuild of the RTL of 08a7676".
The rows
"1.0.1 trial" come from ``make signoff`` from an empty build on a clean
clone of 4e302f1, which failed sign-off's port bar (``clocks``) in both
revisions. The rows "1.0.1 run" come from ``make signoff`` from an empty
build on a clean clone of 5999102, whose sign-off step ran again on a clean
clone of 01b312c with the same build; both revisions failed sign-off's slew
limit on one pin (``electrical``) and passed every other check. The rows
"ECO slew fix" come from ``make signoff`` on a clean clone of 7203162 with
the same build, in which the ECO, final and revision B stages ran again;
both revisions passed sign-off. The rows "repaired RTL" come from ``make
final revb-eco`` from an empty build on a clean clone of 4894af5, whose
revision B stage failed for memory beside revision A's sign-off (run record "Rebuild with the
repaired RTL"); its placed area is the placer's figure after timing-driven
placement. The later rows "repaired RTL" come from the two ``make signoff`` runs on
that build, on clean clones of eaf3419 and a5ae274 (run record "Sign-off of
the repaired RTL"); the row "revb" of a5ae274 is that stage's database read
by the closing report of b258c30 on its own extraction, and the first run's
revision B failed sign-off's setup. The rows "three mends" come
from ``make signoff`` from an empty build on a clean clone of 08a7676,
brought to c15a097 and then to 1b84596, whose flow allows more attempts to
the ECO's detailed route (run record "Rebuild with the core reset, fetch and
release mends"); the placed area is the placer's figure after timing-driven
placement, and the hold at placement is the report stage's figure with
ideal clocks. The rows "skew ECO" come from ``make signoff`` on a clean
clone of 194cd43 with that build, in which the new skew stage, the ECO,
the final stage and revision B's stage ran again, and sign-off's figures
(hold at FF) from the same run, whose goals check failed on the die area
in both revisions (run record "Clock skew ECO on the rebuild of the RTL of
08a7676"). The rows "frozen outline" come from ``make signoff`` from an
empty build on a clean clone of d6be56a, whose floorplan keeps the frozen
outline; it had reached the skew stage when the record was written.
