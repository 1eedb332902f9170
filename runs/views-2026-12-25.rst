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
