Fifth full pass, with the macros ahead of their registers
=========================================================

The fifth pass is the first to route the macro-lead tree of commit 41b8b9d
to sign-off, and the first to run revision B's ECO in the same pass. It ran
``FLOW_THREADS=12 ECO_ROUNDS=2 JOBS=8 make signoff`` on a clean clone of
da38700. The make run was stopped once ``make final`` had ended, and the
steps that ``make signoff`` runs after it were started by hand in the same
clone, so that revision A's ``signoff run`` and the two clock reports could
run beside revision B's ECO instead of after it; every step is the one that
``make signoff`` names, with the same settings. The ECO's second round was
cut by hand (its stop file written while round 1 ran), because a second
round and both sign-off runs would not have ended within the session.

Times are on 12 threads on this machine. The placement and the tree ran
beside ``.ci/run`` on 3 threads (50 minutes, which passed ``make test``
on 3174760), and the tree beside a clock report on 3 threads, so both took
about twice as long as alone. Timing is in ``func`` mode, setup at SS and
the worst hold over SS and FF, on the flow's estimates up to global route
and on OpenRCX's extraction with the platform's rules after it.

==========================  ========  ============  ============  ==========
step                        minutes   setup WNS     setup TNS     worst hold
==========================  ========  ============  ============  ==========
synthesis                   4.0       -             -             -
placement, legalized        18.1      -29.74 ps     -34.87 ps     -
clock tree, after repair    36.2      -10.82 ps     -29.27 ps     -7.83 ps
global route, unrepaired    -         -48.55 ps     -12,699 ps    -6.91 ps
global route, after repair  -         -43.18 ps     -109.85 ps    -2.71 ps
detailed route, extracted   197.4     -18.30 ps     -27.45 ps     -8.03 ps
ECO, round 1, 3 attempts    (below)
==========================  ========  ============  ============  ==========

Synthesis and placement repeated the fourth pass exactly, and the tree
stage and global route repeated the 3-thread trial of the macro-lead tree
exactly (run record "Clock tree with the macros 40 ps ahead").

The clock tree
--------------

The tree stage inserted 2,546 hold buffers (1,656 on shift-only paths, 890
on functional ones), against 7,722 with the macros on the register mean in
the fourth pass. Its macro rounds ended with the macros 36.6 to 55.6 ps
ahead of the final register mean at SS (five of the eleven outside the
stage's window). ``scripts/clock_report.tcl`` on the tree stage's database
(estimates, 3 threads) reads::

  core_clk  SS     registers    21766    457.0    417.8    492.7     74.8        -       -
  core_clk  SS     port regs     1021    454.7    417.9    492.6     74.7    -39.1   40.00  u_completion.port_data[162]$_DFF_P_/CLK
  core_clk  SS     macros          14    411.6    402.9    423.1     20.2    -54.1       -  u_assembler.u_meta0.u_macro/rclk
  core_clk  TT     port regs     1021    334.2    304.4    366.7     62.3    +31.6   40.00  u_completion.port_data[134]$_DFF_P_/CLK
  core_clk  FF     port regs     1021    267.2    241.2    296.3     55.1    +29.1   40.00  u_completion.port_data[134]$_DFF_P_/CLK
  core_clk  TT     clock slew   21766        -        -     33.3        -        -    60.0  u_completion.fetch_beat_data[183]$_DFF_P_/CLK
  clock_report: PASS

Global route
------------

Global routing needed 15 extra iterations and 37.7 minutes and ended with
no overflow (32.44% of the tracks; M3 42.84%, M2 38.99%). Its repair fixed
478 slew misses with 863 buffers, took setup from -48.55 to -27.57 ps on
its own estimate with 1,099 resized cells, 112 buffers and 154 pin swaps
(``RSZ-0062``: the flow margin was not reached), and inserted 226 hold
buffers, for 2,772 in all (1,800 on shift-only paths, 972 on functional
ones). After the incremental route the stage reads -43.18 ps, -109.85 ps
of TNS and -2.71 ps of hold.

Detailed route
--------------

Detailed routing took 73.2 minutes and ended with 0 violations after its
iteration 4 (50,841 after iteration 0), and 0 antenna violations. On the
extraction the route stage reads -18.30 ps and -27.45 ps of TNS at SS, and
-8.03 ps of hold, against -18.78 ps, -33.50 ps and -25.11 ps in the fourth
pass. The worst path is the fourth pass's,
``u_context.ring_access_rsp_rdata[16]`` to
``u_used_writer.ring_high_next[45]``.

The ECO
-------

Round 1 of the ECO repaired 125 slew misses (144 buffers, 6 resized cells)
with its 15% margin, took setup from -18.30 ps to +13.49 ps on the route
stage's extraction with 51 resized cells and 33 pin swaps (``RSZ-0062``:
the 40-ps flow margin was not reached; ``RSZ-0075`` makeBufferedNet failed
on many drivers, among them ``u_context.ring_access_rsp_rdata[16]`` and
``u_snapshot.part[1]``), and inserted 919 hold buffers for 800 endpoints
(1,806 for 1,293 in the fourth pass). The pass then holds 3,691 hold
buffers in all, 2,256 on shift-only paths and 1,435 on functional ones,
against 9,791 in the fourth pass. It touched 1,114 cells and 2,142 beside
them, and routed 7,490 nets again.

The detailed route of the first attempt stopped in its iteration 0::

  [ERROR DRT-1231] Pin u_completion.fetch_beat_data\[116\]$_DFF_P_/SE does not have access point

and ``scripts/flow.py`` ran the round again, with that flop's and its
neighbours' nets unrouted from the start (7,500 nets). The second attempt
passed the point of the first stop and reached iteration 2 (40,670
violations after iteration 0, 2,600 after iteration 1), then stopped on
another flop that the repair had not touched::

  [ERROR DRT-1231] Pin u_used_writer.skid_data\[190\]$_DFF_P_/D does not have access point

The third and last attempt takes both pins' cells and neighbours.

The third attempt, with both pins' cells and neighbours unrouted (7,508
nets), routed to 0 violations after its iteration 4 (40,650 after iteration
0, 2,628 after iteration 1, 14 after iteration 3). The three attempts took
133.6 minutes. On its own extraction the ECO reads::

  round 1 setup -35.68 ps hold -12.31 ps
  tns max -157.66

worse than the route stage's -18.30 ps, -27.45 ps and -8.03 ps. The second
round, which would have repaired again on this extraction, did not run
(above).

Setup. The worst path is again ``u_context.ring_access_rsp_rdata[16]`` to
``u_used_writer.ring_high_next[45]``: 44 gates of a ripple carry chain
(alternating NAND2x2 and NOR2x2, all SLVT already) of 1,004 ps, launched at
504.4 ps of clock and captured at 419.5 ps, so 84.9 ps of skew runs
against it. The repair could size nothing more on it (``RSZ-0075`` on every
gate of the chain), and its +13.49 ps came from estimates on the nets that
the ECO routed again. The chain is the synthesis of an adder in
``u_used_writer`` without carry look-ahead (Yosys maps without ABC in this
flow); neither the repair nor the tree can close it, and a faster adder
structure or a launch register on an earlier leaf is the cause-level fix.
The next worst paths are its neighbours ``ring_high_next[44]`` (-23.0 ps)
and ``[43]`` (-21.1 ps), then ``u_completion.partial_packet[0]`` into
``u_checksum.sums`` (-5.2 ps).

Hold. The worst hold path is the third pass's: the scan hop from
``u_gather.meta0_write_data[2]`` to the scan input of
``u_reorder.g_queue[3].g_entry[1].data[178]`` at FF, -12.31 ps. The scan
input hangs directly on the launch flop's QN (1.2 ps of wire), and the
capture clock arrives 39.9 ps after the launch clock (286.9 against
247.0 ps), on a leaf behind a clock gate. The ECO's hold repair read this
hop as met on a net that it timed without parasitics (``EST-0027``), so it
inserted nothing there. The same hop is the third pass's hold miss: it
arises in the scan stitching, which lets a hop cross into a later leaf, and
was not fixed there in this pass.




Final
-----

``make final`` placed the fill and wrote the GDS in 8.7 minutes. Its
picture, drawn by the final stage at 800
pixels and reduced to 600 with ImageMagick for the repository:

.. image:: final-fifth-2026-12-24.png

Own checks and sign-off
-----------------------

``scripts/own_checks.sh`` on the final database passed every check:
floorplan (52.6% placed within a point of 52%, 55.3% routed, not judged),
SLVT share 3.1% of 1,023,437 cells with the fill counted, scan shift of all
22,176 scan flops on 16 chains, and the four-state reset.

Because the full ``signoff run`` of both revisions takes over two hours and
the ECO ended 6.5 hours into the session, the pass ran sign-off's timing
checks alone on revision A's final database,
``signoff run signoff/lonavala_vtx.toml --only
slack,electrical,parasitics,routing,antenna --out build/signoff/a-timing``,
and, after revision B's ECO, ``--only frozen,goals,equiv,slack`` on
revision B. Neither is a sign-off, and ``runs/signoff.csv`` is not renewed
from them. Their results are entered below where they were read within the
session.

The clock report (``scripts/clock_report.tcl``, 3 threads) on the final
database with the SPEF that sign-off's parasitics step wrote in that run
passed at every corner::

  core_clk  SS     port regs     1021    450.9    426.6    498.9     72.4    +40.9   55.55  u_fetch.land_data[4][208]$_DFFE_PP_/CLK
  core_clk  TT     port regs     1021    329.0    309.2    366.8     57.6    +33.0   55.55  u_fetch.land_data[4][208]$_DFFE_PP_/CLK
  core_clk  FF     port regs     1021    261.0    243.7    293.4     49.6    +28.8   55.55  u_fetch.land_data[4][208]$_DFFE_PP_/CLK
  core_clk  TT     clock slew   21766        -        -     29.1        -        -    60.0  u_completion.fetch_beat_data[156]$_DFF_P_/CLK
  core_clk  SS     registers    21766    458.0    409.5    502.3     92.7        -       -
  core_clk  SS     macros          14    403.7    385.5    430.5     45.0    -72.5       -  u_fetch.u_dcache.u_macro/clk
  clock_report: PASS

Routing moved the worst port register from -39.1 ps on the placed tree to
+40.9 ps at SS, inside the 55.55-ps bar, and the clock slew is 29.1 ps at
TT against 60 ps (third pass 88.7 ps and 110.9 ps). Sign-off's own clocks
check was not run in this pass.

Sign-off's timing checks on revision A had printed only ``N/A antenna`` (the
kit has no antenna rules) 50 minutes after they started, so their verdict
was not read in the session. The timing reports that they had written by
then for ``func`` at SS give a worst setup slack of -35.7 ps (the ECO's own
extraction read -35.68 ps) and a worst hold slack of -3.3 ps; the TT and FF
reports and the ``shift`` mode's verdict were not read.

Revision B's ECO on this pass's final database added 1 cell
(``u_reorder.cut_through_release``), removed 1 (the NOR2 it replaces),
resized 28 to SLVT and moved none. Its new input took ``head_needs_csum``
at its source, an AO21x1 73.3 um away, because that net has no buffer tree
in this pass. The worst slack through the new gate read +61.8 ps before
routing. With 41,612 held nets in the window given 1,570,442 obstacle boxes,
it routed 8 nets and restored 124,048 held wires; the stage took 33.6
minutes after 5.0 of synthesis. ``signoff run
signoff/lonavala_vtx_revb.toml --only frozen,goals,equiv,slack --out
build/signoff/b-timing`` printed, before the session ended::

  PASS  equiv        6 of 6 items passed, 210 s
          note: compared only with scan_en = 0, scan_mode = 0
  PASS  frozen       5 of 5 items passed, 517 s

Its goals and slack results were not read, and its lvs and drc, which
found the first trial's shorts, were not run on this ECO.
