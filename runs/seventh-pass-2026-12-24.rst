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
detailed route, extracted   85.6      -15.87 ps     -32.23 ps     -17.02 ps
ECO round 1, extracted      30.6      +21.15 ps     0 ps          -11.14 ps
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

Detailed routing took 36.5 minutes and ended with 0 violations after 7
iterations (47,193 after iteration 0, 5,811 after 2, 117 after 3, 7 after 4),
and 0 antenna violations. The whole route stage took 85.6 minutes, against
197.4 in the fifth pass. On OpenRCX's extraction the stage reads -15.87 ps
of setup, -32.23 ps of TNS and -17.02 ps of hold (fifth pass -18.30, -27.45
and -8.03 ps).

Setup. The worst path is the head release into the address of ROB1, from
``u_reorder.head_packet[0]`` through a BUFx10 of fanout 57 and fourteen
stages to ``u_reorder.u_rob1.u_macro/addr_in[6]``::

                      515.5  515.5   clock network delay (propagated)
                13.6    2.3 1480.8 v u_reorder.u_rob1.u_macro/addr_in[6] (fakeram7_256x256)
                      414.4 1525.4   clock network delay (propagated)
                       22.5 1514.9   clock reconvergence pessimism
                             -15.9   slack (VIOLATED)

The macro's clock comes 101.1 ps before the launching flop's, the 40-ps
macro lead and a launch flop clocked 38.6 ps after the register mean of the
tree stage (476.9 ps). This is the cost that the design review's finding L2
(Macro clock lead) foresaw for the head release; the next paths are the same
release into ROB1 (-9.1 ps, -2.2 ps).

Hold. The worst hold paths are doorbell inputs into their port registers,
which routing moved later than the tree estimated::

   445.1  445.1   clock network delay (propagated)
   0.0  445.1 v input external delay
        499.1   data arrival time
 507.8  507.8   clock network delay (propagated)
        -17.0   slack (VIOLATED)

``u_doorbell.port_queue[2]`` is clocked at 507.8 ps, 62.7 ps after the
inputs' reference, where the tree stage had every port register within
36.2 ps of the mean. This is the routing drift of the design review's
finding N4 (Late register leaves). The ECO's hold repair, which reads this
extraction, is where such an input path gets its buffers.

The ECO
-------

Round 1 of the ECO repaired 97 slew misses (122 buffers, 4 resized cells)
and took setup from -15.87 ps to +40.11 ps on the route stage's extraction
with 54 resized cells and 27 pin swaps, reaching the 40-ps flow margin
(``RSZ-0075`` makeBufferedNet failed on the head release's drivers,
``u_reorder.head_packet[0]`` among them). It inserted 787 hold buffers, for
4,143 in the pass (2,151 on shift-only paths, 1,992 on functional ones),
touched 960 cells and 1,812 beside them, and routed 6,801 nets again. Its
detailed route ended with 0 violations after 7 iterations at the first
attempt, with no ``DRT-1231`` stop, and the round took 30.6 minutes (the
fifth pass's round took three attempts and 133.6 minutes). On its own
extraction::

  eco: round 1, setup 21.150636882042708 ps, hold -11.143502831719246 ps

so setup is met with 21 ps to spare. The worst hold path is a bare scan hop
at FF, ``u_reorder.read_bank[1]`` into the scan input of
``u_used_writer.dma_wr_addr[30]`` on 1.2 ps of wire, whose capture clock
routing put 34.6 ps after the launch (250.1 against 284.7 ps). On the tree
stage's estimates no bare hop had more than 20 ps (run record "Sixth full
pass, with the wide adders as prefix adders", Scan hops), so the skew came
after the tree stage. Whether the route stage or the ECO's own reroute moved
it was not read: round 1's hold repair, which read the route stage's
extraction, left the hop bare.

The first session stopped in round 2. The next session (clean clone of
a7e48c6, whose stage inputs are those of 63baf06, in the same build folder)
ran ``FLOW_THREADS=12 ECO_ROUNDS=2 make final`` again: the eco stage's
digest had no stamp, so it ran from round 1. Round 1 repeated the figures
above, and its database has the same size to the byte (253,236,690).

Round 2 read round 1's extraction, repaired two slew misses on the scan
enables of clock gates in ``u_used_writer.u_grant_gate`` (323.5 and 323.2 ps
against 320 ps) with 15 buffers, and inserted 70 hold buffers for 70
endpoints, for 4,213 in the pass (2,193 on shift-only paths, 2,020 on
functional ones). It touched 120 cells and 215 beside them and routed 900
nets again. Its first routing attempt stopped in iteration 0::

  [ERROR DRT-1231] Pin u_reorder.g_queue\[0\].g_entry\[0\].data\[245\]$_DFF_P_/SE does not have access point

and ``scripts/flow.py`` started the round again with that pin's cell and
neighbours unrouted from the start (218 cells beside, 912 nets). The second
attempt routed to 0 violations after 4 iterations (7,112 after iteration
0). On its own extraction::

  eco: round 2, setup 14.219181444703738 ps, hold 11.81291180709181 ps
  eco: timing met in round 2

==========================  ========  ============  ============  ==========
step                        minutes   setup WNS     setup TNS     worst hold
==========================  ========  ============  ============  ==========
ECO round 1, extracted      about 35  +21.15 ps     0 ps          -11.14 ps
ECO round 2, extracted      about 38  +14.22 ps     0 ps          +11.81 ps
ECO stage, two rounds       72.3      +14.22 ps     0 ps          +11.81 ps
==========================  ========  ============  ============  ==========

The round times come from the log's progress read during the run (round 1's
figures were printed by 19:55, round 2's at 20:34, the stage started at about
19:20); the stage time is
``scripts/flow.py``'s. The worst setup path after round 2 runs from
``u_fetch.land_read_select[3]`` through 23 stages to
``u_fetch.store_word[107]`` (+14.2 ps), and the worst hold paths are
``u_completion.port_data`` into ``u_completion.fetch_beat_data`` at FF
(+11.8 ps on an inverter, capture clock 29.5 ps after launch). The ECO's
timing report writes the slew table before each repair only, so the slew
after round 2 is sign-off's to read.

Final
-----

The final stage placed the fill and wrote the GDS in 3.8 minutes. Its
picture, drawn at 800 pixels and reduced to 600 with ImageMagick (64
colours) for the repository:

.. image:: final-seventh-2026-12-24.png

What was not run
----------------

This record ends at the final stage. Revision B's ECO, both ``signoff
run``\ s and the project's own checks on this database ran after it, and
their results are in the run record that follows them.
