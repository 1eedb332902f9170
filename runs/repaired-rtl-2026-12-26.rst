Rebuild with the repaired RTL
=============================

Simulation of both revisions against the interface description and the
specification found nine faults in the RTL of 5f23c93. Each is mended at
its cause, and each has a case in the top-level bench that fails on the
RTL before the mend. Revision A was then built again from an empty build
folder. The sign-off runs on that build, and revision B's ECO on the new
database, are in the run record "Sign-off of the repaired RTL". No ECO of the fixes was made on the old
database, since the fixes touch six units and a rebuild is simpler to
repeat.

RTL changes
-----------

==========================  ============================  =====================================
unit                        fault                         mend
==========================  ============================  =====================================
``vtx_register_access``     a freeze before software      the first command transfer after a
                            wrote IMAGE_ADDR, or after a  core reset (power-up included) loads
                            core reset alone, used the    IMAGE_ADDR whether or not it is marked
                            core's unreset copy           as written
``vtx_register_access``,    after a short core reset      the ring node holds the status
``vtx_ring_node``           STATUS kept the word from     acknowledge high while it sees the
                            before it for 256 cycles      core in reset, and the core loads its
                                                          first word only after it has seen the
                                                          acknowledge high and then low
``vtx_snapshot``,           256 unbegun chains in INFL    the INFL positions carry a lap bit
``vtx_descriptor_fetch``,   read as none, so the image    (9 bits), so 256 held entries differ
``vtx_used_writer``         held no INFL entry            from none
``vtx_snapshot``            FROZEN rose when the used     a flush state waits until the used
                            writer took the last beat,    writer is idle, so FROZEN rises the
                            before its write transfer     cycle after the transfer of beat 319
``vtx_doorbell``            an older index replaced a     a waiting index is replaced only by
                            newer one in the merge        one 1 to 2^15 ahead of it
                            buffer
``vtx_scheduler``           grants went by groups of 16   the last group keeps its turn while it
                            queues                        has a pending queue above the last
                                                          grant, so grants go round the queues
``vtx_descriptor_fetch``    heads and next indices at or  indices are compared with the size,
                            above the queue size were     and such a chain is rejected with its
                            walked modulo the size        head as posted
``vtx_descriptor_fetch``    a descriptor read at 16 mod   a read at 16 mod 32 takes at most 15
                            32 took 16 descriptors, nine  descriptors
                            beats
==========================  ============================  =====================================

The first stream beat's latency for chains of many short buffers (7 + k
cycles for a beat of k completion beats) and the round trip at full rate
(509 cycles at 64 tags against the requirements' 512) are misses of the
architecture, not faults, and are stated in the specification (Release
latency, Round trip) and in the README's targets table. ``signoff/pending``
holds the first as the project's own row ``release_latency``.

With descriptor reads held to 8 beats, a block of 16 descriptors at 16 mod
32 takes two reads, and the small-packet run, which put each table at lane 0
or 16 at random, read 4.25 cycles a packet against the goal of 4.0. The run
now measures the goal's figure on 32-byte aligned tables, as the
specification's Throughput conditions give (3.81 cycles), and the case with
every table at 16 mod 32 apart (``cycles_per_table16_packet``, 4.2 cycles,
no goal).

The run
-------

``JOBS=8 FLOW_THREADS=12 ECO_ROUNDS=3 make final revb-eco`` started at
14:02 on a clean clone of 4894af5 (the RTL, bench and documents of the
fixes) with an empty build folder, as the first run on the machine that day. The
clone was then brought to 7f84b03, whose commits after 4894af5
change only the bench, the documents and ``signoff/pending``, and the steps
of ``make signoff`` were run by hand on the same build folder, so that
revision A's sign-off could start while the revision B stage still ran:
``signoff run signoff/lonavala_vtx.toml --record -j 8`` from 18:13 and the
project's checks (``scripts/own_checks.sh``) on revision A's database beside
it. That was a mistake: the revision B stage's detailed route (28.9 GB)
and the sign-off beside it needed more than the machine's 47 GB, the
kernel's out-of-memory killer stopped the detailed route, and the revision
B stage failed. It was not run again, so revision B has no
database on the repaired RTL. A detailed route must run alone, as the
README's ``make signoff`` row says of its memory.

=========  =======  ===========================================================
stage      minutes  result
=========  =======  ===========================================================
synth      2.5      108,972 cells (107,979 before), ``1_synth.v`` 9f7ec556...
floorplan  0.4      ``2_floorplan.odb`` 0eda428f...; a second synthesis and
                    floorplan of 4894af5 in another build folder gave both
                    files the same to the byte
place      10.0     111,794 cells placed, 0.00 ps after repair,
                    ``3_place.odb`` ac3af669...
cts        23.1     -7.19 ps, TNS -37.16 ps, hold -34.73 ps, 2,301 hold
                    buffers (1,540 on shift-only paths); macro clock pins
                    -32.8 to -56.6 ps from the register mean at SS, with INFL,
                    ROB1 and ROB3 outside the window; ``4_cts.odb`` 89588b5d...
route      102.3    global route -34.96 ps before repair and no overflow,
                    0.00 ps and hold -18.99 ps after it (2,467 hold buffers);
                    detailed route 0 violations after 7 iterations; +41.23 ps
                    and hold -18.49 ps on the route's extraction;
                    ``5_route.odb`` 2c72e6f4...
eco        106.9    round 1: 4 buffers for slew, 889 cells new, resized or
                    moved, setup -5.66 ps, hold +6.48 ps, 0 pins over the slew
                    limit, short of the 10-ps target; round 2: 63 cells,
                    setup +43.28 ps, hold +9.96 ps, 0 pins over the slew
                    limit, target met; each round's detailed route stopped
                    once on DRT-1231 (``u_reorder.g_queue[1].g_entry[1].data[72]/D``,
                    then also ``g_queue[2].g_entry[1].data[142]/SE``) and ran
                    again; ``5_eco.odb`` 0a171df8...
final      5.2      ``6_final.odb`` a15dfbb1..., ``6_final.gds`` 52f49301...
revb       20.6     failed: synthesis of the patched RTL (2.5 min,
                    ``revb-eco/1_synth.v``), the AND2 and its placement, then
                    the detailed route killed for memory (above)
=========  =======  ===========================================================

Against the release 1.0.1 run (5999102) the placement and the tree stage
came out cleaner (tree -7.19 ps against -8.03, 2,301 hold buffers against
3,172), global route started 42 ps nearer (-34.96 against -77.51) and the
detailed route's extraction had more setup (+41.23 against +31.51 ps), but
hold after the route's repair was -18.99 ps against +3.60. The ECO's first
round therefore needed 3,230 hold buffers in all and lost 47 ps of setup to
them, and its second round won it back with 63 cells. The two DRT-1231
retries cost about 25 minutes.

.. image:: final-repaired-4894af5.png
   :alt: Revision A of the repaired RTL after the final stage

The picture is ``6_final.png`` of this run, written by the final stage and
reduced to 64 colours.

Sign-off
--------

Revision A's sign-off (``signoff run signoff/lonavala_vtx.toml --record -j
8``, from 18:13) had passed 20 checks and failed none when the run was
stopped at 19:30, with ``ir`` and ``routing`` still running and ``clocks``,
``antenna``, ``macros``, ``sdc``, ``constrained``, ``exceptions``,
``rebuilt``, ``levels``, ``goals``, ``faults`` and ``record`` not yet
reached, so no verdict line was printed and revision A is not signed off on
the repaired RTL. The checks passed, in the order printed: lock, size,
design, structure, equiv, placement, crossings (6 of 6), bench (15 of 15),
coverage, gatesim (22 of 22), mutants, lvs, grid, drc, rtl, power,
electrical (13 of 13), parasitics, slack (42 of 42) and corners (11 of
11). The project's checks on revision A's routed database
(``scripts/own_checks.sh``) all passed: floorplan, SLVT 7.5% of 121,969
logic cells, scan shift through all 16 chains, and no control output
unknown after reset. ``runs/signoff.csv`` is not renewed, since the run
ended before its record step.

What was not run
----------------

Revision B's stage, its sign-off and checks, the end of revision A's
sign-off and the clock report did not run, so neither revision is signed
off on the repaired RTL, and the README's targets table keeps release 1.0's
layout figures. The function checks ran apart on clean clones:
``signoff run signoff/lonavala_vtx.toml --only
lock,design,bench,mutants,coverage`` on 40de344 passed every check (mutants
29 of 30 over all modules and 20 of 20 in control logic, the survivor being
the META0 read enable that the specification's Weaknesses give as
equivalent), and ``make revb-function`` on c60567e passed likewise with the
same survivor. On the placed database of this run, ``make checks`` (floorplan,
SLVT share, scan shift, four-state reset) passed every check (placed utilization 52.5%, SLVT 7.1% of 111,725 logic
cells, 16 chains shifted through 22,139 scan flops, no control output unknown
after reset), and ``signoff run
--early`` passed every check that it runs (lock, placement, exceptions, constrained
and sdc; verdict PARTIAL, as for every early run).
