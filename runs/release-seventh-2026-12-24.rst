Release run of the seventh pass
===============================

``JOBS=8 FLOW_THREADS=12 ECO_ROUNDS=2 make signoff`` ran on a clean clone
of 925e12f, with the build folder of the seventh pass (run record "Seventh
full pass, with branches for the late leaves"). Every flow stage of
revision A and revision B's ECO (run record "Revision B ECO on the seventh
pass's database") was up to date by its content digest, so the run took
the two ``signoff run``\ s side by side (86 minutes each), the project's
checks on both final databases and the two clock reports (about 10
minutes), 95 minutes in all.

Verdicts::

  SIGNOFF PASS lonavala_vtx: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF FAIL lonavala_vtx_revb (not signed off): 27 passed; failed: routing, drc; not applicable: antenna, rebuilt, levels, faults, record
  make signoff: failed: signoff-revb

Revision A is signed off. Its ``signoff/pending`` had been emptied by
925e12f, after a first full ``signoff run`` on the same database (clean
clone of a7e48c6, 86 minutes, beside revision B's first ECO attempt) had
passed every check and failed only the rows under which nothing failed
any more::

  FAIL  slack        42 of 44 items passed, 2186 s
          fail pending/setup/func/SS: nothing fails under the pending row lonavala_vtx:slack:setup/func/SS: remove the row
          fail pending/hold/*: nothing fails under the pending row lonavala_vtx:slack:hold/*: remove the row

Revision A
----------

Timing in sign-off's ``slack`` check (``func`` mode; ``shift`` has more
slack everywhere but hold, which is the same):

==========================  ============  ============  ============
figure                      SS            TT            FF
==========================  ============  ============  ============
setup                       +14.2 ps      +177.8 ps     +247.0 ps
hold                        +14.5 ps      +16.0 ps      +10.0 ps
port registers (core_clk)   35.3 ps       26.0 ps       20.8 ps
signal slew, worst pin      289.1 ps      260.0 ps      258.4 ps
==========================  ============  ============  ============

- Setup at SS: ``u_fetch.land_read_select[3]`` to ``u_fetch.store_word[107]``,
  +14.219 ps, the figure that the ECO's own extraction gave (+14.22 ps).
- Hold at FF: ``scan_in[0]`` into the scan input of
  ``u_ring_node.image_addr[23]``, +10.0 ps; at SS and TT a completion data
  input into its port register.
- Clocks: 22,197 clock pins on the tree; port registers within 55.55 ps of
  the mean at every corner (worst ``u_completion.port_data[156]``, 0 of
  1,021 over); clock slew 29.1 ps at TT against 60 ps (0 of 22,186 pins
  over).
- Electrical: 0 pins over the slew and capacitance limits at every corner.
- Power 122.8 mW on the workload at TT; static IR drop 1.13% on VDD and
  1.07% on VSS (7.9 and 7.5 mV at META0). SRAM timing and power rest on the
  kit's typical-only views, so these are estimates.
- drc (258 rules), lvs, routing (0 violations, 0 shorts, 0 opens), equiv
  (every output, register and macro input proved equal to the synthesized
  netlist), gatesim, mutants, coverage, bench, crossings, macros, grid,
  parasitics, corners, sdc, constrained and exceptions passed.
- The ``rtl`` check passed with 1,265 of its 69,573 compare points on
  64 random runs of 20,000 cycles instead of a proof, as before.

Figures written to ``runs/signoff.csv``: 17,986 um2 of cells, 1.442 m of
wire, 107,979 cells synthesized, 95,146 timed endpoints.

The project's checks on the final database, run by ``make signoff``:

- floorplan: PASS; 52.5% utilization on the placed design (52% within a
  point), 55.1% routed (not judged);
- SLVT share: PASS, 4.6% of 1,026,376 cells with the fill counted;
- scan shift: PASS, all 22,176 scan flops shift on 16 chains;
- four-state reset: PASS on the synthesized netlist and the final database;
- clock report, with the SPEF of sign-off's parasitics step: PASS::

    clock     corner sinks        count  mean ps   min ps   max ps   spread    worst  bar ps  worst pin
    core_clk  SS     registers    21766    474.1    436.3    503.6     67.4        -       -
    core_clk  SS     port regs     1021    474.6    438.8    497.5     58.7    -35.3   55.55  u_completion.port_data[156]$_DFF_P_/CLK
    core_clk  SS     macros          14    424.2    400.2    440.7     40.5    -73.9       -  u_fetch.u_infl.u_macro/clk
    core_clk  TT     registers    21766    347.0    319.1    366.7     47.6        -       -
    core_clk  TT     clock slew   21766        -        -     29.1        -        -    60.0  u_gather.packet_tail[3]$_SDFFE_PN0P_/CLK
    core_clk  FF     registers    21766    276.0    253.7    291.9     38.2        -       -
    core_clk  FF     port regs     1021    275.8    255.2    291.3     36.1    -20.8   55.55  u_completion.port_data[156]$_DFF_P_/CLK

  Its worst port register and clock slew are sign-off's own figures
  (35.3, 26.0 and 20.8 ps; 29.1 ps), where on the third pass it read 181 ps
  less insertion than sign-off.

Revision B
----------

Everything but the layout's spacing passes: frozen (ports, pins, pin
order, outline and clock tree, 0 changes each), goals (``cells_added`` 1
of at most 150, ``cells_moved`` 0 of at most 300,
``bench_cut_through_cycles`` 10 of at most 10, and revision A's goals),
equiv against the synthesis of the patched RTL, rtl, gatesim, mutants,
coverage, bench, lvs (0 shorts, 0 opens), slack (setup +11.7 ps at SS
through the new gate into ROB1's address, hold +10.0 ps at FF), clocks,
electrical, power (122.8 mW) and ir. The misses::

  FAIL  drc          3 of 4 items passed, 1744 s
          fail rule/M3.S.6: 2 of 'Min. corner-to-corner spacing between two M3 : 20nm' at (209.62, 97.23) in lonavala_vtx, (237.01, 100.30) in lonavala_vtx; stock blocks have none
  FAIL  routing      4 of 6 items passed, 5163 s
          fail rules/Corner_Spacing/M3: 4 in .../routing/violations.txt: _000692_ and u_reorder.head_needs_csum at 209.619 97.229 um, clknet_1_0__leaf_u_reorder.g_queue[3].g_entry[3].entry_clock_leaf10 and net35945 at 233.199 106.891 um, clknet_1_1__leaf_u_reorder.g_queue[2].g_entry[2].entry_clock_leaf14 and net35945 at 237.015 100.301 um and 1 more
          fail rules/Corner_Spacing/M4: 1 in .../routing/violations.txt: clknet_1_0__leaf_u_reorder.g_queue[2].g_entry[3].entry_clock_leaf13 and net31202 at 230.495 99.252 um

Every violation pairs a net that the ECO routed with one that it held as a
special-wire copy; the diagnosis is in the ECO's run record. The two misses
have their rows in ``signoff/pending``. The project's checks on revision
B's final database pass as on revision A's (floorplan, SLVT 4.6%, scan
shift, four-state reset, clock report with the same figures).

Time
----

The stage times of the whole build, from the records of the sixth and
seventh passes and this run: synthesis 2.1 minutes, floorplan and placement
about 8.5, clock trees 20.7, route 85.6, the ECO's two rounds 72.3, final
3.8, revision B's synthesis and ECO 17.0, the two ``signoff run``\ s 86 side
by side, and the clock reports about 10: about 5.1 hours from a clean
build on this machine, a little over the 5 hours aimed at.

What was not run
----------------

``make views`` did not run on these databases in this run.
