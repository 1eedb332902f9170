Sixth full pass, with the wide adders as prefix adders
======================================================

The sixth pass is the first with the synthesis map of commit 423a93f, which
makes every adder of 24 bits or more a Sklansky prefix adder whose levels
ABC may not merge (flow notes, Settings). It ran ``FLOW_THREADS=12
ECO_ROUNDS=2 make final`` on a clean clone of 423a93f. The stages up to the
clock tree ran beside ``.ci/run`` on 3 threads on another clean clone of the
same commit. The route stage started at 15:04 and was stopped in its detailed
route (below), so nothing after its global route was read in this pass, and
no layout picture of a final pass comes with it.

Timing is in ``func`` mode, setup at SS and the worst hold over SS and FF,
on the flow's estimates.

==========================  ========  ============  ============  ==========
step                        minutes   setup WNS     setup TNS     worst hold
==========================  ========  ============  ============  ==========
synthesis                   2.1       -             -             -
placement, before repair    -         -149.19 ps    -113,891 ps   -
placement, legalized        8.1       0.00 ps       0 ps          -
clock tree, after repair    17.0      -2.60 ps      -7.72 ps      +2.97 ps
global route, unrepaired    -         -43.98 ps     -8,449 ps     -10.12 ps
global route, after repair  -         -1.69 ps      -3.82 ps      -4.52 ps
detailed route              stopped   -             -             -
==========================  ========  ============  ============  ==========

The fifth pass (run record "Fifth full pass, with the macros ahead of their
registers") read -29.74 ps and -34.87 ps after placement and -10.82 ps,
-29.27 ps and -7.83 ps after the tree, with its placement and tree beside
the CI run.

Synthesis
---------

The same synthesis without the map, run in this session on 9cf445e with 4
threads, gave 106,184 cells and 30,587.9 um2; with the map it gives 107,990
cells and 30,719.7 um2 (1,806 cells and 0.43% more). On the synthesized
netlists, timed by OpenROAD at SS with ideal clocks and no wires, the worst
path into ``u_used_writer.ring_high_next[45]`` passes 44 cells without the
map (the ripple chain of the fifth pass) and 10 with it.
``tests/unit/adder_prefix/run.sh`` proved the map equal to Yosys's own adder
at ten width and signedness cases, failed with a counterexample on a map
whose carry join was broken, and left a 23-bit adder unmapped.

Placement
---------

Placement's repair began at -149.19 ps (worst ``u_snapshot.buffer[2][153]``),
ended at +0.85 ps after 65 resized cells and 9 buffers, and read 0.00 ps
with no TNS after legalization. The project's checks on the placed database
passed: floorplan (52.5% placed, within a point of 52%), SLVT 6.7% of
119,261 cells, scan shift of 22,176 flops on 16 chains.

The clock tree
--------------

The tree stage inserted 3,326 hold buffers, 1,725 on shift-only paths and
1,601 on functional ones, against 2,546 (1,656 and 890) in the fifth pass;
the cause of the 711 more functional ones was not read. The worst setup
path after repair runs from the read data of ``u_completion.u_tagrf`` into
the enable of the clock gate ``u_reorder.g_queue[1].g_entry[3].u_gate``, with
the macro clocked at 465.7 ps and the gate at 368.0 ps.

``scripts/clock_report.tcl`` on the tree stage's database (estimates, 3
threads) reads::

  core_clk  SS     registers    21766    476.8    437.7    524.1     86.4        -       -
  core_clk  SS     port regs     1021    480.0    440.7    524.1     83.4    +47.3   40.00  u_completion.port_data[194]$_DFF_P_/CLK
  core_clk  SS     macros          14    436.8    425.0    445.6     20.7    -51.8       -  u_context.u_ctx1.u_macro/clk
  core_clk  TT     port regs     1021    352.9    325.0    390.7     65.8    +39.6   40.00  u_completion.port_data[194]$_DFF_P_/CLK
  core_clk  TT     clock slew   21766        -        -     30.9        -        -    60.0  u_used_writer.dma_wr_data[210]$_DFFE_PP_/CLK
  core_clk  FF     port regs     1021    281.6    260.0    316.1     56.1    +35.6   40.00  u_completion.port_data[194]$_DFF_P_/CLK
  clock_report: SS FAIL, core_clk: 12 of 1021 port registers lie more than 40.00 ps (tree-stage bar) from the mean, up to +47.3 ps
  clock_report: FAIL

The twelve port registers over the tree-stage bar are all
``u_completion.port_data`` flops at the south edge, on two leaves,
``clkbuf_leaf_1216_core_clk_regs`` at (237.5, 5.9) um and
``clkbuf_leaf_1217_core_clk_regs`` at (237.4, 13.5) um, with 8 and 7 flops,
at 521.3 and 524.0 ps. They are inside the sign-off bar of 55.55 ps on these
estimates. In the fifth pass the worst port register moved from -39.1 ps on
the tree to +40.9 ps on the routed database, so the tree's estimate does not
predict the routed offset to within the room that the bar leaves; the
routed figure of this pass was not reached.

The clock path of ``u_completion.port_data[194]`` at SS (estimates, read
with ``report_checks -format full_clock_expanded`` on the tree stage's
database) runs down the register tree to ``clkbuf_7_101__f_core_clk_regs`` at
(226.8, 88.3) um, mid-height, which then drives its leaf buffer at the south
edge, about 85 um away: 37.6 ps in that stage and 63.0 ps in the leaf, so the
flop's clock arrives at 556.0 ps. The builder's tree has no branch point
near the south edge there, as it had none in the pocket beside ROB0 before
the pocket branch (Clock trees section of the specification). The same
lateness costs hold buffers on the inputs: with the inputs' minimum delay of
0 ps counted from the mean arrival, the tree stage put 605 hold buffers on
input-port paths ahead of their first logic cell (510 on
``dma_rd_cpl_data``, whose port registers are ``u_completion.port_data``;
eight on ``dma_rd_cpl_data[194]`` alone), read on the tree stage's database
by an OpenROAD Python query that follows each input's net through buffers.
Of the 256 ``port_data`` flops, 12 sit over 30 ps after the mean at SS, 22
between 15 and 30 ps, 91 between 0 and 15 ps and 131 at or before it.
A branch of their own for the south-edge leaves, as for the pocket, is the
fix that this reading points to.

Branches for the late leaves
----------------------------

Commit 0f2716a adds that step (Clock trees section of the specification,
step 6): every ungated register leaf whose flops come more than 20 ps after
the ungated mean at SS moves onto a branch of its own, one for each 60-um
square, tapped at the nearest level-3 buffer and delayed by the gate rounds
like the pocket. It was tried on this pass's placement, on 3 threads in a
build folder of its own, beside the route stage; the pass itself goes on with
the tree of 423a93f. The stage found 49 late leaves in 7 squares::

  cts: late square 3_0, 8 leaves on 3 branches, fed from clkbuf_3_5_0_core_clk 59.9 um away, its flops at 378.8 ps against 478.4 ps
  cts: late square 3_1, 28 leaves on 6 branches, fed from clkbuf_3_6_0_core_clk 11.3 um away, its flops at 367.8 ps against 478.4 ps
  cts: 7 branches for late register leaves, 7 squares

and the gate rounds then delayed them back toward the mean (eight rounds,
the last delaying none). The clock report on the trial's tree passed::

  core_clk  SS     registers    21766    476.9    437.7    499.5     61.8        -       -
  core_clk  SS     port regs     1021    478.7    440.7    499.4     58.7    -36.2   40.00  u_completion.port_data[156]$_DFF_P_/CLK
  core_clk  TT     port regs     1021    351.8    325.0    369.2     44.2    -26.1   40.00  u_completion.port_data[156]$_DFF_P_/CLK
  core_clk  FF     port regs     1021    280.5    260.0    297.6     37.6    -20.3   40.00  u_completion.port_data[156]$_DFF_P_/CLK
  core_clk  TT     clock slew   21766        -        -     30.9        -        -    60.0  u_used_writer.dma_wr_data[210]$_DFFE_PP_/CLK
  clock_report: PASS

==============================  ===============  ===============
tree stage, same placement      423a93f          0f2716a (trial)
==============================  ===============  ===============
register spread at SS           86.4 ps          61.8 ps
latest register at SS           524.1 ps         499.5 ps
worst port register, SS         +47.3 ps         -36.2 ps
worst port register, TT / FF    +39.6 / +35.6    -26.1 / -20.3
setup after repair              -2.60 ps         -1.60 ps
setup TNS after repair          -7.72 ps         -4.24 ps
hold after repair               +2.97 ps         +1.42 ps
hold buffers (shift, func)      3,326 (1,725,    3,172 (1,650,
                                1,601)           1,522)
hold buffers on input ports     605              521
==============================  ===============  ===============

The earliest port registers now sit 32.8 to 36.2 ps before the mean at SS
(three ``u_completion.port_data`` flops, the second stage of the core
reset synchronizer and ``u_used_writer.skid_valid``), 4 ps inside the tree-stage bar. The trial's
tree was not routed. Because the step changes the clock structure, the plan
was read by a reviewer who had no part in it (design review, Late register
leaves).

Global route
------------

The route stage's global routing ended
within 14 minutes of the stage's start (seen between two readings of its
log), with no overflow and 31.96% of the tracks used (M2 38.77%, M3
42.85%), after 14 extra iterations: the congestion over ROB0 is still
there, but routing took about a third of the fifth pass's 37.7 minutes.
Its repair fixed 377 slew misses with 650 buffers, took setup from -43.98
ps to +24.55 ps on its own estimate with 830 resized cells, 82 buffers and
67 pin swaps (``RSZ-0062``: the flow margin was not reached), and inserted
176 hold buffers, for 3,502 in all (1,816 on shift-only paths, 1,686 on
functional ones). After the incremental route the stage reads -1.69 ps,
-3.82 ps of TNS and -4.52 ps of hold, against -43.18 ps, -109.85 ps and
-2.71 ps in the fifth pass. Detailed routing started at about 15:50 and
ended its iteration 0 with 47,556 violations (50,841 in the fifth pass).

The pass was stopped there, at 16:04, once the tree of 0f2716a (below) had
passed the clock report: routing a tree that the next pass replaces would
have held the machine until the end of the session. A pass of 0f2716a
(``FLOW_THREADS=12 ECO_ROUNDS=2 make final`` on a clean clone of 63baf06,
which differs from 0f2716a in records alone) then started from this pass's
placement, which its stage digests reuse. Its tree stage took 20.7 minutes
on 12 threads and repeated the 3-thread trial's figures exactly (-1.60 ps,
-4.24 ps of TNS and +1.42 ps of hold after repair); its route stage started
at 16:27 and its figures belong to that pass's own record.

Scan hops on the tree of 0f2716a
--------------------------------

An OpenROAD query on the tree stage's database of the 0f2716a pass (12
threads) followed each scan input back through buffers to its launching
flop and took both flops' clock arrivals at FF from the constraints' own
arrival procedures, on placement estimates. Of 22,160 hops, 1,227 have
hold buffers between the flops:

====================================  ==========  =============
capture clock minus launch clock, FF  bare hops   buffered hops
====================================  ==========  =============
earlier                               11,108      598
0 to 10 ps later                      9,821       470
10 to 20 ps later                     4           125
20 to 30 ps later                     0           27
30 ps or more later                   0           7
====================================  ==========  =============

So the hops that cross into a later leaf at a run boundary of the leaf order
number a few dozen, and the tree stage buffers every one of them. Most
shift-only hold buffers sit on hops whose clocks differ by less than 10 ps.
The fifth pass's hold miss on such a hop arose after the ECO had changed its
launching net, which points at the ECO's repair rather than at the
stitching.

What was not run
----------------

The detailed route, the ECO, the final stage, revision B's ECO and both
``signoff run``\ s were not reached or not finished in this pass, and
``runs/signoff.csv`` is not renewed.

``.ci/run`` on the other clean clone of 423a93f (``JOBS=3 FLOW_THREADS=3``,
empty HOME) printed PASS for every check of ``make test`` (lock, design,
bench, coverage, mutants, placement, constrained, exceptions, sdc, and the
floorplan, threshold, scan shift and reset checks) and ended after 29
minutes; its exit status was not captured. ``make unit`` on the
checkout of bba9f6d ran all ten unit benches, ``tests/unit/adder_prefix``
among them, and each printed its pass line.
