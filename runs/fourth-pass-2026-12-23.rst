Fourth full pass, with the pocket tree
======================================

The fourth pass is the first to route the pocket tree of commit 4110d4a to
sign-off. It ran ``FLOW_THREADS=12 ECO_ROUNDS=1 JOBS=8 make signoff`` on a
clean clone of c3d8d33. One ECO round was set, because three rounds and
``signoff run`` together would have run past the session. The ECO stopped
with DRT-1231, so the clone was moved to aa612ef, whose ECO routes again
after such a stop, and ``make final`` went on from the ECO stage (every
earlier stage was up to date). ``signoff run signoff/lonavala_vtx.toml -j 8``
and ``scripts/own_checks.sh`` then ran on the final database by hand,
without ``--record``, because the ECO's routing is not clean (below).
Revision B did not run in this pass.

Times are on 12 threads on this machine. Timing is in ``func`` mode, setup
at SS and the worst hold over SS and FF, on the flow's estimates up to
global route and on OpenRCX's extraction with the platform's rules after it.

==========================  ========  ============  ============  ==========
step                        minutes   setup WNS     setup TNS     worst hold
==========================  ========  ============  ============  ==========
synthesis                   1.9       -             -             -
placement, legalized        8.7       -29.74 ps     -34.87 ps     -
clock tree, after repair    14.6      -10.60 ps     -47.64 ps     -6.27 ps
global route, after repair  104.1     -43.09 ps     -108.20 ps    -6.95 ps
detailed route, extracted             -18.78 ps     -33.50 ps     -25.11 ps
ECO, on its own extraction  29.7 +    -31.95 ps     -1,448.9 ps   -19.14 ps
                            66.6
final (fill, GDS)           4.1       -             -             -
==========================  ========  ============  ============  ==========

Synthesis and placement repeated the third pass exactly. The tree stage
inserted 7,722 hold buffers (1,174 on shift-only paths, 6,548 on functional
ones), and global route 263 more. Global routing needed 16 extra
iterations and 19.9 minutes and left no overflow (32.48% of the tracks).
Detailed routing ended with 0 violations (51,719 after its iteration 0).
On the extraction the route stage read -18.78 ps and -33.5 ps of TNS,
against -142.86 ps and -8.63 ns in the third pass: the worst path is
``u_context.ring_access_rsp_rdata[16]`` to ``u_used_writer.ring_high_next[45]``.

The ECO
-------

The ECO repaired 149 slew misses (164 buffers), took setup from -18.78 to
+15.23 ps on the extraction with 27 resized cells and 26 pin swaps
(``RSZ-0062``: the 40-ps margin was not reached), and inserted 1,806 hold
buffers for 1,293 endpoints. In its detailed route the router stopped::

  [ERROR DRT-1231] Pin u_assembler.insert_data\[177\]$_DFF_P_/SI does not have access point

in its second optimization iteration, on a flop whose nets the repair had
not touched. Commit aa612ef routed again in the same session after taking
the wires off that cell's nets and its neighbours' (14 nets). The second
detailed route started from 2,430 violations and ended with the same 2,430
after 64 iterations, so the ECO's database has 947 end-of-line keep-out,
628 short, 309 metal spacing and 222 cut spacing markers among them. Its
own extraction reads -31.95 ps, -1.45 ns and -19.14 ps of hold, worse than
before the ECO.

Commit a32c368 replaces the same-session retry: a stopped attempt writes
the pins to ``5_eco_access.txt`` and fails, and ``scripts/flow.py`` runs the
round again, up to three attempts, with those cells and their neighbours
unrouted from the start. That second attempt was started on this pass's
route-stage database in a separate folder, on 6 threads, and reached
detailed routing (51,715 violations after its iteration 0). Its result was
not read: the machine that held it, with this pass's databases and logs, was
replaced before it ended. The new retry has therefore not been seen to
finish; the next full pass is its first test.

Sign-off
--------

``signoff run`` on this pass's final database (the ECO's database with the
2,430 markers above) was started by hand without ``--record``. Before the
machine was replaced its log showed PASS for size, structure, design, bench,
equiv, coverage, crossings, lvs, gatesim, placement, mutants, drc, grid and
rtl, and no result for timing, clocks, routing, power or ir. The lock check
could not run in that clone. ``runs/signoff.csv`` was not renewed from this
pass, and signoff/pending keeps the third pass's figures.

The project's own checks (floorplan, SLVT share, scan shift over 22,176
flops in 16 chains, four-state reset) passed on this pass's final database.
The clock report was not run on it.

What this pass decided
----------------------

- The pocket tree did not cut the hold buffers: 7,722 at the tree, 263 at
  global route and 1,806 in the ECO (9,791), against 7,275, 339 and 2,577
  (10,191) in the third pass.
- Setup after detailed routing, on the extraction, improved from -142.86 ps
  to -18.78 ps; the ECO then worked against a damaged route.
- The same-session DRT-1231 retry does not work and was replaced.
- The macros' clock, 40 ps ahead of their registers, was tried on this
  pass's placement next (run record "Clock tree with the macros 40 ps
  ahead"), because most of the remaining hold buffers sit at the macro
  pins.
