Release 1.0.1 run
=================

A rebuild of release 1.0's commit from an empty build folder signed off
both revisions, but revision A with +0.1 ps of setup against release 1.0's
+14.2 ps, although the route stage's inputs were unchanged. This record
finds where the two builds departed, gives the fix and the ECO's new setup
target, and records one ``make signoff`` from an empty build folder on the
fixed commit, the run that release 1.0.1's figures come from.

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

The run from an empty build
---------------------------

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
extraction). The placement stage's mirroring had repeated three times out
of three, so commit 51d301d restores it there and keeps the clock-tree
stage without it. A build of that flow from an empty folder has given
release 1.0's placement (45ac9e8a...) and tree (41fd797b...) to the byte,
and its clock-tree stage, now without the final mirroring, reads -8.03 ps,
TNS -68.04 ps and hold +0.89 ps after repair with 3,172 hold buffers. Its
route stage read -77.51 ps (TNS -31,727 ps, hold -11.55 ps) on the global
routes and 0.00 ps with hold +3.60 ps after their repair, and after
detailed routing (0 violations, 72.5 minutes for the stage) its extraction
read setup +31.51 ps and hold -13.78 ps, for the ECO to repair. It had not
reached the ECO's result or sign-off when this record was written.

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

What was not run
----------------

The route stage's detailed route was not run a second time from one
global-route database, because two detailed routes do not fit side by side
in the machine's memory; the ECO's detailed route had repeated to the byte
in the release 1.0 run. ``make views`` and ``scripts/compare_models.tcl``
were not run on this run's databases, which are not signed off.
``runs/signoff.csv`` is left as release 1.0 recorded it.
