First clock-tree and global-route trials
========================================

The clock tree, global route and final stages (``flow/cts.tcl``,
``flow/route.tcl``, ``flow/final.tcl``) were tried on the placement of 04:42,
whose RTL differs from commit dd172f3 only in the fetch's landing-buffer depth
and the stream's framing resets. Each run read both corners, built the tree,
read the functional SDC again with ``clock_tree_built`` set, and repaired setup
and hold. No run reached detailed routing.

Clock trees
-----------

================================  ===============  =================  ==========  ============
tree                              register spread  setup WNS / TNS    worst hold  hold buffers
================================  ===============  =================  ==========  ============
macro clock pins on leaf nets     405 to 615 ps    -84.0 / -7,034 ps  -196 ps     15,356
+ gates split, early branches     364 to 488 ps    -22.8 / -56.9 ps   -47.4 ps    15,327
  delayed
+ macro buffers at true leaves    364 to 483 ps    -22.9 / -58.5 ps   -62.0 ps    12,684
================================  ===============  =================  ==========  ============

The first tree's skew came from the clock gates: the builder treated the 173
gates as one level, so each gated group's clock depended on its subtree's
size. One gate drove 331 flops and its clock pin sat about 300 ps before the
flops that drive its enable, the worst setup path at -203 ps. Wiring the
macros' clock pins straight onto leaf nets also held those leaves about
100 ps late. The stage now splits each gate into leaf gates of at most 24
flops placed among them (617 gates), gives each macro its own clock buffer
fed from above the nearest leaf, and delays gate branches that arrive more
than 12 ps before the ungated flops.

``scripts/clock_report.tcl`` on the third tree, against the mean arrival of
each clock's registers, which is where the port budgets count from:

==========  ======  ===============  ===============  ===================  ================
clock       corner  mean insertion   register spread  port registers off   macro pins off
==========  ======  ===============  ===============  ===================  ================
core_clk    slow    411.8 ps         118 ps           21.7 ps              44.2 ps
core_clk    fast    243.0 ps         90 ps            17.6 ps              26.4 ps
ring_clk    slow    287.6 ps         10.7 ps          -                    -
ring_clk    fast    184.8 ps         9.2 ps           -                    -
==========  ======  ===============  ===============  ===================  ================

It passes against the sign-off bar of 55.5 ps for ``core_clk`` (5% of the
period) and fails, as it must, with a bar of 20 ps.

Global route
------------

No layer overflowed (30.4% of the tracks used, M7 8.4%). Timing did::

  before repair   WNS -874 ps  TNS -239 ns  worst hold -287 ps
  after repair    WNS -251.7 ps  TNS -75.6 ns (1,510 endpoints)
  [WARNING RSZ-0062] Unable to repair all setup violations.
  [INFO RSZ-0046] Found 4916 endpoints with hold violations.

Hold repair had not ended after 25 minutes and the stage was stopped. Long
nets between the assembler logic west of the banks and the centre gap are
routed around the banks on M2 and M3 rather than over them: one two-pin net
with pins 111 um apart got guides spanning 138 x 85 um, 118 of 198 of them on
M2 and M3, and 370 ps of wire. The placement estimate does not see this. Most
hold misses are scan-in paths between neighbouring flops on different gate
branches.

Next
----

Keep the assembler's logic beside its macros (a region or a tighter
density there), give long nets M6 and M7, order the scan chains by clock leaf,
and register the ready inputs at their pins. Detailed routing, the final
stage on a routed database, power, IR drop, DRC and LVS were not run.
