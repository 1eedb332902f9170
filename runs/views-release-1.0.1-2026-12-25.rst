Hand-off views of the release 1.0.1 run
=======================================

The views of both revisions were written from the routed databases of the
release run of 5999102 (run record "Release 1.0.1 run"), while that run
went on. Those databases failed sign-off on one pin's slew, so these views
are not handed over; release 1.0's views stand (run record "Hand-off views
of both signed-off databases"). Revision A's were written once the run's
final stage had ended, and revision B's once its ECO stage had. ``scripts/write_views.sh`` ran on its own, as
``make views`` runs it, with one thread a session::

  FLOW_THREADS=1 VIEW_THREADS=1 scripts/write_views.sh build/flow 5_eco.spef build/views/revision_a
  FLOW_THREADS=1 VIEW_THREADS=1 scripts/write_views.sh build/revb-eco 6_final.spef build/views/revision_b

Each took about 2 minutes (125 and 124 s) beside the run's revision B stage
and sign-off, and ended with ``views: every view of ... is in ...`` and exit
status 0. Nothing it writes is committed. ``make views`` itself was not run
on this build. Each session printed the timing it read before writing:

.. code-block:: text

  revision A
  views: lonavala_vtx at SS in mode func, worst setup 42.860493103823636 ps, worst hold 10.003165002994566 ps
  views: lonavala_vtx at SS in mode shift, worst setup 474.86231803292765 ps, worst hold 6.28963550423858 ps
  views: lonavala_vtx at SS in mode func, worst setup 45.991766134988374 ps, worst hold -24.69943703886171 ps
  views: lonavala_vtx at TT in mode func, worst setup 186.92791833615732 ps, worst hold -11.504491849618557 ps
  views: lonavala_vtx at FF in mode func, worst setup 236.49099439987893 ps, worst hold -9.312606278918382 ps
  revision B
  views: lonavala_vtx at SS in mode func, worst setup 32.65288053002741 ps, worst hold 7.648604002961173 ps
  views: lonavala_vtx at SS in mode shift, worst setup 474.86231803292765 ps, worst hold 6.664391287698252 ps
  views: lonavala_vtx at SS in mode func, worst setup 35.79048183245781 ps, worst hold -24.069413225445096 ps
  views: lonavala_vtx at TT in mode func, worst setup 186.9291395814893 ps, worst hold -11.50310407083223 ps
  views: lonavala_vtx at FF in mode func, worst setup 236.45507868488878 ps, worst hold -9.274331339991491 ps

The first two lines of each revision are the constraints sessions, which
read the SDC as sign-off does; the other three are the model sessions,
which read it without its ``set_driving_cell`` lines (integration notes,
Hand-off). The worst hold endpoint of every model session, in both
revisions and at every corner, is ``dma_rd_cpl_data[16]`` into
``u_completion.port_data[16]``: -24.7, -11.5 and -9.3 ps at SS, TT and FF in
revision A (-24.1, -11.5 and -9.3 ps in revision B), against -14.6, -8.0 and
-5.2 ps on release 1.0's views. That path was not read again with the
drivers in place; with them, the constraints session's worst hold over all
endpoints is +10.0 ps at SS (revision B +7.6 ps).

Models against flat timing
--------------------------

``scripts/compare_models.tcl`` ran eight times on these views and routed
databases, one session after another with 2 threads: each revision at SS and
FF, once with the SDC as the views carry it and once without its
``set_driving_cell`` lines. Each session took 180 to 285 s beside the
release run's sign-off and at most 2.6 GB. The script, its method and its
figures' meaning are as in the run record "Hand-off views of both signed-off
databases", section "Models against flat timing". Difference is the model
less the flat figure, in ps, for revision A:

=========================  =====================  ======  =======  =======  ==========  ==========  ==========
port                       arc                    corner  model    flat     difference  no drivers  difference
=========================  =====================  ======  =======  =======  ==========  ==========  ==========
``dma_rd_cpl_data[16]``    setup                  SS      -338.3   -215.6   -122.7      -282.1      -56.2
``dma_rd_cpl_data[16]``    setup                  FF      -197.9   -129.4   -68.6       -150.6      -47.3
``dma_rd_cpl_data[16]``    hold                   SS      374.9    375.1    -0.2        406.8       -31.9
``dma_rd_cpl_data[16]``    hold                   FF      218.2    225.4    -7.2        240.8       -22.6
``dma_rd_cpl_ready``       clock to output max    SS      920.5    1001.0   -80.5       955.8       -35.3
``dma_rd_cpl_ready``       clock to output max    FF      526.8    563.3    -36.6       547.4       -20.7
``dma_rd_cpl_ready``       clock to output min    SS      903.0    638.1    +265.0      598.2       +304.8
``dma_rd_cpl_ready``       clock to output min    FF      516.8    363.5    +153.3      349.4       +167.4
``tx_tdata[144]``          clock to output max    SS      772.7    827.1    -54.4       784.1       -11.5
``tx_tdata[144]``          clock to output max    FF      456.7    480.8    -24.1       466.1       -9.4
``tx_tdata[144]``          clock to output min    SS      770.8    725.1    +45.7       687.1       +83.6
``tx_tdata[144]``          clock to output min    FF      448.3    416.2    +32.2       403.1       +45.2
``tx_tready``              setup                  SS      -17.7    20.7     -38.3       54.4        -72.1
``tx_tready``              setup                  FF      -8.8     37.6     -46.4       47.9        -56.7
``tx_tready``              hold                   SS      299.1    373.8    -74.7       335.6       -36.5
``tx_tready``              hold                   FF      186.1    223.1    -37.0       210.7       -24.7
``doorbell_avail_idx[1]``  setup                  SS      -247.7   -206.8   -40.9       -188.5      -59.2
``doorbell_avail_idx[1]``  setup                  FF      -170.9   -128.2   -42.7       -122.3      -48.6
``doorbell_avail_idx[1]``  hold                   SS      290.6    354.8    -64.2       325.3       -34.7
``doorbell_avail_idx[1]``  hold                   FF      195.1    228.0    -32.9       219.0       -23.9
``ring_in_data[6]``        setup                  SS      552.9    609.1    -56.3       628.8       -75.9
``ring_in_data[6]``        setup                  FF      272.3    323.2    -50.9       330.0       -57.7
``ring_in_data[6]``        hold                   SS      31.1     85.7     -54.6       55.6        -24.6
``ring_in_data[6]``        hold                   FF      28.5     57.4     -28.9       47.8        -19.4
=========================  =====================  ======  =======  =======  ==========  ==========  ==========

Revision B gives the same figures to 0.1 ps on every row. None of these
paths passes through an SRAM macro. The table was built from the sessions'
``models.SS.txt``, ``models.FF.txt`` and ``models.*.nodrive.txt`` files by
a throw-away script; its cells were compared by eye with those files, not
by a check.

Without drivers the input arcs still read 19.4 to 75.9 ps below the flat
figures, which is the clock uncertainty (33 ps setup, 8 ps hold) and the OCV
derate that the model writer leaves out: in each session without drivers
the flat figure with the derates and the uncertainty unset (the files' ``nominal`` column)
equals the model's to 0.05 ps on every input row. The late clock-to-output
arcs read 5.4 to 25.9 ps above the nominal flat figure without drivers, and
the min rows compare the models' one late arc with the earliest path, as
before: the model gives ``dma_rd_cpl_ready`` 304.8 ps later at SS than the
block can change it.

The input hold requirements of every input bus, from the sessions without
drivers, at the worst bit and the worse data edge (revision B's the same to
0.1 ps, but for ``dma_rd_cpl_valid`` at 277.1 ps in the SS model). They
exceed the models' arcs by up to 37.5 ps at SS (``dma_wr_ready``) and 25.8
ps at FF. The integration notes keep release 1.0's table:

======================  ====  ========  =======  ========  =======
input                   bits  SS model  SS flat  FF model  FF flat
======================  ====  ========  =======  ========  =======
``dma_rd_cpl_valid``    1     277.0     311.9    188.3     211.9
``dma_rd_cpl_tag``      6     278.6     312.9    188.6     211.9
``dma_rd_cpl_last``     1     294.0     327.1    191.0     213.7
``dma_rd_cpl_data``     256   374.9     406.8    218.2     240.8
``dma_rd_req_ready``    1     272.5     307.5    182.4     206.1
``dma_wr_ready``        1     238.0     275.5    144.7     170.5
``tx_tready``           1     299.1     335.6    186.1     210.7
``doorbell_valid``      1     289.2     324.2    191.2     215.4
``doorbell_queue``      8     301.0     334.7    191.7     215.2
``doorbell_avail_idx``  16    340.1     372.2    205.6     228.8
``ring_in_valid``       1     7.8       33.5     32.9      52.1
``ring_in_data``        8     59.2      82.3     54.1      72.1
``scan_in``             16    294.2     330.6    193.0     217.6
======================  ====  ========  =======  ========  =======
