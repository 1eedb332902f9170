Seventh full pass, with branches for the late leaves
====================================================

The seventh pass is the first to route the tree of commit 0f2716a, whose
late register leaves hang on branches of their own (Clock trees section of
the specification, step 6), on the netlist of 423a93f with its prefix
adders. It ran ``FLOW_THREADS=12 ECO_ROUNDS=2 make final`` on a clean clone
of 63baf06, which has the stage inputs of 0f2716a, in the build folder of
the sixth pass, whose synthesis, floorplan and placement its stage digests
reused (run record "Sixth full pass, with the wide adders as prefix
adders"). Nothing else ran beside it but short queries on 3 threads.

Timing is in ``func`` mode, setup at SS and the worst hold over SS and FF,
on the flow's estimates.

==========================  ========  ============  ============  ==========
step                        minutes   setup WNS     setup TNS     worst hold
==========================  ========  ============  ============  ==========
clock tree, after repair    20.7      -1.60 ps      -4.24 ps      +1.42 ps
global route, unrepaired    -         -45.78 ps     -11,053 ps    -11.50 ps
global route, after repair  -         -4.02 ps      -4.02 ps      +2.13 ps
detailed route              running   -             -             -
==========================  ========  ============  ============  ==========

The tree stage repeated the sixth pass's 3-thread trial of the same tree
exactly, and the clock report on that trial's database passed at the tree
stage (worst port register -36.2 ps at SS, spread 61.8 ps).

Global routing again needed 14 extra iterations and ended without overflow
(31.99% of the tracks; M2 38.82%, M3 42.97%). Its repair fixed 404 slew
misses with 709 buffers, took setup from -45.78 ps to +13.89 ps on its own
estimate with 817 resized cells, 74 buffers and 49 pin swaps
(``RSZ-0062``: the flow margin was not reached), and inserted 184 hold
buffers for 175 endpoints, for 3,356 in the pass (1,737 on shift-only
paths, 1,619 on functional ones). After the incremental route a single
endpoint misses setup, by 4.02 ps, and hold holds +2.13 ps. The sixth pass's
tree read -1.69 ps and -4.52 ps at the same point.

Detailed routing started at about 17:05. Its iteration 0 left 47,193
violations (47,556 in the sixth pass).

What was not run
----------------

The ECO, the final stage, revision B's ECO and both ``signoff run``\ s had
not started when this record was written, and ``runs/signoff.csv`` is not
renewed. A later session that gets the build folder back reuses every stage
up to the last that ended, with ``FLOW_THREADS=12``.
