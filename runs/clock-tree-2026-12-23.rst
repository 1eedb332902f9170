Clock tree with a pocket branch
===============================

The third full pass missed its port-register skew (88.7 ps against 55.6 ps)
and its clock slew (110.9 ps against 60 ps), and had 160 ps of register
spread at the tree stage. Two causes were read from its databases. The
register H-tree had no branch point west of and between ROB0 and ROB1: the
builder put the parents of 28 leaves (183 flops) at ROB1's east edge, up to
110 um from them, and those flops arrived 28 to 98 ps after the mean. The
clock-slew pins sat on leaf nets of split clock gates whose flops lay far
apart: the worst, under one reorder queue entry's gate, spans 116 um in x
(flops at x = 155 and x = 265 um).

Every trial below ran ``flow/cts.tcl`` with one change on the third pass's
placement (clean clone of e45c88d, 12 threads), on 2 or 3 threads, and wrote
the tree before repair. The figures come from ``scripts/clock_report.tcl`` of
commit a05f897 on that tree at SS, over the 1,021 port registers, except where
marked. The third pass's row is its ``4_cts.odb``, read by the same report.

Trials
------

=========================================  ========  ========  ==============  ===========  ============
tree                                       mean      spread    port registers  clock slew   hold buffers
                                                               off the mean    at TT        at the tree
=========================================  ========  ========  ==============  ===========  ============
third pass                                 465.1 ps  159.9 ps  +99.8 ps        not read     7,275
pocket as a child net before the build     695.7 ps  not read  not read        not read     not run
(ungated mean from the stage's own log)
``-no_insertion_delay``, no pocket         429.0 ps  185.6 ps  +111.7 ps (a)   not read     not run
pocket branch after the build              466.3 ps  101.6 ps  -44.0 ps        99.4 ps      6,340
pocket branch and gates split at 15-um     438.8 ps  77.8 ps   +34.1 ps        32.0 ps      7,722
gaps (kept)
=========================================  ========  ========  ==============  ===========  ============

(a) from the report of the commit before a05f897, over 585 port registers.

With the pocket's flops on a net of their own behind a buffer on core_clk,
the builder treats the buffer as a gate and balances the whole register tree
against the pocket's subtree, so every flop came 236 ps later. With
``-no_insertion_delay`` the builder no longer adds the two delay buffers at
the register tree's root, and the ungated flops came 76 ps earlier, but the
gated branches then arrive after the ungated flops, which the alignment
(made only to delay early gates) cannot mend. Both were dropped.

The kept tree moves the 24 register leaves in the pocket (west of ROB1 and up
to 18 um above the banks) onto four to six BUFx12 branches under a BUFx12
root at their centre, fed from the nearest level-3 buffer of the gates'
tree. The tap search and the alignment rounds report::

  cts: pocket fed from clkbuf_3_0_0_core_clk, 32.3 um away, its flops at 390.9 ps and the others at 436.7 ps
  cts: round 1, pocket's flops at 395.9 ps
  cts: round 5, pocket's flops at 432.2 ps
  cts: round 5, ungated mean 438.4 ps, delayed 0 of 729 gates

Splitting each gate's flops at gaps over 15 um before the halving by count
gives 728 leaf gates in place of 633 and takes the estimated clock slew at TT
from 99.4 ps to 32.0 ps. The pocket branch alone still left 10 port registers
up to 44 ps early at SS.

The clock report of the kept tree passes at every corner::

  core_clk  SS     port regs     1021    437.7    407.1    472.9     65.8    +34.1   40.00  u_completion.port_data[134]$_DFF_P_/CLK
  core_clk  TT     port regs     1021    322.1    298.8    351.8     53.0    +30.0   40.00  u_completion.port_data[134]$_DFF_P_/CLK
  core_clk  FF     port regs     1021    257.8    238.5    284.1     45.6    +27.6   40.00  u_completion.port_data[134]$_DFF_P_/CLK
  core_clk  TT     clock slew   21766        -        -     32.0        -        -    60.0  u_completion.fetch_beat_data[183]$_DFF_P_/CLK
  clock_report: PASS

Six leaves east of ROB1 (39 flops, x = 143 to 173 um) remain 25 to 34 ps
after the mean, fed from level-7 buffers at ROB1's bottom edge.

Hold
----

The kept tree took 7,722 hold buffers at the tree stage, more than the third
pass's 7,275, so the spread was not what drove them. The stage's census
counts 1,174 on shift-only paths and 6,548 on functional ones. Of the 1,703
endpoints under 10 ps of hold slack before repair, 417 are scan inputs
(162 in the reorder queues) and 175 are data inputs in the completion; most
of the rest are the ROBs' write-data pins, each needing the macros' 50 ps of
hold, and the macros are clocked 24 to 35 ps after the registers' mean
because they hang on a leaf buffer's input net through a buffer of their own.
Setup after the tree's repair read -10.60 ps and hold -6.27 ps (third pass
-0.46 ps and -52.39 ps).

Open after the review
---------------------

The plan and this stage were read by a reviewer who had no part in them
(design review, section "Clock tree plan", K1 to K8). Its serious findings
point at the hold buffers rather than the spread. The gates' H-tree and the
register H-tree divide at the clock port, so a path between a gated and an
ungated register gets no reconvergence credit (about 44 ps of on-chip
variation at SS, 26 ps at FF). The ROBs hang on the register tree while their
write data come from gated queue entries, and they took 1,294 hold buffers.
The gap split misses groups that wrap a macro corner, and the leaf-gate tree
clusters 4 gates within 168 um. The scan order sorts leaves by SS arrival in
runs of eight, so each run boundary is a hold hop. None of these is mended
by this run.

Macros ahead of their registers
-------------------------------

Two further trials on the kept tree moved each macro's clock buffer up the
register tree, a level a round, until its clock pin came 30 to 40 ps before
the registers' mean at SS, so that the ROBs' write data need no hold
buffers for the macros' 50 ps of hold. In the first the buffer stayed beside
the macro and its long input wire loaded the trunk; in the second it moved
beside the buffer that now feeds it. Neither is kept.

===================================  ========  ==============  ============  ===========  ==========  ==========
tree                                 mean      port registers  macros off    hold         setup       hold
                                                off the mean    the mean      buffers      after       after
                                                                              (functional) repair      repair
===================================  ========  ==============  ============  ===========  ==========  ==========
kept tree                            438.8 ps  +34.1 ps        +24 to +35    7,722        -10.60 ps   -6.27 ps
                                                                              (6,548)
macro buffer stays at the macro      457.3 ps  -43.7 ps        -86 to -51    2,420 (760)  -26.55 ps   -5.17 ps
macro buffer beside its feeder       not read  not read        -26 to +41    4,616        -13.84 ps   -41.59 ps
                                                                              (3,269)
===================================  ========  ==============  ============  ===========  ==========  ==========

The first cut the hold buffers by more than two thirds, so the macros' clock
is what drives them, not the register spread. Its worst setup path,
``u_context.ring_access_rsp_rdata[16]`` to ``u_used_writer.ring_high_next[45]``
(a 64-bit carry chain), has 102 ps of clock skew against it, because the
loaded trunk raised the ungated mean by 19 ps and left the delayed gates
late, and 14 port registers fall more than 40 ps before the mean. The second
keeps the trunk's mean but leaves the macros far from their target, since the
buffer then drives a long wire of up to 78 um. A macro branch of its own,
built like the pocket's and aimed at 40 ps before the mean, is the next trial.

Global route on the kept tree
-----------------------------

The route stage of 4110d4a (resistance-aware global route, then repair to
the 40 ps flow-only setup margin) ran on the kept tree on 8 threads. Global
routing needed 16 extra iterations, as in the third pass, and ended with no
overflow at 32.48% of the tracks::

  [INFO GRT-0096] Final congestion report:
  Total          7775091       2525304           32.48%             0 /  0 /  0
  [INFO RSZ-0032] Inserted 263 hold buffers.
  route: 7985 hold buffers, 1305 on shift-only paths and 6680 on functional paths

=====================  ===================  ===================
global-route estimate  third pass           kept tree
=====================  ===================  ===================
before repair          -47.50 ps, -5.51 ns  -55.03 ps, -16.4 ns
after repair           -89.31 ps, -5.31 ns  -43.09 ps, -0.11 ns
worst hold             -15.15 ps            -6.95 ps
=====================  ===================  ===================

Detailed routing was still running when this record was written.
