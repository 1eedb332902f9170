Second full pass, with calibrated wire estimates
================================================

``make signoff JOBS=12 FLOW_THREADS=12`` from a clean clone, the first since
the flow scales its wire capacitance to the extraction (commit 378cd6d) and
keeps every flop's RTL name through synthesis (commit 7995a78). The clone was
made at commit 96e484b, which routes in detail on the run's thread count, and
was fast-forwarded to commit 75b77a4 while the clock tree was being built:
that commit changes only the sign-off configuration (the registers that
synthesis merges, under ``[[retimed]]``) and ``signoff/pending``, which no
flow stage reads. Every stage therefore ran on the inputs of 75b77a4.

An earlier start of the same kind, on commit 7995a78 with 8 threads, was
stopped during the clock tree: on this machine synthesis took 2.9 minutes
and placement 14.4 (1.6 and 7.9 on the machine of the first pass), so a run
on 8 threads would not have ended within a working session. Detailed
routing in the route and ECO stages was pinned to 8 threads whatever
``FLOW_THREADS`` said; commit 96e484b makes it follow the setting.

Stages
------

Times are on 12 threads on this machine. Timing is in ``func`` mode, setup
at SS and the worst hold over SS and FF together. Placement, clock-tree and
global-route figures are on the flow's calibrated estimates, the detailed
route's on OpenRCX's extraction with the platform's rules.

==========================  ========  ===============  ===============  ==========
step                        minutes   setup WNS        setup TNS        worst hold
==========================  ========  ===============  ===============  ==========
synthesis                   3.3       -                -                -
placement, after repair     13.2      0.00 ps          0 ps             -
placement, legalized                  -29.74 ps        -34.87 ps        -
clock tree, before repair   19.4      -421.72 ps       -172.84 ns       -136.15 ps
clock tree, after repair              -25.47 ps        -59.59 ps        -51.76 ps
global route, before        184.9     -53.06 ps        -18.48 ns        -49.47 ps
global route, after repair            -75.04 ps        -3.23 ns         -17.92 ps
detailed route, extracted             -78.65 ps        -19.77 ns        -23.81 ps
==========================  ========  ===============  ===============  ==========

Synthesis gave 106,184 cells and 30,587.9 um2 in Yosys's count. Placement's
repair reached WNS 0.00, and legalization then moved the select gate of
``u_assembler.tx_tdata[157]``, which cost 29.7 ps; the placement stage has no
repair after legalization. The clock tree split the 174 clock gates into 633
leaf gates and inserted 9,363 hold buffers (2.0% of the cell area), where an
earlier start on 378cd6d, on the synthesis before flop names were kept and
stopped in detailed routing, had inserted 934. Global routing left no
overflow (32.41% of the tracks, 1,727,985 um) after 15 extra iterations and
33 minutes, where the first pass's took 13 minutes. Its repair added 720
buffers for slew and load, resized 200 cells and added 384 hold buffers.
Detailed routing ended with 0 violations and 0 antenna violations after 74
minutes (52,981 violations after its iteration 0, 9,799 after iteration 1;
peak memory 29.4 GB). The routed layout before the ECO is in
``route-second-2026-12-23.png``.

The calibration did what it was for. On the first pass the extracted routes
read 106 ps worse than the global-route estimate after repair (-147.04 ps
against -41.31 ps); here they read 3.6 ps worse (-78.65 ps against
-75.04 ps), and TNS after detailed routing fell from -85.13 ns to
-19.77 ns.

Clock tree
----------

What is left is mostly clock skew. The worst extracted path runs from
``u_assembler.insert_carry[0]`` to ``u_assembler.tx_tdata[180]`` through the
checksum insertion; its launch flop is clocked at 489.1 ps and its capture
flop at 372.9 ps, so 116 ps of skew stand against a miss of 78.6 ps. The
launching SDFHx1 also drives 24.1 fF with a 309 ps slew (186 ps from clock
to output)::

  u_assembler.insert_carry[0]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)   24.1 fF  309.0 ps slew  186.0 ps
  clock network delay  launch 489.1 ps  capture 372.9 ps

``scripts/clock_report.tcl`` on ``4_cts.odb`` reads the spread at the slow
corner: 21,766 flops between 405.0 and 573.2 ps about a mean of 465.0 ps,
90% of them between 445.5 and 494.4 ps. Two groups stand out:

- the branch below ``clkbuf_5_0_0_core_clk_regs``, 222 flops between and
  beside the first two ROBs, whose mean is 58.7 ps after the whole tree's and
  whose worst flops are 108 ps late. The builder moved its level-7 buffers
  off the ROBs to their nearest edge, the channel at x = 168.5 um, and from
  there ``clkbuf_7_0__f_core_clk_regs`` drives 12 leaf buffers whose centroid
  lies 110 um away, left of the first ROB. The branch clocks port registers
  (``u_assembler.tx_tkeep``, ``u_completion.port_data``,
  ``u_doorbell.port_avail``), which the report puts 86.6 ps after the mean,
  and the assembler's launch flops above;
- the leaves below split clock gates, whose sub-branches lie up to 60 ps
  before the mean although each gate's mean is within 12 ps of it.

The first ROB was hung beside ``clkbuf_leaf_74_core_clk``, a leaf of the
gates' tree, and its clock came 87.3 ps after the mean. Before hold repair,
2,483 endpoints lay within the 10 ps hold margin: 1,124 macro inputs (1,013
of them on the four ROBs, whose views ask for hold at every corner), 914 scan
inputs at steps between leaves, and 443 data inputs, 180 of them the
completion's port registers behind ``dma_rd_cpl_data``, which miss hold by
up to 136 ps because their leaf is late.

Experiments on this run's placed database, at the clock-tree stage alone and
on 3 threads, each judged by its hold buffers and its timing after repair:

========================================================  ============  ==============  ==========
change                                                    hold buffers  setup WNS, TNS  worst hold
========================================================  ============  ==============  ==========
none (the run)                                            9,363         -25.47, -59.6   -51.76
macros beside register leaves near the mean               7,732         -25.47, -41.6   -51.76
and chain leaves latest first in runs of 8                7,275         -0.46, -1.5     -52.39
and flops of late leaves moved to a leaf near the mean    7,244         -0.46, -1.5     -52.39
and ``-repair_clock_nets`` (3 long wires)                 7,046         -3.96, -8.2     -52.39
and clock buffers moved to their loads' centroid          598           -4.57, -11.1    -48.07
========================================================  ============  ==============  ==========

The first two were committed (commit 6c25b29): with them the macros' clock
pins lie within 28 ps of the mean and their row of the clock report passes.
Moving flops off late leaves found a near leaf for 25 of 258 flops and
changed nothing measurable; ``-repair_clock_nets`` gave a mixed result. The
last row is not a result: hold repair stopped with TNS -716 ps left, so the
598 buffers do not compare with the others, and the moved buffers raised the
mean arrival by 16 ps and the TNS before repair from -172.8 ns to -255.1 ns.
None of the four later rows was kept. The late branch between the ROBs is
still open: its leaf buffers have to be fed from the ROBs' far side, or the
branch given its own root.

Other checks in this session
----------------------------

``signoff run --only rtl`` on the placed database of commit 7995a78 (8
threads), with the configuration of 7995a78, failed in 607 s::

  FAIL  rtl   fail outputs: 16 of 742 outputs differ from the RTL: dma_wr_be[0], dma_wr_be[2] ...
              fail registers: 1182 of 22372 registers' next states differ from the RTL
              fail macros: 74 of 1992 macro inputs differ from the RTL
              note: 117 registers of the RTL have no partner: dma_wr_be[28], dma_wr_be[26] ...
              note: every difference comes through those registers: ... if synthesis moved or
                    recoded them, keep their names or list them in [[retimed]]

With the 117 registers listed under ``[[retimed]]`` (commit 75b77a4), the
same run passed in 977 s::

  PASS  rtl   7 of 7 items passed, 977 s
              note: not a full proof: 1265 of 69573 compare points rest on 20000 random cycles

``.ci/run`` on a clean clone of 75b77a4, with an empty environment but PATH,
passed every step of ``make test`` in 31 minutes while this run routed
beside it (design, bench, coverage, mutants, the early sign-off, the
floorplan check, SLVT 4.3%, scan shift and four-state reset).

Where the run stopped
---------------------

The ECO stage started at 05:40 and found the extracted routes as the route
stage left them. It added 150 buffers for slew, repaired setup on the
extraction to +5.25 ps with 73 resized cells, added 1,147 hold buffers,
legalized with the 127,208 unchanged cells locked, and took the wires off
2,687 nets on 1,358 new, resized or moved cells. Five minutes into its
detailed route the router stopped the stage, 31.3 minutes after it began::

      Completing 40% with 4279 violations.
  [ERROR DRT-1231] Pin u_reorder.g_slot\[33\].info\[9\]$_DFF_P_/SE does not have access point
  Error: eco.tcl, 97 DRT-1231
  flow: eco failed after 31.3 min
  make: *** [Makefile:39: final] Error 1

so ``make signoff`` ended there: the final stage and ``signoff run`` did not
run, and ``runs/signoff.csv`` was not written. The flop's nets were not among
those that the ECO took apart; a cell beside it was new or moved, and its
scan-enable pin lost every access point. ``signoff help closing`` (ECOs)
describes the same stop and its mend: take the wires of those nets too.
The ECO stage now also takes the wires off every net of the cells that abut
a changed cell in its row. Run on ``5_route.odb`` with every hundredth cell
taken as changed, that code found 2,604 cells beside 1,351 and 11,055 nets
to route again, in 7 seconds. Started again on the run's routed database on
12 threads, the stage made the same repair (150 buffers, 1,147 hold
buffers, 1,358 changed cells), took the wires off 9,265 nets on them and on
2,762 cells beside them, and its detailed route went past the point where
the run had stopped (50% of its iteration 0, 26,718 violations, 8.5 minutes
in) without DRT-1231. It was still routing when the session's runs ended,
so its result, the final stage and ``signoff run`` are not known.

On this machine the run's stages took: synthesis 3.3 minutes, floorplan
0.6, placement 13.2, clock tree 19.4, route 184.9 (global routing 33, its
repair and incremental reroute about 55, detailed routing 74, extraction and
reports the rest) and 31 minutes of ECO before it stopped. With the first
pass's 45 minutes of ECO and 77 of ``signoff run`` scaled by the machine,
the whole of ``make signoff`` takes about 8 hours here.

Next: the ECO's mend through a whole run, the clock-tree change of commit
6c25b29 through routing, a remedy for the late branch between the ROBs, and
a run that fits a session.
