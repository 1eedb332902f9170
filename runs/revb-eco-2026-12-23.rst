Revision B ECO on the third pass's database
===========================================

The revision B stage (``eco/revision_b.tcl``) was run once to its end on
revision A's final database from the third full pass, the clean clone of
commit e45c88d (run record "Third full pass, with the macros on the register
tree"). Its ``6_final.odb``, ``5_eco.spef`` and ``klayout.lyt`` were copied
into ``build/revb-eco/start/``, and the stage was started on 4 threads as
``FLOW_BUILD=build/revb-eco/start REVB_BUILD=build/revb-eco openroad -exit
-no_splash eco/revision_b.tcl``, because this checkout has no routed
revision A of its own for ``scripts/flow.py revb`` to start from. The
patched RTL was synthesized by ``scripts/flow.py revb_synth`` from the copy
that ``make revb-rtl`` writes.

The change
----------

Revision B widens the packet start of the head release to
``head_all_done | (head_slot_done & ~head_needs_csum)``. The stage finds the
logic from the two flops that register the head's flags with each released
beat, ``u_reorder.beat_sop`` and ``u_reorder.beat_needs_csum``. Their inputs,
traced back through buffers, are ``head_at_start`` and ``head_needs_csum``.
The only gate on ``head_at_start`` forms ``head_at_start & !head_all_done``,
and its only load is the NOR2 that forms
``head_slot_done & (!head_at_start | head_all_done)``. The stage replaces
that NOR2 by an AOI21 whose third input is ``head_needs_csum``, so a packet
without checksum offload starts once its head slot is done::

  revb: head_needs_csum is u_reorder.head_needs_csum, head_at_start is u_reorder.head_at_start
  revb: start gate _122894_ (OA21x2_ASAP7_75t_SL), release gate _122895_ (NOR2x1_ASAP7_75t_SL),
    nets slot _068606_, start _069262_, release _069263_
  revb: u_reorder.cut_through_release at 271.404 98.82 um, 12.7 um from u_reorder.u_rob3.u_macro

The placer had put the head release above ROB3, not in the centre gap that
the plan names, so the new gate stands there too, one row below the gate
that it replaces. No flop is added, so no clock leaf or scan chain changes.

The new input adds ``head_needs_csum``, which arrives at 1,112 ps at SS,
to a path that had 28 ps of slack. The stage therefore swaps gates on the
paths through the new gate to SLVT, one at a time and the slowest first,
until the path reads 30 ps of slack with the new pin's wire still
unextracted. Two swaps sufficed (``_101875_`` INVx3 and ``_175298_`` NOR2x1,
both RVT to SLVT). Threshold swaps keep every footprint, so no cell moved.
``repair_timing`` with every other cell set dont_touch was tried first: it
took the 1,763 endpoints under the margin in the whole design, passed over
100 times without a change and then crashed.

Routing
-------

Three ways of routing the seven touched nets failed before the fourth
served:

========================================  ======================================================
attempt                                   result
========================================  ======================================================
detailed route of the whole database,     23 GB resident on 4 threads in the first iteration,
as revision A's ECO stage does            then ``DRT-1231`` on ``u_fetch.land_data[5][152]/SE``,
                                          a flop far from the change; stopped after 38 minutes
other nets marked special,                ``DRT-0218`` (a guide not connected to its net):
``global_route -end_incremental``         the touched nets kept their old guides
other nets special, guides dropped,       routed with 0 violations, then a crash in
plain ``global_route``                    ``drt::io::Writer::updateDbAccessPoints``
as above, stored access points cleared    0 violations in 20 s (3.7 GB), but every special
                                          net came back without its wire
========================================  ======================================================

The stage now keeps a copy of every held wire before the router runs and
attaches it again afterwards (129,172 wires, each with the same number of
opcodes as before), clears the stored access points, and routes only the
touched nets: the new gate's four, ``head_needs_csum`` and two nets of the
cells that abut the new gate. The router's own lines::

  revb: 129273 nets held, _005358_ _054615_ _068606_ _069262_ _069263_ net36078 u_reorder.head_needs_csum routed
  [INFO DRT-0199]   Number of violations = 0.
  revb: 129172 held wires restored
  [INFO ANT-0002] Found 0 net violations.
  [INFO DPL-0001] Placed 882333 filler instances.
  revb: 1 cells added (u_reorder.cut_through_release), 1 removed (_122895_), 2 resized, 0 moved ()

The whole stage took 26.9 minutes on 4 threads with a peak of 9.7 GB, most
of it reading the database and parasitics, filling, streaming and the final
extraction.

Results
-------

Disturbance, from sign-off's frozen check against the start database:

==============  ========  =====
figure          ECO       goal
==============  ========  =====
cells_added     1         150
cells_removed   1         -
cells_resized   2         -
cells_moved     0         300
nets_rerouted   7         -
==============  ========  =====

Equivalence: ``equiv`` proves the ECO's netlist equal to the synthesis of
the patched RTL (6 of 6 items), and ``rtl`` matches it to the patched RTL (7
of 7 items, with 2 of 69,760 compare points on random cycles,
``u_assembler.insert_low_lane[0]`` and ``u_fetch.chain_count_q[4]``). Both
ran on ``revb_placed.odb``, which the stage writes before routing, in a
scratch copy of the configuration; the stage changes no connection after
that point, so the routed database has the same netlist.

Timing at SS in ``func`` mode, from the stage's ``revb_timing.rpt``, on
OpenRCX's extraction with the platform's rules before and after:

======================================  ==========  ==========
figure                                  revision A  revision B
======================================  ==========  ==========
worst setup slack, whole design         -40.64 ps   -45.90 ps
setup TNS, whole design                 -8.17 ns    -9.84 ns
worst hold slack, SS and FF             -16.72 ps   -16.73 ps
through the release gate, setup         +28.07 ps   -45.90 ps
through the release gate, hold at FF    +95.82 ps   +95.60 ps
======================================  ==========  ==========

The ECO's own path is now the design's worst. Before routing, with the new
pin unextracted, it read +7.85 ps without the swaps and +37.43 ps with them,
but the routed branch of ``head_needs_csum`` to the new gate is about 70 um
long, and its driver, an AO21x1 that used to drive a buffer beside it, now
sees 10.3 fF::

  _175379_/Y (AO21x1_ASAP7_75t_R)            10.3 fF  162.8 ps slew   94.7 ps
  u_reorder.cut_through_release/Y (AOI21x1)   3.4 fF   65.7 ps slew   31.0 ps
  u_reorder.queue_count[0][2]$_SDFF_PN0_/D                         -45.9 ps slack

The allowance of 15 to 25 ps in the swap margin was too small by about
70 ps. The fix is a buffer on the new branch at the driver (or the driver
sized up), chosen on the extraction of this routed database rather than on
an unextracted pin, which the stage does not do yet. The rest of the
design's misses are revision A's own.

Sign-off
--------

``signoff run signoff/lonavala_vtx_revb.toml -D revision_a=build/revb-eco/start
--only frozen,equiv,drc,lvs,routing,placement,slack,goals --out
build/revb-signoff-eco -j 4`` on the routed database::

  PASS  equiv        6 of 6 items passed, 216 s
  PASS  placement    4 of 4 items passed, 362 s
  PASS  frozen       5 of 5 items passed, 549 s
  FAIL  lvs          6 of 7 items passed, 1961 s
        fail shorts: 5 shorts: _009046_ to _019563_ to _036333_ to _068401_, _000193_ to _000398_
        to _000628_ to _000712_, _009341_ to _017385_ to _021794_ to _069156_, _069258_ to _069262_
        to net31542 to net44832, _017655_ to _054615_

The routed database therefore has shorts. The router reported no violation
because the held nets' wires were not in its view while it routed. Three of
the five shorts hold a touched net (``_069262_`` and ``_054615_``) or a net
beside one (``_068401_``, ``_069258_``), so the touched nets were routed
over held wires. Marking nets special is not a way to hold them in this
router, and the routed database is not usable. The next attempt should take
the route of "``signoff help closing``" (ECOs): a scratch session from the
DEF in which the held nets carry their shapes as special wires, whose
routes are spliced back.

Not checked
-----------

The sign-off run was stopped at the end of the session, after lvs, with
drc, routing and slack still running; they count as failed. bench,
coverage, mutants, gatesim, crossings, power, ir, timing in mode ``shift``
and the other timing and layout checks were not run on revision B. The
project's own checks (floorplan, threshold share, scan shift, four-state
reset) were not run on it either. Port skew and clock slew are revision A's,
since the tree is unchanged.
