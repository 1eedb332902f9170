Rebuild with the core reset, fetch and release mends
====================================================

Simulation of both revisions at d3af74f found three faults left in the
repaired RTL of 4894af5: the core reset mend did not cover a reset of 10 to
14 cycles that falls between the core's drop of its status request and the
node's sight of it, the descriptor fetch's split reads at 16 mod 32 slowed
64-byte packets past one in 4 cycles, and the first stream beat of a chain
of short buffers left 7 + k cycles after the last completion beat. Each is
mended at its cause, and each has a case in the top-level bench that fails
on the RTL of d3af74f and passes on that of 08a7676. Revision A was then
built again from an empty build folder, revision B's ECO was made anew on
the new database, and both revisions went through sign-off with the same
limits.

RTL changes
-----------

==========================  ==============================  ==============================
unit                        fault                           mend
==========================  ==============================  ==============================
``lonavala_vtx``,           after a core reset of 10 to 14  a third reset synchronizer
``vtx_ring_node``,          cycles STATUS kept the word     carries the core reset to the
``vtx_register_access``     from before it; the node        ring node, which drops its
                            learnt of the reset through     acknowledge and request while
                            ``core_active`` on the 10 ns    it is low and reports
                            clock, after the core had left  ``core_reset_seen``; the core
                            it                              starts a transfer only once
                                                            that has fallen and
                                                            ``core_active`` is up
``vtx_descriptor_fetch``    a block at 16 mod 32 takes two  16 read entries (15 ahead of
                            reads, and 8 read entries held  the walk), reads and lengths
                            too few blocks for the round    unchanged
                            trip
``vtx_reorder``,            the head release read a         every beat leaves as its slot
``vtx_assembler``           packet's beats only once every  is done, in chain order; the
                            read had landed, one a cycle    assembler holds the first
                                                            stream beat until a permit
                                                            register reports the packet's
                                                            reads landed
==========================  ==============================  ==============================

Revision B's change moves with the release: its term is now
``reads_landed[start_packet] | ~needs_csum[start_packet]`` in front of the
permit register, and the permit register has no reset.

The bench, before and after, from ``signoff run --only design,bench`` in
both revisions:

=========================================  ================  ===============
case (run)                                 d3af74f           08a7676
=========================================  ================  ===============
45 core resets of 10 to 14 cycles after    13 of 45 reads    0 of 45
a status word, STATUS 150 to 200 ns after  INIT_DONE = 1,
the release (``reset_core``)               BENCH FAIL
64-byte frames, four queues, tables at     4.20 cycles a     3.93
16 mod 32 (``small``)                      packet
one queue of 2048, one-descriptor chains,  4.22              3.97
doorbells of 16, table at 16 mod 32
(``small``)
the same, table 32-byte aligned            3.84              3.84
first stream beat after the last           16, 17, 17, 20    7, 7, 7, 8, 9
completion beat: header alone with         and 39 cycles,
8 x 4 + 8 bytes, header at lane 24 and     BENCH FAIL
31, 1200-byte buffer, twelve 1-byte
buffers, 16 descriptors (``latency``)
cut-through packet from its reference      16 to 39          8 to 9 (7 to 9
beat, revision B (``cut_through``)                           with checksum)
=========================================  ================  ===============

A header read that lands after all the others still leaves every
completion beat of the first stream beat to the release (20 cycles for
twelve 1-byte buffers), which the specification states under Release
latency and ``signoff/pending`` keeps as ``release_latency``.

The run
-------

``JOBS=8 FLOW_THREADS=12 ECO_ROUNDS=3 make signoff`` started at 06:06 on a
clean clone of 08a7676 with an empty build folder. The clone was brought
to c15a097 at 09:38, whose commits after 08a7676 change only the bench, the
reference model's register map, the Murphi model, ``scripts/run_models.sh``
and the specification, none of them an input of a flow stage. The timing
ECO then stopped on DRT-1231 in each of the three attempts that
``scripts/flow.py`` allowed a round (``u_fetch.land_index[3][0]/SE``, then
``u_fetch.land_write_select[5]/SE``, then ``u_fetch.finish_count[0]/SI``,
all flops beside cells that the repair had changed), and ``make signoff``
ended with ``flow: eco failed after 56.2 min``.

Commit 1b84596 lets a round go on while each stop names one more pin, up
to eight attempts, and keeps the pins that a failed run of the same inputs
named, under the stage's digest. Every attempt starts again from the
round's input database with the noted pins' nets taken up, so a run that
keeps the pins reaches the same attempt that a run from an empty build
reaches after three more stops. The stamp of the access file was written
once by hand for this build, with the digest that ``scripts/flow.py``
computes for the stage, since the flow that wrote the three pins predates
the stamp. ``make signoff`` then ran again on the clone, brought to
1b84596, at 09:52; the stages before the ECO were up to date.

=========  =======  ==========================================================
stage      minutes  result
=========  =======  ==========================================================
synth      2.4      109,110 cells (108,972 at 4894af5), ``1_synth.v``
                    72dd91ac...
floorplan  0.4      ``2_floorplan.odb`` 80a18be0...
place      10.1     111,995 cells placed, -7.81 ps after repair and
                    detailed placement (worst path ``tx_tready`` into
                    ``u_assembler.tx_tkeep[25]`` with ideal clocks),
                    ``3_place.odb`` 6342369a...
cts        31.5     -9.86 ps, TNS -72.14 ps, hold -3.29 ps, 4,124 hold
                    buffers (1,549 on shift-only paths); ROB0 and ROB1 -4.5
                    and -16.4 ps from the register mean at SS, with META1,
                    TAGRF and the four ROBs outside their window;
                    ``4_cts.odb`` 0a308e51...
route      111.6    global route -33.60 ps before repair and no overflow,
                    0.00 ps and hold -3.27 ps after it (4,620 hold buffers);
                    detailed route 0 violations after 5 iterations; +10.49
                    ps and hold -36.53 ps on the route's extraction;
                    ``5_route.odb`` c9b6c0e2...
eco        64.0     round 1 (with the three noted pins): 3 buffers for slew,
                    934 cells new, resized or moved, 5,380 hold buffers in
                    all, setup +9.06 ps, hold +7.48 ps, 17 pins over the
                    slew limit; round 2: 77 cells, setup +46.49 ps, hold
                    +10.98 ps, 0 pins over the slew limit, target met; no
                    stop on DRT-1231; ``5_eco.odb`` fb37d010...
final      4.7      ``6_final.odb`` fa59df05..., ``6_final.gds`` 68b06aee...
=========  =======  ==========================================================

The first run's three failed attempts took 56.2 minutes before the stage
gave up.

.. image:: final-rebuild-08a7676.png
   :alt: Revision A of the RTL of 08a7676 after the final stage

The picture is the final stage's ``6_final.png``, reduced to 64 colours with
ImageMagick's ``convert``.

Revision B
----------

Revision B's stage (``eco/revision_b.tcl`` with ``eco/revision_b_select.tcl``)
adds the 64-to-1 selection of the ``NEEDS_CSUM`` flags by ``start_packet``
and the OR2 in front of ``u_reorder.start_permit``. Its first run, in
``make signoff``, took 32.7 minutes after the synthesis of the patched RTL
(2.7 minutes), and gave each new net its gate's name, which sign-off could
not read (below). The run that stands is that of ac0b2b1, whose nets end in
``_out``::

  revb: start_permit is u_reorder.start_permit$_DFF_P_, its term net27029
  revb: 88 gates added for the permit term, u_reorder.cut_through_pick2_0_out selects ~needs_csum
  revb: 88 gates legalized, at most 1.2 um from their intended places
  revb: 88 new nets, up to 40.9 um, read with 159.8 fF of wire in all until they are routed
  revb: 0 cells swapped to SLVT, worst slack through u_reorder.cut_through_permit/Y 251.997757 ps
  revb: 88 cells added, 0 removed, 0 resized, 0 moved

The detailed route of the 444 nets that it took up ended with 0 violations
and no stop on DRT-1231. The stage wrote ``6_final.odb``, ``.def``, ``.v``,
the GDS and its extraction, and the kernel's out-of-memory killer then
stopped it (29.7 GB) as it started its closing report beside revision A's
sign-off, so the stage has no stamp. That report
(``eco/revision_b_report.tcl``) was run by hand on the written database
and extraction. Revision B's worst setup and hold are those of revision A
(+46.49 ps and +10.98 ps), and the worst path through the new gates, from
``u_assembler.start_packet[0]`` into the permit register, has +241.3 ps at
SS, the shortest, from ``u_assembler.start_packet[5]``, +85.7 ps of hold at
FF.

Sign-off
--------

The two sign-offs of ``make signoff`` started side by side at 11:32.
Revision B's stopped at once in four checks that read the final netlist, as
in its frozen check::

  ERROR frozen       0 of 1 items passed, 332 s
          error run: yosys exited with 1: .../lonavala_vtx_revb/layout/final.v:510943: ERROR: Cannot add cell `\u_reorder.cut_through_decode0_0' because a signal with the same name

The stage had given each new gate's output net the gate's own name.
Commit ac0b2b1 names the nets with ``_out``. Revision B's sign-off was
stopped, and its stage ran again on a clean clone of ac0b2b1 into
``revb-eco-fix`` beside the build (``REVB_RTL=build/revb/rtl
REVB_BUILD=... FLOW_THREADS=12 ECO_ROUNDS=3 python3 scripts/flow.py
revb_synth revb``), beside revision A's sign-off.

Revision A's sign-off passed its first twelve checks (bench 15 of 15,
mutants, coverage, gatesim 22 of 22, crossings 6 of 6, equiv 6 of 6) and
failed ``rtl``::

  FAIL  rtl          3 of 6 items passed, 1624 s
          fail registers: 1623 of 22517 registers' next states differ from the RTL: ...
          note: 136 registers of the RTL have no partner: dma_wr_be[28], ...
          note: 11 registers of the final netlist have no partner: u_assembler.fill[0], ...
          note: every difference comes through those registers: ...

The registers without a partner were those already listed as retimed, and
three more: ``u_reorder.counted_packet``, new in the release mend, which
repeats ``rob_write_packet`` one and two edges late as
``u_completion.sum_packet`` and ``partial_packet`` do, so that synthesis
merges it into them, and ``u_assembler.input_read`` and ``u_assembler.fill``,
which keep their names in the netlist but found no partner, as
``input_count`` and ``input_write`` already did. Commit 0270453 lists the
three in both configurations with their reasons. Revision A's sign-off was
stopped, ``make signoff`` with it, and ``signoff run
signoff/lonavala_vtx.toml --record -j 8`` started again at 12:05 on a clean
clone of 0270453, with the project's checks beside it. Once the new
revision B stage had written its database, its folder took the place of
``revb-eco`` and ``signoff run signoff/lonavala_vtx_revb.toml --record -j 8``
started at 12:14 on the same clone.

By 13:28 revision A had passed lock, size, design, structure, equiv (6 of
6), bench (15 of 15), coverage, lvs (7 of 7), gatesim (22 of 22),
placement, mutants (28 of 30), drc (3 of 3), grid, crossings (6 of 6), rtl
(7 of 7), electrical (13 of 13), parasitics, corners and slack (42 of 42),
and revision B lock, size, structure, design, equiv, bench (16 of 16),
placement, coverage, crossings, frozen (5 of 5), lvs, gatesim (24 of 24),
rtl and power. Both were still in their timing audit, with the clock,
power, IR and routing checks to come, when this record was written. The
project's checks (floorplan, SLVT share, scan shift, four-state reset)
passed on both databases.

The clock report on sign-off's extraction fails on both databases, on the
port bar that sign-off applies::

  core_clk  SS     port regs     1021    432.4    374.2    495.9    121.7    +64.1   55.55  u_assembler.tx_tkeep[3]$_SDFFE_PN0P_/CLK
  clock_report: SS FAIL, core_clk: 18 of 1021 port registers lie more than 55.55 ps (sign-off bar) from the mean, up to +64.1 ps
  clock_report: TT FAIL, core_clk: 17 of 1021 port registers lie more than 55.55 ps (sign-off bar) from the mean, up to +62.7 ps
  clock_report: FF FAIL, core_clk: 13 of 1021 port registers lie more than 55.55 ps (sign-off bar) from the mean, up to +61.7 ps

The late ones are ``u_assembler.tx_tkeep[3]``, ``tx_tkeep[13]``,
``tx_tvalid`` and ``u_completion.port_data`` bits at +56.9 to +64.1 ps, and
``u_completion.port_data[185]`` lies at -57.6 ps. The clock-tree stage had
reported its late squares and macro taps as usual (ROB0 and ROB1 only 4.5
and 16.4 ps ahead of the mean), and nothing in the flow holds the port
registers to the window before sign-off. On the layout of 4894af5 they lay
within 36.0 ps. Neither revision is signed off until the port registers
are brought in, by the clock-tree stage or by an ECO on the routed
database.

At 13:35 both sign-offs reported the same failure, and passed their
slack (42 of 42), electrical (13 of 13), sdc, constrained and exceptions
checks (revision B also drc and power)::

  FAIL  clocks       13 of 16 items passed, 5144 s
          fail port_skew/func/SS/core_clk: 0.064141 ns (at most 0.05555), u_assembler.tx_tkeep[3]$_SDFFE_PN0P_/CLK at 0.4959, mean 0.4318; 18 of 1021 port registers over

Not run or not checked
----------------------

The gate-level runs of the new bench cases were not made outside sign-off's
own ``gatesim`` check. The 64-byte rate at ``TAGS = 40`` with descriptor
tables at 16 mod 32 was not measured on the mended fetch.

A slip in the build folder
---------------------------

Revision B's stage was first started again from a second clone without
``ECO_ROUNDS`` set. The ECO stage's digest includes that variable, so
``scripts/flow.py`` took the ECO stage as out of date, deleted its stamp and
its access file, and began the ECO again over ``eco.log``. It was stopped
within a minute, before it wrote any database (``5_eco.odb``, ``5_eco.spef``
and ``6_final.*`` kept their times and MD5 sums). The stamp and the access
file were written again by hand with the digest that ``scripts/flow.py``
computes with ``ECO_ROUNDS=3``, the same value as before. The ECO stage's
log of this run is lost; its figures above come from ``5_eco_timing.rpt``,
``5_eco_route_*.log`` and the lines read from the log while it ran.
