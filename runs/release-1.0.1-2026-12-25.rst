Release 1.0.1 run
=================

A rebuild of release 1.0's commit from an empty build folder signed off
both revisions, but revision A with +0.1 ps of setup against release 1.0's
+14.2 ps, although the route stage's inputs were unchanged. This record
finds where the two builds departed, gives the fix and the ECO's new setup
target, and records two runs of ``make signoff`` from an empty build folder:
a first one on 4e302f1, which failed the port bar, and the release run on
5999102, which met the port bar and every timing figure but failed sign-off's
slew limit on one pin. A fix in the ECO (333f5f3) then passed sign-off in
both revisions on the release run's build, with the ECO and later stages
built again (commit 7203162). Release 1.0.1 is not marked, since no single
run from an empty build has passed.

Where the builds departed
-------------------------

Every stage was run again on this machine from release 1.0's cached
inputs, at the pinned thread count and at others, and its database
compared to the byte (MD5) with the cached one:

==============================  ==============  ===============================
database                        runs            result
==============================  ==============  ===============================
``1_synth.v``                   2               the same (1b2b2e6c...)
``2_floorplan.odb``             2               the same (76132e73...)
``3_place.odb``                 3, one with     the same (45ac9e8a...)
                                libm's FMA and
                                AVX2 paths off
``4_tree.odb`` (clock trees     2               the same (41fd797b...)
before repair)
``4_cts.odb`` (after repair     2               differ: e79932de... against
and legalization)                               6688fbc3...
global route alone, from        4: 8 threads    the same (169c9479..., guides
release 1.0's ``4_cts.odb``     twice, 1, and   232d6eff...), -45.78 ps and
                                12 with libm's  14 extra iterations, as in
                                FMA and AVX2    release 1.0
                                paths off
``5_1_global.odb`` (global      2: 12 and 4     the same as release 1.0's
route and its repair), from     threads         (ea07bc15...)
release 1.0's ``4_cts.odb``
==============================  ==============  ===============================

The two ``4_cts.odb`` files differ in 12 bytes, which are the orientation of
four hold buffers (a dump of every instance's master, location and
orientation)::

  hold36962 BUFx2_ASAP7_75t_R 319950 15120 R0     (release 1.0: MY)
  hold39532 BUFx2_ASAP7_75t_R 283068 17010 R180   (release 1.0: MX)
  hold39566 BUFx2_ASAP7_75t_R 283068 19980 MY     (release 1.0: R0)
  hold39668 BUFx2_ASAP7_75t_R 283068 24300 R0     (release 1.0: MY)

Their locations are the same, and the two logs are the same line for line
but for the database's path, so the step that departed is
``optimize_mirroring`` after ``detailed_placement`` at the end of the
clock-tree stage, which mirrored 50,995 instances in release 1.0. A
mirrored buffer moves its pins, so global routing took other paths, and the
rebuild's figures (global route -57.72 ps against -45.78, 15 extra
iterations against 14) followed. The global route and its repair repeat to
the byte from one tree database, at 12 and at 4 threads, so neither the
route stage nor its thread count was the cause. Commit 726f442 took the
command out of the clock-tree stage and, because the same command gives no
way to pin what it does, out of the placement stage too, although there it
had repeated three times out of three. The run below shows what that cost,
and commit 51d301d put it back in the placement stage only.

The kit's math library picks its FMA and AVX2 code paths by the processor,
and they give other last bits: over 2 million arguments, ``exp``, ``log``,
``pow``, ``sin``, ``cos``, ``tan`` and ``atan`` in Python returned other
values with ``GLIBC_TUNABLES=glibc.cpu.hwcaps=-AVX2,-FMA,-FMA4,-AVX``. The
placement and the global route above were the same to the byte with those
paths off, so this design does not depend on them in those steps, and the
flow does not pin them.

The ECO's target
----------------

Between the two builds the worst extracted setup slack after detailed
routing differed by 0.8 ps and the worst hold slack by 5.9 ps, and the
timing ECO stopped at the first round with 0 ps or more, at +14.2 and
+0.1 ps. The specification (Clocks and modes, Closure margin) now derives a
setup target of 10 ps for the ECO on its own extraction, and its hold repair
spends setup only down to it (commits 17182c5 and 8868e32).

A first run from an empty build
-------------------------------

``JOBS=8 FLOW_THREADS=12 ECO_ROUNDS=3 make signoff`` ran on a clean clone of
4e302f1 with ``build`` a link to an empty folder, from 12:29 to
17:35, beside a second build of the placement and clock-tree stages
and the other checks of this record. At 4e302f1 both the placement and the
clock-tree stage legalized without ``optimize_mirroring``.

==============  =======  ====================================================
stage           minutes  result
==============  =======  ====================================================
synth           2.1      ``1_synth.v`` as release 1.0's (1b2b2e6c...)
floorplan       0.4      as release 1.0's (76132e73...)
place           11.7     fc6208e9..., the same in the second build; -6.52 ps,
                         TNS -18.24 ps
cts             23.9     ``4_tree.odb`` 260ccfc5... and ``4_cts.odb``
                         6d8dd7cf..., both the same in the second build;
                         after repair -18.12 ps, TNS -154.40 ps, hold
                         -20.48 ps, 3,828 hold buffers
route           77.1     global route -75.09 ps, TNS -30,888 ps, hold
                         -22.12 ps, 16 extra iterations, no overflow; after
                         repair 0.00 ps, hold +4.58 ps, 4,180 hold buffers;
                         detailed route 0 violations; extracted +26.16 ps,
                         hold -22.42 ps
eco             75.9     one round: two attempts stopped on DRT-1231
                         (``u_reorder.g_slot[9].info[1]`` and
                         ``u_fetch.output_first[1]``, D pins) and the third
                         routed; 1,017 cells new, resized or moved, 6,894
                         nets routed again, 5,084 hold buffers; setup
                         +41.46 ps and hold +1.09 ps on its extraction, so
                         the target of 10 ps was met in round 1
final           3.5      ``6_final.odb`` 73bd3b76...
revb            26.4     synthesis 1.7 (``1_synth.v`` as release 1.0's);
                         ECO 24.7: 1 cell added, 0 moved, 49 swaps to SLVT,
                         13 nets routed again, setup +38.39 ps, hold +1.07 ps
signoff         78, 74   revision A and revision B side by side
clock reports   5        both clock reports
==============  =======  ====================================================

The whole run took 5 h 6 min (5:06:00) (``/usr/bin/time``: 29.9 GB peak).
Sign-off::

  SIGNOFF FAIL lonavala_vtx (not signed off): 27 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF FAIL lonavala_vtx_revb (not signed off): 28 passed; failed: clocks; not applicable: antenna, rebuilt, levels, faults, record
  make signoff: failed: signoff signoff-revb clock_report clock_report-revb

Every other check of both configurations passed, the ``slack`` check
among them (42 of 42 items in revision A). The failing item is the port
bar::

  fail port_skew/func/SS/core_clk: 0.060185 ns (at most 0.05555), u_completion.port_data[53]$_DFF_P_/CLK at 0.5357, mean 0.4755; 30 of 1021 port registers over

The placement without mirroring gave the tree builder other cell positions,
and it built another tree: its ungated mean at SS came to 505.4 ps against
release 1.0's 479.9 in the stage's last delay round, the pocket's branch
ended 42.9 ps late on the routed database, and 30 port
registers came out more than 55.55 ps after the register mean
(``scripts/review_figures.tcl`` on the routed database with sign-off's
extraction). The placement stage's mirroring had repeated three times out of three, so
commit 51d301d restores it there and keeps the clock-tree stage without it
(the release run below).

The project's checks passed on both final databases: floorplan, SLVT share
(7.0% of 124,753 logic cells, revision B 7.1% of 124,754), scan shift over
22,176 flops on 16 chains and four-state reset. The clock report failed on both at SS with the same
register (``core_clk SS port regs 1021 ... +60.2 55.55
u_completion.port_data[53]``) and passed at TT (+42.2 ps) and FF (+31.7 ps).

Sign-off's figures for revision A, with revision B in brackets: setup +41.5
ps at SS (+38.4), +191.3 at TT, +248.2 at FF; hold +11.9 ps at SS, +10.4 at
TT, +1.1 at FF (+1.1), on ``u_completion.port_data[134]`` into
``u_completion.fetch_beat_data[134]``, launched 51.7 ps earlier on the clock
tree with no common path; clock slew 29.4 ps at TT; 124.5 mW (macros 75.0,
clock 19.7, sequential 16.7, combinational 13.1), IR drop 1.13%, all
estimates where they rest on the fakeram views; 124,753 placed cells,
18,145 um2; routing and drc 0 violations; revision B 1 cell added, 0 moved,
cut-through 10 cycles; mutants 96.7% caught in both, with one survivor.

The final stage's picture of revision A's routed block in this run:

.. image:: final-release-1.0.1-2026-12-25.png

The release run
---------------

``JOBS=8 FLOW_THREADS=12 ECO_ROUNDS=3 make signoff`` ran under
``/usr/bin/time -v`` on a clean clone of 5999102 with ``build`` a link to an
empty folder, started at 18:48 as the first run of the session. At 5999102
the placement stage legalizes with ``optimize_mirroring`` and the clock-tree
stage without it. Beside it ran only the placement tests below, and, once
each database was written, the views and model comparisons (run record
"Hand-off views of the release 1.0.1 run") and ``scripts/review_figures.tcl``.

The second build that the MD5 column compares with is the build of 51d301d
from an empty folder made earlier on the same day on this machine, at the
same thread count. Its stage scripts are 5999102's but for the ECO's round
count (``flow/eco.tcl`` and ``scripts/flow.py``), and it was stopped in its
ECO, so it has no database after the route stage.

==============  =======  ====================================================
stage           minutes  result, and the database against the second build
==============  =======  ====================================================
synth           1.8      ``1_synth.v`` 1b2b2e6c..., the same as the second
                         build's and release 1.0's
floorplan       0.3      ``2_floorplan.odb`` 76132e73..., the same
place           7.0      ``3_place.odb`` ea73127e..., not the second build's
                         45ac9e8a... (release 1.0's): two cells'
                         orientation, see below; -149.19 ps before repair,
                         0.00 ps after
cts             18.0     ``4_tree.odb`` 84103d1a... against 41fd797b..., in
                         the same two cells' orientation only;
                         ``4_cts.odb`` bcbf57a8..., the same as the second
                         build's; after repair -8.03 ps, TNS -68.04 ps, hold
                         +0.89 ps, 3,172 hold buffers
route           67.4     ``5_1_global.odb`` 8891bc6e..., the same; global
                         route -77.51 ps, TNS -31,727 ps, hold -11.55 ps, 17
                         extra iterations, no overflow; after repair 0.00
                         ps, hold +3.60 ps, 3,361 hold buffers;
                         ``5_route.odb`` ebd7dbdc..., the same, 0
                         violations; extracted +31.51 ps, hold -13.78 ps
                         (``5_route.spef`` the same but for its date line)
eco             35.0     one round: the first attempt stopped on DRT-1231 at
                         ``u_reorder.g_queue[2].g_entry[3].packet[3]``'s D
                         pin, the pin on which the second build's first
                         attempt had stopped, and the second attempt routed;
                         660 cells new, resized or moved, 4,719 nets routed
                         again, 531 hold buffers added (3,892 in all); setup
                         +42.86 ps and hold +7.98 ps on its extraction, so
                         the target of 10 ps was met in round 1;
                         ``5_eco.odb`` 237e1abd...
final           3.4      ``6_final.odb`` e84f390e..., ``6_final.gds``
                         acf529c3...
revb            23.6     synthesis 1.9 (``1_synth.v`` 50b267f3..., as release
                         1.0's); ECO 21.7: 1 cell added, 0 moved, 20 swaps
                         to SLVT, 13 nets routed again, setup +32.65 ps and
                         hold +7.98 ps on its extraction; ``6_final.odb``
                         0ed8bb07...
signoff         36       stopped, see below
==============  =======  ====================================================

The flow's stages, from synthesis to revision B's ECO, took 2 h 37 min
(18:48 to 21:25). The route stage repeated to the byte from the same
clock-tree database at 12 threads, after global route, after its repair and
after detailed route, and the ECO's first attempt stopped on the same pin in
both builds. The detailed route peaked at 27.7 GB in the route stage and
28.7 GB in the ECO (the router's own figures).

Placement in the release run
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The release run's ``3_place.odb`` is not the placement that six other
builds of the same inputs gave (release 1.0, three runs from release 1.0's
floorplan, the second build, and a build at 4 threads made beside this
run, which wrote its database just before ``optimize_mirroring`` as well).
A dump of every instance's name, master, location and orientation differs
in two lines::

  _149839_ OA21x2_ASAP7_75t_R 90180 153090 MX    (the others: R180)
  _149840_ NOR2x1_ASAP7_75t_R 90180 152820 MY    (the others: R0)

The two cells lie in adjacent rows at one x, and ``optimize_mirroring``
mirrored the NOR2 where the other builds mirrored the OA21. The logs are the
same line for line but for ``DPL-0022`` (HPWL after mirroring 1,141,925.1
um against 1,141,925.5), and both cells have the same connections. The
command repeated in every test of it here: from the database written just
before it, 4 runs at 1 thread and 44 at 12 threads each gave the other
builds' orientations, and from the second build's placement with the two
cells set back to their rows' orientation, 4 runs each mirrored the NOR2.
Why the release run's mirroring chose the other cell was not found, and no
OpenROAD source is on the machine, so the step that does not always repeat
is ``optimize_mirroring`` in the placement stage, once in seven builds. The
clock-tree stage, which legalizes without mirroring, set the two cells back
to their rows' orientation, so its ``4_cts.odb`` and every later database
are the second build's.

Sign-off
~~~~~~~~

At 5999102 ``signoff/pending`` still held the two port-bar rows of the run
of 4e302f1, and sign-off fails a pending row under which nothing fails (a
trial row on another check, in a clone, printed ``fail pending/*: nothing
fails under the pending row lonavala_vtx:design: remove the row``). On this
database the worst port register lies 31.4 ps after the register mean at SS
(``scripts/review_figures.tcl`` with sign-off's extraction), so both runs
would have failed on their rows. The sign-off step was stopped 36 minutes
in, after lock, size, structure, design, bench, equiv, coverage, lvs, grid,
placement, gatesim, mutants, drc, power and rtl had passed for revision A,
lock, size, structure, design, placement, coverage, bench, equiv,
crossings, frozen, gatesim, mutants, rtl, grid and power for revision B, and
the project's checks had passed on both databases. Commit 01b312c removes the two rows and nothing
else, and ``JOBS=8 FLOW_THREADS=12 ECO_ROUNDS=3 make signoff`` ran on a
clean clone of it with the same build folder, from 22:02 to 23:13 (1 h 11 min, 22.2 GB peak). Every
flow stage of both revisions was up to date by its content digest, so it
ran the sign-off step alone:

::

  SIGNOFF FAIL lonavala_vtx (not signed off): 27 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF FAIL lonavala_vtx_revb (not signed off): 28 passed; failed: electrical; not applicable: antenna, rebuilt, levels, faults, record
  make signoff: failed: signoff signoff-revb

Both fail the same two items and nothing else::

  fail slew/func/SS: 1 pins over; worst place31982/A 0.3343 ns (at most 0.32)
  fail slew/shift/SS: 1 pins over; worst place31982/A 0.3343 ns (at most 0.32)

The project's checks and the clock report passed on both databases. The
four rows stand in ``signoff/pending``.

The failing pin is the input of ``place31982`` (BUFx3) on ``net31966``, which
a BUFx5 (``place31983``, at 126.3, 37.8 um) drives to three loads: an
INVx3 15 um north, a BUFx2 51 um north and ``place31982`` 51 um east. The
same pin read 333.98 ps on the route stage's extraction, in the second
build too, and 334.35 ps on the ECO's, whose report lists it as violated:
the ECO's ``repair_design`` (15% margin) found 114 slew violations and
buffered 113 nets, but not this one, and the ECO's stop test reads setup and
hold only, so the flow went on. Timed by hand at SS with sign-off's
extraction, the driver swapped to its SLVT flavour gives 324.4 ps (RVT
351.8 ps), so a change of threshold alone does not mend it; the net needs a
buffer near its far loads, which means routing again. The fix is open: a
stop test in the ECO that counts slew and load violations on its own
extraction, and a repair that reaches this net.

Sign-off's figures for revision A, with revision B in brackets where they
differ: setup +42.9 ps at SS (+32.7), +178.0 at TT (+179.3), +236.4 at FF
(+237.1); hold +10.0 ps at SS (+7.6), +15.6 at TT, +8.0 at FF, on a scan hop
from ``u_completion.fetch_beat_data[107]`` to ``[36]`` with 18.4 ps of
common-path credit (``scripts/review_figures.tcl``); port registers within
31.4 ps of the mean at SS (``u_completion.port_data[70]``), 21.3 at TT and
16.7 at FF; clock slew 28.4 ps at TT; 122.6 mW (macros 75.0, clock 18.0,
sequential 16.7, combinational 13.0; internal 63.7, switching 17.9,
leakage 1.6), IR drop 1.13% (7.9 mV), all estimates where they rest on the
fakeram views; 122,256 placed cells (122,257), 17,971 um2, 55.1%; routing
and drc 0 violations; the rtl check rests 1,265 of its 69,573 compare points
on random cycles (revision B 2 of 69,760); revision B 1 cell added, 0 moved, 20 resized, cut-through 10
cycles; mutants 96.7% caught in both, with one survivor. SLVT is 7.4% of
122,256 logic cells on the routed database (9,048; revision B 9,069 of
122,257) and 7.2% of 111,378 on the placed one.

``scripts/review_figures.tcl`` read the design review's figures on this
revision A database with sign-off's extraction (67 figures, three sessions of
2 threads, about 4 minutes each beside the first sign-off step). Every finding
keeps the state that release 1.0's database gave it. The figures that moved
most: 11 of the 14 macro clock pins lie outside the 40 +- 8 ps window at SS
(6 in release 1.0), from 23.2 to 74.7 ps ahead of the register mean (L1,
N7); the pocket's flops end 13.0 ps after the mean (1.2 ps in release 1.0;
K7, N5); 19 register leaves and 60 gated leaves arrive more than 20 ps after
it (4 and 25; K6, N8); and the worst scan hop holds +8.0 ps at FF (+12.0).
The design review's table keeps release 1.0's figures, since that database
is the signed-off one. ``runs/signoff.csv`` also keeps release 1.0's
figures: the release run's ``--record`` wrote its own, which are not
committed.

The final stage's picture of revision A's routed block in the release run:

.. image:: final-release-1.0.1-5999102.png

The ECO's slew repair
~~~~~~~~~~~~~~~~~~~~~

Commit 333f5f3 gives the timing ECO a step after ``repair_design``: a net
whose load pins were over the 320-ps slew limit on the extracted routes,
and which ``repair_design`` left with those loads on the same driver, gets
a BUFx4 halfway between the driver and the loads (nets within 20 um of
their driver excepted), and a round stops only with no pin over the slew
limit, which also ranks rounds before slack. A run of the stage's code up to
that step on the release run's route database buffered three nets,
``net31966`` among them (at 152.1, 38.1 um, halfway to ``place31982``).
Commit 7203162 empties ``signoff/pending``, and
``JOBS=8 FLOW_THREADS=12 ECO_ROUNDS=3 make signoff`` ran on a clean clone of
it with the release run's build folder, from 23:25 to 01:42 (2 h 17 min, 29.4 GB peak), with the
release run's ECO, final and revision B databases kept aside. Synthesis to
the route stage were up to date by their digests, and the ECO, final and
revision B stages ran again:

==============  =======  ====================================================
stage           minutes  result
==============  =======  ====================================================
eco             36.8     one round: the first attempt stopped on DRT-1231 at
                         the same D pin as before and the second routed; 3
                         buffers for slew, 663 cells new, resized or moved,
                         4,729 nets routed again; setup +42.63 ps, hold
                         +7.15 ps and 0 pins over the slew limit on its
                         extraction, so the round met the target, hold and
                         the slew limit; ``5_eco.odb`` 92c56289...
final           3.6      ``6_final.odb`` c238f952...
revb            22.1     1 cell added, 0 moved, 39 swaps to SLVT, 13 nets
                         routed again; setup +31.78 ps and hold +7.15 ps on
                         its extraction; ``6_final.odb`` 57fc3c02...
signoff         72       revision A and revision B side by side
clock reports   4.5      both clock reports
==============  =======  ====================================================

Sign-off::

  SIGNOFF PASS lonavala_vtx: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS lonavala_vtx_revb: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  make signoff: every step passed

The project's checks (floorplan, SLVT share, scan shift, four-state reset)
and the clock report passed on both databases.

Sign-off's figures for revision A, with revision B in brackets where they
differ: setup +42.6 ps at SS (+31.8), +178.5 at TT (+179.6), +237.1 at FF
(+236.7); hold +10.4 ps at SS (+11.5), +14.8 at TT, +7.1 at FF; port
registers within 31.2 ps of the mean at SS (``u_completion.port_data[70]``,
from the clock report: +31.2, +21.1 and +17.1 ps at SS, TT and FF); clock
slew 28.9 ps at TT; 122.6 mW (macros 75.0, clock 18.0, sequential 16.7,
combinational 12.9; internal 63.7, switching 17.9, leakage 1.6), IR drop
1.13%, all estimates where they rest on the fakeram views; 122,259 placed
cells (122,260), 17,971 um2, 55.1%; routing and drc 0 violations; SLVT 7.4%
of 122,259 logic cells (revision B 9,088 of 122,260); revision B 1 cell
added, 0 moved, 39 resized, cut-through 10 cycles; mutants 96.7% in both.
``runs/signoff.csv`` holds this run's figures, written by ``--record``.

These databases are signed off, but they come from a run on a cached
build, not from one ``make signoff`` from an empty build folder: the stages
up to the route stage are the release run's, and the ECO and later stages
were built once. Release 1.0.1 is not marked on them. The design review's
states, the integration notes' figures and the hand-off views were not read
again on them.

What was not run
----------------

The detailed route was not run twice from one database in one session,
since two detailed routes do not fit side by side in the machine's memory;
the release run and the second build each ran it once from the same
clock-tree database. The release run's ECO, final and revision B stages have
no second build: a second ECO (28.7 GB) did not fit beside the release
run's revision B stage or its sign-off. In the release 1.0 run the ECO's and
revision B's detailed routes had repeated to the byte. ``make views`` was
not run on this build; ``scripts/write_views.sh`` ran on its own, as that
target runs it (run record "Hand-off views of the release 1.0.1 run").
