Hand-off views of both signed-off databases
===========================================

``make views``'s two commands ran by hand on a clean clone of 0434d4f,
with the build folder of the seventh pass, after both revisions had passed
sign-off there (run records "Release run of the seventh pass" and
"Revision B ECO on the seventh pass's database")::

  VIEW_THREADS=2 scripts/write_views.sh build/flow 5_eco.spef build/views/revision_a
  VIEW_THREADS=2 scripts/write_views.sh build/revb-eco 6_final.spef build/views/revision_b

Each took about 8 minutes in five sessions of 2 threads (one timing model
a corner, one constraints session a mode) and ended with ``views: every
view of ... is in ...``: GDS, LEF abstract, netlist, Liberty models at SS,
TT and FF, SPEF (one extraction, linked for the three corners) and the
SDC of each mode. Nothing it writes is committed.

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

The constraints sessions read the ``func`` and ``shift`` SDC as sign-off
does and give sign-off's setup (+14.2 ps at SS) and a hold within 0.4 ps
of sign-off's. The three timing-model sessions read the ``func`` SDC
without its ``set_driving_cell`` lines (integration notes, Hand-off), so
their inputs switch with no driver's slew; their worst hold, -14.6 ps at
SS for revision A, is on that undriven setting and is not a sign-off
figure. Which paths they are was not read. The tile's timing adds its own
drivers to the models; whether an input hold then holds at the tile is
the tile's check, and a model's input hold arcs have not been compared
with the block's own timing.
