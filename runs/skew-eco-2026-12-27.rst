Clock skew ECO on the rebuild of the RTL of 08a7676
===================================================

The rebuild of the RTL of 08a7676 (run record "Rebuild with the core reset,
fetch and release mends") failed sign-off's ``clocks`` check in both
revisions: 18 of the 1,021 ``core_clk`` port registers lay more than 55.55
ps from the register mean at SS, up to +64.1 ps. This record covers the new
skew stage of the flow that brings them in on the routed database, the
timing ECO, final stage and revision B's ECO after it, and sign-off of both
revisions.

The cause
---------

A probe of ``5_eco.odb`` with the ECO's extraction, one session at the slow
corner, measured every register's clock arrival as the port budgets count it
(register mean 431.8 ps, the clock report's figure on sign-off's extraction
to 0.1 ps). Every register leaf more than 54 ps after the mean hung on five
branches of the pocket's root (``clock_pocket_root``), the branch the clock
tree stage builds for the register leaves west of and between ROB0 and ROB1:

==========================  ========  =========  ===============  ========
branch                      place um  registers  offset at SS ps  input ps
==========================  ========  =========  ===============  ========
``clock_pocket_branch_0``   47, 14    4          -11.1            373.6
``clock_pocket_branch_3``   69, 30    23         -2.4             370.4
``clock_pocket_branch_10``  78, 71    27         +0.9             379.2
``clock_pocket_branch_12``  126, 64   21         +55.3            425.5
``clock_pocket_branch_7``   125, 32   29         +64.5            430.8
``clock_pocket_branch_4``   123, 5    37         +63.3            433.0
==========================  ========  =========  ===============  ========

(six of the fifteen branches shown). The root, at (81, 50) behind three
BUFx2 delay cells, drives one net over all fifteen branches, from x = 48 to
x = 135 um. On placement's estimate the tree stage had put the pocket's
registers at +4 ps; on the extracted routes the arrival at a branch input
grows from 370 ps near the root to 433 ps at the far end, so the far
branches' registers come 55 to 65 ps late. ``u_completion.port_data[185]``,
the early one at -57.6 ps, is the only register on a leaf that a level-7
buffer 51 um away drives.

The skew stage
--------------

``flow/skew.tcl`` runs between the route stage and the timing ECO, on
``5_route.odb`` and its extraction, and the ECO now starts from its
``5_skew.odb``. Three versions ran on the rebuild's build folder:

1. 190cc1f fed the late branches from new BUFx12 roots, one per 60-um
   square, on the pocket root's input net, with delay cells counted on a
   global-route estimate. The estimate put the pocket's remaining branches
   at +128 ps against +7.5 ps on the extraction, and the three new roots
   hung on the output of the root's last BUFx2 delay cell beside the root
   itself: on the extraction after routing the whole pocket came 84 to 91
   ps late (151 port registers beyond 40 ps). The run was stopped before the ECO.
2. bb60735 moves each late branch's input to the nearest inner net of the
   register tree whose arrival, measured on the extraction, lies 2 to 20 ps
   below the arrival that brings the branch's registers to the mean (its
   input arrival less their offset), at most two branches on one net. The
   fourth late branch found no net in reach once its nearest held two, so
   eight port registers would have stayed at +58 ps; the run was stopped
   during its detailed route.
3. 194cd43 lets a branch share a full net when no other is within reach.

The run of 194cd43 took 22.8 minutes (12 threads):

==========================  =========  ================  ============================  ====  ===============
branch                      registers  offset before ps  new input net                 um    offset after ps
==========================  =========  ================  ============================  ====  ===============
``clock_pocket_branch_14``  2          +37.9             ``clknet_leaf_27_core_clk``   2.8   -27.4
``clock_pocket_branch_13``  9          +35.1             ``clknet_leaf_33_core_clk``   9.7   -30.9
``clock_pocket_branch_12``  21         +50.5             ``clknet_leaf_20_core_clk``   2.9   -28.9
``clock_pocket_branch_11``  7          +30.3             ``clknet_leaf_33_core_clk``   16.6  -29.4
``clock_pocket_branch_7``   29         +60.0             ``clknet_leaf_162_core_clk``  4.5   -24.5
``clock_pocket_branch_6``   36         +58.8             ``clknet_leaf_162_core_clk``  8.6   -24.0
``clock_pocket_branch_5``   38         +58.4             ``clknet_leaf_158_core_clk``  38.7  -14.8
``clock_pocket_branch_4``   37         +58.3             ``clknet_leaf_162_core_clk``  20.6  -23.2
==========================  =========  ================  ============================  ====  ===============

The moved branches came 15 to 31 ps before the mean rather than at it: a
branch input on a short net sees a sharper slew than at the end of the
pocket's long net, so the branch's own delay fell. Five port registers more
than 40 ps after the mean moved to register leaves within 22 um whose
registers lie within 10 ps of the mean, and ``port_data[185]`` got two
BUFx2 delay cells ahead of its clock pin. The access file held the four
pins that the ECO of the rebuild and the stopped first version had named
(DRT-1231), and the detailed route of the 66 nets taken up ended with 0
violations. On the stage's extraction::

  skew: extracted routes before: register mean 429.9 ps, 1021 port registers, 40 beyond 40 ps, worst +59.3 ps at u_assembler.tx_tkeep\[3\]$_SDFFE_PN0P_
  skew: extracted routes after: register mean 429.0 ps, 1021 port registers, 1 beyond 40 ps, worst +40.2 ps at u_fetch.land_data\[7\]\[95\]$_DFFE_PP_

Setup +10.43 ps and hold -36.67 ps, against +10.49 and -36.53 ps on the
route's extraction. ``scripts/clock_report.tcl`` on ``5_skew.odb`` with the
stage's extraction at every corner passed: port registers within +40.2 ps
at SS, +27.6 ps at TT and +20.7 ps at FF of the mean (bar 55.55 ps), clock
slew 29.9 ps at TT.

The stages after it
-------------------

``JOBS=8 FLOW_THREADS=12 ECO_ROUNDS=3 make signoff`` ran on a clean clone
of 194cd43 with the rebuild's build folder, in which synthesis, floorplan,
placement, clock trees and routing were up to date (their inputs' digests
unchanged since the rebuild). Each routing stage's access file was seeded
before it started, with its stamp, from pins that earlier runs on the same
routed database had named: the skew stage's with the three pins of the
rebuild's ECO and ``u_fetch.land_data[8][197]/SE`` from the stopped first
version of the stage, and the ECO's with those four (the make was stopped
and started again as the ECO began, to write its access file with the new
digest). Neither stage stopped on DRT-1231. A run from an empty build
finds its own pins through stops and can take up other nets than these.

=========  =======  ==========================================================
stage      minutes  result
=========  =======  ==========================================================
skew       22.8     8 branches on new taps, 5 port registers on other leaves,
                    2 delay cells; setup +10.43 ps, hold -36.67 ps;
                    ``5_skew.odb`` 5a3cbba4...
eco        32.5     round 1: 3 buffers for slew, 5,340 hold buffers in all,
                    895 cells new, resized or moved, 5,930 nets routed
                    again; setup +36.67 ps, hold +8.10 ps, 0 pins over the
                    slew limit, target met; ``5_eco.odb`` 55e23743...
final      3.9      ``6_final.odb`` 0b3e6e36..., ``6_final.gds`` b2ca5c70...
=========  =======  ==========================================================

.. image:: final-skew-eco-194cd43.png
   :alt: Revision A of the RTL of 08a7676 after the skew stage, the ECO and the final stage

The picture is the final stage's ``6_final.png``, reduced to 64 colours with
ImageMagick's ``convert``.

Revision B's stage (``make revb-eco`` inside ``make signoff``) took 30.7
minutes and wrote its stamp: 88 cells added, 0 removed, 0 resized, 0 moved,
444 nets routed again, and on its own extraction +241.2 ps of setup through
the new gates at SS and +86.4 ps of hold at FF (worst setup and hold of the
whole block +36.67 and +8.10 ps, as in revision A).

Sign-off
--------

The two sign-offs of ``make signoff`` (``--record``, ``-j 8``) ran side by
side from 17:30 on the clean clone of 194cd43. Both passed every check but
one, and failed ``goals`` on the die area::

  PASS  clocks       16 of 16 items passed, 5276 s
  PASS  slack        42 of 42 items passed, 3405 s
  PASS  ir           2 of 2 items passed, 4361 s
  PASS  routing      5 of 5 items passed, 5752 s
  FAIL  goals        3 of 4 items passed, 0 s
          fail die_area_um2/max: 67418 (at most 65842)
  SIGNOFF FAIL lonavala_vtx (not signed off): 27 passed; failed: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF FAIL lonavala_vtx_revb (not signed off): 28 passed; failed: goals; not applicable: antenna, rebuilt, levels, faults, record

Revision A also passed lock, size, design, structure, equiv, bench (15 of
15), coverage, placement, gatesim, lvs (7 of 7), grid, mutants, drc (3 of 3),
power, rtl (7 of 7), crossings (6 of 6), electrical (13 of 13), parasitics,
corners, macros, exceptions, constrained and sdc; revision B the same with
bench 16 of 16, frozen (5 of 5) and gatesim 24 of 24. Worst setup at SS
+27.9 ps (``tx_tready`` into ``u_assembler.tx_tkeep[3]``, whose clock the
skew stage brought forward), worst hold at FF +8.1 ps
(``u_completion.port_data[102]`` into ``u_assembler.g_input[2].data[96]``),
in both revisions. Power 123.32 and 123.34 mW at TT (estimates, on the
typical-only fakeram views), static drop 1.06% on VDD and 1.31% on VSS,
worst at META0's clock buffer.

The die area was not new to this run. The floorplan stage sized the outline
from each netlist's cell area, and the RTL of 08a7676, with 16,005 um2 of
cells after the scan swap against the frozen RTL's 15,681, rounded up to
367.20 x 183.60 um. The limits fix the die at the frozen 362.88 x 181.44 um.
The rebuild's sign-off of the earlier record was stopped before its goals
check reported, and the project's floorplan check judges the aspect ratio
only, so the miss showed first here. Commit d6be56a makes the floorplan
stage build the frozen outline and report what the sizing rule gives (52.6%
of the fixed core after 4% growth). That changes every stage from the
floorplan on.

The project's checks (floorplan, SLVT share 6.3%, scan shift, four-state
reset) passed on both databases, and the clock report on sign-off's
extraction passed at every corner in both revisions::

  core_clk  SS     port regs     1021    427.1    395.4    471.2     75.9    +39.4   55.55  u_fetch.land_data[7][95]$_DFFE_PP_/CLK
  core_clk  TT     port regs     1021    313.8    291.8    343.7     51.9    +26.9   55.55  u_fetch.land_data[7][95]$_DFFE_PP_/CLK
  core_clk  FF     port regs     1021    251.4    234.3    273.7     39.4    +20.1   55.55  u_fetch.land_data[7][95]$_DFFE_PP_/CLK
  core_clk  TT     clock slew   21908        -        -     29.8        -        -    60.0  u_completion.port_data[110]$_DFF_P_/CLK

A rebuild of the fixed outline
------------------------------

``JOBS=8 FLOW_THREADS=12 ECO_ROUNDS=3 make signoff`` started at 19:08 on a
clean clone of d6be56a with an empty build folder. Synthesis gave the same
netlist as the rebuild (``1_synth.v`` 72dd91ac...), and the floorplan stage
reported::

  floorplan: cells 16005 um2, macros 16790 um2, die 362.88 x 181.44 um (fixed), core 358.56 x 177.12 um;  the sizing rule gives 367.20 x 183.60 um, and the fixed core holds the cells at 52.6% after 4% growth

Placement took 8.8 minutes and ended with no setup violation on the
placed estimate (``3_place.odb`` 1d8761c2...), and the floorplan check
passed on it, the frozen outline included, at 52.7% utilization. The
clock-tree stage took 29.3 minutes: -13.35 ps, TNS -73.87 ps and hold -9.19
ps after its repair, 3,116 hold buffers (1,914 on shift-only paths), an
ungated register mean of 501.3 ps at SS on placement's estimate, and the
pocket behind eight BUFx2 delay cells (the alignment's round limit) with
its flops 12.8 ps before that mean (``4_cts.odb`` 03e4fc8a...). The clock
report on that database, with wires estimated from placement, fails the
tree stage's 40-ps bar::

  core_clk  SS     port regs     1021    502.3    444.5    531.3     86.8    -57.9   40.00  u_completion.port_data[180]$_DFF_P_/CLK
  clock_report: SS FAIL core_clk: 2 of 1021 port registers lie more than 40.00 ps (tree-stage bar) from the mean, up to -57.9 ps
  clock_report: TT FAIL core_clk: 1 of 1021 port registers lie more than 40.00 ps (tree-stage bar) from the mean, up to -43.7 ps

The skew stage puts delay cells ahead of a port register that is still
more than 40 ps early on the extracted routes. The route stage took 106.4
minutes: no overflow, 3,576 hold buffers, 0 violations after detailed
route, and on its extraction +35.02 ps setup and -20.30 ps hold, with pins
up to 2 ps over the slew limit (``5_route.odb`` e777997c...). The skew
stage then found the pocket's four far branches and ``clock_pocket_branch_7``
35 to 46 ps late and two port registers 54 ps early
(``u_completion.port_data[228]`` and ``[180]``)::

  skew: extracted routes before: register mean 487.3 ps, 1021 port registers, 21 beyond 40 ps, worst -54.3 ps at u_completion.port_data\[228\]$_DFF_P_
  skew: 5 branches on new taps, 2 port registers moved or delayed

Four of the five branches took one tap net, ``delaynet_86_core_clk``,
since no other net in their window lay within reach. Its first attempt
stopped on DRT-1231 at ``u_reorder.g_queue[3].g_entry[2].data[194]/SE`` and
``u_reorder.g_slot[76].info[13]/SE``, and ``scripts/flow.py`` started the
second attempt, which had not finished when this record was written.

Not run or not checked
----------------------

The skew stage's tap choice rests on the extraction of the routes before
the change. The moved branches ended 15 to 31 ps before the mean rather than
at it, and nothing refuses a move that pushes a branch past the bar the
other way. The stage was run on this one routed database. Nets that the
skew stage and the ECO took up were chosen with access files seeded by hand
(above), so a run from an empty build is not known to route the same nets.
