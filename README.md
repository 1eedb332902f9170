# Lonavala-VTX

Lonavala-VTX is the transmit engine of a virtio-net device for one 200 Gb/s
port of a DPU's network-emulation tile. It serves 256 split virtqueues: it takes
doorbells, fetches descriptor chains and packet data over a 256-bit DMA read
port with 64 tags, puts the completions back in order in a 32 KB reorder
buffer, strips the virtio-net header, inserts the Internet checksum and sends
each frame on a 256-bit AXI4-Stream port. For live migration a freeze drains
the engine and writes its queue contexts and inflight chains to host memory,
and a restore reads them back. The block is `lonavala_vtx`, built flat in ASAP7
at 900 MHz with 11 SRAM macros. Revision B, an ECO that lets packets without
checksum offload cut through the reorder buffer, is specified and passes its
function checks; its layout ECO runs on revision A's routed database in
`make signoff`.

![Revision A placed (third pass): the four ROBs flush south with channel A, the centre gap with META0 and META1, and channel B between them, TAGRF to their east, CTX0 and CTX1 in the north-west and DCACHE and INFL in the north-east; pins on the south, west and north edges](runs/place-third-2026-12-23.png)

The picture is the placed design of the third full pass (clean clone of
e45c88d), drawn by the flow's report stage without the supply straps; its
routed layout is in the run record "Third full pass, with the macros on the
register tree".

## RTL freeze

The RTL is frozen at commit 39a962c, which adds the skid registers on the
`dma_wr_ready` and `tx_tready` paths and the descriptor fetch's store stage.
Its synthesis gives 105,775 cells and 15,681 um2 of standard cells after the
scan swap, and 52% utilization in a 2:1 rectangle fixes the die at
**362.88 x 181.44 um (65,841 um2)**, core 358.56 x 177.12 um. The derivation
is in the Floorplan section of the Lonavala-VTX specification. A later RTL
change needs a reason from a report, a review or a failing test.

## Targets and results

The sign-off figures in the table come from `make signoff JOBS=12
FLOW_THREADS=12` on a clean clone of commit e45c88d, the run record "Third
full pass, with the macros on the register tree" in `runs/`. It reached GDS
and ran `signoff run` in both modes to its verdict, `SIGNOFF FAIL lonavala_vtx (not signed off): 24 passed;
failed: slack, clocks, record; open: electrical`. The project's floorplan
check failed beside it; every miss now has its row in `signoff/pending`. SRAM timing
and power rest on the kit's typical-only fakeram views, so those figures are
estimates. On the flow's own extraction (OpenRCX with the platform's rules)
the three passes read:

| step | setup WNS | setup TNS | worst hold |
|---|---|---|---|
| detailed route, first pass (51d78d2) | -147.04 ps | -85.13 ns | -14.15 ps |
| after the ECO, first pass (51d78d2) | -83.26 ps | -49.50 ns | -10.32 ps |
| detailed route, second pass (75b77a4) | -78.65 ps | -19.77 ns | -23.81 ps |
| detailed route, third pass (e45c88d) | -142.86 ps | -8.63 ns | -35.17 ps |
| after the ECO, third pass (e45c88d) | -40.64 ps | -8.17 ns | -16.72 ps |

The second pass stopped in the ECO's detailed routing (DRT-1231) and never
reached `signoff run`.

Since the third pass the clock-tree stage gives the pocket west of and
between the first two ROBs a branch of its own and splits each clock gate's
flops at gaps over 15 um (commit 4110d4a, run record "Clock tree with a
pocket branch"). On the third pass's placement, on 8 threads, its tree reads
a mean arrival of 438.8 ps at SS (465.1 before), a register spread of 77.8 ps
(159.9) and port registers within +34.1, +30.0 and +27.6 ps of the mean at
SS, TT and FF (99.8, 90.8 and 84.5 before), against the tree-stage bar of
40 ps, and 32.0 ps of estimated clock slew at TT. It has not been routed to
sign-off yet, so the table below still gives the third pass.

Commit 41b8b9d then clocks the eleven macros ahead of their registers, from
taps on the register tree beside their clock pins (Clock trees section of
the specification, step 4; run record "Clock tree with the macros 40 ps
ahead"). On the fourth pass's placement, on 3 threads, the tree reads a mean
of 458.5 ps and a spread of 78.4 ps at SS, port registers within +39.1,
+33.7 and +30.8 ps of the mean at SS, TT and FF, and the macros 36 to 55 ps
ahead; the tree stage inserts 2,546 hold buffers (1,656 on shift-only paths,
890 on functional ones) against 7,722 with the macros on the mean.

The fifth full pass (`FLOW_THREADS=12 ECO_ROUNDS=2 make signoff` on a clean
clone of da38700, run record "Fifth full pass, with the macros ahead of
their registers") routed that tree: global route without overflow (15
extra iterations), detailed route with 0 violations, and on the extraction
-18.30 ps of setup (-27.45 ps TNS) and -8.03 ps of hold, with 3,691 hold
buffers in the whole pass against 9,791 in the fourth. Its ECO routed clean
only at the third attempt after two DRT-1231 stops, and its own extraction
then read -35.68 ps of setup and -12.31 ps of hold: the worst setup path is
a 46-bit incrementer in the used-ring writer, mapped as a ripple carry chain,
and the worst hold path the scan hop that the third pass also missed. On that
routed database, with the SPEF of sign-off's parasitics step, the clock
report passes: port registers within +40.9, +33.0 and +28.8 ps of the mean
at SS, TT and FF (bar 55.55 ps) and 29.1 ps of clock slew at TT (bar 60 ps),
where the third pass read 88.7 ps and 110.9 ps; the project's floorplan,
SLVT, scan-shift and reset checks pass on it too. Only sign-off's timing
checks were started on it, and they had not reported by the end of the
session, so the table below still gives the third pass's sign-off.

Commit 423a93f maps every adder of 24 bits or more to a Sklansky prefix
adder whose levels ABC may not merge (flow notes, Settings), which takes the
path into `ring_high_next[45]` from 44 cells to 10 on the synthesized
netlist for 1,806 more cells (+0.43% of area), with a SAT proof of the map
in `tests/unit/adder_prefix`. The sixth pass (`FLOW_THREADS=12
ECO_ROUNDS=2 make final` on a clean clone of 423a93f, run record "Sixth full
pass, with the wide adders as prefix adders") meets setup after placement
(0.00 ps, against -29.74 ps in the fifth pass) at 52.5% utilization, and
reads -2.60 ps of setup (-7.72 ps TNS) and +2.97 ps of hold after the tree
(fifth pass -10.82, -29.27 and -7.83 ps) with 3,326 hold buffers (1,725 on
shift-only paths, 1,601 on functional ones). On that tree the clock report
fails its tree-stage bar of 40 ps: twelve port registers of
`u_completion.port_data` on two south-edge leaves sit +47.3 ps after the mean
at SS (+39.6 at TT, +35.6 at FF), inside the sign-off bar of 55.55 ps.
Global routing ended without overflow after 14 extra iterations, in under a
third of the fifth pass's time, and after its repair the stage reads -1.69
ps of setup and -4.52 ps of hold (fifth pass -43.18 and -2.71 ps); its
detailed route had not ended when this README was written.

Commit 0f2716a gives the late register leaves branches of their own, as the
pocket has (Clock trees section of the specification, step 6). On the sixth
pass's placement, on 3 threads, its tree passes the clock report at the tree
stage: a register spread of 61.8 ps at SS (86.4 before), port registers
within -36.2, -26.1 and -20.3 ps of the mean at SS, TT and FF, -1.60 ps of
setup and +1.42 ps of hold after repair, and 3,172 hold buffers. The
seventh pass (`FLOW_THREADS=12 ECO_ROUNDS=2 make final` on a clean clone of
63baf06, run record "Seventh full pass, with branches for the late leaves")
routes it: after global-route repair one endpoint misses setup by 4.02 ps
and hold holds +2.13 ps, with 3,356 hold buffers. The route stage took 85.6
minutes (197.4 in the fifth pass) and routed with 0 violations, and on the
extraction it reads -15.87 ps of setup (the head release into ROB1, with
the macro clocked 101 ps before its launching flop, as review finding L2
foresaw) and -17.02 ps of hold (doorbell inputs into port registers that
routing moved 63 ps after the inputs' reference). Round 1 of its ECO, in
30.6 minutes and one routing attempt, meets setup with +21.15 ps on its own
extraction and leaves -11.14 ps of hold on a bare scan hop whose capture
clock came 34.6 ps late after routing; round 2 had not ended when this README was
written.

| target | specification | measured | state |
|---|---|---|---|
| core clock | 1.111 ns at SS, 0.63 V, 100 C, 5% OCV, 33 ps setup uncertainty | WNS -40.6 ps, TNS -8.17 ns over 614 of 46,754 endpoints | open |
| hold | 8 ps at SS and FF | -10.3 ps at SS, -12.7 at TT, -16.7 at FF, on 1 or 2 endpoints (a scan input of the reorder queue) | open |
| ring clock | 10 ns, asynchronous | setup and hold met; crossings pass 6 of 6 | met |
| port budgets | DMA 445 ps, stream 555 ps, doorbell 500 ps, ring 5 ns; port registers within 55.6 ps of the mean | port registers up to 88.7 ps after the mean at SS (88 of 1,021 over); port paths were not separated from the setup misses | open |
| clock slew | 60 ps at TT on register clock pins | 110.9 ps, 13 of 22,186 pins over | open |
| signal slew | Liberty's 320 ps | 337 ps at SS on 1 pin (328 at TT, 324 at FF) | open |
| SLVT share | at most 28% of cells | 2.8% on the routed database (fill cells counted) | met |
| utilization | 52% in a 2:1 rectangle, on the placed design | 52.6% placed (52.2% without the tap cells), 55.8% routed (not judged), die 362.88 x 181.44 um | met |
| signal layers | M1 to M7 | M2 to M7, 0 router violations, 0 antenna violations | met |
| cells | about 50,000 (ceiling 100,000 in the limits) | 105,775 synthesized at `TAGS` = 64 | size check passes; over the estimate, see below |
| completion beats a kilocycle | at least 1000 | 1000 | met |
| cycles a 64-byte packet | at most 4.0 | 3.81 | met |
| first stream beat after the last completion beat | at most 10 cycles | 10 | met |
| static IR drop | 3% a rail | 1.13% VDD, 1.07% VSS at 122 mW on the sustained workload | met (estimate) |
| DRC, LVS | no class of error beyond a stock block's | drc and lvs pass | met |
| RTL against the final netlist | equal | the rtl check passes on the routed database, with 1,265 of 69,573 compare points on random cycles | met (not a full proof) |

The cell count is about twice the estimate. `TAGS` moves it by 466 cells
(78,343 generic Yosys cells at 64 tags against 77,877 at 40), so it stays at
the planned 64: at 40 tags the sustained workload falls to 769 completion
beats a kilocycle and 64-byte packets to 5.8 cycles at the 250 ns round trip
that the specification derives. The flops of the reorder write queues, the
slot table, the aligner, the fetch's landing buffer and the per-packet
checksum accumulators make up most of the area.

## What is closed and what is open

Closed, as of the commit that carries this README:

- the specification, interface description, microarchitecture, design review
  and integration notes in `doc/`, with the Murphi models of the message
  protocol and the reorder pipeline (`make model`);
- the full-size RTL, frozen, with its unit benches in `tests/unit/`;
- the top-level bench and reference model: all eleven runs pass under
  `signoff run --only lock,design,bench`, mutants catch 28 of 30 over all
  modules and 20 of 20 in control logic, and coverage is 98.27% of lines and
  97.93% of branches. The two survivors and the reasons that no test is
  written for them are under Weaknesses in the Verification section of the
  Lonavala-VTX specification;
- the constraints of the `func` and `shift` modes, which pass
  `signoff run --early` on the placed database;
- the `rtl` check, which now passes on the third pass's routed database as
  on the placed one, with the 117 registers that Yosys merges into equal
  ones listed under `[[retimed]]`; 1,265 of the 69,573 compare points rest
  on 20,000 random cycles instead of a proof (a weakness);
- the flow from synthesis to GDS (`make final`): wide adders mapped as
  prefix adders (proved equal to Yosys's adder by `tests/unit/adder_prefix`),
  scan chains stitched by clock leaf, clock trees with the macros on the
  register tree and branches for the pocket and the late leaves, resistance-aware
  global routing, detailed routing, a timing ECO on the extracted routes
  (which no longer stops with DRT-1231), fill and stream-out;
- the clock report (`scripts/clock_report.tcl`), which runs a session a
  corner and on a routed database reads sign-off's parasitics: on the third
  pass's routed database it gives sign-off's own clock figures, and it fails
  on a SPEF with a net removed or scaled (`tests/cases/clock_report_bad_spef.py`);
- the floorplan check, which judges utilization on the placed design (52.6%
  with tap cells on the third pass) and shows the routed figure beside it;
- the clock tree's design and budgets in the Clock trees section of the
  specification, read by a reviewer with no part in it (design review, Clock
  tree plan);
- revision B's specification, interface and integration notes, reference
  model and bench (`eco/revision_b_tb.patch`): at commit eb9fb2f, `make revb-function` passes
  lock, design, bench (16 runs), mutants (28 of 30) and coverage (98.27% of
  lines), with `bench_cut_through_cycles` = 10, and the same bench fails on
  revision A's RTL (192 cycles);
- a whole `make signoff` from a clean checkout, the third pass: GDS and
  `signoff run` in both modes at every corner, with size, structure, design,
  bench, coverage, equiv, grid, mutants, gatesim, drc, lvs, rtl, parasitics,
  macros, corners, placement, crossings, exceptions, constrained, sdc, power
  and ir passing; the scan shift through all 16 chains, the four-state reset
  and the SLVT share pass on its final database.

Open, each with its row in `signoff/pending`:

- setup at SS (-40.6 ps, 614 endpoints, 595 of them the snapshot buffer's
  load enable) and hold at every corner (-16.7 ps at FF on a scan hop whose
  launching net the ECO changed);
- the port registers' skew (88.7 ps against 55.6 ps at SS), from the late
  branch that the pocket branch now replaces at the tree stage;
- slew on 1 signal pin and 13 clock pins (a 116-um leaf net of a split clock
  gate, which the gap split now prevents at the tree stage);
- the clock report's misses on the third pass's routed database are gone on
  the fifth pass's (above), so it has no row; sign-off's clocks check has
  not judged that database yet.

Also open, without a row:

- the macro-lead tree (2,546 hold buffers at the tree stage) has not been
  routed to sign-off. Its review (design review, Macro clock lead, L1 to
  L12) leaves open the head-release budget (L2), the FF lead (L3), the
  0.9-ps margin of the port registers at SS (L5), the tap nets' slew (L6)
  and the trunk's loading (L7). The review of the tree's plan (K1 to K8)
  adds that the gates' and registers' trees divide at the clock port, with
  no reconvergence credit between them. The review of the late-leaf branches
  (design review, Late register leaves, N1 to N13) adds that five of their
  seven roots hang on the gates' tree, that the worst port register keeps
  only 3.8 ps to the tree-stage bar, and that their unrouted tap wires are
  estimated by straight distance;
- the ECO loses the slack that its repair gains: in the fifth pass it went
  from -18.30 to -35.68 ps of setup and from -8.03 to -12.31 ps of hold on
  the extraction, because it times the nets that it routes again without
  parasitics (`EST-0027`). Its second round, which repairs on its own
  extraction, was cut for the session's time and has not run in a pass;
- the setup path through `u_used_writer`'s 46-bit incrementer
  (`used_grant_used_addr[63:18] + 1`), which ABC's area recovery made a
  44-gate ripple chain: the prefix-adder map of 423a93f fixes it in
  synthesis and the sixth pass meets setup at placement, but no pass with
  the map has been routed yet;
- the scan hop from `u_gather.meta0_write_data[2]` into a later clock leaf:
  the leaf order sorts each run of eight leaves latest first, so the hop
  from one run into the next goes from the earliest leaf of the one to the
  latest of the other, but on the tree of 0f2716a only 34 of 22,160 hops
  reach more than 20 ps into a later leaf at FF and the tree stage buffers
  every one. The fifth pass's miss arose after the ECO changed the launching
  net, so its fix belongs in the ECO's repair, which is not done yet;
- the sixth pass's tree put twelve port registers 47.3 ps after the mean at
  SS, over the tree-stage bar of 40 ps, on two south-edge leaves fed from
  85 um away; the late-leaf branches of 0f2716a bring the worst to -36.2 ps
  at the tree stage, not yet routed (run record "Sixth full pass, with the
  wide adders as prefix adders");
- the ECO's DRT-1231 stops: in the fifth pass it took three attempts, each
  about 40 minutes, on flops that the repair had not touched;
- revision B's layout: its first trial (run record "Revision B ECO on the
  third pass's database") passed frozen, equiv and rtl, but sign-off's lvs
  found 5 shorts from its routing and the path through the new gate missed
  setup by 45.9 ps. Commit da38700 holds the untouched wires near the change
  as special-wire obstacles while the new nets route, and takes the new
  input from the nearest branch of its net. On the fifth pass's database it
  added 1 cell, removed 1, resized 28 and moved none, and sign-off's equiv
  and frozen checks pass on it; its lvs, drc and slack have not been read;
- `make views` has run only on a placed database, and release 1.0 is not
  marked;
- a `make signoff` that ends well inside a session: the third pass took
  about 6 hours (route 166 minutes, ECO 67, `signoff run` over 2 hours, of
  which its clocks check took 101 minutes).

## Using the repository

| command | what it does |
|---|---|
| `make test` | the continuous-integration run: `signoff run --only lock,design,bench,mutants,coverage`, the flow through placement, `signoff run --early` on the placed database, and the floorplan, threshold, scan shift and four-state reset checks (29 minutes for `.ci/run` with `JOBS=3 FLOW_THREADS=3` on a clean clone of 423a93f, beside a 12-thread flow run; every check printed PASS) |
| `make flow` | synthesis, floorplan and placement into `build/flow/` (`python3 scripts/flow.py STAGE` runs one stage) |
| `make report` | placed timing, congestion and the layout picture |
| `make final` | the flow on to GDS: clock trees, routing, the timing ECO, fill and stream-out (about 2.5 hours on 8 threads on the first pass's machine; over 4.5 hours on 12 threads on the second's; up to 29.4 GB in detailed routing) |
| `make signoff` | `make final` and `make revb-eco`, then the whole `signoff run` of both revisions side by side (with `--record`), the project's checks and the clock report on both routed databases; it fails if any step fails. `ECO_ROUNDS` bounds the timing ECO's rounds (default 3) |
| `make views` | the hand-off views of both revisions from their routed databases into `build/views/` (GDS, LEF abstract, netlist, Liberty models at SS, TT and FF a corner a session, SPEF, the SDC of each mode); nothing it writes is committed |
| `make revb-rtl`, `make revb-function` | revision B's RTL and bench, patched into `build/revb/`, and its function sign-off |
| `make revb-eco`, `make signoff-revb` | revision B's synthesis and ECO stage on `build/flow`'s routed database, and its whole `signoff run` alone |
| `make lint`, `make unit` | Verilator lint of the whole RTL, and the unit benches in `tests/unit/` |
| `make model` | the Murphi models (installs rumur; outside CI) |

The project needs the machine's `signoff` command (the sign-off tool),
OpenROAD and OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`),
Yosys with `read_slang`, Verilator and Python 3. Only `SIGNOFF PASS` from
`signoff run signoff/lonavala_vtx.toml` is signed off.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | the RTL, one module a file, with the SRAM, clock-gate and synchronizer wrappers |
| `sim/` | behavioural models of the register file and the clock-gate cell |
| `tb/`, `model/` | the top-level bench and its reference model |
| `model/murphi/` | the protocol and reorder-pipeline models |
| `constraints/` | the SDC of each mode |
| `flow/` | synthesis settings and the stages from floorplan to GDS |
| `signoff/` | the sign-off configuration, the locked limits and the pending misses |
| `doc/` | specification, interface, microarchitecture, design review, integration notes |
| `runs/` | the table of runs and a record of each run that decided something |
| `tests/` | unit benches, and test inputs in `tests/cases/` |
| `eco/` | revision B's RTL and bench patches, its ECO stage and the generator of its file list |
