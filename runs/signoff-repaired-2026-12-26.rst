Sign-off of the repaired RTL
============================

Revision A of the repaired RTL was built from an empty build folder in the
run "Rebuild with the repaired RTL" (clean clone of 4894af5). Every commit
after 4894af5 changes only the bench, the documents, ``signoff/pending`` and,
from a5ae274 on, revision B's stage, so the stages of revision A stay up to
date by their content digests and were not run again. This record gives the
two runs of ``make signoff`` on that build folder and the change to revision
B's stage between them.

First run: revision B misses setup
----------------------------------

``JOBS=8 FLOW_THREADS=12 ECO_ROUNDS=3 make signoff`` on a clean clone of
eaf3419 started at 20:06. Every stage from synthesis to the final one was up
to date, and their outputs had the MD5 sums of the rebuild (``1_synth.v``
9f7ec556..., ``3_place.odb`` ac3af669..., ``4_cts.odb`` 89588b5d...,
``5_route.odb`` 2c72e6f4..., ``5_eco.odb`` 0a171df8..., ``6_final.odb``
a15dfbb1..., ``6_final.gds`` 52f49301...). The revision B stage ran alone in
29.2 minutes, and both sign-offs then ran side by side. Revision A passed::

  SIGNOFF PASS lonavala_vtx: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Revision B failed its timing::

  FAIL  slack        41 of 42 items passed, 3324 s
          fail setup/func/SS: -0.003828 ns (at least 0), u_reorder.head_packet[0]$_SDFFE_PN0P_/QN to u_reorder.u_rob0.u_macro/addr_in[6]; 5 of 46735 endpoints miss, by 0.006643 ns in all

The stage's own extraction had read the same -3.83 ps. Revision B's
sign-off was stopped at 22:10, after its slack result, so that revision A's
could finish sooner; its routing and IR checks did not run. ``make
signoff`` ended with ``make signoff: failed: signoff-revb`` after 2 h 15
min. The project's checks and the clock report passed on both databases.

The cause is the new gate's place in this netlist. The head release takes
``head_at_start`` through an INVx1, and the stage put the AND2 beside the
driver of ``head_needs_csum``, an AOI22x1 65 um away, so the AND2 drove the
long wire (13.0 fF) into the inverter. Before routing the stage read +58.1
ps through the new gate, because the new net had no parasitics then, and
routing took 62 ps of that:

==========================================  ============  =========  =========
cell on the worst path at SS                drives        slew (ps)  delay (ps)
==========================================  ============  =========  =========
``_179326_``, AOI22x1 (SLVT)                11.0 fF       134.1      54.3
``u_reorder.cut_through_release``, AND2x2   13.6 fF       81.9       55.9
``_125297_``, INVx1                         0.8 fF        27.1       37.9
==========================================  ============  =========  =========

The change
----------

Commit a5ae274 folds such an inverter and the AND2 into one NAND2x2 in the
inverter's stead, which drives the inverter's loads, and reads the new net
during the threshold swaps with a wire load of its half-perimeter at the
flow's signal capacitance (65.7 um, 13.67 fF), so that the swaps see the
long wire. The stage's lines::

  revb: _125297_ (1 loads) folded into u_reorder.cut_through_release
  revb: u_reorder.cut_through_start spans 65.7 um, read with 13.67 fF of wire until it is routed
  revb: 20 cells swapped to SLVT, worst slack through u_reorder.cut_through_release/Y 56.050274 ps
  revb: 1 cells added (u_reorder.cut_through_release), 1 removed (_125297_), 20 resized, 0 moved ()

That wire load stays on the net in the stage's session and takes precedence
over its extracted parasitics, so the stage's closing report read the net
at 0.6 fF and +43.45 ps. Commit b258c30 moves that report into a session of
its own (``eco/revision_b_report.tcl``), which on the same database and
extraction reads the net at 13.7 fF and the worst setup at +30.85 ps, hold
+10.07 ps. The commands that write the database are the same in both
commits. The stage of b258c30, run on a clean clone of 5b16873 with
``REVB_BUILD`` set to another folder (revision B's synthesis 3.5 minutes,
the stage 41.5 minutes beside nothing else), wrote ``6_final.odb``,
``.def`` and ``.v`` the same to the byte as the signed-off ones, and a GDS
whose records are the same but for the dates in its library and structure
headers. Its report reads +30.85 ps and +10.07 ps.

Second run
----------

``JOBS=8 FLOW_THREADS=12 ECO_ROUNDS=3 make signoff`` on a clean clone of
a5ae274 with the same build folder started at 22:22. Revision A's stages
were up to date, and the revision B stage ran alone in 30.1 minutes before
the two sign-offs. The views and model comparisons below ran beside the
sign-offs, and the run took 2 h 40 min, its largest process 28.6 GiB. It
printed::

  SIGNOFF PASS lonavala_vtx: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS lonavala_vtx_revb: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  make signoff: every step passed

The project's checks (floorplan, SLVT share, scan shift, four-state reset)
and the clock report passed on both databases, and ``--record`` wrote
``runs/signoff.csv``. Revision A's figures equal those of the first run.
Revision B's database is ``6_final.odb`` 993f8b66..., ``6_final.gds``
74b29542.... Sign-off's figures:

==========================  ============================  ============================
figure                      revision A                    revision B
==========================  ============================  ============================
setup at SS, TT, FF         +37.8, +168.0, +227.7 ps      +30.9, +168.0, +227.6 ps
worst setup path at SS      core reset synchronizer to    ``head_packet[0]`` through
                            ``tx_tvalid``                 the new gate into ROB0's
                                                          address (estimate)
hold at SS, TT, FF          +12.9, +14.2, +10.0 ps        +12.9, +14.1, +10.1 ps
port registers, SS          within 36.0 ps of the mean    within 36.0 ps
clock slew at TT            28.9 ps                       28.9 ps
signal slew at SS           312.7 ps (0 pins over 320)    312.7 ps
power at TT                 121.7 mW                      121.7 mW
static IR drop              1.12% VDD, 1.07% VSS          the same
SLVT, routed                7.5% of 121,969 logic cells   7.5% of 121,969
cells                       108,961 synthesized           1 added, 1 removed, 0 moved
==========================  ============================  ============================

.. image:: final-repaired-4894af5.png
   :alt: Revision A of the repaired RTL after the final stage

The picture is revision A's ``6_final.png`` from the rebuild, whose database
both runs signed off; revision B differs from it by the ECO's gate and 20
threshold swaps.

Notes
-----

Sign-off's worst setup of revision A is +37.83 ps, on the output path from
the core reset synchronizer to ``tx_tvalid``, where the ECO's own report
read +43.28 ps as its worst (see Hand-off views). Paths into the SRAM macros, revision B's worst among them, rest on the
typical-only fakeram views, so those figures are estimates. Revision A's
register clock pins spread over 120.1 ps at SS, against 67.4 ps in release
1.0, most of it in gated leaves up to 83.2 ps late (design review, N8).

Hand-off views
--------------

The views of both signed-off databases were written while the second run's
sign-offs went on, by ``scripts/write_views.sh`` as ``make views`` runs it,
from the clean clone of a5ae274, one thread a session::

  FLOW_THREADS=1 VIEW_THREADS=1 scripts/write_views.sh build/flow 5_eco.spef VIEWS/revision_a
  FLOW_THREADS=1 VIEW_THREADS=1 scripts/write_views.sh build/revb-eco 6_final.spef VIEWS/revision_b

Each ended with ``views: every view of ... is in ...``, in about 5 minutes.
Nothing they write is committed, and ``make views`` itself was not run.
The sessions' timing:

.. code-block:: text

  revision A
  views: lonavala_vtx at SS in mode func, worst setup 37.82962846993485 ps, worst hold 12.866929795306966 ps
  views: lonavala_vtx at SS in mode shift, worst setup 593.085805061316 ps, worst hold 15.452944541323932 ps
  views: lonavala_vtx at SS in mode func, worst setup 39.528547260156046 ps, worst hold -7.281592025129204 ps
  views: lonavala_vtx at TT in mode func, worst setup 168.79325782371131 ps, worst hold -3.6643188629928405 ps
  views: lonavala_vtx at FF in mode func, worst setup 235.54303046651484 ps, worst hold -4.202471720754622 ps
  revision B
  views: lonavala_vtx at SS in mode func, worst setup 30.85154366537531 ps, worst hold 12.854273252775666 ps
  views: lonavala_vtx at SS in mode shift, worst setup 593.085805061316 ps, worst hold 15.287937643629684 ps
  views: lonavala_vtx at SS in mode func, worst setup 30.850877531557874 ps, worst hold -7.628259165953623 ps
  views: lonavala_vtx at TT in mode func, worst setup 166.8138411851978 ps, worst hold -1.5550338856548342 ps
  views: lonavala_vtx at FF in mode func, worst setup 235.3341975147484 ps, worst hold -4.265698922259668 ps

The first two lines of each revision are the constraints sessions, which
read the SDC as sign-off does, on the flow's extraction. Revision A's reads
+37.83 ps, sign-off's figure, on the same extraction that the ECO read
+43.28 ps on, so the difference lies in the ECO session's own setup (it
leaves the scan pins free, for one); which part of it was not looked into. The other three are the model sessions, which read the SDC
without its ``set_driving_cell`` lines. Their worst hold endpoints are
``u_completion.port_data[148]`` at SS and ``port_data[120]`` at TT and FF,
both completion data inputs.

``scripts/compare_models.tcl`` then ran four times without the drivers
(each revision at SS and FF, 2 threads, about 4 minutes each), as::

  COMPARE_DATABASE=build/flow/6_final.odb COMPARE_SPEF=build/flow/5_eco.spef \
  COMPARE_VIEWS=VIEWS/revision_a COMPARE_CORNER=SS COMPARE_DRIVERS=0 \
  COMPARE_OUT=COMPARE/revision_a openroad -exit -no_splash -threads 2 scripts/compare_models.tcl

Revision A's port figures at SS, in ps (flat with derates and uncertainty,
nominal without them):

=========================  ====================  ======  ======  ==========  =======
port                       arc                   model   flat    difference  nominal
=========================  ====================  ======  ======  ==========  =======
``dma_rd_cpl_data[16]``    setup                 -251.6  -195.9  -55.7       -251.6
``dma_rd_cpl_data[16]``    hold                  297.4   328.8   -31.4       297.4
``dma_rd_cpl_ready``       clock to output max   944.8   983.6   -38.9       936.8
``dma_rd_cpl_ready``       clock to output min   918.6   582.7   +335.8      613.4
``tx_tdata[144]``          clock to output max   621.5   624.7   -3.2        594.9
``tx_tdata[144]``          clock to output min   607.3   537.5   +69.8       565.8
``tx_tready``              setup                 7.4     77.4    -69.9       7.4
``tx_tready``              hold                  213.1   250.5   -37.4       213.1
``doorbell_avail_idx[1]``  setup                 -217.4  -158.2  -59.2       -217.4
``doorbell_avail_idx[1]``  hold                  258.3   292.3   -34.0       258.3
``ring_in_data[6]``        setup                 525.5   599.1   -73.6       525.5
``ring_in_data[6]``        hold                  1.6     25.6    -24.1       1.6
=========================  ====================  ======  ======  ==========  =======

The models' setup and hold arcs equal the nominal flat figures, so the
differences are the derates and the uncertainty that the model writer
leaves out. The input hold table of every bus is in the integration notes,
Hand-off. VIEWS and COMPARE stand for folders outside the build folder.

What was not run
----------------

The first run's revision B database had no views written, and its sign-off
stopped after its slack check. ``make views`` itself was not run; its script was. The design
review's states were read on revision A's database with the first run's
extraction (``scripts/review_figures.tcl``, 66 figures, reproducing
sign-off's +37.8 ps setup and +10.0 ps hold); revision A's sign-off inputs
did not change between the runs.
