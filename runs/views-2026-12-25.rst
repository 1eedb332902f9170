Hand-off views of both signed-off databases
===========================================

``make views`` ran on a clean clone of e784e31 with the build folder of the
release run (run record "Release 1.0 run"), after that run had ended::

  FLOW_THREADS=12 ECO_ROUNDS=2 VIEW_THREADS=2 make views

Every flow stage of both revisions was up to date by its content digest,
so the target ran ``scripts/write_views.sh`` for revision A and then
revision B, each in five sessions of 2 threads (one timing model a corner,
one constraints session a mode), about 2 minutes each and 4.5 minutes in
all on an idle machine. Each ended with ``views: every view of ... is
in ...``: GDS, LEF abstract, netlist, Liberty models at SS, TT and FF,
SPEF (one extraction, linked for the three corners), the SDC of each mode,
and a timing report of each session. Nothing it writes is committed.
Before e784e31 the same two commands ran by hand on the same databases
(clean clone of 0434d4f, about 8 minutes each beside other runs) and gave
the same timing lines.

``scripts/write_views.sh`` was seen to fail on a build folder that does
not exist (``views: a session failed``, exit status 1). Commit d504575
folds the check of the sessions' timing reports into the list of views;
``make views`` on a clean clone of it ended the same way for both
revisions in 3.5 minutes (exit status 0), and the list's check, run alone
on a copy of revision A's views without the TT model's report, printed
``views: ... lonavala_vtx.TT.func.model.timing.rpt is missing`` and exit
status 1.

Each session prints the timing it read before writing::

  revision A
  views: lonavala_vtx at SS in mode func, worst setup 14.219181444703738 ps, worst hold 14.505341430444311 ps
  views: lonavala_vtx at SS in mode shift, worst setup 506.97002354453446 ps, worst hold 14.145962235937139 ps
  views: lonavala_vtx at SS in mode func, worst setup 14.219070422400831 ps, worst hold -14.62868720897303 ps
  views: lonavala_vtx at TT in mode func, worst setup 181.36958674116147 ps, worst hold -7.979478221197193 ps
  views: lonavala_vtx at FF in mode func, worst setup 251.28954573229834 ps, worst hold -5.240724541957106 ps
  revision B
  views: lonavala_vtx at SS in mode func, worst setup 14.219181444703738 ps, worst hold 14.118151149059152 ps
  views: lonavala_vtx at SS in mode shift, worst setup 506.97002354453446 ps, worst hold 14.394985261355608 ps
  views: lonavala_vtx at SS in mode func, worst setup 14.219181444703738 ps, worst hold -16.774026679179805 ps
  views: lonavala_vtx at TT in mode func, worst setup 181.1782953132542 ps, worst hold -8.143791229498278 ps
  views: lonavala_vtx at FF in mode func, worst setup 251.11790525200544 ps, worst hold -5.388911560761075 ps

The constraints sessions (first two lines of each) read the ``func`` and
``shift`` SDC as sign-off does and give sign-off's setup (+14.2 ps at SS)
and hold (+14.5 ps for revision A, +14.1 ps for revision B).

The model sessions' input hold
------------------------------

The three model sessions read the ``func`` SDC without its
``set_driving_cell`` lines (integration notes, Hand-off). Their timing
reports name the worst hold endpoint at every corner and for both
revisions: ``dma_rd_cpl_data[16]`` into ``u_completion.port_data[16]``
(revision A -14.63, -7.98 and -5.24 ps at SS, TT and FF). The path at SS in
revision A's model session, and the same path in a session by hand that
kept the drivers (the constraints session's reading, at SS)::

  step                                 model session   with the drivers
  launch clock latency (input delay)   399.6 ps        442.5 ps
  the port's driving cell              0.0             66.1
  input buffer input1195 (BUFx2)       48.8            50.2
  capture clock latency                452.5           501.3
  uncertainty and library hold         11.3            11.4
  slack                                -14.6           +46.7

Without its driving cell the clock port's own delay (about 43 to 49 ps)
comes off both clocks, and the data input loses the 66.1 ps of its
driver, so the model reads 61.3 ps less hold slack on this path than the
block does with the SDC's drivers. The model's hold arc on
``dma_rd_cpl_data`` is therefore a requirement on the tile's driver and
wire to the port, and the drivers that the constraints assume meet it on
revision A (+46.7 ps); revision B's path with the drivers was not read.
The other model-session hold endpoints were read only in their end-point
lists, not path by path.

Models against flat timing
--------------------------

``scripts/compare_models.tcl`` reads one corner's timing model of one
revision and the ``func`` SDC beside it, and times the same ports flat on the
routed database with its SPEF, in one OpenROAD session of 2 threads. It ran
on the views and routed databases of release 1.0 (make views on a clean clone of d504575) eight times, one session
after another: each revision at SS and FF, once with the SDC as the views
carry it and once without its ``set_driving_cell`` lines, as the models were
written. Revision A at SS without the drivers was run as::

  COMPARE_DATABASE=build/flow/6_final.odb COMPARE_SPEF=build/flow/5_eco.spef \
  COMPARE_VIEWS=build/views/revision_a COMPARE_CORNER=SS COMPARE_DRIVERS=0 \
  COMPARE_OUT=build/compare/revision_a \
  openroad -exit -no_splash -threads 2 scripts/compare_models.tcl

Revision B takes ``build/revb-eco/6_final.odb``, ``build/revb-eco/6_final.spef``
and ``build/views/revision_b``, and ``COMPARE_DRIVERS=1`` (the default) keeps
the drivers. Each session took 211 to 266 s on a shared machine and at most
2.7 GB, of which the hold of all 317 clocked inputs took 120 to 150 s. The
script writes ``models.CORNER.txt``, or ``models.CORNER.nodrive.txt``, into
``COMPARE_OUT``.

The models' setup and hold arcs are scalar, so no input slew is looked up,
and the figure is the larger of the rising and falling data. The
clock-to-output arcs are tables in the total output load, read at the SDC's
load (5 fF on ``dma_rd_cpl_ready``, 10 fF on ``tx_tdata[144]``) by linear
interpolation between the index points on either side (2.88 and 5.76 fF,
5.76 and 11.52 fF). The flat figures come from full path reports. Setup is
the data delay from the input delay to the register less the time from the
capture edge to the required time, hold is the converse, and clock-to-output
is the output's arrival after the launch edge. With the SDC's drivers these
count from the SDC's own clock edge and input delay, so the drivers' delays
are inside them. Without the drivers they count from the pins, as the
models' arcs do. Difference is the model less the flat figure, in ps, for
revision A:

=========================  =====================  ======  =======  =======  ==========  ==========  ==========
port                       arc                    corner  model    flat     difference  no drivers  difference
=========================  =====================  ======  =======  =======  ==========  ==========  ==========
``dma_rd_cpl_data[16]``    setup                  SS      -344.4   -236.8   -107.6      -287.8      -56.5
``dma_rd_cpl_data[16]``    setup                  FF      -205.7   -141.6   -64.0       -158.2      -47.5
``dma_rd_cpl_data[16]``    hold                   SS      382.0    395.7    -13.7       414.2       -32.2
``dma_rd_cpl_data[16]``    hold                   FF      226.3    238.5    -12.2       249.1       -22.9
``dma_rd_cpl_ready``       clock to output max    SS      905.6    994.2    -88.6       941.2       -35.6
``dma_rd_cpl_ready``       clock to output max    FF      517.4    555.1    -37.7       538.2       -20.8
``dma_rd_cpl_ready``       clock to output min    SS      893.5    643.2    +250.3      596.2       +297.3
``dma_rd_cpl_ready``       clock to output min    FF      511.5    362.3    +149.2      347.2       +164.3
``tx_tdata[144]``          clock to output max    SS      814.9    879.0    -64.1       830.1       -15.2
``tx_tdata[144]``          clock to output max    FF      487.4    514.3    -26.9       498.1       -10.7
``tx_tdata[144]``          clock to output min    SS      809.8    765.3    +44.5       722.1       +87.7
``tx_tdata[144]``          clock to output min    FF      476.9    444.6    +32.4       430.2       +46.7
``tx_tready``              setup                  SS      -25.0    6.6      -31.6       47.5        -72.5
``tx_tready``              setup                  FF      -29.2    16.3     -45.4       27.7        -56.9
``tx_tready``              hold                   SS      301.6    383.4    -81.8       339.4       -37.8
``tx_tready``              hold                   FF      188.8    228.2    -39.3       214.3       -25.5
``doorbell_avail_idx[1]``  setup                  SS      -269.7   -234.3   -35.4       -208.9      -60.7
``doorbell_avail_idx[1]``  setup                  FF      -187.0   -144.3   -42.8       -137.5      -49.6
``doorbell_avail_idx[1]``  hold                   SS      312.9    386.3    -73.3       349.2       -36.2
``doorbell_avail_idx[1]``  hold                   FF      211.1    246.0    -34.9       236.0       -24.9
``ring_in_data[6]``        setup                  SS      481.8    534.0    -52.3       554.4       -72.6
``ring_in_data[6]``        setup                  FF      218.2    266.9    -48.7       273.3       -55.1
``ring_in_data[6]``        hold                   SS      75.6     127.2    -51.6       98.2        -22.6
``ring_in_data[6]``        hold                   FF      65.1     92.0     -26.9       82.8        -17.6
=========================  =====================  ======  =======  =======  ==========  ==========  ==========

Revision B gives the same figures to 0.1 ps on every row (its SS model reads
905.5 ps on ``dma_rd_cpl_ready``). None of these paths passes through an
SRAM macro.

With the drivers removed and, in the same session, the derates and the clock
uncertainty unset, the flat setup and hold figures equal the models' to
0.05 ps on every input row, at both corners and for both revisions. The
models' input arcs are therefore the block's timing without OCV and without
clock uncertainty: the model writer sets the derates aside and counts only
the library's setup and hold. The difference without drivers is the
uncertainty (33 ps setup, 8 ps hold) and the derate on the clock tree and
data path, for example 24.2 ps of derate on the hold of
``dma_rd_cpl_data[16]`` at SS. With the drivers, the BUFx4 on ``core_clk``
(33.9 to 51.2 ps to the two first tree buffers at SS) moves hold up and setup
down, and each input's BUFx2 moves them back by its own delay, which is
66.1 ps on ``dma_rd_cpl_data[16]`` because its port net carries 23.6 fF of
wire to its input buffer.

The models carry one clock-to-output arc per edge, taken from the latest
path, so the min rows compare that late arc with the earliest path. The
latest path to ``dma_rd_cpl_ready`` starts at the core reset synchronizer
(``u_core_reset_sync.second_stage``) and the earliest at the port register,
so the model gives the output 297.3 ps later at SS than the block can change
it. Against the nominal flat figure without drivers, the late arc still
reads 9.2 ps (``dma_rd_cpl_ready``) and 24.3 ps (``tx_tdata[144]``) high at
SS, and 4.8 and 13.0 ps at FF. The writer builds this table on the total
load of the output driver (its index is ``total_output_net_capacitance``),
and the remainder was not traced further.

The model session's -14.6 ps on ``dma_rd_cpl_data[16]`` is the flat hold
requirement without drivers (414.2 ps at SS) against the SDC's minimum input
delay of 0 ps after a register about 400 ps down the tree. Read with the
views' SDC, whose reference register is clocked at 399.2 ps, it is -15.0 ps,
where the model session read its reference at 399.6 ps.

The script was seen to fail before reading the database on two bad inputs,
each with exit status 1: a port list that names ``tx_tdata[256]`` (``the
model has no pin tx_tdata[256]``), and a copy of revision A's SS model
without the hold arc of ``dma_rd_cpl_data[16]`` (``the model has no
hold_rising rise_constraint arc on dma_rd_cpl_data[16]``). It also stops when
a path report lacks a path or a point that it needs, which was not tried. TT
was not compared, and the models were not timed inside a tile netlist.

The views' session logs report 12 threads, not the 2 that ``VIEW_THREADS``
asked for, because ``flow/settings.tcl`` sets the thread count from
``FLOW_THREADS`` after OpenROAD has read ``-threads``. The comparison script
sets ``FLOW_THREADS`` to 2 before it reads the settings.
