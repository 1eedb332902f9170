Third full pass, with the macros on the register tree
=====================================================

``make signoff JOBS=12 FLOW_THREADS=12`` from a clean clone of commit
e45c88d, started first in the session and alone on the machine but for the
clock-tree experiments below (3 threads at most beside it). It is the first
run with the clock-tree stage of commit 6c25b29 (each macro hung beside a
register leaf near the mean arrival, chain leaves stitched latest first in
runs of 8) and the ECO stage of commit cd7c26d (the nets of the cells that
abut a changed cell are routed again as well).

Stages
------

Times are on 12 threads on this machine. Timing is in ``func`` mode, setup
at SS and the worst hold over SS and FF together. Placement, clock-tree and
global-route figures are on the flow's calibrated estimates, the detailed
route's and the ECO's on OpenRCX's extraction with the platform's rules.

==========================  ========  ===============  ===============  ==========
step                        minutes   setup WNS        setup TNS        worst hold
==========================  ========  ===============  ===============  ==========
synthesis                   3.5       -                -                -
placement, after repair     14.0      0.00 ps          0 ps             -
placement, legalized                  -29.74 ps        -34.87 ps        -
clock tree, before repair   24.5      -447.48 ps       -215.93 ns       -136.10 ps
clock tree, after repair              -0.46 ps         -1.49 ps         -52.39 ps
global route, before        165.8     -47.50 ps        -5.51 ns         -49.60 ps
global route, after repair            -89.31 ps        -5.31 ns         -15.15 ps
detailed route, extracted             -142.86 ps       -8.63 ns         -35.17 ps
ECO, on the extraction      66.7   +5.17 ps         0 ps             +12.01 ps
==========================  ========  ===============  ===============  ==========

Synthesis and placement gave the same netlist and placement as the second
pass (106,184 cells, 30,587.9 um2; -29.74 ps after legalization), since
neither stage's inputs changed. The clock tree inserted 7,275 hold buffers
(9,363 in the second pass) and ended at -0.46 ps (-25.47 ps). Global routing
left no overflow (32.52% of the tracks, 1,734,275 um) after 18 extra
iterations and 37.7 minutes. Its repair added 837 buffers for slew and load,
resized 156 cells and added 339 hold buffers. Detailed routing ended with 0
violations and 0 antenna violations after 58 minutes (52,003 violations
after its iteration 0; peak memory 29.2 GB).

TNS after detailed routing fell from -19.77 ns (second pass) to -8.63 ns,
but the worst path is worse, -142.86 ps against -78.65 ps. It runs from
``u_assembler.input_read[0]`` to ``u_assembler.rotated_data[154]``, launched
at 588.5 ps and captured at 439.4 ps, so 149 ps of clock skew stand against
the miss; one AO21x1 on it drives 24.7 fF with a 386 ps slew (177 ps)::

  clock network delay  launch 588.5 ps  capture 439.4 ps
  _112452_/Y (AO21x1_ASAP7_75t_R)   24.7 fF  386.1 ps slew  177.3 ps

The launch flop lies on the late branch between the first two ROBs that the
second pass's record describes; it is 123 ps after the mean arrival.

The ECO stage read the extraction, repaired 133 slew misses (149 buffers),
resized 55 cells for setup (to +5.17 ps on the extraction) and inserted
2,577 hold buffers for 1,505 endpoints (+12.01 ps). With 125,201 unchanged
cells locked, 2,783 cells were new, resized or moved; the 5,543 cells beside
them brought the nets to route again to 15,573. Its detailed route ended
with 0 violations after 42 minutes (56,488 after iteration 0; peak memory
30.8 GB), with no DRT-1231: commit cd7c26d mends the second pass's stop.
On its own extraction after the reroute the ECO's report reads -40.64 ps,
-8.17 ns and -16.72 ps of hold, the figures that ``signoff run`` then gave
to the picosecond. The final stage (fill, 882,335 filler cells, and GDS)
took 6.8 minutes; the layout is in ``final-third-2026-12-23.png``.

Clock tree
----------

``scripts/clock_report.tcl`` on this run's ``4_cts.odb`` (estimated wires)::

  clock     corner sinks         count  mean ps   min ps   max ps  skew ps  bar ps
  core_clk  slow  registers     21766    465.1    405.0    564.9    159.9    55.5
  core_clk  slow  port regs       405    465.1    411.3    551.6    140.3    55.5  FAIL 86.5 ps from the mean
  core_clk  slow  macros           14    465.1    471.9    493.3     21.4    55.5
  core_clk  fast  port regs       405    271.3    243.5    349.2    105.7    55.5  FAIL 77.9 ps from the mean

The macros now lie within 28.4 ps of the mean at the slow corner; the port
registers still fail on the late branch. Its structure, read off the same
database: ``clkbuf_5_0_0_core_clk_regs`` and three of its four level-7
buffers stand at x = 168.5 um, the far edge of the second ROB, and drive 28
leaf buffers (183 flops) between x = 44 and 128 um, left of the first ROB
and in the channel between the two. Those leaves come 28 to 98 ps after the
mean. One of them, ``clkbuf_leaf_108_core_clk_regs``, takes 131.3 ps from
its parent's output to its own, where a leaf takes about 40: its parent
``clkbuf_7_2__f_core_clk_regs`` drives 55.5 fF through about 110 um of wire.
The nearest leaf on time lies 57 to 81 um from the late ones left of the
first ROB, so no local move reaches one.

Three experiments on the placed database of this run (the same as the
second pass's), each the whole clock-tree stage on 3 threads, judged by the
clock report on the result and by the stage's own repair:

=========================================  ============  ===============  ==========  ===========  ============
change                                     hold buffers  setup WNS, TNS   worst hold  flop spread  port regs
=========================================  ============  ===============  ==========  ===========  ============
none (this run, 12 threads)                7,275         -0.46, -1.5      -52.39      159.9        +86.5
``-no_obstruction_aware``                  7,691         -5.27, -43.4     -58.42      146.0        +63.3
and leaf gates split at 15 um gaps         7,737         -8.78, -153.4    -2.15       112.0        +65.2
late branches regrouped at their leaves    7,379         -21.87, -214.9   -52.39      163.6        +103.2
=========================================  ============  ===============  ==========  ===========  ============

- Without obstruction awareness the builder left its buffers where the
  H-tree put them and the legalizer moved them to the nearest free site:
  ``clkbuf_7_0__f_core_clk_regs`` came to x = 121.0 um, in the channel, but
  still 70 um from its loads, and the port registers moved from +86.5 to
  +63.3 ps.
- Splitting the gates' flops where they lie more than 15 um apart (728 leaf
  gates instead of 633), on top of that, lowered the mean insertion delay
  by 29 ps and the spread from 160 to 112 ps, and hold repair then reached
  -2.15 ps where it had stopped at -52.39 ps, but setup after repair was
  worse and the port registers stayed at +65 ps.
- Moving each late level-7 buffer to its leaves and giving each group of
  them beyond a 15 um gap a buffer of its own on the same input net made it
  worse: ``clkbuf_5_0_0_core_clk_regs`` then drove 11 buffers over long
  wires, and its whole branch came late, the one level-7 buffer on time
  among them from +8.1 to +47.1 ps.

None was kept. The second is worth taking further once its setup cost is
understood. The branch's buffers need a source on the west side of the first
ROB, which the builder's H-tree does not give: the likely cure is to build
the register tree for that pocket (x < 130 um, y < 90 um) as a clock net of
its own, or to reshape the floorplan so that no flops sit beside the ROBs'
far side.

Global routing
--------------

Global routing runs the first main pass with overflow and then 15 to 18
extra iterations, 31 to 38 minutes of the route stage. The congestion
reports that ``global_route -congestion_report_iter_step 5`` wrote on the
second pass's clock-tree database (2 threads, 30.8 minutes, the same result
as that run's) put every overflow after 5 and 10 extra iterations in
horizontal edges over and beside the first ROB (x = 80 to 140 um, y = 0 to
60 um): nets between the logic left of the first ROB and its channel, where
only the layers above the macro cross it. Neither the layer adjustment nor
the floorplan was changed.

Sign-off
--------

``signoff run signoff/lonavala_vtx.toml --record -j 12`` on the final
database, in both modes at SS, TT and FF, as the run's log gave it (times
from the run's start)::

  N/A   rebuilt, frozen, antenna
  N/A   lock         (the clone has no locked limits beside it, so nothing was compared)
  PASS  size, structure, design, bench (190 s), coverage (308 s), equiv,
        grid, mutants, gatesim, drc, lvs, rtl, parasitics, macros,
        corners, placement, crossings, exceptions, constrained, sdc,
        power, ir (7157 s)
  OPEN  electrical   fail slew/*/SS: 1 pins over; worst place33098/A 0.3372 ns (at most 0.32)
  FAIL  slack        fail setup/func/SS: -0.040637 ns, u_snapshot.part[1]$_SDFFE_PN0P_/QN
                     to u_snapshot.buffer[0][224]$_DFFE_PP_/D; 614 of 46754 endpoints miss, by 8.173 ns in all
                     fail hold/func/FF: -0.016722 ns, u_gather.meta0_write_data[2]$_DFF_P_/QN
                     to u_reorder.g_queue[3].g_entry[1].data[178]$_DFF_P_/SI; 2 of 46752 endpoints miss
                     fail hold/func/SS: -0.010339 ns and hold/func/TT: -0.012715 ns, the same path
                     (and the same four in mode shift)
  FAIL  clocks       fail port_skew/func/SS/core_clk: 0.088703 ns (at most 0.05555),
                     u_completion.port_data[151]$_DFF_P_/CLK at 0.5573, mean 0.4686; 88 of 1021 port registers over
                     (0.080423 ns at TT, 71 over; 0.07503 ns at FF, 28 over)
                     fail slew/func/TT: 110.86 ps (at most 60); 13 of 22186 pins over (and in mode shift)

The rtl check passes on a routed database for the first time (the 1,265 of
69,573 compare points on random cycles remain, as on the placed database).
ir reads 1.13% on VDD and 1.07% on VSS at 122 mW. The run read
``signoff/pending`` as committed at e45c88d, whose rows carried the second
pass's figures, so hold at SS and TT and the port registers' skew, which
had no rows, make the verdict FAIL. The rows now carry this run's figures.
routing passed 5 of 5 items (8017 s) and goals 2 of 2. record failed
only because nothing failed under its pending row (``remove the row``): the
run wrote 18 figures to ``runs/signoff.csv``, which is committed with this
record, and the row is gone. The last line::

  SIGNOFF FAIL lonavala_vtx (not signed off): 24 passed; failed: slack, clocks,
  record; open: electrical; not applicable: lock, frozen, antenna, rebuilt, levels, faults

``make signoff`` then ended with ``make signoff: failed: signoff floorplan``.
The whole run took about 6 hours: synthesis to the ECO 281 minutes, the
final stage 7 and ``signoff run`` 134.

The project's own checks on the final database, run beside it by
``make signoff``:

- scan shift passes: all 22,176 scan flops shift on 16 chains;
- the four-state reset passes: no control output is unknown after reset;
- the SLVT share passes at 2.8% of 1,018,202 cells (fill cells counted);
- the floorplan check fails at 55.8% utilization against 52% within a point;
- the clock report printed PASS, and that is wrong. On the routed database
  it reads a mean arrival of 287.1 ps at SS and 322 port registers, where
  sign-off reads 468.6 ps and 1,021, and 4_cts.odb gave 465.1 ps and 405.
  Its routed mode is listed as a weakness until its extraction is found out;
  sign-off's port_skew item stands for it.

