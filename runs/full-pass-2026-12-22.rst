First full pass to GDS
======================

Two passes took the block through the clock tree, global and detailed
routing, the timing ECO on extracted parasitics, fill and GDS. The first ran
the RTL before freeze (commit 3e22ace with the flow of 51d78d2), and its
database went through ``signoff run`` once, so that every class of miss was
seen before the second. The second is ``make signoff`` from a clean clone of
the frozen RTL (commit 51d78d2). Both ran the flow on 8 threads.

Pass on the RTL before freeze
-----------------------------

==========================  ===============  ===============  ==========
step                        setup WNS        setup TNS        worst hold
==========================  ===============  ===============  ==========
placement                   -7.51 ps         -33.46 ps        -
clock tree, after repair    -23.82 ps        -50.87 ps        -2.72 ps
global route, before        -73.27 ps        -10.09 ns        -7.99 ps
global route, after repair  -61.20 ps        -5.14 ns         +1.41 ps
detailed route, extracted   -140.53 ps       -113.94 ns       -28.25 ps
after the ECO, extracted    -162.43 ps       -58.72 ns        +1.13 ps
``signoff run``, SS / FF    -162.43 ps       -58.85 ns        met
==========================  ===============  ===============  ==========

The clock tree split the 173 clock gates into 617 leaf gates and needed
7,197 hold buffers. Its worst path was ``dma_wr_ready`` to the enable of
``u_used_writer.u_port_gate`` (-23.8 ps), which the skid register of the
frozen RTL removes. Global routing left no overflow (31.8% of the tracks,
1,689,969 um of wire, 13 minutes), and detailed routing ended with 0
violations and 0 antenna violations after 56 minutes.

The flow's estimates are optimistic against the extraction. On the routed
database the placement estimate gives WNS -25.9 ps where the extracted
parasitics (OpenRCX with the platform's rules, the set that sign-off uses)
give -140.5 ps. On a sample of 400 nets the extracted wire capacitance is
1.13 times the estimate, and 1.26 times on nets above 5 fF. The worst path
shows the rest::

  wire38618/Y (BUFx16f_ASAP7_75t_R)  fanout 80  62.8 fF   55.7 ps
  _164131_/Y (AND3x4_ASAP7_75t_R)    1.6 fF              207.8 ps
  clock network delay  launch 512.2 ps  capture 429.4 ps

A select of the snapshot buffer (``u_snapshot.part``) fans out to 130 loads
through two buffers, and the far pins see about 150 ps of wire, while the
launching flop is clocked 83 ps after the capturing one. Neither shows at
placement or global route.

The ECO stage repaired on the extraction: 285 cells resized, 752 hold
buffers, 1,986 cells new, resized or moved and 3,965 nets routed again with 0
violations. Hold closed and TNS halved, but the worst path grew by 22 ps: the
rerouted high-fanout nets came out slower than the repair assumed, because
repair_timing sees a changed net without parasitics (EST-0027).

``signoff run`` on this database, before it was stopped at 74 minutes to
free memory for the second pass::

  FAIL  structure    fail constant_output: 5 constant outputs not listed ... dma_wr_addr[0] ...
  FAIL  electrical   fail slew/func/SS: 24 pins over; worst place28209/A 0.3652 ns (at most 0.32)
  FAIL  slack        fail setup/func/SS: -0.16243 ns (at least 0) ... 1220 of 45848 endpoints miss, by 58.85 ns in all
  FAIL  rtl          fail registers: 2182 of 21878 registers' next states differ from the RTL
  FAIL  clocks       fail slew/func/TT: 134.54 ps (at most 60), u_used_writer.dma_wr_be[21]$_SDFF_PP0_/CLK; 23 of 21741 pins over
  PASS  size, design, equiv, placement, coverage, bench, lvs, grid, crossings,
        gatesim, drc, power, parasitics, corners, exceptions, constrained, sdc, macros

Static IR drop on VDD read 1.12% in the tool's log before the stop. The
routing, ir, mutants and goals checks did not finish. The constant outputs
are the used writer's aligned address bits, now listed under ``[[allow]]``
with their reason.

The ``rtl`` check compares the final netlist with the RTL register by
register. It could not pair 2,175 registers (816 of them in
``u_assembler.g_input``, 256 in ``u_assembler.rotated_data``), 119 registers
of the RTL that synthesis merged have no partner (the even bits of
``dma_wr_be``, which equal the odd ones), and 33 flops of the netlist carry
only Yosys's numbered names. ``equiv``, which compares the final netlist with
the synthesized one, passes. The cause was not found in this session. Keeping
the flops' names through synthesis (``rename -wire`` before ``dfflibmap``)
is the next step.

Frozen RTL, make signoff from a clean clone
-------------------------------------------

The first start stopped in detailed routing: the kernel's out-of-memory
killer ended the router (27.7 GB) while the ECO of the first pass routed
beside it. ``make signoff`` was started again in the same clone. Synthesis,
floorplan, placement and the clock tree were taken from the first start,
whose inputs had not changed, and routing ran again.

==========================  ===============  ===============  ==========
step                        setup WNS        setup TNS        worst hold
==========================  ===============  ===============  ==========
clock tree, after repair    -3.45 ps         -11.42 ps        -18.21 ps
global route, before        -34.96 ps        -2.98 ns         -12.26 ps
global route, after repair  -41.31 ps        -1.01 ns         -1.42 ps
detailed route, extracted   -147.04 ps       -85.13 ns        -14.15 ps
after the ECO, extracted    -83.26 ps        -49.50 ns        -10.32 ps
==========================  ===============  ===============  ==========

The clock tree split 174 gates into 633 leaf gates. Its worst setup path is
now ``tx_tready`` to ``u_assembler.tx_tkeep`` (-3.4 ps), through the keep
compare that synthesis merges with the hold select. Hold repair after the
tree stopped with RSZ-0064 at -19.6 ps on scan-in paths between flops on
different leaves, and inserted 1,084 buffers. The global route's repair
closed the rest.

Detailed routing ended with 0 violations after 104 minutes for the whole
stage. On the extraction the worst path is now the reorder buffer's head
release, from ``u_reorder.entry_valid`` to the address of ``u_rob0``
(-147.0 ps). Its data path takes 1,177 ps against the 950 ps that the
specification's timing budget gives it, mostly in two nets of about 33 fF
that cost 180 ps each::

  place29988/Y (BUFx3_ASAP7_75t_L)   34.4 fF   49.0 ps
  _124189_/Y (INVx2_ASAP7_75t_R)     32.6 fF  180.0 ps
  _128201_/Y (OA211x2_ASAP7_75t_R)    0.8 fF  184.9 ps

The ECO stage found 1,975 setup and 1,048 hold endpoints failing on the
extraction, resized 366 cells, added 1,378 hold buffers and routed 7,642
nets again with 0 violations (45 minutes). Setup improved by 64 ps this time,
and the worst path moved back to the snapshot buffer's selects
(``u_snapshot.part[0]`` to ``u_snapshot.buffer[2][130]``, -83.3 ps). The
final stage wrote the GDS 4.3 minutes later, and the routed layout is in
``route-frozen-2026-12-22.png``. ``signoff run`` then started on it.

``signoff run`` in ``make signoff``, on this database, as far as it had come
when this record was written (70 minutes in)::

  PASS  size, structure, bench, design, equiv, coverage, grid, placement,
        crossings, lvs, gatesim, mutants, drc, macros, power, parasitics, corners
  OPEN  rtl          fail registers: 2178 of 22348 registers' next states differ from the RTL
  FAIL  electrical   fail slew/func/SS: 63 pins over; worst place26730/A 0.4336 ns (at most 0.32)
  OPEN  clocks       fail slew/func/TT: 97.57 ps (at most 60), u_reorder.g_queue[0].g_entry[3].packet[2]$_DFF_P_/CLK; 14 of 22210 pins over
  PASS  constrained, exceptions, sdc
  FAIL  slack        fail hold/func/FF: -0.010324 ns (at least 0), u_completion.fetch_beat_data[68]$_DFF_P_/QN
                     to u_reorder.u_rob0.u_macro/wd_in[68]; 2 of 46800 endpoints miss
                     fail setup/func/SS: -0.083263 ns (at least 0), u_snapshot.part[0]$_SDFFE_PN0P_/QN
                     to u_snapshot.buffer[2][130]$_DFFE_PP_/D; 1327 of 46802 endpoints miss, by 49.73 ns in all

Sign-off's timing equals the flow's own extraction to the picosecond
(-83.26 ps), so the eco stage's report can stand in for it between runs. The
configuration and bench that it read are those of commit b04e327, pulled into
the clone before the sign-off step; the flow's inputs are the same as at
51d78d2. The ir, routing and goals checks and the project's own
checks on the routed database had not finished, and the figures for them in
the README come from the pass before freeze. The pending rows were written
from these results after the run had read the earlier list, so this run's
verdict is FAIL rather than OPEN.

The run finished at 77 minutes with ``SIGNOFF FAIL lonavala_vtx (not signed
off): 23 passed; failed: slack, electrical, record; open: rtl, clocks``. ir
(1.12% on VDD, 1.07% on VSS at 121.5 mW), routing (1.45 million um of wire)
and goals pass. record fails because ``runs/signoff.csv`` has no row yet. The
project's floorplan check then failed at 55.2% utilization on the routed
database; the threshold, scan-shift, reset and clock checks were still
running when this record was written.
