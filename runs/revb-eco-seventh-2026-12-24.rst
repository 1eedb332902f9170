Revision B ECO on the seventh pass's database
=============================================

The revision B stage (``eco/revision_b.tcl``) ran on revision A's final
database of the seventh full pass (run record "Seventh full pass, with
branches for the late leaves"), as ``FLOW_THREADS=12 ECO_ROUNDS=2 make
revb-eco`` in a clean clone of a7e48c6 with the build folder of that pass.

A first attempt, with the stage of a7e48c6, stopped 2.4 minutes in::

  revb: head_needs_csum is u_reorder.head_needs_csum, head_at_start is u_reorder.head_at_start
  Error: revision_b.tcl, 79 revb: _069986_ has 8 gates: _131338_ _131337_ _131335_ _131280_ _131198_ _131196_ _124073_ _123851_

The stage looked for the NOR2 that the third pass's netlist had after the
one gate on ``head_at_start`` (run record "Revision B ECO on the third
pass's database"). In this netlist that gate is one AO21,
``_123849_ = (!head_all_done & head_at_start) | stall``, which already
gives the head release's stall term, and its output feeds eight gates
through a buffer; there is no single release gate to replace.

The change
----------

Commit 2f88685 makes the stage independent of the form that synthesis
gives the release. Revision B's start term, ``head_all_done |
(head_slot_done & !head_needs_csum)``, sits inside a release that already
requires ``head_slot_done``, so revision B's release is revision A's with
``head_at_start`` replaced by ``head_at_start & head_needs_csum``.
``head_at_start``'s only other load is the ``beat_sop`` flop, which keeps
the ungated value. The stage therefore finds the one logic gate that takes
``head_at_start`` and puts a new AND2, ``u_reorder.cut_through_release``,
in front of that pin, its output on a new net
``u_reorder.cut_through_start``. The timing tool's ``make_net`` printed no
error and made no net here, so the net is made in the database
(``odb::dbNet_create``); a debug session showed the AND2's output without a
net and no timing path through it before that change. The stage's lines::

  revb: the head release takes head_at_start on _123849_/A2 (AO21x1_ASAP7_75t_SL) from net u_reorder.head_at_start
  revb: head_needs_csum branch u_reorder.head_needs_csum, driven by _177531_ (AOI22x1_ASAP7_75t_R) 26.0 um from the head release's gate
  revb: u_reorder.cut_through_release at 231.66 100.44 um, 14.4 um from u_reorder.u_rob2.u_macro
  revb: 30 cells swapped to SLVT, worst slack through u_reorder.cut_through_release/Y 55.959461 ps
  revb: 1 cells beside the new gate, 8 nets to route again
  revb: 37197 held nets in the window, 1311528 boxes as obstacles
  revb: 123768 held wires restored
  revb: 1 cells added (u_reorder.cut_through_release), 0 removed (), 30 resized, 0 moved ()

No flop is added, so no clock leaf or scan chain changes. The new gate
stands above ROB2, beside the gate it feeds, not in the centre gap that the
specification names (the placer put the head release there).

``head_needs_csum`` is a 64-to-1 selection by ``u_reorder.head_packet``
and arrives late (1,099.6 ps at SS before the swaps), and the release
drives the ROBs' read addresses, revision A's most critical endpoints. The
new gate's path read -52.3 ps at SS before any swap; the stage's
threshold swaps (30 cells on the selection and the release's fanout, from
RVT or LVT to SLVT, every footprint kept) took it to +55.96 ps before
routing. The router then changed 8 nets, and the stage's extraction reads:

==========================  ============  ============  ============
figure                      revision A    revision B    change
==========================  ============  ============  ============
worst setup, SS             +14.22 ps     +11.73 ps     -2.49 ps
setup TNS                   0             0             -
worst hold                  +11.81 ps     +11.81 ps     0
worst through ``_123849_``  +38.8 ps      +11.7 ps      -27.1 ps
==========================  ============  ============  ============

The worst path of revision B runs from ``u_reorder.head_packet[1]``
through the selection, the new gate and the release into
``u_reorder.u_rob1.u_macro/addr_in[1]`` (+11.7 ps). Routing took 44 ps of
the stage's 56-ps margin: the selection's last gate, an AOI22x1, now drives
7.8 fF with 132.6 ps of slew (67.7 ps of delay).

Times: revision B's synthesis 2.2 minutes, the stage 14.8 minutes on 12
threads (the detailed route 37 seconds).

Weakness found
--------------

The stage unroutes the nets of the cells that abut the new gate in its
row. One of them is a register's clock pin, so the clock leaf net
``clknet_1_0__leaf_u_reorder.g_queue[2].g_entry[3].entry_clock_leaf13`` was
routed again. The tree's cells, placement and connections are unchanged,
but that leaf's wire is not revision A's. Since 0434d4f the stage leaves clock nets of
neighbouring cells alone.

Sign-off's drc finds the routing
--------------------------------

In the release run (run record "Release run of the seventh pass"),
sign-off's drc on this database fails with two M3 corner-to-corner
spacings, both between a net that the stage routed and a held wire::

  FAIL  drc          3 of 4 items passed, 1744 s
          fail rule/M3.S.6: 2 of 'Min. corner-to-corner spacing between two M3 : 20nm' at (209.62, 97.23) in lonavala_vtx, (237.01, 100.30) in lonavala_vtx; stock blocks have none

Reading the two DEF files (revision A's and revision B's ``6_final.def``)
around those points:

- at (209.62, 97.23), a 2-nm patch (``RECT ( -9 -16 9 -14 )``) that the
  router put at a jog of ``u_reorder.head_needs_csum`` (x 209.592 to
  209.610 um) lies one track west of, and 8 nm above, the end of a held
  M3 wire of ``_000692_`` (x 209.628 to 209.646 um);
- at (237.01, 100.30), a patch of the same kind on ``net35945``, one of
  the nets of the cell beside the new gate, lies one track east of, and
  9 nm above, the end of the held clock leaf
  ``clknet_1_1__leaf_u_reorder.g_queue[2].g_entry[2].entry_clock_leaf14``
  at its via.

The tech LEF gives M3 a corner spacing of 20 nm, and in revision A's own
routing, where every net is a regular net, sign-off's drc finds none. Here
the held wires stand in the detailed router as special-wire copies, and the
router reported 0 violations, so it did not see these two corners against
those copies (why was not read in its source), where sign-off's routing
check finds all five. The stage of 0434d4f
therefore routes the whole database with the changed nets open, as the
timing ECO does (below).

Routing as the timing ECO does
------------------------------

The stage was changed twice and run again on the same database (commit
0434d4f holds both changes; each run was a clean clone of 925e12f with
the changed stage copied in, ``FLOW_THREADS=12 make revb-eco``):

1. The stage now routes as revision A's timing ECO does: ``global_route
   -start_incremental`` before the change, the wires taken off the touched
   nets, ``global_route -end_incremental -resistance_aware`` and a detailed
   route of the whole database, so that every other net is regular routing
   in the router's view; a ``DRT-1231`` stop names its pin in
   ``revb_access.txt`` and ``scripts/flow.py`` starts the stage again with
   that cell's nets open. A neighbour's clock net keeps its wire. The router
   ended with 0 violations (548 after iteration 0) without a ``DRT-1231``
   stop, in 26.2 minutes for the stage; but with the AND2 beside the
   release, its input from the AOI22x1 ran 26 um, and the stage's
   extraction read -0.78 ps at SS into ROB1's address: the AOI22x1 drove
   9.7 fF with 158.6 ps of slew (80.5 ps of delay).
2. The AND2 now stands beside the driver of ``head_needs_csum``'s branch, so
   that the AND2 drives the long wire and the AOI22x1 a short one;
   ``head_at_start``, which takes the long wire to the AND2, arrives early.

The second run's lines::

  revb: u_reorder.cut_through_release at 208.926 96.93 um, 10.8 um from u_reorder.u_rob2.u_macro
  revb: 30 cells swapped to SLVT, worst slack through u_reorder.cut_through_release/Y 55.959461 ps
  revb: 3 cells beside the changed ones, 13 nets to route again: _000709_ _000857_ _029436_ _046739_ _046742_ _046743_ _046744_ _046745_ _068940_ net36190 u_reorder.cut_through_start u_reorder.head_at_start u_reorder.head_needs_csum
  revb: 1 cells added (u_reorder.cut_through_release), 0 removed (), 30 resized, 0 moved ()

The detailed route ended with 0 violations after 4 iterations (547 after
iteration 0) in 10.2 minutes and 29.4 GB at its peak, without a
``DRT-1231`` stop; the stage took 26.7 minutes. On its extraction:

==========================  ============  ============  ============
figure                      2f88685       first change  0434d4f
==========================  ============  ============  ============
worst setup, SS             +11.73 ps     -0.78 ps      +14.22 ps
worst into ROB1 address     +11.7 ps      -0.8 ps       +31.8 ps
worst hold                  +11.81 ps     +11.81 ps     +11.82 ps
router violations           0             0             0
==========================  ============  ============  ============

Revision B's worst setup path is revision A's again (+14.22 ps).

Sign-off
--------

Sign-off's results on the database of 2f88685's stage are in the run
record "Release run of the seventh pass". On the database of 0434d4f's
stage, a clean clone of 0434d4f (with ``signoff/pending`` empty) ran
``make signoff``'s revision B steps by hand, because revision A's
``signoff run`` had passed on the same revision A database in the release
run: ``make revb-rtl``, ``scripts/flow.py revb_synth revb`` (both up to
date), the project's checks on revision B's final database beside
``signoff run signoff/lonavala_vtx_revb.toml --record -j 12`` (76
minutes), then the clock report with that run's parasitics::

  SIGNOFF PASS lonavala_vtx_revb: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

- goals: ``cells_added`` 1 (at most 150), ``cells_moved`` 0 (at most 300),
  ``bench_cut_through_cycles`` 10 (at most 10), and revision A's goals;
- frozen: ports, pins, pin order, outline and clock tree, 0 changes each;
- equiv against the synthesis of the patched RTL: every output, register
  and macro input proved equal;
- slack: setup +14.2 ps at SS (+177.9 at TT, +245.9 at FF), hold +14.1,
  +16.2 and +10.0 ps at SS, TT and FF;
- clocks: port registers within 35.3, 26.0 and 20.8 ps of the mean, clock
  slew 29.1 ps at TT; electrical: 0 pins over, worst slew 289.1 ps at SS;
- drc (258 rules), lvs (0 shorts, 0 opens) and routing (0 violations)
  pass; power 122.8 mW at TT, IR drop 1.13% and 1.07%;
- the project's checks pass: floorplan (52.5% placed, 55.1% routed, not
  judged), SLVT 4.6% of 1,026,374 cells, scan shift of all 22,176 scan
  flops, four-state reset; the clock report passes with the same figures
  as revision A's (worst port register -35.3, -26.0 and -20.8 ps at SS, TT
  and FF; clock slew 29.1 ps at TT).

The steps ended at 01:56 after starting at 00:35, 81 minutes in all.

``runs/signoff.csv`` was renewed by that run's ``--record`` for revision B.
