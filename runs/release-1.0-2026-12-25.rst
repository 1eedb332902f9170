Release 1.0 run
===============

``JOBS=8 FLOW_THREADS=12 ECO_ROUNDS=2 make signoff`` ran on a clean clone
of bb958d2, with the build folder of the seventh pass (run records
"Seventh full pass, with branches for the late leaves" and "Revision B ECO
on the seventh pass's database"). It printed ``make signoff: every step
passed`` after 179 minutes::

  SIGNOFF PASS lonavala_vtx: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS lonavala_vtx_revb: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  make signoff: every step passed

Both revisions are signed off in one run: revision A's flow, revision B's
ECO on its routed database, the whole ``signoff run`` of both
configurations, and the project's checks and clock report on both routed
databases. ``signoff/pending`` has no rows.

What ran again
--------------

Commit bb958d2 moved the code that the timing ECO, the final stage and
revision B's ECO each wrote out (reading a routed database with its
extraction, choosing the nets to route again, the detailed route that
notes DRT-1231 pins, fill, extraction and stream-out) into
``flow/routed.tcl``, which all three source. Their scripts' content
changed, so by the content digests the eco, final and revb stages ran
again; synthesis, floorplan, placement, the clock trees, the route stage
and revision B's synthesis were up to date.

==========  ===========  ===================================================
stage       minutes      result against the seventh pass's
==========  ===========  ===================================================
eco         67.5         round 1 and the final ``5_eco.odb`` the same to the
                         byte (MD5 b7af56f4... and 1ddbb69a...); the SPEF
                         differs only in its ``*DATE`` line; round 2 stopped
                         once on DRT-1231 on the same pin
                         (``u_reorder.g_queue[0].g_entry[0].data[245]``, SE)
                         and passed on its second attempt; setup +14.22 ps,
                         hold +11.81 ps
final       3.9          ``6_final.odb`` the same to the byte (9df5c2b4...)
revb        24.8         ``6_final.odb`` the same to the byte (de4f24e1...);
                         1 cell added, 0 moved, 30 threshold swaps, 13 nets
                         routed again, setup +14.22 ps, hold +11.82 ps
signoff     78.0, 75.9   revision A and revision B side by side
clock       5            both clock reports
==========  ===========  ===================================================

The MD5 sums were taken of the cached stage outputs before the run and of
the run's outputs after it. The shared procedures therefore changed no
result of any stage, and every figure below is the seventh pass's. The
layout picture of that database is ``runs/final-seventh-2026-12-24.png``
(run record "Seventh full pass, with branches for the late leaves").

Figures
-------

Timing in sign-off's ``slack`` check (``func`` mode):

==========================  =====================  =====================
figure                      revision A             revision B
==========================  =====================  =====================
setup SS / TT / FF          +14.2 / +177.8 /       +14.2 / +177.9 /
                            +247.0 ps              +245.9 ps
hold SS / TT / FF           +14.5 / +16.0 /        +14.1 / +16.2 /
                            +10.0 ps               +10.0 ps
port registers SS / TT /    35.3 / 26.0 / 20.8 ps  35.3 / 26.0 / 20.8 ps
FF (bar 55.55 ps)
clock slew at TT            29.1 ps (0 of 22,186   29.1 ps (0 of 22,186
                            pins over 60 ps)       pins over 60 ps)
signal slew, worst          289.1 ps at SS         289.1 ps at SS
==========================  =====================  =====================

- Setup at SS in both: ``u_fetch.land_read_select[3]`` to
  ``u_fetch.store_word[107]``, +14.219 ps. Hold at FF in both:
  ``scan_in[0]`` into the scan input of ``u_ring_node.image_addr[23]``,
  +10.0 ps; at SS and TT ``dma_rd_cpl_data[149]`` into its port register.
- Power 122.8 mW on the workload at TT (both); static IR drop 1.13% on VDD
  and 1.07% on VSS, at META0. SRAM timing and power rest on the kit's
  typical-only views, so these are estimates.
- Revision B's goals: ``cells_added`` 1 (at most 150), ``cells_moved`` 0
  (at most 300), ``bench_cut_through_cycles`` 10 (at most 10), and
  revision A's goals; frozen: ports, pins, pin order, outline and clock
  tree, 0 changes each; equiv against the synthesis of the patched RTL.
- drc (258 rules), lvs, routing (0 violations, 0 shorts, 0 opens), equiv,
  gatesim, mutants (two survivors in each, as listed in the
  specification's Verification section), coverage, bench, crossings,
  macros, grid, parasitics, corners, sdc, constrained and exceptions
  passed for both.
- The ``rtl`` check passed for revision A with 1,265 of its 69,573 compare
  points on random cycles instead of a proof, and for revision B with 2 of
  69,760.

``--record`` wrote both configurations' figures to ``runs/signoff.csv``;
the file's content came out the same as the committed one.

The project's checks, on both final databases: floorplan PASS (52.5%
placed, 55.1% routed, not judged), SLVT share PASS (4.6%), scan shift PASS
(22,176 flops on 16 chains), four-state reset PASS, and the clock report
PASS with sign-off's figures::

  clock     corner sinks        count  mean ps   min ps   max ps   spread    worst  bar ps  worst pin
  core_clk  FF     registers    21766    276.1    253.7    291.9     38.2        -       -
  core_clk  FF     port regs     1021    275.8    255.2    291.3     36.1    -20.8   55.55  u_completion.port_data[156]$_DFF_P_/CLK
  core_clk  FF     macros          14    245.5    232.0    254.0     22.1    -44.1       -  u_fetch.u_infl.u_macro/clk

(revision B's FF lines; the SS and TT lines of both are in
``build/checks/revision_*/clock_report.log``).

Time
----

179 minutes from the start of ``make signoff`` to its last line, with
every stage before the ECO cached. From an empty build, the stage times
of the seventh pass and this run give about 5.0 hours: synthesis 2.1
minutes, floorplan and placement about 8.5, clock trees 20.7, route 85.6,
ECO 67.5, final 3.9, revision B's synthesis and ECO about 27, the two
``signoff run``\ s 78 and the clock reports 5.

What was not run
----------------

No stage before the ECO ran in this run; their outputs are the seventh
pass's, whose records give their runs. ``make views`` ran afterwards, on
a clean clone of e784e31 (run record "Hand-off views of both signed-off
databases").
