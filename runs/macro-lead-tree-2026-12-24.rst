Clock tree with the macros 40 ps ahead
=======================================

The pocket tree of commit 4110d4a still takes 7,722 hold buffers at the
tree stage, 6,548 of them on functional paths, and 263 more at global
route. Most serve the SRAM macros' write data. The macros hang beside leaf
buffers of the register tree, so they are clocked with their registers or
up to 35 ps after them, and every macro input needs 50 ps of hold.

Every trial below ran a copy of ``flow/cts.tcl`` with one change, on the
placement of the fourth full pass (clean clone of c3d8d33, the same netlist
and placement as the third pass), on 3 threads. Tree figures are from
``scripts/clock_report.tcl`` on the tree before repair at SS, over the 1,021
port registers; timing and hold buffers are from the stage's own report
after repair, on placement estimates. The kept row is the fourth pass's own
tree stage (12 threads), with the pocket tree's clock report.

Trials
------

=============================================  ========  ========  ==============  =============  ==================  =====================
tree                                           mean      spread    port registers  macros off     hold buffers        WNS / TNS
                                                                   off the mean    the mean       (shift, functional) after repair
=============================================  ========  ========  ==============  =============  ==================  =====================
pocket tree (4110d4a, kept until now)          438.8 ps  77.8 ps   +34.1 ps        +11 to +35 (a) 7,722 (1,174, 6,548) -10.60 ps / -47.6 ps
macros left on core_clk for the builder        463.7 ps  104.8 ps  +56.1 ps        -46 to +22     4,083 (1,503, 2,580) -17.36 ps / -174.4 ps
as above, the builder's macro delay            463.7 ps  104.8 ps  +56.1 ps        -46 to +49     3,296 (1,558, 1,738) -13.02 ps / -113.6 ps
buffers bypassed to 40 ps ahead
macros hung by BUFx12 taps, after the          449.6 ps  86.2 ps   -43.0 ps        -54 to -32     2,529 (1,504, 1,025) -14.00 ps / -49.0 ps
pocket branch
macros hung by BUFx4 taps, ahead of the        458.5 ps  78.4 ps   +39.1 ps        -55 to -36     2,546 (1,656, 890)   -10.82 ps / -29.3 ps
pocket branch (kept, commit 41b8b9d)
as kept, a 12-ps window and the delay rounds   454.2 ps  93.8 ps   -48.0 ps        -51 to -32     2,632 (1,559, 1,073) -16.69 ps / -56.7 ps
after the gate alignment
=============================================  ========  ========  ==============  =============  ==================  =====================

(a) the macro clock pins at SS, from the design review (Clock tree plan,
K2). The macro offsets are the clock report's macro rows against its
register mean at SS, after every step of the stage.

Left on the clock net, the macros get delay buffers from the builder, which
balances them against the registers (four BUFx12 in a row ahead of ROB0 and
ROB1) and reshapes the register tree around them: the port registers then
lie up to 56.1 ps from the mean at SS, against the tree-stage bar of 40 ps.
Bypassing the builder's macro buffers moves the macros but cannot mend the
register tree.

The kept tree leaves the builder's register tree as it was and hangs each
macro on it through a tap. The first version used BUFx12 taps on upper tree
nets after the pocket branch had been aligned: the taps' loads moved the
flops' mean 6 ps later, away from the already aligned pocket, and five port
registers came 43 ps early at SS. The kept version changes two things at
once, so their effects are not separated: it places the macro step ahead of
the pocket branch, so that the pocket is aligned to the final mean, and it
uses BUFx4 taps, which climb one level higher but load the trunk less. Its
shift-only hold buffers rose from 1,174 to 1,656; the chains are stitched
again by leaf after the tree, and the rise was not analysed.
Its rounds report::

  cts: macro tap round 4, flops at 448.1 ps, 3 taps climbed
  cts: macro delay round 1, flops at 448.1 ps, 8 delayed
  cts: macro delay round 3, flops at 448.1 ps, 0 delayed
  cts: 2546 hold buffers, 1656 on shift-only paths and 890 on functional paths

The clock report passes the tree-stage bar at every corner, with 0.9 ps to
spare at SS. The macros lie 36 to 55 ps ahead of the final register mean at
SS, and their mean 47.2, 34.4 and 27.6 ps ahead at SS, TT and FF, because
the pocket and gate rounds move the mean about 10 ps later after the macro
step has aligned them::

  core_clk  SS     port regs     1021    456.6    419.4    497.5     78.1    +39.1   40.00
  core_clk  TT     port regs     1021    335.8    305.5    369.9     64.4    +33.7   40.00
  core_clk  FF     port regs     1021    268.6    242.2    298.9     56.7    +30.8   40.00
  core_clk  SS     macros          14    411.3    403.1    422.1     19.0    -55.4       -
  core_clk  TT     macros          14    301.8    291.1    312.5     21.5    -45.1       -
  core_clk  FF     macros          14    240.5    228.9    250.8     21.9    -39.2       -
  core_clk  TT     clock slew   21766        -        -     32.0        -        -    60.0

Global route
------------

The first 62 lines of ``flow/route.tcl`` (global route and its repair, no
detailed route) ran on the kept tree's database on 3 threads, in 60 minutes
and 4.6 GB:

==========================  ====================  ====================
figure                      pocket tree (fourth   macros 40 ps ahead
                            pass, 12 threads)
==========================  ====================  ====================
extra iterations, overflow  16, 0                 15, 0
WNS / TNS before repair     -55.03 ps / -16.38 ns -48.55 ps / -12.70 ns
WNS / TNS after repair      -43.09 ps / -108.2 ps -43.18 ps / -109.9 ps
worst hold after repair     -6.95 ps              -2.71 ps
hold buffers, all stages    7,985                 2,772
==========================  ====================  ====================

Setup after repair is the same to 0.1 ps, and the tree takes 5,213 fewer
buffers. The global-route rows compare a 3-thread run with the 12-thread
pass. The committed ``flow/cts.tcl`` of 41b8b9d was run again from the same
placement (build folder ctsmb5); its log repeats every figure of the trial's
log, with only the wording of the round lines changed.

Review and the last trial
-------------------------

A reviewer with no part in the change read it and gave L1 to L12 (design
review, Macro clock lead). The last row of the table tried the fixes for L1
and L9: a window of 12 ps each way, half of a BUFx4's delay, and the delay
rounds after the pocket and gate alignment. Every macro then lay in the
window, but with the wider window fewer taps climbed, the register tree's
loading changed, and six port registers came up to 48 ps early at SS. That
trial was not kept. The kept stage now only reports each macro's offset from
the final mean and its tap's net.

What was not run
----------------

No detailed route, extraction or sign-off ran on this tree: the fourth full
pass, started before it, uses the pocket tree. The macros' write paths give
up 36 to 55 ps of setup at SS for their hold, which the whole design's
slack above includes on estimates, but no extraction has confirmed, and the
head release's own slack was not reported. The margin of 0.9 ps to the tree-stage bar at SS
is thin; routing moved the third pass's port registers by about 11 ps.
